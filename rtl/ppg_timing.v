// Stream timeline, credit grants, sample positions and slip control of one lane.
module ppg_timing #(
    parameter ORDER = 2
) (
    input  wire        clk,
    input  wire        step_delay_clk,
    input  wire        displacement_delay_clk,
    input  wire        rst_n,
    input  wire        command_start,
    input  wire        command_stop,
    input  wire        cfg_prbs,
    input  wire [26:0] cfg_step,
    input  wire [25:0] displacement,
    input  wire [26:0] spread,
    input  wire [26:0] spread_max,
    output wire        jitter_restart,
    output wire        jitter_run,
    output wire        prbs_enable,
    output wire        prbs_restart,
    output wire        prbs_advance,
    output wire        sym_credit,
    output wire        grant,
    output wire        running,
    output wire        prbs_mode,
    output wire        read_valid,
    output wire        read_grant,
    output wire        read_slip,
    output wire [6:0]  read_base,
    output wire [23:0] read_offset,
    output wire [63:0] read_mu,
    output wire [15:0] slip_count,
    output wire        clamp
);

    // The jitter sources put the values of sample cycle k on their outputs
    // this many cycles after the first run cycle that follows a restart.
    localparam integer JITTER_LATENCY = 4;

    localparam [6:0]  BACK_REACH = ORDER / 2;
    localparam [11:0] FORWARD_REACH = ORDER - ORDER / 2;
    localparam [11:0] BACK_LIMIT = 63 - ORDER / 2;
    localparam [6:0]  ORDER_WIDE = ORDER;

    // Stage cycles are counted from the grant decision d of the same
    // timeline cycle. The credit side decides at d, the sample side reads
    // the store at d+15, so the step and displacement of each cycle are
    // delayed from d-2 to d+10 for the second accumulator.
    localparam integer SAMPLE_DELAY = 12;
    localparam integer GRANT_DELAY = 14;

    wire flush = command_start | command_stop;

    // STREAM CONTROL

    reg                    running_q;
    reg                    prbs_mode_q;
    reg                    prbs_restart_q;
    reg [JITTER_LATENCY:1] launch;
    reg                    jitter_valid;
    integer                i;

    always @(posedge clk) begin
        if (!rst_n) begin
            running_q <= 1'b0;
        end else if (command_start) begin
            running_q <= 1'b1;
        end else if (command_stop) begin
            running_q <= 1'b0;
        end
    end

    // The source is latched at start, so a SOURCE write takes effect at the next start
    always @(posedge clk) begin
        if (!rst_n) begin
            prbs_mode_q <= 1'b0;
        end else if (command_start) begin
            prbs_mode_q <= cfg_prbs;
        end
    end

    // The generator restarts one cycle late, once its clock gate is open
    always @(posedge clk) begin
        if (!rst_n) begin
            prbs_restart_q <= 1'b0;
        end else begin
            prbs_restart_q <= command_start;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            launch <= {JITTER_LATENCY{1'b0}};
        end else begin
            launch[1] <= command_start;
            for (i = 2; i <= JITTER_LATENCY; i = i + 1) begin
                launch[i] <= launch[i-1] & ~flush;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            jitter_valid <= 1'b0;
        end else if (launch[JITTER_LATENCY]) begin
            jitter_valid <= 1'b1;
        end
    end

    assign running = running_q;
    assign prbs_mode = prbs_mode_q;
    assign jitter_restart = command_start;
    assign jitter_run = running_q & ~command_start;
    assign prbs_enable = prbs_mode_q & running_q;
    assign prbs_restart = prbs_restart_q;

    // WINDOW LIMITS

    reg        [26:0] step_min;
    reg        [33:0] window_span;
    reg        [6:0]  front_reach;
    reg signed [11:0] limit_forward;
    reg signed [11:0] limit_back;
    reg        [6:0]  offset_forward;
    reg        [6:0]  offset_back;

    // Hf = floor(71 * s_min / 8) - 1 in whole symbols
    always @(posedge clk) begin
        step_min <= cfg_step - spread_max;
        window_span <= {1'b0, step_min, 6'd0} + {5'd0, step_min, 2'd0} + {6'd0, step_min, 1'b0} + {7'd0, step_min};
        front_reach <= window_span[33:27] - 7'd1;
        limit_forward <= {5'd0, front_reach} - FORWARD_REACH;
        limit_back <= {5'd0, front_reach} - BACK_LIMIT;
        offset_forward <= front_reach - ORDER_WIDE;
        offset_back <= front_reach - 7'd63;
    end

    // CREDIT STEP, d-2

    reg [26:0] credit_step;
    reg [25:0] credit_displacement;
    reg        credit_valid;

    always @(posedge clk) begin
        credit_step <= cfg_step - spread;
        credit_displacement <= displacement;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= jitter_valid;
        end
    end

    // CREDIT ACCUMULATOR

    reg [23:0] credit_fraction;
    reg        credit_carry;
    reg [2:0]  credit_whole;
    reg [6:0]  credit_pointer;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            credit_fraction <= 24'd0;
            credit_carry <= 1'b0;
            credit_whole <= 3'd0;
        end else if (credit_valid) begin
            {credit_carry, credit_fraction} <= {1'b0, credit_fraction} + {1'b0, credit_step[23:0]};
            credit_whole <= credit_step[26:24];
        end else begin
            credit_carry <= 1'b0;
            credit_whole <= 3'd0;
        end
    end

    // Pointer runs one cycle behind the fraction
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            credit_pointer <= 7'd0;
        end else begin
            credit_pointer <= credit_pointer + {4'd0, credit_whole} + {6'd0, credit_carry};
        end
    end

    // REACH OF THE LAST SAMPLE, d-1

    reg [29:0] credit_step7;
    reg [23:0] credit_fraction_late;
    reg        reach_valid;
    reg [4:0]  reach_group;
    reg        reach_group_valid;
    wire [30:0] reach = {credit_pointer, credit_fraction_late} + {4'd0, credit_step7[29:3]};

    always @(posedge clk) begin
        credit_step7 <= {credit_step, 3'd0} - {3'd0, credit_step};
        credit_fraction_late <= credit_fraction;
        reach_group <= reach[30:26];
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            reach_valid <= 1'b0;
            reach_group_valid <= 1'b0;
        end else begin
            reach_valid <= credit_valid;
            reach_group_valid <= reach_valid;
        end
    end

    // GRANT DECISION, d

    // The reach rises by at most 4 UI a cycle, so the group index moves by
    // one at most, and a change of index is the first cycle that reaches 4g.
    reg  [4:0] granted_group;
    reg        sym_credit_q;
    reg        prbs_advance_q;
    reg        grant_q;
    wire       grant_now = reach_group_valid & (reach_group != granted_group);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            granted_group <= 5'h1F;
        end else if (grant_now) begin
            granted_group <= reach_group;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            sym_credit_q <= 1'b0;
            prbs_advance_q <= 1'b0;
            grant_q <= 1'b0;
        end else begin
            sym_credit_q <= grant_now & ~prbs_mode_q;
            prbs_advance_q <= grant_now & prbs_mode_q;
            grant_q <= grant_now;
        end
    end

    assign sym_credit = sym_credit_q;
    assign prbs_advance = prbs_advance_q;
    assign grant = grant_q;

    // DELAY TO THE SAMPLE SIDE

    // The two long delay lines have clocks of their own so that the tile can
    // balance its clock groups with them. All three are the core clock.

    wire [26:0]             sample_step;
    wire [25:0]             sample_displacement;
    wire                    grant_late;
    reg  [SAMPLE_DELAY-1:0] sample_valid_line;
    wire                    sample_valid = sample_valid_line[SAMPLE_DELAY-1];

    ppg_timing_delay #(
        .WIDTH (27),
        .DEPTH (SAMPLE_DELAY)
    ) u_step_delay (
        .clk      (step_delay_clk),
        .in_data  (credit_step),
        .out_data (sample_step)
    );

    ppg_timing_delay #(
        .WIDTH (26),
        .DEPTH (SAMPLE_DELAY)
    ) u_displacement_delay (
        .clk      (displacement_delay_clk),
        .in_data  (credit_displacement),
        .out_data (sample_displacement)
    );

    ppg_timing_delay #(
        .WIDTH (1),
        .DEPTH (GRANT_DELAY)
    ) u_grant_delay (
        .clk      (clk),
        .in_data  (grant_q),
        .out_data (grant_late)
    );

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_valid_line <= {SAMPLE_DELAY{1'b0}};
        end else begin
            sample_valid_line <= {sample_valid_line[SAMPLE_DELAY-2:0], credit_valid};
        end
    end

    // SAMPLE ACCUMULATOR, d+10

    reg [23:0] sample_fraction;
    reg        sample_carry;
    reg [2:0]  sample_whole;
    reg [6:0]  sample_pointer;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_fraction <= 24'd0;
            sample_carry <= 1'b0;
            sample_whole <= 3'd0;
        end else if (sample_valid) begin
            {sample_carry, sample_fraction} <= {1'b0, sample_fraction} + {1'b0, sample_step[23:0]};
            sample_whole <= sample_step[26:24];
        end else begin
            sample_carry <= 1'b0;
            sample_whole <= 3'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_pointer <= 7'd0;
        end else begin
            sample_pointer <= sample_pointer + {4'd0, sample_whole} + {6'd0, sample_carry};
        end
    end

    // DISPLACED POSITION, d+11

    wire [34:0] position = {11'd0, sample_fraction} + {sample_displacement[25], sample_displacement, 8'd0};
    reg  [10:0] place_whole;
    reg  [23:0] place_fraction;
    reg  [26:0] place_step;
    reg         place_valid;

    always @(posedge clk) begin
        place_whole <= position[34:24];
        place_fraction <= position[23:0];
        place_step <= sample_step;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            place_valid <= 1'b0;
        end else begin
            place_valid <= sample_valid;
        end
    end

    // LAST SAMPLE AND BASE, d+12

    wire [29:0] last_reach = {3'd0, place_fraction, 3'd0} + {place_step, 3'd0} - {3'd0, place_step};
    reg  [10:0] bound_whole;
    reg  [2:0]  bound_last_offset;
    reg  [7:0]  bound_last_mu;
    reg  [6:0]  bound_base;
    reg  [6:0]  bound_pointer;
    reg  [23:0] bound_fraction;
    reg  [26:0] bound_step;
    reg         bound_valid;

    always @(posedge clk) begin
        bound_whole <= place_whole;
        bound_last_offset <= last_reach[29:27];
        bound_last_mu <= last_reach[26:19];
        bound_base <= sample_pointer + place_whole[6:0] - BACK_REACH;
        bound_pointer <= sample_pointer;
        bound_fraction <= place_fraction;
        bound_step <= place_step;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            bound_valid <= 1'b0;
        end else begin
            bound_valid <= place_valid;
        end
    end

    // WINDOW BOUNDS AND SAMPLE OFFSETS, d+13

    wire signed [11:0] bound_whole_wide = {bound_whole[10], bound_whole};
    wire        [23:0] offset_bus;
    wire        [63:0] mu_bus;

    reg signed [11:0] slip_limit_forward;
    reg signed [11:0] slip_limit_back;
    reg        [6:0]  slip_base;
    reg        [6:0]  slip_base_forward;
    reg        [6:0]  slip_base_back;
    reg        [23:0] slip_offset_bus;
    reg        [63:0] slip_mu_bus;
    reg               slip_valid;

    genvar j;
    generate
        for (j = 1; j < 7; j = j + 1) begin : g_sample
            localparam [29:0] FACTOR = j;
            wire [29:0] sample_reach = {3'd0, bound_fraction, 3'd0} + FACTOR * {3'd0, bound_step};
            assign offset_bus[3*j+2:3*j] = sample_reach[29:27];
            assign mu_bus[8*j+7:8*j] = sample_reach[26:19];
        end
    endgenerate

    assign offset_bus[2:0] = 3'd0;
    assign offset_bus[23:21] = bound_last_offset;
    assign mu_bus[7:0] = bound_fraction[23:16];
    assign mu_bus[63:56] = bound_last_mu;

    always @(posedge clk) begin
        slip_limit_forward <= limit_forward - bound_whole_wide - {9'd0, bound_last_offset};
        slip_limit_back <= limit_back - bound_whole_wide;
        slip_base <= bound_base;
        slip_base_forward <= bound_pointer + offset_forward - {4'd0, bound_last_offset};
        slip_base_back <= bound_pointer + offset_back;
        slip_offset_bus <= offset_bus;
        slip_mu_bus <= mu_bus;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            slip_valid <= 1'b0;
        end else begin
            slip_valid <= bound_valid;
        end
    end

    // SLIP DECISION, d+13

    reg signed [11:0] slip_offset;
    wire              repeat_symbol = slip_offset > slip_limit_forward;
    wire              drop_symbol = slip_offset < slip_limit_back;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            slip_offset <= 12'sd0;
        end else if (slip_valid && repeat_symbol) begin
            slip_offset <= slip_offset - 12'sd1;
        end else if (slip_valid && drop_symbol) begin
            slip_offset <= slip_offset + 12'sd1;
        end
    end

    // CLAMP AND STORE ADDRESS, d+14

    reg signed [11:0] clamp_limit_forward;
    reg signed [11:0] clamp_limit_back;
    reg        [6:0]  clamp_base;
    reg        [6:0]  clamp_base_forward;
    reg        [6:0]  clamp_base_back;
    reg        [23:0] clamp_offset_bus;
    reg        [63:0] clamp_mu_bus;
    reg               clamp_slip;
    reg               clamp_valid;

    wire       clamp_forward = slip_offset > clamp_limit_forward;
    wire       clamp_back = slip_offset < clamp_limit_back;
    wire [6:0] clamp_address = clamp_forward ? clamp_base_forward : clamp_back ? clamp_base_back : clamp_base + slip_offset[6:0];

    always @(posedge clk) begin
        clamp_limit_forward <= slip_limit_forward;
        clamp_limit_back <= slip_limit_back;
        clamp_base <= slip_base;
        clamp_base_forward <= slip_base_forward;
        clamp_base_back <= slip_base_back;
        clamp_offset_bus <= slip_offset_bus;
        clamp_mu_bus <= slip_mu_bus;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            clamp_valid <= 1'b0;
            clamp_slip <= 1'b0;
        end else begin
            clamp_valid <= slip_valid;
            clamp_slip <= slip_valid & (repeat_symbol | drop_symbol);
        end
    end

    // TAP SELECT INPUTS, d+15

    reg [6:0]  read_base_q;
    reg [23:0] read_offset_q;
    reg [63:0] read_mu_q;
    reg        read_valid_q;
    reg        read_slip_q;

    always @(posedge clk) begin
        read_base_q <= clamp_address;
        read_offset_q <= clamp_offset_bus;
        read_mu_q <= clamp_mu_bus;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            read_valid_q <= 1'b0;
            read_slip_q <= 1'b0;
        end else begin
            read_valid_q <= clamp_valid;
            read_slip_q <= clamp_slip;
        end
    end

    assign read_valid = read_valid_q;
    assign read_grant = read_valid_q & grant_late;
    assign read_slip = read_slip_q;
    assign read_base = read_base_q;
    assign read_offset = read_offset_q;
    assign read_mu = read_mu_q;

    // STATUS

    reg [15:0] slip_count_q;
    reg        clamp_q;

    always @(posedge clk) begin
        if (!rst_n || command_start) begin
            slip_count_q <= 16'd0;
        end else if (clamp_slip && slip_count_q != 16'hFFFF) begin
            slip_count_q <= slip_count_q + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || command_start) begin
            clamp_q <= 1'b0;
        end else if (clamp_valid && (clamp_forward || clamp_back)) begin
            clamp_q <= 1'b1;
        end
    end

    assign slip_count = slip_count_q;
    assign clamp = clamp_q;

endmodule
