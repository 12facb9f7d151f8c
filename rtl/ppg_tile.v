// Lane tile: symbol store, timing, jitter, eight Farrow lanes and the DAC port.
module ppg_tile #(
    parameter ORDER = 2
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        scan_clk0,
    input  wire        scan_clk1,
    input  wire        scan_clk2,
    input  wire        scan_clk3,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire [7:0]  sym_data,
    input  wire        sym_valid,
    input  wire        sym_sync,
    output wire        sym_credit,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,
    output wire        ring_out_frame,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    output wire [63:0] dac_data,
    output wire [1:0]  dac_marker
);

    // CLOCK GROUP OF EACH UNIT

    // Group p shifts on scan_clk<p> and carries chains 2p and 2p+1, so the
    // four groups must hold nearly equal register counts. The split below
    // follows the register counts of the synthesized tile at its order; the
    // two delay lines of the timing side are the finest step.
    localparam integer GROUP_TIMING = 0;
    localparam integer GROUP_WINDOW = 2;
    localparam integer GROUP_DISPLACEMENT_DELAY = 0;
    localparam integer GROUP_JITTER = 1;
    localparam integer GROUP_RING_CORE = 3;
    localparam integer GROUP_DAC = 3;
    localparam integer GROUP_FARROW0 = 1;
    localparam integer GROUP_FARROW1 = 2;
    localparam integer GROUP_FARROW2 = 2;
    localparam integer GROUP_FARROW3 = 2;
    localparam integer GROUP_STEP_DELAY = 1;
    localparam integer GROUP_FARROW4 = 2;
    localparam integer GROUP_FARROW5 = 3;
    localparam integer GROUP_FARROW6 = 3;
    localparam integer GROUP_FARROW7 = 3;
    localparam integer GROUP_RING_RING = 3;
    localparam integer GROUP_PRBS = 3;
    localparam integer GROUP_RESET = 1;

    // CLOCK MUXES

    wire [3:0] core_clk;
    wire [3:0] ring_group_clk;

    ppg_clock_mux u_clk_mux0 (
        .func_clk     (clk),
        .shift_clk    (scan_clk0),
        .select_shift (scan_en),
        .clk_out      (core_clk[0])
    );

    ppg_clock_mux u_clk_mux1 (
        .func_clk     (clk),
        .shift_clk    (scan_clk1),
        .select_shift (scan_en),
        .clk_out      (core_clk[1])
    );

    ppg_clock_mux u_clk_mux2 (
        .func_clk     (clk),
        .shift_clk    (scan_clk2),
        .select_shift (scan_en),
        .clk_out      (core_clk[2])
    );

    ppg_clock_mux u_clk_mux3 (
        .func_clk     (clk),
        .shift_clk    (scan_clk3),
        .select_shift (scan_en),
        .clk_out      (core_clk[3])
    );

    ppg_clock_mux u_ring_clk_mux0 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk0),
        .select_shift (scan_en),
        .clk_out      (ring_group_clk[0])
    );

    ppg_clock_mux u_ring_clk_mux1 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk1),
        .select_shift (scan_en),
        .clk_out      (ring_group_clk[1])
    );

    ppg_clock_mux u_ring_clk_mux2 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk2),
        .select_shift (scan_en),
        .clk_out      (ring_group_clk[2])
    );

    ppg_clock_mux u_ring_clk_mux3 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk3),
        .select_shift (scan_en),
        .clk_out      (ring_group_clk[3])
    );

    // SCAN LOCKUPS

    // The flow stitches each chain between scan_in[k] and its lockup latch
    ppg_lockup u_lockup0 (.clk(core_clk[0]), .d(scan_in[0]), .q(scan_out[0]));
    ppg_lockup u_lockup1 (.clk(core_clk[0]), .d(scan_in[1]), .q(scan_out[1]));
    ppg_lockup u_lockup2 (.clk(core_clk[1]), .d(scan_in[2]), .q(scan_out[2]));
    ppg_lockup u_lockup3 (.clk(core_clk[1]), .d(scan_in[3]), .q(scan_out[3]));
    ppg_lockup u_lockup4 (.clk(core_clk[2]), .d(scan_in[4]), .q(scan_out[4]));
    ppg_lockup u_lockup5 (.clk(core_clk[2]), .d(scan_in[5]), .q(scan_out[5]));
    ppg_lockup u_lockup6 (.clk(core_clk[3]), .d(scan_in[6]), .q(scan_out[6]));
    ppg_lockup u_lockup7 (.clk(core_clk[3]), .d(scan_in[7]), .q(scan_out[7]));

    // RESET

    // The core reset is registered once at the tile input and only this copy
    // is used inside. The port then has a single load, the path from the top
    // is register to register, and every lane leaves reset in the same cycle.
    reg reset_n;

    always @(posedge core_clk[GROUP_RESET]) begin
        reset_n <= rst_n;
    end

    // RING NODE

    wire        cfg_prbs;
    wire [2:0]  cfg_prbs_order;
    wire [26:0] cfg_step;
    wire [31:0] cfg_levels;
    wire [3:0]  cfg_jitter_enable;
    wire [23:0] cfg_sj_frequency;
    wire [15:0] cfg_sj_amplitude;
    wire [15:0] cfg_rj_amplitude;
    wire [15:0] cfg_buj_amplitude;
    wire [2:0]  cfg_buj_filter;
    wire [15:0] cfg_ssc_rate;
    wire [11:0] cfg_ssc_depth;
    wire [30:0] cfg_prbs_seed;
    wire [15:0] slip_count;
    wire        running;
    wire        overrun;
    wire        clamp;

    ppg_ring_node #(
        .ORDER (ORDER)
    ) u_ring_node (
        .clk               (core_clk[GROUP_RING_CORE]),
        .ring_clk          (ring_group_clk[GROUP_RING_RING]),
        .rst_n             (reset_n),
        .ring_rst_n        (ring_rst_n),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_in_frame     (ring_in_frame),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_frame    (ring_out_frame),
        .cfg_prbs          (cfg_prbs),
        .cfg_prbs_order    (cfg_prbs_order),
        .cfg_step          (cfg_step),
        .cfg_levels        (cfg_levels),
        .cfg_jitter_enable (cfg_jitter_enable),
        .cfg_sj_frequency  (cfg_sj_frequency),
        .cfg_sj_amplitude  (cfg_sj_amplitude),
        .cfg_rj_amplitude  (cfg_rj_amplitude),
        .cfg_buj_amplitude (cfg_buj_amplitude),
        .cfg_buj_filter    (cfg_buj_filter),
        .cfg_ssc_rate      (cfg_ssc_rate),
        .cfg_ssc_depth     (cfg_ssc_depth),
        .cfg_prbs_seed     (cfg_prbs_seed),
        .stat_slip_count   (slip_count),
        .stat_running      (running),
        .stat_overrun      (overrun),
        .stat_clamp        (clamp)
    );

    // JITTER SOURCES AND GENERATOR

    wire        jitter_restart;
    wire        jitter_run;
    wire [25:0] displacement;
    wire [26:0] spread;
    wire [26:0] spread_max;
    wire        prbs_enable;
    wire        prbs_restart;
    wire        prbs_advance;
    wire [7:0]  prbs_symbols;

    ppg_jitter u_jitter (
        .clk           (core_clk[GROUP_JITTER]),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .restart       (jitter_restart),
        .run           (jitter_run),
        .jitter_enable (cfg_jitter_enable),
        .sj_frequency  (cfg_sj_frequency),
        .sj_amplitude  (cfg_sj_amplitude),
        .rj_amplitude  (cfg_rj_amplitude),
        .buj_amplitude (cfg_buj_amplitude),
        .buj_filter    (cfg_buj_filter),
        .ssc_rate      (cfg_ssc_rate),
        .ssc_depth     (cfg_ssc_depth),
        .step          (cfg_step),
        .displacement  (displacement),
        .spread        (spread),
        .spread_max    (spread_max)
    );

    ppg_prbs u_prbs (
        .clk     (core_clk[GROUP_PRBS]),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .enable  (prbs_enable),
        .restart (prbs_restart),
        .advance (prbs_advance),
        .order   (cfg_prbs_order),
        .seed    (cfg_prbs_seed),
        .symbols (prbs_symbols)
    );

    // TIMING AND STORE

    wire        command_start;
    wire        command_stop;
    wire        grant;
    wire        prbs_mode;
    wire        read_valid;
    wire        read_grant;
    wire        read_slip;
    wire [6:0]  read_base;
    wire [23:0] read_offset;
    wire [63:0] read_mu;
    wire [31:0] seg;
    wire [23:0] tap_offset;
    wire [63:0] mu;
    wire        acc_valid;
    wire [1:0]  acc_marker;

    ppg_timing #(
        .ORDER (ORDER)
    ) u_timing (
        .clk                    (core_clk[GROUP_TIMING]),
        .step_delay_clk         (core_clk[GROUP_STEP_DELAY]),
        .displacement_delay_clk (core_clk[GROUP_DISPLACEMENT_DELAY]),
        .rst_n                  (reset_n),
        .command_start          (command_start),
        .command_stop           (command_stop),
        .cfg_prbs               (cfg_prbs),
        .cfg_step               (cfg_step),
        .displacement           (displacement),
        .spread                 (spread),
        .spread_max             (spread_max),
        .jitter_restart         (jitter_restart),
        .jitter_run             (jitter_run),
        .prbs_enable            (prbs_enable),
        .prbs_restart           (prbs_restart),
        .prbs_advance           (prbs_advance),
        .sym_credit             (sym_credit),
        .grant                  (grant),
        .running                (running),
        .prbs_mode              (prbs_mode),
        .read_valid             (read_valid),
        .read_grant             (read_grant),
        .read_slip              (read_slip),
        .read_base              (read_base),
        .read_offset            (read_offset),
        .read_mu                (read_mu),
        .slip_count             (slip_count),
        .clamp                  (clamp)
    );

    ppg_window u_window (
        .clk           (core_clk[GROUP_WINDOW]),
        .rst_n         (reset_n),
        .sym_data      (sym_data),
        .sym_valid     (sym_valid),
        .sym_sync      (sym_sync),
        .command_start (command_start),
        .command_stop  (command_stop),
        .running       (running),
        .prbs_mode     (prbs_mode),
        .grant         (grant),
        .prbs_symbols  (prbs_symbols),
        .read_valid    (read_valid),
        .read_grant    (read_grant),
        .read_slip     (read_slip),
        .read_base     (read_base),
        .read_offset   (read_offset),
        .read_mu       (read_mu),
        .seg           (seg),
        .tap_offset    (tap_offset),
        .mu            (mu),
        .acc_valid     (acc_valid),
        .acc_marker    (acc_marker),
        .overrun       (overrun)
    );

    // FARROW LANES

    wire [159:0] acc;

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow0 (
        .clk        (core_clk[GROUP_FARROW0]),
        .seg        (seg),
        .tap_offset (tap_offset[2:0]),
        .mu         (mu[7:0]),
        .levels     (cfg_levels),
        .acc        (acc[19:0])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow1 (
        .clk        (core_clk[GROUP_FARROW1]),
        .seg        (seg),
        .tap_offset (tap_offset[5:3]),
        .mu         (mu[15:8]),
        .levels     (cfg_levels),
        .acc        (acc[39:20])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow2 (
        .clk        (core_clk[GROUP_FARROW2]),
        .seg        (seg),
        .tap_offset (tap_offset[8:6]),
        .mu         (mu[23:16]),
        .levels     (cfg_levels),
        .acc        (acc[59:40])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow3 (
        .clk        (core_clk[GROUP_FARROW3]),
        .seg        (seg),
        .tap_offset (tap_offset[11:9]),
        .mu         (mu[31:24]),
        .levels     (cfg_levels),
        .acc        (acc[79:60])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow4 (
        .clk        (core_clk[GROUP_FARROW4]),
        .seg        (seg),
        .tap_offset (tap_offset[14:12]),
        .mu         (mu[39:32]),
        .levels     (cfg_levels),
        .acc        (acc[99:80])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow5 (
        .clk        (core_clk[GROUP_FARROW5]),
        .seg        (seg),
        .tap_offset (tap_offset[17:15]),
        .mu         (mu[47:40]),
        .levels     (cfg_levels),
        .acc        (acc[119:100])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow6 (
        .clk        (core_clk[GROUP_FARROW6]),
        .seg        (seg),
        .tap_offset (tap_offset[20:18]),
        .mu         (mu[55:48]),
        .levels     (cfg_levels),
        .acc        (acc[139:120])
    );

    ppg_farrow #(
        .ORDER (ORDER)
    ) u_farrow7 (
        .clk        (core_clk[GROUP_FARROW7]),
        .seg        (seg),
        .tap_offset (tap_offset[23:21]),
        .mu         (mu[63:56]),
        .levels     (cfg_levels),
        .acc        (acc[159:140])
    );

    // DAC PORT

    ppg_dac_out u_dac_out (
        .clk        (core_clk[GROUP_DAC]),
        .rst_n      (reset_n),
        .acc        (acc),
        .valid      (acc_valid),
        .marker     (acc_marker),
        .dac_data   (dac_data),
        .dac_marker (dac_marker)
    );

endmodule
