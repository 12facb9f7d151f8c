// Smoke testbench of the lane tile in port and generator mode against the lane model.
`timescale 1ns/1ps

module ppg_tile_tb;

    import ppg_model_pkg::*;

    localparam int ORDER = 3;

    // Physical timing under test, counted in clk cycles from the start command on the port
    localparam int CREDIT_LAG = 11;  // credit of timeline cycle 0
    localparam int DAC_LAG = 32;     // sample cycle 0 on the DAC port
    localparam int READ_LAG = 1;     // credit on the port to the sequencer's read
    localparam int RETURN_LAG = 4;   // credit to group on the port
    localparam int SLIP_COUNT_LAG = 22; // last sample cycle in SLIP_COUNT to the stop command

    localparam int MAX_CYCLES = 4000;

    // CLOCKS, RESETS AND CYCLE COUNT

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    int cycle = 0;

    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #5 ring_clk = ~ring_clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DUT

    reg  [7:0]  sym_data = 8'd0;
    reg         sym_valid = 1'b0;
    reg         sym_sync = 1'b0;
    wire        sym_credit;
    reg  [7:0]  ring_in_data = 8'd0;
    reg         ring_in_valid = 1'b0;
    reg         ring_in_frame = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire        ring_out_frame;
    wire [7:0]  scan_out;
    wire [63:0] dac_data;
    wire [1:0]  dac_marker;

    ppg_tile #(
        .ORDER (ORDER)
    ) u_tile (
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
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .dac_data       (dac_data),
        .dac_marker     (dac_marker)
    );

    string test_case = "port";
    int    errors = 0;

    // RING

    reg [7:0] returned [0:6];
    int       returned_count = 0;
    bit       frame_returned = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            if (ring_out_frame) returned_count = 0;
            if (returned_count < 7) returned[returned_count] = ring_out_data;
            returned_count = returned_count + 1;
            if (returned_count == 7) frame_returned = 1;
        end
    end

    task automatic ring_frame(input bit read, input [7:0] address, input [31:0] data,
                              output [31:0] value, output [7:0] status);
        reg [7:0] bytes [0:6];
        bytes[0] = {4'd0, read, 3'd0};
        bytes[1] = address;
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
        bytes[6] = 8'd0;
        frame_returned = 0;
        for (int i = 0; i < 7; i++) begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_frame <= (i == 0);
            ring_in_data <= bytes[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_frame <= 1'b0;
        wait (frame_returned);
        value = {returned[5], returned[4], returned[3], returned[2]};
        status = returned[6];
    endtask

    task automatic ring_access(input bit read, input [7:0] address, input [31:0] data, output [31:0] value);
        reg [7:0] status;
        for (int attempt = 0; attempt < 40; attempt++) begin
            ring_frame(read, address, data, value, status);
            if (status[0] && !status[1]) return;
            repeat (5) @(posedge ring_clk);
        end
        $display("ERROR ring access to 0x%02h refused, status %b", address, status);
        errors++;
    endtask

    task automatic ring_write(input [7:0] address, input [31:0] data);
        reg [31:0] value;
        ring_access(1'b0, address, data, value);
    endtask

    // SEQUENCER

    // Credits seen on the port up to two cycles after a start command are
    // for the old stream and are discarded.
    logic [1:0] pattern [$];
    int         pattern_length = 4;
    int         command_value = -1;
    int         command_cycle = -100000;
    longint     return_group = 0;
    reg [RETURN_LAG-2:0] credit_line = '0;

    function automatic logic [7:0] group_of(longint g);
        logic [7:0] symbols;
        int position;
        for (int i = 0; i < 4; i++) begin
            position = int'((4 * g + i) % pattern_length);
            symbols[2*i +: 2] = pattern[position];
        end
        return symbols;
    endfunction

    function automatic bit group_synced(longint g);
        longint position;
        position = (4 * g) % pattern_length;
        return position == 0 || position > pattern_length - 4;
    endfunction

    always @(posedge clk) begin
        bit credit_now;
        credit_now = sym_credit && (cycle > command_cycle + 2);
        credit_line <= {credit_line[RETURN_LAG-3:0], credit_now};
        sym_valid <= 1'b0;
        sym_sync <= 1'b0;
        sym_data <= 8'd0;
        if (command_value >= 0) begin
            sym_sync <= 1'b1;
            sym_data <= 8'(command_value);
            command_cycle = cycle + 1;
            command_value = -1;
            credit_line <= '0;
            return_group = 0;
        end else if (credit_line[RETURN_LAG-2]) begin
            sym_valid <= 1'b1;
            sym_sync <= group_synced(return_group);
            sym_data <= group_of(return_group);
            return_group = return_group + 1;
        end
    end

    task automatic send_command(input int value);
        #0.1;
        command_value = value;
        @(posedge clk);
        #0.1;
    endtask

    // MODEL AND CHECKS

    lane_model   model;
    logic [63:0] expected_data [0:MAX_CYCLES-1];
    logic [1:0]  expected_marker [0:MAX_CYCLES-1];
    logic [7:0]  expected_known [0:MAX_CYCLES-1];
    int          start_cycle = -100000;
    int          stop_cycle = 100000000;
    int          model_cycles = 0;
    int          modelled = 0;
    bit          port_mode = 1;
    int          checked_samples = 0;
    int          checked_credits = 0;
    int          slip_markers = 0;
    int          read_to_dac = 0;

    always @(posedge clk) begin
        int k;
        logic [63:0] data;
        logic [1:0] marker;

        // timeline side: run the model one cycle per credit decision
        k = cycle - (start_cycle + CREDIT_LAG);
        if (rst_n && k >= 0 && k < model_cycles && cycle < stop_cycle + 3) begin
            if (k != modelled) begin
                $display("ERROR model out of step at timeline cycle %0d", k);
                errors++;
            end
            model.next_cycle(data, marker);
            modelled = k + 1;
            expected_data[k] = data;
            expected_marker[k] = marker;
            expected_known[k] = model.known_samples();
            if (sym_credit !== model.credit_pulse()) begin
                $display("ERROR cycle %0d timeline %0d: credit %0b, expected %0b", cycle, k,
                    sym_credit, model.credit_pulse());
                errors++;
            end else if (sym_credit) begin
                checked_credits++;
                // the group's first symbol leaves at sample cycle k
                if (start_cycle + DAC_LAG + k - (cycle + READ_LAG) > read_to_dac) begin
                    read_to_dac = start_cycle + DAC_LAG + k - (cycle + READ_LAG);
                end
            end
        end else if (rst_n && cycle >= start_cycle + 3 && (k < 0 || cycle >= stop_cycle + 3) && sym_credit) begin
            $display("ERROR cycle %0d: credit outside the stream", cycle);
            errors++;
        end

        // DAC side
        k = cycle - (start_cycle + DAC_LAG);
        if (rst_n && cycle >= start_cycle + 3 && k < model_cycles) begin
            if (cycle >= stop_cycle + 12 || k < 0) begin
                if (dac_data !== 64'd0 || dac_marker !== 2'd0) begin
                    $display("ERROR cycle %0d: DAC port %h %b, expected zero", cycle, dac_data, dac_marker);
                    errors++;
                end
            end else if (cycle < stop_cycle + 3 && k < modelled) begin
                bit bad;
                bad = dac_marker !== expected_marker[k];
                for (int j = 0; j < 8; j++) begin
                    if (expected_known[k][j] && dac_data[8*j +: 8] !== expected_data[k][8*j +: 8]) bad = 1;
                end
                if (bad) begin
                    $display("ERROR cycle %0d sample cycle %0d: DAC %h %b, expected %h %b (known %b)", cycle, k,
                        dac_data, dac_marker, expected_data[k], expected_marker[k], expected_known[k]);
                    errors++;
                end else begin
                    checked_samples++;
                    if (dac_marker[1]) slip_markers++;
                end
            end
        end
    end

    // While the core reset is asserted the port shows nothing
    int reset_cycle = 100000000;

    always @(posedge clk) begin
        if (!rst_n && cycle > reset_cycle + 2 && (sym_credit || dac_data !== 64'd0 || dac_marker !== 2'd0)) begin
            $display("ERROR cycle %0d: credit or samples in reset", cycle);
            errors++;
        end
    end

    // SEQUENCES

    tile_config_t configuration;

    task automatic configure();
        tile_config_t reset_value;
        reset_value = tile_config_reset();
        if (configuration.prbs != reset_value.prbs || configuration.prbs_order != reset_value.prbs_order)
            ring_write(8'h00, {25'd0, configuration.prbs_order, 3'd0, configuration.prbs});
        if (configuration.step != reset_value.step) ring_write(8'h01, {5'd0, configuration.step});
        if (configuration.levels != reset_value.levels) ring_write(8'h02, configuration.levels);
        if (configuration.sj_frequency != 0) ring_write(8'h04, {8'd0, configuration.sj_frequency});
        if (configuration.sj_amplitude != 0) ring_write(8'h05, {16'd0, configuration.sj_amplitude});
        if (configuration.rj_amplitude != 0) ring_write(8'h06, {16'd0, configuration.rj_amplitude});
        if (configuration.buj_amplitude != 0) ring_write(8'h07, {16'd0, configuration.buj_amplitude});
        if (configuration.buj_filter != reset_value.buj_filter) ring_write(8'h08, {29'd0, configuration.buj_filter});
        if (configuration.ssc_rate != 0) ring_write(8'h09, {16'd0, configuration.ssc_rate});
        if (configuration.ssc_depth != 0) ring_write(8'h0A, {20'd0, configuration.ssc_depth});
        if (configuration.prbs_seed != reset_value.prbs_seed) ring_write(8'h0B, {1'b0, configuration.prbs_seed});
        if (configuration.jitter_enable != 0) ring_write(8'h03, {28'd0, configuration.jitter_enable});
        // the core copies load a few cycles after the last write returns
        repeat (20) @(posedge clk);
    endtask

    task automatic run_stream(input int cycles);
        int state;
        pattern.delete();
        state = 12345;
        for (int n = 0; n < pattern_length; n++) begin
            state = state * 1103515245 + 12345;
            pattern.push_back(2'((state >> 16) & 3));
        end
        model.start(configuration, pattern, pattern_length);
        model_cycles = 0;
        modelled = 0;
        port_mode = !configuration.prbs;
        send_command(1);
        start_cycle = command_cycle;
        stop_cycle = 100000000;
        // The stop command is on the port at start + cycles + DAC_LAG + 1 and
        // the slip count takes the sample cycles up to 22 cycles before it.
        model_cycles = cycles + DAC_LAG + 1 - SLIP_COUNT_LAG + 1;
        repeat (cycles + DAC_LAG) @(posedge clk);
        #0.1;
        send_command(0);
        stop_cycle = command_cycle;
        if (stop_cycle != start_cycle + cycles + DAC_LAG + 1) begin
            $display("ERROR stop at %0d, planned %0d", stop_cycle, start_cycle + cycles + DAC_LAG + 1);
            errors++;
        end
        model.stop();
        repeat (40) @(posedge clk);
        #0.1;
    endtask

    task automatic check_status(input int expected_slips);
        reg [31:0] slips;
        reg [31:0] status;
        ring_access(1'b1, 8'h10, 32'd0, slips);
        ring_access(1'b1, 8'h11, 32'd0, status);
        $display("FIGURE slip_count %0d", slips);
        $display("FIGURE status %03b", status[2:0]);
        if (slips !== 32'(expected_slips) || status[1:0] !== 2'b00) begin
            $display("ERROR status: slips %0d status %b, expected %0d slips, not running, no overrun",
                slips, status[2:0], expected_slips);
            errors++;
        end
    endtask

    initial begin
        int cycles;
        void'($value$plusargs("case=%s", test_case));
        model = new(ORDER);
        configuration = tile_config_reset();
        pattern_length = 150;
        cycles = 800;
        case (test_case)
            "port": begin
            end
            "port1": begin
                configuration.step = 27'h1000000;
                pattern_length = 8192;
            end
            "port05": begin
                configuration.step = 27'h0800000;
                configuration.levels = 32'h7F30D080;
                pattern_length = 37;
            end
            "jitter": begin
                configuration.step = 27'h2000000;
                configuration.jitter_enable = 4'b1111;
                configuration.sj_frequency = 24'h01A2B3;
                configuration.sj_amplitude = 16'h0C00;
                configuration.rj_amplitude = 16'h0300;
                configuration.buj_amplitude = 16'h0500;
                configuration.buj_filter = 3'd3;
                configuration.ssc_rate = 16'd4099;
                configuration.ssc_depth = 12'd3000;
                pattern_length = 1001;
                cycles = 1500;
            end
            "slip": begin
                configuration.step = 27'h2000000;
                configuration.jitter_enable = 4'b0001;
                configuration.sj_frequency = 24'h003000;
                configuration.sj_amplitude = 16'h5800;
                cycles = 2000;
            end
            "reset": begin
                configuration.step = 27'h2A00000;
                configuration.jitter_enable = 4'b0110;
                configuration.rj_amplitude = 16'h0800;
                configuration.buj_amplitude = 16'h0800;
            end
            "prbs": begin
                configuration.prbs = 1'b1;
                configuration.prbs_order = 3'd7;
                configuration.prbs_seed = 31'h1234567;
                configuration.step = 27'h34F1A2B;
                configuration.jitter_enable = 4'b1001;
                configuration.sj_frequency = 24'h00F00F;
                configuration.sj_amplitude = 16'h1000;
                configuration.ssc_rate = 16'd2000;
                configuration.ssc_depth = 12'd4095;
            end
            default: begin
                $display("ERROR unknown case %s", test_case);
                errors++;
            end
        endcase

        repeat (20) @(posedge clk);
        ring_rst_n = 1'b1;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        repeat (300) @(posedge clk);

        configure();
        if (test_case == "reset") begin
            // reset the core in mid-stream, then start again after the reload
            model.start(configuration, pattern, pattern_length);
            modelled = 0;
            send_command(1);
            start_cycle = command_cycle;
            model_cycles = 300;
            repeat (300) @(posedge clk);
            #0.1;
            reset_cycle = cycle;
            stop_cycle = cycle - 12;
            rst_n = 1'b0;
            repeat (10) @(posedge clk);
            #0.1;
            rst_n = 1'b1;
            repeat (300) @(posedge clk);
            #0.1;
        end
        run_stream(cycles);
        check_status(model.slip_count());

        if (checked_samples == 0 || (port_mode && checked_credits == 0)) begin
            $display("ERROR nothing was checked");
            errors++;
        end
        $display("FIGURE checked_samples %0d", checked_samples);
        $display("FIGURE checked_credits %0d", checked_credits);
        $display("FIGURE slip_markers %0d", slip_markers);
        if (port_mode) $display("FIGURE read_to_dac_cycles %0d", read_to_dac);
        if (errors != 0) begin
            $display("FAIL %s: %0d errors", test_case, errors);
            $fatal(1);
        end
        $display("PASS %s", test_case);
        $finish;
    end

endmodule
