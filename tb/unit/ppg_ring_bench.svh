// Frame driver, forwarding monitor and reset bookkeeping used by the node testbenches.
// The including module declares the clocks, resets, ring ports and the periods CLK_PS and RING_PS.

localparam int NOT_READY = 0;
localparam int READY     = 1;
localparam int UNKNOWN   = 2;

localparam int SURE_BUSY = 0;
localparam int SURE_FREE = 1;

time RING_T = RING_PS;
time CLK_T = CLK_PS;
time READY_BOUND = 40 * CLK_T + 30 * RING_T;

int errors = 0;
int checks = 0;

task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
endtask

task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
        fail(message);
endtask

// RESET BOOKKEEPING
time ring_reset_assert = 0;
time ring_reset_release = 0;
bit  ring_reset_active = 1;
time core_reset_assert = 0;
time core_reset_release = 0;
bit  core_reset_active = 1;

time core_reset_asserts [$];
time core_reset_releases [$];

time busy_floor = 0;       // surely busy before this time
time busy_ceiling = 0;     // surely free after this time
int  busy_at_last_data = SURE_FREE;

function automatic int ready_state(input time t);
    int state;
    state = READY;
    if (ring_reset_active)
        return NOT_READY;
    if (t < ring_reset_release + 3 * RING_T)
        return NOT_READY;
    if (t < ring_reset_release + READY_BOUND)
        state = UNKNOWN;
    if (core_reset_active) begin
        if (t >= core_reset_assert + 4 * RING_T)
            return NOT_READY;
        state = UNKNOWN;
    end else begin
        if (core_reset_release - core_reset_assert > 4 * RING_T &&
            t >= core_reset_assert + 4 * RING_T && t < core_reset_release + 3 * RING_T)
            return NOT_READY;
        if (t >= core_reset_assert && t < core_reset_release + READY_BOUND)
            state = UNKNOWN;
    end
    return state;
endfunction

function automatic int busy_state(input time t);
    if (t < busy_floor)
        return SURE_BUSY;
    if (t > busy_ceiling)
        return SURE_FREE;
    return UNKNOWN;
endfunction

function automatic void note_accept(input time t);
    if (busy_floor < t + 3 * CLK_T + RING_T)
        busy_floor = t + 3 * CLK_T + RING_T;
    if (busy_ceiling < t + 6 * CLK_T + 3 * RING_T)
        busy_ceiling = t + 6 * CLK_T + 3 * RING_T;
endfunction

// Outcomes that the state allows: [0] done [1] refused [2] no such register
// Busy is judged when byte 5 is taken, since later bookkeeping moves the bounds.
function automatic logic [2:0] allowed_outcome(input bit exists, input bit core_kind, input bit value_valid,
                                                input bit needs_idle, input time t);
    int ready;
    int busy;
    if (!exists)
        return 3'b100;
    if (!value_valid)
        return 3'b010;
    if (!core_kind)
        return 3'b001;
    ready = ready_state(t);
    busy = needs_idle ? busy_at_last_data : SURE_FREE;
    if (ready == NOT_READY || busy == SURE_BUSY)
        return 3'b010;
    if (ready == READY && busy == SURE_FREE)
        return 3'b001;
    return 3'b011;
endfunction

