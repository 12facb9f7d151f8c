// Jitter displacement and step spread, computed ahead of the timing accumulator.
module ppg_jitter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire        run,
    input  wire [3:0]  jitter_enable,
    input  wire [23:0] sj_frequency,
    input  wire [15:0] sj_amplitude,
    input  wire [15:0] rj_amplitude,
    input  wire [15:0] buj_amplitude,
    input  wire [2:0]  buj_filter,
    input  wire [15:0] ssc_rate,
    input  wire [11:0] ssc_depth,
    input  wire [26:0] step,
    output reg  [25:0] displacement,
    output reg  [26:0] spread,
    output reg  [26:0] spread_max
);

    // Sample k after a restart in cycle t is on the outputs in cycle t + 1 + JITTER_LATENCY + k
    localparam JITTER_LATENCY = 4;

    // ENABLE PIPELINE
    reg  [3:0] enable_1;
    reg  [3:0] enable_2;
    reg  [3:0] enable_3;
    wire [3:0] start;
    wire [3:0] advance;
    wire [3:0] gate_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_1 <= 4'd0;
            enable_2 <= 4'd0;
            enable_3 <= 4'd0;
        end else begin
            enable_1 <= jitter_enable;
            enable_2 <= enable_1;
            enable_3 <= enable_2;
        end
    end

    assign start = jitter_enable & ~enable_1;
    assign advance = jitter_enable & {4{run}};

    // A gate stays open until the last enabled sample has left the source's pipeline
    assign gate_enable = jitter_enable | enable_1 | enable_2 | {4{~rst_n | restart}};

    // CLOCK GATES
    wire sine_clk;
    wire random_clk;
    wire bounded_clk;
    wire spread_clk;

    ppg_clock_gate u_gate_sine (
        .clk         (clk),
        .enable      (gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (sine_clk)
    );

    ppg_clock_gate u_gate_random (
        .clk         (clk),
        .enable      (gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (random_clk)
    );

    ppg_clock_gate u_gate_bounded (
        .clk         (clk),
        .enable      (gate_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (bounded_clk)
    );

    ppg_clock_gate u_gate_spread (
        .clk         (clk),
        .enable      (gate_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (spread_clk)
    );

    // SOURCES
    wire signed [23:0] sine_value;
    wire signed [23:0] random_value;
    wire signed [23:0] bounded_value;
    wire        [22:0] spread_value;
    wire        [22:0] spread_max_value;

    ppg_jitter_sine u_sine (
        .clk       (sine_clk),
        .rst_n     (rst_n),
        .restart   (restart),
        .start     (start[0]),
        .advance   (advance[0]),
        .frequency (sj_frequency),
        .amplitude (sj_amplitude),
        .value     (sine_value)
    );

    ppg_jitter_random u_random (
        .clk       (random_clk),
        .rst_n     (rst_n),
        .restart   (restart),
        .start     (start[1]),
        .advance   (advance[1]),
        .amplitude (rj_amplitude),
        .value     (random_value)
    );

    ppg_jitter_bounded u_bounded (
        .clk       (bounded_clk),
        .rst_n     (rst_n),
        .restart   (restart),
        .start     (start[2]),
        .advance   (advance[2]),
        .filter    (buj_filter),
        .amplitude (buj_amplitude),
        .value     (bounded_value)
    );

    ppg_jitter_spread u_spread (
        .clk        (spread_clk),
        .rst_n      (rst_n),
        .restart    (restart),
        .start      (start[3]),
        .advance    (advance[3]),
        .rate       (ssc_rate),
        .depth      (ssc_depth),
        .step       (step),
        .spread     (spread_value),
        .spread_max (spread_max_value)
    );

    // MASKED SUM
    wire signed [25:0] sine_term;
    wire signed [25:0] random_term;
    wire signed [25:0] bounded_term;

    assign sine_term = enable_3[0] ? {{2{sine_value[23]}}, sine_value} : 26'd0;
    assign random_term = enable_3[1] ? {{2{random_value[23]}}, random_value} : 26'd0;
    assign bounded_term = enable_3[2] ? {{2{bounded_value[23]}}, bounded_value} : 26'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            displacement <= 26'd0;
            spread <= 27'd0;
            spread_max <= 27'd0;
        end else begin
            displacement <= sine_term + random_term + bounded_term;
            spread <= enable_3[3] ? {4'd0, spread_value} : 27'd0;
            spread_max <= enable_3[3] ? {4'd0, spread_max_value} : 27'd0;
        end
    end

endmodule
