// Testbench reference model
package lmr_tb_pkg;

  // Sizes
  localparam int MODULES = 4;
  localparam int LANES = 34;
  localparam int OUT_LANES = 32;
  localparam int OFFSETS = 30;
  localparam int FRAME_WORDS = 64;
  localparam int COUNT_ENTRIES = LANES * OFFSETS;

  // Markers
  localparam logic [7:0] AM = 8'hE4;
  localparam logic [7:0] SDM = 8'h1B;

  // Sideband opcodes
  localparam logic [7:0] OP_ALIGN_START = 8'h01;
  localparam logic [7:0] OP_REPAIR_ACK = 8'h03;
  localparam logic [7:0] OP_REPAIR_NACK = 8'h04;
  localparam logic [7:0] OP_SWEEP_REQ = 8'h05;
  localparam logic [7:0] OP_IDLE_ENTER = 8'h06;
  localparam logic [7:0] OP_IDLE_EXIT = 8'h07;
  localparam logic [7:0] OP_ALIGN_REQ = 8'h81;
  localparam logic [7:0] OP_ALIGN_DONE = 8'h82;
  localparam logic [7:0] OP_REPAIR_PROP = 8'h83;
  localparam logic [7:0] OP_REPAIR_CONF = 8'h84;
  localparam logic [7:0] OP_SWEEP_DONE = 8'h85;
  localparam logic [7:0] OP_IDLE_ACK = 8'h86;
  localparam logic [7:0] OP_REFUSED = 8'h8F;

  // Ring frames
  localparam logic [5:0] NODE_ID = 6'h21;
  localparam int KIND_EMPTY = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_REPLY = 3;
  localparam int RESULT_DONE = 0;
  localparam int RESULT_BUSY = 1;
  localparam int RESULT_BAD = 2;

  // Registers
  localparam logic [21:0] REG_ID = 22'h000000;
  localparam logic [21:0] REG_CONTROL = 22'h000001;
  localparam logic [21:0] REG_STATUS = 22'h000002;
  localparam logic [21:0] REG_SETTLE = 22'h000003;
  localparam logic [21:0] REG_THRESHOLD = 22'h000004;
  localparam logic [21:0] REG_MIN_RUN = 22'h000005;
  localparam logic [21:0] REG_FLIT_LEAD = 22'h000006;
  localparam logic [21:0] REG_HOME_CODE = 22'h000007;
  localparam logic [21:0] REG_ERRORS = 22'h000008;
  localparam logic [21:0] REG_DSK_OFFSETS = 22'h000009;
  localparam logic [21:0] REG_MAPS_LO = 22'h00000A;
  localparam logic [21:0] REG_MAPS_HI = 22'h00000B;
  localparam logic [21:0] REG_FLIT_COUNT = 22'h00000C;
  localparam logic [21:0] REG_HIST_CONTROL = 22'h000010;
  localparam logic [21:0] REG_HIST_STATUS = 22'h000011;
  localparam logic [21:0] REG_HIST_MASK = 22'h000012;
  localparam logic [31:0] ID_VALUE = 32'h4C4D5201;

  // Reset values
  localparam int SETTLE_RESET = 64;
  localparam int THRESHOLD_RESET = 0;
  localparam int MIN_RUN_RESET = 8;
  localparam int FLIT_LEAD_RESET = 64;
  localparam int HOME_CODE_RESET = 15;

  // Sweep limits in core cycles
  localparam int ACK_LIMIT = 1024;

  // Link states
  localparam int LINK_RESET = 0;
  localparam int LINK_ALIGNING = 1;
  localparam int LINK_DATA = 2;
  localparam int LINK_HOLD = 3;
  localparam int LINK_IDLE_ENTRY = 4;
  localparam int LINK_IDLE = 5;

  // Lane maps: skipped lanes a at [5:0] and b at [11:6], a < b
  localparam logic [11:0] MAP_DEFAULT = {6'd33, 6'd32};

  localparam longint unsigned COUNT_MAX = 64'h0000_0000_FFFF_FFFF;

  // Loops carry unroll_disable, which keeps the simulator's generated code small

  // Hash one word into another
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Build one half of a flit
  // The first half never carries AM or SDM on a lane, as the link layer guarantees.
  function automatic logic [1023:0] flit_half(input int epoch, input int number, input int half);
    logic [1023:0] data;
    logic [63:0] seed;
    seed = mix64({16'(epoch), 32'(number), 15'd0, 1'(half)});
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      data[64*i +: 64] = mix64(seed ^ (64'(i) << 56));
    end
    if (half == 0) begin
      for (int b = 0; b < 128; b++) begin
        /*verilator unroll_disable*/
        if (data[8*b +: 8] == AM || data[8*b +: 8] == SDM)
          data[8*b +: 8] = data[8*b +: 8] ^ 8'h80;
      end
    end
    return data;
  endfunction

  // Fill a lane that carries no flit data
  function automatic logic [271:0] filler_word(input longint word, input int module_index);
    logic [271:0] data;
    logic [63:0] seed;
    seed = mix64({8'hA5, 8'(module_index), 48'(word)});
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      data[64*i +: 64] = mix64(seed + 64'(i));
    end
    return data;
  endfunction

  // Map helpers
  function automatic logic [11:0] map_code(input int a, input int b);
    if (a < b)
      return {6'(b), 6'(a)};
    return {6'(a), 6'(b)};
  endfunction

  function automatic int map_phys(input logic [11:0] map, input int j);
    int p;
    p = j;
    if (p >= int'(map[5:0]))
      p++;
    if (p >= int'(map[11:6]))
      p++;
    return p;
  endfunction

  function automatic logic [23:0] maps_pair(input logic [11:0] low, input logic [11:0] high);
    return {high, low};
  endfunction

  // Advance one lane's PRBS-23 by a word
  // state[0] holds the latest bit on the wire, state[k] the bit k+1 places earlier.
  function automatic logic [30:0] prbs_word(input logic [22:0] state);
    logic [22:0] s;
    logic [7:0] word;
    logic next;
    s = state;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      next = s[1] ^ s[4] ^ s[7] ^ s[15] ^ s[20] ^ s[22];
      word[i] = next;
      s = {s[21:0], next};
    end
    return {s, word};
  endfunction

  function automatic logic [22:0] prbs_seed(input int module_index, input int lane);
    logic [63:0] h;
    h = mix64({32'h5EED_0000, 16'(module_index), 16'(lane)});
    if (h[22:0] == '0)
      return 23'h1;
    return h[22:0];
  endfunction

  // Ring frame encoding
  function automatic logic [63:0] ring_frame(input int kind, input logic [5:0] node, input int result,
                                             input logic [21:0] address, input logic [31:0] data);
    return {2'(kind), node, 2'(result), address, data};
  endfunction

  function automatic int frame_kind(input logic [63:0] frame);
    return int'(frame[63:62]);
  endfunction

  function automatic logic [5:0] frame_node(input logic [63:0] frame);
    return frame[61:56];
  endfunction

  function automatic int frame_result(input logic [63:0] frame);
    return int'(frame[55:54]);
  endfunction

  function automatic logic [21:0] frame_address(input logic [63:0] frame);
    return frame[53:32];
  endfunction

  // Count window address of count[lane][offset] in module K
  function automatic logic [21:0] count_address(input int module_index, input int lane, input int offset);
    int index;
    index = 30 * lane + offset;
    return 22'h100000 | 22'(module_index << 12) | 22'((index / 4) << 2) | 22'(index % 4);
  endfunction

  function automatic logic [21:0] history_address(input int module_index, input int half, input int entry);
    return 22'h200000 | 22'(module_index << 12) | 22'(half << 8) | 22'(entry & 255);
  endfunction

  // Sideband messages
  function automatic logic [63:0] message(input logic [7:0] opcode, input logic [55:0] payload);
    return {opcode, payload};
  endfunction

  function automatic logic [63:0] sweep_request(input logic [33:0] lanes, input logic [3:0] modules,
                                                input bit training, input int window, input int windows,
                                                input bit replace, input bit repair);
    logic [55:0] payload;
    payload = '0;
    payload[33:0] = lanes;
    payload[37:34] = modules;
    payload[38] = training;
    payload[43:39] = 5'(window);
    payload[47:44] = 4'(windows - 1);
    payload[48] = replace;
    payload[49] = repair;
    return message(OP_SWEEP_REQ, payload);
  endfunction

  // Mismatch mask of one shadow word
  // A lane with r mismatched bits per 8 words puts floor((r + p) / 8) of them into word p of
  // every group of 8, so any window of a multiple of 8 words counts exactly r per 8 words.
  function automatic logic [7:0] rate_mask(input int rate, input int phase, input int lane);
    int ones;
    logic [15:0] wide;
    ones = (rate + phase) / 8;
    if (ones >= 8)
      return 8'hFF;
    wide = {8'h00, 8'((16'h1 << ones) - 16'h1)};
    wide = wide << ((3 * phase + lane) % 8);
    return wide[7:0] | wide[15:8];
  endfunction

  // Eye of one lane: no mismatches from lo to hi, more away from it
  function automatic int eye_rate(input int code, input int lo, input int hi, input int salt);
    int rate;
    if (code < lo)
      rate = 8 * (lo - code) + (salt % 7);
    else if (code > hi)
      rate = 8 * (code - hi) + (salt % 5);
    else
      rate = 0;
    if (rate > 64)
      rate = 64;
    return rate;
  endfunction

  // Repair decision of one lane
  function automatic int widest_run(input longint unsigned counts[OFFSETS], input longint unsigned threshold);
    int best;
    int run;
    best = 0;
    run = 0;
    for (int c = 0; c < OFFSETS; c++) begin
      /*verilator unroll_disable*/
      if (counts[c] <= threshold)
        run++;
      else
        run = 0;
      if (run > best)
        best = run;
    end
    return best;
  endfunction

  // New map from the bad lanes of a module; fewer than two bad lanes are made up with the
  // highest numbered good ones
  function automatic logic [11:0] repair_map(input bit [LANES-1:0] bad);
    int skipped[2];
    int found;
    found = 0;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (bad[l] && found < 2) begin
        skipped[found] = l;
        found++;
      end
    end
    for (int l = LANES - 1; l >= 0 && found < 2; l--) begin
      /*verilator unroll_disable*/
      if (!bad[l] && (found == 0 || skipped[0] != l)) begin
        skipped[found] = l;
        found++;
      end
    end
    return map_code(skipped[0], skipped[1]);
  endfunction

  // Expected counts of the count SRAMs
  class count_model;
    longint unsigned value[MODULES][COUNT_ENTRIES];
    longint unsigned other[MODULES][COUNT_ENTRIES];
    bit known[MODULES][COUNT_ENTRIES];
    bit two_outcomes[MODULES][COUNT_ENTRIES];

    function new();
      for (int k = 0; k < MODULES; k++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < COUNT_ENTRIES; i++) begin
          /*verilator unroll_disable*/
          value[k][i] = 0;
          other[k][i] = 0;
          known[k][i] = 1'b0;
          two_outcomes[k][i] = 1'b0;
        end
      end
    endfunction

    function void set(int module_index, int lane, int offset, longint unsigned count);
      value[module_index][30*lane+offset] = count & COUNT_MAX;
      known[module_index][30*lane+offset] = 1'b1;
      two_outcomes[module_index][30*lane+offset] = 1'b0;
    endfunction

    // A ring write that met the drain of its own entry leaves either outcome
    function void set_either(int module_index, int lane, int offset, longint unsigned first, longint unsigned second);
      set(module_index, lane, offset, first);
      other[module_index][30*lane+offset] = second & COUNT_MAX;
      two_outcomes[module_index][30*lane+offset] = 1'b1;
    endfunction

    function bit agrees(int module_index, int lane, int offset, longint unsigned count);
      int index;
      index = 30 * lane + offset;
      return count == value[module_index][index] ||
             (two_outcomes[module_index][index] && count == other[module_index][index]);
    endfunction

    function void forget(int module_index, int lane, int offset);
      known[module_index][30*lane+offset] = 1'b0;
      two_outcomes[module_index][30*lane+offset] = 1'b0;
    endfunction

    function void drain(int module_index, int lane, int offset, longint unsigned snapshot, bit replace);
      longint unsigned sum;
      int index;
      index = 30 * lane + offset;
      if (replace) begin
        value[module_index][index] = snapshot;
        known[module_index][index] = 1'b1;
        two_outcomes[module_index][index] = 1'b0;
      end else begin
        sum = value[module_index][index] + snapshot;
        if (sum > COUNT_MAX)
          sum = COUNT_MAX;
        value[module_index][index] = sum;
        sum = other[module_index][index] + snapshot;
        if (sum > COUNT_MAX)
          sum = COUNT_MAX;
        other[module_index][index] = sum;
      end
    endfunction

    function bit is_known(int module_index, int lane, int offset);
      return known[module_index][30*lane+offset];
    endfunction

    function longint unsigned get(int module_index, int lane, int offset);
      return value[module_index][30*lane+offset];
    endfunction
  endclass

endpackage
