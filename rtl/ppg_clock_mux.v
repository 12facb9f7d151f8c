// Selects the functional or the shift clock for one clock group.
module ppg_clock_mux (
    input  wire func_clk,
    input  wire shift_clk,
    input  wire select_shift,
    output wire clk_out
);

    wire select_func;

    // An AND-OR of two cells, so that a constant select blocks the other
    // clock in timing. A mapped mux may carry a consensus term through which
    // the unused clock still reaches the registers.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select_shift),
        .Y (select_func)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (shift_clk),
        .A2 (select_shift),
        .B1 (func_clk),
        .B2 (select_func),
        .Y  (clk_out)
    );

endmodule
