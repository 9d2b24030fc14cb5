// Poitiers-D2D partition testbench
`timescale 1ns/1ps
module lmr_mod_tb;

  localparam int DESKEW_WORDS = 2;
  localparam int DSK_MAX = 8 * (DESKEW_WORDS + 3) - 1;
  localparam logic [7:0] AM = 8'hE4;
  localparam logic [7:0] SDM = 8'h1B;

  // Words between markers of the search lane, and words of PHY history kept
  localparam int FRAME = 16;
  localparam int HISTORY = 512;
  localparam int WINDOW_CODE = 7;
  localparam real WORD_PHASE = 0.37;
  localparam real WATCHDOG_NS = 60000.0;

  // Elastic buffer drift: wander tolerated after a start, the ramp per word and its total, and
  // the entry path delays, all within the crossing bound of 700 ps. Word clock edges stay on even
  // picoseconds and the delays are odd, so that no delayed change meets a core clock edge.
  localparam int TOLERATED_PS = 2000;
  localparam int DRIFT_STEP_PS = 2;
  localparam int DRIFT_TOTAL_PS = 7000;
  localparam int FAST_PS = 151;
  localparam int SLOW_PS = 501;
  localparam int FINAL_CYCLES = 40;

  // What the PHY model sends
  localparam int SEND_SEARCH = 0;
  localparam int SEND_LIVE = 1;
  localparam int SEND_PRBS = 2;

  // Training behaviour of a lane
  localparam int LANE_PRBS = 0;
  localparam int LANE_DEAD = 1;
  localparam int LANE_RANDOM = 2;

  // Run control
  string test_name;
  real period;
  bit core_clock_on;
  int error_count;
  int case_errors;
  string case_label;
  logic [63:0] rng_state;

  // Ports
  logic         wclk;
  logic         wrst_n;
  logic [271:0] phy_data;
  logic [271:0] phy_shadow;
  logic         phy_valid;
  wire  [169:0] phy_offset;
  logic         core_clk;
  logic         core_rst_n;
  wire  [255:0] lane_data;
  wire          lane_valid;
  wire          lane_start;
  wire          dsk_sdm;
  wire  [33:0]  flag_lanes;
  logic [5:0]   acc_lane;
  wire  [23:0]  acc_count;
  wire  [3:0]   acc_epoch;
  wire          acc_toggle;
  logic         cfg_mode;
  logic [4:0]   cfg_window;
  logic         cfg_cnt_toggle;
  logic [3:0]   cfg_cnt_epoch;
  logic         cfg_ofs_toggle;
  logic [4:0]   cfg_ofs_code;
  logic [33:0]  cfg_ofs_mask;
  wire          sts_ofs_ack;
  logic [5:0]   dsk_offset;
  logic [5:0]   dsk_lane;
  logic         dsk_search;
  wire          dsk_found;
  wire  [2:0]   dsk_phase;
  logic [63:0]  rmp_sel;
  wire          sts_running;
  wire          sts_wrst;
  wire          sts_eb_overflow;
  wire          sts_eb_underflow;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  lmr_mod dut (
    .wclk            (wclk),
    .wrst_n          (wrst_n),
    .phy_data        (phy_data),
    .phy_shadow      (phy_shadow),
    .phy_valid       (phy_valid),
    .phy_offset      (phy_offset),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_start      (lane_start),
    .dsk_sdm         (dsk_sdm),
    .flag_lanes      (flag_lanes),
    .acc_lane        (acc_lane),
    .acc_count       (acc_count),
    .acc_epoch       (acc_epoch),
    .acc_toggle      (acc_toggle),
    .cfg_mode        (cfg_mode),
    .cfg_window      (cfg_window),
    .cfg_cnt_toggle  (cfg_cnt_toggle),
    .cfg_cnt_epoch   (cfg_cnt_epoch),
    .cfg_ofs_toggle  (cfg_ofs_toggle),
    .cfg_ofs_code    (cfg_ofs_code),
    .cfg_ofs_mask    (cfg_ofs_mask),
    .sts_ofs_ack     (sts_ofs_ack),
    .dsk_offset      (dsk_offset),
    .dsk_lane        (dsk_lane),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found),
    .dsk_phase       (dsk_phase),
    .rmp_sel         (rmp_sel),
    .sts_running     (sts_running),
    .sts_wrst        (sts_wrst),
    .sts_eb_overflow (sts_eb_overflow),
    .sts_eb_underflow(sts_eb_underflow),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PHY model state
  int send_kind;
  bit send_valid;
  int gap_period;
  longint word_number;
  logic [271:0] sent_data [HISTORY];
  logic [33:0] sent_flags [HISTORY];
  bit sent_valid [HISTORY];
  int search_lane;
  int search_delay;
  longint frame_origin;
  int lane_kind [34];
  logic [22:0] prbs_history [34];
  logic [7:0] prbs_first [34];
  longint prbs_words;

  // Checker model per lane: last 23 bits, hunt, verify and lock
  logic [22:0] model_history [34];
  bit model_verifying [34];
  int model_matched [34];
  bit model_locked [34];

  // Count window model
  bit window_armed;
  int window_words;
  longint unsigned expected_count [34];

  // Output model
  bit outputs_aligned;
  longint output_word;
  int settle_cycles;
  longint outputs_compared;
  int found_count;
  int found_wrong;
  longint found_last;
  int found_spacing_errors;
  bit core_checks_on;
  bit buffer_errors_allowed;
  longint core_cycles;

  // Word clock drift and the entry delay model's settings
  int word_stretch_ps;
  longint word_drift_ps;
  bit entry_delay_on;
  int entry_tag_ps;
  logic [305:0] entry_slow_bits;

  // Drift monitor
  bit drift_checks_on;
  bit drift_final;
  bit drift_late;
  bit drift_delivered;
  longint drift_word;
  int drift_words;
  int drift_mixed;
  int drift_misordered;
  int drift_early_losses;
  int drift_underflows;
  int drift_overflows;
  longint drift_first_error_ps;
  int drift_final_cycles;
  int drift_final_wrong;

  // Entry path delays of the elastic buffer, in builds that may reach inside the design
`ifdef LMR_ENTRY_DELAY
  lmr_entry_delay #(
    .DEPTH(8),
    .WIDTH(306)
  ) u_entry_delay (
    .enable   (entry_delay_on),
    .tag_ps   (entry_tag_ps),
    .fast_ps  (FAST_PS),
    .slow_ps  (SLOW_PS),
    .slow_bits(entry_slow_bits)
  );
