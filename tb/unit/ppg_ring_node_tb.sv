// Unit testbench of the tile's ring node on two asynchronous clocks.
`timescale 1ps / 1ps

module ppg_ring_node_tb;

    parameter int ORDER = 2;

    function automatic int plusarg(input string name, input int fallback);
        int value;
        if ($value$plusargs({name, "=%d"}, value))
            return value;
        return fallback;
    endfunction

    int CLK_PS = plusarg("clk_ps", 1000);
    int RING_PS = plusarg("ring_ps", 10000);
    int SEED = plusarg("seed", 1);
    int SOAK_FRAMES = plusarg("frames", 400);

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_PS / 2) clk = ~clk;

    initial begin
        #(RING_PS * 3 / 7);
        forever #(RING_PS / 2) ring_clk = ~ring_clk;
    end

    // DEVICE UNDER TEST
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_in_valid = 1'b0;
    logic        ring_in_frame = 1'b0;
    wire  [7:0]  ring_out_data;
    wire         ring_out_valid;
    wire         ring_out_frame;
    wire         cfg_prbs;
    wire  [2:0]  cfg_prbs_order;
    wire  [26:0] cfg_step;
    wire  [31:0] cfg_levels;
    wire  [3:0]  cfg_jitter_enable;
    wire  [23:0] cfg_sj_frequency;
    wire  [15:0] cfg_sj_amplitude;
    wire  [15:0] cfg_rj_amplitude;
    wire  [15:0] cfg_buj_amplitude;
    wire  [2:0]  cfg_buj_filter;
    wire  [15:0] cfg_ssc_rate;
    wire  [11:0] cfg_ssc_depth;
    wire  [30:0] cfg_prbs_seed;
    logic [18:0] stat = 19'd0;      // clamp, overrun, running, slip count

    ppg_ring_node #(
        .ORDER (ORDER)
    ) dut (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_in_frame     (ring_in_frame),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_frame    (ring_out_frame),
        .cfg_prbs          (cfg_prbs),
        .cfg_prbs_order    (cfg_prbs_order),
        .cfg_step          (cfg_step),
        .cfg_levels        (cfg_levels),
        .cfg_jitter_enable (cfg_jitter_enable),
        .cfg_sj_frequency  (cfg_sj_frequency),
        .cfg_sj_amplitude  (cfg_sj_amplitude),
        .cfg_rj_amplitude  (cfg_rj_amplitude),
        .cfg_buj_amplitude (cfg_buj_amplitude),
        .cfg_buj_filter    (cfg_buj_filter),
        .cfg_ssc_rate      (cfg_ssc_rate),
        .cfg_ssc_depth     (cfg_ssc_depth),
        .cfg_prbs_seed     (cfg_prbs_seed),
        .stat_slip_count   (stat[15:0]),
        .stat_running      (stat[16]),
        .stat_overrun      (stat[17]),
        .stat_clamp        (stat[18])
    );

    `include "ppg_ring_bench.svh"

    // REGISTER MODEL
    localparam logic [200:0] RESET_VECTOR = {31'h7FFFFFFF, 12'h000, 16'h0000, 3'd4, 16'h0000, 16'h0000,
                                             16'h0000, 24'h000000, 4'h0, 32'h6020E0A0, 27'h4000000,
                                             3'd0, 1'b0};
    localparam logic [26:0] STEP_LOW = (ORDER == 5) ? 27'h0A00000 : 27'h0800000;
    localparam logic [26:0] STEP_HIGH = 27'h4000000;

    wire [200:0] core_vector = {cfg_prbs_seed, cfg_ssc_depth, cfg_ssc_rate, cfg_buj_filter,
                                cfg_buj_amplitude, cfg_rj_amplitude, cfg_sj_amplitude,
                                cfg_sj_frequency, cfg_jitter_enable, cfg_levels, cfg_step,
                                cfg_prbs_order, cfg_prbs};

    logic [200:0] model = RESET_VECTOR;
    logic [200:0] candidate = RESET_VECTOR;
    logic [200:0] before_ring_reset = RESET_VECTOR;
    time          before_ring_reset_until = 0;
    int           refused_busy = 0;

    function automatic logic [31:0] model_value(input logic [200:0] v, input logic [7:0] a);
        case (a)
            8'h00: return {25'd0, v[3:1], 3'd0, v[0]};
            8'h01: return {5'd0, v[30:4]};
            8'h02: return v[62:31];
            8'h03: return {28'd0, v[66:63]};
            8'h04: return {8'd0, v[90:67]};
            8'h05: return {16'd0, v[106:91]};
            8'h06: return {16'd0, v[122:107]};
            8'h07: return {16'd0, v[138:123]};
            8'h08: return {29'd0, v[141:139]};
            8'h09: return {16'd0, v[157:142]};
            8'h0A: return {20'd0, v[169:158]};
            8'h0B: return {1'b0, v[200:170]};
            8'h1F: return 32'(ORDER);
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [200:0] model_write(input logic [200:0] v, input logic [7:0] a,
                                                 input logic [31:0] d);
        case (a)
            8'h00: begin
                v[0] = d[0];
                v[3:1] = d[6:4];
            end
            8'h01: v[30:4] = d[26:0];
            8'h02: v[62:31] = d;
            8'h03: v[66:63] = d[3:0];
            8'h04: v[90:67] = d[23:0];
            8'h05: v[106:91] = d[15:0];
            8'h06: v[122:107] = d[15:0];
            8'h07: v[138:123] = d[15:0];
            8'h08: v[141:139] = d[2:0];
            8'h09: v[157:142] = d[15:0];
            8'h0A: v[169:158] = d[11:0];
            8'h0B: v[200:170] = d[30:0];
            default: ;
        endcase
        return v;
    endfunction

    function automatic bit core_address(input logic [7:0] a);
        return a <= 8'h0B;
    endfunction

    function automatic bit status_address(input logic [7:0] a);
        return a == 8'h10 || a == 8'h11;
    endfunction

    function automatic bit value_ok(input logic [7:0] a, input logic [31:0] d);
        if (a == 8'h01)
            return d[26:0] >= STEP_LOW && d[26:0] <= STEP_HIGH;
        if (a == 8'h08)
            return d[2:0] != 3'd0;
        return 1'b1;
    endfunction

    // A value that the register takes, or one just outside its range
    function automatic logic [31:0] random_value(input logic [7:0] a, input bit in_range);
        logic [31:0] d;
        d = $urandom;
        if (a == 8'h01) begin
            if (in_range)
                d[26:0] = STEP_LOW + 27'($urandom_range(STEP_HIGH - STEP_LOW, 0));
            else if ($urandom_range(1, 0) == 0)
                d[26:0] = STEP_LOW - 27'($urandom_range(1000, 1));
            else
                d[26:0] = STEP_HIGH + 27'($urandom_range(1000, 1));
        end
        if (a == 8'h08) begin
            if (in_range && d[2:0] == 3'd0)
                d[2:0] = 3'd5;
            if (!in_range)
                d[2:0] = 3'd0;
        end
        return d;
    endfunction

    // STATUS SOURCE AND HISTORY
    time         stat_times [$];
    logic [18:0] stat_values [$];

    initial begin
        stat_times.push_back(0);
        stat_values.push_back(19'd0);
        forever begin
            repeat ($urandom_range(200, 20)) @(negedge clk);
            if (rst_n)
                stat = 19'($urandom);
            else
                stat = 19'd0;
            stat_times.push_back($time);
            stat_values.push_back(stat);
        end
    end

    // The snapshot must be a value that the status held in the last two round trips.
    function automatic bit stat_recent(input logic [18:0] value, input logic [18:0] mask, input time t);
        time window;
        window = 12 * CLK_T + 8 * RING_T;
        for (int i = stat_values.size() - 1; i >= 0; i--) begin
            time valid_until;
            valid_until = (i == stat_values.size() - 1) ? t : stat_times[i + 1];
            if (valid_until + window < t)
                break;
            if (stat_times[i] <= t && (stat_values[i] & mask) == (value & mask))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // CORE COPY MONITOR
    // Every new core copy must be a held value: the model, the write being
    // sent, the reset values, or the copy from before a ring reset.
    logic [200:0] last_core = 'x;

    always @(posedge clk) begin
        if (core_vector !== last_core && !$isunknown(core_vector)) begin
            check(core_vector === model || core_vector === candidate || core_vector === RESET_VECTOR ||
                  ($time < before_ring_reset_until && core_vector === before_ring_reset),
                  "core copy took a value that no held copy had");
        end
        last_core <= core_vector;
    end

    // ACCESSES
    task automatic access(input logic [3:0] hop, input bit read, input logic [7:0] address,
                          input logic [31:0] data, input int gap_most, output logic [2:0] outcome);
        logic [7:0] out_bytes [7];
        logic [7:0] status_in;
        time        first_data;
        time        last_data;
        logic [2:0] allowed;
        bit         exists;
        logic [31:0] returned;
        status_in = {5'($urandom), 3'b000};
        if (hop != 4'd0)
            status_in = 8'($urandom);
        if (!read && hop == 4'd0)
            candidate = model_write(model, address, data);
        send_frame(hop, read, address, data, status_in, gap_most, 1'b0, out_bytes, first_data, last_data);
        exists = read ? (core_address(address) || status_address(address) || address == 8'h1F)
                      : core_address(address);
        allowed = allowed_outcome(exists, read ? (address != 8'h1F) : 1'b1, read ? 1'b1 : value_ok(address, data),
                                  !read, read ? first_data : last_data);
        check_frame(hop, read, address, data, status_in, out_bytes, allowed, status_address(address),
                    model_value(model, address), outcome);
        returned = {out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2]};
        if (hop == 4'd0 && read && outcome == 3'b001 && address == 8'h10)
            check(returned[31:16] == 16'd0 && stat_recent({3'd0, returned[15:0]}, 19'h0FFFF, first_data),
                  $sformatf("SLIP_COUNT read %08h is no recent status", returned));
        if (hop == 4'd0 && read && outcome == 3'b001 && address == 8'h11)
            check(returned[31:3] == 29'd0 && stat_recent({returned[2:0], 16'd0}, 19'h70000, first_data),
                  $sformatf("STATUS read %08h is no recent status", returned));
        if (hop == 4'd0 && !read && outcome == 3'b001) begin
            model = candidate;
            note_accept(last_data);
        end
        if (hop == 4'd0 && !read && outcome == 3'b010 && value_ok(address, data) &&
            busy_state(last_data) == SURE_BUSY && ready_state(last_data) == READY)
            refused_busy++;
        candidate = model;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input logic [2:0] expected);
        logic [2:0] outcome;
        while (expected == 3'b001 && busy_state($time + 5 * RING_T) != SURE_FREE)
            @(posedge ring_clk);
        access(4'd0, 1'b0, address, data, 2, outcome);
        check(outcome == expected, $sformatf("write %02h = %08h gave %03b, expected %03b",
                                             address, data, outcome, expected));
    endtask

    task automatic read_register(input logic [7:0] address, input logic [2:0] expected);
        logic [2:0] outcome;
        access(4'd0, 1'b1, address, 32'($urandom), 2, outcome);
        check(outcome == expected, $sformatf("read %02h gave %03b, expected %03b", address, outcome, expected));
    endtask

    task automatic wait_ready();
        while (ready_state($time) != READY || busy_state($time) != SURE_FREE)
            @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
    endtask

    // Core copies and every readback must agree with the model.
    task automatic compare_all();
        wait_ready();
        check(core_vector === model, $sformatf("core copies %h differ from the held model %h", core_vector, model));
        for (int a = 0; a <= 8'h0B; a++)
            read_register(8'(a), 3'b001);
        read_register(8'h10, 3'b001);
        read_register(8'h11, 3'b001);
        read_register(8'h1F, 3'b001);
    endtask

    // Sends byte 0 in the ring cycle that ends a reset.
    event ring_release_driven;
    event core_release_seen;

    task automatic ring_reset_with_access(input int cycles, input logic [7:0] address, input bit read);
        logic [2:0] outcome;
        fork
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                @(posedge ring_clk);
                ring_reset_assert = $time;
                ring_reset_active = 1;
                before_ring_reset = model;
                before_ring_reset_until = $time + READY_BOUND;
                model = RESET_VECTOR;
                candidate = RESET_VECTOR;
                repeat (cycles - 1) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_reset_release = $time + RING_T / 2;
                ring_reset_active = 0;
                ->ring_release_driven;
            end
            begin
                @(ring_release_driven);
                access(4'd0, read, address, random_value(address, 1'b1), 0, outcome);
                if (read)
                    check(outcome == (address == 8'h1F ? 3'b001 : (core_address(address) || status_address(address)) ? 3'b010 : 3'b100),
                          $sformatf("read of %02h in the first ring cycle after the ring reset gave %03b", address, outcome));
            end
        join
    endtask

    task automatic core_reset_with_access(input int cycles, input logic [7:0] address, input bit read);
        logic [2:0] outcome;
        fork
            core_reset_pulse(cycles);
            begin
                @(negedge rst_n);
                @(posedge rst_n);
                @(negedge ring_clk);
                access(4'd0, read, address, random_value(address, 1'b1), 0, outcome);
                if (read)
                    check(outcome == (address == 8'h1F ? 3'b001 : (core_address(address) || status_address(address)) ? 3'b010 : 3'b100),
                          $sformatf("read of %02h in the first ring cycle after the core reset gave %03b", address, outcome));
            end
        join
    endtask

    // TEST SEQUENCE
    initial begin
        logic [2:0] outcome;
        void'($urandom(SEED));
        $display("node testbench: clk %0d ps, ring_clk %0d ps, ORDER %0d, seed %0d", CLK_PS, RING_PS, ORDER, SEED);

        // power-up with both resets
        fork
            core_reset_pulse(37);
            begin
                repeat (3) @(posedge ring_clk);
                ring_reset_with_access(6, 8'h01, 1'b0);
            end
        join
        compare_all();

        // every register, written and read back
        for (int round = 0; round < 3; round++) begin
            for (int a = 0; a <= 8'h0B; a++)
                write_register(8'(a), random_value(8'(a), 1'b1), 3'b001);
            compare_all();
        end

        // range checks at the limits
        write_register(8'h01, {5'd0, STEP_LOW - 27'd1}, 3'b010);
        write_register(8'h01, {5'd0, STEP_LOW}, 3'b001);
        write_register(8'h01, {5'd0, STEP_HIGH + 27'd1}, 3'b010);
        write_register(8'h01, {5'd0, STEP_HIGH}, 3'b001);
        write_register(8'h01, {5'h1F, 27'h0800000 - 27'd1}, 3'b010);
        write_register(8'h01, {5'h1F, 27'h0A00000}, 3'b001);
        write_register(8'h01, {5'h00, 27'h09FFFFF}, (ORDER == 5) ? 3'b010 : 3'b001);
        write_register(8'h01, 32'h07FFFFFF, 3'b010);
        write_register(8'h08, 32'h0000_0000, 3'b010);
        write_register(8'h08, 32'hFFFF_FFF8, 3'b010);
        write_register(8'h08, 32'h0000_0001, 3'b001);
        write_register(8'h08, 32'hFFFF_FFFF, 3'b001);
        compare_all();

        // registers that take no write, and addresses that hold none
        write_register(8'h10, 32'h1234, 3'b100);
        write_register(8'h11, 32'h7, 3'b100);
        write_register(8'h1F, 32'h5, 3'b100);
        write_register(8'h0C, 32'h5, 3'b100);
        write_register(8'hFF, 32'h5, 3'b100);
        read_register(8'h0F, 3'b100);
        read_register(8'h20, 3'b100);
        read_register(8'h1E, 3'b100);

        // frames for other nodes pass on untouched
        for (int i = 0; i < 40; i++)
            access(4'($urandom_range(15, 1)), 1'($urandom), 8'($urandom_range(12, 0)), $urandom, 3, outcome);
        compare_all();

        // back-to-back writes, refused while the first is unacknowledged
        for (int i = 0; i < 20; i++)
            access(4'd0, 1'b0, 8'($urandom_range(11, 0)), random_value(8'($urandom_range(11, 0)), 1'b1), 0, outcome);
        compare_all();

        // core reset alone during a core transfer, then an access in its first ring cycle
        for (int i = 0; i < 6; i++) begin
            logic [7:0] address;
            address = 8'($urandom_range(11, 0));
            wait_ready();
            fork
                access(4'd0, 1'b0, address, random_value(address, 1'b1), 0, outcome);
                begin
                    @(last_data_taken);
                    repeat (i) @(posedge clk);
                    core_reset_with_access(30 + 50 * i, (i % 2 == 0) ? 8'($urandom_range(11, 0)) : 8'h1F,
                                           i % 3 != 2);
                end
            join
            compare_all();
        end

        // core reset alone while frames pass
        fork
            begin
                repeat (9) @(posedge ring_clk);
                core_reset_pulse(200);
            end
            for (int i = 0; i < 8; i++)
                access(4'($urandom_range(1, 0)), 1'($urandom), 8'($urandom_range(12, 0)), $urandom, 1, outcome);
        join
        compare_all();

        // ring reset alone during a core transfer: the core keeps its copies until the reload
        for (int i = 0; i < 4; i++) begin
            logic [7:0] address;
            logic [200:0] earlier;
            address = 8'($urandom_range(11, 0));
            earlier = model;
            write_register(address, random_value(address, 1'b1), 3'b001);
            fork
                ring_reset_with_access(3 + i, (i % 2 == 0) ? 8'($urandom_range(11, 0)) : 8'h1F, i == 1);
                begin
                    repeat (3) @(posedge ring_clk);
                    @(negedge ring_clk);
                    check(core_vector === earlier || core_vector === before_ring_reset,
                          $sformatf("core copies changed during a ring reset alone: %h, earlier %h, held %h", core_vector, earlier, before_ring_reset));
                end
            join
            compare_all();
            check(model == RESET_VECTOR, "model not at reset values");
            for (int a = 0; a <= 8'h0B; a++)
                write_register(8'(a), random_value(8'(a), 1'b1), 3'b001);
        end

        // ring reset alone in the cycle after byte 5: the write is held, its frame is lost
        for (int i = 0; i < 3; i++) begin
            logic [7:0]   out_bytes [7];
            time          first_data;
            time          last_data;
            logic [7:0]   address;
            logic [31:0]  value;
            logic [200:0] earlier;
            address = 8'($urandom_range(11, 0));
            value = random_value(address, 1'b1);
            wait_ready();
            earlier = model;
            candidate = model_write(model, address, value);
            fork
                send_frame(4'd0, 1'b0, address, value, 8'h00, 0, 1'b1, out_bytes, first_data, last_data);
                begin
                    @(last_data_taken);
                    model = candidate;
                    fork
                        ring_reset_with_access(2 + i, 8'($urandom_range(11, 0)), i != 1);
                        begin
                            repeat (2) @(posedge ring_clk);
                            @(negedge ring_clk);
                            check(core_vector === earlier || core_vector === before_ring_reset,
                                  "core copies changed during a ring reset alone");
                        end
                    join
                end
            join
            compare_all();
        end

        // ring reset in the middle of a frame: the frame is lost and nothing changes
        begin
            logic [7:0] out_bytes [7];
            time first_data;
            time last_data;
            fork
                send_frame(4'd0, 1'b0, 8'h02, 32'hDEADBEEF, 8'h00, 0, 1'b1, out_bytes, first_data, last_data);
                begin
                    repeat (3) @(posedge ring_clk);
                    @(negedge ring_clk);
                    ring_rst_n = 1'b0;
                    @(posedge ring_clk);
                    ring_reset_assert = $time;
                    ring_reset_active = 1;
                    before_ring_reset = model;
                    before_ring_reset_until = $time + READY_BOUND;
                    model = RESET_VECTOR;
                    candidate = RESET_VECTOR;
                    repeat (4) @(posedge ring_clk);
                    @(negedge ring_clk);
                    ring_rst_n = 1'b1;
                    @(posedge ring_clk);
                    ring_reset_release = $time;
                    ring_reset_active = 0;
                end
            join
            compare_all();
        end

        // random traffic with core resets at random moments and ring resets between frames
        for (int i = 0; i < SOAK_FRAMES; i++) begin
            logic [7:0] address;
            int choice;
            choice = $urandom_range(99, 0);
            address = 8'($urandom_range(13, 0));
            if (address == 8'h0C)
                address = 8'h10;
            if (address == 8'h0D)
                address = 8'h11;
            if (choice < 3) begin
                fork
                    core_reset_pulse($urandom_range(300, 1));
                    access(4'd0, 1'($urandom), address, random_value(address, $urandom_range(9, 0) != 0), 2, outcome);
                join
            end else if (choice < 5) begin
                ring_reset_with_access($urandom_range(4, 1), address, 1'($urandom));
            end else begin
                access(4'($urandom_range(3, 0) == 0 ? $urandom_range(15, 1) : 0), 1'($urandom), address,
                       random_value(address, $urandom_range(9, 0) != 0), $urandom_range(2, 0), outcome);
            end
        end
        compare_all();

        if (CLK_PS >= 15000)
            check(refused_busy > 0, "no write was refused as busy, so that case went untested");

        $display("node testbench: %0d checks, %0d errors, %0d busy refusals", checks, errors, refused_busy);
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
