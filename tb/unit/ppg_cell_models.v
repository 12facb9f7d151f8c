// Behavioural models of the kit cells behind the clock wrappers, for simulation.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Transparent while the clock is low, as the kit's integrated gate
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_R (
    output reg  Q,
    input  wire D,
    input  wire CLK
);

    always @(CLK or D) begin
        if (!CLK) begin
            Q = D;
        end
    end

endmodule

module INVx1_ASAP7_75t_R (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