`endif

  // ---------------------------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------------------------

  function automatic void fail(input string text);
    error_count++;
    case_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count >= 25) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("  %0d output words compared", outputs_compared);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  endfunction

  task automatic case_begin(input string name);
    case_label = name;
    case_errors = 0;
    $display("CASE %s ... started at %0.1f ns", name, $realtime);
  endtask

  task automatic case_end();
    if (case_errors == 0)
      $display("CASE %s ... ok", case_label);
    else
      $display("CASE %s ... FAILED with %0d errors", case_label, case_errors);
  endtask

  // Bench random numbers, the same in every simulator
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] rand64();
    rng_state = mix64(rng_state);
    return rng_state;
  endfunction

  function automatic logic [271:0] random_word();
    logic [319:0] wide;
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      wide[64*i +: 64] = rand64();
    end
    return wide[271:0];
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      ones += int'(value[i]);
    end
    return ones;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks; the word clock runs at the core clock's period at a fixed phase, or stretched by
  // word_stretch_ps in every cycle to drift
  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    core_clk = 1'b0;
    #(period / 2.0);
    forever begin
      if (!core_clock_on)
        wait (core_clock_on);
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    int stretch;
    wclk = 1'b0;
    #(WORD_PHASE * period);
    forever begin
      stretch = word_stretch_ps;
      wclk = 1'b1;
      #(period / 2.0 + real'(stretch) / 2000.0);
      wclk = 1'b0;
      #(period / 2.0 + real'(stretch) / 2000.0);
      word_drift_ps += longint'(stretch);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------------------------
  // PRBS-23: s[n] = s[n-2] ^ s[n-5] ^ s[n-8] ^ s[n-16] ^ s[n-21] ^ s[n-23]
  // ---------------------------------------------------------------------------------------------

  // history[0] is the newest bit, history[k] the bit k places before it
  function automatic logic [22:0] shift_bit(input logic [22:0] history, input logic value);
    return {history[21:0], value};
  endfunction

  function automatic logic next_bit(input logic [22:0] history);
    return history[1] ^ history[4] ^ history[7] ^ history[15] ^ history[20] ^ history[22];
  endfunction

  function automatic logic [7:0] predict_word(input logic [22:0] history);
    logic [22:0] h;
    logic [7:0] word;
    h = history;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      word[i] = next_bit(h);
      h = shift_bit(h, word[i]);
    end
    return word;
  endfunction

  function automatic logic [22:0] shift_word(input logic [22:0] history, input logic [7:0] word);
    logic [22:0] h;
    h = history;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      h = shift_bit(h, word[i]);
    end
    return h;
  endfunction

  // Mask of one valid training word, as the lane's checker locks: it takes the last 23 bits received
  // since it lost lock, until they are not all zero and the next four words match its prediction.
  // Until then the mask is all ones; after it, the checker free-runs.
  function automatic logic [7:0] model_training_mask(input int l, input logic [7:0] data);
    logic [7:0] expected;
    logic [7:0] mask;
    expected = predict_word(model_history[l]);
    if (model_locked[l]) begin
      mask = data ^ expected;
      model_history[l] = shift_word(model_history[l], expected);
      return mask;
    end
    if (model_verifying[l] && data == expected) begin
      model_matched[l]++;
      if (model_matched[l] == 4)
        model_locked[l] = 1'b1;
    end else begin
      model_matched[l] = 0;
      model_verifying[l] = shift_word(model_history[l], data) != 0;
    end
    model_history[l] = shift_word(model_history[l], data);
    return 8'hFF;
  endfunction

  // A checker that has lost lock holds nothing of what it received before
  function automatic void model_lose_lock();
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      model_history[l] = '0;
      model_verifying[l] = 1'b0;
      model_matched[l] = 0;
      model_locked[l] = 1'b0;
    end
  endfunction

  // A new stream on every PRBS lane. Its first word is any nonzero byte, and the bits that follow
  // extend it as if zeros had come before, so a checker that starts with no history predicts the
  // second and third words and locks after the fifth. A checker that kept older bits mispredicts.
  function automatic void prbs_new_streams();
    logic [7:0] first;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      first = 8'(rand64());
      if (first == 0)
        first = 8'h5A;
      prbs_first[l] = first;
      prbs_history[l] = shift_word(23'h0, first);
    end
    prbs_words = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // PHY model: one word every word clock edge, launched on the rising edge
  // ---------------------------------------------------------------------------------------------

  // Bit b of the search lane's stream: zeros, with AM and SDM at the search delay in every frame
  function automatic logic search_bit(input longint b);
    longint start;
    longint position;
    start = 8 * frame_origin - longint'(search_delay);
    position = b - start;
    if (position < 0)
      return 1'b0;
    position = position % (8 * FRAME);
    if (position < 8)
      return AM[position];
    if (position >= 8 * (FRAME / 2) && position < 8 * (FRAME / 2) + 8)
      return SDM[position - 8 * (FRAME / 2)];
    return 1'b0;
  endfunction

  task automatic phy_word();
    logic [271:0] data;
    logic [271:0] mask;
    logic [33:0] flags;
    logic [7:0] lane_word;
    logic [7:0] lane_mask;
    bit valid;
    int slot;

    data = random_word();
    mask = '0;
    valid = send_valid && !(gap_period > 0 && word_number % gap_period == gap_period - 1);
    case (send_kind)
      SEND_SEARCH: begin
        for (int l = 0; l < 34; l++) begin
          /*verilator unroll_disable*/
          if (l == search_lane) begin
            for (int i = 0; i < 8; i++) begin
              /*verilator unroll_disable*/
              data[8*l + i] = search_bit(8 * word_number + i);
            end
          end
        end
        mask = random_word() & random_word() & random_word();
      end
      SEND_LIVE: begin
        for (int l = 0; l < 34; l++) begin
          /*verilator unroll_disable*/
          lane_mask = 8'(rand64()) & 8'(rand64());
          if (l % 4 == 1)
            lane_mask = '0;
          mask[8*l +: 8] = lane_mask;
        end
      end
      default: begin
        // Training streams advance only on valid words; an invalid word carries none of them
        if (valid) begin
          for (int l = 0; l < 34; l++) begin
            /*verilator unroll_disable*/
            case (lane_kind[l])
              LANE_DEAD: lane_word = '0;
              LANE_RANDOM: lane_word = 8'(rand64());
              default: begin
                if (prbs_words == 0) begin
                  lane_word = prbs_first[l];
                end else begin
                  lane_word = predict_word(prbs_history[l]);
                  prbs_history[l] = shift_word(prbs_history[l], lane_word);
                end
                // Bit errors after lock, a different number in each lane
                if (prbs_words >= 12 && prbs_words < 12 + (l % 6))
                  lane_word[l % 8] = ~lane_word[l % 8];
              end
            endcase
            data[8*l +: 8] = lane_word;
          end
          prbs_words++;
        end
      end
    endcase

    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      flags[l] = mask[8*l +: 8] != 0;
    end

    // Count model: the window counts the valid words after its start
    if (valid && window_armed && window_words < (1 << WINDOW_CODE)) begin
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        if (send_kind == SEND_PRBS)
          lane_mask = model_training_mask(l, data[8*l +: 8]);
        else
          lane_mask = mask[8*l +: 8];
        expected_count[l] += longint'(popcount8(lane_mask));
      end
      window_words++;
    end else if (valid && send_kind == SEND_PRBS) begin
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        void'(model_training_mask(l, data[8*l +: 8]));
      end
    end

    slot = int'(word_number % HISTORY);
    sent_data[slot] = data;
    sent_flags[slot] = flags;
    sent_valid[slot] = valid;
    phy_data <= data;
    phy_shadow <= data ^ mask;
    phy_valid <= valid;
    word_number++;
  endtask

  always @(posedge wclk)
    phy_word();

  // ---------------------------------------------------------------------------------------------
  // Output model: lane_data and its companions follow the words sent, one word per core cycle
  // ---------------------------------------------------------------------------------------------

  // Bit b of physical lane l's stream, from the words sent
  function automatic logic stream_bit(input int l, input longint b);
    longint w;
    w = b >>> 3;
    if (w < 0 || w >= word_number || w < word_number - HISTORY + 8)
      return 1'bx;
    return sent_data[int'(w % HISTORY)][8*l + int'(b & 7)];
  endfunction

  // The word of physical lane l aligned at offset o for output word n: the stream delayed by o bits
  function automatic logic [7:0] aligned_word(input int l, input longint n, input int o);
    logic [7:0] word;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      word[i] = stream_bit(l, 8 * n + i - o);
    end
    return word;
  endfunction

  function automatic int remap_lane(input int j);
    int select;
    select = int'(rmp_sel[2*j +: 2]);
    return j + ((select == 3) ? 2 : select);
  endfunction

  // Number of differences between the outputs and output word n
  function automatic int output_differences(input longint n, input bit report);
    int o;
    int m;
    int differences;
    bit valid;
    logic [7:0] word;
    logic [7:0] search_word;
    o = int'(dsk_offset);
    m = o / 8;
    differences = 0;
    if (n - m - 1 < 0 || n - m - 1 < word_number - HISTORY + 8 || n >= word_number)
      return 1000;
    valid = sent_valid[int'((n - m) % HISTORY)] && o <= DSK_MAX;
    if (lane_valid !== valid) begin
      differences++;
      if (report)
        fail($sformatf("lane_valid %b for word %0d, expected %b", lane_valid, n, valid));
    end
    if (flag_lanes !== (valid ? sent_flags[int'((n - m) % HISTORY)] : 34'h0)) begin
      differences++;
      if (report)
        fail($sformatf("flag_lanes %h for word %0d, expected %h", flag_lanes, n,
                       valid ? sent_flags[int'((n - m) % HISTORY)] : 34'h0));
    end
    if (o <= DSK_MAX) begin
      for (int j = 0; j < 32; j++) begin
        /*verilator unroll_disable*/
        word = aligned_word(remap_lane(j), n, o);
        if (lane_data[8*j +: 8] !== word) begin
          differences++;
          if (report && differences < 4)
            fail($sformatf("lane_data output lane %0d is %02h for word %0d at offset %0d, expected %02h (physical lane %0d)",
                           j, lane_data[8*j +: 8], n, o, word, remap_lane(j)));
        end
      end
    end
    search_word = (dsk_lane <= 33) ? aligned_word(int'(dsk_lane), n, o) : 8'h00;
    if (lane_start !== (valid && dsk_lane <= 33 && search_word == AM)) begin
      differences++;
      if (report)
        fail($sformatf("lane_start %b for word %0d, search lane %0d word %02h", lane_start, n, dsk_lane, search_word));
    end
    if (dsk_sdm !== (valid && dsk_lane <= 33 && search_word == SDM)) begin
      differences++;
      if (report)
        fail($sformatf("dsk_sdm %b for word %0d, search lane %0d word %02h", dsk_sdm, n, dsk_lane, search_word));
    end
    return differences;
  endfunction

  // Compare between edges; after a change of the static inputs or a restart the outputs are found
  // again among the recent words
  always @(negedge core_clk) begin
    if (core_checks_on && core_rst_n && sts_running === 1'b1 && !sts_wrst) begin
      if (settle_cycles > 0) begin
        settle_cycles--;
        outputs_aligned = 1'b0;
      end else if (!outputs_aligned) begin
        for (longint n = word_number - 1; n > word_number - 40; n--) begin
          /*verilator unroll_disable*/
          if (output_differences(n, 1'b0) == 0) begin
            outputs_aligned = 1'b1;
            output_word = n;
            break;
          end
        end
        if (!outputs_aligned && lane_valid === 1'b1)
          fail("lane_data matches none of the recent words");
      end else begin
        output_word++;
        outputs_compared++;
        if (output_differences(output_word, 1'b1) != 0)
          outputs_aligned = 1'b0;
      end
    end else begin
      outputs_aligned = 1'b0;
    end
    if (core_checks_on && !buffer_errors_allowed && core_rst_n && sts_running === 1'b1 &&
        (sts_eb_overflow !== 1'b0 || sts_eb_underflow !== 1'b0))
      fail("elastic buffer error with equal clock periods");
  end

  // ---------------------------------------------------------------------------------------------
  // Drift monitor: with lane_valid high every word is the next word sent, and beyond the
  // tolerated wander every read is dropped and flagged
  // ---------------------------------------------------------------------------------------------

  function automatic bit sent_word_matches(input longint n);
    int slot;
    if (n < 0 || n >= word_number || n < word_number - HISTORY + 8)
      return 1'b0;
    slot = int'(n % HISTORY);
    return sent_valid[slot] && lane_data === sent_data[slot][255:0] && flag_lanes === sent_flags[slot];
  endfunction

  // Whether every bit at the outputs comes from word n or word m
  function automatic bit mix_of(input longint n, input longint m);
    logic [289:0] seen;
    logic [289:0] first;
    logic [289:0] second;
    if (n < word_number - HISTORY + 8 || m < word_number - HISTORY + 8 || n >= word_number || m >= word_number)
      return 1'b0;
    seen = {flag_lanes, lane_data};
    first = {sent_flags[int'(n % HISTORY)], sent_data[int'(n % HISTORY)][255:0]};
    second = {sent_flags[int'(m % HISTORY)], sent_data[int'(m % HISTORY)][255:0]};
    return ((seen ^ first) & (seen ^ second)) === '0;
  endfunction

  function automatic longint find_sent_word(input longint after);
    longint first;
    first = word_number - HISTORY + 8;
    if (after + 1 > first)
      first = after + 1;
    for (longint n = first; n < word_number; n++) begin
      /*verilator unroll_disable*/
      if (sent_word_matches(n))
        return n;
    end
    return -1;
  endfunction

  function automatic void drift_wrong_word(input longint expected);
    longint found;
    longint other;
    string lap;
    found = find_sent_word(word_number - HISTORY + 7);
    other = drift_late ? expected - 8 : expected + 8;
    lap = drift_late ? "before" : "after";
    if (found >= 0) begin
      drift_misordered++;
      if (drift_misordered <= 3)
        fail($sformatf("lane_valid high at %0d ps of drift with word %0d, expected word %0d", word_drift_ps, found, expected));
      drift_word = found;
    end else begin
      drift_mixed++;
      if (drift_mixed <= 3)
        fail($sformatf("lane_valid high at %0d ps of drift with a word that was never sent%s",
                       word_drift_ps, mix_of(expected, other) ?
                       $sformatf(", each bit from word %0d or word %0d a lap %s", expected, other, lap) :
                       $sformatf(", expected word %0d", expected)));
      drift_word = expected;
    end
  endfunction

  always @(negedge core_clk) begin
    longint n;
    longint magnitude;
    if (drift_checks_on) begin
      magnitude = (word_drift_ps < 0) ? -word_drift_ps : word_drift_ps;
      if (lane_valid === 1'b1) begin
        drift_words++;
        if (drift_delivered) begin
          n = drift_word + 1;
          if (sent_word_matches(n))
            drift_word = n;
          else
            drift_wrong_word(n);
        end else begin
          n = find_sent_word(drift_word);
          if (n >= 0)
            drift_word = n;
          else
            drift_wrong_word(drift_word + 1);
        end
      end else if (lane_valid !== 1'b0) begin
        fail($sformatf("lane_valid %b at %0d ps of drift", lane_valid, word_drift_ps));
      end
      drift_delivered = lane_valid === 1'b1;
      if (sts_eb_underflow === 1'b1)
        drift_underflows++;
      if (sts_eb_overflow === 1'b1)
        drift_overflows++;
      if ((sts_eb_underflow !== 1'b0 || sts_eb_overflow !== 1'b0) && drift_first_error_ps < 0)
        drift_first_error_ps = magnitude;
      if (magnitude < longint'(TOLERATED_PS) &&
          (lane_valid !== 1'b1 || sts_eb_underflow !== 1'b0 || sts_eb_overflow !== 1'b0))
        drift_early_losses++;
      if (drift_final) begin
        drift_final_cycles++;
        if (lane_valid !== 1'b0 || (drift_late ? sts_eb_underflow : sts_eb_overflow) !== 1'b1)
          drift_final_wrong++;
      end
    end
  end

  // Marker search results
  always @(negedge core_clk) begin
    if (dsk_found === 1'b1) begin
      found_count++;
      if (int'(dsk_phase) != search_delay)
        found_wrong++;
      if (found_last >= 0 && core_cycles - found_last != FRAME)
        found_spacing_errors++;
      found_last = core_cycles;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // ---------------------------------------------------------------------------------------------
  // Tasks shared by the runs
  // ---------------------------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(input int words);
    repeat (words) @(posedge wclk);
  endtask

  task automatic bring_up();
    case_begin("bring_up");
    wrst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_core(8);
    @(posedge wclk);
    #(0.1 * period);
    wrst_n = 1'b1;
    wait_core(3);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_running(200, "after both resets");
    case_end();
  endtask

  task automatic wait_running(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(sts_running === 1'b1 && sts_wrst === 1'b0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(sts_running === 1'b1 && sts_wrst === 1'b0))
      fail($sformatf("%s: buffer not running after %0d cycles", what, limit));
  endtask

  // Static inputs change only while their logic is idle: the bench waits for the words in flight
  task automatic set_search(input int lane, input int offset, input int delay);
    dsk_search <= 1'b0;
    wait_core(4);
    search_lane = lane;
    search_delay = delay;
    frame_origin = word_number + 4;
    dsk_lane <= 6'(lane);
    dsk_offset <= 6'(offset);
    rmp_sel <= {rand64()};
    settle_cycles = 24;
    wait_core(24);
  endtask

  // Count reset with a new epoch, held beside its toggle
  task automatic count_reset(input logic [3:0] epoch);
    @(posedge core_clk);
    cfg_cnt_epoch <= epoch;
    @(posedge core_clk);
    cfg_cnt_toggle <= ~cfg_cnt_toggle;
  endtask

  // One window of valid words: the PHY sends no valid word while the window starts, so that the
  // window's first word is the first valid word after the gap
  task automatic count_window(input int kind, input logic [3:0] epoch, input int gap, input string what);
    logic toggle_before;
    int waited;
    send_valid = 1'b0;
    wait_words(8);
    toggle_before = acc_toggle;
    count_reset(epoch);
    wait_words(8);
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      expected_count[l] = 0;
    end
    window_words = 0;
    window_armed = 1'b1;
    send_kind = kind;
    gap_period = gap;
    send_valid = 1'b1;
    waited = 0;
    while (window_words < (1 << WINDOW_CODE) && waited < 1000) begin
      @(posedge wclk);
      waited++;
    end
    wait_words(4);
    send_valid = 1'b0;
    gap_period = 0;
    window_armed = 1'b0;
    waited = 0;
    while (acc_toggle === toggle_before && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (acc_toggle === toggle_before) begin
      fail($sformatf("%s: acc_toggle did not change after the window", what));
      return;
    end
    check_counts(epoch, what);
  endtask

  // Read every lane's snapshot through the drain port
  task automatic check_counts(input logic [3:0] epoch, input string what);
    int wrong;
    @(posedge core_clk);
    wrong = 0;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      acc_lane <= 6'(l);
      @(posedge core_clk);
      @(negedge core_clk);
      if (acc_epoch !== epoch || acc_count !== 24'(expected_count[l])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: lane %0d count %0d epoch %0d, expected %0d epoch %0d", what, l, acc_count, acc_epoch,
                         expected_count[l], epoch));
      end
    end
    $display("  %s: 34 lane counts compared, lane 3 counted %0d", what, expected_count[3]);
  endtask

  // Mode change while no valid word is sent; the checkers lose lock
  task automatic set_mode(input bit training);
    send_valid = 1'b0;
    wait_words(4);
    cfg_mode <= training;
    wait_words(8);
    model_lose_lock();
  endtask

  // Offset command, with code and mask held beside the toggle
  task automatic offset_command(input logic [4:0] code, input logic [33:0] mask, input string what);
    logic [169:0] expected;
    int waited;
    expected = phy_offset;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      if (mask[l])
        expected[5*l +: 5] = code;
    end
    @(posedge core_clk);
    cfg_ofs_code <= code;
    cfg_ofs_mask <= mask;
    @(posedge core_clk);
    cfg_ofs_toggle <= ~cfg_ofs_toggle;
    @(posedge core_clk);
    waited = 0;
    while (sts_ofs_ack !== cfg_ofs_toggle && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (sts_ofs_ack !== cfg_ofs_toggle)
      fail($sformatf("%s: sts_ofs_ack did not follow cfg_ofs_toggle", what));
    if (phy_offset !== expected)
      fail($sformatf("%s: phy_offset %h, expected %h", what, phy_offset, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: search
  // ---------------------------------------------------------------------------------------------

  // Expected markers found: 0 none, 1 one per frame at the search delay, 2 not judged (invalid words)
  task automatic search_turn(input int lane, input int offset, input int delay, input int expect_found);
    set_search(lane, offset, delay);
    found_count = 0;
    found_wrong = 0;
    found_last = -1;
    found_spacing_errors = 0;
    dsk_search <= 1'b1;
    wait_core(3 * FRAME);
    dsk_search <= 1'b0;
    wait_core(6);
    if (expect_found == 1 && (found_count < 2 || found_count > 4 || found_wrong > 0 || found_spacing_errors > 0))
      fail($sformatf("search lane %0d at delay %0d: %0d AM found, %0d at another delay, %0d not a frame apart",
                     lane, delay, found_count, found_wrong, found_spacing_errors));
    if (expect_found == 0 && found_count > 0)
      fail($sformatf("search lane %0d: %0d AM found", lane, found_count));
  endtask

  // Restart the buffer, drift the word clock by DRIFT_TOTAL_PS one way and hold it there. The late
  // drift gives the tag and valid bit the fast delay, so that they can show a new lap while every
  // odd data bit still holds the old one. The early drift gives them the slow delay, so that every
  // even data bit can take the next lap under the old tag.
  task automatic ebuf_drift(input bit late, input string what);
    int expected_flags;
    string flag_name;
    send_kind = SEND_LIVE;
    send_valid = 1'b1;
    gap_period = 0;
    dsk_search <= 1'b0;
    wait_core(4);
    dsk_lane <= '0;
    dsk_offset <= '0;
    rmp_sel <= '0;
    entry_tag_ps = late ? FAST_PS : SLOW_PS;
    entry_slow_bits = {153{2'b10}};
    entry_delay_on = 1'b1;
`ifdef LMR_ENTRY_DELAY
    $display("  %s: tag and valid bit %0d ps, even data bits %0d ps, odd data bits %0d ps", what, entry_tag_ps,
             FAST_PS, SLOW_PS);
