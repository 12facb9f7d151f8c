// Unit testbench of the PRBS generator against a bit-serial model.
`timescale 1ns/1ps

module ppg_prbs_tb;

    // CLOCK AND DUT
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg        rst_n = 1'b0;
    reg        enable = 1'b0;
    reg        restart = 1'b0;
    reg        advance = 1'b0;
    reg [2:0]  order = 3'd0;
    reg [30:0] seed = 31'h7FFF_FFFF;
    wire [7:0] symbols;

    ppg_prbs dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .enable  (enable),
        .restart (restart),
        .advance (advance),
        .order   (order),
        .seed    (seed),
        .symbols (symbols)
    );

    // MODEL
    // Polynomial x^n + x^a (+ x^b + x^c) + 1 makes the new bit from r[n-1], r[a-1] and so on
    int lengths [0:7] = '{7, 9, 11, 13, 15, 20, 23, 31};
    int exponents [0:7][0:3] = '{
        '{7, 6, 0, 0},
        '{9, 5, 0, 0},
        '{11, 9, 0, 0},
        '{13, 12, 2, 1},
        '{15, 14, 0, 0},
        '{20, 3, 0, 0},
        '{23, 18, 0, 0},
        '{31, 28, 0, 0}
    };

    longint unsigned model_state;
    bit [7:0] model_symbols;

    function automatic longint unsigned mask_of(int o);
        return (64'd1 << lengths[o]) - 64'd1;
    endfunction

    function automatic bit model_bit(longint unsigned r, int o);
        bit b = 1'b0;
        for (int e = 0; e < 4; e++)
            if (exponents[o][e] != 0)
                b ^= r[exponents[o][e] - 1];
        return b;
    endfunction

    function automatic int gray_to_symbol(bit first, bit second);
        case ({first, second})
            2'b00: return 0;
            2'b01: return 1;
            2'b11: return 2;
            default: return 3;
        endcase
    endfunction

    task automatic model_load(int o, bit [30:0] s);
        model_state = longint'(s) & mask_of(o);
        if (model_state == 0)
            model_state = mask_of(o);
    endtask

    task automatic model_advance(int o);
        bit made [0:7];
        for (int i = 0; i < 8; i++) begin
            made[i] = model_bit(model_state, o);
            model_state = ((model_state << 1) | longint'(made[i])) & mask_of(o);
        end
        for (int p = 0; p < 4; p++)
            model_symbols[2*p +: 2] = 2'(gray_to_symbol(made[2*p], made[2*p+1]));
    endtask

    // The model follows the inputs that the DUT samples at the same edge
    always @(posedge clk) begin
        if (!rst_n) begin
            model_state = 64'h7FFF_FFFF;
            model_symbols = 8'd0;
        end else if (restart)
            model_load(int'(order), seed);
        else if (advance && enable)
            model_advance(int'(order));
    end

    // CHECKS
    int errors = 0;
    int checks = 0;
    int groups_made [0:7];
    int restarts_made [0:7];

    always @(negedge clk) begin
        if (rst_n) begin
            checks++;
            if (symbols !== model_symbols) begin
                errors++;
                if (errors < 10)
                    $display("MISMATCH t=%0t order=%0d symbols=%h expected=%h", $time, order, symbols, model_symbols);
            end
        end
    end

    // STIMULUS
    task automatic cycle();
        @(negedge clk);
        #0.1;
    endtask

    task automatic do_restart(bit [30:0] s);
        seed = s;
        restart = 1'b1;
        advance = 1'b0;
        cycle();
        restart = 1'b0;
        restarts_made[order]++;
    endtask

    task automatic random_run(int cycles);
        for (int c = 0; c < cycles; c++) begin
            if ($urandom_range(0, 99) == 0)
                enable = ~enable;
            if ($urandom_range(0, 999) == 0)
                do_restart(31'($urandom()));
            else begin
                advance = ($urandom_range(0, 9) < 7);
                if (advance && enable)
                    groups_made[order]++;
                cycle();
            end
        end
        advance = 1'b0;
        enable = 1'b1;
    endtask

    // Period check: every n-bit window of one period is distinct and the stream repeats after 2^n - 1 bits
    task automatic period_check(int o);
        int n = lengths[o];
        int period = (1 << n) - 1;
        int total_bits = 2 * period + 8;
        bit stream [];
        bit seen [];
        int position = 0;
        int repeats = 0;
        int fails = 0;

        stream = new[total_bits + 8];
        seen = new[1 << n];
        order = 3'(o);
        enable = 1'b1;
        do_restart(31'h7FFF_FFFF);
        while (position < total_bits) begin
            advance = 1'b1;
            cycle();
            for (int p = 0; p < 4; p++) begin
                stream[position] = symbols[2*p+1];
                stream[position+1] = symbols[2*p+1] ^ symbols[2*p];
                position += 2;
            end
        end
        advance = 1'b0;

        for (int j = 0; j < period; j++) begin
            int window = 0;
            for (int b = 0; b < n; b++)
                window = (window << 1) | int'(stream[j+b]);
            if (seen[window])
                repeats++;
            seen[window] = 1'b1;
        end
        for (int j = 0; j + period < total_bits; j++)
            if (stream[j] != stream[j+period])
                fails++;
        if (repeats != 0 || fails != 0 || seen[0]) begin
            errors++;
            $display("PERIOD FAIL PRBS%0d: %0d repeated windows, %0d bits differ one period later", n, repeats, fails);
        end else
            $display("PERIOD PRBS%0d: %0d bits, every window distinct, repeats after %0d", n, total_bits, period);
    endtask

    // WATCHDOG
    initial begin
        #1ms;
        $fatal(1, "FAIL ppg_prbs_tb: no end after 1ms");
    end

    // SEQUENCE
    initial begin
        repeat (4) cycle();
        rst_n = 1'b1;
        enable = 1'b1;

        for (int o = 0; o < 8; o++) begin
            order = 3'(o);
            do_restart(31'h7FFF_FFFF);
            random_run(3000);
            do_restart(31'($urandom()));
            random_run(3000);
            // a seed with no bits inside the order loads all ones
            do_restart(31'h7FFF_FFFF & ~31'(mask_of(o)));
            random_run(500);
        end

        for (int o = 0; o < 3; o++)
            period_check(o);

        // advances with the generator not selected are ignored
        enable = 1'b0;
        for (int c = 0; c < 20; c++) begin
            advance = 1'b1;
            cycle();
        end
        advance = 1'b0;

        for (int o = 0; o < 8; o++)
            $display("PRBS%0d: %0d groups checked, %0d restarts", lengths[o], groups_made[o], restarts_made[o]);
        if (errors == 0 && checks > 40000)
            $display("PASS ppg_prbs_tb: %0d cycles compared", checks);
        else
            $fatal(1, "FAIL ppg_prbs_tb: %0d errors in %0d cycles", errors, checks);
        $finish;
    end

endmodule
