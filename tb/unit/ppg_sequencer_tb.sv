`timescale 1ns/1ps

module ppg_sequencer_tb;

    // DUT AND CLOCK
    logic        clk;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        stop = 1'b0;
    logic [13:0] length = 14'd4;
    logic        load_request = 1'b0;
    logic [7:0]  load_address = 8'd0;
    logic [63:0] load_data = 64'd0;
    logic        sym_credit = 1'b0;

    wire         playing;
    wire         load_done;
    wire         sram_enable;
    wire         sram_write;
    wire [7:0]   sram_address;
    wire [63:0]  sram_read_data;
    wire [7:0]   sym_data;
    wire         sym_valid;
    wire         sym_sync;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    ppg_sequencer u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .stop           (stop),
        .length         (length),
        .playing        (playing),
        .load_request   (load_request),
        .load_address   (load_address),
        .load_done      (load_done),
        .sram_enable    (sram_enable),
        .sram_write     (sram_write),
        .sram_address   (sram_address),
        .sram_read_data (sram_read_data),
        .sym_data       (sym_data),
        .sym_valid      (sym_valid),
        .sym_sync       (sym_sync),
        .sym_credit     (sym_credit)
    );

    // BEHAVIOURAL SRAM
    // Writes replace the word. The output holds noise except in the cycle after a
    // read, so a word taken at any other time shows up as a symbol error.
    logic [63:0] memory [0:255];
    logic [63:0] read_register;

    always @(posedge clk) begin
        if (sram_enable && sram_write) begin
            memory[sram_address] <= load_data;
        end
        if (sram_enable && !sram_write) begin
            read_register <= memory[sram_address];
        end else begin
            read_register <= {$urandom, $urandom};
        end
    end

    assign sram_read_data = read_register;

    // TEST STATE
    int errors = 0;
    int cycle = 0;
    int pattern_length = 4;
    int credit_percent = 100;
    int load_percent = 0;

    // inputs prepared for the next cycle
    logic        next_credit = 1'b0;
    logic        next_start = 1'b0;
    logic        next_stop = 1'b0;
    logic        next_load_request = 1'b0;
    logic [7:0]  next_load_address = 8'd0;
    logic [63:0] next_load_data = 64'd0;

    // credit stream
    logic        live = 1'b0;              // credits count as groups of the current start
    int          live_from = 0;            // first cycle whose credit counts
    logic        credit_last = 1'b0;       // credit driven in the previous cycle
    logic        credit_last_live = 1'b0;
    int          groups_credited = 0;
    int          groups_issued = 0;
    int          groups_received = 0;
    int          next_offset = 0;          // pattern position of the next group to issue

    // expected outputs by cycle
    logic        expect_group [0:7];
    logic        expect_command [0:7];
    logic [7:0]  expect_data [0:7];
    logic        expect_sync [0:7];

    // words as the sequencer last read them
    logic [63:0] snapshot [0:255];
    logic [63:0] snapshot_zero;

    // loads
    logic        load_open = 1'b0;
    int          load_raised = 0;
    int          load_writes = 0;
    int          load_write_cycle = 0;
    logic        read_in_raise_cycle = 1'b0;
    logic        load_done_seen = 1'b0;

    // statistics
    int total_groups = 0;
    int total_reads = 0;
    int total_loads = 0;
    int total_collisions = 0;
    int total_same_address = 0;

    function automatic void fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d length %0d: %s", cycle, pattern_length, message);
        end
    endfunction

    function automatic logic [1:0] pattern_symbol(input int position);
        logic [63:0] word;
        if ((position >> 5) == 0) begin
            word = snapshot_zero;
        end else begin
            word = snapshot[position >> 5];
        end
        return word[2 * (position % 32) +: 2];
    endfunction

    // Word that group with first position "offset" must read, -1 for none. Every
    // word it touches is new except word 0 and the word of the previous group's
    // last symbol.
    function automatic int expected_read(input int offset, input int group_number);
        int previous_word;
        int wanted = -1;
        int word;
        if (group_number == 0) begin
            return 0;
        end
        previous_word = ((offset + pattern_length - 1) % pattern_length) >> 5;
        for (int i = 0; i < 4; i++) begin
            word = ((offset + i) % pattern_length) >> 5;
            if (word != 0 && word != previous_word) begin
                if (wanted >= 0 && wanted != word) begin
                    fail("a group needs two new words");
                end
                wanted = word;
            end
        end
        return wanted;
    endfunction

    // MONITOR, once per cycle at the falling edge
    task automatic monitor();
        int slot = cycle & 7;
        int wanted;
        int offset;
        logic [7:0] data;
        logic sync;
        logic read_now;
        logic write_now;

        // symbol port
        if (expect_command[slot]) begin
            if (sym_valid !== 1'b0 || sym_sync !== 1'b1 || sym_data !== expect_data[slot]) begin
                fail($sformatf("command %02h expected, port has valid %b sync %b data %02h",
                               expect_data[slot], sym_valid, sym_sync, sym_data));
            end
        end else if (expect_group[slot]) begin
            if (sym_valid !== 1'b1) begin
                fail("group missing four cycles after its credit");
            end else if (sym_data !== expect_data[slot] || sym_sync !== expect_sync[slot]) begin
                fail($sformatf("group %0d: data %02h sync %b, expected %02h sync %b",
                               groups_received, sym_data, sym_sync, expect_data[slot], expect_sync[slot]));
            end
            groups_received = groups_received + 1;
        end else if (sym_valid !== 1'b0 || sym_sync !== 1'b0) begin
            fail($sformatf("port not idle: valid %b sync %b", sym_valid, sym_sync));
        end
        expect_command[slot] = 1'b0;
        expect_group[slot] = 1'b0;

        // SRAM
        read_now = sram_enable && !sram_write;
        write_now = sram_enable && sram_write;
        if (read_now) begin
            total_reads = total_reads + 1;
            if (!credit_last) begin
                fail("read without a credit in the cycle before");
            end
            snapshot[sram_address] = memory[sram_address];
        end

        if (write_now) begin
            load_writes = load_writes + 1;
            load_write_cycle = cycle;
            if (!load_open) begin
                fail("write without a load");
            end
            if (sram_address !== load_address) begin
                fail("write to the wrong address");
            end
            if (cycle > load_raised + 1) begin
                fail($sformatf("load waited %0d cycles", cycle - load_raised));
            end
            if (cycle == load_raised + 1 && !read_in_raise_cycle) begin
                fail("load waited without a read");
            end
        end
        if (load_open && cycle == load_raised) begin
            read_in_raise_cycle = read_now;
            if (read_now) begin
                total_collisions = total_collisions + 1;
                if (sram_address == load_address) begin
                    total_same_address = total_same_address + 1;
                end
            end
        end
        if (load_done) begin
            if (!load_open || load_writes != 1 || load_write_cycle != cycle - 1) begin
                fail("load_done without a write in the cycle before");
            end
            load_done_seen = 1'b1;
        end

        // group issue: the read cycle of a credit from the previous cycle
        if (credit_last_live) begin
            offset = next_offset;
            wanted = expected_read(offset, groups_issued);
            if (wanted >= 0) begin
                if (!read_now || sram_address !== wanted[7:0]) begin
                    fail($sformatf("group %0d at %0d: read of word %0d expected, enable %b write %b address %0d",
                                   groups_issued, offset, wanted, sram_enable, sram_write, sram_address));
                end
            end else if (read_now) begin
                fail($sformatf("group %0d at %0d: needless read of word %0d", groups_issued, offset, sram_address));
            end
            if (groups_issued == 0) begin
                snapshot_zero = memory[0];
            end
            sync = 1'b0;
            for (int i = 0; i < 4; i++) begin
                data[2 * i +: 2] = pattern_symbol((offset + i) % pattern_length);
                if ((offset + i) % pattern_length == 0) begin
                    sync = 1'b1;
                end
            end
            expect_group[(cycle + 3) % 8] = 1'b1;
            expect_data[(cycle + 3) % 8] = data;
            expect_sync[(cycle + 3) % 8] = sync;
            groups_issued = groups_issued + 1;
            total_groups = total_groups + 1;
            next_offset = (offset + 4) % pattern_length;
        end
    endtask

    // One clock cycle: apply the prepared inputs just after the edge, then check the
    // cycle at the falling edge.
    task automatic tick();
        @(posedge clk);
        #0.1;
        cycle = cycle + 1;
        sym_credit = next_credit;
        start = next_start;
        stop = next_stop;
        load_request = next_load_request;
        load_address = next_load_address;
        load_data = next_load_data;
        @(negedge clk);
        monitor();
        if (start) begin
            live = 1'b1;
            live_from = cycle + 4;
            groups_credited = 0;
            groups_issued = 0;
            groups_received = 0;
            next_offset = 0;
            for (int i = 0; i < 8; i++) begin
                expect_group[i] = 1'b0;
            end
        end
        if (stop) begin
            live = 1'b0;
            for (int i = 0; i < 8; i++) begin
                expect_group[i] = 1'b0;
            end
        end
        if (start || stop) begin
            expect_command[(cycle + 1) % 8] = 1'b1;
            expect_data[(cycle + 1) % 8] = stop ? 8'h00 : 8'h01;
        end
        credit_last = sym_credit;
        credit_last_live = sym_credit && live && cycle >= live_from;
        plan_load();
        next_start = 1'b0;
        next_stop = 1'b0;
        next_credit = 1'b0;
    endtask

    // LOADS
    // The request is held until load_done and dropped in the cycle after it, as the
    // register node does.
    task automatic plan_load();
        if (load_open) begin
            if (load_done_seen) begin
                if (load_writes != 1) begin
                    fail("load written more than once");
                end
                load_open = 1'b0;
                load_done_seen = 1'b0;
                next_load_request = 1'b0;
            end else if (cycle > load_raised + 4) begin
                fail("load not done");
                load_open = 1'b0;
                next_load_request = 1'b0;
            end
        end else if (next_load_request == 1'b0 && load_request == 1'b0 && $urandom_range(99) < load_percent) begin
            load_open = 1'b1;
            load_raised = cycle + 1;
            load_writes = 0;
            total_loads = total_loads + 1;
            next_load_request = 1'b1;
            next_load_address = 8'($urandom_range(pattern_length > 8160 ? 255 : (pattern_length - 1) >> 5));
            next_load_data = {$urandom, $urandom};
            // aim some loads at the word that the next group reads
            if (sym_credit && live && $urandom_range(1) == 1) begin
                if (expected_read(next_offset, groups_issued) >= 0) begin
                    next_load_address = 8'(expected_read(next_offset, groups_issued));
                end
            end
        end
    endtask

    task automatic idle_cycles(input int count);
        for (int i = 0; i < count; i++) begin
            tick();
        end
    endtask

    task automatic fill_memory();
        for (int i = 0; i < 256; i++) begin
            memory[i] = {$urandom, $urandom};
        end
    endtask

    // Start a lane and take "groups" groups at the current credit rate.
    task automatic play(input int groups);
        length = pattern_length[13:0];
        next_start = 1'b1;
        tick();
        tick();
        while (groups_credited < groups) begin
            if ($urandom_range(99) < credit_percent && cycle + 1 >= live_from) begin
                next_credit = 1'b1;
                groups_credited = groups_credited + 1;
            end
            tick();
        end
        idle_cycles(6);
        if (groups_received != groups) begin
            fail($sformatf("%0d groups received of %0d", groups_received, groups));
        end
    endtask

    task automatic stop_lane();
        next_stop = 1'b1;
        tick();
        // credits after a stop are ignored
        for (int i = 0; i < 6; i++) begin
            next_credit = 1'b1;
            tick();
        end
        idle_cycles(4);
        if (playing) begin
            fail("still playing after stop");
        end
    endtask

    // A start in mid-stream drops the groups in flight and the credits up to two
    // cycles after the start command, which the tile gives for the old stream.
    task automatic restart_in_flight();
        for (int i = 0; i < 3; i++) begin
            next_credit = 1'b1;
            tick();
        end
        next_credit = 1'b1;
        next_start = 1'b1;
        tick();
        for (int i = 0; i < 3; i++) begin
            next_credit = 1'b1;
            tick();
        end
        for (int i = 0; i < 40; i++) begin
            next_credit = 1'b1;
            groups_credited = groups_credited + 1;
            tick();
        end
        idle_cycles(6);
        if (groups_received != 40) begin
            fail($sformatf("after restart %0d groups received of 40", groups_received));
        end
    endtask

    // A load to word 0 while playing takes effect at the next start.
    task automatic load_word_zero();
        logic [63:0] word = {$urandom, $urandom};
        load_percent = 0;
        while (load_open || load_request) begin
            next_credit = 1'b1;
            groups_credited = groups_credited + 1;
            tick();
        end
        next_load_request = 1'b1;
        next_load_address = 8'd0;
        next_load_data = word;
        load_open = 1'b1;
        load_raised = cycle + 1;
        load_writes = 0;
        for (int i = 0; i < 12; i++) begin
            next_credit = 1'b1;
            groups_credited = groups_credited + 1;
            tick();
        end
        if (memory[0] !== word) begin
            fail("word 0 not loaded");
        end
    endtask

    // TESTS
    int lengths [9] = '{4, 5, 31, 32, 33, 65, 8161, 8191, 8192};
    int sweep_passes = 0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            expect_group[i] = 1'b0;
            expect_command[i] = 1'b0;
        end
        fill_memory();
        for (int i = 0; i < 256; i++) begin
            snapshot[i] = memory[i];
        end
        idle_cycles(3);
        rst_n = 1'b1;
        idle_cycles(3);
        if (playing || sym_valid || sym_sync) begin
            fail("not idle after reset");
        end

        if ($value$plusargs("sweep=%d", sweep_passes)) begin
            // every length, one credit per cycle
            for (int l = 4; l <= 8192; l++) begin
                pattern_length = l;
                credit_percent = 100;
                load_percent = 0;
                play(sweep_passes * ((l + 3) / 4));
                stop_lane();
            end
        end else begin
            foreach (lengths[n]) begin
                pattern_length = lengths[n];
                fill_memory();

                // one credit per cycle, four passes
                credit_percent = 100;
                load_percent = 0;
                play(pattern_length);
                stop_lane();

                // sparse credits with loads, four passes
                credit_percent = 30;
                load_percent = 20;
                play(pattern_length);
                stop_lane();

                // dense credits with loads meeting reads
                credit_percent = 100;
                load_percent = 40;
                play(pattern_length);
                load_word_zero();
                restart_in_flight();
                stop_lane();
                $display("length %0d: %0d groups checked, %0d reads, %0d loads, %0d met a read (%0d at its address)",
                         pattern_length, total_groups, total_reads, total_loads, total_collisions, total_same_address);
                total_groups = 0;
                total_reads = 0;
                total_loads = 0;
                total_collisions = 0;
                total_same_address = 0;
            end
        end

        if (errors == 0) begin
            $display("PASS ppg_sequencer");
        end else begin
            $fatal(1, "FAIL ppg_sequencer: %0d errors", errors);
        end
        $finish;
    end

endmodule
