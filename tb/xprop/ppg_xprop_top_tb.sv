// Four-state reset testbench of the top: every lane's sources enabled as soon as reset ends.
`timescale 1ns/1ps

module ppg_xprop_top_tb;

    localparam int RESET_RING_CYCLES = 20;
    localparam int RUN_CYCLES = 3000;     // clk cycles after the start

    // CLOCKS AND RESETS

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg core_released = 1'b0;
    reg ring_released = 1'b0;
    int ring_release_cycle;

    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #5 ring_clk = ~ring_clk;
    end

    // DUT

    wire [7:0]  host_in_data;
    wire        host_in_valid;
    wire        host_in_frame;
    wire        host_in_ready;
    wire [7:0]  host_out_data;
    wire        host_out_valid;
    wire        host_out_frame;
    wire [7:0]  scan_out;
    wire [63:0] dac_data [8];
    wire [1:0]  dac_marker [8];

    ppg_top u_top (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (1'b0),
        .scan_clk1      (1'b0),
        .scan_clk2      (1'b0),
        .scan_clk3      (1'b0),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .host_in_data   (host_in_data),
        .host_in_valid  (host_in_valid),
        .host_in_frame  (host_in_frame),
        .host_in_ready  (host_in_ready),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_frame (host_out_frame),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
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

    ppg_xprop_host u_host (
        .ring_clk  (ring_clk),
        .ready     (host_in_ready),
        .out_data  (host_in_data),
        .out_valid (host_in_valid),
        .out_frame (host_in_frame),
        .in_data   (host_out_data),
        .in_valid  (host_out_valid),
        .in_frame  (host_out_frame)
    );

    // CONTROL OUTPUTS

    ppg_xprop_watch #(.NAME("host_in_ready"), .CLOCK("ring_clk")) u_watch_ready (
        .clk (ring_clk), .released (ring_released), .value (host_in_ready));
    ppg_xprop_watch #(.NAME("host_out_valid"), .CLOCK("ring_clk")) u_watch_valid (
        .clk (ring_clk), .released (ring_released), .value (host_out_valid));
    ppg_xprop_watch #(.NAME("host_out_frame"), .CLOCK("ring_clk")) u_watch_frame (
        .clk (ring_clk), .released (ring_released), .value (host_out_frame));
    ppg_xprop_watch #(.NAME("dac0_marker"), .WIDTH(2)) u_watch_marker0 (
        .clk (clk), .released (core_released), .value (dac_marker[0]));
    ppg_xprop_watch #(.NAME("dac1_marker"), .WIDTH(2)) u_watch_marker1 (
        .clk (clk), .released (core_released), .value (dac_marker[1]));
    ppg_xprop_watch #(.NAME("dac2_marker"), .WIDTH(2)) u_watch_marker2 (
        .clk (clk), .released (core_released), .value (dac_marker[2]));
    ppg_xprop_watch #(.NAME("dac3_marker"), .WIDTH(2)) u_watch_marker3 (
        .clk (clk), .released (core_released), .value (dac_marker[3]));
    ppg_xprop_watch #(.NAME("dac4_marker"), .WIDTH(2)) u_watch_marker4 (
        .clk (clk), .released (core_released), .value (dac_marker[4]));
    ppg_xprop_watch #(.NAME("dac5_marker"), .WIDTH(2)) u_watch_marker5 (
        .clk (clk), .released (core_released), .value (dac_marker[5]));
    ppg_xprop_watch #(.NAME("dac6_marker"), .WIDTH(2)) u_watch_marker6 (
        .clk (clk), .released (core_released), .value (dac_marker[6]));
    ppg_xprop_watch #(.NAME("dac7_marker"), .WIDTH(2)) u_watch_marker7 (
        .clk (clk), .released (core_released), .value (dac_marker[7]));

    // RUN

    initial begin
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);

        // Both resets end together, each on its own clock
        fork
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                @(posedge ring_clk);
                ring_released = 1'b1;
                ring_release_cycle = u_host.cycle;
            end
            begin
                @(negedge clk);
                rst_n = 1'b1;
                @(posedge clk);
                core_released = 1'b1;
            end
        join

        // From the first cycle after reset: every jitter source of every
        // lane, the generator on lanes 0 to 3 (patterns from the SRAM on 4
        // to 7), then the global start
        for (int position = 0; position < 8; position++) begin
            u_host.write(position, 8'h03, 32'h0000_000F);   // JITTER_ENABLE
        end
        for (int position = 0; position < 8; position++) begin
            automatic int lane = (position < 4) ? position : 11 - position;
            u_host.write(position, 8'h00, (lane < 4) ? 32'h0000_0071 : 32'h0000_0000);  // SOURCE
        end
        u_host.write(8, 8'h00, 32'h0000_0001);              // CONTROL: start
        repeat (RUN_CYCLES) @(posedge clk);

        begin
            automatic int passed = 0;
            automatic int failed = 0;
            $display("ring writes: %0d done, %0d refused and repeated, the first offered %0d and the last done %0d ring_clk cycles after reset",
                u_host.writes, u_host.refusals, u_host.first_offered - ring_release_cycle,
                u_host.last_done - ring_release_cycle);
            if (u_watch_ready.report()) passed++; else failed++;
            if (u_watch_valid.report()) passed++; else failed++;
            if (u_watch_frame.report()) passed++; else failed++;
            if (u_watch_marker0.report()) passed++; else failed++;
            if (u_watch_marker1.report()) passed++; else failed++;
            if (u_watch_marker2.report()) passed++; else failed++;
            if (u_watch_marker3.report()) passed++; else failed++;
            if (u_watch_marker4.report()) passed++; else failed++;
            if (u_watch_marker5.report()) passed++; else failed++;
            if (u_watch_marker6.report()) passed++; else failed++;
            if (u_watch_marker7.report()) passed++; else failed++;
            $display("%0d passed, %0d failed", passed, failed);
            if (failed) begin
                $error("four-state reset: %0d control outputs unknown after reset", failed);
            end
        end
        $finish;
    end

endmodule
