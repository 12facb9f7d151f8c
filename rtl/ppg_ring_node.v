// Ring node of the lane tile with its configuration and status registers.
module ppg_ring_node #(
    parameter ORDER = 2
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,
    output wire        ring_out_frame,
    output wire        cfg_prbs,
    output wire [2:0]  cfg_prbs_order,
    output wire [26:0] cfg_step,
    output wire [31:0] cfg_levels,
    output wire [3:0]  cfg_jitter_enable,
    output wire [23:0] cfg_sj_frequency,
    output wire [15:0] cfg_sj_amplitude,
    output wire [15:0] cfg_rj_amplitude,
    output wire [15:0] cfg_buj_amplitude,
    output wire [2:0]  cfg_buj_filter,
    output wire [15:0] cfg_ssc_rate,
    output wire [11:0] cfg_ssc_depth,
    output wire [30:0] cfg_prbs_seed,
    input  wire [15:0] stat_slip_count,
    input  wire        stat_running,
    input  wire        stat_overrun,
    input  wire        stat_clamp
);

    // REGISTER MAP
    localparam [7:0] ADDRESS_SOURCE        = 8'h00;
    localparam [7:0] ADDRESS_STEP          = 8'h01;
    localparam [7:0] ADDRESS_LEVELS        = 8'h02;
    localparam [7:0] ADDRESS_JITTER_ENABLE = 8'h03;
    localparam [7:0] ADDRESS_SJ_FREQUENCY  = 8'h04;
    localparam [7:0] ADDRESS_SJ_AMPLITUDE  = 8'h05;
    localparam [7:0] ADDRESS_RJ_AMPLITUDE  = 8'h06;
    localparam [7:0] ADDRESS_BUJ_AMPLITUDE = 8'h07;
    localparam [7:0] ADDRESS_BUJ_FILTER    = 8'h08;
    localparam [7:0] ADDRESS_SSC_RATE      = 8'h09;
    localparam [7:0] ADDRESS_SSC_DEPTH     = 8'h0A;
    localparam [7:0] ADDRESS_PRBS_SEED     = 8'h0B;
    localparam [7:0] ADDRESS_SLIP_COUNT    = 8'h10;
    localparam [7:0] ADDRESS_STATUS        = 8'h11;
    localparam [7:0] ADDRESS_ORDER         = 8'h1F;

    // Step limits in U3.24: 0.5 (0.625 at quintic) to 4.0
    localparam [26:0] STEP_MINIMUM = (ORDER == 5) ? 27'h0A00000 : 27'h0800000;
    localparam [26:0] STEP_MAXIMUM = 27'h4000000;

    localparam WIDTH = 201;
    localparam [WIDTH-1:0] RESET_VALUE = {
        31'h7FFFFFFF,      // prbs_seed
        12'h000,           // ssc_depth
        16'h0000,          // ssc_rate
        3'd4,              // buj_filter
        16'h0000,          // buj_amplitude
        16'h0000,          // rj_amplitude
        16'h0000,          // sj_amplitude
        24'h000000,        // sj_frequency
        4'h0,              // jitter_enable
        32'h6020E0A0,      // levels
        27'h4000000,       // step
        3'd0,              // prbs_order
        1'b0               // prbs
    };

    wire [7:0]  address;
    wire        access_read;
    wire        write_strobe;
    wire [31:0] write_data;
    reg  [31:0] read_data;
    reg  [2:0]  access_status;

    wire        busy;
    wire        ready;
    wire        clear_held;
    wire        loaded_ring;
    wire        status_copied;
    wire [WIDTH-1:0] core_copy;
    wire [18:0] status_ring;

    // held copies
    reg         held_prbs;
    reg  [2:0]  held_prbs_order;
    reg  [26:0] held_step;
    reg  [31:0] held_levels;
    reg  [3:0]  held_jitter_enable;
    reg  [23:0] held_sj_frequency;
    reg  [15:0] held_sj_amplitude;
    reg  [15:0] held_rj_amplitude;
    reg  [15:0] held_buj_amplitude;
    reg  [2:0]  held_buj_filter;
    reg  [15:0] held_ssc_rate;
    reg  [11:0] held_ssc_depth;
    reg  [30:0] held_prbs_seed;

    // FRAME PORT
    ppg_ring_port u_port (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .address        (address),
        .access_read    (access_read),
        .write_strobe   (write_strobe),
        .write_data     (write_data),
        .read_data      (read_data),
        .access_status  (access_status)
    );

    // ACCESS CHECKS
    wire core_register = (address <= ADDRESS_PRBS_SEED);
    wire status_register = (address == ADDRESS_SLIP_COUNT) || (address == ADDRESS_STATUS);
    wire order_register = (address == ADDRESS_ORDER);
    wire step_valid = (write_data[26:0] >= STEP_MINIMUM) && (write_data[26:0] <= STEP_MAXIMUM);
    wire filter_valid = (write_data[2:0] != 3'd0);

    reg value_valid;

    always @(*) begin
        case (address)
            ADDRESS_STEP:       value_valid = step_valid;
            ADDRESS_BUJ_FILTER: value_valid = filter_valid;
            default:            value_valid = 1'b1;
        endcase
    end

    always @(*) begin
        if (access_read) begin
            if (!core_register && !status_register && !order_register)
                access_status = 3'b100;
            else if (!order_register && !ready)
                access_status = 3'b010;
            else
                access_status = 3'b001;
        end else begin
            if (!core_register)
                access_status = 3'b100;
            else if (!ready || busy || !value_valid)
                access_status = 3'b010;
            else
                access_status = 3'b001;
        end
    end

    wire write_enable = write_strobe & access_status[0];

    // READ DATA
    always @(*) begin
        case (address)
            ADDRESS_SOURCE:        read_data = {25'd0, held_prbs_order, 3'd0, held_prbs};
            ADDRESS_STEP:          read_data = {5'd0, held_step};
            ADDRESS_LEVELS:        read_data = held_levels;
            ADDRESS_JITTER_ENABLE: read_data = {28'd0, held_jitter_enable};
            ADDRESS_SJ_FREQUENCY:  read_data = {8'd0, held_sj_frequency};
            ADDRESS_SJ_AMPLITUDE:  read_data = {16'd0, held_sj_amplitude};
            ADDRESS_RJ_AMPLITUDE:  read_data = {16'd0, held_rj_amplitude};
            ADDRESS_BUJ_AMPLITUDE: read_data = {16'd0, held_buj_amplitude};
            ADDRESS_BUJ_FILTER:    read_data = {29'd0, held_buj_filter};
            ADDRESS_SSC_RATE:      read_data = {16'd0, held_ssc_rate};
            ADDRESS_SSC_DEPTH:     read_data = {20'd0, held_ssc_depth};
            ADDRESS_PRBS_SEED:     read_data = {1'b0, held_prbs_seed};
            ADDRESS_SLIP_COUNT:    read_data = {16'd0, status_ring[15:0]};
            ADDRESS_STATUS:        read_data = {29'd0, status_ring[18:16]};
            ADDRESS_ORDER:         read_data = ORDER;
            default:               read_data = 32'd0;
        endcase
    end

    // HELD COPIES
    always @(posedge ring_clk) begin
        if (clear_held) begin
            held_prbs <= 1'b0;
            held_prbs_order <= 3'd0;
        end else if (write_enable && address == ADDRESS_SOURCE) begin
            held_prbs <= write_data[0];
            held_prbs_order <= write_data[6:4];
        end
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_step <= 27'h4000000;
        else if (write_enable && address == ADDRESS_STEP)
            held_step <= write_data[26:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_levels <= 32'h6020E0A0;
        else if (write_enable && address == ADDRESS_LEVELS)
            held_levels <= write_data;
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_jitter_enable <= 4'h0;
        else if (write_enable && address == ADDRESS_JITTER_ENABLE)
            held_jitter_enable <= write_data[3:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_sj_frequency <= 24'd0;
        else if (write_enable && address == ADDRESS_SJ_FREQUENCY)
            held_sj_frequency <= write_data[23:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_sj_amplitude <= 16'd0;
        else if (write_enable && address == ADDRESS_SJ_AMPLITUDE)
            held_sj_amplitude <= write_data[15:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_rj_amplitude <= 16'd0;
        else if (write_enable && address == ADDRESS_RJ_AMPLITUDE)
            held_rj_amplitude <= write_data[15:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_buj_amplitude <= 16'd0;
        else if (write_enable && address == ADDRESS_BUJ_AMPLITUDE)
            held_buj_amplitude <= write_data[15:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_buj_filter <= 3'd4;
        else if (write_enable && address == ADDRESS_BUJ_FILTER)
            held_buj_filter <= write_data[2:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_ssc_rate <= 16'd0;
        else if (write_enable && address == ADDRESS_SSC_RATE)
            held_ssc_rate <= write_data[15:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_ssc_depth <= 12'd0;
        else if (write_enable && address == ADDRESS_SSC_DEPTH)
            held_ssc_depth <= write_data[11:0];
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            held_prbs_seed <= 31'h7FFFFFFF;
        else if (write_enable && address == ADDRESS_PRBS_SEED)
            held_prbs_seed <= write_data[30:0];
    end

    // CROSSINGS
    ppg_cdc_hold #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (RESET_VALUE)
    ) u_hold (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .clk              (clk),
        .rst_n            (rst_n),
        .held             ({held_prbs_seed, held_ssc_depth, held_ssc_rate, held_buj_filter,
                            held_buj_amplitude, held_rj_amplitude, held_sj_amplitude,
                            held_sj_frequency, held_jitter_enable, held_levels, held_step,
                            held_prbs_order, held_prbs}),
        .send             (write_enable),
        .status_copied    (status_copied),
        .busy             (busy),
        .ready            (ready),
        .clear_held       (clear_held),
        .clearing         (),
        .loaded_ring      (loaded_ring),
        .ring_running     (),
        .hold_acknowledge (1'b0),
        .load_next        (),
        .load             (),
        .core_copy        (core_copy)
    );

    ppg_cdc_snapshot #(
        .WIDTH (19)
    ) u_snapshot (
        .clk         (clk),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .loaded_ring (loaded_ring),
        .status      ({stat_clamp, stat_overrun, stat_running, stat_slip_count}),
        .status_ring (status_ring),
        .copied      (status_copied)
    );

    // CORE COPIES
    assign cfg_prbs = core_copy[0];
    assign cfg_prbs_order = core_copy[3:1];
    assign cfg_step = core_copy[30:4];
    assign cfg_levels = core_copy[62:31];
    assign cfg_jitter_enable = core_copy[66:63];
    assign cfg_sj_frequency = core_copy[90:67];
    assign cfg_sj_amplitude = core_copy[106:91];
    assign cfg_rj_amplitude = core_copy[122:107];
    assign cfg_buj_amplitude = core_copy[138:123];
    assign cfg_buj_filter = core_copy[141:139];
    assign cfg_ssc_rate = core_copy[157:142];
    assign cfg_ssc_depth = core_copy[169:158];
    assign cfg_prbs_seed = core_copy[200:170];

endmodule