`else
    $display("  %s: no entry delay model in this build, so tag and data change together", what);
`endif

    // Restart the buffer at the word clock's present phase
    buffer_errors_allowed = 1'b1;
    wait_words(2);
    wrst_n = 1'b0;
    wait_words(6);
    wrst_n = 1'b1;
    wait_running(300, what);
    wait_core(24);

    // Drift at DRIFT_STEP_PS per word, then hold the phase
    drift_late = late;
    drift_delivered = 1'b0;
    drift_word = -1;
    drift_words = 0;
    drift_mixed = 0;
    drift_misordered = 0;
    drift_early_losses = 0;
    drift_underflows = 0;
    drift_overflows = 0;
    drift_first_error_ps = -1;
    drift_final_cycles = 0;
    drift_final_wrong = 0;
    word_drift_ps = 0;
    drift_checks_on = 1'b1;
    wait_core(100);
    word_stretch_ps = late ? DRIFT_STEP_PS : -DRIFT_STEP_PS;
    while (word_drift_ps < longint'(DRIFT_TOTAL_PS) && word_drift_ps > -longint'(DRIFT_TOTAL_PS))
      @(posedge wclk);
    word_stretch_ps = 0;
    wait_core(30);
    drift_final = 1'b1;
    wait_core(FINAL_CYCLES);
    drift_final = 1'b0;
    drift_checks_on = 1'b0;
    entry_delay_on = 1'b0;

    // Judge the drift
    expected_flags = late ? drift_underflows : drift_overflows;
    flag_name = late ? "underflow" : "overflow";
    $display("  %s: %0d words delivered, first error flag at %0d ps, %0d underflow and %0d overflow cycles",
             what, drift_words, drift_first_error_ps, drift_underflows, drift_overflows);
    if (drift_early_losses > 0)
      fail($sformatf("%s: %0d reads dropped or flagged within %0d ps of drift", what, drift_early_losses, TOLERATED_PS));
    if (drift_mixed > 0)
      fail($sformatf("%s: %0d words with lane_valid high that were never sent", what, drift_mixed));
    if (drift_misordered > 0)
      fail($sformatf("%s: %0d words with lane_valid high out of order", what, drift_misordered));
    if (expected_flags == 0)
      fail($sformatf("%s: no %s after %0d ps of drift", what, flag_name, DRIFT_TOTAL_PS));
    if (drift_final_wrong > 0)
      fail($sformatf("%s: %0d of the last %0d reads not dropped and flagged as %s", what, drift_final_wrong,
                     drift_final_cycles, flag_name));
  endtask

  task automatic run_search();
    bring_up();
    core_checks_on = 1'b1;
    send_kind = SEND_SEARCH;
    send_valid = 1'b1;

    // Every lane as the search lane, at every delay and at offsets up to DSK_MAX, under random maps
    case_begin("search_every_lane_delay_offset");
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      search_turn(l, ((3 * l + 1) % 8) + 8 * (l % 5), (3 * l + 1) % 8, 1);
    end
    case_end();

    // Lanes above 33 never match, and an offset above DSK_MAX keeps lane_valid low
    case_begin("search_lane_above_33_offset_above_max");
    search_turn(34, 8, 0, 0);
    search_turn(63, 5, 5, 0);
    search_turn(9, DSK_MAX + 1, 2, 1);
    search_turn(9, 63, 2, 1);
    case_end();

    // A word reset while the core clock is stopped, as in idle: the write side waits for the reader
    // to stop, which the core reset at the restart of the core clock does, as the top's idle exit
    case_begin("search_word_reset_core_clock_stopped");
    buffer_errors_allowed = 1'b1;
    @(negedge core_clk);
    core_clock_on = 1'b0;
    wait_words(10);
    wrst_n = 1'b0;
    wait_words(6);
    wrst_n = 1'b1;
    wait_words(20);
    #((0.5 - WORD_PHASE) * period);
    core_clock_on = 1'b1;
    wait_core(2);
    core_rst_n <= 1'b0;
    wait_core(16);
    core_rst_n <= 1'b1;
    wait_running(300, "after the word reset with the core clock stopped");
    buffer_errors_allowed = 1'b0;
    search_turn(11, 22, 6, 1);
    case_end();

    // Invalid words in the stream hold lane_valid, flags and markers low for their word
    case_begin("search_invalid_words");
    gap_period = 7;
    search_turn(20, 13, 5, 2);
    gap_period = 0;
    if (outputs_compared < 1000)
      fail($sformatf("only %0d output words compared", outputs_compared));
    case_end();

    // The word clock drifts late past the tolerated wander, and after a restart early
    core_checks_on = 1'b0;
    case_begin("search_ebuf_late_drift_entry_delays");
    ebuf_drift(1'b1, "late drift");
    case_end();
    case_begin("search_ebuf_early_drift_entry_delays");
    ebuf_drift(1'b0, "early drift");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: count
  // ---------------------------------------------------------------------------------------------

  task automatic run_count();
    bring_up();
    core_checks_on = 1'b0;
    cfg_window <= 5'(WINDOW_CODE);
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      lane_kind[l] = (l == 32) ? LANE_DEAD : ((l == 33) ? LANE_RANDOM : LANE_PRBS);
    end

    // Offset commands load the masked lanes only
    case_begin("count_offset_commands");
    offset_command(5'd7, 34'h3_0000_0F0F, "first command");
    offset_command(5'd29, 34'h0_FFFF_0000, "second command");
    offset_command(5'd0, 34'h2_0000_0001, "third command");
    case_end();

    // Live windows count the shadow mismatches of valid words only
    case_begin("count_live_window_with_invalid_words");
    count_window(SEND_LIVE, 4'd1, 5, "live window");
    case_end();

    // A training window right after the change of mode: every checker starts with no history
    case_begin("count_training_window_after_mode_change");
    set_mode(1'b1);
    prbs_new_streams();
    count_window(SEND_PRBS, 4'd2, 0, "first training window");
    case_end();

    // Live traffic in between leaves received bits in each checker, which the next change of mode
    // must clear
    case_begin("count_training_window_after_return_to_training");
    set_mode(1'b0);
    count_window(SEND_LIVE, 4'd3, 0, "live window between training");
    set_mode(1'b1);
    prbs_new_streams();
    count_window(SEND_PRBS, 4'd4, 3, "training window after the return");
    case_end();

    // A word reset clears the checkers too, even with random words at the pins during it
    case_begin("count_training_window_after_word_reset");
    send_valid = 1'b0;
    wait_words(4);
    wrst_n = 1'b0;
    wait_words(6);
    wrst_n = 1'b1;
    model_lose_lock();
    wait_running(300, "after the word reset");
    if (phy_offset !== '0)
      fail($sformatf("phy_offset %h after the word reset, expected 0", phy_offset));
    prbs_new_streams();
    count_window(SEND_PRBS, 4'd5, 0, "training window after the word reset");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "search";
    rng_state = 64'h5EED_0000_0000_0001;
    core_clock_on = 1'b1;
    error_count = 0;
    word_number = 0;
    core_cycles = 0;
    core_checks_on = 1'b0;
    buffer_errors_allowed = 1'b0;
    word_stretch_ps = 0;
    word_drift_ps = 0;
    entry_delay_on = 1'b0;
    entry_tag_ps = FAST_PS;
    entry_slow_bits = '0;
    drift_checks_on = 1'b0;
    drift_final = 1'b0;
    outputs_aligned = 1'b0;
    settle_cycles = 0;
    outputs_compared = 0;
    window_armed = 1'b0;
    send_kind = SEND_LIVE;
    send_valid = 1'b0;
    gap_period = 0;
    search_lane = 0;
    search_delay = 0;
    frame_origin = 0;
    prbs_words = 0;
    model_lose_lock();
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      lane_kind[l] = LANE_PRBS;
      prbs_history[l] = '0;
      prbs_first[l] = '0;
      expected_count[l] = 0;
    end
    wrst_n = 1'b0;
    core_rst_n = 1'b0;
    phy_data = '0;
    phy_shadow = '0;
    phy_valid = 1'b0;
    acc_lane = '0;
    cfg_mode = 1'b0;
    cfg_window = 5'(WINDOW_CODE);
    cfg_cnt_toggle = 1'b0;
    cfg_cnt_epoch = '0;
    cfg_ofs_toggle = 1'b0;
    cfg_ofs_code = '0;
    cfg_ofs_mask = '0;
    dsk_offset = '0;
    dsk_lane = '0;
    dsk_search = 1'b0;
    rmp_sel = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("RUN %s core period %0.3f ns", test_name, period);
    case (test_name)
      "search": run_search();
      "count": run_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
