// Lockup latch, transparent while its shift phase is low.
module ppg_lockup (
    input  wire clk,
    input  wire d,
    output wire q
);

    DLLx1_ASAP7_75t_R u_latch (
        .CLK (clk),
        .D   (d),
        .Q   (q)
    );

endmodule
