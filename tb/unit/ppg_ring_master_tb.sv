// Unit testbench of the ring master in a short ring of one tile node and the top's node.
`timescale 1ps / 1ps

module ppg_ring_master_tb;

    function automatic int plusarg(input string name, input int fallback);
        int value;
        if ($value$plusargs({name, "=%d"}, value))
            return value;
        return fallback;
    endfunction

    int CLK_PS = plusarg("clk_ps", 1000);
    int RING_PS = plusarg("ring_ps", 10000);
    int SEED = plusarg("seed", 1);
    int SOAK_FRAMES = plusarg("frames", 300);

    time RING_T = RING_PS;
    time CLK_T = CLK_PS;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("%0t ERROR %s", $time, message);
        end
    endtask

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_PS / 2) clk = ~clk;

    initial begin
        #(RING_PS * 2 / 9);
        forever #(RING_PS / 2) ring_clk = ~ring_clk;
    end

    // SHORT RING: master, lane node at position 0, top's node at position 1
    logic [7:0] host_in_data = 8'd0;
    logic       host_in_valid = 1'b0;
    logic       host_in_frame = 1'b0;
    wire        host_in_ready;
    wire  [7:0] host_out_data;
    wire        host_out_valid;
    wire        host_out_frame;
    wire  [7:0] lane_in_data;
    wire        lane_in_valid;
    wire        lane_in_frame;
    wire  [7:0] top_in_data;
    wire        top_in_valid;
    wire        top_in_frame;
    wire  [7:0] back_data;
    wire        back_valid;
    wire        back_frame;
    wire        core_ready;
    wire        load_valid;
    wire  [31:0] levels;
    wire  [7:0] lane_enable;

    ppg_ring_master dut (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .host_in_data   (host_in_data),
        .host_in_valid  (host_in_valid),
        .host_in_frame  (host_in_frame),
        .host_in_ready  (host_in_ready),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_frame (host_out_frame),
        .ring_out_data  (lane_in_data),
        .ring_out_valid (lane_in_valid),
        .ring_out_frame (lane_in_frame),
        .ring_in_data   (back_data),
        .ring_in_valid  (back_valid),
        .ring_in_frame  (back_frame),
        .core_ready     (core_ready)
    );

    ppg_ring_node u_lane (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .ring_in_data      (lane_in_data),
        .ring_in_valid     (lane_in_valid),
        .ring_in_frame     (lane_in_frame),
        .ring_out_data     (top_in_data),
        .ring_out_valid    (top_in_valid),
        .ring_out_frame    (top_in_frame),
        .cfg_prbs          (),
        .cfg_prbs_order    (),
        .cfg_step          (),
        .cfg_levels        (levels),
        .cfg_jitter_enable (),
        .cfg_sj_frequency  (),
        .cfg_sj_amplitude  (),
        .cfg_rj_amplitude  (),
        .cfg_buj_amplitude (),
        .cfg_buj_filter    (),
        .cfg_ssc_rate      (),
        .cfg_ssc_depth     (),
        .cfg_prbs_seed     (),
        .stat_slip_count   (16'd0),
        .stat_running      (1'b0),
        .stat_overrun      (1'b0),
        .stat_clamp        (1'b0)
    );

    ppg_top_regs u_top (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .ring_in_data    (top_in_data),
        .ring_in_valid   (top_in_valid),
        .ring_in_frame   (top_in_frame),
        .ring_out_data   (back_data),
        .ring_out_valid  (back_valid),
        .ring_out_frame  (back_frame),
        .core_ready_ring (core_ready),
        .start_pulse     (),
        .stop_pulse      (),
        .lane_enable     (lane_enable),
        .lane_length     (),
        .load_valid      (load_valid),
        .load_lane       (),
        .load_address    (),
        .load_data       (),
        .load_done       (load_valid),
        .lane_playing    (8'h00)
    );

    // PORT MONITOR
    // A byte taken at one edge is on the ring after that edge and back on
    // host_out after the third edge that follows. Ready follows the reset, core_ready and the
    // count of the frame in progress exactly.
    logic [3:0] taken_history = 4'd0;
    logic [3:0] frame_history = 4'd0;
    logic [7:0] data_history [4];
    int         frame_bytes = 0;
    int         edges_after_reset = 0;
    int         frames_taken = 0;
    logic       ready_expected = 1'b0;
    int         edges_seen = 0;

    always @(posedge ring_clk) begin
        logic taken;
        taken = host_in_valid & host_in_ready;
        if (edges_after_reset >= 4) begin
            check(lane_in_valid === taken_history[0] && lane_in_frame === frame_history[0],
                  "host byte not on the ring one ring cycle after it was taken");
            if (taken_history[0])
                check(lane_in_data === data_history[0], "host byte changed on its way to the ring");
            check(host_out_valid === taken_history[3] && host_out_frame === frame_history[3],
                  "ring byte not on host_out one ring cycle after it came back");
        end
        if (edges_seen > 0)
            check(host_in_ready === ready_expected,
                  $sformatf("host_in_ready %b, expected %b", host_in_ready, ready_expected));
        if (!ring_rst_n) begin
            edges_after_reset = 0;
            frame_bytes = 0;
        end else begin
            if (taken && host_in_frame) begin
                check(frame_bytes == 0, "a new frame began before seven bytes were taken");
                frame_bytes = 1;
                frames_taken++;
            end else if (taken && frame_bytes > 0) begin
                frame_bytes = (frame_bytes == 6) ? 0 : frame_bytes + 1;
            end
            if (edges_after_reset < 100)
                edges_after_reset++;
        end
        ready_expected <= ring_rst_n && (core_ready === 1'b1 || frame_bytes != 0);
        edges_seen <= 1;
        taken_history <= {taken_history[2:0], taken & ring_rst_n};
        frame_history <= {frame_history[2:0], taken & host_in_frame & ring_rst_n};
        data_history[3] <= data_history[2];
        data_history[2] <= data_history[1];
        data_history[1] <= data_history[0];
        data_history[0] <= host_in_data;
    end

    // HOST DRIVER
    logic [55:0] returned [$];     // byte 0 in bits 7:0
    logic [55:0] assembling;
    int          position = 7;

    always @(posedge ring_clk) begin
        if (host_out_valid === 1'b1) begin
            if (host_out_frame)
                position = 0;
            if (position < 7) begin
                assembling[8 * position +: 8] = host_out_data;
                position++;
                if (position == 7)
                    returned.push_back(assembling);
            end
        end
    end

    // Offers a frame byte by byte and waits until each is taken.
    task automatic host_frame(input logic [7:0] bytes [7], input int gap_most);
        for (int i = 0; i < 7; i++) begin
            int gap;
            gap = $urandom_range(gap_most, 0);
            if (ring_clk)
                @(negedge ring_clk);
            host_in_valid = 1'b0;
            host_in_frame = 1'b0;
            host_in_data = 8'($urandom);
            repeat (gap) @(negedge ring_clk);
            host_in_valid = 1'b1;
            host_in_frame = (i == 0);
            host_in_data = bytes[i];
            @(posedge ring_clk);
            while (host_in_ready !== 1'b1)
                @(posedge ring_clk);
            @(negedge ring_clk);
        end
        host_in_valid = 1'b0;
        host_in_frame = 1'b0;
    endtask

    // Sends a frame and checks the one that comes back.
    task automatic transaction(input logic [3:0] hop, input bit read, input logic [7:0] address,
                               input logic [31:0] data, input logic [2:0] allowed,
                               input bit check_value, input logic [31:0] value,
                               output logic [2:0] outcome);
        logic [7:0] bytes [7];
        logic [55:0] frame_back;
        logic [7:0] back [7];
        logic [3:0] hop_back;
        bytes[0] = {hop, read, 3'b000};
        bytes[1] = address;
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
        bytes[6] = 8'h00;
        returned.delete();
        host_frame(bytes, 2);
        repeat (8) @(posedge ring_clk);
        check(returned.size() == 1, $sformatf("%0d frames came back for one sent", returned.size()));
        if (returned.size() == 0) begin
            outcome = 3'b000;
            return;
        end
        frame_back = returned.pop_front();
        for (int i = 0; i < 7; i++)
            back[i] = frame_back[8 * i +: 8];
        hop_back = (hop <= 4'd1 || hop == 4'd15) ? 4'd15 : hop - 4'd2;
        check(back[0] == {hop_back, read, 3'b000}, $sformatf("hop byte %02h came back as %02h", bytes[0], back[0]));
        check(back[1] == address, $sformatf("address byte %02h came back as %02h: %p", address, back[1], back));
        outcome = back[6][2:0];
        check(back[6][7:3] == 5'd0, "status upper bits");
        check((allowed == 3'b000) ? (outcome == 3'b000) : ((outcome & allowed) != 0 && $onehot(outcome)),
              $sformatf("hop %0d address %02h: outcome %03b, allowed %03b", hop, address, outcome, allowed));
        if (read && outcome == 3'b001 && check_value)
            check({back[5], back[4], back[3], back[2]} == value,
                  $sformatf("read %08h, expected %08h: %p", {back[5], back[4], back[3], back[2]}, value, back));
    endtask

    task automatic wait_core_ready();
        while (core_ready !== 1'b1)
            @(posedge ring_clk);
        repeat (40) @(posedge ring_clk);
    endtask

    // TEST SEQUENCE
    logic [31:0] levels_model = 32'h6020E0A0;
    logic [7:0]  enable_model = 8'hFF;

    initial begin
        logic [2:0]  outcome;
        logic [31:0] value;
        void'($urandom(SEED));
        $display("master testbench: clk %0d ps, ring_clk %0d ps, seed %0d", CLK_PS, RING_PS, SEED);

        // both resets; ready stays low until the top's node has reloaded
        repeat (5) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        check(host_in_ready === 1'b0, "host_in_ready high in the first ring cycle after reset");
        wait_core_ready();
        check(host_in_ready === 1'b1, "host_in_ready low with the core ready");

        // addressing by hop count
        value = $urandom;
        transaction(4'd0, 1'b0, 8'h02, value, 3'b001, 1'b0, 0, outcome);
        levels_model = value;
        transaction(4'd1, 1'b0, 8'h01, 32'h5A, 3'b001, 1'b0, 0, outcome);
        enable_model = 8'h5A;
        transaction(4'd0, 1'b1, 8'h02, 32'd0, 3'b001, 1'b1, levels_model, outcome);
        transaction(4'd1, 1'b1, 8'h01, 32'd0, 3'b001, 1'b1, {24'd0, enable_model}, outcome);
        transaction(4'd0, 1'b1, 8'h1F, 32'd0, 3'b001, 1'b1, 32'(u_lane.ORDER), outcome);
        transaction(4'd2, 1'b1, 8'h01, 32'h1234, 3'b000, 1'b0, 0, outcome);
        transaction(4'd9, 1'b0, 8'h01, 32'h1234, 3'b000, 1'b0, 0, outcome);
        transaction(4'd15, 1'b0, 8'h02, 32'h1234, 3'b000, 1'b0, 0, outcome);
        repeat (10) @(posedge ring_clk);
        check(levels === levels_model && lane_enable === enable_model, "core copies after ring writes");

        // core reset: ready falls after the frame in progress and returns after the reload
        fork
            transaction(4'd1, 1'b0, 8'h01, 32'hC3, 3'b011, 1'b0, 0, outcome);
            begin
                repeat (3) @(posedge ring_clk);
                @(negedge clk);
                rst_n = 1'b0;
                repeat (200) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        if (outcome == 3'b001)
            enable_model = 8'hC3;
        check(host_in_ready === 1'b0 || rst_n, "host_in_ready high during a core reset");
        wait_core_ready();
        transaction(4'd1, 1'b1, 8'h01, 32'd0, 3'b001, 1'b1, {24'd0, enable_model}, outcome);
        transaction(4'd0, 1'b1, 8'h02, 32'd0, 3'b001, 1'b1, levels_model, outcome);

        // ring reset in the middle of a frame: the frame is lost and ready is low
        fork
            begin
                logic [7:0] bytes [7];
                bytes = '{8'h00, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00};
                host_frame(bytes, 1);
            end
            begin
                repeat (4) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (6) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        levels_model = 32'h6020E0A0;
        enable_model = 8'hFF;
        wait_core_ready();
        returned.delete();
        transaction(4'd0, 1'b1, 8'h02, 32'd0, 3'b001, 1'b1, levels_model, outcome);
        transaction(4'd1, 1'b1, 8'h01, 32'd0, 3'b001, 1'b1, {24'd0, enable_model}, outcome);

        // random traffic with resets of either domain
        for (int i = 0; i < SOAK_FRAMES; i++) begin
            int choice;
            choice = $urandom_range(99, 0);
            if (choice < 4) begin
                fork
                    begin
                        logic [7:0] bytes [7];
                        bytes = '{8'h10, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
                        host_frame(bytes, 2);
                    end
                    begin
                        repeat ($urandom_range(8, 0)) @(posedge clk);
                        @(negedge clk);
                        rst_n = 1'b0;
                        repeat ($urandom_range(300, 1)) @(posedge clk);
                        @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                wait_core_ready();
                enable_model = 8'h00;
                transaction(4'd1, 1'b0, 8'h01, 32'h0, 3'b001, 1'b0, 0, outcome);
            end else begin
                logic [3:0] hop;
                hop = 4'($urandom_range(3, 0));
                transaction(hop, 1'($urandom), (hop == 4'd1) ? 8'h04 : 8'h03, $urandom,
                            hop <= 4'd1 ? 3'b001 : 3'b000, 1'b0, 0, outcome);
            end
        end

        check(frames_taken > SOAK_FRAMES, "too few frames taken");
        $display("master testbench: %0d checks, %0d errors, %0d frames", checks, errors, frames_taken);
        if (errors == 0 && checks > 1000)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $fatal(1, "FAIL: timeout");
    end

endmodule
