// Unit testbench of the timing side and the symbol store against a timeline model.
`timescale 1ns/1ps

module ppg_timing_tb;

    localparam int ORDER = 3;
    localparam int JITTER_LATENCY = 4;

    // Physical timing under test, counted in clk cycles
    localparam int CREDIT_LAG = 7 + JITTER_LATENCY; // start on the port to the credit of timeline cycle 0
    localparam int SELECT_LAG = 15;                 // grant decision to the tap select of the same cycle
    localparam int LOOKAHEAD = 8;                   // group readable to its first tap select
    localparam int RETURN_LAG = 4;                  // credit to group on the port
    localparam int ACC_LAG = 5;                     // select outputs to the aligned markers

    localparam int MAX_CYCLES = 3000;
    localparam int MAX_GROUPS = 12100;
    localparam int PATTERN_GROUPS = 37;

    // CLOCK, RESET AND CYCLE COUNT

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    int cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DUT

    reg  [7:0]  sym_data = 8'd0;
    reg         sym_valid = 1'b0;
    reg         sym_sync = 1'b0;
    reg         cfg_prbs = 1'b0;
    reg  [26:0] cfg_step = 27'h4000000;
    reg  [25:0] displacement = 26'd0;
    reg  [26:0] spread = 27'd0;
    reg  [26:0] spread_max = 27'd0;
    reg  [7:0]  prbs_symbols = 8'd0;

    wire        command_start;
    wire        command_stop;
    wire        jitter_restart;
    wire        jitter_run;
    wire        prbs_enable;
    wire        prbs_restart;
    wire        prbs_advance;
    wire        sym_credit;
    wire        grant;
    wire        running;
    wire        prbs_mode;
    wire        read_valid;
    wire        read_grant;
    wire        read_slip;
    wire [6:0]  read_base;
    wire [23:0] read_offset;
    wire [63:0] read_mu;
    wire [15:0] slip_count;
    wire        clamp;
    wire [31:0] seg;
    wire [23:0] tap_offset;
    wire [63:0] mu;
    wire        acc_valid;
    wire [1:0]  acc_marker;
    wire        overrun;

    ppg_timing #(
        .ORDER (ORDER)
    ) u_timing (
        .clk                    (clk),
        .step_delay_clk         (clk),
        .displacement_delay_clk (clk),
        .rst_n                  (rst_n),
        .command_start          (command_start),
        .command_stop           (command_stop),
        .cfg_prbs               (cfg_prbs),
        .cfg_step               (cfg_step),
        .displacement           (displacement),
        .spread                 (spread),
        .spread_max             (spread_max),
        .jitter_restart         (jitter_restart),
        .jitter_run             (jitter_run),
        .prbs_enable            (prbs_enable),
        .prbs_restart           (prbs_restart),
        .prbs_advance           (prbs_advance),
        .sym_credit             (sym_credit),
        .grant                  (grant),
        .running                (running),
        .prbs_mode              (prbs_mode),
        .read_valid             (read_valid),
        .read_grant             (read_grant),
        .read_slip              (read_slip),
        .read_base              (read_base),
        .read_offset            (read_offset),
        .read_mu                (read_mu),
        .slip_count             (slip_count),
        .clamp                  (clamp)
    );

    ppg_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .sym_data      (sym_data),
        .sym_valid     (sym_valid),
        .sym_sync      (sym_sync),
        .command_start (command_start),
        .command_stop  (command_stop),
        .running       (running),
        .prbs_mode     (prbs_mode),
        .grant         (grant),
        .prbs_symbols  (prbs_symbols),
        .read_valid    (read_valid),
        .read_grant    (read_grant),
        .read_slip     (read_slip),
        .read_base     (read_base),
        .read_offset   (read_offset),
        .read_mu       (read_mu),
        .seg           (seg),
        .tap_offset    (tap_offset),
        .mu            (mu),
        .acc_valid     (acc_valid),
        .acc_marker    (acc_marker),
        .overrun       (overrun)
    );

    // TEST CASE AND STIMULUS FUNCTIONS

    string test_case = "rate4";
    int    errors = 0;
    int    checked_samples = 0;
    int    checked_grants = 0;
    int    checked_lookahead = 0;

    longint ssc_depth = 0;
    longint ssc_rate = 0;
    int     displacement_kind = 0;

    function automatic int symbol_of(longint index);
        longint unsigned h;
        h = longint'(index % (4 * PATTERN_GROUPS)) * 64'h9E3779B97F4A7C15;
        return int'(h >> 61) & 3;
    endfunction

    function automatic logic [7:0] group_of(int g);
        return 8'(symbol_of(4 * g) | (symbol_of(4 * g + 1) << 2) | (symbol_of(4 * g + 2) << 4)
            | (symbol_of(4 * g + 3) << 6));
    endfunction

    function automatic longint spread_of(int k);
        longint phase;
        longint triangle;
        longint depth;
        phase = (longint'(k) * ssc_rate) & 64'h1FFFFF;
        triangle = phase[20] ? (~(phase >> 8) & 64'hFFF) : ((phase >> 8) & 64'hFFF);
        depth = (triangle * ssc_depth) >> 12;
        return (longint'(cfg_step) * depth) >> 16;
    endfunction

    function automatic longint spread_max_of();
        return (longint'(cfg_step) * ((4095 * ssc_depth) >> 12)) >> 16;
    endfunction

    // Displacement in 2^-16 UI
    function automatic longint displacement_of(int k);
        longint unit = 65536;
        case (displacement_kind)
            1: begin
                // ramp up to +20 UI, hold, then down to -60 UI
                if (k < 400) return (longint'(k) * unit) / 20;
                if (k < 500) return 20 * unit;
                if (k < 1300) return 20 * unit - (longint'(k - 500) * unit) / 10;
                return -60 * unit;
            end
            2: begin
                // jumps of more than one UI beyond the window edges
                if (k < 60) return 0;
                if (k < 120) return 10 * unit + unit / 3;
                if (k < 180) return 0;
                if (k < 240) return -70 * unit - unit / 5;
                return -3 * unit;
            end
            3: begin
                // triangular wander of 27 UI peak
                longint phase = longint'(k) % 400;
                longint ramp = (phase < 200) ? phase : 400 - phase;
                return ((ramp - 100) * unit * 27) / 100;
            end
            default: return 0;
        endcase
    endfunction

    // MODEL OF THE TIMELINE

    longint model_phase [0:MAX_CYCLES-1];
    longint model_step [0:MAX_CYCLES-1];
    int     model_grant [0:MAX_CYCLES-1];
    int     model_group_cycle [0:MAX_GROUPS-1];
    int     model_grants_by [0:MAX_CYCLES-1];
    longint model_base [0:MAX_CYCLES-1];
    int     model_offset [0:MAX_CYCLES-1][0:7];
    int     model_mu [0:MAX_CYCLES-1][0:7];
    bit     model_slip [0:MAX_CYCLES-1];
    bit     model_trigger [0:MAX_CYCLES-1];
    int     model_slips_by [0:MAX_CYCLES-1];
    bit     model_clamp_by [0:MAX_CYCLES-1];
    bit     model_prbs;

    function automatic bit group_marked(int g);
        if (model_prbs) return g == 0;
        return (g % PATTERN_GROUPS) == 0;
    endfunction

    function automatic void build_model();
        longint phase = 0;
        longint slip = 0;
        longint lowest;
        longint front;
        longint back;
        int     g = 0;
        int     slips = 0;
        bit     clamped = 0;

        lowest = longint'(cfg_step) - spread_max_of();
        front = ((71 * lowest) >>> 27) - 1;
        back = 63 - front;

        for (int k = 0; k < MAX_CYCLES; k++) begin
            longint s;
            longint reach;
            longint pointer;
            longint base [0:7];
            longint first_tap;
            longint last_tap;
            longint shift;
            longint change;

            // credit side
            s = longint'(cfg_step) - spread_of(k);
            reach = phase + ((7 * s) >>> 3);
            model_phase[k] = phase;
            model_step[k] = s;
            model_grant[k] = -1;
            if (reach >= (longint'(g) <<< 26)) begin
                model_grant[k] = g;
                model_group_cycle[g] = k;
                g++;
                if (reach >= (longint'(g) <<< 26)) begin
                    $display("ERROR model: two groups due in timeline cycle %0d", k);
                    errors++;
                end
            end
            model_grants_by[k] = g;

            // sample side
            pointer = phase >>> 24;
            for (int j = 0; j < 8; j++) begin
                longint x;
                x = phase + ((j * s) >>> 3) + (displacement_of(k) <<< 8);
                base[j] = (x >>> 24) + slip;
                model_mu[k][j] = int'((x >>> 16) & 255);
            end
            first_tap = base[0] - ORDER / 2;
            last_tap = base[7] - ORDER / 2 + ORDER;
            change = 0;
            if (last_tap > pointer + front) begin
                change = -1;
            end else if (first_tap < pointer - back) begin
                change = 1;
            end
            slip += change;
            first_tap += change;
            last_tap += change;
            shift = 0;
            if (last_tap > pointer + front) begin
                shift = pointer + front - last_tap;
            end else if (first_tap < pointer - back) begin
                shift = pointer - back - first_tap;
            end
            if (shift != 0) clamped = 1;
            if (change != 0 && slips < 65535) slips++;
            model_base[k] = base[0] + change + shift - ORDER / 2;
            for (int j = 0; j < 8; j++) begin
                model_offset[k][j] = int'(base[j] - base[0]);
            end
            model_slip[k] = change != 0;
            model_trigger[k] = model_grant[k] >= 0 && group_marked(model_grant[k]);
            model_slips_by[k] = slips;
            model_clamp_by[k] = clamped;

            phase += s;
        end
    endfunction

    // JITTER SOURCES

    // Values of sample cycle k are on the outputs in cycle t + 1 + JITTER_LATENCY + k
    int restart_cycle = -100000;

    always @(posedge clk) begin
        int k;
        if (jitter_restart) restart_cycle = cycle;
        k = cycle - restart_cycle - JITTER_LATENCY;
        spread <= (k >= 0 && k < MAX_CYCLES) ? 27'(spread_of(k)) : 27'd0;
        displacement <= (k >= 0 && k < MAX_CYCLES) ? 26'(displacement_of(k)) : 26'd0;
        spread_max <= 27'(spread_max_of());
    end

    // GENERATOR

    int prbs_group = 0;

    always @(posedge clk) begin
        if (prbs_restart) begin
            prbs_group = 0;
        end else if (prbs_advance) begin
            prbs_symbols <= group_of(prbs_group);
            prbs_group = prbs_group + 1;
        end
    end

    // SEQUENCER

    // Credits seen on the port up to two cycles after a start command are
    // for the old stream and are discarded.
    int       command_value = -1;
    int       command_cycle = -100000;
    int       return_group = 0;
    bit       inject_extra = 0;
    int       group_arrival [0:MAX_GROUPS-1];
    reg [RETURN_LAG-2:0] credit_line = '0;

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
            sym_sync <= (return_group % PATTERN_GROUPS) == 0;
            sym_data <= group_of(return_group);
            group_arrival[return_group] = cycle + 1;
            return_group = return_group + 1;
        end else if (inject_extra) begin
            sym_valid <= 1'b1;
            sym_sync <= 1'b1;
            sym_data <= 8'hFF;
            inject_extra = 0;
        end
    end

    task automatic send_command(input int value);
        command_value = value;
        @(posedge clk);
        #0.1;
    endtask

    // CHECKS

    int  start_cycle = -100000;   // cycle of the start command on the port
    int  stop_cycle = 100000000;  // cycle of the stop command on the port
    int  stream_cycles = 0;

    function automatic int timeline_of_credit(int n);
        return n - (start_cycle + CREDIT_LAG);
    endfunction

    function automatic int sample_of_output(int n);
        return n - (start_cycle + CREDIT_LAG - 1 + SELECT_LAG + 1);
    endfunction

    // grants on the port or to the generator
    always @(posedge clk) begin
        int c;
        bit expected;
        bit skip;
        c = timeline_of_credit(cycle);
        skip = !rst_n || cycle < start_cycle + 3;
        if (cycle >= stop_cycle + 3) begin
            expected = 0;
        end else begin
            skip = skip || c >= stream_cycles;
            expected = c >= 0 && c < stream_cycles && model_grant[c] >= 0;
        end
        if (!skip) begin
            if ((model_prbs ? prbs_advance : sym_credit) !== expected) begin
                $display("ERROR cycle %0d timeline %0d: grant %0b, expected %0b", cycle, c,
                    model_prbs ? prbs_advance : sym_credit, expected);
                errors++;
            end else if (expected) begin
                checked_grants++;
            end
        end
        if (rst_n && model_prbs && sym_credit) begin
            $display("ERROR cycle %0d: credit on the port in generator mode", cycle);
            errors++;
        end
    end

    // look-ahead: groups readable at the tap select of sample cycle k
    always @(posedge clk) begin
        int k;
        int due;
        k = sample_of_output(cycle + 1);
        if (rst_n && !model_prbs && k >= 0 && k < stream_cycles && k + LOOKAHEAD < MAX_CYCLES
            && cycle < stop_cycle + 2) begin
            due = model_grants_by[k + LOOKAHEAD];
            if (u_window.write_group !== 5'(due)) begin
                $display("ERROR cycle %0d sample cycle %0d: %0d groups readable at the tap select, expected %0d",
                    cycle, k, u_window.write_group, due % 32);
                errors++;
            end else begin
                checked_lookahead++;
            end
            if (model_grant[k] >= 0 && group_arrival[model_grant[k]] + 2 + LOOKAHEAD != cycle) begin
                $display("ERROR cycle %0d: group %0d readable at %0d, not %0d cycles ahead", cycle,
                    model_grant[k], group_arrival[model_grant[k]] + 2, LOOKAHEAD);
                errors++;
            end
        end
    end

    // tap select outputs
    always @(posedge clk) begin
        int  k;
        bit  expected_valid;
        bit  skip;
        k = sample_of_output(cycle);
        skip = !rst_n || cycle < start_cycle + 3;
        if (cycle >= stop_cycle + 3) begin
            expected_valid = 0;
        end else begin
            skip = skip || k >= stream_cycles;
            expected_valid = k >= 0;
        end
        if (!skip) begin
            if (u_window.sample_valid !== expected_valid) begin
                $display("ERROR cycle %0d sample cycle %0d: valid %0b, expected %0b", cycle, k,
                    u_window.sample_valid, expected_valid);
                errors++;
            end else if (expected_valid) begin
                int used;
                bit bad;
                bad = 0;
                used = model_offset[k][7] + ORDER;
                for (int i = 0; i <= used; i++) begin
                    longint index;
                    index = model_base[k] + i;
                    if (index >= 0 && int'(seg[2*i +: 2]) != symbol_of(index)) bad = 1;
                end
                for (int j = 0; j < 8; j++) begin
                    if (int'(tap_offset[3*j +: 3]) != model_offset[k][j]) bad = 1;
                    if (int'(mu[8*j +: 8]) != model_mu[k][j]) bad = 1;
                end
                if (u_window.sample_marker !== {model_slip[k], model_trigger[k]}) bad = 1;
                if (bad) begin
                    $display("ERROR cycle %0d sample cycle %0d: offsets %h mu %h markers %b seg %h, expected base %0d offset7 %0d mu0 %0d mu7 %0d markers %b%b",
                        cycle, k, tap_offset, mu, u_window.sample_marker, seg,
                        model_base[k], model_offset[k][7], model_mu[k][0], model_mu[k][7],
                        model_slip[k], model_trigger[k]);
                    errors++;
                end else begin
                    checked_samples++;
                end
            end
        end
    end

    // markers aligned with the interpolator sum
    reg [2:0] sample_history [0:ACC_LAG-1];

    always @(posedge clk) begin
        sample_history[0] <= {u_window.sample_marker, u_window.sample_valid};
        for (int i = 1; i < ACC_LAG; i++) sample_history[i] <= sample_history[i-1];
        if (rst_n && cycle > command_cycle + 8) begin
            if ({acc_marker, acc_valid} !== sample_history[ACC_LAG-1]) begin
                $display("ERROR cycle %0d: aligned valid and markers %b, expected %b", cycle,
                    {acc_marker, acc_valid}, sample_history[ACC_LAG-1]);
                errors++;
            end
        end
    end

    // SEQUENCES

    task automatic start_stream(input int cycles);
        stream_cycles = 0;
        build_model();
        send_command(1);
        start_cycle = command_cycle;
        stop_cycle = 100000000;
        stream_cycles = cycles;
    endtask

    task automatic check_status(input int k, input bit expected_overrun);
        if (slip_count !== 16'(model_slips_by[k]) || clamp !== model_clamp_by[k] || overrun !== expected_overrun) begin
            $display("ERROR status after sample cycle %0d: slips %0d clamp %0b overrun %0b, expected %0d %0b %0b",
                k, slip_count, clamp, overrun, model_slips_by[k], model_clamp_by[k], expected_overrun);
            errors++;
        end
    endtask

    task automatic run_stream(input int cycles, input int inject_at, input bit expected_overrun);
        start_stream(cycles);
        for (int n = 0; n < cycles + CREDIT_LAG + SELECT_LAG + 4; n++) begin
            if (n == inject_at) inject_extra = 1;
            @(posedge clk);
        end
        #0.1;
        check_status(sample_of_output(cycle) + 1, expected_overrun);
    endtask

    task automatic stop_stream();
        send_command(0);
        stop_cycle = command_cycle;
        repeat (20) @(posedge clk);
        if (running || sym_credit || u_window.sample_valid || acc_valid) begin
            $display("ERROR not idle after stop");
            errors++;
        end
    endtask

    initial begin
        void'($value$plusargs("case=%s", test_case));
        model_prbs = 0;
        case (test_case)
            "rate4": cfg_step = 27'h4000000;
            "rate2": cfg_step = 27'h2000000;
            "rate1": cfg_step = 27'h1000000;
            "rate05": cfg_step = 27'h0800000;
            "odd": cfg_step = 27'h34F1A2B;
            "ssc": begin
                cfg_step = 27'h4000000;
                ssc_depth = 4095;
                ssc_rate = 20011;
            end
            "slip": begin
                cfg_step = 27'h2000000;
                displacement_kind = 1;
            end
            "clamp": begin
                cfg_step = 27'h1000000;
                displacement_kind = 2;
            end
            "wander": begin
                cfg_step = 27'h3F00000;
                ssc_depth = 2000;
                ssc_rate = 5003;
                displacement_kind = 3;
            end
            "prbs": begin
                cfg_step = 27'h2C00000;
                cfg_prbs = 1'b1;
                model_prbs = 1;
            end
            "overrun": begin
                cfg_step = 27'h2000000;
            end
            "restart": begin
                cfg_step = 27'h2000000;
            end
            "restart_slip": begin
                cfg_step = 27'h1000000;
                displacement_kind = 2;
            end
            default: begin
                $display("ERROR unknown case %s", test_case);
                errors++;
            end
        endcase

        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        #0.1;

        case (test_case)
            "overrun": run_stream(600, 200, 1'b1);
            "restart": begin
                run_stream(300, -1, 1'b0);
                stop_stream();
                cfg_step = 27'h4000000;
                run_stream(300, -1, 1'b0);
                repeat (37) @(posedge clk);
                #0.1;
                cfg_step = 27'h1000000;
                run_stream(400, -1, 1'b0);
                stop_stream();
            end
            "restart_slip": begin
                // the second start lands while the first stream slips every cycle
                run_stream(55, -1, 1'b0);
                run_stream(600, -1, 1'b0);
            end
            "slip": run_stream(1500, -1, 1'b0);
            "wander": run_stream(1200, -1, 1'b0);
            default: run_stream(600, -1, 1'b0);
        endcase

        if (checked_samples == 0 || checked_grants == 0) begin
            $display("ERROR nothing was checked");
            errors++;
        end
        $display("FIGURE checked_samples %0d", checked_samples);
        $display("FIGURE checked_grants %0d", checked_grants);
        $display("FIGURE checked_lookahead %0d", checked_lookahead);
        $display("FIGURE slips %0d", slip_count);
        $display("FIGURE clamp %0d", clamp);
        if (errors != 0) begin
            $display("FAIL %s: %0d errors", test_case, errors);
            $fatal(1);
        end
        $display("PASS %s", test_case);
        $finish;
    end

endmodule
