// Four-state reset testbench of the lane tile: every source enabled as soon as reset ends.
`timescale 1ns/1ps

module ppg_xprop_tile_tb;

    localparam int RESET_RING_CYCLES = 20;
    localparam int RUN_CYCLES = 4000;     // clk cycles after the end of reset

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

    reg  [7:0]  sym_data = 8'h00;
    reg         sym_valid = 1'b0;
    reg         sym_sync = 1'b0;
    wire        sym_credit;
    wire [7:0]  ring_in_data;
    wire        ring_in_valid;
    wire        ring_in_frame;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire        ring_out_frame;
    wire [7:0]  scan_out;
    wire [63:0] dac_data;
    wire [1:0]  dac_marker;

    ppg_tile u_tile (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk0      (1'b0),
        .scan_clk1      (1'b0),
        .scan_clk2      (1'b0),
        .scan_clk3      (1'b0),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .sym_data       (sym_data),
        .sym_valid      (sym_valid),
        .sym_sync       (sym_sync),
        .sym_credit     (sym_credit),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .dac_data       (dac_data),
        .dac_marker     (dac_marker)
    );

    ppg_xprop_host u_host (
        .ring_clk  (ring_clk),
        .ready     (1'b1),
        .out_data  (ring_in_data),
        .out_valid (ring_in_valid),
        .out_frame (ring_in_frame),
        .in_data   (ring_out_data),
        .in_valid  (ring_out_valid),
        .in_frame  (ring_out_frame)
    );

    // CONTROL OUTPUTS

    ppg_xprop_watch #(.NAME("sym_credit")) u_watch_credit (
        .clk (clk), .released (core_released), .value (sym_credit));
    ppg_xprop_watch #(.NAME("dac_marker"), .WIDTH(2)) u_watch_marker (
        .clk (clk), .released (core_released), .value (dac_marker));
    ppg_xprop_watch #(.NAME("scan_out"), .WIDTH(8)) u_watch_scan (
        .clk (clk), .released (core_released), .value (scan_out));
    ppg_xprop_watch #(.NAME("ring_out_valid"), .CLOCK("ring_clk")) u_watch_valid (
        .clk (ring_clk), .released (ring_released), .value (ring_out_valid));
    ppg_xprop_watch #(.NAME("ring_out_frame"), .CLOCK("ring_clk")) u_watch_frame (
        .clk (ring_clk), .released (ring_released), .value (ring_out_frame));

    // SEQUENCER STAND-IN
    // A group answers each credit exactly four cycles later.
    reg [3:0]     credit_history = 4'b0000;
    int unsigned  group_state = 32'h1234_5678;

    always @(posedge clk) begin
        credit_history <= {credit_history[2:0], sym_credit === 1'b1};
    end

    task automatic send_command(bit [7:0] command);
        @(negedge clk);
        sym_valid = 1'b0;
        sym_sync = 1'b1;
        sym_data = command;
        @(negedge clk);
        sym_sync = 1'b0;
        sym_data = 8'h00;
    endtask

    always @(negedge clk) begin
        if (!sym_sync || sym_valid) begin
            sym_valid = credit_history[3];
            group_state = group_state * 1664525 + 1013904223;
            sym_data = credit_history[3] ? group_state[31:24] : 8'h00;
        end
    end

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

        // First cycle after reset: start the lane on the symbol port and
        // enable every jitter source and the generator over the ring
        fork
            send_command(8'h01);
            begin
                u_host.write(0, 8'h03, 32'h0000_000F);      // JITTER_ENABLE: SJ, RJ, BUJ, SSC
                u_host.write(0, 8'h00, 32'h0000_0071);      // SOURCE: PRBS31
                u_host.write(0, 8'h04, 32'h0001_2345);      // SJ_FREQUENCY
                u_host.write(0, 8'h05, 32'h0000_1400);      // SJ_AMPLITUDE 5 UI
                u_host.write(0, 8'h06, 32'h0000_0400);      // RJ_AMPLITUDE
                u_host.write(0, 8'h07, 32'h0000_0400);      // BUJ_AMPLITUDE
                u_host.write(0, 8'h09, 32'h0000_0400);      // SSC_RATE
                u_host.write(0, 8'h0A, 32'h0000_0FFF);      // SSC_DEPTH
            end
        join

        // SOURCE is taken at start, so the generator runs from this start on
        repeat (50) @(posedge clk);
        send_command(8'h01);
        repeat (RUN_CYCLES) @(posedge clk);

        begin
            automatic int passed = 0;
            automatic int failed = 0;
            $display("ring writes: %0d done, %0d refused and repeated, the first offered %0d and the last done %0d ring_clk cycles after reset",
                u_host.writes, u_host.refusals, u_host.first_offered - ring_release_cycle,
                u_host.last_done - ring_release_cycle);
            if (u_watch_credit.report()) passed++; else failed++;
            if (u_watch_marker.report()) passed++; else failed++;
            if (u_watch_scan.report()) passed++; else failed++;
            if (u_watch_valid.report()) passed++; else failed++;
            if (u_watch_frame.report()) passed++; else failed++;
            $display("%0d passed, %0d failed", passed, failed);
            if (failed) begin
                $error("four-state reset: %0d control outputs unknown after reset", failed);
            end
        end
        $finish;
    end

endmodule
