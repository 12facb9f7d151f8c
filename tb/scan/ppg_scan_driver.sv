// Tester side of the scan protocol: load, capture and unload through every chain.
`timescale 1ns/1ps

module ppg_scan_driver (
    output logic       clk,
    output logic       ring_clk,
    output logic [3:0] scan_clk,
    output logic       scan_mode,
    output logic       scan_en,
    output logic [7:0] scan_in,
    input  wire  [7:0] scan_out
);

    localparam realtime PERIOD = 10.0;
    localparam realtime PHASE_STEP = 2.5;
    localparam realtime STROBE = 0.5;     // sample ahead of the phase's rising edge
    localparam int MARGIN = 32;           // random bits beyond the longest chain

    // CHAIN DESCRIPTION

    int          length [8];
    int          inversions [8];
    bit          inverts [8];
    int          longest;
    int unsigned seed;
    int unsigned phase_state [4];
    bit          unparked;
    bit          ring_running;

    // Per chain: bits on scan_in and scan_out, one per shift cycle
    logic        loaded [8][$];
    logic        seen [8][$];
    logic        reference [8][$];        // captured bits of the first pass
    logic        before_capture [8][$];   // the same bits had no capture happened
    int          errors [8];
    int          unknown_captured [8];
    int          changed_captured [8];

    initial begin
        clk = 1'b0;
        ring_clk = 1'b0;
        scan_clk = 4'b0000;
        scan_mode = 1'b1;
        scan_en = 1'b0;
        scan_in = 8'h00;
    end

    task automatic read_chains();
        string path;
        int    file;
        int    chain;
        int    chain_length;
        int    chain_inversions;
        int    fields;
        int    count;
        bit    [7:0] listed;
        string line;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        count = 0;
        listed = 8'h00;
        longest = 0;
        while ($fgets(line, file)) begin
            if (line.len() <= 1 || line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "chain %d length %d inversions %d", chain, chain_length, chain_inversions);
            if (fields != 3 || chain < 0 || chain > 7 || chain_length < 1) begin
                $fatal(1, "%s: unparsed line: %s", path, line);
            end
            if (listed[chain]) begin
                $fatal(1, "%s: chain %0d listed twice", path, chain);
            end
            listed[chain] = 1'b1;
            length[chain] = chain_length;
            inversions[chain] = chain_inversions;
            inverts[chain] = chain_inversions % 2;
            if (chain_length > longest) begin
                longest = chain_length;
            end
            count++;
        end
        $fclose(file);
        if (count != 8) begin
            $fatal(1, "%s: %0d chains, 8 expected", path, count);
        end
    endtask

    // PROTOCOL STEPS

    // All four shift clocks, clk and ring_clk low for a shift period
    task automatic park();
        scan_clk = 4'b0000;
        clk = 1'b0;
        ring_clk = 1'b0;
        #(PERIOD);
    endtask

    task automatic set_scan_enable(bit value);
        park();
        scan_en = value;
        park();
    endtask

    // A scan_en change between 5.0 and 7.5 ns of a running shift
    // period, where scan_clk1 and scan_clk2 are both high
    task automatic set_scan_enable_unparked(bit value);
        park();
        scan_clk[1] = 1'b1;
        #(PHASE_STEP);
        scan_clk[2] = 1'b1;
        #(1.0);
        scan_en = value;
        #(1.5);
        scan_clk[1] = 1'b0;
        #(PHASE_STEP);
        scan_clk[2] = 1'b0;
        park();
    endtask

    // A scan_en fall at 2.5 ns into the second of three ring_clk periods,
    // with the shift clocks and clk parked
    task automatic clear_scan_enable_ring_running();
        park();
        for (int cycle = 0; cycle < 3; cycle++) begin
            ring_clk = 1'b1;
            if (cycle == 1) begin
                #(PHASE_STEP);
                scan_en = 1'b0;
                #(PERIOD / 2 - PHASE_STEP);
            end else begin
                #(PERIOD / 2);
            end
            ring_clk = 1'b0;
            #(PERIOD / 2);
        end
        park();
    endtask

    // Capture pulses of the clock controller, one on each clock
    task automatic capture();
        clk = 1'b1;
        #(0.5);
        clk = 1'b0;
        #(PERIOD / 2);
        ring_clk = 1'b1;
        #(PERIOD / 2);
        ring_clk = 1'b0;
        #(PERIOD);
    endtask

    // Random bits of one phase (xorshift), repeatable from the seed
    function automatic bit next_bit(int phase);
        int unsigned state = phase_state[phase];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        phase_state[phase] = state;
        return state[31];
    endfunction

    function automatic void seed_phases();
        for (int phase = 0; phase < 4; phase++) begin
            phase_state[phase] = seed * 32'h9E37_79B9 + phase + 1;
        end
    endfunction

    // One shift phase for a number of cycles. The chain's input changes at
    // the falling edge and the output is sampled just before the rising one,
    // so sample j shows chain position length-j before the first edge.
    task automatic shift_phase(int phase, int cycles);
        int first;
        int second;
        first = 2 * phase;
        second = first + 1;
        #(PHASE_STEP * phase);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in[first] = next_bit(phase);
            scan_in[second] = next_bit(phase);
            loaded[first].push_back(scan_in[first]);
            loaded[second].push_back(scan_in[second]);
            #(PERIOD / 2 - STROBE);
            seen[first].push_back(scan_out[first]);
            seen[second].push_back(scan_out[second]);
            #(STROBE);
            scan_clk[phase] = 1'b1;
            #(PERIOD / 2);
            scan_clk[phase] = 1'b0;
        end
    endtask

    task automatic shift(int cycles);
        for (int chain = 0; chain < 8; chain++) begin
            loaded[chain].delete();
            seen[chain].delete();
        end
        fork
            shift_phase(0, cycles);
            shift_phase(1, cycles);
            shift_phase(2, cycles);
            shift_phase(3, cycles);
        join
    endtask

    // Bits shifted in come out after exactly the chain's length, inverted
    // when the chain has an odd number of inversions
    function automatic int check_flush(int chain, string step);
        int bad = 0;
        for (int cycle = length[chain]; cycle < seen[chain].size(); cycle++) begin
            if (seen[chain][cycle] !== (loaded[chain][cycle - length[chain]] ^ inverts[chain])) begin
                if (bad < 3) begin
                    $display("chain %0d %s: bit %0d out as %b, %b expected", chain, step,
                        cycle - length[chain], seen[chain][cycle], loaded[chain][cycle - length[chain]] ^ inverts[chain]);
                end
                bad++;
            end
        end
        return bad;
    endfunction

    // One load, capture and unload; the first pass keeps its captured bits
    task automatic pass(bit first, bit parked_rise, bit parked_fall);
        set_scan_enable(1'b1);
        shift(longest + MARGIN);
        for (int chain = 0; chain < 8; chain++) begin
            errors[chain] += check_flush(chain, first ? "load" : "reload");
            before_capture[chain].delete();
            for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
                before_capture[chain].push_back(
                    loaded[chain][loaded[chain].size() - length[chain] + bit_index] ^ inverts[chain]);
            end
        end

        if (parked_fall) begin
            set_scan_enable(1'b0);
        end else begin
            clear_scan_enable_ring_running();
        end
        capture();
        if (parked_rise) begin
            set_scan_enable(1'b1);
        end else begin
            set_scan_enable_unparked(1'b1);
        end

        shift(longest + MARGIN);
        for (int chain = 0; chain < 8; chain++) begin
            errors[chain] += check_flush(chain, first ? "unload" : "second unload");
            if (first) begin
                reference[chain] = seen[chain][0:length[chain] - 1];
                for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
                    if ($isunknown(reference[chain][bit_index])) begin
                        unknown_captured[chain]++;
                    end
                    if (reference[chain][bit_index] !== before_capture[chain][bit_index]) begin
                        changed_captured[chain]++;
                    end
                end
            end else begin
                int differ = 0;
                for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
                    if (seen[chain][bit_index] !== reference[chain][bit_index]) begin
                        differ++;
                    end
                end
                if (differ) begin
                    $display("chain %0d: second capture differs from the first in %0d of %0d bits",
                        chain, differ, length[chain]);
                end
                errors[chain] += differ;
            end
        end
    endtask

    // RUN

    initial begin
        automatic int passed = 0;
        automatic int failed = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        unparked = $test$plusargs("unparked");
        ring_running = $test$plusargs("ring_running");
        read_chains();
        for (int chain = 0; chain < 8; chain++) begin
            errors[chain] = 0;
            unknown_captured[chain] = 0;
            changed_captured[chain] = 0;
        end

        // The second pass loads the first pass's data again, so both
        // captures start from the same state
        seed_phases();
        pass(1'b1, 1'b1, 1'b1);
        seed_phases();
        pass(1'b0, !unparked, !ring_running);

        for (int chain = 0; chain < 8; chain++) begin
            $display("chain %0d phase %0d length %0d inversions %0d: %s (%0d bad bits; capture changed %0d, %0d unknown)",
                chain, chain / 2, length[chain], inversions[chain], errors[chain] ? "FAIL" : "PASS",
                errors[chain], changed_captured[chain], unknown_captured[chain]);
            if (errors[chain]) begin
                failed++;
            end else begin
                passed++;
            end
        end
        // A capture that changes no register means the pulse never arrived
        if (changed_captured.sum() == 0) begin
            $display("capture changed no register");
            failed++;
        end
        if (failed) begin
            automatic string names = "";
            for (int chain = 0; chain < 8; chain++) begin
                if (errors[chain]) begin
                    names = {names, $sformatf(" %0d", chain)};
                end
            end
            $display("failed chains:%s", names);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed) begin
            $error("scan: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
