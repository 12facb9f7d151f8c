// Selects the functional or the shift clock for one clock group.
module ppg_clock_mux (
    input  wire func_clk,
    input  wire shift_clk,
    input  wire select_shift,
    output wire clk_out
);

    // Both inputs must be low while select_shift changes (see the scan protocol)
    assign clk_out = select_shift ? shift_clk : func_clk;

endmodule
