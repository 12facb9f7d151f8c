// Unit testbench of the top's ring node on two asynchronous clocks.
`timescale 1ps / 1ps

module ppg_top_regs_tb;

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
        #(RING_PS * 5 / 11);
        forever #(RING_PS / 2) ring_clk = ~ring_clk;
    end

    // DEVICE UNDER TEST
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_frame = 1'b0;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;
    wire          ring_out_frame;
    wire          core_ready_ring;
    wire          start_pulse;
    wire          stop_pulse;
    wire  [7:0]   lane_enable;
    wire  [111:0] lane_length;
    wire          load_valid;
    wire  [2:0]   load_lane;
    wire  [7:0]   load_address;
    wire  [63:0]  load_data;
    logic         load_done = 1'b0;
    logic [7:0]   lane_playing = 8'd0;

    ppg_top_regs dut (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_frame  (ring_out_frame),
        .core_ready_ring (core_ready_ring),
        .start_pulse     (start_pulse),
        .stop_pulse      (stop_pulse),
        .lane_enable     (lane_enable),
        .lane_length     (lane_length),
        .load_valid      (load_valid),
        .load_lane       (load_lane),
        .load_address    (load_address),
        .load_data       (load_data),
        .load_done       (load_done),
        .lane_playing    (lane_playing)
    );

    `include "ppg_ring_bench.svh"

    // REGISTER MODEL
    localparam logic [119:0] RESET_VECTOR = {{8{14'd8192}}, 8'hFF};

    wire [119:0] core_vector = {lane_length, lane_enable};

    logic [119:0] model = RESET_VECTOR;
    logic [119:0] candidate = RESET_VECTOR;
    logic [119:0] before_ring_reset = RESET_VECTOR;
    time          before_ring_reset_until = 0;
    logic [31:0]  model_data_low = 32'd0;
    logic [31:0]  model_data_high = 32'd0;

    function automatic bit length_address(input logic [7:0] a);
        return a >= 8'h10 && a <= 8'h17;
    endfunction

    function automatic bit core_address(input logic [7:0] a);
        return a == 8'h00 || a == 8'h01 || a == 8'h06 || length_address(a);
    endfunction

    function automatic bit data_address(input logic [7:0] a);
        return a == 8'h04 || a == 8'h05;
    endfunction

    function automatic logic [31:0] model_value(input logic [7:0] a);
        if (length_address(a))
            return {18'd0, model[8 + 14 * (a - 8'h10) +: 14]};
        case (a)
            8'h01: return {24'd0, model[7:0]};
            8'h04: return model_data_low;
            8'h05: return model_data_high;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [119:0] model_write(input logic [119:0] v, input logic [7:0] a,
                                                 input logic [31:0] d);
        if (length_address(a))
            v[8 + 14 * (a - 8'h10) +: 14] = d[13:0];
        if (a == 8'h01)
            v[7:0] = d[7:0];
        return v;
    endfunction

    function automatic bit value_ok(input logic [7:0] a, input logic [31:0] d);
        if (length_address(a))
            return d[13:0] >= 14'd4 && d[13:0] <= 14'd8192;
        return 1'b1;
    endfunction

    function automatic logic [31:0] random_value(input logic [7:0] a, input bit in_range);
        logic [31:0] d;
        d = $urandom;
        if (length_address(a)) begin
            if (in_range)
                d[13:0] = 14'($urandom_range(8192, 4));
            else if ($urandom_range(1, 0) == 0)
                d[13:0] = 14'($urandom_range(3, 0));
            else
                d[13:0] = 14'($urandom_range(16383, 8193));
        end
        if (a == 8'h00)
            d[1:0] = 2'($urandom_range(3, 0));
        return d;
    endfunction

    // STATUS SOURCE AND HISTORY
    time        playing_times [$];
    logic [7:0] playing_values [$];

    initial begin
        playing_times.push_back(0);
        playing_values.push_back(8'd0);
        forever begin
            repeat ($urandom_range(200, 20)) @(negedge clk);
            lane_playing = rst_n ? 8'($urandom) : 8'd0;
            playing_times.push_back($time);
            playing_values.push_back(lane_playing);
        end
    end

    function automatic bit playing_recent(input logic [7:0] value, input time t);
        time window;
        window = 12 * CLK_T + 8 * RING_T;
        for (int i = playing_values.size() - 1; i >= 0; i--) begin
            time valid_until;
            valid_until = (i == playing_values.size() - 1) ? t : playing_times[i + 1];
            if (valid_until + window < t)
                break;
            if (playing_times[i] <= t && playing_values[i] == value)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    int  loads_outstanding = 0;    // load commands sent and not yet done
    time load_ceiling = 0;         // a load may still be pending before this time

    // RESET HISTORY
    // A command accepted shortly before or during a core reset may be lost.
    function automatic bit may_be_lost(input time accepted);
        for (int i = 0; i < core_reset_asserts.size(); i++) begin
            time released;
            released = (i < core_reset_releases.size()) ? core_reset_releases[i] : 64'hFFFF_FFFF_FFFF;
            if (core_reset_asserts[i] <= accepted + 8 * CLK_T + 3 * RING_T && released >= accepted)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(negedge rst_n) begin
        busy_floor = $time;
        busy_ceiling = $time + 8 * CLK_T + 4 * RING_T;
        load_ceiling = $time + 8 * CLK_T + 4 * RING_T;
        loads_outstanding = 0;
    end

    // ONE-SHOT COUNTS
    int start_required = 0;
    int start_optional = 0;
    int stop_required = 0;
    int stop_optional = 0;
    int start_seen = 0;
    int stop_seen = 0;
    time start_accepts [$];
    time stop_accepts [$];

    int start_sending = 0;
    int stop_sending = 0;

    always @(posedge clk) begin
        if (start_pulse === 1'b1)
            start_seen++;
        if (stop_pulse === 1'b1)
            stop_seen++;
        check(!(start_pulse === 1'b1 && stop_pulse === 1'b1), "start and stop in one cycle");
        check(start_seen <= start_accepts.size() + start_sending && stop_seen <= stop_accepts.size() + stop_sending,
              "a start or stop pulse with no accepted command, so a command was replayed or invented");
    end

    function automatic void count_commands(output int required, output int possible, input time accepts [$]);
        required = 0;
        possible = accepts.size();
        foreach (accepts[i])
            if (!may_be_lost(accepts[i]))
                required++;
    endfunction

    // SEQUENCER MODEL
    // Takes each load after a random time and checks it against the commands
    // accepted on the ring, in order.
    typedef struct {
        logic [2:0]  lane;
        logic [7:0]  address;
        logic [63:0] data;
        time         accepted;
    } load_entry;

    load_entry loads_expected [$];
    int        loads_seen = 0;
    int        sequencer_delay_least = 0;
    int        sequencer_delay_most = 8;

    initial begin
        forever begin
            @(posedge clk);
            if (load_valid === 1'b1 && rst_n) begin
                logic [2:0]  lane;
                logic [7:0]  address;
                logic [63:0] data;
                int          delay;
                bit          matched;
                lane = load_lane;
                address = load_address;
                data = load_data;
                matched = 0;
                while (loads_expected.size() > 0 && !matched) begin
                    load_entry entry;
                    entry = loads_expected.pop_front();
                    if (entry.lane == lane && entry.address == address && entry.data == data)
                        matched = 1;
                    else
                        check(may_be_lost(entry.accepted), "an accepted load never reached the sequencer");
                end
                check(matched, $sformatf("load of lane %0d word %02h data %h matches no accepted command",
                                         lane, address, data));
                loads_seen++;
                delay = $urandom_range(sequencer_delay_most, sequencer_delay_least);
                for (int i = 0; i < delay && rst_n; i++) begin
                    @(posedge clk);
                    check(load_valid === 1'b1 || !rst_n, "load_valid fell before load_done");
                    check(load_lane === lane && load_address === address && load_data === data,
                          "load fields changed while load_valid was high");
                end
                @(negedge clk);
                load_done = rst_n;
                @(negedge clk);
                load_done = 1'b0;
                if (loads_outstanding > 0) begin
                    busy_floor = $time + RING_T;
                    busy_ceiling = $time + 6 * CLK_T + 3 * RING_T;
                    load_ceiling = busy_ceiling;
                    loads_outstanding--;
                end
                @(posedge clk);
                check(load_valid === 1'b0, "load_valid stayed high after load_done");
            end
        end
    end

    // CORE COPY MONITOR
    logic [119:0] last_core = 'x;

    always @(posedge clk) begin
        if (core_vector !== last_core && !$isunknown(core_vector)) begin
            check(core_vector === model || core_vector === candidate || core_vector === RESET_VECTOR ||
                  ($time < before_ring_reset_until && core_vector === before_ring_reset),
                  "core copy took a value that no held copy had");
        end
        last_core <= core_vector;
    end

    // LOAD PENDING KNOWLEDGE FOR THE LOAD_DATA REGISTERS
    function automatic logic [2:0] data_outcome(input time t);
        if (loads_outstanding > 0)
            return 3'b010;
        if (t <= load_ceiling || t < ring_reset_release + 8 * CLK_T + 4 * RING_T)
            return 3'b011;
        return 3'b001;
    endfunction

    int         loads_at_last_data = 0;
    logic [2:0] data_allowed_at_last_data = 3'b001;

    always @(last_data_taken) begin
        loads_at_last_data = loads_outstanding;
        data_allowed_at_last_data = data_outcome($time);
    end

    // ACCESSES
    int refused_busy = 0;
    int refused_pending = 0;

    task automatic access(input logic [3:0] hop, input bit read, input logic [7:0] address,
                          input logic [31:0] data, input int gap_most, output logic [2:0] outcome);
        logic [7:0]  out_bytes [7];
        logic [7:0]  status_in;
        time         first_data;
        time         last_data;
        logic [2:0]  allowed;
        logic [31:0] returned;
        status_in = {5'($urandom), 3'b000};
        if (hop != 4'd0)
            status_in = 8'($urandom);
        if (!read && hop == 4'd0)
            candidate = model_write(model, address, data);
        if (!read && hop == 4'd0 && address == 8'h00 && data[1])
            stop_sending = 1;
        else if (!read && hop == 4'd0 && address == 8'h00 && data[0])
            start_sending = 1;
        if (!read && hop == 4'd0 && address == 8'h06) begin
            load_entry entry;
            entry.lane = data[10:8];
            entry.address = data[7:0];
            entry.data = {model_data_high, model_data_low};
            entry.accepted = $time + 6 * RING_T;
            loads_expected.push_back(entry);
            loads_outstanding++;
        end
        send_frame(hop, read, address, data, status_in, gap_most, 1'b0, out_bytes, first_data, last_data);
        if (read) begin
            allowed = allowed_outcome(core_address(address) || address == 8'h02 || data_address(address),
                                      !data_address(address), 1'b1, 1'b0, first_data);
        end else if (data_address(address)) begin
            allowed = data_allowed_at_last_data;
        end else begin
            allowed = allowed_outcome(core_address(address), 1'b1, value_ok(address, data),
                                      1'b1, last_data);
            if (loads_at_last_data > ((address == 8'h06) ? 1 : 0) && allowed != 3'b100)
                allowed = 3'b010;
        end
        check_frame(hop, read, address, data, status_in, out_bytes, allowed, address == 8'h02,
                    model_value(address), outcome);
        returned = {out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2]};
        if (hop == 4'd0 && read && outcome == 3'b001 && address == 8'h02)
            check(returned[31:8] == 24'd0 && playing_recent(returned[7:0], first_data),
                  $sformatf("STATUS read %08h is no recent lane_playing", returned));
        if (hop == 4'd0 && !read && outcome == 3'b001) begin
            model = candidate;
            if (address == 8'h04)
                model_data_low = data;
            if (address == 8'h05)
                model_data_high = data;
            if (core_address(address))
                note_accept(last_data);
            if (address == 8'h00 && data[1])
                stop_accepts.push_back(last_data);
            else if (address == 8'h00 && data[0])
                start_accepts.push_back(last_data);
        end
        if (hop == 4'd0 && !read && address == 8'h06 && outcome != 3'b001) begin
            void'(loads_expected.pop_back());
            if (loads_outstanding > 0)
                loads_outstanding--;
        end
        start_sending = 0;
        stop_sending = 0;
        if (hop == 4'd0 && !read && outcome == 3'b010 && allowed == 3'b010 && value_ok(address, data)) begin
            if (data_address(address))
                refused_pending++;
            else if (ready_state(last_data) == READY)
                refused_busy++;
        end
        candidate = model;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input logic [2:0] expected);
        logic [2:0] outcome;
        while (expected == 3'b001 && (loads_outstanding > 0 || busy_state($time + 5 * RING_T) != SURE_FREE))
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
        while (ready_state($time) != READY || busy_state($time) != SURE_FREE || loads_outstanding > 0 ||
               $time <= load_ceiling)
            @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
    endtask

    // Core copies, readback and the command counts must agree with the model.
    task automatic compare_all();
        int required;
        int possible;
        wait_ready();
        check(core_vector === model, $sformatf("core copies %h differ from the held model %h", core_vector, model));
        check(core_ready_ring === 1'b1, "core_ready_ring low with the core loaded");
        count_commands(required, possible, start_accepts);
        check(start_seen >= required && start_seen <= possible,
              $sformatf("%0d start pulses for %0d to %0d accepted starts", start_seen, required, possible));
        count_commands(required, possible, stop_accepts);
        check(stop_seen >= required && stop_seen <= possible,
              $sformatf("%0d stop pulses for %0d to %0d accepted stops", stop_seen, required, possible));
        foreach (loads_expected[i])
            check(may_be_lost(loads_expected[i].accepted), "an accepted load is still missing");
        loads_expected.delete();
        for (int a = 0; a < 8'h18; a++)
            if (core_address(8'(a)) || data_address(8'(a)) || a == 2)
                read_register(8'(a), 3'b001);
    endtask

    event ring_release_driven;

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
                model_data_low = 32'd0;
                model_data_high = 32'd0;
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
                    check(outcome == (data_address(address) ? 3'b001 :
                                      (core_address(address) || address == 8'h02) ? 3'b010 : 3'b100),
                          $sformatf("read of %02h in the first ring cycle after the ring reset gave %03b",
                                    address, outcome));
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
                    check(outcome == (data_address(address) ? 3'b001 :
                                      (core_address(address) || address == 8'h02) ? 3'b010 : 3'b100),
                          $sformatf("read of %02h in the first ring cycle after the core reset gave %03b",
                                    address, outcome));
            end
        join
    endtask

    function automatic logic [7:0] random_address();
        int pick;
        pick = $urandom_range(15, 0);
        if (pick < 8)
            return 8'h10 + 8'(pick);
        if (pick == 8)
            return 8'h03;
        if (pick == 9)
            return 8'h04;
        if (pick == 10)
            return 8'h05;
        if (pick == 11)
            return 8'h06;
        return 8'(pick - 12);
    endfunction

    // TEST SEQUENCE
    initial begin
        logic [2:0] outcome;
        void'($urandom(SEED));
        $display("top node testbench: clk %0d ps, ring_clk %0d ps, seed %0d", CLK_PS, RING_PS, SEED);

        // power-up with both resets
        fork
            core_reset_pulse(43);
            begin
                repeat (2) @(posedge ring_clk);
                ring_reset_with_access(5, 8'h11, 1'b0);
            end
        join
        check(core_ready_ring === 1'b0, "core_ready_ring high straight after reset");
        compare_all();

        // every register, written and read back
        for (int round = 0; round < 3; round++) begin
            write_register(8'h01, random_value(8'h01, 1'b1), 3'b001);
            for (int a = 8'h10; a <= 8'h17; a++)
                write_register(8'(a), random_value(8'(a), 1'b1), 3'b001);
            write_register(8'h04, $urandom, 3'b001);
            write_register(8'h05, $urandom, 3'b001);
            compare_all();
        end

        // range checks at the limits
        write_register(8'h13, 32'd3, 3'b010);
        write_register(8'h13, 32'd4, 3'b001);
        write_register(8'h14, 32'd8193, 3'b010);
        write_register(8'h14, 32'd8192, 3'b001);
        write_register(8'h15, 32'd0, 3'b010);
        write_register(8'h15, 32'h0000_3FFF, 3'b010);
        write_register(8'h16, 32'hFFFF_C004, 3'b001);
        write_register(8'h17, 32'h0001_0002, 3'b010);
        compare_all();

        // registers that take no write, and addresses that hold none
        write_register(8'h02, 32'h1, 3'b100);
        write_register(8'h03, 32'h1, 3'b100);
        write_register(8'h07, 32'h1, 3'b100);
        write_register(8'h18, 32'h1, 3'b100);
        write_register(8'h0F, 32'h1, 3'b100);
        read_register(8'h03, 3'b100);
        read_register(8'h07, 3'b100);
        read_register(8'h08, 3'b100);
        read_register(8'h18, 3'b100);
        read_register(8'hFF, 3'b100);

        // start, stop, both (stop wins) and neither
        write_register(8'h00, 32'h1, 3'b001);
        write_register(8'h00, 32'h2, 3'b001);
        write_register(8'h00, 32'h3, 3'b001);
        write_register(8'h00, 32'h0, 3'b001);
        write_register(8'h00, 32'hFFFF_FFFD, 3'b001);
        compare_all();
        check(start_seen == 2 && stop_seen == 2, $sformatf("%0d starts and %0d stops, expected 2 and 2",
                                                          start_seen, stop_seen));

        // loads with a quick sequencer
        for (int i = 0; i < 10; i++) begin
            write_register(8'h04, $urandom, 3'b001);
            write_register(8'h05, $urandom, 3'b001);
            write_register(8'h06, $urandom, 3'b001);
        end
        compare_all();
        check(loads_seen == 10, $sformatf("%0d loads seen, expected 10", loads_seen));

        // a slow sequencer keeps a load pending: writes refused, reads answered
        sequencer_delay_least = 1500;
        sequencer_delay_most = 1600;
        write_register(8'h04, $urandom, 3'b001);
        write_register(8'h06, $urandom, 3'b001);
        repeat (2) @(posedge ring_clk);
        begin
            write_register(8'h04, $urandom, 3'b010);
            write_register(8'h05, $urandom, 3'b010);
            write_register(8'h06, $urandom, 3'b010);
            write_register(8'h11, 32'd100, 3'b010);
            write_register(8'h01, 32'h0F, 3'b010);
            write_register(8'h00, 32'h1, 3'b010);
            read_register(8'h04, 3'b001);
            read_register(8'h11, 3'b001);
        end
        sequencer_delay_least = 0;
        sequencer_delay_most = 8;
        compare_all();

        // frames for other nodes pass on untouched
        for (int i = 0; i < 40; i++)
            access(4'($urandom_range(15, 1)), 1'($urandom), random_address(), $urandom, 3, outcome);
        compare_all();

        // core reset alone during a start, a stop, a length write and a load, in their first clk cycles
        for (int i = 0; i < 8; i++) begin
            logic [7:0]  address;
            logic [31:0] value;
            case (i % 4)
                0: address = 8'h00;
                1: address = 8'h06;
                2: address = 8'h10 + 8'(i);
                default: address = 8'h00;
            endcase
            value = (i % 4 == 3) ? 32'h2 : random_value(address, 1'b1);
            if (i % 4 == 0)
                value = 32'h1;
            wait_ready();
            fork
                access(4'd0, 1'b0, address, value, 0, outcome);
                begin
                    @(last_data_taken);
                    repeat (i / 2) @(posedge clk);
                    core_reset_with_access(40 + 10 * i, (i % 2 == 0) ? 8'h02 : random_address(), i % 3 != 1);
                end
            join
            compare_all();
        end
        sequencer_delay_least = 1000;
        sequencer_delay_most = 1000;
        write_register(8'h06, $urandom, 3'b001);
        repeat (20) @(posedge ring_clk);
        check(load_valid === 1'b1, "load not pending before the core reset");
        core_reset_with_access(60, 8'h04, 1'b0);
        sequencer_delay_least = 0;
        sequencer_delay_most = 8;
        compare_all();
        write_register(8'h04, $urandom, 3'b001);

        // ring reset alone during a start, a load and a length write
        for (int i = 0; i < 3; i++) begin
            logic [119:0] earlier;
            earlier = model;
            case (i)
                0: write_register(8'h00, 32'h1, 3'b001);
                1: write_register(8'h06, $urandom, 3'b001);
                default: write_register(8'h12, random_value(8'h12, 1'b1), 3'b001);
            endcase
            fork
                ring_reset_with_access(2 + i, (i == 1) ? 8'h05 : 8'h15, i != 0);
                begin
                    repeat (3) @(posedge ring_clk);
                    @(negedge ring_clk);
                    check(core_vector === earlier || core_vector === before_ring_reset,
                          "core copies changed during a ring reset alone");
                end
            join
            compare_all();
            write_register(8'h01, random_value(8'h01, 1'b1), 3'b001);
        end

        // ring reset alone in the cycle after byte 5 of a start and of a length write
        for (int i = 0; i < 4; i++) begin
            logic [7:0]   out_bytes [7];
            time          first_data;
            time          last_data;
            logic [7:0]   address;
            logic [31:0]  value;
            logic [119:0] earlier;
            address = (i % 2 == 0) ? 8'h00 : 8'h14;
            value = (i % 2 == 0) ? 32'h1 : random_value(address, 1'b1);
            wait_ready();
            earlier = model;
            candidate = model_write(model, address, value);
            start_sending = (i % 2 == 0);
            fork
                send_frame(4'd0, 1'b0, address, value, 8'h00, 0, 1'b1, out_bytes, first_data, last_data);
                begin
                    @(last_data_taken);
                    model = candidate;
                    if (i % 2 == 0)
                        start_accepts.push_back($time);
                    start_sending = 0;
                    fork
                        ring_reset_with_access(2 + i, random_address(), i != 1);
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

        // random traffic with core resets at random moments and ring resets between frames
        for (int i = 0; i < SOAK_FRAMES; i++) begin
            logic [7:0] address;
            int choice;
            choice = $urandom_range(99, 0);
            address = random_address();
            sequencer_delay_most = ($urandom_range(9, 0) == 0) ? 200 : 8;
            if (choice < 3) begin
                fork
                    core_reset_pulse($urandom_range(300, 1));
                    access(4'd0, 1'($urandom), address, random_value(address, $urandom_range(9, 0) != 0), 2, outcome);
                join
            end else if (choice < 5) begin
                wait (loads_outstanding <= 0);
                ring_reset_with_access($urandom_range(4, 1), address, 1'($urandom));
            end else begin
                access(4'($urandom_range(3, 0) == 0 ? $urandom_range(15, 1) : 0), 1'($urandom), address,
                       random_value(address, $urandom_range(9, 0) != 0), $urandom_range(2, 0), outcome);
            end
        end
        sequencer_delay_most = 8;
        compare_all();

        check(refused_pending > 0 && refused_busy > 0, "busy and pending refusals went untested");
        $display("top node testbench: %0d checks, %0d errors, %0d busy and %0d pending refusals, %0d loads, %0d starts, %0d stops",
                 checks, errors, refused_busy, refused_pending, loads_seen, start_seen, stop_seen);
        if (errors == 0 && checks > 1000)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

    initial begin
        #(64'd4_000_000_000);
        $display("loads outstanding %0d, load_valid %b, ready %b, busy %b, ready state %0d, busy state %0d, ceiling %0t",
                 loads_outstanding, load_valid, dut.ready, dut.busy, ready_state($time), busy_state($time),
                 load_ceiling);
        $fatal(1, "FAIL: timeout");
    end

endmodule
