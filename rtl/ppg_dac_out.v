// Rounds and saturates the eight lane sums into the DAC port registers.
module ppg_dac_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [159:0] acc,
    input  wire         valid,
    input  wire [1:0]   marker,
    output wire [63:0]  dac_data,
    output wire [1:0]   dac_marker
);

    genvar j;

    // ROUND AND SATURATE
    wire [63:0] sample;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane
            wire [20:0] rounded;
            wire in_range;

            assign rounded = {acc[20*j+19], acc[20*j+19 -: 20]} + 21'd128;
            assign in_range = (rounded[20:15] == 6'b000000) | (rounded[20:15] == 6'b111111);
            assign sample[8*j+7 -: 8] = in_range ? rounded[15:8] : {rounded[20], {7{~rounded[20]}}};
        end
    endgenerate

    // PORT REGISTERS
    reg [63:0] data_q;
    reg [1:0] marker_q;

    always @(posedge clk) begin
        if (!rst_n || !valid) begin
            data_q <= 64'd0;
            marker_q <= 2'd0;
        end else begin
            data_q <= sample;
            marker_q <= marker;
        end
    end

    assign dac_data = data_q;
    assign dac_marker = marker_q;

endmodule
