// verilator lint_off WIDTHEXPAND
module ppg_model_check;

  import ppg_model_pkg::*;

  int checks = 0;
  int failures = 0;
  logic [63:0] data;
  logic [1:0] marker;

  localparam logic [26:0] STEP_4G = 27'h4000000;
  localparam logic [26:0] STEP_2G = 27'h2000000;
  localparam logic [26:0] STEP_1G = 27'h1000000;
  localparam logic [26:0] STEP_HALF = 27'h0800000;

  function automatic void check(string name, longint actual, longint expected);
    checks++;
    if (actual != expected) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
      end
    end
  endfunction

  function automatic void make_pattern(ref logic [1:0] pattern[$], input int length, input int seed);
    int state;
    pattern.delete();
    state = seed;
    for (int position = 0; position < length; position++) begin
      state = state * 1103515245 + 12345;
      pattern.push_back(2'((state >> 16) & 3));
    end
  endfunction

  function automatic int sample_of(logic [63:0] word, int sample);
    return int'($signed(word[8 * sample +: 8]));
  endfunction

  // REGISTERS AND TABLES

  task automatic check_tables();
    tile_config_t reset_value;
    int sum;
    reset_value = tile_config_reset();
    check("reset step", reset_value.step, 27'h4000000);
    check("reset levels", reset_value.levels, 32'h6020E0A0);
    check("reset buj_filter", reset_value.buj_filter, 4);
    check("reset seed", reset_value.prbs_seed, 31'h7FFFFFFF);
    check("reset enables", reset_value.jitter_enable, 0);
    check("level 0", level_of(reset_value.levels, 0), -96);
    check("level 3", level_of(reset_value.levels, 3), 96);
    check("word of 31", pattern_word_of(31), 0);
    check("word of 8191", pattern_word_of(8191), 255);

    check("quarter wave 0", quarter_wave(0), 50);
    check("quarter wave 1", quarter_wave(1), 151);
    check("quarter wave 31", quarter_wave(31), 2860);
    check("quarter wave 63", quarter_wave(63), 4095);
    sum = 0;
    for (int index = 0; index < 256; index++) begin
      int phase;
      phase = index << 16;
      sum += sine_of_phase(phase);
      check("sine half-wave symmetry", sine_of_phase(phase), -sine_of_phase(phase + (1 << 23)));
      check("sine mirror", sine_of_phase(phase), sine_of_phase(((1 << 23) - (1 << 16) - phase) & 24'hFFFFFF));
    end
    check("sine period sum", sum, 0);
    for (int index = 1; index < 64; index++) begin
      check("quarter wave rising", quarter_wave(index) > quarter_wave(index - 1), 1);
    end
  endtask

  // FARROW INTERPOLATOR

  task automatic check_farrow();
    int tap_level[6];
    int state;
    state = 7;
    for (int order = 2; order <= 5; order++) begin
      for (int trial = 0; trial < 200; trial++) begin
        for (int column = 0; column < 6; column++) begin
          state = state * 1103515245 + 12345;
          tap_level[column] = ((state >> 8) & 255) - 128;
        end
        check("mu 0 gives base level", farrow_sample(order, tap_level, 0), tap_level[order / 2]);
      end
      for (int level = -128; level <= 127; level += 17) begin
        for (int column = 0; column < 6; column++) begin
          tap_level[column] = level;
        end
        for (int mu = 0; mu < 256; mu++) begin
          check("constant level at every mu", farrow_sample(order, tap_level, mu), level);
        end
      end
    end

    // hand values: a ramp at mu 0.5, and an overshoot that saturates
    tap_level = '{-96, -32, 32, 96, 0, 0};
    check("cubic ramp acc", farrow_accumulator(3, tap_level, 128), -24);
    check("cubic ramp sample", farrow_sample(3, tap_level, 128), 0);
    tap_level = '{-128, 127, 127, -128, 0, 0};
    check("cubic overshoot acc", farrow_accumulator(3, tap_level, 128), 40672);
    check("cubic overshoot saturates", farrow_sample(3, tap_level, 128), 127);
    tap_level = '{127, -128, -128, 127, 0, 0};
    check("cubic undershoot saturates", farrow_sample(3, tap_level, 128), -128);
    tap_level = '{-96, -32, 32, 0, 0, 0};
    check("quadratic ramp at mu 0.25", farrow_accumulator(2, tap_level, 64), -4096);
  endtask

  // PRBS GENERATOR

  task automatic check_prbs();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];
    int lengths[5] = '{7, 9, 11, 13, 15};
    bit constant;

    for (int index = 0; index < 5; index++) begin
      longint seed_state;
      longint state;
      int period;
      seed_state = prbs_seed_state(31'h7FFFFFFF, lengths[index]);
      state = seed_state;
      period = 0;
      do begin
        state = prbs_shift(state, lengths[index], prbs_new_bit(state, lengths[index]));
        period++;
      end while (state != seed_state && period < (1 << 16));
      check($sformatf("PRBS%0d period", lengths[index]), period, (1 << lengths[index]) - 1);
    end
    check("zero seed loads ones", prbs_seed_state(31'h0, 7), 127);
    check("seed masked to order", prbs_seed_state(31'h00000F80, 7), 127);
    check("seed low bits kept", prbs_seed_state(31'h00000F85, 7), 5);

    cfg = tile_config_reset();
    cfg.prbs = 1;
    cfg.prbs_order = 3'd0;
    lane = new(3);
    lane.start(cfg, pattern, 0);
    check("PRBS7 symbol 0", lane.stream_symbol(0), 0);
    check("PRBS7 symbol 1", lane.stream_symbol(1), 0);
    check("PRBS7 symbol 2", lane.stream_symbol(2), 0);
    check("PRBS7 symbol 3", lane.stream_symbol(3), 3);
    constant = 1;
    for (int index = 0; index < 254; index++) begin
      check("PRBS7 symbol period 127", lane.stream_symbol(index + 127), lane.stream_symbol(index));
      if (lane.stream_symbol(index) != lane.stream_symbol(0)) begin
        constant = 0;
      end
    end
    check("PRBS7 not constant", constant, 0);
    check("PRBS7 old symbol from seed", lane.stream_symbol(3), 3);

    cfg.prbs_order = 3'd1;
    lane.start(cfg, pattern, 0);
    check("PRBS9 symbol 2", lane.stream_symbol(2), 1);
    check("PRBS9 symbol 3", lane.stream_symbol(3), 2);

    // only group 0 is marked in PRBS mode, and no credit leaves
    cfg.prbs_order = 3'd7;
    cfg.step = STEP_4G;
    lane.start(cfg, pattern, 0);
    for (int cycle = 0; cycle < 64; cycle++) begin
      lane.next_cycle(data, marker);
      check("PRBS trigger marker", marker[0], cycle == 0);
      check("PRBS no credit", lane.credit_pulse(), 0);
    end
  endtask

  // GRANTS AND WINDOW

  task automatic check_grants();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];
    logic [26:0] steps[4] = '{STEP_4G, STEP_2G, STEP_1G, STEP_HALF};
    int spacing[4] = '{1, 2, 4, 8};
    int forward[4] = '{34, 16, 7, 3};
    longint previous_last;

    make_pattern(pattern, 64, 3);
    lane = new(3);
    for (int rate = 0; rate < 4; rate++) begin
      cfg = tile_config_reset();
      cfg.step = steps[rate];
      lane.start(cfg, pattern, 64);
      check("projected grant", lane.first_sample_cycle(4 * 50), 50 * spacing[rate]);
      previous_last = -1000;
      for (int cycle = 0; cycle < 400; cycle++) begin
        lane.next_cycle(data, marker);
        check("grant cycle", lane.credit_pulse(), cycle % spacing[rate] == 0);
        if (lane.credit_pulse()) begin
          longint group_symbol;
          group_symbol = 4 * (lane.groups() - 1);
          check("grant reaches first symbol", lane.sample_base(7) >= group_symbol, 1);
          check("grant not earlier", previous_last < group_symbol, 1);
        end
        previous_last = lane.sample_base(7);
      end
      check("recorded grant", lane.first_sample_cycle(4 * 50), 50 * spacing[rate]);
      check("window forward", lane.window_forward(), forward[rate]);
      check("window backward", lane.window_backward(), 63 - forward[rate]);
    end

    // 3 GBd: c_g = ceil(4g/3 - 7/8)
    cfg.step = 27'h3000000;
    lane.start(cfg, pattern, 64);
    for (int group = 1; group < 100; group++) begin
      check("grant at 3 GBd", lane.first_sample_cycle(4 * group), (32 * group - 21 + 23) / 24);
    end

    // down-spread at full depth: s_min = 3.7502, Hf = 32
    cfg.step = STEP_4G;
    cfg.jitter_enable = 4'b1000;
    cfg.ssc_rate = 16'h0100;
    cfg.ssc_depth = 12'hFFF;
    lane.start(cfg, pattern, 64);
    for (int cycle = 0; cycle < 5; cycle++) begin
      longint phase_before;
      phase_before = lane.phase_value();
      lane.next_cycle(data, marker);
      check("window forward with spread", lane.window_forward(), 32);
      if (cycle < 2) begin
        check("spread at triangle start", lane.phase_value() - phase_before, 64'h4000000);
      end
      if (cycle == 2) begin
        check("spread one step", lane.phase_value() - phase_before, 64'h4000000 - 1024);
      end
    end
    for (int cycle = 5; cycle < 4095; cycle++) begin
      lane.next_cycle(data, marker);
    end
    begin
      longint phase_before;
      phase_before = lane.phase_value();
      lane.next_cycle(data, marker);
      check("spread at triangle peak", lane.phase_value() - phase_before, 64'h4000000 - 4192256);
    end
  endtask

  // SAMPLES AT ZERO DISPLACEMENT

  task automatic check_samples();
    lane_model lane;
    logic [7:0] known_now;
    tile_config_t cfg;
    logic [1:0] pattern[$];
    int levels[4] = '{-96, -32, 32, 96};

    make_pattern(pattern, 37, 5);
    cfg = tile_config_reset();
    cfg.step = STEP_1G;
    for (int order = 2; order <= 5; order++) begin
      lane = new(order);
      lane.start(cfg, pattern, 37);
      lane.next_cycle(data, marker);
      check("no sample before the stream", lane.known_samples(), 0);
      for (int cycle = 1; cycle < 300; cycle++) begin
        lane.next_cycle(data, marker);
        check("later samples known", lane.known_samples(), cycle < 2 && order > 3 ? 8'h00 : 8'hFF);
        if (cycle >= 2) begin
          check("1 GBd sample 0 is the symbol", sample_of(data, 0), levels[pattern[cycle % 37]]);
          check("1 GBd mu of sample 4", lane.sample_mu(4), 128);
        end
      end
    end

    cfg.step = STEP_4G;
    lane = new(3);
    lane.start(cfg, pattern, 37);
    for (int cycle = 0; cycle < 300; cycle++) begin
      lane.next_cycle(data, marker);
      if (cycle > 0) begin
        for (int sample = 0; sample < 8; sample += 2) begin
          check("4 GBd even sample is a symbol", sample_of(data, sample), levels[pattern[(4 * cycle + sample / 2) % 37]]);
        end
      end
    end

    // constant streams under jitter, by pattern and by equal levels
    for (int order = 2; order <= 5; order++) begin
      cfg = tile_config_reset();
      cfg.step = 27'h2345678;
      cfg.jitter_enable = 4'b1111;
      cfg.sj_frequency = 24'h001234;
      cfg.sj_amplitude = 16'd3000;
      cfg.rj_amplitude = 16'd2048;
      cfg.buj_amplitude = 16'd1024;
      cfg.ssc_rate = 16'h0333;
      cfg.ssc_depth = 12'hABC;
      pattern.delete();
      for (int position = 0; position < 20; position++) begin
        pattern.push_back(2'd2);
      end
      lane = new(order);
      lane.start(cfg, pattern, 20);
      for (int cycle = 0; cycle < 2000; cycle++) begin
        lane.next_cycle(data, marker);
        for (int sample = 0; sample < 8; sample++) begin
          known_now = lane.known_samples();
          if (known_now[sample]) begin
            check("constant symbol stream", sample_of(data, sample), 32);
          end
        end
      end
      make_pattern(pattern, 50, 11);
      cfg.levels = 32'h81818181;
      lane.start(cfg, pattern, 50);
      for (int cycle = 0; cycle < 2000; cycle++) begin
        lane.next_cycle(data, marker);
        for (int sample = 0; sample < 8; sample++) begin
          known_now = lane.known_samples();
          if (known_now[sample]) begin
            check("equal levels", sample_of(data, sample), -127);
          end
        end
      end
    end
  endtask

  // MARKERS

  task automatic check_markers();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];

    cfg = tile_config_reset();
    cfg.step = STEP_1G;
    lane = new(3);
    make_pattern(pattern, 8, 1);
    lane.start(cfg, pattern, 8);
    for (int cycle = 0; cycle < 100; cycle++) begin
      lane.next_cycle(data, marker);
      check("trigger, length 8", marker[0], cycle % 8 == 0);
      check("no slip marker", marker[1], 0);
    end

    // length 6: groups 0, 1, 3, 4, 6, 7 hold position 0
    make_pattern(pattern, 6, 1);
    lane.start(cfg, pattern, 6);
    for (int cycle = 0; cycle < 100; cycle++) begin
      lane.next_cycle(data, marker);
      check("trigger, length 6", marker[0], cycle % 4 == 0 && (cycle / 4) % 3 != 2);
    end
  endtask

  // SLIPS AND CLAMP

  task automatic check_slips();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];
    int slip_markers;

    // 1 GBd cubic, 10 UI sine: the last tap passes P + 7 once floor(0.875 + D) > 5
    make_pattern(pattern, 100, 9);
    cfg = tile_config_reset();
    cfg.step = STEP_1G;
    cfg.jitter_enable = 4'b0001;
    cfg.sj_frequency = 24'h000800;
    cfg.sj_amplitude = 16'd10240;
    lane = new(3);
    lane.start(cfg, pattern, 100);
    slip_markers = 0;
    for (int cycle = 0; cycle < 2 * 8192; cycle++) begin
      lane.next_cycle(data, marker);
      slip_markers += marker[1];
    end
    check("10 UI sine slips", lane.slip_count(), 5);
    check("10 UI sine slip markers", slip_markers, 5);
    check("10 UI sine offset", lane.slip_value(), -5);
    check("10 UI sine no clamp", lane.clamp_seen(), 0);

    // 60 UI: back to +5 after the trough, 55 + 60 slips in the first period
    cfg.sj_amplitude = 16'd61440;
    lane.start(cfg, pattern, 100);
    for (int cycle = 0; cycle < 4096; cycle++) begin
      lane.next_cycle(data, marker);
    end
    check("60 UI sine offset at zero crossing", lane.slip_value(), -55);
    for (int cycle = 4096; cycle < 8192; cycle++) begin
      lane.next_cycle(data, marker);
    end
    check("60 UI sine offset after trough", lane.slip_value(), 5);
    check("60 UI sine slips", lane.slip_count(), 115);

    // 4 GBd cubic: a 28 UI sine stays inside -28 to +28.5, a 29 UI one
    // slips back at each trough and forward at each later crest
    cfg.step = STEP_4G;
    cfg.sj_amplitude = 16'd28672;
    lane.start(cfg, pattern, 100);
    for (int cycle = 0; cycle < 2 * 8192; cycle++) begin
      lane.next_cycle(data, marker);
    end
    check("28 UI sine at 4 GBd slips", lane.slip_count(), 0);
    cfg.sj_amplitude = 16'd29696;
    lane.start(cfg, pattern, 100);
    for (int cycle = 0; cycle < 8192; cycle++) begin
      lane.next_cycle(data, marker);
    end
    check("29 UI sine at 4 GBd, first period", lane.slip_count(), 1);
    check("29 UI sine offset after trough", lane.slip_value(), 1);
    for (int cycle = 8192; cycle < 2 * 8192; cycle++) begin
      lane.next_cycle(data, marker);
    end
    check("29 UI sine at 4 GBd, second period", lane.slip_count(), 3);

    // a 32 UI step from the filter at 4 GBd: one slip and a clamp of 3
    cfg = tile_config_reset();
    cfg.jitter_enable = 4'b0100;
    cfg.buj_amplitude = 16'hFFFF;
    cfg.buj_filter = 3'd1;
    lane.start(cfg, pattern, 100);
    lane.next_cycle(data, marker);
    check("filter step cycle 0 slip", marker[1], 0);
    lane.next_cycle(data, marker);
    check("filter step displacement", lane.displacement_value(), -2097120);
    check("filter step slip marker", marker[1], 1);
    check("filter step slip offset", lane.slip_value(), 1);
    check("filter step clamp", lane.clamp_seen(), 1);
    check("filter step first tap", lane.sample_base(0) - 1, lane.window_pointer() - lane.window_backward());
    check("filter step status", lane.status(), 3'b101);

    // a start clears the slip state
    lane.start(cfg, pattern, 100);
    check("start clears slips", lane.slip_count(), 0);
    check("start clears clamp", lane.clamp_seen(), 0);
  endtask

  // JITTER SOURCES

  task automatic check_sources();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];

    make_pattern(pattern, 100, 2);
    cfg = tile_config_reset();
    cfg.step = STEP_2G;
    cfg.sj_frequency = 24'h010000;
    cfg.sj_amplitude = 16'd1024;
    cfg.rj_amplitude = 16'd1024;
    cfg.buj_amplitude = 16'd1024;
    lane = new(3);
    lane.start(cfg, pattern, 100);
    for (int cycle = 0; cycle < 10; cycle++) begin
      lane.next_cycle(data, marker);
      check("no source, no displacement", lane.displacement_value(), 0);
    end

    // each source restarts from its own state 0 when enabled
    for (int pass = 0; pass < 2; pass++) begin
      cfg.jitter_enable = 4'b0001;
      lane.set_config(cfg);
      lane.next_cycle(data, marker);
      check("sine cycle 0", lane.displacement_value(), 800);
      lane.next_cycle(data, marker);
      check("sine cycle 1", lane.displacement_value(), 2416);
      cfg.jitter_enable = 4'b0000;
      lane.set_config(cfg);
      lane.next_cycle(data, marker);
      check("sine off leaves nothing", lane.displacement_value(), 0);
    end

    cfg.jitter_enable = 4'b0010;
    lane.set_config(cfg);
    lane.next_cycle(data, marker);
    check("random cycle 0", lane.displacement_value(), 0);
    lane.next_cycle(data, marker);
    check("random cycle 1", lane.displacement_value(), 384);

    cfg.jitter_enable = 4'b0100;
    lane.set_config(cfg);
    lane.next_cycle(data, marker);
    check("filter cycle 0", lane.displacement_value(), 0);
    lane.next_cycle(data, marker);
    check("filter cycle 1", lane.displacement_value(), -4096);

    // enables already high at a set keep their sources running
    lane.set_config(cfg);
    lane.next_cycle(data, marker);
    check("filter keeps running", lane.displacement_value() < -4096, 1);
  endtask

  // STORE REACH

  // Checks that the window lies inside the symbols written by grants up to
  // cycle k + 8 and not yet overwritten, for constant configurations.
  task automatic check_store_reach();
    lane_model lane;
    tile_config_t cfg;
    logic [1:0] pattern[$];
    int state;
    int edge_cycles;

    make_pattern(pattern, 300, 4);
    state = 99;
    edge_cycles = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int order;
      logic [26:0] lowest;
      order = 2 + trial % 4;
      cfg = tile_config_reset();
      state = state * 1103515245 + 12345;
      lowest = (order == 5) ? 27'h0A00000 : STEP_HALF;
      cfg.step = lowest + 27'((state >> 4) % (27'h4000000 - lowest + 1));
      if (trial < 4) begin
        cfg.step = trial[0] ? STEP_4G : (order == 5 ? 27'h0A00000 : STEP_HALF);
      end
      cfg.jitter_enable = 4'(trial);
      cfg.ssc_rate = 16'h0700;
      cfg.ssc_depth = 12'hFFF;
      cfg.sj_frequency = 24'h000321;
      cfg.sj_amplitude = 16'd20000;
      cfg.rj_amplitude = 16'd8000;
      cfg.buj_amplitude = 16'd8000;
      lane = new(order);
      lane.start(cfg, pattern, 300);
      for (int cycle = 0; cycle < 3000; cycle++) begin
        longint newest;
        lane.next_cycle(data, marker);
        newest = lane.newest_symbol_by(cycle + 8);
        check("window inside written symbols", lane.window_pointer() + lane.window_forward() <= newest, 1);
        check("window not overwritten", lane.window_pointer() - lane.window_backward() >= newest - 127, 1);
        check("one grant a cycle", lane.double_grant_count(), 0);
        if (lane.window_pointer() + lane.window_forward() > lane.newest_symbol_by(cycle + 7)) begin
          edge_cycles++;
        end
      end
    end
    $display("NOTE window edge needs the group granted at k + 8 in %0d cycles", edge_cycles);
  endtask

  // CROSS-CHECK WITH THE SECOND MODEL

  function automatic tile_config_t read_config(int file);
    tile_config_t cfg;
    logic [31:0] field[13];
    int count;
    count = 0;
    for (int index = 0; index < 13; index++) begin
      count += $fscanf(file, "%h", field[index]);
    end
    check("vector config fields", count, 13);
    cfg.prbs = field[0][0];
    cfg.prbs_order = field[1][2:0];
    cfg.step = field[2][26:0];
    cfg.levels = field[3];
    cfg.jitter_enable = field[4][3:0];
    cfg.sj_frequency = field[5][23:0];
    cfg.sj_amplitude = field[6][15:0];
    cfg.rj_amplitude = field[7][15:0];
    cfg.buj_amplitude = field[8][15:0];
    cfg.buj_filter = field[9][2:0];
    cfg.ssc_rate = field[10][15:0];
    cfg.ssc_depth = field[11][11:0];
    cfg.prbs_seed = field[12][30:0];
    return cfg;
  endfunction

  task automatic cross_check(string path);
    int file;
    string keyword;
    lane_model lane;
    logic [1:0] pattern[$];
    logic [63:0] words[$];
    logic [63:0] word;
    logic [63:0] expected_data;
    logic [31:0] expected_marker;
    logic [31:0] expected_known;
    logic [31:0] expected_slips;
    logic [31:0] expected_clamp;
    int clamped_cycles;
    int order;
    int cycles;
    int length;
    int case_index;
    int cycle;
    int compared;
    int mismatches;
    bit differs;

    file = $fopen(path, "r");
    if (file == 0) begin
      check("vectors file opens", 0, 1);
      return;
    end
    case_index = -1;
    compared = 0;
    mismatches = 0;
    clamped_cycles = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "case") begin
        void'($fscanf(file, "%d %d %d", order, cycles, length));
        lane = new(order);
        case_index++;
        cycle = 0;
      end else if (keyword == "pattern") begin
        words.delete();
        pattern.delete();
        for (int index = 0; index < (length + 31) / 32; index++) begin
          void'($fscanf(file, "%h", word));
          words.push_back(word);
        end
        for (int position = 0; position < length; position++) begin
          word = words[pattern_word_of(position)];
          pattern.push_back(word[2 * (position % 32) +: 2]);
        end
      end else if (keyword == "start") begin
        lane.start(read_config(file), pattern, length);
      end else if (keyword == "set") begin
        lane.set_config(read_config(file));
      end else if (keyword == "cycle") begin
        void'($fscanf(file, "%h %h %h %h %h", expected_data, expected_marker, expected_known, expected_slips, expected_clamp));
        lane.next_cycle(data, marker);
        compared++;
        differs = lane.known_samples() != expected_known[7:0];
        differs |= marker != expected_marker[1:0];
        differs |= lane.slip_count() != expected_slips;
        differs |= lane.clamp_seen() != expected_clamp[0];
        clamped_cycles += lane.clamp_seen();
        for (int sample = 0; sample < 8; sample++) begin
          if (expected_known[sample] && data[8 * sample +: 8] != expected_data[8 * sample +: 8]) begin
            differs = 1;
          end
        end
        if (differs) begin
          mismatches++;
        end
        if (differs && mismatches <= 3) begin
          $display("mismatch: case %0d cycle %0d order %0d: data %h/%h marker %0d/%0d known %h/%h slips %0d/%0d",
                   case_index, cycle, order, data, expected_data, marker, expected_marker[1:0], lane.known_samples(),
                   expected_known[7:0], lane.slip_count(), expected_slips);
        end
        cycle++;
      end else if (keyword == "end") begin
        break;
      end else begin
        check("vector keyword known", 0, 1);
        break;
      end
    end
    $fclose(file);
    $display("cross-check: %0d cases, %0d cycles compared, %0d of them after a clamp", case_index + 1, compared, clamped_cycles);
    check("cross-check cycles compared", compared > 0, 1);
    check("cross-check mismatching cycles", mismatches, 0);
  endtask

  // SPEED

  task automatic check_speed();
    lane_model lanes[8];
    tile_config_t cfg;
    logic [1:0] pattern[$];
    longint checksum;
    make_pattern(pattern, 8192, 21);
    cfg = tile_config_reset();
    cfg.jitter_enable = 4'b1111;
    cfg.sj_frequency = 24'h004321;
    cfg.sj_amplitude = 16'd4000;
    cfg.rj_amplitude = 16'd1000;
    cfg.buj_amplitude = 16'd1000;
    cfg.ssc_rate = 16'h0100;
    cfg.ssc_depth = 12'h800;
    for (int lane_index = 0; lane_index < 8; lane_index++) begin
      lanes[lane_index] = new(3);
      cfg.prbs = lane_index[0];
      lanes[lane_index].start(cfg, pattern, 8192);
    end
    checksum = 0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      for (int lane_index = 0; lane_index < 8; lane_index++) begin
        lanes[lane_index].next_cycle(data, marker);
        checksum += data[7:0];
      end
    end
    $display("8 lanes x 20000 cycles, checksum %0d", checksum);
  endtask

  initial begin
    string path;
    check_tables();
    check_farrow();
    check_prbs();
    check_grants();
    check_samples();
    check_markers();
    check_slips();
    check_sources();
    check_store_reach();
    if ($value$plusargs("vectors=%s", path)) begin
      cross_check(path);
    end else begin
      check("vectors file given (+vectors=FILE)", 0, 1);
    end
    if ($test$plusargs("speed")) begin
      check_speed();
    end
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "model check FAILED");
    end
    $display("model check PASSED");
    $finish;
  end

endmodule
