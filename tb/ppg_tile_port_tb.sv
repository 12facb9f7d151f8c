`timescale 1ns/1ps
module ppg_tile_port_tb;

  localparam int CREDIT_LAG = 11;          // start command to the first grant
  localparam int MARKER_LAG = 32;          // start command to sample cycle 0
  localparam int RETURN_LAG = 4;           // grant to group on the port
  localparam int RESET_CYCLES = 8;
  localparam int SAMPLE_CYCLES = 64;
  localparam int WATCH_CYCLES = MARKER_LAG + SAMPLE_CYCLES + 2;
  localparam int PATTERN_LENGTH = 150;
  localparam bit [31:0] RESET_LEVELS = 32'h6020E0A0;
  localparam real RING_PERIOD = 10.0;

  // CLOCKS, RESETS AND TEST PINS
  real  clock_period = 1.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  wire  [7:0] scan_out;

  // SYMBOL AND RING PORTS
  logic [7:0] sym_data = '0;
  logic       sym_valid = 0;
  logic       sym_sync = 0;
  wire        sym_credit;
  wire  [7:0] ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_frame;

  // DAC PORT
  wire [63:0] dac_data;
  wire [1:0]  dac_marker;

  ppg_tile dut (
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
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .dac_data       (dac_data),
    .dac_marker     (dac_marker)
  );

  // Core clock rises at (n + 0.5) periods. The period is read here, before
  // the first delay, so that no other process can race it.
  initial begin
    clock_period = 1.0;
    if ($value$plusargs("period_ns=%f", clock_period)) begin
      if (clock_period <= 0.0) begin
        clock_period = 1.0;
      end
    end
    forever begin
      #(clock_period / 2.0);
      clk = 1;
      #(clock_period / 2.0);
      clk = 0;
    end
  end

  // The ring clock starts at an odd offset and keeps no fixed phase to clk
  initial begin
    #0.371;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Inputs change and outputs are read at the falling edge, which then
  // belongs to the cycle that the next rising edge ends.
  function automatic int cycle_at(realtime moment);
    return int'($floor(moment / clock_period + 0.25));
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESULTS
  string test_name = "";
  int    error_count = 0;
  bit    run_over = 0;
  real   watchdog_ns = 5000.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic end_run();
    if (run_over) begin
      return;
    end
    run_over = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
      $error("test %s failed", test_name);
      $finish;
    end
  endtask

  initial begin
    forever begin
      #500.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        end_run();
      end
    end
  end

  // PATTERN
  bit [1:0] pattern [PATTERN_LENGTH];

  function automatic void make_pattern();
    int state = 12345;
    for (int position = 0; position < PATTERN_LENGTH; position++) begin
      state = state * 1103515245 + 12345;
      pattern[position] = 2'((state >> 16) & 3);
    end
  endfunction

  // A group holds the pattern's first symbol when it starts at position 0
  // or wraps past the end.
  function automatic bit group_marked(int group);
    int position = (4 * group) % PATTERN_LENGTH;
    return position == 0 || position > PATTERN_LENGTH - 4;
  endfunction

  function automatic bit [7:0] level_of(bit [1:0] symbol);
    return RESET_LEVELS[8 * symbol +: 8];
  endfunction

  // SEQUENCER AT THE SYMBOL PORT
  int         command_cycle = -1000;
  logic [7:0] command_value = 8'h00;
  int         first_credit = -1;
  int         credit_cycles [$];
  int         next_group = 0;

  always @(negedge clk) begin : sequencer
    int cycle;
    int position;
    cycle = cycle_at($realtime);

    // Credits in the command's cycle and the two after it belong to the old stream
    if (sym_credit === 1'b1 && command_value == 8'h01 && cycle > command_cycle + 2) begin
      credit_cycles.push_back(cycle);
      if (first_credit < 0) begin
        first_credit = cycle;
      end
    end

    sym_valid = 0;
    sym_sync = 0;
    sym_data = '0;
    if (cycle == command_cycle) begin
      sym_sync = 1;
      sym_data = command_value;
      credit_cycles.delete();
      next_group = 0;
    end else if (credit_cycles.size() != 0 && credit_cycles[0] + RETURN_LAG == cycle) begin
      void'(credit_cycles.pop_front());
      position = (4 * next_group) % PATTERN_LENGTH;
      sym_valid = 1;
      sym_sync = group_marked(next_group);
      for (int index = 0; index < 4; index++) begin
        sym_data[2 * index +: 2] = pattern[(position + index) % PATTERN_LENGTH];
      end
      next_group++;
    end
  end

  // PORT MONITOR
  bit          watching = 0;
  int          quiet_from = 0;
  int          stray_credit = -1;
  int          early_cycle = -1;
  logic [63:0] early_data;
  logic [1:0]  early_marker;
  int          first_marker = -1;
  int          first_mismatch = -1;
  logic [63:0] mismatch_data;
  logic [1:0]  mismatch_marker;
  int          checked = 0;

  // At the reset STEP of 4.0 UI and no jitter, sample cycle k carries the
  // marker of group k, and its sample 2i lies exactly on symbol 4k + i (mu 0),
  // where the interpolator gives the symbol's level at any order. Odd samples
  // depend on the order and are not judged.
  function automatic string expected_samples(int sample_cycle);
    string text = "";
    int    position;
    for (int sample = 7; sample >= 0; sample--) begin
      position = (4 * sample_cycle + sample / 2) % PATTERN_LENGTH;
      if (sample % 2 == 0) begin
        text = {text, $sformatf("%02h", level_of(pattern[position]))};
      end else begin
        text = {text, ".."};
      end
    end
    return text;
  endfunction

  always @(negedge clk) begin : dac_monitor
    int cycle;
    int sample_cycle;
    int position;
    bit agrees;
    cycle = cycle_at($realtime);
    if (watching) begin
      if (sym_credit !== 1'b0 && cycle >= quiet_from && cycle < command_cycle && stray_credit < 0) begin
        stray_credit = cycle;
      end
      if ((dac_data !== '0 || dac_marker !== '0) && cycle >= quiet_from && cycle < command_cycle + MARKER_LAG &&
          early_cycle < 0) begin
        early_cycle = cycle;
        early_data = dac_data;
        early_marker = dac_marker;
      end
      if (dac_marker[0] === 1'b1 && cycle > command_cycle && first_marker < 0) begin
        first_marker = cycle;
      end

      sample_cycle = cycle - command_cycle - MARKER_LAG;
      if (sample_cycle >= 0 && sample_cycle < SAMPLE_CYCLES) begin
        agrees = dac_marker === {1'b0, group_marked(sample_cycle)};
        for (int i = 0; i < 4; i++) begin
          position = (4 * sample_cycle + i) % PATTERN_LENGTH;
          if (dac_data[16 * i +: 8] !== level_of(pattern[position])) begin
            agrees = 0;
          end
        end
        if (agrees) begin
          checked++;
        end else if (first_mismatch < 0) begin
          first_mismatch = sample_cycle;
          mismatch_data = dac_data;
          mismatch_marker = dac_marker;
        end
      end
    end
  end

  function automatic string lag_text(int cycles);
    return (cycles < 0) ? "never" : $sformatf("%0d cycles", cycles);
  endfunction

  function automatic string from_command(int cycle);
    if (cycle < command_cycle) begin
      return $sformatf("%0d cycles before the command", command_cycle - cycle);
    end
    return $sformatf("%0d cycles after the command", cycle - command_cycle);
  endfunction

  // START AFTER A CORE RESET
  // The command is on the port in the first cycle with rst_n high (delay 0)
  // or in the cycle after it (delay 1, the control case).
  task automatic start_after_reset(int delay, output int credit_delay, output int marker_delay);
    int    fall;
    int    release_cycle;
    string which = (delay == 0) ? "first" : "second";

    // Plan the cycles ahead, so that the monitors never race the procedure
    @(negedge clk);
    fall = cycle_at($realtime) + 1;
    release_cycle = fall + RESET_CYCLES;
    command_value = 8'h01;
    command_cycle = release_cycle + delay;
    first_credit = -1;
    stray_credit = -1;
    early_cycle = -1;
    first_marker = -1;
    first_mismatch = -1;
    checked = 0;
    watching = 1;

    // Core reset pulse
    @(negedge clk);
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    if (cycle_at($realtime) != release_cycle) begin
      fail($sformatf("testbench: rst_n rose in cycle %0d, planned %0d", cycle_at($realtime), release_cycle));
    end

    wait_cycles(delay + WATCH_CYCLES);
    watching = 0;
    credit_delay = (first_credit < 0) ? -1 : first_credit - command_cycle;
    marker_delay = (first_marker < 0) ? -1 : first_marker - command_cycle;

    if (stray_credit >= 0) begin
      fail($sformatf("start in the %s cycle with rst_n high: sym_credit %s, in reset or idle",
                     which, from_command(stray_credit)));
    end
    if (first_credit < 0) begin
      fail($sformatf("start in the %s cycle with rst_n high: no sym_credit in the %0d cycles after the command",
                     which, WATCH_CYCLES));
    end else if (credit_delay != CREDIT_LAG) begin
      fail($sformatf("start in the %s cycle with rst_n high: first sym_credit %0d cycles after the command, expected %0d",
                     which, credit_delay, CREDIT_LAG));
    end
    if (early_cycle >= 0) begin
      fail($sformatf("start in the %s cycle with rst_n high: DAC port %016h marker %b %s, before the first sample cycle",
                     which, early_data, early_marker, from_command(early_cycle)));
    end
    if (first_marker < 0) begin
      fail($sformatf("start in the %s cycle with rst_n high: no trigger marker in the %0d cycles after the command",
                     which, WATCH_CYCLES));
    end else if (marker_delay != MARKER_LAG) begin
      fail($sformatf("start in the %s cycle with rst_n high: first trigger marker %0d cycles after the command, expected %0d",
                     which, marker_delay, MARKER_LAG));
    end
    if (first_mismatch >= 0) begin
      fail($sformatf("start in the %s cycle with rst_n high: sample cycle %0d is %016h marker %b, expected %s marker %b",
                     which, first_mismatch, mismatch_data, mismatch_marker, expected_samples(first_mismatch),
                     {1'b0, group_marked(first_mismatch)}));
    end
    $display("start in the %s cycle with rst_n high: first sym_credit %s, trigger marker %s after the command, %0d of %0d sample cycles checked",
             which, lag_text(credit_delay), lag_text(marker_delay), checked, SAMPLE_CYCLES);

    // Stop through the port
    @(negedge clk);
    command_value = 8'h00;
    command_cycle = cycle_at($realtime) + 2;
    quiet_from = command_cycle + 4;
    wait_cycles(40);
  endtask

  task automatic test_start_after_reset();
    int credit_first;
    int marker_first;
    int credit_second;
    int marker_second;
    make_pattern();

    // Power-up with both resets, then the node's reload
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    watchdog_ns = $realtime + 1000.0 + 1000.0 * clock_period;
    wait_cycles(24);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    #300.0;
    @(negedge clk);
    quiet_from = cycle_at($realtime);

    start_after_reset(0, credit_first, marker_first);
    start_after_reset(1, credit_second, marker_second);
    if (credit_first >= 0 && credit_second >= 0 && marker_first >= 0 && marker_second >= 0 &&
        (credit_first != credit_second || marker_first != marker_second)) begin
      fail($sformatf("start in the first cycle with rst_n high gave credit %0d and marker %0d cycles after the command, in the second %0d and %0d",
                     credit_first, marker_first, credit_second, marker_second));
    end
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "start_after_reset";
    end
    $display("test %s", test_name);
    case (test_name)
      "start_after_reset": test_start_after_reset();
      default:             fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(10);
    end_run();
  end

endmodule