task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    ring_reset_assert = $time;
    ring_reset_active = 1;
    repeat (cycles - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_reset_release = $time;
    ring_reset_active = 0;
endtask

task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    core_reset_assert = $time;
    core_reset_asserts.push_back($time);
    core_reset_active = 1;
    repeat (cycles - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_reset_release = $time;
    core_reset_releases.push_back($time);
    core_reset_active = 0;
endtask

// FORWARDING MONITOR
// Every output byte is the input byte of the previous ring cycle, with the
// hop count of byte 0 changed, and all outputs are low after a reset edge.
logic       previous_valid = 1'b0;
logic       previous_frame = 1'b0;
logic [7:0] previous_data = 8'd0;
logic       previous_reset_n = 1'b0;
bit         monitor_armed = 0;

function automatic logic [3:0] hop_after(input logic [3:0] hop);
    if (hop == 4'd0 || hop == 4'd15)
        return 4'd15;
    return hop - 4'd1;
endfunction

always @(posedge ring_clk) begin
    if (monitor_armed) begin
        if (!previous_reset_n) begin
            check(ring_out_valid === 1'b0 && ring_out_frame === 1'b0 && ring_out_data === 8'd0,
                  "ring output not low after a reset edge");
        end else begin
            check(ring_out_valid === previous_valid && ring_out_frame === previous_frame,
                  "valid or frame not passed on after one ring cycle");
            if (previous_valid && previous_frame)
                check(ring_out_data === {hop_after(previous_data[7:4]), previous_data[3:0]},
                      $sformatf("byte 0 %02h passed on as %02h", previous_data, ring_out_data));
        end
    end
    previous_valid <= ring_in_valid;
    previous_frame <= ring_in_frame;
    previous_data <= ring_in_data;
    previous_reset_n <= ring_rst_n;
    monitor_armed <= 1;
end

// FRAME DRIVER
event last_data_taken;

// Sends one frame with random gaps and returns the bytes that left one ring
// cycle after each byte, with the edges that took byte 2 and byte 5.
task automatic send_frame(input logic [3:0] hop, input bit read, input logic [7:0] address,
                          input logic [31:0] data, input logic [7:0] status_in, input int gap_most,
                          input bit tolerate, output logic [7:0] out_bytes [7],
                          output time time_first_data, output time time_last_data);
    logic [7:0] bytes [7];
    bytes[0] = {hop, read, 3'b000};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = status_in;
    time_first_data = 0;
    time_last_data = 0;
    if (ring_clk)
        @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
        int gap;
        gap = (gap_most > 0) ? $urandom_range(gap_most, 0) : 0;
        ring_in_valid = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
        repeat (gap) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_frame = (i == 0);
        ring_in_data = bytes[i];
        @(posedge ring_clk);
        if (i == 2)
            time_first_data = $time;
        if (i == 5) begin
            time_last_data = $time;
            busy_at_last_data = busy_state($time);
            ->last_data_taken;
        end
        @(negedge ring_clk);
        out_bytes[i] = ring_out_data;
        if (!tolerate)
            check(ring_out_valid === 1'b1 && ring_out_frame === (i == 0),
                  $sformatf("byte %0d not passed on after one ring cycle", i));
    end
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
endtask

// Checks a returned frame and gives the outcome the node reported.
task automatic check_frame(input logic [3:0] hop, input bit read, input logic [7:0] address,
                           input logic [31:0] data, input logic [7:0] status_in,
                           input logic [7:0] out_bytes [7], input logic [2:0] allowed,
                           input bit read_any, input logic [31:0] read_value,
                           output logic [2:0] outcome);
    logic [31:0] returned;
    returned = {out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2]};
    outcome = out_bytes[6][2:0] & ~status_in[2:0];
    check(out_bytes[0] === {hop_after(hop), read, 3'b000}, "hop byte");
    check(out_bytes[1] === address, "address byte");
    check(out_bytes[6][7:3] === status_in[7:3], "status byte upper bits");
    if (hop != 4'd0) begin
        check(out_bytes[6] === status_in, "status changed by a node that did not take the frame");
        check(returned === data, "data changed by a node that did not take the frame");
        outcome = 3'b000;
        return;
    end
    check($onehot(outcome) && (outcome & allowed) != 0,
          $sformatf("address %02h %s: outcome %03b, allowed %03b", address, read ? "read" : "write",
                    outcome, allowed));
    if (read && outcome == 3'b001) begin
        if (!read_any)
            check(returned === read_value,
                  $sformatf("address %02h read %08h, expected %08h", address, returned, read_value));
    end else begin
        check(returned === data, $sformatf("address %02h data changed without a read", address));
    end
endtask
