// Eight steps of a Fibonacci LFSR, composed from the one-step function.
module ppg_prbs_step #(
    parameter        LENGTH = 7,
    parameter [30:0] TAPS   = 31'h60
) (
    input  wire [30:0] state,
    output wire [30:0] next_state,
    output wire [7:0]  bits        // first bit made in bit 7
);

    localparam [30:0] MASK = {31{1'b1}} >> (31 - LENGTH);

    wire [30:0] chain [0:8];

    assign chain[0] = state & MASK;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_step
            assign bits[7-s] = ^(chain[s] & TAPS);
            assign chain[s+1] = {chain[s][29:0], bits[7-s]} & MASK;
        end
    endgenerate

    assign next_state = chain[8];

endmodule
