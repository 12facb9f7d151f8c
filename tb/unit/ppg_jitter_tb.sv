// Unit testbench of the jitter sources against a model of their formulas.
`timescale 1ns/1ps

module ppg_jitter_tb;

    localparam int LATENCY = 4;

    // CLOCK AND DUT
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg        rst_n = 1'b0;
    reg        restart = 1'b0;
    reg        run = 1'b0;
    reg [3:0]  jitter_enable = 4'd0;
    reg [23:0] sj_frequency = 24'd0;
    reg [15:0] sj_amplitude = 16'd0;
    reg [15:0] rj_amplitude = 16'd0;
    reg [15:0] buj_amplitude = 16'd0;
    reg [2:0]  buj_filter = 3'd4;
    reg [15:0] ssc_rate = 16'd0;
    reg [11:0] ssc_depth = 12'd0;
    reg [26:0] step = 27'h400_0000;
    wire [25:0] displacement;
    wire [26:0] spread;
    wire [26:0] spread_max;

    ppg_jitter dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .restart       (restart),
        .run           (run),
        .jitter_enable (jitter_enable),
        .sj_frequency  (sj_frequency),
        .sj_amplitude  (sj_amplitude),
        .rj_amplitude  (rj_amplitude),
        .buj_amplitude (buj_amplitude),
        .buj_filter    (buj_filter),
        .ssc_rate      (ssc_rate),
        .ssc_depth     (ssc_depth),
        .step          (step),
        .displacement  (displacement),
        .spread        (spread),
        .spread_max    (spread_max)
    );

    // MODEL TABLES
    int quarter [0:63];
    int rj_length [0:3] = '{17, 23, 25, 29};
    int rj_tap [0:3] = '{14, 18, 22, 27};

    initial begin
        for (int i = 0; i < 64; i++)
            quarter[i] = $rtoi(4095.0 * $sin(3.14159265358979 / 2.0 * (i + 0.5) / 64.0) + 0.5);
    end

    // MODEL STATE
    // Each source keeps the state of the sample in hand; a source starts from its
    // initial state at a restart and in the cycle its enable rises
    longint unsigned sj_phase;
    longint unsigned rj_lfsr [0:3];
    longint unsigned buj_prbs;
    longint          buj_level;
    longint unsigned ssc_phase;
    bit [3:0]        enable_before;

    task automatic init_source(int i);
        case (i)
            0: sj_phase = 0;
            1: for (int l = 0; l < 4; l++)
                   rj_lfsr[l] = (64'd1 << rj_length[l]) - 1;
            2: begin
                buj_prbs = 64'h7FF;
                buj_level = 0;
            end
            default: ssc_phase = 0;
        endcase
    endtask

    function automatic longint unsigned lfsr_steps(longint unsigned r, int n, int m, int steps);
        for (int s = 0; s < steps; s++) begin
            bit made = r[n-1] ^ r[m-1];
            r = ((r << 1) | longint'(made)) & ((64'd1 << n) - 1);
        end
        return r;
    endfunction

    function automatic longint sine_value();
        int quadrant = int'(sj_phase >> 22) & 3;
        int i = int'(sj_phase >> 16) & 63;
        longint wave;
        case (quadrant)
            0: wave = quarter[i];
            1: wave = quarter[63-i];
            2: wave = -quarter[i];
            default: wave = -quarter[63-i];
        endcase
        return (wave * longint'(sj_amplitude)) >>> 6;
    endfunction

    function automatic longint random_value();
        longint sum = 0;
        for (int l = 0; l < 4; l++) begin
            longint u = longint'(lfsr_steps(rj_lfsr[l], rj_length[l], rj_tap[l], 8) & 255);
            if (u >= 128)
                u -= 256;
            sum += u;
        end
        return (sum * longint'(rj_amplitude)) >>> 3;
    endfunction

    function automatic longint bounded_value();
        return (buj_level * longint'(buj_amplitude)) >>> 9;
    endfunction

    function automatic longint unsigned triangle();
        longint unsigned q = ssc_phase;
        if (q[20])
            return ~(q >> 8) & 4095;
        return (q >> 8) & 4095;
    endfunction

    function automatic longint unsigned spread_value();
        longint unsigned depth = (triangle() * ssc_depth) >> 12;
        return (step * depth) >> 16;
    endfunction

    function automatic longint unsigned spread_max_value();
        return (step * ((4095 * longint'(ssc_depth)) >> 12)) >> 16;
    endfunction

    task automatic advance_source(int i);
        case (i)
            0: sj_phase = (sj_phase + sj_frequency) & 24'hFF_FFFF;
            1: for (int l = 0; l < 4; l++)
                   rj_lfsr[l] = lfsr_steps(rj_lfsr[l], rj_length[l], rj_tap[l], 8);
            2: begin
                bit made = buj_prbs[10] ^ buj_prbs[8];
                longint target = made ? 32767 : -32768;
                buj_level = buj_level + ((target - buj_level) >>> buj_filter);
                buj_prbs = ((buj_prbs << 1) | longint'(made)) & 11'h7FF;
            end
            default: ssc_phase = (ssc_phase + ssc_rate) & 21'h1F_FFFF;
        endcase
    endtask

    // EXPECTED OUTPUTS
    // The outputs of cycle n + LATENCY belong to the sample in hand in cycle n
    longint cycle_number = 0;
    longint expected_displacement [0:63];
    longint expected_spread [0:63];
    longint expected_spread_max [0:63];
    bit     expected_valid [0:63];
    bit     late_config = 1'b0;   // set with a change of amplitude, depth or step
    longint sine_now;

    always @(posedge clk) begin
        int slot;
        longint sum;
        longint unsigned spread_now;
        longint unsigned spread_max_now;

        slot = int'((cycle_number + LATENCY) % 64);
        sum = 0;
        spread_now = 0;
        spread_max_now = 0;
        if (!rst_n) begin
            for (int i = 0; i < 4; i++)
                init_source(i);
            enable_before = 4'd0;
            // the output registers clear at once
            for (int d = 1; d < LATENCY; d++) begin
                expected_displacement[int'((cycle_number + d) % 64)] = 0;
                expected_spread[int'((cycle_number + d) % 64)] = 0;
                expected_spread_max[int'((cycle_number + d) % 64)] = 0;
            end
        end else begin
            for (int i = 0; i < 4; i++)
                if (jitter_enable[i] && !enable_before[i])
                    init_source(i);
            sine_now = sine_value();
            if (jitter_enable[0])
                sum += sine_now;
            if (jitter_enable[1])
                sum += random_value();
            if (jitter_enable[2])
                sum += bounded_value();
            if (jitter_enable[3]) begin
                spread_now = spread_value();
                spread_max_now = spread_max_value();
            end
            for (int i = 0; i < 4; i++)
                if (restart)
                    init_source(i);
                else if (run && jitter_enable[i])
                    advance_source(i);
            enable_before = jitter_enable;
        end

        expected_displacement[slot] = sum;
        expected_spread[slot] = longint'(spread_now);
        expected_spread_max[slot] = longint'(spread_max_now);
        expected_valid[slot] = 1'b1;
        // Amplitudes, depth and step are read up to two stages behind the phase, so
        // the two samples in flight when they change are not compared
        if (late_config) begin
            expected_valid[int'((cycle_number + LATENCY - 1) % 64)] = 1'b0;
            expected_valid[int'((cycle_number + LATENCY - 2) % 64)] = 1'b0;
            late_config = 1'b0;
        end
        cycle_number++;
    end

    // CHECKS
    int errors = 0;
    int checks = 0;
    int nonzero_checks = 0;
    int unknown_outputs = 0;

    always @(negedge clk) begin
        int slot;
        slot = int'(cycle_number % 64);
        if (cycle_number > LATENCY && expected_valid[slot]) begin
            checks++;
            if ($isunknown({displacement, spread, spread_max}))
                unknown_outputs++;
            if (longint'($signed(displacement)) != expected_displacement[slot] ||
                longint'(spread) != expected_spread[slot] ||
                longint'(spread_max) != expected_spread_max[slot]) begin
                errors++;
                if (errors < 10)
                    $display("MISMATCH cycle %0d: displacement %0d (expected %0d), spread %0d (%0d), spread_max %0d (%0d)",
                             cycle_number, $signed(displacement), expected_displacement[slot],
                             spread, expected_spread[slot], spread_max, expected_spread_max[slot]);
            end
            if (displacement != 0 && spread != 0)
                nonzero_checks++;
        end
    end

    // STIMULUS
    int enable_rises [0:3];
    int restarts = 0;
    int run_low_cycles = 0;
    int config_changes = 0;
    int peak_stops = 0;

    task automatic cycle();
        @(negedge clk);
        #0.1;
    endtask

    task automatic set_enable(bit [3:0] value);
        for (int i = 0; i < 4; i++)
            if (value[i] && !jitter_enable[i])
                enable_rises[i]++;
        jitter_enable = value;
    endtask

    task automatic pulse_restart();
        restart = 1'b1;
        cycle();
        restart = 1'b0;
        run = 1'b1;
        restarts++;
    endtask

    task automatic random_amplitudes();
        sj_amplitude = ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom());
        rj_amplitude = ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom());
        buj_amplitude = ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom());
        ssc_depth = ($urandom_range(0, 3) == 0) ? 12'hFFF : 12'($urandom());
        step = ($urandom_range(0, 7) == 0) ? 27'h7FF_FFFF : 27'($urandom_range(32'h080_0000, 32'h400_0000));
        late_config = 1'b1;
        config_changes++;
    endtask

    task automatic random_rates();
        sj_frequency = ($urandom_range(0, 1) == 0) ? 24'($urandom_range(0, 32'h2_0000)) : 24'($urandom());
        ssc_rate = 16'($urandom());
        buj_filter = 3'($urandom_range(1, 7));
        config_changes++;
    endtask

    task automatic random_run(int cycles);
        for (int c = 0; c < cycles; c++) begin
            bit [3:0] value = jitter_enable;
            for (int i = 0; i < 4; i++)
                if ($urandom_range(0, 299) == 0)
                    value[i] = ~value[i];
            set_enable(value);
            if ($urandom_range(0, 499) == 0)
                run = 1'b0;
            else if (!run && $urandom_range(0, 3) == 0)
                run = 1'b1;
            if (!run)
                run_low_cycles++;
            if ($urandom_range(0, 999) == 0)
                random_amplitudes();
            if ($urandom_range(0, 999) == 0)
                random_rates();
            if ($urandom_range(0, 2999) == 0)
                pulse_restart();
            else
                cycle();
        end
    endtask

    // SJ alone is switched off at the crest of its wave and must leave exactly zero
    task automatic peak_stop();
        set_enable(4'b0000);
        sj_frequency = 24'h00_4000;
        sj_amplitude = 16'hFFFF;
        late_config = 1'b1;
        repeat (LATENCY + 2) cycle();
        run = 1'b1;
        set_enable(4'b0001);
        cycle();
        for (int c = 0; c < 2000 && sine_now != ((longint'(4095) * 65535) >>> 6); c++)
            cycle();
        set_enable(4'b0000);
        repeat (LATENCY - 1) cycle();
        if ($signed(displacement) != ((longint'(4095) * 65535) >>> 6)) begin
            errors++;
            $display("PEAK: displacement %0d before the stop", $signed(displacement));
        end
        cycle();
        if (displacement != 26'd0) begin
            errors++;
            $display("PEAK: displacement %0d after the stop", $signed(displacement));
        end
        peak_stops++;
    endtask

    // WATCHDOG
    initial begin
        #1ms;
        $fatal(1, "FAIL ppg_jitter_tb: no end after 1ms");
    end

    // SEQUENCE
    initial begin
        repeat (8) cycle();
        rst_n = 1'b1;
        sj_frequency = 24'h01_2345;
        sj_amplitude = 16'h2800;
        rj_amplitude = 16'h0400;
        buj_amplitude = 16'h1000;
        buj_filter = 3'd3;
        ssc_rate = 16'd1000;
        ssc_depth = 12'd2048;
        step = 27'h400_0000;
        late_config = 1'b1;
        cycle();
        set_enable(4'b1111);
        pulse_restart();
        repeat (5000) cycle();

        for (int segment = 0; segment < 40; segment++) begin
            random_amplitudes();
            random_rates();
            pulse_restart();
            random_run(5000);
            if (segment % 10 == 9)
                peak_stop();
        end

        // core reset in mid-run
        rst_n = 1'b0;
        repeat (3) cycle();
        rst_n = 1'b1;
        random_run(3000);

        for (int i = 0; i < 4; i++)
            $display("source %0d: enabled %0d times", i, enable_rises[i]);
        $display("%0d restarts, %0d cycles with run low, %0d configuration changes, %0d stops at the crest",
                 restarts, run_low_cycles, config_changes, peak_stops);
        $display("%0d cycles compared, %0d with displacement and spread both nonzero", checks, nonzero_checks);
        if (unknown_outputs != 0)
            $fatal(1, "FAIL ppg_jitter_tb: unknown outputs in %0d cycles", unknown_outputs);
        if (errors == 0 && checks > 150000 && peak_stops == 4)
            $display("PASS ppg_jitter_tb: %0d cycles compared", checks);
        else
            $fatal(1, "FAIL ppg_jitter_tb: %0d errors in %0d cycles", errors, checks);
        $finish;
    end

endmodule
