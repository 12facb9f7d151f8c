// Scan shift testbench of the top netlist with its eight tile netlists.
`timescale 1ns/1ps

module ppg_scan_top_tb;

    wire        clk;
    wire        ring_clk;
    wire [3:0]  scan_clk;
    wire        scan_mode;
    wire        scan_en;
    wire [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire        host_in_ready;
    wire [7:0]  host_out_data;
    wire        host_out_valid;
    wire        host_out_frame;
    wire [63:0] dac_data [8];
    wire [1:0]  dac_marker [8];

    ppg_scan_driver u_driver (
        .clk       (clk),
        .ring_clk  (ring_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // The host port is held quiet; resets are released
    ppg_top u_top (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (scan_clk[0]),
        .scan_clk1      (scan_clk[1]),
        .scan_clk2      (scan_clk[2]),
        .scan_clk3      (scan_clk[3]),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .host_in_data   (8'h00),
        .host_in_valid  (1'b0),
        .host_in_frame  (1'b0),
        .host_in_ready  (host_in_ready),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_frame (host_out_frame),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .dac0_data      (dac_data[0]),
        .dac0_marker    (dac_marker[0]),
        .dac1_data      (dac_data[1]),
        .dac1_marker    (dac_marker[1]),
        .dac2_data      (dac_data[2]),
        .dac2_marker    (dac_marker[2]),
        .dac3_data      (dac_data[3]),
        .dac3_marker    (dac_marker[3]),
        .dac4_data      (dac_data[4]),
        .dac4_marker    (dac_marker[4]),
        .dac5_data      (dac_data[5]),
        .dac5_marker    (dac_marker[5]),
        .dac6_data      (dac_data[6]),
        .dac6_marker    (dac_marker[6]),
        .dac7_data      (dac_data[7]),
        .dac7_marker    (dac_marker[7])
    );

endmodule
