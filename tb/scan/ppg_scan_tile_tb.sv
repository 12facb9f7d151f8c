// Scan shift testbench of the lane tile netlist.
`timescale 1ns/1ps

module ppg_scan_tile_tb;

    wire        clk;
    wire        ring_clk;
    wire [3:0]  scan_clk;
    wire        scan_mode;
    wire        scan_en;
    wire [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire        sym_credit;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire        ring_out_frame;
    wire [63:0] dac_data;
    wire [1:0]  dac_marker;

    ppg_scan_driver u_driver (
        .clk       (clk),
        .ring_clk  (ring_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Functional inputs are held quiet; resets are released
    ppg_tile u_tile (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk[0]),
        .scan_clk1      (scan_clk[1]),
        .scan_clk2      (scan_clk[2]),
        .scan_clk3      (scan_clk[3]),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .sym_data       (8'h00),
        .sym_valid      (1'b0),
        .sym_sync       (1'b0),
        .sym_credit     (sym_credit),
        .ring_in_data   (8'h00),
        .ring_in_valid  (1'b0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .dac_data       (dac_data),
        .dac_marker     (dac_marker)
    );

endmodule
