// Eight lane tiles with their pattern SRAMs and sequencers, the register ring and the scan ends.
module ppg_top (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        scan_clk0,
    input  wire        scan_clk1,
    input  wire        scan_clk2,
    input  wire        scan_clk3,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    // host port
    input  wire [7:0]  host_in_data,
    input  wire        host_in_valid,
    input  wire        host_in_frame,
    output wire        host_in_ready,
    output wire [7:0]  host_out_data,
    output wire        host_out_valid,
    output wire        host_out_frame,

    // tester port
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // DAC ports
    output wire [63:0] dac0_data,
    output wire [1:0]  dac0_marker,
    output wire [63:0] dac1_data,
    output wire [1:0]  dac1_marker,
    output wire [63:0] dac2_data,
    output wire [1:0]  dac2_marker,
    output wire [63:0] dac3_data,
    output wire [1:0]  dac3_marker,
    output wire [63:0] dac4_data,
    output wire [1:0]  dac4_marker,
    output wire [63:0] dac5_data,
    output wire [1:0]  dac5_marker,
    output wire [63:0] dac6_data,
    output wire [1:0]  dac6_marker,
    output wire [63:0] dac7_data,
    output wire [1:0]  dac7_marker
);

    // CLOCK GROUPS
    // Group p shifts on scan_clkp, and top chain k passes this level's group
    // k/2 and then chain k of every tile, so the groups are sized against the
    // tile's: the tile's group 1 is its largest, so the register node's ring
    // side goes to group 3. 0 has sequencers 0 and 4 and the register node's
    // core side, 1 has sequencers 1 and 5, 2 has sequencers 2 and 6, the
    // distribution of columns 0 and 2 and the ring master, and 3 has sequencers
    // 3 and 7, the distribution of columns 1 and 3 and the node's ring side.
    wire [3:0] core_clock;
    wire       ring_clock3;
    wire       ring_clock2;

    ppg_clock_mux u_core_clock_mux0 (
        .func_clk     (clk),
        .shift_clk    (scan_clk0),
        .select_shift (scan_en),
        .clk_out      (core_clock[0])
    );

    ppg_clock_mux u_core_clock_mux1 (
        .func_clk     (clk),
        .shift_clk    (scan_clk1),
        .select_shift (scan_en),
        .clk_out      (core_clock[1])
    );

    ppg_clock_mux u_core_clock_mux2 (
        .func_clk     (clk),
        .shift_clk    (scan_clk2),
        .select_shift (scan_en),
        .clk_out      (core_clock[2])
    );

    ppg_clock_mux u_core_clock_mux3 (
        .func_clk     (clk),
        .shift_clk    (scan_clk3),
        .select_shift (scan_en),
        .clk_out      (core_clock[3])
    );

    // Only groups 2 and 3 hold ring_clk registers (the ring master and the
    // register node's ring side), so only they have a ring_clk mux.
    ppg_clock_mux u_ring_clock_mux3 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk3),
        .select_shift (scan_en),
        .clk_out      (ring_clock3)
    );

    ppg_clock_mux u_ring_clock_mux2 (
        .func_clk     (ring_clk),
        .shift_clk    (scan_clk2),
        .select_shift (scan_en),
        .clk_out      (ring_clock2)
    );

    // REGISTER RING
    // master, lanes 0 1 2 3 7 6 5 4, register node, master
    wire [7:0]  master_ring_data;
    wire        master_ring_valid;
    wire        master_ring_frame;
    wire [7:0]  lane_ring_data [0:7];
    wire [7:0]  lane_ring_valid;
    wire [7:0]  lane_ring_frame;
    wire [7:0]  node_ring_data;
    wire        node_ring_valid;
    wire        node_ring_frame;
    wire        core_ready_ring;

    // CONTROL FROM THE REGISTER NODE
    wire          start_pulse;
    wire          stop_pulse;
    wire [7:0]    lane_enable;
    wire [8*14-1:0] lane_length;
    wire          load_valid;
    wire [2:0]    load_lane;
    wire [7:0]    load_address;
    wire [63:0]   load_data;
    wire          load_done;
    wire [7:0]    lane_playing;

    // COLUMN DISTRIBUTION
    wire [3:0]  column_rst_n;
    wire [7:0]  lane_rst_n;
    wire [7:0]  lane_start;
    wire [7:0]  lane_stop;
    wire [7:0]  load_request;
    wire [7:0]  column_load_address [0:3];
    wire [63:0] column_load_data [0:3];

    // SEQUENCERS AND SRAMS
    wire [7:0]  lane_load_done;
    wire [7:0]  sram_enable;
    wire [7:0]  sram_write;
    wire [7:0]  sram_address [0:7];
    wire [63:0] sram_read_data [0:7];

    // SYMBOL PORTS
    wire [7:0]  sym_data [0:7];
    wire [7:0]  sym_valid;
    wire [7:0]  sym_sync;
    wire [7:0]  sym_credit;

    // SCAN CHAINS
    wire [7:0]  chain_start;
    wire [7:0]  lane_scan_out [0:7];

    assign lane_rst_n = {column_rst_n, column_rst_n};
    assign load_done = |lane_load_done;

    ppg_ring_master u_ring_master (
        .ring_clk       (ring_clock2),
        .ring_rst_n     (ring_rst_n),
        .host_in_data   (host_in_data),
        .host_in_valid  (host_in_valid),
        .host_in_frame  (host_in_frame),
        .host_in_ready  (host_in_ready),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_frame (host_out_frame),
        .ring_out_data  (master_ring_data),
        .ring_out_valid (master_ring_valid),
        .ring_out_frame (master_ring_frame),
        .ring_in_data   (node_ring_data),
        .ring_in_valid  (node_ring_valid),
        .ring_in_frame  (node_ring_frame),
        .core_ready     (core_ready_ring)
    );

    ppg_top_regs u_top_regs (
        .clk             (core_clock[0]),
        .ring_clk        (ring_clock3),
        .rst_n           (column_rst_n[0]),
        .ring_rst_n      (ring_rst_n),
        .ring_in_data    (lane_ring_data[4]),
        .ring_in_valid   (lane_ring_valid[4]),
        .ring_in_frame   (lane_ring_frame[4]),
        .ring_out_data   (node_ring_data),
        .ring_out_valid  (node_ring_valid),
        .ring_out_frame  (node_ring_frame),
        .core_ready_ring (core_ready_ring),
        .start_pulse     (start_pulse),
        .stop_pulse      (stop_pulse),
        .lane_enable     (lane_enable),
        .lane_length     (lane_length),
        .load_valid      (load_valid),
        .load_lane       (load_lane),
        .load_address    (load_address),
        .load_data       (load_data),
        .load_done       (load_done),
        .lane_playing    (lane_playing)
    );

    // COLUMNS
    // Column k serves lane k in the north row and lane k + 4 in the south row.
    ppg_column #(
        .COLUMN (0)
    ) u_column0 (
        .clk                 (core_clock[2]),
        .rst_n               (rst_n),
        .start_pulse         (start_pulse),
        .stop_pulse          (stop_pulse),
        .lane_enable         (lane_enable),
        .load_valid          (load_valid),
        .load_lane           (load_lane),
        .load_address        (load_address),
        .load_data           (load_data),
        .lane_rst_n          (column_rst_n[0]),
        .lane_start          ({lane_start[4], lane_start[0]}),
        .lane_stop           ({lane_stop[4], lane_stop[0]}),
        .load_request        ({load_request[4], load_request[0]}),
        .column_load_address (column_load_address[0]),
        .column_load_data    (column_load_data[0])
    );

    ppg_column #(
        .COLUMN (1)
    ) u_column1 (
        .clk                 (core_clock[3]),
        .rst_n               (rst_n),
        .start_pulse         (start_pulse),
        .stop_pulse          (stop_pulse),
        .lane_enable         (lane_enable),
        .load_valid          (load_valid),
        .load_lane           (load_lane),
        .load_address        (load_address),
        .load_data           (load_data),
        .lane_rst_n          (column_rst_n[1]),
        .lane_start          ({lane_start[5], lane_start[1]}),
        .lane_stop           ({lane_stop[5], lane_stop[1]}),
        .load_request        ({load_request[5], load_request[1]}),
        .column_load_address (column_load_address[1]),
        .column_load_data    (column_load_data[1])
    );

    ppg_column #(
        .COLUMN (2)
    ) u_column2 (
        .clk                 (core_clock[2]),
        .rst_n               (rst_n),
        .start_pulse         (start_pulse),
        .stop_pulse          (stop_pulse),
        .lane_enable         (lane_enable),
        .load_valid          (load_valid),
        .load_lane           (load_lane),
        .load_address        (load_address),
        .load_data           (load_data),
        .lane_rst_n          (column_rst_n[2]),
        .lane_start          ({lane_start[6], lane_start[2]}),
        .lane_stop           ({lane_stop[6], lane_stop[2]}),
        .load_request        ({load_request[6], load_request[2]}),
        .column_load_address (column_load_address[2]),
        .column_load_data    (column_load_data[2])
    );

    ppg_column #(
        .COLUMN (3)
    ) u_column3 (
        .clk                 (core_clock[3]),
        .rst_n               (rst_n),
        .start_pulse         (start_pulse),
        .stop_pulse          (stop_pulse),
        .lane_enable         (lane_enable),
        .load_valid          (load_valid),
        .load_lane           (load_lane),
        .load_address        (load_address),
        .load_data           (load_data),
        .lane_rst_n          (column_rst_n[3]),
        .lane_start          ({lane_start[7], lane_start[3]}),
        .lane_stop           ({lane_stop[7], lane_stop[3]}),
        .load_request        ({load_request[7], load_request[3]}),
        .column_load_address (column_load_address[3]),
        .column_load_data    (column_load_data[3])
    );

    // LANE 0
    ppg_sram u_sram0 (
        .clk        (core_clock[0]),
        .scan_en    (scan_en),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (column_load_data[0]),
        .read_data  (sram_read_data[0])
    );

    ppg_sequencer u_seq0 (
        .clk            (core_clock[0]),
        .rst_n          (lane_rst_n[0]),
        .start          (lane_start[0]),
        .stop           (lane_stop[0]),
        .length         (lane_length[13:0]),
        .playing        (lane_playing[0]),
        .load_request   (load_request[0]),
        .load_address   (column_load_address[0]),
        .load_done      (lane_load_done[0]),
        .sram_enable    (sram_enable[0]),
        .sram_write     (sram_write[0]),
        .sram_address   (sram_address[0]),
        .sram_read_data (sram_read_data[0]),
        .sym_data       (sym_data[0]),
        .sym_valid      (sym_valid[0]),
        .sym_sync       (sym_sync[0]),
        .sym_credit     (sym_credit[0])
    );

    ppg_tile u_lane0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[0]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[0]),
        .sym_valid      (sym_valid[0]),
        .sym_sync       (sym_sync[0]),
        .sym_credit     (sym_credit[0]),
        .ring_in_data   (master_ring_data),
        .ring_in_valid  (master_ring_valid),
        .ring_in_frame  (master_ring_frame),
        .ring_out_data  (lane_ring_data[0]),
        .ring_out_valid (lane_ring_valid[0]),
        .ring_out_frame (lane_ring_frame[0]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (chain_start),
        .scan_out       (lane_scan_out[0]),
        .dac_data       (dac0_data),
        .dac_marker     (dac0_marker)
    );

    // LANE 1
    ppg_sram u_sram1 (
        .clk        (core_clock[1]),
        .scan_en    (scan_en),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (column_load_data[1]),
        .read_data  (sram_read_data[1])
    );

    ppg_sequencer u_seq1 (
        .clk            (core_clock[1]),
        .rst_n          (lane_rst_n[1]),
        .start          (lane_start[1]),
        .stop           (lane_stop[1]),
        .length         (lane_length[27:14]),
        .playing        (lane_playing[1]),
        .load_request   (load_request[1]),
        .load_address   (column_load_address[1]),
        .load_done      (lane_load_done[1]),
        .sram_enable    (sram_enable[1]),
        .sram_write     (sram_write[1]),
        .sram_address   (sram_address[1]),
        .sram_read_data (sram_read_data[1]),
        .sym_data       (sym_data[1]),
        .sym_valid      (sym_valid[1]),
        .sym_sync       (sym_sync[1]),
        .sym_credit     (sym_credit[1])
    );

    ppg_tile u_lane1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[1]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[1]),
        .sym_valid      (sym_valid[1]),
        .sym_sync       (sym_sync[1]),
        .sym_credit     (sym_credit[1]),
        .ring_in_data   (lane_ring_data[0]),
        .ring_in_valid  (lane_ring_valid[0]),
        .ring_in_frame  (lane_ring_frame[0]),
        .ring_out_data  (lane_ring_data[1]),
        .ring_out_valid (lane_ring_valid[1]),
        .ring_out_frame (lane_ring_frame[1]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[0]),
        .scan_out       (lane_scan_out[1]),
        .dac_data       (dac1_data),
        .dac_marker     (dac1_marker)
    );

    // LANE 2
    ppg_sram u_sram2 (
        .clk        (core_clock[2]),
        .scan_en    (scan_en),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2]),
        .write_data (column_load_data[2]),
        .read_data  (sram_read_data[2])
    );

    ppg_sequencer u_seq2 (
        .clk            (core_clock[2]),
        .rst_n          (lane_rst_n[2]),
        .start          (lane_start[2]),
        .stop           (lane_stop[2]),
        .length         (lane_length[41:28]),
        .playing        (lane_playing[2]),
        .load_request   (load_request[2]),
        .load_address   (column_load_address[2]),
        .load_done      (lane_load_done[2]),
        .sram_enable    (sram_enable[2]),
        .sram_write     (sram_write[2]),
        .sram_address   (sram_address[2]),
        .sram_read_data (sram_read_data[2]),
        .sym_data       (sym_data[2]),
        .sym_valid      (sym_valid[2]),
        .sym_sync       (sym_sync[2]),
        .sym_credit     (sym_credit[2])
    );

    ppg_tile u_lane2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[2]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[2]),
        .sym_valid      (sym_valid[2]),
        .sym_sync       (sym_sync[2]),
        .sym_credit     (sym_credit[2]),
        .ring_in_data   (lane_ring_data[1]),
        .ring_in_valid  (lane_ring_valid[1]),
        .ring_in_frame  (lane_ring_frame[1]),
        .ring_out_data  (lane_ring_data[2]),
        .ring_out_valid (lane_ring_valid[2]),
        .ring_out_frame (lane_ring_frame[2]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[1]),
        .scan_out       (lane_scan_out[2]),
        .dac_data       (dac2_data),
        .dac_marker     (dac2_marker)
    );

    // LANE 3
    ppg_sram u_sram3 (
        .clk        (core_clock[3]),
        .scan_en    (scan_en),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3]),
        .write_data (column_load_data[3]),
        .read_data  (sram_read_data[3])
    );

    ppg_sequencer u_seq3 (
        .clk            (core_clock[3]),
        .rst_n          (lane_rst_n[3]),
        .start          (lane_start[3]),
        .stop           (lane_stop[3]),
        .length         (lane_length[55:42]),
        .playing        (lane_playing[3]),
        .load_request   (load_request[3]),
        .load_address   (column_load_address[3]),
        .load_done      (lane_load_done[3]),
        .sram_enable    (sram_enable[3]),
        .sram_write     (sram_write[3]),
        .sram_address   (sram_address[3]),
        .sram_read_data (sram_read_data[3]),
        .sym_data       (sym_data[3]),
        .sym_valid      (sym_valid[3]),
        .sym_sync       (sym_sync[3]),
        .sym_credit     (sym_credit[3])
    );

    ppg_tile u_lane3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[3]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[3]),
        .sym_valid      (sym_valid[3]),
        .sym_sync       (sym_sync[3]),
        .sym_credit     (sym_credit[3]),
        .ring_in_data   (lane_ring_data[2]),
        .ring_in_valid  (lane_ring_valid[2]),
        .ring_in_frame  (lane_ring_frame[2]),
        .ring_out_data  (lane_ring_data[3]),
        .ring_out_valid (lane_ring_valid[3]),
        .ring_out_frame (lane_ring_frame[3]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[2]),
        .scan_out       (lane_scan_out[3]),
        .dac_data       (dac3_data),
        .dac_marker     (dac3_marker)
    );

    // LANE 7
    ppg_sram u_sram7 (
        .clk        (core_clock[3]),
        .scan_en    (scan_en),
        .enable     (sram_enable[7]),
        .write      (sram_write[7]),
        .address    (sram_address[7]),
        .write_data (column_load_data[3]),
        .read_data  (sram_read_data[7])
    );

    ppg_sequencer u_seq7 (
        .clk            (core_clock[3]),
        .rst_n          (lane_rst_n[7]),
        .start          (lane_start[7]),
        .stop           (lane_stop[7]),
        .length         (lane_length[111:98]),
        .playing        (lane_playing[7]),
        .load_request   (load_request[7]),
        .load_address   (column_load_address[3]),
        .load_done      (lane_load_done[7]),
        .sram_enable    (sram_enable[7]),
        .sram_write     (sram_write[7]),
        .sram_address   (sram_address[7]),
        .sram_read_data (sram_read_data[7]),
        .sym_data       (sym_data[7]),
        .sym_valid      (sym_valid[7]),
        .sym_sync       (sym_sync[7]),
        .sym_credit     (sym_credit[7])
    );

    ppg_tile u_lane7 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[7]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[7]),
        .sym_valid      (sym_valid[7]),
        .sym_sync       (sym_sync[7]),
        .sym_credit     (sym_credit[7]),
        .ring_in_data   (lane_ring_data[3]),
        .ring_in_valid  (lane_ring_valid[3]),
        .ring_in_frame  (lane_ring_frame[3]),
        .ring_out_data  (lane_ring_data[7]),
        .ring_out_valid (lane_ring_valid[7]),
        .ring_out_frame (lane_ring_frame[7]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[3]),
        .scan_out       (lane_scan_out[7]),
        .dac_data       (dac7_data),
        .dac_marker     (dac7_marker)
    );

    // LANE 6
    ppg_sram u_sram6 (
        .clk        (core_clock[2]),
        .scan_en    (scan_en),
        .enable     (sram_enable[6]),
        .write      (sram_write[6]),
        .address    (sram_address[6]),
        .write_data (column_load_data[2]),
        .read_data  (sram_read_data[6])
    );

    ppg_sequencer u_seq6 (
        .clk            (core_clock[2]),
        .rst_n          (lane_rst_n[6]),
        .start          (lane_start[6]),
        .stop           (lane_stop[6]),
        .length         (lane_length[97:84]),
        .playing        (lane_playing[6]),
        .load_request   (load_request[6]),
        .load_address   (column_load_address[2]),
        .load_done      (lane_load_done[6]),
        .sram_enable    (sram_enable[6]),
        .sram_write     (sram_write[6]),
        .sram_address   (sram_address[6]),
        .sram_read_data (sram_read_data[6]),
        .sym_data       (sym_data[6]),
        .sym_valid      (sym_valid[6]),
        .sym_sync       (sym_sync[6]),
        .sym_credit     (sym_credit[6])
    );

    ppg_tile u_lane6 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[6]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[6]),
        .sym_valid      (sym_valid[6]),
        .sym_sync       (sym_sync[6]),
        .sym_credit     (sym_credit[6]),
        .ring_in_data   (lane_ring_data[7]),
        .ring_in_valid  (lane_ring_valid[7]),
        .ring_in_frame  (lane_ring_frame[7]),
        .ring_out_data  (lane_ring_data[6]),
        .ring_out_valid (lane_ring_valid[6]),
        .ring_out_frame (lane_ring_frame[6]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[7]),
        .scan_out       (lane_scan_out[6]),
        .dac_data       (dac6_data),
        .dac_marker     (dac6_marker)
    );

    // LANE 5
    ppg_sram u_sram5 (
        .clk        (core_clock[1]),
        .scan_en    (scan_en),
        .enable     (sram_enable[5]),
        .write      (sram_write[5]),
        .address    (sram_address[5]),
        .write_data (column_load_data[1]),
        .read_data  (sram_read_data[5])
    );

    ppg_sequencer u_seq5 (
        .clk            (core_clock[1]),
        .rst_n          (lane_rst_n[5]),
        .start          (lane_start[5]),
        .stop           (lane_stop[5]),
        .length         (lane_length[83:70]),
        .playing        (lane_playing[5]),
        .load_request   (load_request[5]),
        .load_address   (column_load_address[1]),
        .load_done      (lane_load_done[5]),
        .sram_enable    (sram_enable[5]),
        .sram_write     (sram_write[5]),
        .sram_address   (sram_address[5]),
        .sram_read_data (sram_read_data[5]),
        .sym_data       (sym_data[5]),
        .sym_valid      (sym_valid[5]),
        .sym_sync       (sym_sync[5]),
        .sym_credit     (sym_credit[5])
    );

    ppg_tile u_lane5 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[5]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[5]),
        .sym_valid      (sym_valid[5]),
        .sym_sync       (sym_sync[5]),
        .sym_credit     (sym_credit[5]),
        .ring_in_data   (lane_ring_data[6]),
        .ring_in_valid  (lane_ring_valid[6]),
        .ring_in_frame  (lane_ring_frame[6]),
        .ring_out_data  (lane_ring_data[5]),
        .ring_out_valid (lane_ring_valid[5]),
        .ring_out_frame (lane_ring_frame[5]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[6]),
        .scan_out       (lane_scan_out[5]),
        .dac_data       (dac5_data),
        .dac_marker     (dac5_marker)
    );

    // LANE 4
    ppg_sram u_sram4 (
        .clk        (core_clock[0]),
        .scan_en    (scan_en),
        .enable     (sram_enable[4]),
        .write      (sram_write[4]),
        .address    (sram_address[4]),
        .write_data (column_load_data[0]),
        .read_data  (sram_read_data[4])
    );

    ppg_sequencer u_seq4 (
        .clk            (core_clock[0]),
        .rst_n          (lane_rst_n[4]),
        .start          (lane_start[4]),
        .stop           (lane_stop[4]),
        .length         (lane_length[69:56]),
        .playing        (lane_playing[4]),
        .load_request   (load_request[4]),
        .load_address   (column_load_address[0]),
        .load_done      (lane_load_done[4]),
        .sram_enable    (sram_enable[4]),
        .sram_write     (sram_write[4]),
        .sram_address   (sram_address[4]),
        .sram_read_data (sram_read_data[4]),
        .sym_data       (sym_data[4]),
        .sym_valid      (sym_valid[4]),
        .sym_sync       (sym_sync[4]),
        .sym_credit     (sym_credit[4])
    );

    ppg_tile u_lane4 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk0),
        .scan_clk1      (scan_clk1),
        .scan_clk2      (scan_clk2),
        .scan_clk3      (scan_clk3),
        .rst_n          (lane_rst_n[4]),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data[4]),
        .sym_valid      (sym_valid[4]),
        .sym_sync       (sym_sync[4]),
        .sym_credit     (sym_credit[4]),
        .ring_in_data   (lane_ring_data[5]),
        .ring_in_valid  (lane_ring_valid[5]),
        .ring_in_frame  (lane_ring_frame[5]),
        .ring_out_data  (lane_ring_data[4]),
        .ring_out_valid (lane_ring_valid[4]),
        .ring_out_frame (lane_ring_frame[4]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_out[5]),
        .scan_out       (lane_scan_out[4]),
        .dac_data       (dac4_data),
        .dac_marker     (dac4_marker)
    );

    // SCAN ENTRY
    // The top's own segment of chain k is stitched in ahead of these latches.
    ppg_lockup u_lockup0 (
        .clk (core_clock[0]),
        .d   (scan_in[0]),
        .q   (chain_start[0])
    );

    ppg_lockup u_lockup1 (
        .clk (core_clock[0]),
        .d   (scan_in[1]),
        .q   (chain_start[1])
    );

    ppg_lockup u_lockup2 (
        .clk (core_clock[1]),
        .d   (scan_in[2]),
        .q   (chain_start[2])
    );

    ppg_lockup u_lockup3 (
        .clk (core_clock[1]),
        .d   (scan_in[3]),
        .q   (chain_start[3])
    );

    ppg_lockup u_lockup4 (
        .clk (core_clock[2]),
        .d   (scan_in[4]),
        .q   (chain_start[4])
    );

    ppg_lockup u_lockup5 (
        .clk (core_clock[2]),
        .d   (scan_in[5]),
        .q   (chain_start[5])
    );

    ppg_lockup u_lockup6 (
        .clk (core_clock[3]),
        .d   (scan_in[6]),
        .q   (chain_start[6])
    );

    ppg_lockup u_lockup7 (
        .clk (core_clock[3]),
        .d   (scan_in[7]),
        .q   (chain_start[7])
    );

    // SCAN EXIT
    // One register of the chain's own phase by the pin, after the last lane.
    reg [1:0] scan_exit0;
    reg [1:0] scan_exit1;
    reg [1:0] scan_exit2;
    reg [1:0] scan_exit3;

    always @(posedge core_clock[0]) begin
        scan_exit0 <= lane_scan_out[4][1:0];
    end

    always @(posedge core_clock[1]) begin
        scan_exit1 <= lane_scan_out[4][3:2];
    end

    always @(posedge core_clock[2]) begin
        scan_exit2 <= lane_scan_out[4][5:4];
    end

    always @(posedge core_clock[3]) begin
        scan_exit3 <= lane_scan_out[4][7:6];
    end

    assign scan_out = {scan_exit3, scan_exit2, scan_exit1, scan_exit0};

endmodule
