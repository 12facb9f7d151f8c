// Bounded uncorrelated jitter from a PRBS11 through a first-order low-pass filter.
module ppg_jitter_bounded (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               restart,
    input  wire               start,      // this sample is the source's first
    input  wire               advance,
    input  wire        [2:0]  filter,
    input  wire        [15:0] amplitude,
    output reg  signed [23:0] value       // 2^-16 UI, three cycles after the filter
);

    // PRBS11
    reg  [10:0] prbs;
    wire [10:0] prbs_now;
    wire        prbs_bit;

    assign prbs_now = start ? {11{1'b1}} : prbs;
    assign prbs_bit = prbs_now[10] ^ prbs_now[8];

    // LOW-PASS FILTER
    reg  signed [15:0] level;
    wire signed [15:0] level_now;
    wire signed [16:0] target;
    wire signed [16:0] error;
    wire signed [16:0] error_shifted;
    wire signed [16:0] level_next;

    assign level_now = start ? 16'sd0 : level;
    assign target = prbs_bit ? 17'sd32767 : -17'sd32768;
    assign error = target - level_now;
    assign error_shifted = error >>> filter;
    assign level_next = level_now + error_shifted;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            prbs <= {11{1'b1}};
            level <= 16'sd0;
        end else if (advance) begin
            prbs <= {prbs_now[9:0], prbs_bit};
            level <= level_next[15:0];
        end else if (start) begin
            prbs <= {11{1'b1}};
            level <= 16'sd0;
        end
    end

    // AMPLITUDE PRODUCT
    // The amplitude is split in three slices to keep each product within one cycle
    reg signed [15:0] level_sample;
    reg signed [22:0] product_0;
    reg signed [21:0] product_1;
    reg signed [21:0] product_2;

    always @(posedge clk) begin
        level_sample <= level_now;
        product_0 <= level_sample * $signed({1'b0, amplitude[5:0]});
        product_1 <= level_sample * $signed({1'b0, amplitude[10:6]});
        product_2 <= level_sample * $signed({1'b0, amplitude[15:11]});
    end

    wire [32:0] term_0;
    wire [32:0] term_1;
    wire [32:0] term_2;
    wire [32:0] product;

    assign term_0 = {{10{product_0[22]}}, product_0};
    assign term_1 = {{5{product_1[21]}}, product_1, 6'd0};
    assign term_2 = {product_2[21:0], 11'd0};
    assign product = term_0 + term_1 + term_2;

    always @(posedge clk) begin
        value <= product[32:9];
    end

endmodule
