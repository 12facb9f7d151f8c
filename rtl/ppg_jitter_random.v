// Random jitter from the sum of four LFSR bytes.
module ppg_jitter_random (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               restart,
    input  wire               start,      // this sample is the source's first
    input  wire               advance,
    input  wire        [15:0] amplitude,
    output reg  signed [23:0] value       // 2^-16 UI, three cycles after the LFSRs
);

    // LFSRS
    reg  [16:0] lfsr_17;
    reg  [22:0] lfsr_23;
    reg  [24:0] lfsr_25;
    reg  [28:0] lfsr_29;
    wire [16:0] now_17;
    wire [22:0] now_23;
    wire [24:0] now_25;
    wire [28:0] now_29;

    assign now_17 = start ? {17{1'b1}} : lfsr_17;
    assign now_23 = start ? {23{1'b1}} : lfsr_23;
    assign now_25 = start ? {25{1'b1}} : lfsr_25;
    assign now_29 = start ? {29{1'b1}} : lfsr_29;

    wire [30:0] next_17;
    wire [30:0] next_23;
    wire [30:0] next_25;
    wire [30:0] next_29;

    ppg_prbs_step #(.LENGTH(17), .TAPS(31'h0001_2000)) u_step_17 (.state({14'd0, now_17}), .next_state(next_17), .bits());
    ppg_prbs_step #(.LENGTH(23), .TAPS(31'h0042_0000)) u_step_23 (.state({8'd0, now_23}),  .next_state(next_23), .bits());
    ppg_prbs_step #(.LENGTH(25), .TAPS(31'h0120_0000)) u_step_25 (.state({6'd0, now_25}),  .next_state(next_25), .bits());
    ppg_prbs_step #(.LENGTH(29), .TAPS(31'h1400_0000)) u_step_29 (.state({2'd0, now_29}),  .next_state(next_29), .bits());

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            lfsr_17 <= {17{1'b1}};
            lfsr_23 <= {23{1'b1}};
            lfsr_25 <= {25{1'b1}};
            lfsr_29 <= {29{1'b1}};
        end else if (advance) begin
            lfsr_17 <= next_17[16:0];
            lfsr_23 <= next_23[22:0];
            lfsr_25 <= next_25[24:0];
            lfsr_29 <= next_29[28:0];
        end else if (start) begin
            lfsr_17 <= {17{1'b1}};
            lfsr_23 <= {23{1'b1}};
            lfsr_25 <= {25{1'b1}};
            lfsr_29 <= {29{1'b1}};
        end
    end

    // BYTE SUM
    wire signed [9:0] byte_17;
    wire signed [9:0] byte_23;
    wire signed [9:0] byte_25;
    wire signed [9:0] byte_29;
    wire signed [9:0] sum_now;
    reg  signed [9:0] sum;

    assign byte_17 = {{2{next_17[7]}}, next_17[7:0]};
    assign byte_23 = {{2{next_23[7]}}, next_23[7:0]};
    assign byte_25 = {{2{next_25[7]}}, next_25[7:0]};
    assign byte_29 = {{2{next_29[7]}}, next_29[7:0]};
    assign sum_now = byte_17 + byte_23 + byte_25 + byte_29;

    always @(posedge clk) begin
        sum <= sum_now;
    end

    // AMPLITUDE PRODUCT
    // The amplitude is split in three slices to keep each product within one cycle
    reg signed [16:0] product_0;
    reg signed [15:0] product_1;
    reg signed [15:0] product_2;

    always @(posedge clk) begin
        product_0 <= sum * $signed({1'b0, amplitude[5:0]});
        product_1 <= sum * $signed({1'b0, amplitude[10:6]});
        product_2 <= sum * $signed({1'b0, amplitude[15:11]});
    end

    wire [26:0] term_0;
    wire [26:0] term_1;
    wire [26:0] term_2;
    wire [26:0] product;

    assign term_0 = {{10{product_0[16]}}, product_0};
    assign term_1 = {{5{product_1[15]}}, product_1, 6'd0};
    assign term_2 = {product_2[15:0], 11'd0};
    assign product = term_0 + term_1 + term_2;

    always @(posedge clk) begin
        value <= product[26:3];
    end

endmodule
