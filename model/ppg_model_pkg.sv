package ppg_model_pkg;

  typedef struct packed {
    logic prbs;
    logic [2:0] prbs_order;
    logic [26:0] step;
    logic [31:0] levels;
    logic [3:0] jitter_enable;
    logic [23:0] sj_frequency;
    logic [15:0] sj_amplitude;
    logic [15:0] rj_amplitude;
    logic [15:0] buj_amplitude;
    logic [2:0] buj_filter;
    logic [15:0] ssc_rate;
    logic [11:0] ssc_depth;
    logic [30:0] prbs_seed;
  } tile_config_t;

  localparam int SOURCE_SJ = 0;
  localparam int SOURCE_RJ = 1;
  localparam int SOURCE_BUJ = 2;
  localparam int SOURCE_SSC = 3;

  localparam int RJ_LENGTH [4] = '{17, 23, 25, 29};
  localparam int RJ_TAP [4] = '{14, 18, 22, 27};

  localparam int QUADRATIC [3][3] = '{
    '{0, 256, 0},
    '{-128, 0, 128},
    '{128, -256, 128}};
  localparam int CUBIC [4][4] = '{
    '{0, 256, 0, 0},
    '{-85, -128, 256, -43},
    '{128, -256, 128, 0},
    '{-43, 128, -128, 43}};
  localparam int QUARTIC [5][5] = '{
    '{0, 0, 256, 0, 0},
    '{21, -171, 0, 171, -21},
    '{-11, 171, -320, 171, -11},
    '{-21, 43, 0, -43, 21},
    '{11, -43, 64, -43, 11}};
  localparam int QUINTIC [6][6] = '{
    '{0, 0, 256, 0, 0, 0},
    '{13, -128, -85, 256, -64, 9},
    '{-11, 171, -320, 171, -11, 0},
    '{-11, -11, 107, -149, 75, -11},
    '{11, -43, 64, -43, 11, 0},
    '{-2, 11, -21, 21, -11, 2}};

  // REGISTERS

  function automatic tile_config_t tile_config_reset();
    tile_config_t reset_value;
    reset_value = '0;
    reset_value.step = 27'h4000000;
    reset_value.levels = 32'h6020E0A0;
    reset_value.buj_filter = 3'd4;
    reset_value.prbs_seed = 31'h7FFFFFFF;
    return reset_value;
  endfunction

  function automatic int pattern_word_of(int position);
    return position / 32;
  endfunction

  function automatic int level_of(logic [31:0] levels, int symbol);
    logic [7:0] level_bits;
    level_bits = levels[8 * symbol +: 8];
    return int'($signed(level_bits));
  endfunction

  // PRBS GENERATOR

  function automatic int prbs_length_of(logic [2:0] order_code);
    case (order_code)
      3'd0: return 7;
      3'd1: return 9;
      3'd2: return 11;
      3'd3: return 13;
      3'd4: return 15;
      3'd5: return 20;
      3'd6: return 23;
      default: return 31;
    endcase
  endfunction

  function automatic longint prbs_seed_state(logic [30:0] seed, int length);
    longint mask;
    longint state;
    mask = (longint'(1) << length) - 1;
    state = longint'(seed) & mask;
    if (state == 0) begin
      state = mask;
    end
    return state;
  endfunction

  function automatic int prbs_new_bit(longint state, int length);
    longint taps;
    case (length)
      7: taps = (state >> 6) ^ (state >> 5);
      9: taps = (state >> 8) ^ (state >> 4);
      11: taps = (state >> 10) ^ (state >> 8);
      13: taps = (state >> 12) ^ (state >> 11) ^ (state >> 1) ^ state;
      15: taps = (state >> 14) ^ (state >> 13);
      20: taps = (state >> 19) ^ (state >> 2);
      23: taps = (state >> 22) ^ (state >> 17);
      default: taps = (state >> 30) ^ (state >> 27);
    endcase
    return int'(taps & 1);
  endfunction

  function automatic longint prbs_shift(longint state, int length, int new_bit);
    longint mask;
    mask = (longint'(1) << length) - 1;
    return ((state << 1) | longint'(new_bit)) & mask;
  endfunction

  function automatic int gray_symbol(int first_bit, int second_bit);
    return 2 * first_bit + (first_bit ^ second_bit);
  endfunction

  // JITTER TABLES

  function automatic int quarter_wave(int index);
    real angle;
    angle = 3.14159265358979323846 / 2.0 * (real'(index) + 0.5) / 64.0;
    return $rtoi(4095.0 * $sin(angle) + 0.5);
  endfunction

  function automatic int sine_of_phase(int phase);
    int quadrant;
    int index;
    quadrant = (phase >> 22) & 3;
    index = (phase >> 16) & 63;
    case (quadrant)
      0: return quarter_wave(index);
      1: return quarter_wave(63 - index);
      2: return -quarter_wave(index);
      default: return -quarter_wave(63 - index);
    endcase
  endfunction

  function automatic int lfsr_advance(int state, int length, int tap);
    int mask;
    int new_bit;
    mask = (1 << length) - 1;
    new_bit = ((state >> (length - 1)) ^ (state >> (tap - 1))) & 1;
    return ((state << 1) | new_bit) & mask;
  endfunction

  // FARROW INTERPOLATOR

  function automatic int farrow_coefficient(int order, int row, int column);
    case (order)
      2: return QUADRATIC[row][column];
      3: return CUBIC[row][column];
      4: return QUARTIC[row][column];
      default: return QUINTIC[row][column];
    endcase
  endfunction

  function automatic int saturate_sample(int accumulator);
    int sample;
    sample = (accumulator + 128) >>> 8;
    if (sample > 127) begin
      sample = 127;
    end
    if (sample < -128) begin
      sample = -128;
    end
    return sample;
  endfunction

  function automatic int farrow_accumulator(int order, int tap_level[6], int mu);
    int branch[6];
    int accumulator;
    int power;
    for (int row = 0; row <= order; row++) begin
      branch[row] = 0;
      for (int column = 0; column <= order; column++) begin
        branch[row] += farrow_coefficient(order, row, column) * tap_level[column];
      end
    end
    accumulator = branch[0];
    power = mu;
    for (int row = 1; row <= order; row++) begin
      accumulator += (branch[row] * power) >>> 8;
      power = (power * mu) >> 8;
    end
    return accumulator;
  endfunction

  function automatic int farrow_sample(int order, int tap_level[6], int mu);
    return saturate_sample(farrow_accumulator(order, tap_level, mu));
  endfunction

  // LANE

  class lane_model;

    int order;
    longint first_offset;              // T, first tap relative to the base symbol
    int matrix[6][6];
    int quarter_table[64];

    tile_config_t configuration;
    longint step_value;
    int level[4];
    bit enable[4];
    int sj_frequency;
    int sj_amplitude;
    int rj_amplitude;
    int buj_amplitude;
    int buj_filter;
    int ssc_rate;
    int ssc_depth;

    bit running;
    bit prbs_mode;
    int prbs_order_length;
    logic [30:0] prbs_seed;
    longint prbs_state;
    longint prbs_made;                 // stream symbols generated so far
    int prbs_ring[256];
    int pattern_symbols[];
    int pattern_length;

    longint phase;                     // Phi, 24 fraction bits
    longint slip_offset;
    int slip_total;
    bit clamp_flag;
    int cycles_done;
    int grant_cycle[];
    int groups_granted;
    int double_grants;                 // cycles in which the rule would grant two groups

    int sj_phase;
    int rj_state[4];
    int buj_state;
    int buj_level;
    int ssc_phase;

    longint base_symbol[8];
    int fraction[8];
    logic [7:0] known;
    bit credit;
    longint pointer;
    longint forward_reach;
    longint backward_reach;
    longint displacement;
    longint effective_step;

    function new(int order);
      int half_order;
      this.order = order;
      half_order = order / 2;
      first_offset = -longint'(half_order);
      for (int row = 0; row < 6; row++) begin
        for (int column = 0; column < 6; column++) begin
          if (row <= order && column <= order) begin
            matrix[row][column] = farrow_coefficient(order, row, column);
          end else begin
            matrix[row][column] = 0;
          end
        end
      end
      for (int index = 0; index < 64; index++) begin
        quarter_table[index] = quarter_wave(index);
      end
      grant_cycle = new[4096];
      pattern_symbols = new[4];
      pattern_length = 4;
      running = 0;
      prbs_mode = 0;
      take_config(tile_config_reset());
      clear_stream();
    endfunction

    // CONFIGURATION

    function void take_config(tile_config_t cfg);
      configuration = cfg;
      step_value = longint'(cfg.step);
      for (int symbol = 0; symbol < 4; symbol++) begin
        level[symbol] = level_of(cfg.levels, symbol);
        enable[symbol] = cfg.jitter_enable[symbol];
      end
      sj_frequency = int'(cfg.sj_frequency);
      sj_amplitude = int'(cfg.sj_amplitude);
      rj_amplitude = int'(cfg.rj_amplitude);
      buj_amplitude = int'(cfg.buj_amplitude);
      buj_filter = int'(cfg.buj_filter);
      ssc_rate = int'(cfg.ssc_rate);
      ssc_depth = int'(cfg.ssc_depth);
    endfunction

    function void restart_source(int source);
      case (source)
        SOURCE_SJ: sj_phase = 0;
        SOURCE_RJ: begin
          for (int generator = 0; generator < 4; generator++) begin
            rj_state[generator] = (1 << RJ_LENGTH[generator]) - 1;
          end
        end
        SOURCE_BUJ: begin
          buj_state = 'h7FF;
          buj_level = 0;
        end
        default: ssc_phase = 0;
      endcase
    endfunction

    function void clear_stream();
      phase = 0;
      slip_offset = 0;
      slip_total = 0;
      clamp_flag = 0;
      cycles_done = 0;
      groups_granted = 0;
      double_grants = 0;
      known = '0;
      credit = 0;
      for (int source = 0; source < 4; source++) begin
        restart_source(source);
      end
    endfunction

    function void start(tile_config_t cfg, logic [1:0] pattern[$], int length);
      take_config(cfg);
      clear_stream();
      running = 1;
      prbs_mode = cfg.prbs;
      if (prbs_mode) begin
        prbs_order_length = prbs_length_of(cfg.prbs_order);
        prbs_seed = cfg.prbs_seed;
        prbs_state = prbs_seed_state(prbs_seed, prbs_order_length);
        prbs_made = 0;
      end else begin
        pattern_length = (length < 1) ? 1 : length;
        pattern_symbols = new[pattern_length];
        for (int position = 0; position < pattern_length; position++) begin
          if (position < pattern.size()) begin
            pattern_symbols[position] = int'(pattern[position]);
          end else begin
            pattern_symbols[position] = 0;
          end
        end
      end
    endfunction

    function void stop();
      running = 0;
    endfunction

    // Source, PRBS order and seed are taken at start only.
    function void set_config(tile_config_t cfg);
      for (int source = 0; source < 4; source++) begin
        if (cfg.jitter_enable[source] && !configuration.jitter_enable[source]) begin
          restart_source(source);
        end
      end
      take_config(cfg);
    endfunction

    // SYMBOL STREAM

    function void make_prbs_group();
      int bits[8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        bits[bit_index] = prbs_new_bit(prbs_state, prbs_order_length);
        prbs_state = prbs_shift(prbs_state, prbs_order_length, bits[bit_index]);
      end
      for (int symbol = 0; symbol < 4; symbol++) begin
        prbs_ring[int'((prbs_made + longint'(symbol)) & 255)] = gray_symbol(bits[2 * symbol], bits[2 * symbol + 1]);
      end
      prbs_made += 4;
    endfunction

    function int prbs_symbol_from_seed(longint index);
      longint state;
      int first_bit;
      int second_bit;
      state = prbs_seed_state(prbs_seed, prbs_order_length);
      for (longint skipped = 0; skipped < index; skipped++) begin
        state = prbs_shift(state, prbs_order_length, prbs_new_bit(state, prbs_order_length));
        state = prbs_shift(state, prbs_order_length, prbs_new_bit(state, prbs_order_length));
      end
      first_bit = prbs_new_bit(state, prbs_order_length);
      state = prbs_shift(state, prbs_order_length, first_bit);
      second_bit = prbs_new_bit(state, prbs_order_length);
      return gray_symbol(first_bit, second_bit);
    endfunction

    function int stream_symbol(longint index);
      int position;
      if (index < 0) begin
        return 0;
      end
      if (!prbs_mode) begin
        position = int'(index % longint'(pattern_length));
        return pattern_symbols[position];
      end
      if (index < prbs_made - 256) begin
        return prbs_symbol_from_seed(index);
      end
      while (prbs_made <= index) begin
        make_prbs_group();
      end
      return prbs_ring[int'(index & 255)];
    endfunction

    function bit group_marked(longint group);
      longint position;
      if (prbs_mode) begin
        return group == 0;
      end
      position = (4 * group) % longint'(pattern_length);
      return position == 0 || position > longint'(pattern_length) - 4;
    endfunction

    // TIMELINE

    function longint ssc_spread(int ssc_phase_now);
      int triangle;
      longint depth;
      if (ssc_phase_now[20]) begin
        triangle = ~(ssc_phase_now >> 8) & 'hFFF;
      end else begin
        triangle = (ssc_phase_now >> 8) & 'hFFF;
      end
      depth = (longint'(triangle) * ssc_depth) >> 12;
      return (step_value * depth) >> 16;
    endfunction

    function longint peak_spread();
      longint depth;
      if (!enable[SOURCE_SSC]) begin
        return 0;
      end
      depth = (longint'(4095) * ssc_depth) >> 12;
      return (step_value * depth) >> 16;
    endfunction

    function longint jitter_displacement();
      longint total;
      total = 0;

      // sinusoidal
      if (enable[SOURCE_SJ]) begin
        int wave;
        int quadrant;
        int index;
        quadrant = (sj_phase >> 22) & 3;
        index = (sj_phase >> 16) & 63;
        case (quadrant)
          0: wave = quarter_table[index];
          1: wave = quarter_table[63 - index];
          2: wave = -quarter_table[index];
          default: wave = -quarter_table[63 - index];
        endcase
        total += (longint'(wave) * sj_amplitude) >>> 6;
        sj_phase = (sj_phase + sj_frequency) & 'hFFFFFF;
      end

      // random
      if (enable[SOURCE_RJ]) begin
        int sum;
        sum = 0;
        for (int generator = 0; generator < 4; generator++) begin
          int low_byte;
          for (int steps = 0; steps < 8; steps++) begin
            rj_state[generator] = lfsr_advance(rj_state[generator], RJ_LENGTH[generator], RJ_TAP[generator]);
          end
          low_byte = rj_state[generator] & 255;
          if (low_byte >= 128) begin
            low_byte -= 256;
          end
          sum += low_byte;
        end
        total += (longint'(sum) * rj_amplitude) >>> 3;
      end

      // bounded uncorrelated
      if (enable[SOURCE_BUJ]) begin
        int new_bit;
        int target;
        total += (longint'(buj_level) * buj_amplitude) >>> 9;
        new_bit = ((buj_state >> 10) ^ (buj_state >> 8)) & 1;
        buj_state = ((buj_state << 1) | new_bit) & 'h7FF;
        target = (new_bit != 0) ? 32767 : -32768;
        buj_level += (target - buj_level) >>> buj_filter;
      end

      return total;
    endfunction

    function void next_cycle(output logic [63:0] dac_data, output logic [1:0] dac_marker);
      longint spread;
      longint lowest_step;
      longint nominal;
      longint threshold;
      longint first_tap;
      longint last_tap;
      longint shift;
      longint slip_change;
      int span_level[16];

      dac_data = '0;
      dac_marker = '0;
      known = '0;
      credit = 0;
      if (!running) begin
        return;
      end

      // step and window
      spread = 0;
      if (enable[SOURCE_SSC]) begin
        spread = ssc_spread(ssc_phase);
        ssc_phase = (ssc_phase + ssc_rate) & 'h1FFFFF;
      end
      effective_step = step_value - spread;
      lowest_step = step_value - peak_spread();
      forward_reach = ((71 * lowest_step) >>> 27) - 1;
      backward_reach = 63 - forward_reach;
      pointer = phase >>> 24;

      // sample positions
      displacement = jitter_displacement();
      for (int sample = 0; sample < 8; sample++) begin
        nominal = phase + ((sample * effective_step) >>> 3) + (displacement <<< 8);
        base_symbol[sample] = (nominal >>> 24) + slip_offset;
        fraction[sample] = int'((nominal >>> 16) & 255);
      end

      // slip
      first_tap = base_symbol[0] + first_offset;
      last_tap = base_symbol[7] + first_offset + longint'(order);
      slip_change = 0;
      if (last_tap > pointer + forward_reach) begin
        slip_change = -1;
      end else if (first_tap < pointer - backward_reach) begin
        slip_change = 1;
      end
      if (slip_change != 0) begin
        slip_offset += slip_change;
        if (slip_total < 65535) begin
          slip_total++;
        end
        dac_marker[1] = 1'b1;
        first_tap += slip_change;
        last_tap += slip_change;
      end

      // clamp
      shift = 0;
      if (last_tap > pointer + forward_reach) begin
        shift = pointer + forward_reach - last_tap;
      end else if (first_tap < pointer - backward_reach) begin
        shift = pointer - backward_reach - first_tap;
      end
      if (shift != 0) begin
        clamp_flag = 1;
      end
      for (int sample = 0; sample < 8; sample++) begin
        base_symbol[sample] += slip_change + shift;
      end
      first_tap += shift;
      last_tap += shift;

      // grant
      threshold = longint'(groups_granted) <<< 26;
      if (phase + ((7 * effective_step) >>> 3) >= threshold) begin
        if (groups_granted == grant_cycle.size()) begin
          grant_cycle = new[2 * grant_cycle.size()](grant_cycle);
        end
        grant_cycle[groups_granted] = cycles_done;
        credit = !prbs_mode;
        if (group_marked(longint'(groups_granted))) begin
          dac_marker[0] = 1'b1;
        end
        groups_granted++;
        if (phase + ((7 * effective_step) >>> 3) >= threshold + (longint'(1) <<< 26)) begin
          double_grants++;
        end
      end

      // interpolation
      for (longint index = first_tap; index <= last_tap; index++) begin
        span_level[int'(index - first_tap)] = level[stream_symbol(index)];
      end
      for (int sample = 0; sample < 8; sample++) begin
        int offset;
        int accumulator;
        int power;
        int mu;
        if (base_symbol[sample] + first_offset >= 0) begin
          offset = int'(base_symbol[sample] - base_symbol[0]);
          mu = fraction[sample];
          accumulator = 0;
          for (int column = 0; column <= order; column++) begin
            accumulator += matrix[0][column] * span_level[offset + column];
          end
          power = mu;
          for (int row = 1; row <= order; row++) begin
            int branch;
            branch = 0;
            for (int column = 0; column <= order; column++) begin
              branch += matrix[row][column] * span_level[offset + column];
            end
            accumulator += (branch * power) >>> 8;
            power = (power * mu) >> 8;
          end
          dac_data[8 * sample +: 8] = 8'(saturate_sample(accumulator));
          known[sample] = 1'b1;
        end
      end

      phase += effective_step;
      cycles_done++;
    endfunction

    // GRANT PROJECTION

    // Later grants are projected with the present configuration.
    function int first_sample_cycle(longint symbol_index);
      longint group;
      longint projected_phase;
      int projected_ssc;
      int projected_cycle;
      int recorded;
      longint step_now;
      group = symbol_index / 4;
      if (group < longint'(groups_granted)) begin
        recorded = int'(group);
        return grant_cycle[recorded];
      end
      if (!running || step_value <= 0) begin
        return -1;
      end
      projected_phase = phase;
      projected_ssc = ssc_phase;
      projected_cycle = cycles_done;
      forever begin
        step_now = step_value;
        if (enable[SOURCE_SSC]) begin
          step_now = step_value - ssc_spread(projected_ssc);
          projected_ssc = (projected_ssc + ssc_rate) & 'h1FFFFF;
        end
        if (projected_phase + ((7 * step_now) >>> 3) >= (group <<< 26)) begin
          return projected_cycle;
        end
        projected_phase += step_now;
        projected_cycle++;
      end
    endfunction

    function longint newest_symbol_by(int cycle_limit);
      longint group;
      group = longint'(groups_granted);
      while (first_sample_cycle(4 * group) <= cycle_limit) begin
        group++;
      end
      return 4 * group - 1;
    endfunction

    // STATE

    function int slip_count();
      return slip_total;
    endfunction

    function int cycle();                // k of the last next_cycle, -1 before it
      return cycles_done - 1;
    endfunction

    function bit clamp_seen();
      return clamp_flag;
    endfunction

    function logic [2:0] status();
      return {clamp_flag, 1'b0, running};
    endfunction

    function logic [7:0] known_samples();
      return known;
    endfunction

    function bit credit_pulse();
      return credit;
    endfunction

    function longint sample_base(int sample);
      return base_symbol[sample];
    endfunction

    function int sample_mu(int sample);
      return fraction[sample];
    endfunction

    function int slip_value();
      return int'(slip_offset);
    endfunction

    function longint phase_value();
      return phase;
    endfunction

    function int window_forward();
      return int'(forward_reach);
    endfunction

    function int window_backward();
      return int'(backward_reach);
    endfunction

    function longint window_pointer();
      return pointer;
    endfunction

    function longint displacement_value();
      return displacement;
    endfunction

    function int groups();
      return groups_granted;
    endfunction

    function int double_grant_count();
      return double_grants;
    endfunction

  endclass

endpackage
