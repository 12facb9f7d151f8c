`timescale 1ns/1ps
module ppg_tb;

  import ppg_tb_pkg::*;
  import ppg_model_pkg::*;

  // CLOCKS, RESETS AND TEST PINS
  real  clock_period = 1.0;
  real  ring_period = 10.0;
  bit   clock_parked = 0;
  bit   ring_parked = 0;
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk0 = 0;
  logic scan_clk1 = 0;
  logic scan_clk2 = 0;
  logic scan_clk3 = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // HOST PORT
  logic [7:0] host_in_data = '0;
  logic       host_in_valid = 0;
  logic       host_in_frame = 0;
  wire        host_in_ready;
  wire  [7:0] host_out_data;
  wire        host_out_valid;
  wire        host_out_frame;

  // DAC PORTS
  wire [63:0] dac_data [8];
  wire [1:0]  dac_marker [8];

  ppg_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk0      (scan_clk0),
    .scan_clk1      (scan_clk1),
    .scan_clk2      (scan_clk2),
    .scan_clk3      (scan_clk3),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_frame  (host_in_frame),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_frame (host_out_frame),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dac0_data      (dac_data[0]),
    .dac0_marker    (dac_marker[0]),
    .dac1_data      (dac_data[1]),
    .dac1_marker    (dac_marker[1]),
    .dac2_data      (dac_data[2]),
    .dac2_marker    (dac_marker[2]),
    .dac3_data      (dac_data[3]),
    .dac3_marker    (dac_marker[3]),
    .dac4_data      (dac_data[4]),
    .dac4_marker    (dac_marker[4]),
    .dac5_data      (dac_data[5]),
    .dac5_marker    (dac_marker[5]),
    .dac6_data      (dac_data[6]),
    .dac6_marker    (dac_marker[6]),
    .dac7_data      (dac_data[7]),
    .dac7_marker    (dac_marker[7])
  );

  // Core clock rises at (n + 0.5) periods, so edge n is floor(t / period).
  initial begin
    forever begin
      #(clock_period / 2.0);
      clk = !clock_parked;
      #(clock_period / 2.0);
      clk = 0;
    end
  end

  // The ring clock starts at an odd offset and keeps no fixed phase to clk.
  initial begin
    #0.371;
    forever begin
      ring_clk = !ring_parked;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
    end
  end

  function automatic longint edge_of(realtime moment);
    return longint'($floor(moment / clock_period));
  endfunction

  // RESULTS
  string test_name = "";
  int    error_count = 0;
  bit    run_over = 0;
  real   watchdog_ns = 100000.0;
  int    order = 3;
  int    candidate_limit_hits = 0;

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
    if (candidate_limit_hits != 0) begin
      fail($sformatf("%0d candidate models were not made for want of room", candidate_limit_hits));
    end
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
      if (error_count >= 25) begin
        $display("stopping after %0d errors", error_count);
        end_run();
      end
    end
  end

  // REGISTER SHADOWS
  tile_config_t lane_config [8];
  bit [7:0]     shadow_lane_enable;
  int           shadow_length [8];
  bit [31:0]    shadow_load_low;
  bit [31:0]    shadow_load_high;
  logic [63:0]  shadow_word [8][256];
  bit           word_loaded [8][256];
  logic [63:0]  unloaded_word [8][256];  // contents of a word never loaded

  function automatic void reset_shadows(bit keep_memory);
    for (int lane = 0; lane < 8; lane++) begin
      lane_config[lane] = tile_config_reset();
      shadow_length[lane] = 8192;
      if (!keep_memory) begin
        for (int address = 0; address < 256; address++) begin
          word_loaded[lane][address] = 0;
          shadow_word[lane][address] = '0;
          unloaded_word[lane][address] = sram_initial_word(lane, address);
        end
      end
    end
    shadow_lane_enable = 8'hFF;
    shadow_load_low = '0;
    shadow_load_high = '0;
  endfunction

  function automatic void apply_tile_write(int lane, bit [7:0] address, bit [31:0] data);
    case (address)
      TILE_SOURCE: begin
        lane_config[lane].prbs = data[0];
        lane_config[lane].prbs_order = data[6:4];
      end
      TILE_STEP:          lane_config[lane].step = data[26:0];
      TILE_LEVELS:        lane_config[lane].levels = data;
      TILE_JITTER_ENABLE: lane_config[lane].jitter_enable = data[3:0];
      TILE_SJ_FREQUENCY:  lane_config[lane].sj_frequency = data[23:0];
      TILE_SJ_AMPLITUDE:  lane_config[lane].sj_amplitude = data[15:0];
      TILE_RJ_AMPLITUDE:  lane_config[lane].rj_amplitude = data[15:0];
      TILE_BUJ_AMPLITUDE: lane_config[lane].buj_amplitude = data[15:0];
      TILE_BUJ_FILTER:    lane_config[lane].buj_filter = data[2:0];
      TILE_SSC_RATE:      lane_config[lane].ssc_rate = data[15:0];
      TILE_SSC_DEPTH:     lane_config[lane].ssc_depth = data[11:0];
      TILE_PRBS_SEED:     lane_config[lane].prbs_seed = data[30:0];
      default: ;
    endcase
  endfunction

  // Configuration writes count from the moment they are posted, because a
  // start may follow them on the ring before their replies are back. Load
  // registers count when their reply says done, since the testbench may
  // post loads faster than a pending load allows.
  function automatic void apply_posted_write(int position, bit [7:0] address, bit [31:0] data);
    if (position < TOP_POSITION) begin
      apply_tile_write(lane_at_position(position), address, data);
    end else if (position == TOP_POSITION) begin
      if (address == TOP_LANE_ENABLE) begin
        shadow_lane_enable = data[7:0];
      end else if (address >= TOP_LENGTH && address < TOP_LENGTH + 8) begin
        shadow_length[address - TOP_LENGTH] = int'(data[13:0]);
      end
    end
  endfunction

  function automatic void apply_returned_write(int position, bit [7:0] address, bit [31:0] data);
    if (position != TOP_POSITION) begin
      return;
    end
    case (address)
      TOP_LOAD_DATA_LOW:  shadow_load_low = data;
      TOP_LOAD_DATA_HIGH: shadow_load_high = data;
      TOP_LOAD_COMMAND: begin
        shadow_word[data[10:8]][data[7:0]] = {shadow_load_high, shadow_load_low};
        word_loaded[data[10:8]][data[7:0]] = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] tile_shadow(int lane, bit [7:0] address);
    tile_config_t config_now = lane_config[lane];
    case (address)
      TILE_SOURCE:        return {25'b0, config_now.prbs_order, 3'b0, config_now.prbs};
      TILE_STEP:          return {5'b0, config_now.step};
      TILE_LEVELS:        return config_now.levels;
      TILE_JITTER_ENABLE: return {28'b0, config_now.jitter_enable};
      TILE_SJ_FREQUENCY:  return {8'b0, config_now.sj_frequency};
      TILE_SJ_AMPLITUDE:  return {16'b0, config_now.sj_amplitude};
      TILE_RJ_AMPLITUDE:  return {16'b0, config_now.rj_amplitude};
      TILE_BUJ_AMPLITUDE: return {16'b0, config_now.buj_amplitude};
      TILE_BUJ_FILTER:    return {29'b0, config_now.buj_filter};
      TILE_SSC_RATE:      return {16'b0, config_now.ssc_rate};
      TILE_SSC_DEPTH:     return {20'b0, config_now.ssc_depth};
      TILE_PRBS_SEED:     return {1'b0, config_now.prbs_seed};
      TILE_ORDER:         return 32'(order);
      default:            return '0;
    endcase
  endfunction

  // HOST PORT DRIVER
  ring_request tx_queue [$];
  ring_request outstanding [$];
  ring_request current_tx;
  int          tx_index = 0;
  int          tx_gap_percent = 0;

  // The handshake is sampled at the rising edge, as the master sees it, and
  // the next byte is driven at the falling edge, so a clock that reaches
  // the master's registers later in the same time step cannot see it early.
  bit      edge_in_reset = 1;
  bit      edge_taken = 0;
  bit      edge_ready = 0;
  realtime edge_time = 0.0;

  always @(posedge ring_clk) begin : host_handshake
    edge_in_reset = !ring_rst_n;
    edge_taken = ring_rst_n && host_in_valid && host_in_ready;
    edge_ready = host_in_ready;
    edge_time = $realtime;
  end

  always @(negedge ring_clk) begin : host_sender
    if (edge_in_reset) begin
      if (current_tx != null && tx_index > 0) begin
        current_tx.lost = 1;
        current_tx = null;
      end
      while (outstanding.size() != 0) begin
        ring_request dropped;
        dropped = outstanding.pop_front();
        if (!dropped.came_back) begin
          dropped.lost = 1;
        end
      end
    end else if (current_tx != null && tx_index != 0 && !edge_ready) begin
      fail("ring: host_in_ready fell inside a frame");
    end else if (edge_taken && current_tx != null) begin
      if (tx_index == 0) begin
        current_tx.taken_time = edge_time;
        outstanding.push_back(current_tx);
      end
      tx_index++;
      if (tx_index == 7) begin
        current_tx.last_byte_time = edge_time;
        current_tx = null;
      end
    end
    if (current_tx == null && tx_queue.size() != 0) begin
      current_tx = tx_queue.pop_front();
      tx_index = 0;
    end
    if (current_tx != null && !(tx_index != 0 && $urandom_range(99) < tx_gap_percent)) begin
      host_in_valid = 1;
      host_in_frame = (tx_index == 0);
      host_in_data = current_tx.sent[tx_index];
    end else begin
      host_in_valid = 0;
      host_in_frame = 0;
      host_in_data = '0;
    end
  end

  // HOST PORT RECEIVER
  frame_t  rx_bytes;
  int      rx_count = 0;
  int      ring_reset_cycles = 0;
  realtime rx_first_time = 0.0;
  bit      refusal_shown [4] = '{0, 0, 0, 0};

  function automatic void take_response(frame_t bytes);
    ring_request request;
    bit [3:0]    hop;
    if (outstanding.size() == 0) begin
      fail($sformatf("ring: a frame came back that no one sent (%02h %02h)", bytes[0], bytes[1]));
      return;
    end
    request = outstanding.pop_front();
    request.returned = bytes;
    request.came_back = 1;
    request.return_time = $realtime;
    request.first_return_time = rx_first_time;
    // Master, nine nodes and master again: one ring cycle each
    if (request.taken_time != 0.0 && $rtoi((rx_first_time - request.taken_time) / ring_period + 0.5) != 11) begin
      fail($sformatf("ring: %s took %0.1f ring cycles from host_in to host_out", request.describe(),
                     (rx_first_time - request.taken_time) / ring_period));
    end
    if (request.position <= TOP_POSITION || request.position == 15) begin
      hop = 4'd15;
    end else begin
      hop = 4'(request.position - 9);
    end
    if (bytes[0] != {hop, request.read, 3'b000} || bytes[1] != request.address) begin
      fail($sformatf("ring: %s came back with header %02h %02h", request.describe(), bytes[0], bytes[1]));
    end
    if (!request.read || request.position > TOP_POSITION) begin
      for (int index = 2; index < 6; index++) begin
        if (bytes[index] != request.sent[index]) begin
          fail($sformatf("ring: %s came back with data byte %0d changed to %02h", request.describe(), index, bytes[index]));
        end
      end
    end
    if (bytes[6][2:1] != 2'b00 && !refusal_shown[bytes[6][2:1]]) begin
      string kind = bytes[6][2] ? "frame for no register" : "refused access";
      refusal_shown[bytes[6][2:1]] = 1;
      $display("note: a %s comes back with status %02h", kind, bytes[6]);
    end
    if (request.check_status && !status_matches(bytes[6], request.expect_status)) begin
      fail($sformatf("ring: %s came back with status %02h, expected %02h", request.describe(), bytes[6], request.expect_status));
    end
    if (!request.read && bytes[6] == STATUS_DONE) begin
      apply_returned_write(request.position, request.address, request.data);
    end
  endfunction

  always @(posedge ring_clk) begin : host_receiver
    if (!ring_rst_n) begin
      rx_count = 0;
      ring_reset_cycles++;
      // Ring outputs are registers, so the first cycle of a reset may still carry a byte.
      if (ring_reset_cycles > 1 && (host_out_valid || host_out_frame || host_out_data != 8'h00)) begin
        fail("ring: host_out not low during ring reset");
      end
    end else begin
      ring_reset_cycles = 0;
      if (host_out_valid) begin
        if (host_out_frame) begin
          if (rx_count != 0) begin
            fail($sformatf("ring: a returning frame was cut after %0d bytes", rx_count));
          end
          rx_count = 0;
        end else if (rx_count == 0) begin
          fail("ring: a returning byte without a frame start");
        end
        if (host_out_frame) begin
          rx_first_time = $realtime;
        end
        if (host_out_frame || rx_count != 0) begin
          rx_bytes[rx_count] = host_out_data;
          rx_count++;
          if (rx_count == 7) begin
            rx_count = 0;
            take_response(rx_bytes);
          end
        end
      end
    end
  end

  // REGISTER ACCESS
  function automatic ring_request post(int position, bit read, bit [7:0] address, bit [31:0] data,
                                       bit [7:0] expect_status = STATUS_DONE);
    ring_request request = new(position, read, address, data);
    request.expect_status = expect_status;
    request.posted_time = $realtime;
    tx_queue.push_back(request);
    if (!read && expect_status == STATUS_DONE) begin
      apply_posted_write(position, address, data);
    end
    return request;
  endfunction

  function automatic ring_request post_unchecked(int position, bit read, bit [7:0] address, bit [31:0] data);
    ring_request request = post(position, read, address, data, STATUS_NONE);
    request.check_status = 0;
    return request;
  endfunction

  function automatic bit ring_busy();
    return tx_queue.size() != 0 || current_tx != null || outstanding.size() != 0;
  endfunction

  task automatic drain(int limit = 60000);
    int waited = 0;
    while (ring_busy()) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring: %0d frames still queued or out after %0d ring cycles", tx_queue.size() + outstanding.size(), limit));
        tx_queue.delete();
        outstanding.delete();
        current_tx = null;
        return;
      end
    end
  endtask

  task automatic wait_request(ring_request request, int limit = 5000);
    int waited = 0;
    while (!request.finished()) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring: no reply to %s", request.describe()));
        return;
      end
    end
  endtask

  task automatic write_register(int position, bit [7:0] address, bit [31:0] data,
                                bit [7:0] expect_status = STATUS_DONE);
    ring_request request = post(position, 0, address, data, expect_status);
    wait_request(request);
  endtask

  task automatic read_register(int position, bit [7:0] address, output bit [31:0] value,
                               input bit [7:0] expect_status = STATUS_DONE);
    ring_request request = post(position, 1, address, 32'h0, expect_status);
    wait_request(request);
    value = request.value();
  endtask

  task automatic expect_register(int position, bit [7:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    read_register(position, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h at position %0d reads 0x%08h, expected 0x%08h", address, position, value, expected));
    end
  endtask

  // Held copies of every configuration register of a lane
  task automatic check_lane_readback(int lane);
    ring_request requests [$];
    for (int address = TILE_SOURCE; address <= TILE_PRBS_SEED; address++) begin
      requests.push_back(post(lane_position(lane), 1, 8'(address), 32'h0));
    end
    drain();
    foreach (requests[index]) begin
      bit [7:0] address = requests[index].address;
      if (requests[index].came_back && requests[index].value() != tile_shadow(lane, address)) begin
        fail($sformatf("lane %0d register 0x%02h reads 0x%08h, expected 0x%08h", lane, address,
                       requests[index].value(), tile_shadow(lane, address)));
      end
    end
  endtask

  task automatic check_top_readback();
    expect_register(TOP_POSITION, TOP_LANE_ENABLE, {24'b0, shadow_lane_enable});
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(TOP_POSITION, TOP_LENGTH + 8'(lane), 32'(shadow_length[lane]));
    end
  endtask

  // Configuration of several lanes, posted register by register across the
  // lanes so that no node gets two writes in a row.
  task automatic configure(bit [7:0] lanes, bit [7:0] address, bit [31:0] value [8]);
    for (int position = 0; position < 8; position++) begin
      int lane = lane_at_position(position);
      if (lanes[lane]) begin
        void'(post(position, 0, address, value[lane]));
      end
    end
  endtask

  task automatic configure_all(bit [7:0] address, bit [31:0] value);
    bit [31:0] values [8];
    foreach (values[lane]) begin
      values[lane] = value;
    end
    configure(8'hFF, address, values);
  endtask

  // PATTERN LOADING
  function automatic logic [63:0] pack_word(bit [1:0] symbols[$], int word);
    logic [63:0] packed_word = '0;
    for (int index = 0; index < 32; index++) begin
      if (32 * word + index < symbols.size()) begin
        packed_word[2 * index +: 2] = symbols[32 * word + index];
      end
    end
    return packed_word;
  endfunction

  task automatic post_load(int lane, int address, logic [63:0] word, ref ring_request requests[$]);
    requests.push_back(post(TOP_POSITION, 0, TOP_LOAD_DATA_LOW, word[31:0], STATUS_DONE));
    requests.push_back(post(TOP_POSITION, 0, TOP_LOAD_DATA_HIGH, word[63:32], STATUS_DONE));
    requests.push_back(post(TOP_POSITION, 0, TOP_LOAD_COMMAND, {21'b0, 3'(lane), 8'(address)}, STATUS_DONE));
  endtask

  // Loads are posted back to back. One refused because the previous load
  // was still pending is legal, so such words are loaded again one by one.
  task automatic load_pattern(int lane, bit [1:0] symbols[$], int words = -1);
    ring_request requests [$];
    int          retried = 0;
    if (words < 0) begin
      words = (symbols.size() + 31) / 32;
    end
    for (int word = 0; word < words; word++) begin
      post_load(lane, word, pack_word(symbols, word), requests);
      requests[$-2].check_status = 0;
      requests[$-1].check_status = 0;
      requests[$].check_status = 0;
    end
    drain();
    for (int word = 0; word < words; word++) begin
      bit refused = 0;
      for (int part = 0; part < 3; part++) begin
        ring_request request = requests[3 * word + part];
        if (!request.came_back || request.status() != STATUS_DONE) begin
          refused = 1;
          if (request.came_back && !status_matches(request.status(), STATUS_REFUSED)) begin
            fail($sformatf("load of lane %0d word %0d: status %02h", lane, word, request.status()));
          end
        end
      end
      if (refused) begin
        ring_request again [$];
        retried++;
        post_load(lane, word, pack_word(symbols, word), again);
        drain();
      end
    end
    for (int word = 0; word < words; word++) begin
      if (!word_loaded[lane][word] || shadow_word[lane][word] !== pack_word(symbols, word)) begin
        fail($sformatf("load of lane %0d word %0d did not take", lane, word));
      end
    end
    if (retried != 0) begin
      $display("note: %0d of %0d words of lane %0d were loaded again after a refusal", retried, words, lane);
    end
  endtask

  function automatic void pattern_of(int lane, bit allow_unloaded, ref logic [1:0] pattern[$]);
    pattern.delete();
    for (int position = 0; position < shadow_length[lane]; position++) begin
      int word = position / 32;
      if (!word_loaded[lane][word] && !allow_unloaded) begin
        fail($sformatf("testbench: lane %0d plays word %0d, which was never loaded", lane, word));
        allow_unloaded = 1;
      end
      if (word_loaded[lane][word]) begin
        pattern.push_back(shadow_word[lane][word][2 * (position % 32) +: 2]);
      end else begin
        pattern.push_back(unloaded_word[lane][word][2 * (position % 32) +: 2]);
      end
    end
  endfunction

  // SCOREBOARD
  // Every lane is compared with its model from the first trigger marker
  // after a start, which is sample cycle 0. Where a configuration change
  // reaches the core at a cycle the ring does not fix, the lane keeps
  // several candidate models (one for each cycle the change may land in)
  // and drops those that the port contradicts.
  class lane_candidate;
    lane_model model;
    int        generation;
    longint    born;                    // sample cycle of the last change applied
    bit        path [16];               // generations passed through
    int        grace;                   // cycles that may mix old and new values
    int        mixed;                   // cycles that did
    logic [63:0] data;
    logic [1:0]  marker;
    logic [7:0]  known;

    function new(lane_model model, int generation, longint born);
      this.model = model;
      this.generation = generation;
      this.born = born;
      foreach (path[index]) begin
        path[index] = (index == generation);
      end
      grace = 0;
      mixed = 0;
    endfunction

    function lane_candidate copy(tile_config_t config_new, int generation, longint born);
      lane_model twin = new this.model;
      lane_candidate other;
      twin.set_config(config_new);
      other = new(twin, generation, born);
      other.grace = 2;
      other.mixed = mixed;
      foreach (path[index]) begin
        other.path[index] = other.path[index] | path[index];
      end
      return other;
    endfunction

    function void advance();
      model.next_cycle(data, marker);
      known = model.known_samples();
    endfunction

    function bit agrees(logic [63:0] seen, logic [1:0] seen_marker);
      if (seen_marker !== marker) begin
        return 0;
      end
      for (int sample = 0; sample < 8; sample++) begin
        if (known[sample] && seen[8 * sample +: 8] !== data[8 * sample +: 8]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  typedef enum int {LANE_IDLE, LANE_ARMED, LANE_RESTART, LANE_PLAYING, LANE_STOPPING, LANE_FREE} lane_state_t;

  bit            scoreboard_on = 0;
  longint        edge_now = 0;
  lane_state_t   lane_state [8];
  lane_candidate candidates [8][$];
  lane_candidate waiting [8][$];        // models of a restart, until its marker
  tile_config_t  pending_config [8][$];
  longint        spawn_until [8];
  longint        sample_index [8];
  longint        first_marker_edge [8];
  longint        deadline_edge [8];
  longint        checked [8];              // sample cycles compared
  longint        checked_samples [8];      // defined samples among them
  int            slip_markers [8];
  int            trigger_markers [8];
  int            both_markers [8];
  int            idle_grace [8];
  bit            old_stream_over [8];
  bit            drop_on_mismatch [8];     // the test reports a mismatch itself
  longint        mismatch_cycle [8] = '{8{-1}};
  int            model_slips [8][$];
  bit            model_clamp [8][$];

  function automatic string show_expected(lane_candidate candidate);
    string text = "";
    for (int sample = 7; sample >= 0; sample--) begin
      text = {text, candidate.known[sample] ? $sformatf("%02h", candidate.data[8 * sample +: 8]) : ".."};
    end
    return $sformatf("%s marker %b", text, candidate.marker);
  endfunction

  function automatic void spawn(int lane);
    int            generations = pending_config[lane].size();
    lane_candidate born [$];
    // A candidate still within its grace cycles makes no others, so grace
    // cannot be passed down a line of candidates. Nor is a generation made
    // again once one of it has agreed for eight cycles.
    bit settled [int];
    foreach (candidates[lane][index]) begin
      if (sample_index[lane] - candidates[lane][index].born >= 8) begin
        settled[candidates[lane][index].generation] = 1;
      end
    end
    foreach (candidates[lane][index]) begin
      if (candidates[lane][index].grace > 0) begin
        continue;
      end
      for (int generation = candidates[lane][index].generation + 1; generation <= generations; generation++) begin
        if (settled.exists(generation)) begin
          continue;
        end
        if (candidates[lane].size() + born.size() < 48) begin
          born.push_back(candidates[lane][index].copy(pending_config[lane][generation - 1], generation, sample_index[lane]));
        end else begin
          candidate_limit_hits++;
        end
      end
    end
    foreach (born[index]) begin
      candidates[lane].push_back(born[index]);
    end
  endfunction

  function automatic void compare_cycle(int lane, logic [63:0] seen, logic [1:0] seen_marker);
    lane_candidate kept [$];
    if (edge_now <= spawn_until[lane]) begin
      spawn(lane);
    end else if (spawn_until[lane] >= 0) begin
      // The survivors of a closed window have agreed for hundreds of cycles,
      // so one stands for them all.
      lane_candidate best = settled_best(lane);
      candidates[lane].delete();
      candidates[lane].push_back(best);
      spawn_until[lane] = -1;
    end
    // The one or two sample cycles in flight at a configuration change may
    // mix old and new values, so a candidate is not judged on them.
    foreach (candidates[lane][index]) begin
      lane_candidate candidate = candidates[lane][index];
      candidate.advance();
      if (candidate.agrees(seen, seen_marker)) begin
        kept.push_back(candidate);
      end else if (candidate.grace > 0) begin
        kept.push_back(candidate);
        candidate.mixed++;
      end
      if (candidate.grace > 0) begin
        candidate.grace--;
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("lane %0d sample cycle %0d: expected %s, seen %016h marker %b", lane, sample_index[lane],
                     show_expected(candidates[lane][0]), seen, seen_marker));
      // Dropped at the first mismatch, so that its test reports the case once
      if (drop_on_mismatch[lane] && mismatch_cycle[lane] < 0) begin
        mismatch_cycle[lane] = sample_index[lane];
        lane_state[lane] = LANE_FREE;
      end
    end else begin
      candidates[lane] = kept;
    end
    model_slips[lane].push_back(candidates[lane][0].model.slip_count());
    model_clamp[lane].push_back(candidates[lane][0].model.clamp_seen());
    if (seen_marker[0]) begin
      trigger_markers[lane]++;
    end
    if (seen_marker == 2'b11) begin
      both_markers[lane]++;
    end
    if (seen_marker[1]) begin
      slip_markers[lane]++;
    end
    sample_index[lane]++;
    checked[lane]++;
    checked_samples[lane] += $countones(candidates[lane][0].known);
  endfunction

  function automatic void begin_stream(int lane);
    lane_state[lane] = LANE_PLAYING;
    first_marker_edge[lane] = edge_now;
    sample_index[lane] = 0;
    checked[lane] = 0;
    checked_samples[lane] = 0;
    slip_markers[lane] = 0;
    trigger_markers[lane] = 0;
    both_markers[lane] = 0;
    model_slips[lane].delete();
    model_clamp[lane].delete();
    deadline_edge[lane] = 0;
  endfunction

  function automatic void check_lane(int lane);
    logic [63:0] seen = dac_data[lane];
    logic [1:0]  seen_marker = dac_marker[lane];
    bit          quiet = (seen === 64'h0) && (seen_marker === 2'b00);
    case (lane_state[lane])
      LANE_IDLE: begin
        if (idle_grace[lane] > 0) begin
          idle_grace[lane]--;
        end else if (!quiet) begin
          fail($sformatf("lane %0d: output %016h marker %b while idle", lane, seen, seen_marker));
        end
      end
      LANE_ARMED: begin
        if (seen_marker[0]) begin
          begin_stream(lane);
          compare_cycle(lane, seen, seen_marker);
        end else if (!quiet) begin
          fail($sformatf("lane %0d: output %016h marker %b before the first trigger marker", lane, seen, seen_marker));
        end else if (deadline_edge[lane] != 0 && edge_now > deadline_edge[lane]) begin
          fail($sformatf("lane %0d: no trigger marker after the start", lane));
          deadline_edge[lane] = 0;
        end
      end
      LANE_RESTART: begin
        // The old stream may run on, stop or leave arbitrary samples until
        // the new stream's first marker; the plan does not fix which.
        bit old_agrees = 0;
        if (!old_stream_over[lane]) begin
          candidates[lane][0].advance();
          old_agrees = candidates[lane][0].agrees(seen, seen_marker);
          old_stream_over[lane] = !old_agrees;
        end
        if (seen_marker[0] && !old_agrees) begin
          candidates[lane] = waiting[lane];
          waiting[lane].delete();
          begin_stream(lane);
          compare_cycle(lane, seen, seen_marker);
        end else if (deadline_edge[lane] != 0 && edge_now > deadline_edge[lane]) begin
          fail($sformatf("lane %0d: no trigger marker after the restart", lane));
          deadline_edge[lane] = 0;
        end
      end
      LANE_PLAYING: begin
        compare_cycle(lane, seen, seen_marker);
      end
      LANE_STOPPING: begin
        if (quiet) begin
          lane_state[lane] = LANE_IDLE;
          idle_grace[lane] = 0;
        end else begin
          compare_cycle(lane, seen, seen_marker);
          if (deadline_edge[lane] != 0 && edge_now > deadline_edge[lane]) begin
            fail($sformatf("lane %0d: still playing after the stop", lane));
            deadline_edge[lane] = 0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A word loaded while its lane plays is taken by the lane's models from
  // the first read of that word after the SRAM write, long before the
  // word's samples reach the port.
  int          watch_lane = -1;
  int          watch_address = 0;
  logic [63:0] watch_word;

  function automatic void follow_reload();
    realtime written = -1.0;
    for (int index = write_time[watch_lane].size() - 1; index >= 0; index--) begin
      if (write_address[watch_lane][index] == watch_address) begin
        written = write_time[watch_lane][index];
        break;
      end
    end
    if (written < 0.0) begin
      return;
    end
    for (int index = read_time[watch_lane].size() - 1; index >= 0 && read_time[watch_lane][index] > written; index--) begin
      if (read_address[watch_lane][index] == watch_address) begin
        foreach (candidates[watch_lane][number]) begin
          lane_model model = candidates[watch_lane][number].model;
          for (int symbol = 0; symbol < 32; symbol++) begin
            if (32 * watch_address + symbol < model.pattern_length) begin
              model.pattern_symbols[32 * watch_address + symbol] = int'(watch_word[2 * symbol +: 2]);
            end
          end
        end
        $display("lane %0d: word %0d read again at %0.1f ns after its load at %0.1f ns", watch_lane, watch_address,
                 read_time[watch_lane][index], written);
        watch_lane = -1;
        return;
      end
    end
  endfunction

  always @(posedge clk) begin : scoreboard
    edge_now = edge_of($realtime);
    if (watch_lane >= 0) begin
      follow_reload();
    end
    if (scoreboard_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        check_lane(lane);
      end
    end
  end

  // LANE CONTROL
  function automatic lane_candidate new_candidate(int lane, tile_config_t config_start, bit allow_unloaded);
    lane_model     model = new(order);
    logic [1:0]    pattern [$];
    lane_candidate candidate;
    pattern_of(lane, allow_unloaded || config_start.prbs, pattern);
    model.start(config_start, pattern, shadow_length[lane]);
    candidate = new(model, 0, 0);
    return candidate;
  endfunction

  // Arms a lane at a start. Later entries of changes are configurations that
  // the lane may take on while it plays, in that order.
  function automatic void arm_lane(int lane, bit allow_unloaded = 0);
    lane_candidate first = new_candidate(lane, lane_config[lane], allow_unloaded);
    pending_config[lane].delete();
    spawn_until[lane] = -1;
    if (lane_state[lane] == LANE_PLAYING || lane_state[lane] == LANE_STOPPING) begin
      lane_state[lane] = LANE_RESTART;
      old_stream_over[lane] = 0;
      while (candidates[lane].size() > 1) begin
        void'(candidates[lane].pop_back());
      end
      waiting[lane].delete();
      waiting[lane].push_back(first);
    end else begin
      lane_state[lane] = LANE_ARMED;
      candidates[lane].delete();
      candidates[lane].push_back(first);
    end
    deadline_edge[lane] = 0;
  endfunction

  // A configuration change that reaches the playing lane somewhere in the
  // next cycles: candidates switch at every cycle until the window ends.
  function automatic void expect_change(int lane, tile_config_t config_new, longint window_cycles);
    pending_config[lane].push_back(config_new);
    spawn_until[lane] = edge_now + window_cycles;
  endfunction

  function automatic int lane_generation(int lane);
    return settled_best(lane).generation;
  endfunction

  // Of the candidates that have agreed for sixteen cycles or more, the one
  // of the latest configuration, then with the fewest mixed cycles. Where
  // two configurations look the same at the port, the later one counts as
  // taken.
  function automatic lane_candidate settled_best(int lane);
    lane_candidate best = null;
    foreach (candidates[lane][index]) begin
      lane_candidate candidate = candidates[lane][index];
      if (sample_index[lane] - candidate.born >= 16) begin
        if (best == null || candidate.generation > best.generation ||
            (candidate.generation == best.generation && candidate.mixed < best.mixed)) begin
          best = candidate;
        end
      end
    end
    return (best == null) ? candidates[lane][0] : best;
  endfunction

  function automatic longint change_cycle(int lane);
    return settled_best(lane).born;
  endfunction

  task automatic start_lanes(bit [7:0] lanes, bit wait_reply = 1, bit allow_unloaded = 0);
    if (shadow_lane_enable != lanes) begin
      void'(post(TOP_POSITION, 0, TOP_LANE_ENABLE, {24'b0, lanes}));
    end
    void'(post(TOP_POSITION, 0, TOP_CONTROL, CONTROL_START));
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        arm_lane(lane, allow_unloaded);
      end
    end
    if (wait_reply) begin
      drain();
      set_deadlines(lanes, 300);
    end
  endtask

  function automatic void set_deadlines(bit [7:0] lanes, int cycles);
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane] && lane_state[lane] inside {LANE_ARMED, LANE_RESTART, LANE_STOPPING}) begin
        deadline_edge[lane] = edge_now + cycles;
      end
    end
  endfunction

  task automatic wait_playing(bit [7:0] lanes);
    int waited = 0;
    for (int lane = 0; lane < 8; lane++) begin
      // A lane dropped at a mismatch has started too
      while (lanes[lane] && lane_state[lane] != LANE_PLAYING && mismatch_cycle[lane] < 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (waited >= 5000) begin
      fail($sformatf("lanes %08b did not all start", lanes));
    end
  endtask

  // Lanes that one start reaches begin in the same cycle at every rate.
  task automatic check_same_start(bit [7:0] lanes);
    longint first_edge = -1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        if (first_edge < 0) begin
          first_edge = first_marker_edge[lane];
        end else if (first_marker_edge[lane] != first_edge) begin
          fail($sformatf("lane %0d started at edge %0d, other lanes of the same start at %0d", lane,
                         first_marker_edge[lane], first_edge));
        end
      end
    end
  endtask

  task automatic stop_lanes(bit [7:0] lanes, bit read_status = 0);
    if (shadow_lane_enable != lanes) begin
      void'(post(TOP_POSITION, 0, TOP_LANE_ENABLE, {24'b0, lanes}));
    end
    void'(post(TOP_POSITION, 0, TOP_CONTROL, CONTROL_STOP));
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane] && lane_state[lane] != LANE_IDLE && lane_state[lane] != LANE_FREE) begin
        lane_state[lane] = LANE_STOPPING;
      end
    end
    drain();
    set_deadlines(lanes, 200);
    wait_idle(lanes);
    if (read_status) begin
      ring_request status [8];
      wait_cycles(60);
      for (int position = 0; position < 8; position++) begin
        if (lanes[lane_at_position(position)]) begin
          status[lane_at_position(position)] = post(position, 1, TILE_STATUS, 32'h0);
        end
      end
      drain();
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane] && status[lane].value()[0] !== 1'b0) begin
          fail($sformatf("lane %0d: STATUS.running still set after the stop", lane));
        end
        // A group still in the sequencer's pipeline at the stop must not set overrun
        if (lanes[lane] && status[lane].value()[1] !== 1'b0) begin
          fail($sformatf("lane %0d: STATUS.overrun set after the stop", lane));
        end
      end
    end
  endtask

  task automatic wait_idle(bit [7:0] lanes);
    int waited = 0;
    for (int lane = 0; lane < 8; lane++) begin
      while (lanes[lane] && lane_state[lane] == LANE_STOPPING && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Core reset: every lane goes quiet within the two stages of reset
  // distribution and the port register.
  // Resets change at the falling edge of their clock, which keeps them
  // synchronous without racing the rising edge.
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = LANE_IDLE;
      idle_grace[lane] = 4;
      candidates[lane].delete();
      waiting[lane].delete();
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1;
  endtask

  // STATUS SNAPSHOTS
  // A status read returns a snapshot taken somewhere between the post and
  // the reply; the sample cycles at the port trail the core by the
  // pipeline, so the model's count is taken over that span with margin.
  task automatic check_status_snapshot(int lane, ring_request slips, ring_request status);
    longint low_cycle;
    longint high_cycle;
    int     low_slips;
    int     high_slips;
    bit     low_clamp;
    bit     high_clamp;
    wait_cycles(60);
    low_cycle = edge_of(slips.posted_time) - first_marker_edge[lane] - 150;
    high_cycle = edge_of(status.return_time) - first_marker_edge[lane] + 40;
    if (low_cycle < 0) begin
      low_cycle = 0;
    end
    if (high_cycle >= model_slips[lane].size()) begin
      high_cycle = model_slips[lane].size() - 1;
    end
    if (high_cycle < 0) begin
      return;
    end
    low_slips = model_slips[lane][low_cycle];
    high_slips = model_slips[lane][high_cycle];
    low_clamp = model_clamp[lane][low_cycle];
    high_clamp = model_clamp[lane][high_cycle];
    if (slips.value() < low_slips || slips.value() > high_slips) begin
      fail($sformatf("lane %0d SLIP_COUNT reads %0d, model has %0d to %0d", lane, slips.value(), low_slips, high_slips));
    end
    if (status.value()[0] !== 1'b1 || status.value()[1] !== 1'b0) begin
      fail($sformatf("lane %0d STATUS reads 0x%0h while playing", lane, status.value()));
    end
    if (status.value()[2] < low_clamp || status.value()[2] > high_clamp) begin
      fail($sformatf("lane %0d STATUS.clamp reads %0d, model has %0d to %0d", lane, status.value()[2], low_clamp, high_clamp));
    end
  endtask

  task automatic check_all_snapshots(bit [7:0] lanes);
    ring_request slips [8];
    ring_request status [8];
    for (int position = 0; position < 8; position++) begin
      int lane = lane_at_position(position);
      if (lanes[lane]) begin
        slips[lane] = post(position, 1, TILE_SLIP_COUNT, 32'h0);
        status[lane] = post(position, 1, TILE_STATUS, 32'h0);
      end
    end
    drain();
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        check_status_snapshot(lane, slips[lane], status[lane]);
      end
    end
  endtask

  // BRING-UP
  task automatic bring_up(real ring_ns);
    real forced_ns;
    // A power workload can hold the ring clock at its signed-off period
    if ($value$plusargs("ring_period_ns=%f", forced_ns)) begin
      ring_ns = forced_ns;
    end
    ring_period = ring_ns;
    rst_n = 0;
    ring_rst_n = 0;
    scoreboard_on = 0;
    reset_shadows(0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = LANE_IDLE;
      idle_grace[lane] = 0;
      spawn_until[lane] = -1;
    end
    wait_ring(4);
    wait_cycles(20);
    scoreboard_on = 1;
    wait_cycles(4);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join

    // A start state that is not all zero can write the SRAMs in the first
    // cycles, before the reset has reached the load path. Those words were
    // never loaded and hold no defined value, so the model takes them as
    // written and the access log starts again here.
    begin
      int power_up_writes = 0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int index = 0; index < write_address[lane].size(); index++) begin
          unloaded_word[lane][write_address[lane][index]] = write_data[lane][index];
          power_up_writes++;
        end
      end
      if (power_up_writes != 0) begin
        $display("note: %0d SRAM writes in the power-up reset", power_up_writes);
      end
      clear_access_log();
    end
    wait_ready(200);
    if (sram_instances != 8 || unknown_instances != 0) begin
      fail($sformatf("%0d SRAM models, %0d of them outside a lane", sram_instances, unknown_instances));
    end
    begin
      bit [31:0] value;
      read_register(0, TILE_ORDER, value);
      order = int'(value);
      $display("interpolator order %0d", order);
      if (order < 2 || order > 5) begin
        fail($sformatf("ORDER reads %0d", order));
        order = 3;
      end
    end
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!host_in_ready && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!host_in_ready) begin
      fail($sformatf("host_in_ready still low %0d ring cycles after reset", limit));
    end
  endtask

  // WORKLOAD
  // PRBS31 at 4 GBd with every jitter source at full scale on every lane.
  // The window between the two FIGURE times is the steady state that the
  // power analysis uses.
  task automatic test_workload();
    bit [31:0] seeds [8];
    bit [31:0] frequencies [8];
    longint    window_start;
    longint    window_end;
    longint    counted [8];
    real       lowest = 8.0;
    int        window = 3000;
    watchdog_ns = 40000.0 + 1.2 * window;
    bring_up(10.0);
    foreach (seeds[lane]) begin
      seeds[lane] = 32'h1357_9BDF * (lane + 1);
      frequencies[lane] = 32'h0001_2345 + 32'h0000_1111 * lane;
    end
    configure_all(TILE_SOURCE, 32'h71);
    configure(8'hFF, TILE_PRBS_SEED, seeds);
    configure(8'hFF, TILE_SJ_FREQUENCY, frequencies);
    configure_all(TILE_SJ_AMPLITUDE, 32'hFFFF);
    configure_all(TILE_RJ_AMPLITUDE, 32'hFFFF);
    configure_all(TILE_BUJ_AMPLITUDE, 32'hFFFF);
    configure_all(TILE_BUJ_FILTER, 32'h1);
    configure_all(TILE_SSC_RATE, 32'h0800);
    configure_all(TILE_SSC_DEPTH, 32'hFFF);
    configure_all(TILE_JITTER_ENABLE, 32'hF);
    drain();
    watchdog_ns = $realtime + 5000.0 + 1.2 * window;
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(200);

    window_start = edge_now;
    foreach (counted[lane]) begin
      counted[lane] = checked_samples[lane];
    end
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    wait_cycles(window);
    window_end = edge_now;
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    for (int lane = 0; lane < 8; lane++) begin
      real rate = real'(checked_samples[lane] - counted[lane]) / real'(window_end - window_start);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE dac_samples_per_cycle %0.3f", lowest);
    if (lowest < 8.0) begin
      fail($sformatf("%0.3f checked samples per cycle on the slowest lane", lowest));
    end

    check_all_snapshots(8'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: %0d sample cycles checked, %0d slips, clamp %0d", lane, checked[lane],
               slip_markers[lane], candidates[lane][0].model.clamp_seen());
    end
    stop_lanes(8'hFF);
  endtask

  // LATENCY
  // Latency of a word read = port cycle of the first sample of the word's
  // first symbol - cycle in which the read is presented to the SRAM. Both
  // are taken as the clk edge that samples them, so the difference is the
  // same in either convention.
  int latency_largest = -1000;
  int lane_latency_low [8];
  int lane_latency_high [8];

  task automatic measure_latency(bit [7:0] lanes, realtime since, real gigabaud);
    for (int lane = 0; lane < 8; lane++) begin
      int     pass = 0;
      int     previous = -1;
      int     words = (shadow_length[lane] + 31) / 32;
      int     expected_address = 0;
      int     measured = 0;
      if (!lanes[lane]) begin
        continue;
      end
      for (int index = 0; index < read_time[lane].size(); index++) begin
        int     address = read_address[lane][index];
        longint symbol;
        longint sample_cycle;
        int     latency;
        if (read_time[lane][index] < since) begin
          continue;
        end
        if (address != expected_address) begin
          fail($sformatf("lane %0d at %0.1f GBd: read of word %0d where word %0d was due", lane, gigabaud, address, expected_address));
          break;
        end
        if (address <= previous) begin
          pass++;
        end
        previous = address;
        expected_address = (address + 1 < words) ? address + 1 : (words > 1 ? 1 : 0);
        symbol = longint'(pass) * shadow_length[lane] + 32 * address;
        sample_cycle = candidates[lane][0].model.first_sample_cycle(symbol);
        if (sample_cycle < 0 || sample_cycle >= checked[lane]) begin
          continue;
        end
        latency = int'(first_marker_edge[lane] + sample_cycle - edge_of(read_time[lane][index]));
        measured++;
        if (latency > latency_largest) begin
          latency_largest = latency;
        end
        if (latency < lane_latency_low[lane]) begin
          lane_latency_low[lane] = latency;
        end
        if (latency > lane_latency_high[lane]) begin
          lane_latency_high[lane] = latency;
        end
        if (latency != 20) begin
          fail($sformatf("lane %0d at %0.1f GBd: word %0d of pass %0d read to port in %0d cycles", lane, gigabaud,
                         address, pass, latency));
        end
      end
      if (measured < words) begin
        fail($sformatf("lane %0d at %0.1f GBd: only %0d word reads measured", lane, gigabaud, measured));
      end
    end
  endtask

  task automatic test_latency();
    real       rates [4] = '{2.0, 1.0, 0.5, 4.0};
    bit [1:0]  symbols [$];
    bit [31:0] steps [8];
    int        spread = 0;
    watchdog_ns = 60000.0;
    bring_up(2.63);
    foreach (lane_latency_low[lane]) begin
      lane_latency_low[lane] = 1000;
      lane_latency_high[lane] = -1000;
    end

    // Patterns of six to eight whole words, so every word starts a group
    for (int lane = 0; lane < 8; lane++) begin
      random_symbols(symbols, 32 * (6 + lane % 3));
      load_pattern(lane, symbols);
      void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(lane), 32'(symbols.size())));
    end
    drain();
    check_top_readback();

    // Rate changes at the specified ring clock. The last step write goes to
    // lane 4, the tile nearest the end of the ring, and the start follows it
    // at once.
    ring_period = 10.0;
    foreach (rates[index]) begin
      realtime since;
      int      longest = 0;
      wait_ring(2);
      clear_access_log();
      since = $realtime;
      foreach (steps[lane]) begin
        steps[lane] = {5'b0, step_of(rates[index])};
        if (32 * (6 + lane % 3) > longest) begin
          longest = 32 * (6 + lane % 3);
        end
      end
      configure(8'hFF, TILE_STEP, steps);
      start_lanes(8'hFF);
      wait_playing(8'hFF);
      check_same_start(8'hFF);
      wait_cycles(int'(2.2 * real'(longest) / rates[index]) + 40);
      if (index == 0) begin
        expect_register(TOP_POSITION, TOP_STATUS, 32'hFF, 32'hFF);
      end
      stop_lanes(8'hFF, 1);
      measure_latency(8'hFF, since, rates[index]);
    end
    expect_register(TOP_POSITION, TOP_STATUS, 32'h00, 32'hFF);

    // A restart while the lanes play leaves no stray group behind
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    wait_cycles(100);
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(300);
    check_all_snapshots(8'hFF);
    stop_lanes(8'hFF);

    begin
      int highest = -1000;
      int lowest = 1000;
      for (int lane = 0; lane < 8; lane++) begin
        highest = (lane_latency_high[lane] > highest) ? lane_latency_high[lane] : highest;
        lowest = (lane_latency_low[lane] < lowest) ? lane_latency_low[lane] : lowest;
      end
      spread = highest - lowest;
    end
    $display("FIGURE read_to_dac_cycles %0d", latency_largest);
    $display("FIGURE lane_latency_spread_cycles %0d", spread);
  endtask

  // SCAN SHIFT
  // At RTL the chains hold only the lockup latches and the top's end
  // registers, so each chain returns its input one shift cycle later. The
  // netlist's chains are checked by the project's scan simulation; this
  // run accepts any fixed chain length below the shift count.
  localparam int SHIFT_CYCLES = 8192;
  localparam int SHIFT_WINDOW = 256;
  bit chain_in [8][$];
  bit chain_out [8][$];

  task automatic shift_phase(int phase, realtime origin);
    #(origin + 2.5 * phase - $realtime);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      case (phase)
        0: scan_clk0 = 1;
        1: scan_clk1 = 1;
        2: scan_clk2 = 1;
        default: scan_clk3 = 1;
      endcase
      #5.0;
      case (phase)
        0: scan_clk0 = 0;
        1: scan_clk1 = 0;
        2: scan_clk2 = 0;
        default: scan_clk3 = 0;
      endcase
      for (int chain = 2 * phase; chain < 2 * phase + 2; chain++) begin
        bit value = 1'($urandom);
        chain_out[chain].push_back(scan_out[chain]);
        chain_in[chain].push_back(value);
        scan_in[chain] = value;
      end
      #5.0;
    end
  endtask

  // The kit's scan flop has only an inverted output, so a chain with an odd
  // number of flops returns its input inverted. Either polarity is taken,
  // and the inverted one is reported.
  function automatic int chain_length(int chain, output bit inverted);
    int total = chain_out[chain].size();
    for (int length = 1; length < total - SHIFT_WINDOW; length++) begin
      bit same = 1;
      bit opposite = 1;
      for (int index = total - SHIFT_WINDOW; index < total && (same || opposite); index++) begin
        same = same && chain_out[chain][index] == chain_in[chain][index - length];
        opposite = opposite && chain_out[chain][index] != chain_in[chain][index - length];
      end
      if (same || opposite) begin
        inverted = opposite && !same;
        return length;
      end
    end
    inverted = 0;
    return -1;
  endfunction

  task automatic park_and_set(bit shift_enable);
    // The clock muxes switch only with every clock low for a shift period.
    clock_parked = 1;
    ring_parked = 1;
    #20.0;
    scan_mode = 1;
    #10.0;
    scan_en = shift_enable;
    #10.0;
  endtask

  task automatic test_shift();
    int      accesses;
    realtime origin;
    watchdog_ns = 60000.0 + 10.0 * SHIFT_CYCLES;
    bring_up(2.63);
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = LANE_FREE;
    end
    accesses = access_count();
    park_and_set(1);
    origin = $realtime + 1.0;
    // The shift workload's window for power: every phase shifting
    $display("FIGURE shift_from_ns %0.1f", origin + 10.0);
    fork
      shift_phase(0, origin);
      shift_phase(1, origin);
      shift_phase(2, origin);
      shift_phase(3, origin);
    join
    $display("FIGURE shift_to_ns %0.1f", $realtime);
    #10.0;
    scan_en = 0;
    #10.0;
    if (access_count() != accesses) begin
      fail($sformatf("%0d SRAM accesses during shift", access_count() - accesses));
    end
    for (int chain = 0; chain < 8; chain++) begin
      bit inverted;
      int length = chain_length(chain, inverted);
      if (inverted) begin
        $display("chain %0d: %0d shift cycles from scan_in to scan_out, inverted", chain, length);
      end else begin
        $display("chain %0d: %0d shift cycles from scan_in to scan_out", chain, length);
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out does not follow scan_in", chain));
      end
    end

    // Capture mode runs the functional clocks; the design is reset after
    // the shift and must play again.
    clock_parked = 0;
    ring_parked = 0;
    bring_up(2.63);
    configure_all(TILE_SOURCE, 32'h41);
    configure_all(TILE_STEP, {5'b0, step_of(3.0)});
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    wait_cycles(300);
    stop_lanes(8'hFF);
    scan_mode = 0;
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    bit [1:0]    symbols [$];
    ring_request refused_write;
    ring_request order_read;
    ring_request first_access;
    realtime     reset_start;
    realtime     reset_end;
    int          writes_before;
    watchdog_ns = 60000.0;
    bring_up(10.0);
    // Gaps in the frame that is under way when the reset comes
    tx_gap_percent = 30;

    // Lane 0 plays a pattern, lanes 1 and 4 PRBS at other rates
    random_symbols(symbols, 128);
    load_pattern(0, symbols);
    void'(post(TOP_POSITION, 0, TOP_LENGTH, 32'd128));
    void'(post(lane_position(0), 0, TILE_STEP, {5'b0, step_of(1.0)}));
    void'(post(lane_position(1), 0, TILE_SOURCE, 32'h41));
    void'(post(lane_position(1), 0, TILE_STEP, {5'b0, step_of(2.0)}));
    void'(post(lane_position(1), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(1.5)}));
    void'(post(lane_position(1), 0, TILE_JITTER_ENABLE, 32'h2));
    void'(post(lane_position(4), 0, TILE_SOURCE, 32'h01));
    void'(post(lane_position(4), 0, TILE_STEP, {5'b0, step_of(3.0)}));
    drain();
    start_lanes(8'h13);
    wait_playing(8'h13);
    wait_cycles(200);

    // A load completes just before the reset; neither it nor the start may
    // be replayed after it.
    load_pattern(0, symbols, 1);

    // Two frames on the ring when the core reset starts: a step write that
    // reaches lane 4 in reset (refused) and a read of its ORDER (answered).
    refused_write = post(lane_position(4), 0, TILE_STEP, {5'b0, step_of(1.0)}, STATUS_REFUSED);
    order_read = post(lane_position(4), 1, TILE_ORDER, 32'h0);
    first_access = post_unchecked(lane_position(4), 0, TILE_STEP, {5'b0, step_of(1.5)});
    while (order_read.taken_time == 0.0) begin
      @(posedge ring_clk);
    end
    assert_core_reset();
    reset_start = $realtime;
    wait_cycles(600);
    if (host_in_ready) begin
      fail("host_in_ready high during the core reset");
    end
    if (first_access.taken_time != 0.0) begin
      fail("a frame was taken during the core reset");
    end
    writes_before = write_time[0].size();
    release_core_reset();
    reset_end = $realtime;
    wait_request(order_read);
    if (order_read.value() != 32'(order)) begin
      fail($sformatf("ORDER read during core reset returned %0d", order_read.value()));
    end
    wait_request(first_access);
    if (first_access.taken_time < reset_end) begin
      fail("the first access after the core reset was taken before the reset ended");
    end
    $display("first access after the core reset: taken %0.1f ns after the reset, status %02h",
             first_access.taken_time - reset_end, first_access.status());
    if (first_access.status() == STATUS_DONE) begin
      apply_tile_write(4, TILE_STEP, first_access.data);
    end else if (!status_matches(first_access.status(), STATUS_REFUSED)) begin
      fail($sformatf("first access after the core reset: status %02h", first_access.status()));
    end

    // No replay: the lanes stay idle, the SRAM sees no access, status is clear
    wait_cycles(1500);
    for (int index = 0; index < read_time[0].size(); index++) begin
      if (read_time[0][index] > reset_start + 4.0 * clock_period) begin
        fail($sformatf("SRAM read of lane 0 at %0.1f ns after the core reset began", read_time[0][index]));
        break;
      end
    end
    for (int index = writes_before; index < write_time[0].size(); index++) begin
      fail($sformatf("SRAM write of lane 0 at %0.1f ns after the core reset", write_time[0][index]));
    end
    expect_register(TOP_POSITION, TOP_STATUS, 32'h0, 32'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(lane_position(lane), TILE_STATUS, 32'h0, 32'h7);
      expect_register(lane_position(lane), TILE_SLIP_COUNT, 32'h0);
    end

    // Held copies stayed; behaviour follows them after the reload
    for (int lane = 0; lane < 8; lane++) begin
      check_lane_readback(lane);
    end
    check_top_readback();
    start_lanes(8'h13);
    wait_playing(8'h13);
    check_same_start(8'h13);
    wait_cycles(400);
    stop_lanes(8'h13);

    // A load still pending when the core reset comes: the stopped core clock
    // holds it open. The load may land in the cycles before the reset
    // reaches the top's registers, but once at most, and the ring side must
    // take the next load.
    clock_parked = 1;
    writes_before = write_time[3].size();
    write_register(TOP_POSITION, TOP_LOAD_DATA_LOW, 32'hCAFE_F00D);
    write_register(TOP_POSITION, TOP_LOAD_COMMAND, {21'b0, 3'd3, 8'd9});
    #(clock_period / 4.0);
    rst_n = 0;
    for (int lane = 0; lane < 8; lane++) begin
      idle_grace[lane] = 4;
    end
    clock_parked = 0;
    wait_cycles(100);
    release_core_reset();
    wait_ready(200);
    wait_cycles(100);
    $display("load pending at the core reset: %0d SRAM writes", write_time[3].size() - writes_before);
    if (write_time[3].size() - writes_before > 1) begin
      fail("a load pending at the core reset was written more than once");
    end
    writes_before = write_time[3].size();
    load_pattern(3, symbols, 2);
    wait_cycles(50);
    if (write_time[3].size() - writes_before != 2) begin
      fail($sformatf("%0d SRAM writes for two loads after the core reset", write_time[3].size() - writes_before));
    end
  endtask

  // RING RESET ALONE
  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    wait_ring(cycles);
    @(negedge ring_clk);
    if (host_in_ready) begin
      fail("host_in_ready high during the ring reset");
    end
    ring_rst_n = 1;
  endtask

  task automatic test_ring_reset();
    bit [1:0]     symbols [$];
    tile_config_t written;
    tile_config_t cleared;
    ring_request  in_flight;
    ring_request  first_access;
    ring_request  status_access;
    realtime      reset_end;
    int           writes_before;
    int           late_writes = 0;
    watchdog_ns = 60000.0;
    bring_up(10.0);

    // Lane 2 plays at 4 GBd with its own levels. Its length and step keep
    // their reset values, so only the levels change at the reload after
    // the ring reset. Eight words come over the ring; the rest of the
    // 8,192 symbols are the SRAM's initial contents.
    random_symbols(symbols, 8 * 32);
    load_pattern(2, symbols);
    void'(post(lane_position(2), 0, TILE_LEVELS, 32'h5A1E_E2A6));
    drain();
    start_lanes(8'h04, 1, 1);
    wait_playing(8'h04);
    wait_cycles(100);

    // Level writes whose core transfer is under way when the ring resets,
    // with the reset one to four ring cycles behind the frame and mostly one
    // cycle long, so that the transfer outlasts it. The lane plays
    // on and takes the reset levels at the reload; whether the written levels
    // reached the core first depends on how far the transfer had gone, so
    // either path is accepted.
    cleared = tile_config_reset();
    for (int delay = 1; delay <= 4; delay++) begin
      written = cleared;
      written.levels = 32'h7F30_D081 + 32'(delay);
      expect_change(2, written, 400);
      expect_change(2, cleared, 400);
      in_flight = post_unchecked(lane_position(2), 0, TILE_LEVELS, written.levels);
      while (in_flight.last_byte_time == 0.0) begin
        @(posedge ring_clk);
      end
      wait_ring(delay);
      first_access = post_unchecked(lane_position(2), 1, TILE_LEVELS, 32'h0);
      status_access = post_unchecked(TOP_POSITION, 1, TOP_STATUS, 32'h0);
      pulse_ring_reset(delay < 4 ? 1 : 4);
      reset_end = $realtime;
      wait_request(first_access);
      wait_request(status_access);
      wait_cycles(150);
      if (status_access.status() != STATUS_DONE || status_access.value() != 32'h04) begin
        fail($sformatf("top STATUS read after the ring reset: status %02h value 0x%08h, lane 2 plays",
                       status_access.status(), status_access.value()));
      end
      if (!in_flight.lost) begin
        fail("the frame in flight at the ring reset came back");
      end
      if (first_access.status() != STATUS_DONE || first_access.value() != cleared.levels) begin
        fail($sformatf("first access after the ring reset: status %02h value 0x%08h", first_access.status(),
                       first_access.value()));
      end
      if (lane_generation(2) != pending_config[2].size()) begin
        fail($sformatf("lane 2 did not take the reset levels after the ring reset %0d ring cycles behind a write", delay));
      end else begin
        string path_text = settled_best(2).path[2 * delay - 1] ? "with" : "without";
        $display("ring reset %0d cycles behind a write: first access taken %0.1f ns after it, reset levels from sample cycle %0d, %s the written levels before, %0d mixed cycles",
                 delay, first_access.taken_time - reset_end, change_cycle(2), path_text, settled_best(2).mixed);
      end
    end
    reset_shadows(1);
    stop_lanes(8'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      check_lane_readback(lane);
    end
    check_top_readback();
    expect_register(TOP_POSITION, TOP_LOAD_DATA_LOW, 32'h0);
    expect_register(TOP_POSITION, TOP_LOAD_DATA_HIGH, 32'h0);

    // A ring reset while a load command crosses into the core: the word is
    // written at most once and never after the reload.
    writes_before = write_time[2].size();
    begin
      ring_request loads [$];
      post_load(2, 100, 64'h0123_4567_89AB_CDEF, loads);
      foreach (loads[index]) begin
        loads[index].check_status = 0;
      end
      while (loads[2].last_byte_time == 0.0) begin
        @(posedge ring_clk);
      end
    end
    wait_ring(10);
    pulse_ring_reset(3);
    reset_end = $realtime;
    wait_ready(200);
    wait_cycles(400);
    for (int index = writes_before; index < write_time[2].size(); index++) begin
      if (write_time[2][index] > reset_end + 100.0) begin
        late_writes++;
      end
    end
    $display("load command cut by the ring reset: %0d SRAM writes", write_time[2].size() - writes_before);
    if (write_time[2].size() - writes_before > 1 || late_writes != 0) begin
      fail($sformatf("%0d SRAM writes for one load command, %0d after the reload", write_time[2].size() - writes_before,
                     late_writes));
    end
    if (write_time[2].size() > writes_before) begin
      word_loaded[2][100] = 1;
      shadow_word[2][100] = 64'h0123_4567_89AB_CDEF;
    end

    // The pattern stayed in the SRAM: play it again with the reset levels
    start_lanes(8'h04, 1, 1);
    wait_playing(8'h04);
    wait_cycles(300);
    stop_lanes(8'hFF);
  endtask

  // WINDOW, R1 AND R4
  // Lanes 0 to 3 carry sinusoidal jitter of 28 UI peak at 4 GBd (less at
  // orders whose taps reach further), lanes 4 to 7 a peak just inside the
  // window at other rates. No lane may slip. Then the sinusoid of lanes 0
  // to 3 is switched off near its peak.
  real window_rates [8] = '{4.0, 4.0, 4.0, 4.0, 2.0, 1.0, 0.5, 3.0};
  int  window_periods [8] = '{1000, 1400, 1800, 2200, 500, 700, 900, 600};

  task automatic test_window();
    bit [31:0] steps [8];
    bit [31:0] amplitudes [8];
    bit [31:0] frequencies [8];
    bit [31:0] sources [8];
    real       peaks [8];
    watchdog_ns = 40000.0;
    bring_up(2.63);
    for (int lane = 0; lane < 8; lane++) begin
      real forward = forward_limit(window_rates[lane], order);
      real backward = -backward_limit(window_rates[lane], order);
      peaks[lane] = (forward - 0.05 < backward) ? forward - 0.05 : backward;
      if (lane < 4 && order <= 3) begin
        peaks[lane] = 28.0;
      end
      steps[lane] = {5'b0, step_of(window_rates[lane])};
      amplitudes[lane] = {16'b0, sj_amplitude_for_peak(peaks[lane])};
      frequencies[lane] = 32'((longint'(1) << 24) / window_periods[lane]);
      sources[lane] = {25'b0, 3'((lane + 7) % 8), 3'b0, 1'b1};
      $display("lane %0d: %0.2f GBd, sinusoidal jitter %0.2f UI peak", lane, window_rates[lane], peaks[lane]);
    end
    configure(8'hFF, TILE_SOURCE, sources);
    configure(8'hFF, TILE_STEP, steps);
    configure(8'hFF, TILE_SJ_AMPLITUDE, amplitudes);
    configure(8'hFF, TILE_SJ_FREQUENCY, frequencies);
    configure_all(TILE_JITTER_ENABLE, 32'h1);
    // Full-scale levels, so the interpolator saturates on every sample
    configure_all(TILE_LEVELS, 32'h7F40_C080);
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(2300);
    check_all_snapshots(8'hFF);

    // R4: switch the sinusoid off so that the change lands near a peak. The
    // ring takes about the same time for each lane, which the first lane
    // measures.
    begin
      longint delay = 90;
      for (int lane = 0; lane < 4; lane++) begin
        tile_config_t quiet = lane_config[lane];
        longint       period = window_periods[lane];
        longint       now = edge_now - first_marker_edge[lane];
        longint       peak = period / 4 + ((now + delay + 50) / period + 1) * period;
        ring_request  request;
        longint       change;
        longint       phase;
        real          displacement;
        quiet.jitter_enable = 4'h0;
        wait_cycles(int'(peak - delay - now));
        now = edge_now - first_marker_edge[lane];
        expect_change(lane, quiet, 400);
        request = post(lane_position(lane), 0, TILE_JITTER_ENABLE, 32'h0);
        wait_request(request);
        wait_cycles(200);
        if (lane_generation(lane) != 1) begin
          fail($sformatf("lane %0d: sinusoidal jitter still on after it was switched off", lane));
          continue;
        end
        change = change_cycle(lane);
        delay = change - now;
        phase = ((change - 1) * frequencies[lane]) & 24'hFF_FFFF;
        displacement = real'((longint'(sine_of_phase(int'(phase))) * amplitudes[lane]) >>> 6) / 65536.0;
        $display("lane %0d: sinusoid off from sample cycle %0d, last displacement %0.2f UI, %0d mixed cycles", lane, change,
                 displacement, settled_best(lane).mixed);
        if (displacement < 0.8 * peaks[lane] && displacement > -0.8 * peaks[lane]) begin
          fail($sformatf("lane %0d: the sinusoid was switched off at %0.2f UI, not near its peak", lane, displacement));
        end
      end
    end
    wait_cycles(100);
    for (int lane = 0; lane < 8; lane++) begin
      if (slip_markers[lane] != 0 || candidates[lane][0].model.slip_count() != 0) begin
        fail($sformatf("lane %0d slipped %0d times (model %0d)", lane, slip_markers[lane],
                       candidates[lane][0].model.slip_count()));
      end
    end
    for (int position = 0; position < 8; position++) begin
      expect_register(position, TILE_SLIP_COUNT, 32'h0);
      expect_register(position, TILE_STATUS, 32'h1, 32'h7);
    end
    stop_lanes(8'hFF);
  endtask

  // SLIPS
  task automatic test_slips();
    bit [1:0]  symbols [$];
    bit [31:0] steps [8];
    real       rates [8] = '{4.0, 1.0, 4.0, 4.0, 0.5, 4.0, 2.0, 1.5};
    int        periods [8] = '{2000, 1200, 1000, 800, 1000, 900, 1000, 1000};
    watchdog_ns = 40000.0;
    bring_up(2.63);
    foreach (steps[lane]) begin
      steps[lane] = {5'b0, step_of(rates[lane])};
    end
    configure(8'hFF, TILE_STEP, steps);

    // Lane 0: a forward excess under one UI held for many cycles. At a
    // whole-number step the phase has no fraction, so the taps reach one UI
    // further than the plan's limit, which allows for any fraction.
    void'(post(lane_position(0), 0, TILE_SOURCE, 32'h71));
    void'(post(lane_position(0), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(forward_limit(4.0, order) + 1.6)}));
    void'(post(lane_position(0), 0, TILE_SJ_FREQUENCY, 32'((longint'(1) << 24) / periods[0])));
    void'(post(lane_position(0), 0, TILE_JITTER_ENABLE, 32'h1));
    // Lane 1: one slip at 1 GBd that the lane then keeps
    void'(post(lane_position(1), 0, TILE_SOURCE, 32'h31));
    void'(post(lane_position(1), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(forward_limit(1.0, order) + 1.5)}));
    void'(post(lane_position(1), 0, TILE_SJ_FREQUENCY, 32'((longint'(1) << 24) / periods[1])));
    void'(post(lane_position(1), 0, TILE_JITTER_ENABLE, 32'h1));
    // Lane 2: large random jitter, clamps
    void'(post(lane_position(2), 0, TILE_SOURCE, 32'h61));
    void'(post(lane_position(2), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(40.0)}));
    void'(post(lane_position(2), 0, TILE_JITTER_ENABLE, 32'h2));
    // Lane 3: a four-symbol pattern marks every group, so slips meet markers
    random_symbols(symbols, 4);
    load_pattern(3, symbols);
    void'(post(TOP_POSITION, 0, TOP_LENGTH + 3, 32'd4));
    void'(post(lane_position(3), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(forward_limit(4.0, order) + 2.0)}));
    void'(post(lane_position(3), 0, TILE_SJ_FREQUENCY, 32'((longint'(1) << 24) / periods[3])));
    void'(post(lane_position(3), 0, TILE_JITTER_ENABLE, 32'h1));
    // Lane 4: the narrow forward reach at 0.5 GBd
    void'(post(lane_position(4), 0, TILE_SOURCE, 32'h11));
    void'(post(lane_position(4), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(3.0)}));
    void'(post(lane_position(4), 0, TILE_SJ_FREQUENCY, 32'((longint'(1) << 24) / periods[4])));
    void'(post(lane_position(4), 0, TILE_JITTER_ENABLE, 32'h1));
    // Lane 5: the spread narrows the window. A depth of 926 puts 8.875 x s_min
    // 0.001 below 35, so an error of 16 in the peak depth moves the forward edge.
    void'(post(lane_position(5), 0, TILE_SOURCE, 32'h51));
    void'(post(lane_position(5), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(forward_limit(3.75, order) + 1.5)}));
    void'(post(lane_position(5), 0, TILE_SJ_FREQUENCY, 32'((longint'(1) << 24) / periods[5])));
    void'(post(lane_position(5), 0, TILE_SSC_RATE, 32'h0400));
    void'(post(lane_position(5), 0, TILE_SSC_DEPTH, 32'd926));
    void'(post(lane_position(5), 0, TILE_JITTER_ENABLE, 32'h9));
    // Lane 6: bounded jitter at full scale
    void'(post(lane_position(6), 0, TILE_SOURCE, 32'h21));
    void'(post(lane_position(6), 0, TILE_BUJ_AMPLITUDE, 32'hFFFF));
    void'(post(lane_position(6), 0, TILE_BUJ_FILTER, 32'h3));
    void'(post(lane_position(6), 0, TILE_JITTER_ENABLE, 32'h4));
    // Lane 7: all sources at once
    void'(post(lane_position(7), 0, TILE_SOURCE, 32'h01));
    void'(post(lane_position(7), 0, TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(6.0)}));
    void'(post(lane_position(7), 0, TILE_SJ_FREQUENCY, 32'h0003_0000));
    void'(post(lane_position(7), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(2.0)}));
    void'(post(lane_position(7), 0, TILE_BUJ_AMPLITUDE, {16'b0, amplitude_of(4.0)}));
    void'(post(lane_position(7), 0, TILE_SSC_RATE, 32'h1000));
    void'(post(lane_position(7), 0, TILE_SSC_DEPTH, 32'h800));
    void'(post(lane_position(7), 0, TILE_JITTER_ENABLE, 32'hF));
    drain();

    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(periods[0] / 2);
    if (slip_markers[0] != 1) begin
      fail($sformatf("lane 0: %0d slips over the first positive excursion, expected one", slip_markers[0]));
    end
    wait_cycles(2000);
    check_all_snapshots(8'hFF);
    if (slip_markers[1] != 1) begin
      fail($sformatf("lane 1: %0d slips, expected one that the lane keeps", slip_markers[1]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: %0d slips, clamp %0d, %0d trigger markers", lane, slip_markers[lane],
               candidates[lane][0].model.clamp_seen(), trigger_markers[lane]);
    end
    if (both_markers[3] == 0) begin
      fail("lane 3: no cycle with both markers");
    end
    if (!candidates[2][0].model.clamp_seen()) begin
      fail("lane 2: the random jitter never clamped");
    end
    stop_lanes(8'hFF);

    // A start clears the clamp flag and the slip count
    void'(post(lane_position(2), 0, TILE_JITTER_ENABLE, 32'h0));
    drain();
    start_lanes(8'h04);
    wait_playing(8'h04);
    wait_cycles(100);
    expect_register(lane_position(2), TILE_STATUS, 32'h1, 32'h7);
    expect_register(lane_position(2), TILE_SLIP_COUNT, 32'h0);
    stop_lanes(8'hFF);
  endtask

  // PATTERN LOOPS, R7
  task automatic play_loops(int lane, int length, int loops);
    int cycles = (loops * length + 3) / 4 + 60;
    void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(lane), 32'(length)));
    drain();
    clear_access_log();
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(cycles);
    if (trigger_markers[lane] < loops) begin
      fail($sformatf("length %0d: %0d trigger markers over %0d loops", length, trigger_markers[lane], loops));
    end
    if (checked[lane] * 4 < loops * length) begin
      fail($sformatf("length %0d: only %0d sample cycles checked", length, checked[lane]));
    end
    stop_lanes(8'(1 << lane));
    $display("length %0d: %0d sample cycles over %0d loops, %0d trigger markers, %0d reads", length,
             checked[lane], loops, trigger_markers[lane], read_time[lane].size());
  endtask

  task automatic test_loops();
    bit [1:0]  symbols [$];
    int        lane = 5;
    int        lengths [8] = '{245, 246, 247, 249, 250, 251, 253, 254};
    real       rates [8] = '{1.5, 2.5, 1.0, 3.0, 0.5, 3.5, 2.0, 1.25};
    bit [31:0] steps [8];
    watchdog_ns = 80000.0;
    bring_up(2.63);
    prbs13q(symbols);
    load_pattern(lane, symbols);
    play_loops(lane, 8191, 3);
    play_loops(lane, 65, 4);
    play_loops(lane, 8161, 4);

    // Every lane below 4 GBd, with a length that is no multiple of four, so
    // from the second pass on the groups straddle words between credits
    for (int other = 0; other < 8; other++) begin
      random_symbols(symbols, 8 * 32);
      load_pattern(other, symbols);
      steps[other] = {5'b0, step_of(rates[other])};
      void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(other), 32'(lengths[other])));
    end
    configure(8'hFF, TILE_STEP, steps);
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(2200);
    for (int other = 0; other < 8; other++) begin
      if (trigger_markers[other] < 3) begin
        fail($sformatf("lane %0d, length %0d at %0.2f GBd: %0d trigger markers", other, lengths[other], rates[other],
                       trigger_markers[other]));
      end
    end
    stop_lanes(8'hFF, 1);
  endtask

  // PRBS ORDERS AND REGISTER RULES
  task automatic test_prbs();
    bit [31:0] seeds [8] = '{32'h7FFF_FFFF, 32'h0000_0155, 32'h7FFF_F800, 32'h0000_1ABC,
                             32'h0000_2BCD, 32'h000A_BCDE, 32'h0012_3456, 32'h5A5A_5A5A};
    real       rates [8] = '{4.0, 3.7, 2.5, 1.0, 0.5, 1.75, 3.0, 0.625};
    bit [31:0] steps [8];
    bit [31:0] sources [8];
    bit [31:0] value;
    ring_request request;
    watchdog_ns = 40000.0;
    bring_up(2.63);
    // Bytes of a frame may come with gaps between them
    tx_gap_percent = 25;
    foreach (steps[lane]) begin
      steps[lane] = {5'b0, step_of(rates[lane])};
      sources[lane] = {25'b0, 3'(lane), 3'b0, 1'b1};
    end
    configure(8'hFF, TILE_SOURCE, sources);
    configure(8'hFF, TILE_STEP, steps);
    configure(8'hFF, TILE_PRBS_SEED, seeds);
    void'(post(lane_position(1), 0, TILE_LEVELS, 32'h7F40_C080));
    void'(post(lane_position(5), 0, TILE_LEVELS, 32'h1020_3040));
    drain();

    // Half the lanes first; the other half starts while they play, which
    // must leave them running.
    start_lanes(8'h0F);
    wait_playing(8'h0F);
    wait_cycles(150);
    start_lanes(8'hF0);
    wait_playing(8'hF0);
    wait_cycles(300);

    // Refused writes change nothing
    write_register(lane_position(0), TILE_STEP, 32'h007F_FFFF, STATUS_REFUSED);
    write_register(lane_position(1), TILE_STEP, 32'h0400_0001, STATUS_REFUSED);
    if (order == 5) begin
      write_register(lane_position(2), TILE_STEP, 32'h0080_0000, STATUS_REFUSED);
    end
    write_register(lane_position(3), TILE_BUJ_FILTER, 32'h0, STATUS_REFUSED);
    write_register(TOP_POSITION, TOP_LENGTH + 2, 32'd3, STATUS_REFUSED);
    write_register(TOP_POSITION, TOP_LENGTH + 2, 32'd8193, STATUS_REFUSED);
    write_register(lane_position(4), TILE_SLIP_COUNT, 32'h5, STATUS_NO_REGISTER);
    write_register(lane_position(5), TILE_STATUS, 32'h5, STATUS_NO_REGISTER);
    write_register(lane_position(6), TILE_ORDER, 32'h5, STATUS_NO_REGISTER);
    write_register(lane_position(7), 8'h0C, 32'h5, STATUS_NO_REGISTER);
    write_register(lane_position(0), 8'hFF, 32'h5, STATUS_NO_REGISTER);
    write_register(TOP_POSITION, TOP_STATUS, 32'h5, STATUS_NO_REGISTER);
    write_register(TOP_POSITION, 8'h03, 32'h5, STATUS_NO_REGISTER);
    read_register(lane_position(1), 8'h1E, value, STATUS_NO_REGISTER);
    read_register(TOP_POSITION, 8'h20, value, STATUS_NO_REGISTER);

    // Frames for no node come back untouched
    for (int hop = 9; hop <= 15; hop++) begin
      request = post(hop, hop % 2, TILE_STEP, 32'h0123_4567, STATUS_NONE);
      wait_request(request);
    end
    wait_cycles(200);
    for (int lane = 0; lane < 8; lane++) begin
      check_lane_readback(lane);
    end
    check_top_readback();
    expect_register(lane_position(6), TILE_ORDER, 32'(order));

    // Restart every lane while it plays
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(300);

    // A stop reaches only the enabled lanes
    stop_lanes(8'h0F, 1);
    wait_cycles(150);
    stop_lanes(8'hF0, 1);

    // Unused bits read as zero
    write_register(lane_position(2), TILE_SOURCE, 32'hFFFF_FFF1);
    expect_register(lane_position(2), TILE_SOURCE, 32'h71);
    write_register(lane_position(3), TILE_JITTER_ENABLE, 32'hFFFF_FFF0);
    expect_register(lane_position(3), TILE_JITTER_ENABLE, 32'h0);

    // Start and stop in one write: the stop wins
    void'(post(TOP_POSITION, 0, TOP_CONTROL, CONTROL_START | CONTROL_STOP));
    drain();
    wait_cycles(200);
    expect_register(TOP_POSITION, TOP_STATUS, 32'h0, 32'hFF);
    start_lanes(8'h0C);
    wait_playing(8'h0C);
    wait_cycles(100);
    void'(post(TOP_POSITION, 0, TOP_CONTROL, CONTROL_START | CONTROL_STOP));
    lane_state[2] = LANE_STOPPING;
    lane_state[3] = LANE_STOPPING;
    drain();
    set_deadlines(8'h0C, 200);
    wait_idle(8'h0C);
    wait_cycles(50);
  endtask

  // EACH JITTER SOURCE
  task automatic test_jitter();
    real          rates [8] = '{4.0, 2.0, 1.0, 3.0, 4.0, 0.5, 1.5, 0.625};
    bit [31:0]    steps [8];
    bit [31:0]    sources [8];
    tile_config_t enabled;
    ring_request  request;
    watchdog_ns = 40000.0;
    bring_up(2.63);
    foreach (steps[lane]) begin
      steps[lane] = {5'b0, step_of(rates[lane])};
    end
    configure(8'hFF, TILE_STEP, steps);
    foreach (sources[lane]) begin
      sources[lane] = {25'b0, 3'((lane + 3) % 8), 3'b0, 1'b1};
    end
    configure(8'hFF, TILE_SOURCE, sources);
    configure_all(TILE_LEVELS, 32'h7F40_C080);
    // Lane 0: sinusoid alone
    void'(post(lane_position(0), 0, TILE_SJ_AMPLITUDE, {16'b0, amplitude_of(12.0)}));
    void'(post(lane_position(0), 0, TILE_SJ_FREQUENCY, 32'h00_9000));
    void'(post(lane_position(0), 0, TILE_JITTER_ENABLE, 32'h1));
    // Lane 1: random alone
    void'(post(lane_position(1), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(6.0)}));
    void'(post(lane_position(1), 0, TILE_JITTER_ENABLE, 32'h2));
    // Lanes 2 and 3: bounded, fastest and slowest filter
    void'(post(lane_position(2), 0, TILE_BUJ_AMPLITUDE, {16'b0, amplitude_of(3.0)}));
    void'(post(lane_position(2), 0, TILE_BUJ_FILTER, 32'h1));
    void'(post(lane_position(2), 0, TILE_JITTER_ENABLE, 32'h4));
    void'(post(lane_position(3), 0, TILE_BUJ_AMPLITUDE, {16'b0, amplitude_of(20.0)}));
    void'(post(lane_position(3), 0, TILE_BUJ_FILTER, 32'h7));
    void'(post(lane_position(3), 0, TILE_JITTER_ENABLE, 32'h4));
    // Lanes 4 and 5: spread alone, full depth at 4 GBd and at 0.5 GBd
    void'(post(lane_position(4), 0, TILE_SSC_RATE, 32'h0800));
    void'(post(lane_position(4), 0, TILE_SSC_DEPTH, 32'hFFF));
    void'(post(lane_position(4), 0, TILE_JITTER_ENABLE, 32'h8));
    void'(post(lane_position(5), 0, TILE_SSC_RATE, 32'h1234));
    void'(post(lane_position(5), 0, TILE_SSC_DEPTH, 32'hFFF));
    void'(post(lane_position(5), 0, TILE_JITTER_ENABLE, 32'h8));
    // Lane 6: all four, moderate
    void'(post(lane_position(6), 0, TILE_SJ_AMPLITUDE, {16'b0, amplitude_of(3.0)}));
    void'(post(lane_position(6), 0, TILE_SJ_FREQUENCY, 32'h02_0000));
    void'(post(lane_position(6), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(1.0)}));
    void'(post(lane_position(6), 0, TILE_BUJ_AMPLITUDE, {16'b0, amplitude_of(2.0)}));
    void'(post(lane_position(6), 0, TILE_SSC_RATE, 32'h0100));
    void'(post(lane_position(6), 0, TILE_SSC_DEPTH, 32'h400));
    void'(post(lane_position(6), 0, TILE_JITTER_ENABLE, 32'hF));
    // Lane 7: sources enabled while it plays, below
    void'(post(lane_position(7), 0, TILE_SJ_AMPLITUDE, {16'b0, amplitude_of(0.3)}));
    void'(post(lane_position(7), 0, TILE_SJ_FREQUENCY, 32'h04_0000));
    void'(post(lane_position(7), 0, TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(0.2)}));
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(600);

    // A source starts from its initial state whenever it is enabled
    enabled = lane_config[7];
    enabled.jitter_enable = 4'h3;
    expect_change(7, enabled, 300);
    request = post(lane_position(7), 0, TILE_JITTER_ENABLE, 32'h3);
    wait_request(request);
    wait_cycles(150);
    if (lane_generation(7) != 1) begin
      fail("lane 7: the enabled sources did not take effect");
    end else begin
      $display("lane 7: sinusoidal and random jitter on from sample cycle %0d, %0d mixed cycles", change_cycle(7),
               settled_best(7).mixed);
    end
    wait_cycles(1200);
    check_all_snapshots(8'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: %0d slips, clamp %0d", lane, slip_markers[lane], candidates[lane][0].model.clamp_seen());
    end

    // A stop that leaves lanes 0 to 3 playing, the reverse of the prbs run
    stop_lanes(8'hF0, 1);
    wait_cycles(150);
    check_all_snapshots(8'h0F);
    stop_lanes(8'h0F, 1);
  endtask

  // SOURCES SWITCHED WHILE PLAYING
  // Each lane switches on its three displacement sources while it plays,
  // then one of them off and on again: that source starts from its initial
  // state and the other two run on. The next start, from idle and while
  // playing, restarts all three.
  int enable_off_source [8] = '{0, 1, 2, 0, 1, 0, 2, 1};

  task automatic change_enables(bit [31:0] masks [8], string what);
    for (int lane = 0; lane < 8; lane++) begin
      tile_config_t changed = lane_config[lane];
      changed.jitter_enable = masks[lane][3:0];
      expect_change(lane, changed, 600);
    end
    configure(8'hFF, TILE_JITTER_ENABLE, masks);
    drain();
    wait_cycles(300);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_generation(lane) != pending_config[lane].size()) begin
        fail($sformatf("lane %0d: %s did not take effect", lane, what));
      end
    end
  endtask

  task automatic test_enables();
    real       rates [8] = '{2.0, 3.0, 1.5, 1.25, 2.5, 1.0, 3.5, 4.0};
    bit [31:0] steps [8];
    bit [31:0] sources [8];
    bit [31:0] frequencies [8];
    bit [31:0] all_on [8];
    bit [31:0] one_off [8];
    watchdog_ns = 40000.0;
    bring_up(2.63);
    foreach (steps[lane]) begin
      steps[lane] = {5'b0, step_of(rates[lane])};
      sources[lane] = {25'b0, 3'(lane), 3'b0, 1'b1};
      frequencies[lane] = 32'h01_3000 + 32'h1700 * lane;
      all_on[lane] = 32'h7;
      one_off[lane] = 32'h7 & ~(32'h1 << enable_off_source[lane]);
    end
    configure(8'hFF, TILE_STEP, steps);
    configure(8'hFF, TILE_SOURCE, sources);
    configure(8'hFF, TILE_SJ_FREQUENCY, frequencies);
    configure_all(TILE_SJ_AMPLITUDE, {16'b0, sj_amplitude_for_peak(1.0)});
    configure_all(TILE_RJ_AMPLITUDE, {16'b0, amplitude_of(0.75)});
    configure_all(TILE_BUJ_AMPLITUDE, {16'b0, amplitude_of(1.0)});
    configure_all(TILE_BUJ_FILTER, 32'h2);
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(200);

    // On, one off, on again
    change_enables(all_on, "switching on the sources");
    change_enables(one_off, "switching one source off");
    change_enables(all_on, "switching that source on again");
    wait_cycles(300);
    check_all_snapshots(8'hFF);
    stop_lanes(8'hFF, 1);

    // Switched off and on while idle, then a start and a restart
    configure(8'hFF, TILE_JITTER_ENABLE, one_off);
    drain();
    configure(8'hFF, TILE_JITTER_ENABLE, all_on);
    drain();
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    wait_cycles(300);
    start_lanes(8'hFF);
    wait_playing(8'hFF);
    check_same_start(8'hFF);
    wait_cycles(400);
    check_all_snapshots(8'hFF);
    stop_lanes(8'hFF, 1);
  endtask

  // REQUESTS THAT MEET
  task automatic test_requests();
    bit [1:0]     symbols [$];
    bit [1:0]     changed [$];
    ring_request  first;
    ring_request  second;
    int           writes_before;
    int           lane = 6;
    watchdog_ns = 40000.0;
    bring_up(2.63);

    // A ring write while the core copy updates is refused; a stopped core
    // clock holds the transfer open.
    clock_parked = 1;
    first = post(lane_position(1), 0, TILE_STEP, {5'b0, step_of(2.0)});
    second = post(lane_position(1), 0, TILE_STEP, {5'b0, step_of(3.0)}, STATUS_REFUSED);
    wait_request(second);
    lane_config[1].step = step_of(2.0);
    expect_register(lane_position(1), TILE_STEP, {5'b0, step_of(2.0)});

    // A load command while a load is pending is refused
    first = post(TOP_POSITION, 0, TOP_LOAD_DATA_LOW, 32'h1111_1111);
    first = post(TOP_POSITION, 0, TOP_LOAD_COMMAND, {21'b0, 3'd6, 8'd200});
    second = post(TOP_POSITION, 0, TOP_LOAD_COMMAND, {21'b0, 3'd6, 8'd201}, STATUS_REFUSED);
    void'(post(TOP_POSITION, 0, TOP_LOAD_DATA_LOW, 32'h2222_2222, STATUS_REFUSED));
    drain();
    clock_parked = 0;
    wait_cycles(100);
    if (write_time[6].size() != 1 || write_address[6][0] != 200 || write_data[6][0] !== 64'h0000_0000_1111_1111) begin
      fail($sformatf("lane 6: %0d SRAM writes after one accepted load", write_time[6].size()));
    end
    expect_register(TOP_POSITION, TOP_LOAD_DATA_LOW, 32'h1111_1111);

    // Lane 1 plays at the step that was accepted
    void'(post(lane_position(1), 0, TILE_SOURCE, 32'h21));
    drain();
    start_lanes(8'h02);
    wait_playing(8'h02);
    wait_cycles(100);
    stop_lanes(8'h02);

    // Loads while the lane plays: one to a word that the sequencer reads
    // again in later passes, and one to word 0, which the sequencer keeps
    // and only takes at the next start.
    random_symbols(symbols, 512);
    load_pattern(lane, symbols);
    void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(lane), 32'd512));
    void'(post(lane_position(lane), 0, TILE_STEP, {5'b0, step_of(2.0)}));
    drain();
    clear_access_log();
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(300);
    changed = symbols;
    for (int index = 0; index < 32; index++) begin
      changed[32 * 3 + index] = 2'(~symbols[32 * 3 + index]);
      changed[index] = 2'(symbols[index] + 1);
    end
    watch_lane = lane;
    watch_address = 3;
    watch_word = pack_word(changed, 3);
    writes_before = write_time[lane].size();
    begin
      ring_request loads [$];
      post_load(lane, 3, pack_word(changed, 3), loads);
      post_load(lane, 0, pack_word(changed, 0), loads);
      drain();
    end
    wait_cycles(700);
    if (watch_lane >= 0) begin
      fail("the loaded word 3 was never read again");
      watch_lane = -1;
    end
    if (write_time[lane].size() != writes_before + 2) begin
      fail($sformatf("lane %0d: %0d SRAM writes for two loads", lane, write_time[lane].size() - writes_before));
    end
    stop_lanes(8'(1 << lane));

    // The next start plays both new words
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(600);
    stop_lanes(8'(1 << lane));
  endtask

  // LANES TAKEN OFF THE SCOREBOARD
  task automatic stop_lane(int lane);
    stop_lanes(8'(1 << lane));
    if (lane_state[lane] == LANE_FREE) begin
      wait_cycles(40);
      lane_state[lane] = LANE_IDLE;
      idle_grace[lane] = 0;
    end
  endtask

  // Core reset from the clk falling edge nearest a moment
  task automatic pulse_core_reset_at(realtime moment, int cycles, output realtime fall);
    while ($realtime + 1.5 * clock_period <= moment) begin
      @(negedge clk);
    end
    assert_core_reset();
    fall = $realtime;
    repeat (cycles - 1) @(negedge clk);
    release_core_reset();
  endtask

  // The master and each tile node delay a byte by one ring cycle, so the
  // top's node samples byte 5 of a frame taken whole 14 ring cycles after
  // the master took byte 0.
  task automatic wait_byte5_time(ring_request request, output realtime arrival);
    while (request.taken_time == 0.0) begin
      @(posedge ring_clk);
    end
    arrival = request.taken_time + 14.0 * ring_period;
  endtask

  function automatic bit taken_whole(ring_request request);
    return request.last_byte_time - request.taken_time < 6.5 * ring_period;
  endfunction

  function automatic string fall_text(real lead);
    return $sformatf("rst_n falling %0.2f ns %s byte 5 at the top's node", (lead < 0.0) ? -lead : lead,
                     (lead < 0.0) ? "after" : "before");
  endfunction

  // PRBS ORDER TAKEN AT START
  task automatic test_prbs_order();
    int     lane = 3;
    int     other = 6;
    longint written;
    watchdog_ns = $realtime + 20000.0;
    bring_up(2.63);
    drop_on_mismatch[lane] = 1;
    drop_on_mismatch[other] = 1;

    // SOURCE written while the lane plays
    void'(post(lane_position(lane), 0, TILE_SOURCE, 32'h71));
    void'(post(lane_position(lane), 0, TILE_STEP, {5'b0, step_of(3.0)}));
    void'(post(lane_position(lane), 0, TILE_PRBS_SEED, 32'h2468_ACE1));
    drain();
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(300);
    write_register(lane_position(lane), TILE_SOURCE, 32'h01);
    written = sample_index[lane];
    wait_cycles(300);
    if (mismatch_cycle[lane] >= 0) begin
      fail($sformatf("lane %0d: SOURCE written with order PRBS7 while PRBS31 played changed the stream at sample cycle %0d",
                     lane, mismatch_cycle[lane]));
    end else begin
      $display("lane %0d: PRBS31 checked to sample cycle %0d, SOURCE answered at sample cycle %0d", lane,
               sample_index[lane], written);
    end
    stop_lane(lane);
    expect_register(lane_position(lane), TILE_SOURCE, 32'h01);

    // Ring reset alone under the stream. STEP and LEVELS keep their reset
    // values, so the reload changes only SOURCE and the seed.
    void'(post(lane_position(other), 0, TILE_SOURCE, 32'h71));
    void'(post(lane_position(other), 0, TILE_PRBS_SEED, 32'h1357_9BDF));
    drain();
    start_lanes(8'(1 << other));
    wait_playing(8'(1 << other));
    wait_cycles(300);
    pulse_ring_reset(3);
    reset_shadows(1);
    wait_ready(200);
    // Wait for the reload
    expect_register(lane_position(other), TILE_SOURCE, 32'h00);
    written = sample_index[other];
    wait_cycles(300);
    if (mismatch_cycle[other] >= 0) begin
      fail($sformatf("lane %0d: the reload after a ring reset alone changed the running PRBS31 stream at sample cycle %0d",
                     other, mismatch_cycle[other]));
    end else begin
      $display("lane %0d: PRBS31 checked to sample cycle %0d, reloaded before sample cycle %0d", other,
               sample_index[other], written);
    end
    stop_lane(other);
  endtask

  // LOAD ANSWERED NEAR A CORE RESET
  task automatic test_load_at_reset();
    int          lane = 6;
    bit [1:0]    symbols [$];
    real         done_lead = -1000.0;        // earliest fall of rst_n answered done
    real         refused_lead = 1000.0;      // latest fall of rst_n refused
    int          refused_count = 0;
    int          done_count = 0;
    watchdog_ns = $realtime + 80000.0;
    // Frames whole, so that byte 5 reaches the node at a known edge
    tx_gap_percent = 0;
    bring_up(10.0);
    drop_on_mismatch[lane] = 1;

    random_symbols(symbols, 64);
    load_pattern(lane, symbols);
    void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(lane), 32'd64));
    drain();
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(40);
    stop_lanes(8'(1 << lane));

    // rst_n falls from 38 ns before byte 5 reaches the node to 2 ns after
    for (int trial = 0; trial < 41; trial++) begin
      real         lead = 38.0 - real'(trial);
      int          hold = 12 + (trial * 11) % 29;
      int          word = trial % 2;
      logic [63:0] value = {$urandom, $urandom};
      int          writes_before = write_time[lane].size();
      int          writes;
      logic [63:0] kept = shadow_word[lane][word];
      ring_request command;
      realtime     arrival;
      realtime     fall;
      string       outcome;
      void'(post(TOP_POSITION, 0, TOP_LOAD_DATA_LOW, value[31:0]));
      void'(post(TOP_POSITION, 0, TOP_LOAD_DATA_HIGH, value[63:32]));
      command = post_unchecked(TOP_POSITION, 0, TOP_LOAD_COMMAND, {21'b0, 3'(lane), 8'(word)});
      wait_byte5_time(command, arrival);
      pulse_core_reset_at(arrival - lead, hold, fall);
      wait_request(command);
      wait_ready(200);
      wait_cycles(50);
      lead = arrival - fall;
      if (!taken_whole(command)) begin
        fail("load command: its bytes were not taken back to back");
      end

      writes = write_time[lane].size() - writes_before;
      if (command.status() == STATUS_DONE) begin
        outcome = "done";
        done_count++;
        done_lead = (lead > done_lead) ? lead : done_lead;
        if (writes != 1 || write_address[lane][writes_before] != word || write_data[lane][writes_before] !== value) begin
          fail($sformatf("load answered done with %s: %0d SRAM writes, expected word %0d written once", fall_text(lead),
                         writes, word));
        end
      end else if (command.status() == STATUS_REFUSED) begin
        outcome = "refused";
        refused_count++;
        refused_lead = (lead < refused_lead) ? lead : refused_lead;
        if (writes != 0) begin
          fail($sformatf("load refused with %s: %0d SRAM writes", fall_text(lead), writes));
        end
      end else begin
        outcome = $sformatf("status %02h", command.status());
        fail($sformatf("load with %s came back with status %02h", fall_text(lead), command.status()));
      end

      // Word played at the next start
      mismatch_cycle[lane] = -1;
      start_lanes(8'(1 << lane));
      wait_playing(8'(1 << lane));
      wait_cycles(40);
      if (mismatch_cycle[lane] >= 0) begin
        fail($sformatf("load %s with %s: the next start does not play the %s word %0d", outcome, fall_text(lead),
                       outcome == "done" ? "new" : "old", word));
      end
      stop_lane(lane);
      $display("%s, low %2d cycles: load of word %0d %s, %0d SRAM writes", fall_text(lead), hold, word, outcome, writes);

      // The model follows what the SRAM holds, so a lost or stray write fails one trial only
      shadow_word[lane][word] = (writes != 0) ? write_data[lane][write_time[lane].size() - 1] : kept;
    end
    $display("loads done up to %s, refused from %s (%0d done, %0d refused)", fall_text(done_lead),
             fall_text(refused_lead), done_count, refused_count);
  endtask

  // START ANSWERED NEAR A CORE RESET
  // The lane is armed at the fall of rst_n, so the scoreboard compares every
  // sample cycle from the first trigger marker with the configured model.
  real start_lead_ns [10] = '{5.0, 3.0, 9.0, 14.0, 20.0, 27.0, 33.0, 4.0, 8.0, 16.0};   // fall before byte 5
  int  start_hold_cycles [10] = '{20, 12, 39, 31, 16, 25, 12, 1, 6, 12};

  task automatic test_start_at_reset();
    int       lane = 1;
    bit [1:0] symbols [$];
    watchdog_ns = $realtime + 40000.0;
    // Frames whole, so that byte 5 reaches the node at a known edge
    tx_gap_percent = 0;
    bring_up(10.0);
    drop_on_mismatch[lane] = 1;

    random_symbols(symbols, 64);
    load_pattern(lane, symbols);
    void'(post(TOP_POSITION, 0, TOP_LENGTH + 8'(lane), 32'd64));
    void'(post(TOP_POSITION, 0, TOP_LANE_ENABLE, 32'(1 << lane)));
    void'(post(lane_position(lane), 0, TILE_STEP, 32'h2BF_BAEF));
    void'(post(lane_position(lane), 0, TILE_LEVELS, 32'h5B47_E85E));
    drain();

    // Reference start
    start_lanes(8'(1 << lane));
    wait_playing(8'(1 << lane));
    wait_cycles(100);
    if (mismatch_cycle[lane] >= 0) begin
      fail($sformatf("lane %0d: a normal start does not play the configured stream (sample cycle %0d)", lane,
                     mismatch_cycle[lane]));
    end
    stop_lane(lane);

    foreach (start_lead_ns[trial]) begin
      ring_request start;
      realtime     arrival;
      realtime     fall;
      longint      release_cycle;
      int          waited = 0;
      real         lead;
      mismatch_cycle[lane] = -1;
      start = post_unchecked(TOP_POSITION, 0, TOP_CONTROL, CONTROL_START);
      wait_byte5_time(start, arrival);
      fork
        pulse_core_reset_at(arrival - start_lead_ns[trial], start_hold_cycles[trial], fall);
        begin
          // Lane armed at the fall
          @(negedge rst_n);
          #(clock_period / 4.0);
          arm_lane(lane);
        end
      join
      release_cycle = edge_of($realtime + clock_period / 4.0);
      lead = arrival - fall;
      wait_request(start);
      wait_ready(200);
      if (!taken_whole(start)) begin
        fail("start: its bytes were not taken back to back");
      end

      if (start.status() == STATUS_DONE) begin
        while (lane_state[lane] == LANE_ARMED && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        if (lane_state[lane] == LANE_ARMED) begin
          fail($sformatf("lane %0d: start answered done with %s, low %0d cycles, but the lane never played", lane,
                         fall_text(lead), start_hold_cycles[trial]));
          lane_state[lane] = LANE_IDLE;
        end else begin
          wait_cycles(80);
          if (mismatch_cycle[lane] >= 0) begin
            fail($sformatf("lane %0d: start answered done with %s, low %0d cycles: the stream differs from its configuration at sample cycle %0d",
                           lane, fall_text(lead), start_hold_cycles[trial], mismatch_cycle[lane]));
          end
          $display("%s, low %2d cycles: start done, first sample cycle %0d cycles after the first edge with rst_n high, %0d sample cycles checked",
                   fall_text(lead), start_hold_cycles[trial], first_marker_edge[lane] - release_cycle, checked[lane]);
          stop_lane(lane);
        end
      end else if (start.status() == STATUS_REFUSED) begin
        wait_cycles(300);
        if (lane_state[lane] != LANE_ARMED) begin
          fail($sformatf("lane %0d: start refused with %s, but the lane played", lane, fall_text(lead)));
          stop_lane(lane);
        end
        lane_state[lane] = LANE_IDLE;
        $display("%s, low %2d cycles: start refused, lane idle", fall_text(lead), start_hold_cycles[trial]);
      end else begin
        fail($sformatf("start with %s came back with status %02h", fall_text(lead), start.status()));
        stop_lane(lane);
      end
    end
  endtask

  // RUN SELECTION
  initial begin
    if ($value$plusargs("period_ns=%f", clock_period)) begin
      if (clock_period <= 0.0) begin
        clock_period = 1.0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk %0.3f ns", test_name, clock_period);
    case (test_name)
      "workload":          test_workload();
      "latency":           test_latency();
      "shift":             test_shift();
      "core_reset": begin
        test_core_reset();
        test_start_at_reset();
      end
      "ring_reset":        test_ring_reset();
      "window":            test_window();
      "slips":             test_slips();
      "loops":             test_loops();
      "prbs": begin
        test_prbs();
        test_prbs_order();
      end
      "jitter":            test_jitter();
      "enables":           test_enables();
      "requests": begin
        test_requests();
        test_load_at_reset();
      end
      "prbs_order":        test_prbs_order();
      "load_at_reset":     test_load_at_reset();
      "start_at_reset":    test_start_at_reset();
      default:             fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(10);
    end_run();
  end

endmodule
