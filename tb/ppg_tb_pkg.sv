package ppg_tb_pkg;

  // SRAM ACCESS LOG
  // The SRAM model of each lane appends here, so the testbench sees reads
  // and writes without looking inside the design.
  realtime     read_time [8][$];
  int          read_address [8][$];
  realtime     write_time [8][$];
  int          write_address [8][$];
  logic [63:0] write_data [8][$];
  int          sram_instances = 0;
  int          unknown_instances = 0;

  function automatic void clear_access_log();
    for (int lane = 0; lane < 8; lane++) begin
      read_time[lane].delete();
      read_address[lane].delete();
      write_time[lane].delete();
      write_address[lane].delete();
      write_data[lane].delete();
    end
  endfunction

  function automatic int access_count();
    int total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += read_time[lane].size() + write_time[lane].size();
    end
    return total;
  endfunction

  // Contents of a word that was never loaded. The ring reset test plays
  // such words, so the testbench has to know them.
  function automatic logic [63:0] sram_initial_word(int lane, int address);
    logic [63:0] word = {32'hC3A5_0000 | 32'(lane), 24'h5A0000, 8'(address)};
    return word ^ {8{8'(address)}} ^ {32'(address) * 32'h9E37_79B9, 32'(lane + 1) * 32'h85EB_CA6B};
  endfunction

  // Lane number from an instance path such as "...u_sram5.u_ram" or a
  // flattened name such as "...\u_sram5/u_ram ".
  function automatic int lane_of_path(string path);
    for (int index = 0; index + 4 < path.len(); index++) begin
      if (path.substr(index, index + 3) == "sram") begin
        byte digit = path.getc(index + 4);
        if (digit >= "0" && digit <= "7") begin
          return digit - "0";
        end
      end
    end
    return -1;
  endfunction

  // RING POSITIONS
  localparam int TOP_POSITION = 8;

  function automatic int lane_position(int lane);
    return (lane < 4) ? lane : 11 - lane;
  endfunction

  function automatic int lane_at_position(int position);
    return (position < 4) ? position : 11 - position;
  endfunction

  // STATUS BYTE
  localparam bit [7:0] STATUS_DONE        = 8'h01;
  localparam bit [7:0] STATUS_REFUSED     = 8'h02;
  localparam bit [7:0] STATUS_NO_REGISTER = 8'h04;
  localparam bit [7:0] STATUS_NONE        = 8'h00;

  // TILE REGISTERS
  localparam bit [7:0] TILE_SOURCE        = 8'h00;
  localparam bit [7:0] TILE_STEP          = 8'h01;
  localparam bit [7:0] TILE_LEVELS        = 8'h02;
  localparam bit [7:0] TILE_JITTER_ENABLE = 8'h03;
  localparam bit [7:0] TILE_SJ_FREQUENCY  = 8'h04;
  localparam bit [7:0] TILE_SJ_AMPLITUDE  = 8'h05;
  localparam bit [7:0] TILE_RJ_AMPLITUDE  = 8'h06;
  localparam bit [7:0] TILE_BUJ_AMPLITUDE = 8'h07;
  localparam bit [7:0] TILE_BUJ_FILTER    = 8'h08;
  localparam bit [7:0] TILE_SSC_RATE      = 8'h09;
  localparam bit [7:0] TILE_SSC_DEPTH     = 8'h0A;
  localparam bit [7:0] TILE_PRBS_SEED     = 8'h0B;
  localparam bit [7:0] TILE_SLIP_COUNT    = 8'h10;
  localparam bit [7:0] TILE_STATUS        = 8'h11;
  localparam bit [7:0] TILE_ORDER         = 8'h1F;

  // TOP REGISTERS
  localparam bit [7:0] TOP_CONTROL        = 8'h00;
  localparam bit [7:0] TOP_LANE_ENABLE    = 8'h01;
  localparam bit [7:0] TOP_STATUS         = 8'h02;
  localparam bit [7:0] TOP_LOAD_DATA_LOW  = 8'h04;
  localparam bit [7:0] TOP_LOAD_DATA_HIGH = 8'h05;
  localparam bit [7:0] TOP_LOAD_COMMAND   = 8'h06;
  localparam bit [7:0] TOP_LENGTH         = 8'h10;

  localparam bit [31:0] CONTROL_START = 32'h1;
  localparam bit [31:0] CONTROL_STOP  = 32'h2;

  // Tile register fields, as a mask of the bits that read back
  function automatic bit [31:0] tile_field_mask(bit [7:0] address);
    case (address)
      TILE_SOURCE:        return 32'h0000_0071;
      TILE_STEP:          return 32'h07FF_FFFF;
      TILE_LEVELS:        return 32'hFFFF_FFFF;
      TILE_JITTER_ENABLE: return 32'h0000_000F;
      TILE_SJ_FREQUENCY:  return 32'h00FF_FFFF;
      TILE_SJ_AMPLITUDE:  return 32'h0000_FFFF;
      TILE_RJ_AMPLITUDE:  return 32'h0000_FFFF;
      TILE_BUJ_AMPLITUDE: return 32'h0000_FFFF;
      TILE_BUJ_FILTER:    return 32'h0000_0007;
      TILE_SSC_RATE:      return 32'h0000_FFFF;
      TILE_SSC_DEPTH:     return 32'h0000_0FFF;
      TILE_PRBS_SEED:     return 32'h7FFF_FFFF;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic bit is_tile_config(bit [7:0] address);
    return address <= TILE_PRBS_SEED;
  endfunction

  // Step in U3.24 UI per cycle
  function automatic bit [26:0] step_of(real gigabaud);
    return 27'($rtoi(gigabaud * 16777216.0 + 0.5));
  endfunction

  // Amplitude in U6.10 UI
  function automatic bit [15:0] amplitude_of(real unit_intervals);
    return 16'($rtoi(unit_intervals * 1024.0 + 0.5));
  endfunction

  // FRAMES
  typedef bit [7:0] frame_t [7];

  class ring_request;
    int       position;
    bit       read;
    bit [7:0] address;
    bit [31:0] data;
    bit [7:0] expect_status;
    bit       check_status;
    frame_t   sent;
    frame_t   returned;
    bit       came_back;
    bit       lost;
    realtime  posted_time;
    realtime  taken_time;               // byte 0 taken by the master
    realtime  last_byte_time;           // byte 6 taken by the master
    realtime  return_time;
    realtime  first_return_time;        // byte 0 back on host_out

    function new(int position, bit read, bit [7:0] address, bit [31:0] data);
      this.position = position;
      this.read = read;
      this.address = address;
      this.data = data;
      expect_status = STATUS_DONE;
      check_status = 1;
      came_back = 0;
      lost = 0;
      sent[0] = {4'(position), read, 3'b000};
      sent[1] = address;
      for (int index = 0; index < 4; index++) begin
        sent[2 + index] = data[8 * index +: 8];
      end
      sent[6] = 8'h00;
    endfunction

    function bit finished();
      return came_back || lost;
    endfunction

    function bit [7:0] status();
      return returned[6];
    endfunction

    function bit [31:0] value();
      return {returned[5], returned[4], returned[3], returned[2]};
    endfunction

    function string describe();
      return $sformatf("%s position %0d address 0x%02h data 0x%08h",
                       read ? "read" : "write", position, address, data);
    endfunction
  endclass

  // A refusal may or may not carry the done bit, so both forms are taken.
  function automatic bit status_matches(bit [7:0] seen, bit [7:0] expected);
    if (expected == STATUS_REFUSED || expected == STATUS_NO_REGISTER) begin
      return seen == expected || seen == (expected | STATUS_DONE);
    end
    return seen == expected;
  endfunction

  // PATTERNS
  function automatic bit [1:0] gray_symbol(bit first, bit second);
    return {first, first ^ second};
  endfunction

  // Gray-coded PRBS13 (x^13+x^12+x^2+x+1, all ones) over two periods of
  // the bit sequence: the 8,191-symbol PRBS13Q test pattern.
  function automatic void prbs13q(ref bit [1:0] symbols[$]);
    bit [12:0] state = '1;
    bit        pair[2];
    symbols.delete();
    for (int symbol = 0; symbol < 8191; symbol++) begin
      for (int half = 0; half < 2; half++) begin
        pair[half] = state[12] ^ state[11] ^ state[1] ^ state[0];
        state = {state[11:0], pair[half]};
      end
      symbols.push_back(gray_symbol(pair[0], pair[1]));
    end
  endfunction

  function automatic void random_symbols(ref bit [1:0] symbols[$], input int count);
    symbols.delete();
    for (int symbol = 0; symbol < count; symbol++) begin
      symbols.push_back(2'($urandom));
    end
  endfunction

  // Displacement limits without slips, in UI, after the plan's window
  // table: forward Hf - Rf - 7 step / 8 (exclusive), backward
  // floor(ORDER/2) - Hb (inclusive).
  function automatic int forward_window(real step_ui, int order);
    return $rtoi($floor(8.875 * step_ui)) - 1;
  endfunction

  function automatic real forward_limit(real step_ui, int order);
    int hf = forward_window(step_ui, order);
    return real'(hf - (order - order / 2)) - 7.0 * step_ui / 8.0;
  endfunction

  function automatic real backward_limit(real step_ui, int order);
    int hb = 63 - forward_window(step_ui, order);
    return real'(order / 2 - hb);
  endfunction

  // Sinusoidal jitter amplitude register for a peak displacement in UI;
  // the largest table entry is 4095.
  function automatic bit [15:0] sj_amplitude_for_peak(real peak_ui);
    return 16'($rtoi(peak_ui * 64.0 * 65536.0 / 4095.0));
  endfunction

endpackage
