// Poitiers-D2D top-level testbench
`timescale 1ns/1ps
module lmr_tb;
  import lmr_tb_pkg::*;

  // Skew sweep size, equal to the partition's default
  localparam int DESKEW_WORDS = 2;
  localparam int DSK_MAX = 8 * (DESKEW_WORDS + 3) - 1;

  localparam real PHY_LATENCY = 16.0;
  // A partner at this latency has not yet sent flit N when it takes a proposal with FLIT_LEAD 8,
  // so it may still acknowledge one
  localparam real PHY_LATENCY_SHORT = 3.0;
  localparam real PTX_PHASE = 0.61;
  localparam real RING_PERIOD = 5.0;
  localparam real WATCHDOG_NS = 300000.0;

  // Word clock edges after a word reset at which the stop after a restart is tried, and the
  // edges up to which the lanes still flag every word. The word side's reset synchronizer and
  // the restart handshake through two more keep the first write later than that, while the
  // entries cleared in the last cycles of the reset hold flagged words.
  localparam int STOP_FIRST = 5;
  localparam int STOP_LAST = 14;
  localparam int FLAG_EDGES = 3;

  // Test-mode case: single pulses at the scan clock's 100 MHz
  localparam int SCAN_PULSES = 8;
  localparam real SCAN_PERIOD = 10.0;

  // Partner purposes of alignment frames
  localparam int FRAMES_ALIGN = 0;
  localparam int FRAMES_HOLD = 1;
  localparam int FRAMES_IDLE = 2;

  // Repair analysis: 255 word reads of two cycles per module, and what the SWEEP_DONE after the
  // HOME_CODE load takes besides
  localparam int REPAIR_READ_CYCLES = 510;
  localparam int REPAIR_OVERHEAD_CYCLES = 64;

  // Trials of a proposal after a declined one: the REPAIR_NACK taken after flit N1 was sent or
  // before, the next proposal's acceptance in cycles from the first half of N1 on flit_data, and
  // the cycles from that acceptance to its REPAIR_ACK being taken
  localparam int DECLINE_TRIALS = 20;
  localparam bit DECLINE_AFTER_SENT [DECLINE_TRIALS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                                          1, 1, 1, 1, 1, 1, 1, 1};
  localparam int DECLINE_OFFSET [DECLINE_TRIALS] = '{-4, -4, -3, -3, -2, -2, -1, -1, 0, 0, 1, 1,
                                                     -2, -2, -1, -1, 0, 0, 1, 1};
  localparam int DECLINE_ACK_DELAY [DECLINE_TRIALS] = '{1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2,
                                                        1, 2, 1, 2, 1, 2, 1, 2};

  // Partner answers to a repair proposal
  localparam int ANSWER_PROMPT = 0;
  localparam int ANSWER_LATE = 1;
  localparam int ANSWER_NACK = 2;
  localparam int ANSWER_TIMED = 3;
  localparam int ANSWER_SILENT = 4;
  localparam int ANSWER_IDLE_STOP = 5;
  localparam int ANSWER_NACK_SENT = 6;

  // Training behaviour of a lane
  localparam int TRAIN_CLEAN = 0;
  localparam int TRAIN_DEAD = 1;
  localparam int TRAIN_NEVER_LOCK = 2;
  localparam int TRAIN_SEED_BURST = 3;

  // Run control
  string test_name;
  int unsigned seed;
  real core_period;
  int error_count;
  bit verbose;
  int case_errors;
  longint core_cycle;
  longint next_edge;
  longint ring_cycle;
  bit monitors_on;
  logic [63:0] rng_state;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic ptx_clk;
  logic scan_clk;
  logic [3:0] wclk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] wrst_n;

  // PHY
  logic [271:0] phy_data [4];
  logic [271:0] phy_shadow [4];
  logic [3:0] phy_valid;
  wire [169:0] phy_offset [4];

  // Flit
  wire [1023:0] flit_data;
  wire flit_valid;
  wire flit_start;

  // Sideband
  logic sb_rx_valid;
  logic [63:0] sb_rx_data;
  wire sb_rx_ready;
  wire sb_tx_valid;
  wire [63:0] sb_tx_data;
  logic sb_tx_ready;

  // Ring
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  // Test
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  lmr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wclk0          (wclk[0]),
    .wclk1          (wclk[1]),
    .wclk2          (wclk[2]),
    .wclk3          (wclk[3]),
    .wrst0_n        (wrst_n[0]),
    .wrst1_n        (wrst_n[1]),
    .wrst2_n        (wrst_n[2]),
    .wrst3_n        (wrst_n[3]),
    .phy0_data      (phy_data[0]),
    .phy1_data      (phy_data[1]),
    .phy2_data      (phy_data[2]),
    .phy3_data      (phy_data[3]),
    .phy0_shadow    (phy_shadow[0]),
    .phy1_shadow    (phy_shadow[1]),
    .phy2_shadow    (phy_shadow[2]),
    .phy3_shadow    (phy_shadow[3]),
    .phy0_valid     (phy_valid[0]),
    .phy1_valid     (phy_valid[1]),
    .phy2_valid     (phy_valid[2]),
    .phy3_valid     (phy_valid[3]),
    .phy0_offset    (phy_offset[0]),
    .phy1_offset    (phy_offset[1]),
    .phy2_offset    (phy_offset[2]),
    .phy3_offset    (phy_offset[3]),
    .flit_data      (flit_data),
    .flit_valid     (flit_valid),
    .flit_start     (flit_start),
    .sb_rx_valid    (sb_rx_valid),
    .sb_rx_data     (sb_rx_data),
    .sb_rx_ready    (sb_rx_ready),
    .sb_tx_valid    (sb_tx_valid),
    .sb_tx_data     (sb_tx_data),
    .sb_tx_ready    (sb_tx_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------------------------

  // Loops below carry unroll_disable. Unrolled and inlined, the model's nested loops made the
  // C++ that Verilator generates too large to compile in a reasonable time.

  // Case reporting
  string case_label;
  string case_review;
  real case_start;
  int counts_compared;
  longint case_flits;

  // Core and ring clocks held low while scan_clk replaces them
  bit core_clk_held;
  bit ring_clk_held;

  // Word clock controls: an absolute next edge time avoids rounding drift
  bit wclk_on [4];
  real wclk_next [4];
  real wclk_start_delay [4];
  real wclk_drift [4];
  longint wclk_drift_cycles [4];
  real wclk_wander [4];
  bit wclk_jump [4];
  real wclk_jump_phase [4];
  longint wclk_edges [4];

  // Partner transmitter: the last 256 words of every lane, by partner word number
  logic [271:0] pbuf [4][256];
  longint tx_word;
  int tx_state;
  localparam int TX_FILLER = 0;
  localparam int TX_FRAMES = 1;
  localparam int TX_FLITS = 2;
  localparam int TX_PRBS = 3;
  localparam int TX_SDM = 4;
  int tx_frame_word;
  int tx_frame_purpose;
  int tx_epoch;
  int tx_flit;
  int tx_half;
  logic [1023:0] tx_flit_half [2];
  logic [11:0] tx_map [4];
  int tx_lane_phys [4][32];
  longint tx_prbs_words;
  longint tx_prbs_first;
  logic [22:0] tx_prbs_state [4][34];
  int tx_hold_words;

  // Partner protocol state
  bit p_align_req;
  bit p_align_done;
  logic [11:0] p_done_maps [4];
  bit p_in_align;
  bit p_align_start_pending;
  bit p_align_start_hold;
  longint p_align_start_at;
  bit p_prbs_req;
  bit p_idle_pending;
  int p_idle_flit;
  bit p_idle_frames_now;
  int p_idle_last_flit;
  bit p_prop_open;
  int p_prop_flit;
  logic [15:0] p_prop_number;
  int p_prop_module;
  logic [11:0] p_prop_map;
  int p_prop_answer;
  bit p_acked;
  bit p_prop_in_hold;
  int p_answer [4];
  int p_answer_order [$];
  int props_total;
  bit p_prop_unsent;
  int p_late_ack_words;
  logic [15:0] p_silent_number;
  int p_holds;
  int p_repairs_applied;
  bit p_switch_valid;
  int p_switch_module;
  logic [11:0] p_switch_map;
  int p_switch_flit;
  int p_applied_flit [4];
  bit p_applied_hold [4];

  // Training lane behaviour, and bit errors per 128 words once the checkers have locked
  int train_kind [4][34];
  int train_errors [4][34];
  int train_code_total [4][34][30];
  int pbuf_prbs [256];
  int train_lock_words;
  int train_relock_words [4];
  int pbuf_kind [256];
  longint pbuf_number [256];
  longint flit_word [4096];
  bit idle_latency_valid;
  longint idle_latency;
  int idle_latency_acks;
  longint idle_words_checked;
  localparam int WORD_OTHER = 0;
  localparam int WORD_HOLD = 1;
  localparam int WORD_IDLE = 2;
  localparam int WORD_SDM = 3;

  // PHY model
  real phy_latency;
  bit phy_resync [4];
  bit phy_hold [4];
  int phy_gap_period [4];
  int phy_gaps_left [4];
  int skew_ui [4];
  longint phy_bit [4];
  longint phy_word [4];
  logic [271:0] dead_mask [4];
  logic [271:0] low_mask [8];

  // Test pattern: every lane sends a PRBS-8 sequence, whose 255 windows of 8 bits all differ, so
  // that any output word names its bit position whatever the deskew offset
  bit phy_pattern;
  longint pattern_words [4];
  logic [7:0] pattern_window [255];
  int pattern_position [256];
  int pattern_last [128];

  // Shadow mismatch model: rates per code with period 8, or one flagged phase in 7
  int lane_rate [4][34][30];
  logic [7:0] mask_table [4][34][30][8];
  int lane_mode [4][34];
  int lane_phase [4][34];

  // Offset code monitor
  logic [169:0] last_codes [4];
  bit sweep_active;
  logic [33:0] sweep_lanes;
  logic [3:0] sweep_modules;
  int home_code;
  real wrst_time [4];

  // An offset command that timed out while the module's word clock was stopped, which the
  // module must load once its clock runs, and the sweep that must give that module no code
  bit ofs_pending [4];
  int ofs_pending_code [4];
  logic [33:0] ofs_pending_mask [4];
  longint ofs_loaded_cycle [4];
  bit sweep_skipped [4];
  longint code_change_cycle [4];

  // Sideband queues, counts and expectations
  logic [63:0] sb_rx_q [$];
  int sb_rx_accepted;
  longint rx_taken_cycle [256];
  longint msg_cycle [256];
  int msg_count [256];
  logic [63:0] msg_last [256];
  int refused_expected [256];
  int refused_count;
  bit sb_backpressure;
  bit sb_tx_stop;
  int sb_ready_low_run;
  bit sb_tx_prev_stalled;
  logic [63:0] sb_tx_prev_data;
  logic [63:0] sb_tx_last;
  logic [11:0] exp_map [4];
  int exp_flit_lead;
  int sb_last_flit;
  int repair_expect_map_valid [4];
  logic [11:0] repair_expect_map [4];
  int props_seen [4];
  int confs_seen;

  // Reset times
  real core_assert_time;
  real core_release_time;
  real ring_assert_time;
  real ring_release_time;
  longint core_release_cycle;
  longint core_assert_cycle;

  // Ring master and monitor
  logic [63:0] ring_req_q [$];
  bit ring_h1_valid;
  logic [63:0] ring_h1;
  bit ring_h2_valid;
  logic [63:0] ring_h2;
  bit ring_open;
  bit ring_open_maybe;
  longint ring_open_cycle;
  bit ring_late_reported;
  int ring_latency_min;
  int ring_latency_max;
  logic [63:0] ring_open_frame;
  bit ring_abandon;
  bit ring_reply_seen;
  logic [63:0] ring_reply_frame;
  bit ring_busy_seen;
  int ring_replies;
  int ring_busy_replies;
  bit ring_noise;

  // Accesses are served one at a time by the ring process, which repeats busy answers
  logic [64:0] ring_cmd_q [$];
  int ring_tickets;
  int ring_done;
  event ring_finished;
  int ring_result_of [int];
  logic [31:0] ring_data_of [int];
  int ring_state;
  logic [64:0] ring_cmd;
  int ring_waited;
  int ring_tries;
  localparam int RING_IDLE = 0;
  localparam int RING_SEND = 1;
  localparam int RING_WAIT = 2;
  localparam int RING_PAUSE = 3;

  // Flit scoreboard
  int sb_epoch;
  int sb_next;
  int sb_in_epoch;
  longint sb_total;
  bit sb_half_pending;
  logic [1023:0] sb_half0;
  bit flit_tolerate;
  real disturbed_until;
  int half_flits;
  longint flit_cycle [4096];
  int flit_now;
  int flit_tolerated;
  bit measure_on;
  longint measure_cycles;
  longint measure_valid;

  // Alignment count at the last mark
  int link_mark;

  // Sweep model
  count_model counts;
  bit sweep_replace;
  bit sweep_training;
  bit sweep_repair;
  bit sweep_reset_seen [4];
  int sweep_done_mark;
  int sweep_timeout_offset [4];
  longint unsigned sweep_increment [4][34][30];
  int exp_threshold;
  int exp_min_run;

  // Run selection
  bit run_go;

  // Ring writes of counts while a sweep drains the same module
  bit override_valid [4][COUNT_ENTRIES];
  longint unsigned override_value [4][COUNT_ENTRIES];
  int override_code [4][COUNT_ENTRIES];
  bit refused_allow [256];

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
    $display("  %0d flits checked in %0d alignments, %0d cut after their first half, %0d not compared while disturbed",
             sb_total, sb_epoch, half_flits, flit_tolerated);
    $display("  %0d flit_data words compared while flit_valid was low", idle_words_checked);
    $display("  %0d ring replies (%0d busy in their slot), reply latency %0d to %0d ring cycles",
             ring_replies, ring_busy_replies, ring_latency_min, ring_latency_max);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  endfunction

  task automatic case_begin(input string name, input string review = "");
    case_label = name;
    case_review = (review == "") ? "" : {", covers ", review};
    case_errors = 0;
    counts_compared = 0;
    case_flits = sb_total;
    case_start = $realtime;
    $display("CASE %s ... started at %0.1f ns", case_label, $realtime);
  endtask

  task automatic case_end();
    if (case_errors == 0)
      $display("CASE %s ... ok (%0.1f ns, %0d flits, %0d counts compared%s)", case_label, $realtime - case_start,
               sb_total - case_flits, counts_compared, case_review);
    else
      $display("CASE %s ... FAILED with %0d errors", case_label, case_errors);
  endtask

  // Bench random numbers, the same in every simulator
  function automatic int unsigned rand32();
    rng_state = mix64(rng_state);
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_phase();
    return real'(rand32() % 1000) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------

  initial begin
    real resume;
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_clk = 1'b0;
    #(0.5);
    forever begin
      if (core_clk_held) begin
        wait (!core_clk_held);
        resume = 0.5 + core_period * $ceil(($realtime - 0.5) / core_period);
        if (resume > $realtime)
          #(resume - $realtime);
      end
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    real resume;
    ring_clk = 1'b0;
    #(1.3);
    forever begin
      if (ring_clk_held) begin
        wait (!ring_clk_held);
        resume = 1.3 + RING_PERIOD * $ceil(($realtime - 1.3) / RING_PERIOD);
        if (resume > $realtime)
          #(resume - $realtime);
      end
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    ptx_clk = 1'b0;
    #(PTX_PHASE);
    forever begin
      ptx_clk = 1'b1;
      #(0.5);
      ptx_clk = 1'b0;
      #(0.5);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_wclk
    initial begin
      wclk[k] = 1'b0;
      #(0.01);
      forever begin
        if (!wclk_on[k]) begin
          wclk[k] = 1'b0;
          wait (wclk_on[k]);
          wclk_next[k] = $realtime + wclk_start_delay[k];
        end
        if (wclk_jump[k]) begin
          wclk_jump[k] = 1'b0;
          wclk_next[k] = $floor($realtime) + 1.0 + wclk_jump_phase[k];
          if (wclk_next[k] - $realtime < 0.3)
            wclk_next[k] = wclk_next[k] + 1.0;
        end
        if (wclk_next[k] > $realtime)
          #(wclk_next[k] - $realtime);
        wclk[k] = 1'b1;
        wclk_edges[k]++;
        #(0.5);
        wclk[k] = 1'b0;
        wclk_next[k] = wclk_next[k] + 1.0;
        if (wclk_drift_cycles[k] > 0) begin
          wclk_next[k] = wclk_next[k] + wclk_drift[k];
          wclk_wander[k] = wclk_wander[k] + wclk_drift[k];
          wclk_drift_cycles[k]--;
        end
      end
    end
  end

  // Start a word clock with its first edge at the given phase of core_clk
  task automatic wclk_start(input int k, input real phase);
    real now;
    real first;
    now = $realtime;
    first = $floor(now) + 1.0 + phase;
    if (first < now + 0.6)
      first = first + 1.0;
    wclk_start_delay[k] = first - now;
    phy_resync[k] = 1'b1;
    wclk_on[k] = 1'b1;
  endtask

  task automatic wclk_stop(input int k);
    wclk_on[k] = 1'b0;
    idle_latency_valid = 1'b0;
  endtask

  // Ramp a word clock's phase by a total in ns over a number of its cycles
  task automatic wclk_ramp(input int k, input real total, input longint cycles);
    wclk_drift[k] = total / real'(cycles);
    wclk_drift_cycles[k] = cycles;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Partner transmitter
  // ---------------------------------------------------------------------------------------------

  function automatic void tx_set_map(input int k, input logic [11:0] map);
    tx_map[k] = map;
    for (int j = 0; j < 32; j++) begin
      /*verilator unroll_disable*/
      tx_lane_phys[k][j] = map_phys(map, j);
    end
  endfunction

  // Send 0x00 on skipped lanes
  function automatic logic [271:0] tx_flit_lanes(input int k, input logic [1023:0] half);
    logic [271:0] lanes;
    lanes = '0;
    for (int j = 0; j < 32; j++) begin
      /*verilator unroll_disable*/
      lanes[8*tx_lane_phys[k][j] +: 8] = half[256*k + 8*j +: 8];
    end
    return lanes;
  endfunction

  function automatic void tx_begin_frames(input int purpose);
    if (purpose == FRAMES_ALIGN)
      idle_latency_valid = 1'b0;
    tx_state = TX_FRAMES;
    tx_frame_word = 0;
    tx_frame_purpose = purpose;
    tx_hold_words = 0;
  endfunction

  function automatic bit flit_not_started(input logic [15:0] number);
    logic [15:0] ahead;
    ahead = number - 16'(tx_flit);
    return !ahead[15] && !(ahead == 0 && (tx_half == 1 || tx_state != TX_FLITS));
  endfunction

  function automatic bit flit_is_passed(input logic [15:0] number);
    logic [15:0] ahead;
    ahead = number - 16'(tx_flit);
    return ahead[15];
  endfunction

  always @(posedge ptx_clk) begin
    logic [271:0] out [4];
    logic [30:0] step;
    logic [7:0] byte_value;
    int emit;
    int word_kind;

    // Actions that take effect at any word
    if (p_align_req) begin
      p_align_req = 1'b0;
      p_prop_open = 1'b0;
      p_acked = 1'b0;
      p_switch_valid = 1'b0;
      p_prop_in_hold = 1'b0;
      // Answer once a whole frame is on the wire, so that the search never sees older data
      if (!(tx_state == TX_FRAMES && tx_frame_purpose == FRAMES_ALIGN)) begin
        tx_begin_frames(FRAMES_ALIGN);
        p_align_start_at = tx_word + 1 + FRAME_WORDS;
      end
      p_align_start_pending = 1'b1;
      p_in_align = 1'b1;
      p_align_done = 1'b0;
    end
    if (p_align_start_pending && tx_word + 1 >= p_align_start_at && !p_align_start_hold) begin
      p_align_start_pending = 1'b0;
      sb_rx_q.push_back(message(OP_ALIGN_START, '0));
    end
    if (p_prbs_req) begin
      p_prbs_req = 1'b0;
      tx_state = TX_PRBS;
      tx_prbs_words = 0;
      tx_prbs_first = tx_word + 1;
    end

    // Flit boundary decisions
    if (tx_state == TX_FLITS && tx_half == 0) begin
      if ((p_idle_pending && tx_flit == p_idle_flit) || p_idle_frames_now) begin
        p_idle_pending = 1'b0;
        p_idle_frames_now = 1'b0;
        p_idle_last_flit = tx_flit - 1;
        tx_begin_frames(FRAMES_IDLE);
      end else if (p_switch_valid && tx_flit == p_switch_flit) begin
        tx_set_map(p_switch_module, p_switch_map);
        p_switch_valid = 1'b0;
        p_repairs_applied++;
        p_applied_flit[p_switch_module] = tx_flit;
        p_applied_hold[p_switch_module] = 1'b0;
      end else if (p_prop_open && tx_flit == p_prop_flit && p_prop_answer == ANSWER_IDLE_STOP) begin
        p_prop_open = 1'b0;
        p_idle_last_flit = tx_flit - 1;
        tx_begin_frames(FRAMES_IDLE);
        sb_rx_q.push_back(message(OP_REPAIR_NACK, 56'(p_prop_number)));
        sb_rx_q.push_back(message(OP_IDLE_ENTER, 56'(p_prop_number)));
      end else if (p_prop_open && tx_flit == p_prop_flit && p_prop_answer == ANSWER_NACK_SENT) begin
        p_prop_open = 1'b0;
        sb_rx_q.push_back(message(OP_REPAIR_NACK, 56'(p_prop_number)));
      end else if (p_prop_open && tx_flit == p_prop_flit) begin
        tx_begin_frames(FRAMES_HOLD);
        p_prop_in_hold = 1'b1;
        p_holds++;
      end
    end

    // Frame boundary decisions
    if (tx_state == TX_FRAMES && tx_frame_word == 0) begin
      if (tx_frame_purpose == FRAMES_ALIGN && p_align_done) begin
        p_align_done = 1'b0;
        p_in_align = 1'b0;
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          tx_set_map(k, p_done_maps[k]);
        end
        tx_epoch++;
        tx_flit = 0;
        tx_half = 0;
        tx_state = TX_SDM;
      end else if (tx_frame_purpose == FRAMES_HOLD && p_switch_valid && p_switch_flit == tx_flit) begin
        tx_set_map(p_switch_module, p_switch_map);
        p_switch_valid = 1'b0;
        p_prop_in_hold = 1'b0;
        p_repairs_applied++;
        p_applied_flit[p_switch_module] = tx_flit;
        p_applied_hold[p_switch_module] = 1'b1;
        tx_half = 0;
        tx_state = TX_SDM;

        // An idle stop at flit N goes on with frames instead of SDM
        if (p_idle_pending && p_idle_flit == tx_flit) begin
          p_idle_pending = 1'b0;
          p_idle_last_flit = tx_flit - 1;
          tx_begin_frames(FRAMES_IDLE);
        end
      end
    end

    // Emit the word
    word_kind = WORD_OTHER;
    case (tx_state)
      TX_FRAMES: begin
        if (tx_frame_purpose == FRAMES_HOLD)
          word_kind = WORD_HOLD;
        else if (tx_frame_purpose == FRAMES_IDLE)
          word_kind = WORD_IDLE;
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          out[k] = (tx_frame_word == 0) ? {34{AM}} : '0;
        end
        tx_frame_word = (tx_frame_word + 1) % FRAME_WORDS;
        if (tx_frame_purpose == FRAMES_HOLD) begin
          tx_hold_words++;
          if (p_prop_open && p_prop_answer == ANSWER_LATE && !p_acked && tx_hold_words == p_late_ack_words) begin
            p_acked = 1'b1;
            sb_rx_q.push_back(message(OP_REPAIR_ACK, 56'(p_prop_number)));
          end
        end
      end
      TX_SDM: begin
        word_kind = WORD_SDM;
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          out[k] = {34{SDM}};
        end
        tx_state = TX_FLITS;
      end
      TX_FLITS: begin
        if (tx_half == 0) begin
          flit_word[tx_flit & 4095] = tx_word + 1;
          tx_flit_half[0] = flit_half(tx_epoch, tx_flit, 0);
          tx_flit_half[1] = flit_half(tx_epoch, tx_flit, 1);
        end
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          out[k] = tx_flit_lanes(k, tx_flit_half[tx_half]);
        end
        if (tx_half == 1) begin
          tx_half = 0;
          tx_flit++;
        end else begin
          tx_half = 1;
        end
      end
      TX_PRBS: begin
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          for (int l = 0; l < 34; l++) begin
            /*verilator unroll_disable*/
            step = prbs_word(tx_prbs_state[k][l]);
            tx_prbs_state[k][l] = step[30:8];
            byte_value = step[7:0];
            if (train_kind[k][l] == TRAIN_NEVER_LOCK && tx_prbs_words % 5 == 0)
              byte_value[tx_prbs_words % 8] = ~byte_value[tx_prbs_words % 8];
            if (tx_prbs_words >= 32 && int'(tx_prbs_words % 128) < train_errors[k][l])
              byte_value[3] = ~byte_value[3];
            if (train_kind[k][l] != TRAIN_NEVER_LOCK && tx_prbs_words < train_lock_words && tx_prbs_words % 6 == 0)
              byte_value[tx_prbs_words % 8] = ~byte_value[tx_prbs_words % 8];
            if (train_kind[k][l] == TRAIN_SEED_BURST && tx_prbs_words % 3 == 0 && tx_prbs_words < 16)
              byte_value[tx_prbs_words % 8] = ~byte_value[tx_prbs_words % 8];
            out[k][8*l +: 8] = byte_value;
          end
        end
        tx_prbs_words++;
      end
      default: begin
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          out[k] = filler_word(tx_word + 1, k);
        end
      end
    endcase

    tx_word = tx_word + 1;
    pbuf_prbs[tx_word & 255] = (tx_state == TX_PRBS) ? int'(tx_prbs_words) - 1 : -1;
    pbuf_number[tx_word & 255] = tx_word;
    pbuf_kind[tx_word & 255] = word_kind;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      pbuf[k][tx_word & 255] = out[k];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // PHY model
  // ---------------------------------------------------------------------------------------------

  function automatic void build_masks(input int k, input int l);
    for (int c = 0; c < 30; c++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 8; p++) begin
        /*verilator unroll_disable*/
        mask_table[k][l][c][p] = rate_mask(lane_rate[k][l][c], p, l);
      end
    end
  endfunction

  function automatic void set_eye(input int k, input int l, input int lo, input int hi);
    lane_mode[k][l] = 0;
    for (int c = 0; c < 30; c++) begin
      /*verilator unroll_disable*/
      lane_rate[k][l][c] = eye_rate(c, lo, hi, 34 * k + l);
    end
    build_masks(k, l);
  endfunction

  function automatic void set_flat(input int k, input int l, input int rate);
    lane_mode[k][l] = 0;
    for (int c = 0; c < 30; c++) begin
      /*verilator unroll_disable*/
      lane_rate[k][l][c] = rate;
    end
    build_masks(k, l);
  endfunction

  function automatic void set_phase_flag(input int k, input int l, input int phase);
    lane_mode[k][l] = 1;
    lane_phase[k][l] = phase;
  endfunction

  function automatic void set_default_eyes();
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        set_eye(k, l, 8, 21);
      end
    end
  endfunction

  function automatic bit code_change_legal(input int k, input int l, input int old_code, input int new_code);
    bit legal;
    bit recent_reset;
    recent_reset = ($realtime - wrst_time[k]) < 400.0;
    if (new_code > 29)
      return 1'b0;
    if (sweep_active && sweep_modules[k] && !sweep_skipped[k] && sweep_lanes[l])
      legal = (new_code == 0) || (new_code == old_code + 1) || (new_code == home_code) || recent_reset;
    else
      legal = recent_reset;
    return legal;
  endfunction

  task automatic phy_step(input int k);
    logic [169:0] codes;
    logic [271:0] low_word;
    logic [271:0] high_word;
    logic [271:0] data;
    logic [271:0] mask;
    longint b;
    longint w;
    int r;
    int code;
    int n8;
    int n7;
    int illegal;
    int first_illegal;

    codes = phy_offset[k];

    // Send the next word of the test pattern, each lane from its own start in the sequence
    if (phy_pattern) begin
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        data[8*l +: 8] = pattern_window[(8 * pattern_words[k] + 29 * l + 61 * k) % 255];
      end
      phy_data[k] <= data;
      phy_shadow[k] <= data;
      phy_valid[k] <= 1'b1;
      pattern_words[k]++;
      return;
    end

    // A held module sends invalid words, with other data on the lanes, until the bench moves it on
    if (phy_hold[k]) begin
      phy_data[k] <= filler_word(wclk_edges[k], 7);
      phy_shadow[k] <= '0;
      phy_valid[k] <= 1'b0;
      return;
    end

    // An invalid word carries no stream bits, so the stream resumes unchanged after it
    if (phy_gap_period[k] > 0 && phy_gaps_left[k] > 0 && (wclk_edges[k] % phy_gap_period[k]) == 0) begin
      phy_gaps_left[k]--;
      phy_data[k] <= filler_word(wclk_edges[k], 7);
      phy_shadow[k] <= '0;
      phy_valid[k] <= 1'b0;
      return;
    end
    if (phy_resync[k]) begin
      phy_resync[k] = 1'b0;
      phy_bit[k] = longint'($floor(8.0 * ($realtime - phy_latency - PTX_PHASE))) - longint'(skew_ui[k]) - 7;
    end
    b = phy_bit[k];
    if (b < 0) begin
      data = '0;
    end else begin
      w = b >>> 3;
      r = int'(b & 7);
      if (w + 1 > tx_word)
        fail($sformatf("bench: PHY %0d needs partner word %0d, only %0d sent", k, w + 1, tx_word));
      if (w < tx_word - 240)
        fail($sformatf("bench: PHY %0d lags the partner by more than the buffer", k));
      low_word = pbuf[k][w & 255];
      high_word = pbuf[k][(w + 1) & 255];
      if (r == 0)
        data = low_word;
      else
        data = ((low_word >> r) & low_mask[r]) | ((high_word << (8 - r)) & ~low_mask[r]);
    end
    // Training errors that depend on the lane's offset code, once its checker has locked
    if (b >= 0 && pbuf_prbs[(b >>> 3) & 255] >= train_lock_words + 32) begin
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        code = int'(codes[5*l +: 5]);
        if (code <= 29 && train_code_total[k][l][code] >= 0)
          data[8*l +: 8] = data[8*l +: 8] ^ training_error_bits(train_code_total[k][l][code], int'(phy_word[k] % 128));
      end
    end
    data = data & ~dead_mask[k];

    // Shadow at each lane's offset code
    n8 = int'(phy_word[k] % 8);
    n7 = int'(phy_word[k] % 7);
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      code = int'(codes[5*l +: 5]);
      if (code > 29 || $isunknown(codes[5*l +: 5]))
        code = 0;
      if (lane_mode[k][l] == 0)
        mask[8*l +: 8] = mask_table[k][l][code][n8];
      else
        mask[8*l +: 8] = (n7 == lane_phase[k][l]) ? (8'h01 << n8) : 8'h00;
    end

    phy_data[k] <= data;
    phy_shadow[k] <= (data ^ mask) & ~dead_mask[k];
    phy_valid[k] <= 1'b1;
    phy_bit[k] = phy_bit[k] + 8;
    phy_word[k]++;

    // Offset code changes; an outstanding command loads its own code into its own lanes, at once
    if (monitors_on && wrst_n[k] && !$isunknown(codes) && codes != last_codes[k]) begin
      code_change_cycle[k] = core_cycle;
      if (ofs_pending[k]) begin
        illegal = 0;
        for (int l = 0; l < 34; l++) begin
          /*verilator unroll_disable*/
          if (ofs_pending_mask[k][l] ? (int'(codes[5*l +: 5]) != ofs_pending_code[k])
                                     : (codes[5*l +: 5] != last_codes[k][5*l +: 5])) begin
            illegal++;
            first_illegal = l;
          end
        end
        if (illegal > 0)
          fail($sformatf("module %0d: the first load after its acknowledge timed out is not that command (code %0d): %0d lanes differ, lane %0d from %0d to %0d",
                         k, ofs_pending_code[k], illegal, first_illegal, last_codes[k][5*first_illegal +: 5],
                         codes[5*first_illegal +: 5]));
        ofs_pending[k] = 1'b0;
        ofs_loaded_cycle[k] = core_cycle;
        last_codes[k] = codes;
      end
    end
    if (monitors_on && wrst_n[k] && !$isunknown(codes)) begin
      if (codes != last_codes[k]) begin
        illegal = 0;
        for (int l = 0; l < 34; l++) begin
          /*verilator unroll_disable*/
          if (codes[5*l +: 5] != last_codes[k][5*l +: 5]) begin
            if (!code_change_legal(k, l, int'(last_codes[k][5*l +: 5]), int'(codes[5*l +: 5]))) begin
              illegal++;
              first_illegal = l;
            end
          end
        end
        if (illegal > 0)
          fail($sformatf("module %0d: %0d offset codes changed outside the sweep order, lane %0d from %0d to %0d",
                         k, illegal, first_illegal, last_codes[k][5*first_illegal +: 5], codes[5*first_illegal +: 5]));
      end
    end
    if (!$isunknown(codes))
      last_codes[k] = codes;
  endtask

  for (genvar k = 0; k < 4; k++) begin : g_phy
    always @(posedge wclk[k])
      phy_step(k);

    // The word side runs on scan_clk in test mode
    always @(posedge scan_clk)
      if (test_mode)
        phy_step(k);
  end

  // ---------------------------------------------------------------------------------------------
  // Sideband partner
  // ---------------------------------------------------------------------------------------------

  function automatic void partner_take(input logic [63:0] msg);
    logic [7:0] op;
    logic [15:0] number;
    logic [15:0] ahead;
    int k;
    op = msg[63:56];
    number = msg[15:0];
    if (verbose)
      $display("  %0.1f ns: sideband to the partner %016h", $realtime, msg);
    msg_count[op]++;
    msg_last[op] = msg;
    msg_cycle[op] = next_edge;
    case (op)
      OP_ALIGN_REQ: begin
        p_align_req = 1'b1;
      end
      OP_ALIGN_DONE: begin
        if (!p_in_align)
          fail("ALIGN_DONE while the partner was not aligning");
        for (int m = 0; m < 4; m++) begin
          /*verilator unroll_disable*/
          p_done_maps[m] = msg[12*m +: 12];
          if (msg[12*m +: 12] != exp_map[m])
            fail($sformatf("ALIGN_DONE map of module %0d is %03h, expected %03h", m, msg[12*m +: 12], exp_map[m]));
        end
        if (msg[55:48] != 0)
          fail($sformatf("ALIGN_DONE unused bits set: %016h", msg));
        p_align_done = 1'b1;
      end
      OP_REPAIR_PROP: begin
        k = int'(msg[29:28]);
        props_seen[k]++;
        props_total++;
        if (p_prop_open)
          fail("REPAIR_PROP while a proposal is open");
        if (repair_expect_map_valid[k] == 0)
          fail($sformatf("unexpected REPAIR_PROP for module %0d, map %03h", k, msg[27:16]));
        else if (msg[27:16] != repair_expect_map[k])
          fail($sformatf("REPAIR_PROP map of module %0d is %03h, expected %03h", k, msg[27:16], repair_expect_map[k]));
        ahead = number - 16'(flit_now);
        if (int'(ahead) != exp_flit_lead)
          fail($sformatf("REPAIR_PROP for flit %0d taken while flit_data showed flit %0d, FLIT_LEAD is %0d",
                         number, flit_now, exp_flit_lead));
        p_prop_open = 1'b1;
        p_prop_number = number;
        p_prop_flit = tx_flit + int'(16'(number - 16'(tx_flit)));
        p_prop_module = k;
        p_prop_map = msg[27:16];
        p_prop_unsent = flit_not_started(number);
        p_prop_answer = (p_answer_order.size() > 0) ? p_answer_order.pop_front() : p_answer[k];
        p_acked = 1'b0;
        if (flit_is_passed(number)) begin
          p_prop_open = 1'b0;
          if (p_prop_answer == ANSWER_SILENT)
            p_silent_number = number;
          else
            sb_rx_q.push_back(message(OP_REPAIR_NACK, 56'(number)));
        end else if (p_prop_answer == ANSWER_PROMPT) begin
          p_acked = 1'b1;
          sb_rx_q.push_back(message(OP_REPAIR_ACK, 56'(number)));
        end else if (p_prop_answer == ANSWER_NACK) begin
          p_prop_open = 1'b0;
          sb_rx_q.push_back(message(OP_REPAIR_NACK, 56'(number)));
        end
      end
      OP_REPAIR_CONF: begin
        confs_seen++;
        if (!p_prop_open || !p_acked)
          fail("REPAIR_CONF without an acknowledged proposal");
        else if (number != p_prop_number)
          fail($sformatf("REPAIR_CONF for flit %0d, proposal was %0d", number, p_prop_number));
        else begin
          exp_map[p_prop_module] = p_prop_map;
          p_switch_valid = 1'b1;
          p_switch_module = p_prop_module;
          p_switch_map = p_prop_map;
          p_switch_flit = p_prop_flit;
          p_prop_open = 1'b0;
        end
      end
      OP_SWEEP_DONE: begin
        if (!sweep_active)
          fail("SWEEP_DONE with no sweep");
      end
      OP_IDLE_ACK: begin
      end
      OP_REFUSED: begin
        if (refused_expected[msg[7:0]] > 0)
          refused_expected[msg[7:0]]--;
        else if (refused_allow[msg[7:0]])
          refused_count++;
        else
          fail($sformatf("unexpected REFUSED of opcode %02h", msg[7:0]));
      end
      default: fail($sformatf("unknown sideband message %016h", msg));
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (monitors_on && core_rst_n) begin
      if ($isunknown(sb_rx_ready) || $isunknown(sb_tx_valid))
        fail("sideband control output unknown");
    end

    // Receive side of the block
    if (sb_rx_valid && sb_rx_ready === 1'b1) begin
      if (verbose)
        $display("  %0.1f ns: sideband from the partner %016h", $realtime, sb_rx_q[0]);
      rx_taken_cycle[sb_rx_q[0][63:56]] = next_edge;
      void'(sb_rx_q.pop_front());
      sb_rx_accepted++;
    end
    if (sb_rx_q.size() > 0) begin
      sb_rx_valid <= 1'b1;
      sb_rx_data <= sb_rx_q[0];
    end else begin
      sb_rx_valid <= 1'b0;
      sb_rx_data <= '0;
    end

    // Transmit side of the block
    if (monitors_on && core_rst_n && core_quiet_cycles() > 4) begin
      // A proposal takes its flit number when it is accepted, so only that field may move
      if (sb_tx_prev_stalled && (sb_tx_valid !== 1'b1 || sb_tx_data[63:16] !== sb_tx_prev_data[63:16] ||
          (sb_tx_prev_data[63:56] != OP_REPAIR_PROP && sb_tx_data[15:0] !== sb_tx_prev_data[15:0])))
        fail($sformatf("sideband message %016h changed to %0d/%016h before it was taken",
                       sb_tx_prev_data, sb_tx_valid, sb_tx_data));
    end
    // While sb_tx_valid is low, sb_tx_data shows the last message taken (a proposal's flit field moves)
    if (monitors_on && core_rst_n && core_quiet_cycles() >= 0 && sb_tx_valid !== 1'b1) begin
      if (sb_tx_data[63:16] !== sb_tx_last[63:16] ||
          (sb_tx_last[63:56] != OP_REPAIR_PROP && sb_tx_data[15:0] !== sb_tx_last[15:0]))
        fail($sformatf("sb_tx_data %016h while idle, the last message taken was %016h", sb_tx_data, sb_tx_last));
    end
    if (!core_rst_n)
      sb_tx_last = '0;
    if (sb_tx_valid === 1'b1 && sb_tx_ready && monitors_on && core_rst_n) begin
      partner_take(sb_tx_data);
      sb_tx_last = sb_tx_data;
    end
    sb_tx_prev_stalled = (sb_tx_valid === 1'b1) && !sb_tx_ready;
    sb_tx_prev_data = sb_tx_data;
    sb_tx_ready <= sb_tx_stop ? 1'b0 : (sb_backpressure ? (rand32() % 4 != 0) : 1'b1);

    // Ready may drop for at most 4 cycles after a message is taken
    if (monitors_on && core_quiet_cycles() > 6) begin
      if (sb_rx_ready === 1'b0)
        sb_ready_low_run++;
      else
        sb_ready_low_run = 0;
      if (sb_ready_low_run > 4)
        fail("sb_rx_ready low for more than 4 cycles");
    end else begin
      sb_ready_low_run = 0;
    end
  end

  task automatic sb_send(input logic [63:0] msg);
    sb_rx_q.push_back(msg);
  endtask

  task automatic sb_send_wait(input logic [63:0] msg);
    int target;
    int waited;
    target = sb_rx_accepted + sb_rx_q.size() + 1;
    sb_rx_q.push_back(msg);
    waited = 0;
    while (sb_rx_accepted < target && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_rx_accepted < target)
      fail($sformatf("sideband message %016h not taken", msg));
  endtask

  task automatic wait_message(input logic [7:0] op, input int count_before, input int timeout, output bit seen);
    int waited;
    waited = 0;
    while (msg_count[op] <= count_before && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    seen = msg_count[op] > count_before;
  endtask

  task automatic expect_message(input logic [7:0] op, input int count_before, input int timeout, input string what);
    bit seen;
    wait_message(op, count_before, timeout, seen);
    if (!seen)
      fail($sformatf("no %s within %0d cycles", what, timeout));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------

  function automatic longint core_quiet_cycles();
    if (!core_rst_n)
      return -1;
    return core_cycle - core_release_cycle;
  endfunction

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    idle_latency_valid = 1'b0;
    core_assert_time = $realtime;
    core_assert_cycle = core_cycle;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      exp_map[k] = MAP_DEFAULT;
    end
    exp_flit_lead = FLIT_LEAD_RESET;
    sweep_active = 1'b0;
    p_prop_open = 1'b0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = core_cycle;
  endtask

  task automatic core_reset_pulse(input real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // A half flit may end the stream while a word domain restarts
  task automatic word_reset_pulse(input int k, input real length);
    wrst_n[k] = 1'b0;
    idle_latency_valid = 1'b0;
    wrst_time[k] = $realtime;
    sweep_reset_seen[k] = sweep_reset_seen[k] || sweep_active;
    disturbed_until = $realtime + length + 100.0;
    #(length);
    wrst_n[k] = 1'b1;
    wrst_time[k] = $realtime;
  endtask

  task automatic ring_reset_pulse(input real length);
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    ring_open = 1'b0;
    ring_open_maybe = 1'b0;
    ring_abandon = 1'b1;
    #(length);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register ring master and monitor
  // ---------------------------------------------------------------------------------------------

  function automatic bit frame_is_empty(input bit valid, input logic [63:0] frame);
    return !valid || frame[63:62] == 2'd0;
  endfunction

  function automatic bit frame_request(input bit valid, input logic [63:0] frame);
    return valid && (frame[63:62] == 2'd1 || frame[63:62] == 2'd2) && frame[61:56] == NODE_ID;
  endfunction

  // A node just out of reset may still drop frames, so an empty slot there is taken or dropped
  function automatic void ring_monitor();
    bit out_valid;
    logic [63:0] out;
    bit waking;
    int latency;
    out_valid = ring_out_valid;
    out = ring_out_data;

    if (!ring_rst_n) begin
      if ($realtime - ring_assert_time > 1.5 * RING_PERIOD && out_valid !== 1'b0)
        fail("ring_out_valid high during a ring reset");
      return;
    end
    if (!monitors_on)
      return;
    waking = ($realtime - ring_release_time) < 5.0 * RING_PERIOD;
    if ($isunknown(out_valid) || (out_valid && $isunknown(out))) begin
      if (!waking)
        fail("ring output unknown");
      return;
    end

    if (frame_request(ring_h2_valid, ring_h2)) begin
      if (out_valid && out[63:62] == 2'd3) begin
        if (out != {2'd3, NODE_ID, 2'(RESULT_BUSY), ring_h2[53:0]})
          fail($sformatf("request %016h answered in its slot by %016h", ring_h2, out));
        ring_busy_seen = 1'b1;
        ring_busy_replies++;
      end else if (frame_is_empty(out_valid, out)) begin
        if (ring_open && !waking)
          fail($sformatf("request %016h taken while an access was open", ring_h2));
        if (!waking && (out_valid !== 1'b1 || out !== '0))
          fail($sformatf("request %016h left %0d/%016h, not an all-zero empty frame", ring_h2, out_valid, out));
        ring_open_cycle = ring_cycle;
        ring_late_reported = 1'b0;
        ring_open = 1'b1;
        ring_open_maybe = waking && !out_valid;
        ring_abandon = 1'b0;
        ring_open_frame = ring_h2;
      end else begin
        fail($sformatf("request %016h left as %016h", ring_h2, out));
      end
    end else if (frame_is_empty(ring_h2_valid, ring_h2)) begin
      if (out_valid && out[63:62] == 2'd3) begin
        if (!ring_open) begin
          fail($sformatf("reply %016h with no access open", out));
        end else begin
          if (out[61:56] != NODE_ID || out[53:32] != ring_open_frame[53:32])
            fail($sformatf("reply %016h does not match access %016h", out, ring_open_frame));
          if (out[55:54] == 2'd3)
            fail($sformatf("reply %016h has result 3", out));
          if (ring_open_frame[63:62] == 2'd2 && out[55:54] == 2'(RESULT_DONE) && out[31:0] != ring_open_frame[31:0])
            fail($sformatf("write reply %016h does not carry the write data", out));
          // Count from the cycle that presented the request to the cycle that shows the reply
          latency = int'(ring_cycle - ring_open_cycle) + 2;
          if (latency < ring_latency_min)
            ring_latency_min = latency;
          if (latency > ring_latency_max)
            ring_latency_max = latency;
          if (ring_open_frame[53:52] == 2'b00 && latency < 6)
            fail($sformatf("register access %016h answered after only %0d ring cycles", ring_open_frame, latency));
          ring_open = 1'b0;
          ring_open_maybe = 1'b0;
          ring_reply_seen = 1'b1;
          ring_reply_frame = out;
          ring_replies++;
        end
      end else begin
        if ((out_valid !== ring_h2_valid || out !== ring_h2) && !(waking && !out_valid))
          fail($sformatf("empty slot %0d/%016h left as %0d/%016h", ring_h2_valid, ring_h2, out_valid, out));
        // A register reply is due in the first empty slot from 7 ring cycles on
        if (ring_open && !ring_open_maybe && ring_open_frame[53:52] == 2'b00 && core_rst_n &&
            core_quiet_cycles() > 40 && int'(ring_cycle - ring_open_cycle) + 2 >= 7 && !ring_late_reported) begin
          ring_late_reported = 1'b1;
          fail($sformatf("register access %016h not answered in an empty slot %0d ring cycles after it",
                         ring_open_frame, int'(ring_cycle - ring_open_cycle) + 2));
        end
      end
    end else begin
      if ((out_valid !== 1'b1 || out !== ring_h2) && !(waking && !out_valid))
        fail($sformatf("frame %016h forwarded as %0d/%016h", ring_h2, out_valid, out));
    end
  endfunction

  function automatic logic [63:0] ring_noise_frame(output bit valid);
    int pick;
    logic [5:0] node;
    pick = rand_range(0, 9);
    node = 6'(rand_range(0, 63));
    if (node == NODE_ID)
      node = 6'h05;
    valid = 1'b1;
    if (pick < 5) begin
      valid = 1'b0;
      return {rand32(), rand32()};
    end else if (pick < 7) begin
      return {2'd0, 62'(rand32())};
    end
    return {2'(rand_range(1, 3)), node, 2'(rand_range(0, 2)), 22'(rand32()), rand32()};
  endfunction

  always @(posedge ring_clk) begin
    bit valid;
    logic [63:0] frame;
    ring_cycle++;
    ring_monitor();
    ring_h2_valid = ring_h1_valid;
    ring_h2 = ring_h1;
    if (ring_req_q.size() > 0) begin
      valid = 1'b1;
      frame = ring_req_q.pop_front();
    end else if (ring_serve(frame)) begin
      valid = 1'b1;
    end else if (ring_noise) begin
      frame = ring_noise_frame(valid);
    end else begin
      valid = 1'b0;
      frame = '0;
    end
    ring_in_valid <= valid;
    ring_in_data <= frame;
    ring_h1_valid = valid;
    ring_h1 = frame;
  end

  function automatic void ring_finish(input int result, input logic [31:0] data);
    ring_result_of[ring_done] = result;
    ring_data_of[ring_done] = data;
    ring_done++;
    ring_state = RING_IDLE;
    -> ring_finished;
  endfunction

  // Advance the access in progress by one ring cycle; returns a request frame to send
  function automatic bit ring_serve(output logic [63:0] frame);
    frame = '0;
    if (ring_state == RING_IDLE && ring_cmd_q.size() > 0 && ring_req_q.size() == 0) begin
      ring_cmd = ring_cmd_q.pop_front();
      ring_tries = 0;
      ring_state = RING_SEND;
    end
    case (ring_state)
      RING_SEND: begin
        if (!ring_rst_n) begin
          ring_finish(-2, '0);
          return 1'b0;
        end
        if ($realtime - ring_release_time < 5.0 * RING_PERIOD)
          return 1'b0;
        ring_reply_seen = 1'b0;
        ring_busy_seen = 1'b0;
        ring_waited = 0;
        ring_state = RING_WAIT;
        frame = ring_cmd[63:0];
        return 1'b1;
      end
      RING_WAIT: begin
        ring_waited++;
        if (!ring_rst_n)
          ring_finish(-2, '0);
        else if (ring_reply_seen && (ring_reply_frame[55:54] != 2'(RESULT_BUSY) || ring_cmd[64]))
          ring_finish(int'(ring_reply_frame[55:54]), ring_reply_frame[31:0]);
        else if (ring_busy_seen && ring_cmd[64])
          ring_finish(RESULT_BUSY, '0);
        else if (ring_busy_seen || ring_reply_seen) begin
          ring_tries++;
          ring_waited = 0;
          if (ring_tries > 200) begin
            fail($sformatf("ring access %016h answered busy %0d times", ring_cmd[63:0], ring_tries));
            ring_finish(-1, '0);
          end else begin
            ring_state = RING_PAUSE;
          end
        end else if (ring_waited > 400) begin
          fail($sformatf("no ring reply for access %016h", ring_cmd[63:0]));
          ring_finish(-1, '0);
        end
      end
      RING_PAUSE: begin
        ring_waited++;
        if (ring_waited >= 2)
          ring_state = RING_SEND;
      end
      default: begin
      end
    endcase
    return 1'b0;
  endfunction

  task automatic ring_access(input int kind, input logic [21:0] address, input logic [31:0] data,
                             output int result, output logic [31:0] read_data);
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    ring_cmd_q.push_back({1'b0, ring_frame(kind, NODE_ID, 0, address, data)});
    // One shared event instead of a wait on each caller's ticket, which the simulator would
    // evaluate for every call site in every time step
    while (ring_done <= ticket)
      @(ring_finished);
    result = ring_result_of[ticket];
    read_data = ring_data_of[ticket];
  endtask

  // Read a ring register without repeating a busy answer
  task automatic ring_access_once(input int kind, input logic [21:0] address, input logic [31:0] data,
                                  output int result, output logic [31:0] read_data);
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    ring_cmd_q.push_back({1'b1, ring_frame(kind, NODE_ID, 0, address, data)});
    // One shared event instead of a wait on each caller's ticket, which the simulator would
    // evaluate for every call site in every time step
    while (ring_done <= ticket)
      @(ring_finished);
    result = ring_result_of[ticket];
    read_data = ring_data_of[ticket];
  endtask

  task automatic ring_read(input logic [21:0] address, output logic [31:0] data);
    int result;
    ring_access(KIND_READ, address, '0, result, data);
    if (result != RESULT_DONE)
      fail($sformatf("ring read of %06h gave result %0d", address, result));
  endtask

  task automatic ring_write(input logic [21:0] address, input logic [31:0] data);
    int result;
    logic [31:0] unused;
    ring_access(KIND_WRITE, address, data, result, unused);
    if (result != RESULT_DONE)
      fail($sformatf("ring write of %06h gave result %0d", address, result));
  endtask

  task automatic ring_expect(input logic [21:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %06h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Flit scoreboard
  // ---------------------------------------------------------------------------------------------

  function automatic void flit_check(input logic [1023:0] h0, input logic [1023:0] h1);
    bit found;
    found = 1'b0;
    if (sb_epoch > 0 && h0 == flit_half(sb_epoch, sb_next, 0) && h1 == flit_half(sb_epoch, sb_next, 1)) begin
      found = 1'b1;
      sb_next++;
      sb_in_epoch++;
    end else begin
      for (int e = tx_epoch; e > sb_epoch && !found; e--) begin
        /*verilator unroll_disable*/
        if (h0 == flit_half(e, 0, 0) && h1 == flit_half(e, 0, 1)) begin
          found = 1'b1;
          sb_epoch = e;
          sb_next = 1;
          sb_in_epoch = 1;
        end
      end
    end
    if (found) begin
      sb_total++;
      sb_last_flit = sb_next - 1;
      flit_cycle[sb_last_flit & 4095] = core_cycle - 1;
      if (sb_epoch == tx_epoch && $realtime > disturbed_until && !flit_tolerate) begin
        idle_latency_valid = 1'b1;
        idle_latency = core_cycle - 1 - flit_word[sb_last_flit & 4095];
        idle_latency_acks = msg_count[OP_IDLE_ACK];
      end
      return;
    end

    // Name the fault before reporting it
    for (int d = -8; d <= 64 && !found; d++) begin
      /*verilator unroll_disable*/
      if (sb_epoch > 0 && sb_next + d >= 0 && d != 0 && h0 == flit_half(sb_epoch, sb_next + d, 0)) begin
        found = 1'b1;
        if (flit_tolerate) begin
          flit_tolerated++;
          if (d > 0)
            sb_next = sb_next + d + 1;
        end else if (d < 0) begin
          fail($sformatf("flit %0d of epoch %0d repeated or reordered (expected flit %0d)", sb_next + d, sb_epoch, sb_next));
        end else begin
          fail($sformatf("flits %0d to %0d of epoch %0d lost", sb_next, sb_next + d - 1, sb_epoch));
          sb_next = sb_next + d + 1;
        end
      end
    end
    if (!found) begin
      if (flit_tolerate)
        flit_tolerated++;
      else
        fail($sformatf("flit content matches no flit sent (expected flit %0d of epoch %0d)", sb_next, sb_epoch));
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (monitors_on && core_rst_n) begin
      if ($isunknown(flit_valid) || $isunknown(flit_start))
        fail("flit_valid or flit_start unknown");
      if (core_quiet_cycles() >= 0 && core_quiet_cycles() < 3 && flit_valid === 1'b1)
        fail("flit_valid high right after a core reset");
      if (flit_valid === 1'b1) begin
        if (flit_start === 1'b1) begin
          if (sb_half_pending)
            fail("flit_start while the second half of a flit was due");
          sb_half0 = flit_data;
          sb_half_pending = 1'b1;
        end else begin
          if (!sb_half_pending)
            fail("second flit half without a first");
          else
            flit_check(sb_half0, flit_data);
          sb_half_pending = 1'b0;
        end
      end else begin
        if (flit_start === 1'b1)
          fail("flit_start without flit_valid");
        if (sb_half_pending && !flit_tolerate && $realtime > disturbed_until)
          fail("flit_valid fell between the halves of a flit");
        if (sb_half_pending)
          half_flits++;
        sb_half_pending = 1'b0;
        idle_data_check();
      end
    end else begin
      sb_half_pending = 1'b0;
      if (!core_rst_n && monitors_on && core_cycle - core_assert_cycle > 3) begin
        if (flit_valid === 1'b1)
          fail("flit_valid high during a core reset");
        if (sb_rx_ready === 1'b1 || sb_tx_valid === 1'b1)
          fail("sideband handshake active during a core reset");
      end
    end
    if (monitors_on && core_rst_n && core_quiet_cycles() >= 0 && core_quiet_cycles() < 4) begin
      if (sb_rx_ready === 1'b1 || sb_tx_valid === 1'b1)
        fail($sformatf("sideband handshake active %0d cycles after a core reset", core_quiet_cycles()));
    end
    if (measure_on) begin
      measure_cycles++;
      if (flit_valid === 1'b1)
        measure_valid++;
    end
  end

  // While flit_valid is low in a hold, in the SDM after it, or in the frames before an idle entry,
  // flit_data shows the partner's word at the latency of the last flits, the same byte on every lane
  function automatic void idle_data_check();
    longint w;
    logic [7:0] expected;
    if (!idle_latency_valid || sb_epoch != tx_epoch || flit_tolerate || $realtime <= disturbed_until ||
        msg_count[OP_IDLE_ACK] != idle_latency_acks || !(wclk_on[0] && wclk_on[1] && wclk_on[2] && wclk_on[3]))
      return;
    w = core_cycle - idle_latency;
    if (w < 0 || w > tx_word || pbuf_number[w & 255] != w || pbuf_kind[w & 255] == WORD_OTHER)
      return;
    expected = pbuf[0][w & 255][7:0];
    idle_words_checked++;
    if (flit_data !== {128{expected}})
      fail($sformatf("flit_data while flit_valid is low: %032h... in partner word %0d, expected %02h on every lane",
                     flit_data[1023:896], w, expected));
  endfunction

  // The flit that flit_data shows in the coming cycle, or the next one while flit_valid is low,
  // taken between edges so that it does not depend on the order of the edge's processes
  always @(negedge core_clk)
    flit_now = sb_next;

  // The number that core_cycle takes at the coming edge, so that other processes of that edge can
  // stamp events without depending on the order in which they run
  always @(negedge core_clk)
    next_edge = core_cycle + 1;

  function automatic void mark_link();
    link_mark = tx_epoch;
  endfunction

  task automatic wait_link(input int flits, input int timeout, input string what);
    int waited;
    waited = 0;
    while (!(sb_epoch == tx_epoch && sb_epoch > link_mark && sb_in_epoch >= flits) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(sb_epoch == tx_epoch && sb_epoch > link_mark && sb_in_epoch >= flits))
      fail($sformatf("%s: link not in data mode after %0d cycles (partner epoch %0d, bench epoch %0d, %0d flits)",
                     what, timeout, tx_epoch, sb_epoch, sb_in_epoch));
  endtask

  task automatic wait_flits(input int flits, input int timeout);
    longint target;
    int waited;
    target = sb_total + flits;
    waited = 0;
    while (sb_total < target && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_total < target)
      fail($sformatf("only %0d of %0d flits within %0d cycles", sb_total - (target - flits), flits, timeout));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sweep model
  // ---------------------------------------------------------------------------------------------

  // Bit errors of a lane per 128 words at its current offset code
  function automatic int training_total(input int k, input int l, input int c);
    if (train_code_total[k][l][c] >= 0)
      return train_code_total[k][l][c];
    return train_errors[k][l];
  endfunction

  // Spread the errors one bit a word up to 128, else in whole words from the first
  function automatic logic [7:0] training_error_bits(input int total, input int phase);
    if (total <= 128)
      return (phase < total) ? 8'h08 : 8'h00;
    if (phase < total / 8)
      return 8'hFF;
    if (phase == total / 8)
      return 8'((16'h1 << (total % 8)) - 16'h1);
    return 8'h00;
  endfunction

  function automatic longint unsigned training_increment(input int k, input int l, input int c, input int window,
                                                         input int windows);
    longint unsigned words;
    words = longint'(1) << window;
    case (train_kind[k][l])
      TRAIN_DEAD, TRAIN_NEVER_LOCK: return 8 * words * longint'(windows);
      default: begin
        if (c == 0 && train_lock_words > 0)
          return 8 * words * longint'(windows);
        if (c == 0 && train_relock_words[k] > 0)
          return longint'(8 * train_relock_words[k]) + longint'(training_total(k, l, c)) * (words / 128) * longint'(windows);
        return longint'(training_total(k, l, c)) * (words / 128) * longint'(windows);
      end
    endcase
  endfunction

  // A window code outside 7 to 20 is taken as the nearest of the two
  task automatic sweep_start(input logic [33:0] lanes, input logic [3:0] modules, input bit training,
                             input int code, input int windows, input bit replace, input bit repair);
    int window;
    window = (code < 7) ? 7 : ((code > 20) ? 20 : code);
    sweep_lanes = lanes;
    sweep_modules = modules;
    sweep_training = training;
    sweep_replace = replace;
    sweep_repair = repair;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      sweep_reset_seen[k] = 1'b0;
      sweep_timeout_offset[k] = -1;
      sweep_skipped[k] = 1'b0;
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          if (training)
            sweep_increment[k][l][c] = training_increment(k, l, c, window, windows);
          else
            sweep_increment[k][l][c] = longint'(lane_rate[k][l][c]) * (longint'(1) << window) / 8 * longint'(windows);
        end
      end
    end
    sweep_active = 1'b1;
    sweep_done_mark = msg_count[OP_SWEEP_DONE];
    if (training)
      p_prbs_req = 1'b1;
    sb_send_wait(sweep_request(lanes, modules, training, code, windows, replace, repair));
  endtask

  // Repair decision of the model for every masked module
  function automatic void repair_expectation(output int bad_total, output bit proposed, output logic [3:0] changing,
                                             output logic [3:0] too_many);
    longint unsigned lane_counts[OFFSETS];
    bit [33:0] bad;
    int bad_in_module;
    logic [11:0] map;
    bad_total = 0;
    proposed = 1'b0;
    changing = '0;
    too_many = '0;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      repair_expect_map_valid[k] = 0;
      if (!sweep_modules[k])
        continue;
      bad = '0;
      bad_in_module = 0;
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          lane_counts[c] = counts.get(k, l, c);
          if (!counts.is_known(k, l, c))
            fail($sformatf("bench: the repair of module %0d reads count[%0d][%0d], which the model does not know", k, l, c));
        end
        if (widest_run(lane_counts, longint'(exp_threshold)) < exp_min_run) begin
          bad[l] = 1'b1;
          bad_in_module++;
        end
      end
      bad_total += bad_in_module;
      if (bad_in_module > 2) begin
        too_many[k] = 1'b1;
        continue;
      end
      map = repair_map(bad);
      if (map != exp_map[k]) begin
        changing[k] = 1'b1;
        proposed = 1'b1;
        repair_expect_map_valid[k] = 1;
        repair_expect_map[k] = map;
      end
    end
  endfunction

  // Wait for SWEEP_DONE and bring the count model up to date
  task automatic sweep_finish(input int timeout, input logic [3:0] expect_timeouts, output logic [55:0] payload);
    bit seen;
    int prior;
    int bad_total;
    bit proposed;
    logic [3:0] changing;
    logic [3:0] too_many;
    logic [3:0] resets;
    payload = '0;
    wait_message(OP_SWEEP_DONE, sweep_done_mark, timeout, seen);
    if (!seen) begin
      fail($sformatf("no SWEEP_DONE within %0d cycles", timeout));
      sweep_active = 1'b0;
      return;
    end
    payload = msg_last[OP_SWEEP_DONE][55:0];
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (!sweep_modules[k] || sweep_skipped[k])
        continue;
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        if (!sweep_lanes[l])
          continue;
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          if (lane_mode[k][l] != 0 && !sweep_training)
            counts.forget(k, l, c);
          else if (sweep_timeout_offset[k] >= 0 && c == sweep_timeout_offset[k])
            counts.forget(k, l, c);
          else if (sweep_timeout_offset[k] < 0 || c < sweep_timeout_offset[k])
            counts.drain(k, l, c, sweep_increment[k][l][c], sweep_replace);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      resets[k] = sweep_reset_seen[k];
    end
    if (payload[3:0] != expect_timeouts)
      fail($sformatf("SWEEP_DONE timed-out modules %b, expected %b", payload[3:0], expect_timeouts));
    if (payload[7:4] != resets)
      fail($sformatf("SWEEP_DONE reset modules %b, expected %b", payload[7:4], resets));
    if (sweep_repair) begin
      repair_expectation(bad_total, proposed, changing, too_many);
      if (int'(payload[15:8]) != bad_total)
        fail($sformatf("SWEEP_DONE reports %0d bad lanes, the model %0d", payload[15:8], bad_total));
      if (payload[16] != proposed)
        fail($sformatf("SWEEP_DONE repair proposed %0d, the model %0d", payload[16], proposed));
    end else if (payload[16] != 1'b0) begin
      fail("SWEEP_DONE proposes a repair without the repair request");
    end
    if (payload[55:17] != 0)
      fail($sformatf("SWEEP_DONE unused bits set: %014h", payload));
    sweep_active = 1'b0;
    $display("  SWEEP_DONE %014h after %0.1f ns", payload, $realtime - case_start);
  endtask

  // Compare counts with the model through the ring
  task automatic check_count(input int k, input int l, input int c, input string what);
    logic [31:0] data;
    if (!counts.is_known(k, l, c))
      return;
    ring_read(count_address(k, l, c), data);
    counts_compared++;
    if (!counts.agrees(k, l, c, 64'(data)))
      fail($sformatf("%s: count[%0d][%0d] of module %0d is %0d, expected %0d", what, l, c, k, data, counts.get(k, l, c)));
  endtask

  task automatic check_lane_counts(input int k, input int l, input int step, input string what);
    for (int c = 0; c < 30; c += step) begin
      /*verilator unroll_disable*/
      check_count(k, l, c, what);
    end
  endtask

  task automatic write_count(input int k, input int l, input int c, input logic [31:0] value);
    ring_write(count_address(k, l, c), value);
    counts.set(k, l, c, 64'(value));
  endtask

  // ERRORS must hold exactly the expected bits among those checked
  task automatic check_errors(input logic [31:0] expected, input logic [31:0] care, input string what);
    logic [31:0] data;
    ring_read(REG_ERRORS, data);
    if ((data & care) != (expected & care))
      fail($sformatf("%s: ERRORS is %08h, expected %08h under mask %08h", what, data, expected, care));
  endtask

  task automatic clear_errors();
    ring_write(REG_ERRORS, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------------------------

  task automatic init_bench();
    rng_state = 64'(seed) ^ 64'h0123_4567_89AB_CDEF;
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    monitors_on = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_clk_held = 1'b0;
    ring_clk_held = 1'b0;
    phy_pattern = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wrst_n = '0;
    sb_rx_valid = 1'b0;
    sb_rx_data = '0;
    sb_tx_ready = 1'b1;
    sb_tx_last = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    core_assert_time = 0.0;
    core_release_time = 0.0;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    ring_assert_time = 0.0;
    ring_release_time = 0.0;
    tx_word = -1;
    phy_latency = PHY_LATENCY;
    props_total = 0;
    p_align_start_hold = 1'b0;
    train_lock_words = 0;
    tx_state = TX_FILLER;
    tx_epoch = 0;
    tx_flit = 0;
    tx_half = 0;
    sb_epoch = 0;
    sb_next = 0;
    sb_in_epoch = 0;
    sb_total = 0;
    sb_last_flit = -1;
    exp_flit_lead = FLIT_LEAD_RESET;
    exp_threshold = THRESHOLD_RESET;
    exp_min_run = MIN_RUN_RESET;
    home_code = HOME_CODE_RESET;
    counts = new();
    ring_latency_min = 1000;
    ring_latency_max = 0;
    for (int r = 0; r < 8; r++) begin
      /*verilator unroll_disable*/
      low_mask[r] = {34{8'(8'hFF >> r)}};
    end
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      phy_data[k] = '0;
      phy_shadow[k] = '0;
      phy_valid[k] = 1'b0;
      phy_resync[k] = 1'b1;
      phy_hold[k] = 1'b0;
      train_relock_words[k] = 0;
      phy_bit[k] = -1;
      phy_word[k] = 0;
      pattern_words[k] = 0;
      skew_ui[k] = 0;
      dead_mask[k] = '0;
      last_codes[k] = '0;
      wrst_time[k] = -1000.0;
      ofs_pending[k] = 1'b0;
      ofs_loaded_cycle[k] = -1;
      sweep_skipped[k] = 1'b0;
      code_change_cycle[k] = -1;
      wclk_on[k] = 1'b0;
      wclk_drift[k] = 0.0;
      wclk_drift_cycles[k] = 0;
      wclk_wander[k] = 0.0;
      wclk_jump[k] = 1'b0;
      exp_map[k] = MAP_DEFAULT;
      tx_set_map(k, MAP_DEFAULT);
      p_answer[k] = ANSWER_PROMPT;
      repair_expect_map_valid[k] = 0;
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        train_kind[k][l] = TRAIN_CLEAN;
        train_errors[k][l] = 0;
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          train_code_total[k][l][c] = -1;
        end
        tx_prbs_state[k][l] = prbs_seed(k, l);
      end
    end
    for (int op = 0; op < 256; op++) begin
      /*verilator unroll_disable*/
      msg_count[op] = 0;
      msg_cycle[op] = -1;
      rx_taken_cycle[op] = -1;
      refused_allow[op] = 1'b0;
      refused_expected[op] = 0;
    end
    set_default_eyes();
  endtask

  task automatic bring_up(input real phase0, input real phase1, input real phase2, input real phase3);
    case_begin("bring_up");
    wclk_start(0, phase0);
    wclk_start(1, phase1);
    wclk_start(2, phase2);
    wclk_start(3, phase3);
    #(30.0);
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      wrst_n[k] = 1'b1;
      #(1.7);
    end
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    #(3.3);
    core_reset_release();
    monitors_on = 1'b1;
    expect_message(OP_ALIGN_REQ, 0, 2000, "ALIGN_REQ after reset");
    wait_link(8, 3000, "bring-up");
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    case_end();
  endtask

  task automatic bring_up_random();
    bring_up(rand_phase(), rand_phase(), rand_phase(), rand_phase());
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    init_bench();
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    $display("RUN %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    run_go = 1'b0;
    case (test_name)
      "workload",
      "sweep",
      "training",
      "repair",
      "resets",
      "idle",
      "ring",
      "ebuf",
      "skew",
      "phase",
      "wclk_stop",
      "align_fail": run_go = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own, which keeps the simulator's generated code small
  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "sweep") begin
      run_sweep();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "training") begin
      run_training();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "repair") begin
      run_repair();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring") begin
      run_ring();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ebuf") begin
      run_ebuf();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "skew") begin
      run_skew();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "phase") begin
      run_phase();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "wclk_stop") begin
      run_word_clock_stop();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "align_fail") begin
      run_align_fail();
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Helpers shared by the runs
  // ---------------------------------------------------------------------------------------------

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic int lane_code(input int k, input int l);
    return int'(last_codes[k][5*l +: 5]);
  endfunction

  task automatic wait_code(input int k, input int l, input int code, input int timeout, output bit seen);
    int waited;
    waited = 0;
    while (lane_code(k, l) != code && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    seen = lane_code(k, l) == code;
  endtask

  task automatic wait_code_at_least(input int k, input int l, input int code, input int timeout, output bit seen);
    int waited;
    waited = 0;
    while (lane_code(k, l) < code && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    seen = lane_code(k, l) >= code;
  endtask

  task automatic write_count_in_sweep(input int k, input int l, input int c, input logic [31:0] value);
    int index;
    index = 30 * l + c;
    ring_write(count_address(k, l, c), value);
    if (sweep_active && sweep_modules[k] && sweep_lanes[l]) begin
      override_valid[k][index] = 1'b1;
      override_value[k][index] = 64'(value);
      override_code[k][index] = lane_code(k, l);
    end else begin
      counts.set(k, l, c, 64'(value));
    end
  endtask

  // Apply ring writes that happened during the sweep, in time order with the drains
  function automatic void apply_overrides();
    longint unsigned value;
    longint unsigned with_drain;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          if (!override_valid[k][30*l+c])
            continue;
          override_valid[k][30*l+c] = 1'b0;
          value = override_value[k][30*l+c];
          with_drain = sweep_replace ? sweep_increment[k][l][c] : value + sweep_increment[k][l][c];
          if (with_drain > COUNT_MAX)
            with_drain = COUNT_MAX;
          if (c < override_code[k][30*l+c])
            counts.set(k, l, c, value);
          else if (c > override_code[k][30*l+c])
            counts.set(k, l, c, with_drain);
          else
            counts.set_either(k, l, c, value, with_drain);
        end
      end
    end
  endfunction

  task automatic idle_enter(input int lead, input bit stop_one_early);
    int prior;
    int number;
    int waited;
    number = tx_flit + lead;
    p_idle_flit = number;
    p_idle_pending = 1'b1;
    prior = msg_count[OP_IDLE_ACK];
    sb_send_wait(message(OP_IDLE_ENTER, 56'(16'(number))));
    if (stop_one_early) begin
      waited = 0;
      while ((p_idle_pending || sb_last_flit < p_idle_last_flit || flit_valid === 1'b1) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wclk_stop(2);
    end
    expect_message(OP_IDLE_ACK, prior, 4000, "IDLE_ACK");
    if (sb_epoch != tx_epoch || sb_last_flit != p_idle_last_flit)
      fail($sformatf("idle entry: last flit delivered %0d, the partner's last before idle %0d", sb_last_flit, p_idle_last_flit));
  endtask

  task automatic stop_clocks(input int first, input int second, input int third, input int fourth,
                             input real delay1, input real delay2, input real delay3, input real delay4);
    #(delay1);
    wclk_stop(first);
    #(delay2);
    wclk_stop(second);
    #(delay3);
    wclk_stop(third);
    #(delay4);
    wclk_stop(fourth);
  endtask

  task automatic start_clocks(input int first, input int second, input int third, input int fourth,
                              input real delay1, input real delay2, input real delay3, input real delay4);
    #(delay1);
    wclk_start(first, rand_phase());
    #(delay2);
    wclk_start(second, rand_phase());
    #(delay3);
    wclk_start(third, rand_phase());
    #(delay4);
    wclk_start(fourth, rand_phase());
    #(5.0);
  endtask

  task automatic idle_exit_message();
    int prior;
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    sb_send_wait(message(OP_IDLE_EXIT, '0));
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after IDLE_EXIT");
    wait_link(8, 4000, "idle exit");
  endtask

  task automatic check_link_state(input int state, input string what);
    ring_expect(REG_STATUS, 32'h7, 32'(state), what);
  endtask

  // Word reset that the top answers with a new alignment
  task automatic word_reset_and_realign(input int k, input real length, input string what);
    mark_link();
    word_reset_pulse(k, length);
    wait_link(4, 4000, what);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------------------------

  task automatic run_workload();
    logic [55:0] payload;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    logic [31:0] data;
    int lanes_ok;
    longint compared;
    bit lane_good;

    bring_up_random();

    // Full load: flits at every cycle while a live sweep counts every lane
    case_begin("workload_sustained_live_sweep");
    sweep_start({34{1'b1}}, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    wait_cycles(300);
    busy_start = $realtime;
    measure_cycles = 0;
    measure_valid = 0;
    measure_on = 1'b1;
    wait_cycles(5000);
    measure_on = 1'b0;
    busy_end = $realtime;
    sweep_finish(20000, 4'h0, payload);
    $display("FIGURE flit_bits_per_cycle %0d", (measure_valid * 1024) / measure_cycles);
    if (measure_valid != measure_cycles)
      fail($sformatf("flit_valid high in %0d of %0d cycles of the steady window", measure_valid, measure_cycles));
    case_end();

    // Link idle with the word clocks stopped and the root gates closed
    case_begin("workload_idle_window");
    idle_enter(6, 1'b0);
    stop_clocks(0, 1, 2, 3, 2.0, 5.0, 7.0, 11.0);
    #(50.0);
    idle_start = $realtime;
    #(2000.0);
    idle_end = $realtime;
    case_end();

    // Every lane counted 8 per word at code 0 and none at code 15
    case_begin("workload_compared_bits");
    lanes_ok = 0;
    compared = 0;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        lane_good = 1'b1;
        ring_read(count_address(k, l, 0), data);
        if (64'(data) != counts.get(k, l, 0)) begin
          lane_good = 1'b0;
          fail($sformatf("module %0d lane %0d code 0 counted %0d, expected %0d", k, l, data, counts.get(k, l, 0)));
        end
        compared += longint'(data) / 128;
        ring_read(count_address(k, l, 15), data);
        if (64'(data) != counts.get(k, l, 15)) begin
          lane_good = 1'b0;
          fail($sformatf("module %0d lane %0d code 15 counted %0d, expected %0d", k, l, data, counts.get(k, l, 15)));
        end
        if (k == 0)
          check_count(k, l, 7, "partial mismatch rate");
        if (lane_good)
          lanes_ok++;
      end
    end
    $display("  %0d of 136 lanes compared exactly", lanes_ok);
    $display("FIGURE compared_bits_per_cycle %0d", lanes_ok == 136 ? compared : 8 * lanes_ok);
    case_end();

    case_begin("workload_idle_exit");
    start_clocks(3, 2, 1, 0, 1.0, 4.0, 6.0, 9.0);
    idle_exit_message();
    wait_flits(200, 1000);
    check_errors(32'h0, 32'h00FF_FFFF, "after the workload");
    case_end();

    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: sweep
  // ---------------------------------------------------------------------------------------------

  task automatic settle_stepper();
    bit seen;
    ring_write(REG_SETTLE, 32'd5);
    for (int c = 1; c < 29; c++) begin
      /*verilator unroll_disable*/
      wait_code(0, 0, c, 4000, seen);
      if (!seen) begin
        fail($sformatf("offset code %0d not loaded", c));
        return;
      end
      ring_write(REG_SETTLE, 32'(5 * (c + 1)));
    end
  endtask

  task automatic check_sweep_lanes(input string what);
    check_lane_counts(0, 0, 1, what);
    check_lane_counts(0, 17, 1, what);
    check_lane_counts(0, 33, 1, what);
    for (int k = 1; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_lane_counts(k, 17, 3, what);
    end
  endtask

  task automatic run_sweep();
    int applied;
    logic [55:0] payload;
    logic [33:0] lanes;
    bit seen;
    bit reset_seen;
    int waited;

    bring_up_random();
    lanes = '0;
    lanes[0] = 1'b1;
    lanes[1] = 1'b1;
    lanes[17] = 1'b1;
    lanes[33] = 1'b1;

    // Shortest window with the settling time stepped over a full window
    case_begin("sweep_settle_stepped_shortest_window", "DR-2");
    for (int c = 0; c < 5; c++) begin
      /*verilator unroll_disable*/
      write_count(0, 17, c, 32'h5555_5555);
    end
    ring_write(REG_SETTLE, 32'd0);
    sweep_start(lanes, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    settle_stepper();
    sweep_finish(30000, 4'h0, payload);
    check_sweep_lanes("replace sweep");
    case_end();

    // Drains of lane 0 offset 29 and lane 1 offset 0 share word 7
    case_begin("sweep_adjacent_slots_word7", "DR-7");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_count(k, 0, 29, "word 7 slot 1");
      check_count(k, 1, 0, "word 7 slot 2");
      check_count(k, 1, 1, "word 7 slot 3");
      check_count(k, 0, 28, "word 7 slot 0");
    end
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        if (lanes[l] && lane_code(k, l) != HOME_CODE_RESET)
          fail($sformatf("module %0d lane %0d left at code %0d, not HOME_CODE", k, l, lane_code(k, l)));
      end
    end
    case_end();

    // Accumulate twice per offset over the first sweep, with saturation and a module left out
    case_begin("sweep_accumulate_saturate_module_mask", "R2-5");
    for (int c = 0; c < 3; c++) begin
      /*verilator unroll_disable*/
      write_count(1, 33, c, 32'hFFFF_FF00);
    end
    ring_write(REG_HOME_CODE, 32'd11);
    home_code = 11;
    ring_write(REG_SETTLE, 32'd16);
    sweep_start(lanes, 4'b1011, 1'b0, 7, 2, 1'b0, 1'b0);
    wait_cycles(1500);
    ring_expect(REG_STATUS, 32'hF, 32'hA, "data mode with a sweep active");
    refused_expected[OP_SWEEP_REQ]++;
    sb_send_wait(sweep_request(lanes, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0));
    sweep_finish(40000, 4'h0, payload);
    if (refused_expected[OP_SWEEP_REQ] != 0)
      fail("SWEEP_REQ during a sweep was not refused");
    check_sweep_lanes("accumulate sweep");
    for (int c = 0; c < 4; c++) begin
      /*verilator unroll_disable*/
      check_count(1, 33, c, "saturation");
    end
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (lane_code(k, 17) != ((k == 2) ? HOME_CODE_RESET : 11))
        fail($sformatf("module %0d lane 17 at code %0d after the second sweep", k, lane_code(k, 17)));
    end
    case_end();

    // Replace after accumulated counts
    case_begin("sweep_replace_after_accumulate_window_code_4", "R2-5");
    lanes = '0;
    lanes[17] = 1'b1;
    sweep_start(lanes, 4'b0001, 1'b0, 4, 1, 1'b1, 1'b0);
    sweep_finish(30000, 4'h0, payload);
    check_lane_counts(0, 17, 1, "replace after accumulate");
    check_lane_counts(0, 0, 5, "lane outside the mask");
    check_lane_counts(1, 17, 5, "module outside the mask");
    ring_expect(REG_STATUS, 32'hF, 32'h2, "data mode after the sweeps");
    check_errors(32'h0, 32'h00FF_FFFF, "after the sweeps");
    case_end();

    // A fourth discarded window at one offset takes the module out of the sweep, and a word reset
    // while SWEEP_DONE waits for sb_tx_ready leaves the message as it was raised
    case_begin("sweep_fourth_discard_leaves_sweep", "R2-4");
    lanes = '0;
    lanes[17] = 1'b1;
    clear_errors();
    ring_write(REG_SETTLE, 32'd64);
    ring_write(REG_HOME_CODE, 32'd15);
    home_code = 15;
    mark_link();
    sweep_start(lanes, 4'b0011, 1'b0, 7, 1, 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      wait_code(1, 17, 3, 6000, seen);
      if (!seen) begin
        fail($sformatf("offset code 3 not loaded in module 1 before discard %0d", i + 1));
        break;
      end
      wait_cycles(30);
      word_reset_pulse(1, 6.0);
    end
    sweep_timeout_offset[1] = 3;
    wait_code(0, 17, 29, 20000, seen);
    sb_tx_stop = 1'b1;
    waited = 0;
    while (!(sb_tx_valid === 1'b1 && sb_tx_data[63:56] == OP_SWEEP_DONE) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000)
      fail("SWEEP_DONE not raised");
    reset_seen = sweep_reset_seen[0];
    word_reset_pulse(0, 6.0);
    sweep_reset_seen[0] = reset_seen;
    wait_cycles(40);
    sb_tx_stop = 1'b0;
    sweep_finish(40000, 4'h0, payload);
    if (lane_code(1, 17) != 0)
      fail($sformatf("module 1 lane 17 at code %0d after leaving the sweep", lane_code(1, 17)));
    check_lane_counts(1, 17, 1, "module that left the sweep");
    check_lane_counts(0, 17, 3, "module that stayed in the sweep");
    wait_link(8, 6000, "after the word resets in the sweep");
    check_errors(32'h0000_3000, 32'h00FF_FF00, "after the discarded windows");
    case_end();

    sweep_word_reset_in_drain();

    // Repair analysis of one module and of four, with a map change in two of them
    case_begin("sweep_repair_analysis_time_one_module");
    set_default_eyes();
    repair_analysis_time(4'b0100);
    case_end();

    case_begin("sweep_repair_analysis_time_four_modules");
    set_eye(1, 12, 12, 17);
    set_eye(3, 5, 12, 17);
    applied = p_repairs_applied;
    repair_analysis_time(4'b1111);
    waited = 0;
    while (p_repairs_applied < applied + 2 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (p_repairs_applied != applied + 2)
      fail($sformatf("%0d of 2 repairs after the sweep took effect", p_repairs_applied - applied));
    wait_flits(100, 1000);
    check_maps("maps after the repair");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: training
  // ---------------------------------------------------------------------------------------------

  task automatic run_training();
    logic [55:0] payload;
    logic [63:0] seed;
    logic [30:0] first_word;
    logic [33:0] lanes;
    int bad_total;
    bit proposed;
    logic [3:0] changing;
    logic [3:0] too_many;
    int align_requests;
    int waited;

    bring_up_random();

    // Every lane of every module, with a repair that changes maps while no flits flow
    // One bit error in every sixth word keeps every checker from locking until the first window has
    // ended, so offset 0 counts 1024 in every lane. Every lane but the bad ones then sees 1023 bit
    // errors per 128 words at one offset and its own number at the others, so the counts read back
    // set and clear every accumulator bit that a window of 128 words reaches. Two bad lanes per
    // module put the skips at different places.
    case_begin("training_prbs_dead_lane_seed_errors_repair", "R2-3");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        train_errors[k][l] = int'(mix64({32'(k), 32'(l)}) % 128);
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          train_code_total[k][l][c] = (train_errors[k][l] + 37 * c) % 128;
        end
        train_code_total[k][l][1 + (7 * l + k) % 29] = 1023;
        train_errors[k][l] = 0;
      end
    end
    train_kind[0][2] = TRAIN_DEAD;
    train_kind[0][26] = TRAIN_DEAD;
    train_kind[3][0] = TRAIN_NEVER_LOCK;
    train_kind[3][16] = TRAIN_NEVER_LOCK;
    train_kind[1][7] = TRAIN_NEVER_LOCK;
    train_kind[1][32] = TRAIN_DEAD;
    train_kind[2][12] = TRAIN_NEVER_LOCK;
    train_kind[2][25] = TRAIN_NEVER_LOCK;
    train_kind[3][20] = TRAIN_SEED_BURST;
    dead_mask[1][8*32 +: 8] = 8'hFF;
    train_lock_words = 260;
    exp_threshold = 127;
    ring_write(REG_THRESHOLD, 32'(exp_threshold));
    mark_link();
    align_requests = msg_count[OP_ALIGN_REQ];
    sweep_start({34{1'b1}}, 4'hF, 1'b1, 7, 1, 1'b1, 1'b1);

    // Kill lanes 2 and 26 of module 0 once flits have stopped. A dead lane sends zeros, on which
    // its checker must never lock, and lane 2 is the lane two above the search lane of the new map.
    waited = 0;
    while (flit_valid === 1'b1 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (flit_valid === 1'b1)
      fail("flit_valid still high 500 cycles after the training sweep request");
    dead_mask[0][8*2 +: 8] = 8'hFF;
    dead_mask[0][8*26 +: 8] = 8'hFF;

    // Words without phy_valid in two modules: the checkers and windows skip them. Each gap
    // delays the module's stream by a word, so the PHY takes up real time again afterwards.
    wait_cycles(40);
    phy_gap_period[2] = 53;
    phy_gap_period[3] = 59;
    phy_gaps_left[2] = 120;
    phy_gaps_left[3] = 110;
    sweep_finish(60000, 4'h0, payload);
    phy_gap_period[2] = 0;
    phy_gap_period[3] = 0;
    phy_resync[2] = 1'b1;
    phy_resync[3] = 1'b1;
    repair_expectation(bad_total, proposed, changing, too_many);
    for (int k = 0; k < 4; k++) begin
      if (changing[k]) begin
        exp_map[k] = repair_expect_map[k];
        repair_expect_map_valid[k] = 0;
      end
    end
    $display("  training repair: %0d bad lanes, maps %03h %03h %03h %03h", bad_total, exp_map[0], exp_map[1],
             exp_map[2], exp_map[3]);
    if (changing != 4'b1111)
      fail($sformatf("the model expects map changes in modules %b, the test was written for 1111", changing));
    expect_message(OP_ALIGN_REQ, align_requests, 3000, "realignment after the training sweep");
    wait_link(8, 6000, "after training");
    check_maps("maps after the training repair");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (props_seen[k] != 0)
        fail($sformatf("a proposal for module %0d after a training sweep", k));
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        if (train_kind[k][l] != TRAIN_CLEAN)
          check_lane_counts(k, l, 1, "training lane");
        else begin
          check_count(k, l, 0, "training lane before its checker locked");
          check_count(k, l, 1 + (7 * l + k) % 29, "training lane with 1023 bit errors");
          if (l % 4 == k)
            check_count(k, l, 1 + (7 * l + k + 14) % 29, "training lane with its own bit errors");
        end
      end
    end
    exp_threshold = 0;
    train_lock_words = 0;
    ring_write(REG_THRESHOLD, 32'h0);
    case_end();

    case_begin("training_live_after_training");
    lanes = '0;
    lanes[9] = 1'b1;
    sweep_start(lanes, 4'b0001, 1'b0, 7, 1, 1'b1, 1'b0);
    sweep_finish(30000, 4'h0, payload);
    check_lane_counts(0, 9, 3, "live sweep after training");
    wait_flits(50, 500);
    check_errors(32'h0, 32'h000F_FFFF, "after training");
    case_end();

    // Module 0 sends only invalid words from the cycle after SWEEP_REQ is taken, across its change
    // to training and the count reset of offset 0, and then drops the words it held back. Its
    // first valid word is the first word of a new pattern whose 15 bits before it are zero, as
    // a checker with no older bits takes them, so each lane predicts its second word on, locks
    // after the fifth and counts exactly 40 at offset 0. A checker that kept bits from before the
    // change mispredicts the second or third word, locks later and counts more.
    case_begin("training_checker_starts_without_history");
    dead_mask[0] = '0;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      train_kind[0][l] = TRAIN_CLEAN;
      train_errors[0][l] = 0;
      for (int c = 0; c < 30; c++) begin
        /*verilator unroll_disable*/
        train_code_total[0][l][c] = -1;
      end
      seed = mix64({32'h1D_0000, 32'(l)});
      first_word = prbs_word({seed[7:0], 15'd0});
      while (first_word[7:0] == 8'h00) begin
        seed = mix64(seed);
        first_word = prbs_word({seed[7:0], 15'd0});
      end
      tx_prbs_state[0][l] = {seed[7:0], 15'd0};
    end
    train_relock_words[0] = 5;
    mark_link();
    align_requests = msg_count[OP_ALIGN_REQ];
    sweep_start({34{1'b1}}, 4'b0001, 1'b1, 7, 1, 1'b1, 1'b0);
    phy_hold[0] = 1'b1;
    wait_cycles(170);
    phy_bit[0] = 8 * tx_prbs_first;
    phy_hold[0] = 1'b0;
    sweep_finish(30000, 4'h0, payload);
    phy_resync[0] = 1'b1;
    train_relock_words[0] = 0;
    expect_message(OP_ALIGN_REQ, align_requests, 3000, "realignment after the training sweep of module 0");
    wait_link(8, 6000, "after the training sweep of module 0");
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      check_count(0, l, 0, "first window after the change to training");
      check_count(0, l, 1 + l % 29, "training lane once locked");
    end
    check_errors(32'h0, 32'h000F_FFFF, "after the training sweep of module 0");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: repair
  // ---------------------------------------------------------------------------------------------

  // Predict the repair before the sweep, since proposals may follow SWEEP_DONE at once
  task automatic repair_sweep(input logic [3:0] modules, input string what);
    logic [55:0] payload;
    longint unsigned lane_counts[OFFSETS];
    bit [33:0] bad;
    int bad_in_module;
    logic [11:0] map;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      repair_expect_map_valid[k] = 0;
      if (!modules[k])
        continue;
      bad = '0;
      bad_in_module = 0;
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          lane_counts[c] = longint'(lane_rate[k][l][c]) * 16;
        end
        if (widest_run(lane_counts, longint'(exp_threshold)) < exp_min_run) begin
          bad[l] = 1'b1;
          bad_in_module++;
        end
      end
      map = repair_map(bad);
      if (bad_in_module <= 2 && map != exp_map[k]) begin
        repair_expect_map_valid[k] = 1;
        repair_expect_map[k] = map;
      end
      $display("  %s: module %0d has %0d bad lanes, map %03h", what, k, bad_in_module, map);
    end
    sweep_start({34{1'b1}}, modules, 1'b0, 7, 1, 1'b1, 1'b1);
    sweep_finish(60000, 4'h0, payload);
  endtask

  task automatic check_maps(input string what);
    ring_expect(REG_MAPS_LO, 32'h00FF_FFFF, 32'(maps_pair(exp_map[0], exp_map[1])), what);
    ring_expect(REG_MAPS_HI, 32'h00FF_FFFF, 32'(maps_pair(exp_map[2], exp_map[3])), what);
  endtask

  // Acknowledge a held proposal k cycles before its flit N would have reached flit_data,
  // after answers with other flit numbers that must be refused or ignored
  task automatic timed_acknowledges(input int k_first, input int k_second);
    int done;
    int k;
    int target;
    int waited;
    logic [15:0] number;
    done = 0;
    while (done < 2) begin
      waited = 0;
      while (!(p_prop_open && p_prop_answer == ANSWER_TIMED && !p_acked) && waited < 60000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 60000) begin
        fail("no proposal to acknowledge late");
        return;
      end
      k = (done == 0) ? k_first : k_second;
      number = p_prop_number;
      target = p_prop_flit;
      refused_expected[OP_REPAIR_ACK]++;
      sb_send_wait(message(OP_REPAIR_ACK, 56'(16'(number + 1))));
      sb_send_wait(message(OP_REPAIR_NACK, 56'(16'(number + 2))));
      waited = 0;
      while (!(sb_epoch == tx_epoch && sb_last_flit >= target - 8) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      while (core_cycle < flit_cycle[(target - 8) & 4095] + 16 - k - 1)
        @(posedge core_clk);
      p_acked = 1'b1;
      sb_rx_q.push_back(message(OP_REPAIR_ACK, 56'(number)));
      $display("  acknowledge of flit %0d raised %0d cycles before it would reach flit_data", number, k);
      waited = 0;
      while (p_prop_open && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      done++;
    end
  endtask

  // Full number of a flit that the scoreboard has not yet passed
  function automatic int flit_after_next(input logic [15:0] number);
    return sb_next + int'(16'(number - 16'(sb_next)));
  endfunction

  // The proposal after proposal number base is declined, and the next one, for another module, is
  // accepted at a cycle counted from the first half of the declined flit N1 on flit_data and
  // acknowledged a number of cycles after that. The caller fills p_answer_order before the
  // proposals start and checks the switch.
  task automatic decline_then_acknowledge(input int base, input int timeout, input bit nack_sent, input int offset,
                                          input int delay, output int second, output int module_index);
    int waited;
    int epoch;
    int declined;
    int first;
    bit raised;
    logic [15:0] number;
    longint first_half;
    longint target;
    longint accepted;
    longint taken;

    second = -1;
    module_index = 0;
    epoch = sb_epoch;

    // Hold sb_tx_ready low from the edge after the declined proposal
    waited = 0;
    while (props_total == base && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (props_total == base) begin
      fail("no proposal to decline");
      return;
    end
    sb_tx_stop = 1'b1;
    first = flit_after_next(msg_last[OP_REPAIR_PROP][15:0]);
    declined = int'(msg_last[OP_REPAIR_PROP][29:28]);
    if (!p_prop_unsent && !nack_sent)
      fail($sformatf("bench: the partner had begun to send flit %0d, so its REPAIR_NACK is not before it", first));

    // Count cycles from flit N1-5, which is still to come, and release sb_tx_ready for the target
    // edge. Cycles at a negedge use core_cycle, which changes only at a posedge.
    waited = 0;
    while (!(sb_epoch == epoch && sb_last_flit >= first - 5) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (sb_epoch != epoch || sb_last_flit < first - 5) begin
      fail($sformatf("bench: flit %0d not seen in time to place the next proposal", first - 5));
      sb_tx_stop = 1'b0;
      return;
    end
    first_half = flit_cycle[(first - 5) & 4095] + 10;
    target = first_half + offset;
    while (core_cycle + 1 < target - 1)
      @(negedge core_clk);
    sb_tx_stop = 1'b0;

    // Raise an acknowledge that is to be taken in the cycle after the acceptance before that
    // acceptance, with the flit number that the waiting proposal shows, because the bench
    // registers sb_rx_valid
    @(negedge core_clk);
    raised = 1'b0;
    if (delay == 1 && core_cycle + 1 == target && sb_tx_valid === 1'b1 && sb_tx_data[63:56] == OP_REPAIR_PROP) begin
      number = sb_tx_data[15:0];
      if (!flit_not_started(number))
        fail($sformatf("bench: the partner acknowledges flit %0d after it has begun to send it", number));
      sb_rx_q.push_back(message(OP_REPAIR_ACK, 56'(number)));
      raised = 1'b1;
    end

    // Take the next proposal and acknowledge it
    waited = 0;
    while (props_total < base + 2 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (props_total < base + 2) begin
      fail($sformatf("no proposal after the one for flit %0d was declined", first));
      return;
    end
    accepted = msg_cycle[OP_REPAIR_PROP];
    second = flit_after_next(msg_last[OP_REPAIR_PROP][15:0]);
    module_index = int'(msg_last[OP_REPAIR_PROP][29:28]);
    if (module_index == declined)
      fail($sformatf("the proposal after the declined one is for module %0d again", module_index));
    if (accepted != target)
      fail($sformatf("bench: the proposal for flit %0d was accepted %0d cycles from flit %0d, not %0d", second,
                     accepted - first_half, first, offset));
    if (raised) begin
      p_acked = 1'b1;
      if (msg_last[OP_REPAIR_PROP][15:0] != number)
        fail($sformatf("bench: REPAIR_ACK raised for flit %0d, the proposal took flit %0d", number, second));
    end else if (p_prop_open) begin
      while (core_cycle + 1 < accepted + delay - 1)
        @(negedge core_clk);
      if (!flit_not_started(16'(second)))
        fail($sformatf("bench: the partner acknowledges flit %0d after it has begun to send it", second));
      p_acked = 1'b1;
      sb_rx_q.push_back(message(OP_REPAIR_ACK, 56'(16'(second))));
    end
    waited = 0;
    while (rx_taken_cycle[OP_REPAIR_ACK] < accepted && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    taken = rx_taken_cycle[OP_REPAIR_ACK];
    if (taken != accepted + delay)
      fail($sformatf("bench: REPAIR_ACK for flit %0d taken %0d cycles after its proposal, not %0d", second,
                     taken - accepted, delay));
    $display("  flit %0d declined %s it was sent, REPAIR_NACK at cycle %0d of it, flit %0d of module %0d",
             first, nack_sent ? "after" : "before", rx_taken_cycle[OP_REPAIR_NACK] - first_half, second, module_index);
    $display("    proposed at cycle %0d, REPAIR_ACK at cycle %0d", accepted - first_half, taken - first_half);
  endtask

  // Restart a link that a case has left stuck with a core reset, so that the case can go on
  task automatic core_reset_recovery(input string what);
    int prior;
    $display("  %s: link stuck, restarted by a core reset", what);
    sb_tx_stop = 1'b0;
    core_reset_assert();
    sb_rx_q.delete();
    wait_cycles(8);
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    core_reset_release();
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after the core reset");
    wait_link(8, 4000, what);
  endtask

  task automatic run_repair();
    longint flits;
    int bad_lane [4];
    int acknowledged [2];
    int switched [2];
    int epoch;
    int idle_acks;
    int props0;
    int props3;
    int waited;
    int holds;
    int confs;
    int applied;
    int flit;

    bring_up_random();
    ring_write(REG_SETTLE, 32'd8);
    sb_backpressure = 1'b1;

    // Every module changes its map: modules 0, 1 and 3 are answered at once and switch with no
    // gap, module 2 is answered during its hold
    case_begin("repair_prompt_ack_and_late_ack_hold", "R2-2");
    set_eye(0, 3, 12, 17);
    set_eye(1, 5, 12, 17);
    set_eye(1, 17, 13, 18);
    set_eye(2, 8, 10, 15);
    set_eye(3, 26, 12, 17);
    p_answer[0] = ANSWER_PROMPT;
    p_answer[1] = ANSWER_PROMPT;
    p_answer[2] = ANSWER_LATE;
    p_answer[3] = ANSWER_PROMPT;
    p_late_ack_words = 100;
    epoch = sb_epoch;
    holds = p_holds;
    applied = p_repairs_applied;
    repair_sweep(4'b1111, "first repair");
    waited = 0;
    while (!p_prop_in_hold && p_repairs_applied < applied + 4 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!p_prop_in_hold)
      fail("the partner never held for the late acknowledge");
    wait_cycles(60);
    ring_expect(REG_STATUS, 32'h17, 32'h13, "hold with the repair active");
    while (p_repairs_applied < applied + 4 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (p_repairs_applied < applied + 4)
      fail($sformatf("only %0d of 4 repairs completed", p_repairs_applied - applied));
    wait_flits(100, 1000);
    if (sb_epoch != epoch)
      fail("the link realigned during the repair");
    if (p_holds != holds + 1)
      fail($sformatf("%0d holds during the repair, expected 1 (the late acknowledge)", p_holds - holds));
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (k == 2)
        continue;
      flit = p_applied_flit[k];
      if (p_applied_hold[k] || flit_cycle[flit & 4095] != flit_cycle[(flit - 1) & 4095] + 2)
        fail($sformatf("module %0d: flit %0d on the new map did not follow flit %0d without a gap", k, flit, flit - 1));
    end
    check_maps("maps after the repair");
    ring_expect(REG_STATUS, 32'h1F, 32'h02, "data mode after the repair");
    case_end();

    // A FLIT_LEAD below 8 is taken as 8, which the partner has already sent, and its late
    // REPAIR_NACK arrives during the next proposal. The partner stops for idle at the flit of that
    // next proposal without answering it, then refuses it and sends IDLE_ENTER.
    case_begin("repair_flit_lead_minimum_late_nack_idle_stop", "L-4, R2-2");
    set_eye(0, 2, 11, 16);
    set_eye(3, 17, 12, 17);
    ring_write(REG_FLIT_LEAD, 32'd2);
    exp_flit_lead = 8;
    p_answer[0] = ANSWER_SILENT;
    p_answer[3] = ANSWER_IDLE_STOP;
    confs = confs_seen;
    applied = p_repairs_applied;
    idle_acks = msg_count[OP_IDLE_ACK];
    props0 = props_seen[0];
    props3 = props_seen[3];
    fork
      repair_sweep(4'b1001, "short lead repair");
      begin
        waited = 0;
        while (props_seen[0] == props0 && waited < 60000) begin
          @(posedge core_clk);
          waited++;
        end
        sb_tx_stop = 1'b1;
        ring_write(REG_FLIT_LEAD, 32'd64);
        exp_flit_lead = 64;
        sb_tx_stop = 1'b0;
        waited = 0;
        while (props_seen[3] == props3 && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
        sb_send_wait(message(OP_REPAIR_NACK, 56'(p_silent_number)));
      end
    join
    if (props_seen[0] == props0 || props_seen[3] == props3)
      fail("no proposal for modules 0 and 3");
    expect_message(OP_IDLE_ACK, idle_acks, 20000, "IDLE_ACK after a stop at the flit of a refused proposal");
    if (sb_last_flit != p_idle_last_flit)
      fail($sformatf("stream stopped after flit %0d, the partner's last was %0d", sb_last_flit, p_idle_last_flit));
    if (confs_seen != confs || p_repairs_applied != applied)
      fail("a refused proposal was confirmed");
    idle_exit_message();
    check_maps("maps after refused proposals and idle");
    ring_write(REG_FLIT_LEAD, 32'd64);
    exp_flit_lead = 64;
    case_end();

    case_begin("repair_late_nack_consumed");
    sb_send_wait(message(OP_REPAIR_NACK, 56'(p_prop_number)));
    wait_cycles(100);
    case_end();

    case_begin("repair_unexpected_ack_refused");
    refused_expected[OP_REPAIR_ACK]++;
    sb_send_wait(message(OP_REPAIR_ACK, 56'h1234));
    wait_cycles(100);
    if (refused_expected[OP_REPAIR_ACK] != 0)
      fail("REPAIR_ACK without a proposal was not refused");
    case_end();

    // Acknowledges before and after the cutoff, answers with wrong flit numbers, three bad lanes
    // kept, and a threshold that turns a narrow lane good
    case_begin("repair_ack_cutoff_wrong_answers_threshold", "R2-2");
    set_eye(0, 2, 11, 14);
    set_eye(0, 3, 11, 14);
    set_eye(0, 4, 11, 14);
    set_eye(1, 20, 11, 14);
    set_eye(3, 17, 12, 18);
    set_eye(3, 25, 11, 14);
    exp_threshold = 14 * 16;
    ring_write(REG_THRESHOLD, 32'(exp_threshold));
    p_answer[1] = ANSWER_TIMED;
    p_answer[3] = ANSWER_TIMED;
    clear_errors();
    epoch = sb_epoch;
    applied = p_repairs_applied;
    fork
      repair_sweep(4'b1011, "cutoff repair");
      timed_acknowledges(5, 4);
    join
    waited = 0;
    while (p_repairs_applied < applied + 2 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (p_repairs_applied != applied + 2)
      fail($sformatf("%0d of 2 acknowledged repairs completed", p_repairs_applied - applied));
    if (refused_expected[OP_REPAIR_ACK] != 0)
      fail("REPAIR_ACK with a wrong flit number was not refused");
    wait_flits(100, 1000);
    if (sb_epoch != epoch)
      fail("the link realigned during the repairs");
    check_maps("maps after the acknowledges around the cutoff");
    check_errors(32'h0001_0000, 32'h001F_FFFF, "too many bad lanes");
    case_end();

    // A declined proposal and the next one, for another module, acknowledged at once or a cycle
    // later, with FLIT_LEAD 8 and flits back to back. The next proposal's acceptance is stepped
    // over the cycles around the declined flit N1, and each REPAIR_NACK is taken before N1 is sent
    // or just after it.
    case_begin("repair_next_proposal_after_decline");
    sb_backpressure = 1'b0;
    set_default_eyes();
    exp_threshold = THRESHOLD_RESET;
    ring_write(REG_THRESHOLD, 32'(exp_threshold));
    ring_write(REG_SETTLE, 32'd0);

    // Shorten the partner's latency in idle
    idle_enter(6, 1'b0);
    phy_latency = PHY_LATENCY_SHORT;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      phy_resync[k] = 1'b1;
    end
    wait_cycles(20);
    idle_exit_message();
    $display("  partner word to flit_data in %0d cycles", idle_latency);
    ring_write(REG_FLIT_LEAD, 32'd8);
    exp_flit_lead = 8;

    // Two trials in each sweep, with a new bad lane in every module
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      bad_lane[k] = -1;
    end
    for (int sweep = 0; sweep < DECLINE_TRIALS / 2; sweep++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        if (bad_lane[k] >= 0)
          set_eye(k, bad_lane[k], 8, 21);
        bad_lane[k] = (4 + 7 * sweep + 3 * k) % 30 + 1;
        if (map_code(bad_lane[k], 33) == exp_map[k])
          bad_lane[k]++;
        set_eye(k, bad_lane[k], 12, 17);
      end
      p_answer_order.delete();
      for (int t = 2 * sweep; t < 2 * sweep + 2; t++) begin
        /*verilator unroll_disable*/
        p_answer_order.push_back(DECLINE_AFTER_SENT[t] ? ANSWER_NACK_SENT : ANSWER_NACK);
        p_answer_order.push_back(ANSWER_TIMED);
      end
      epoch = sb_epoch;
      confs = confs_seen;
      applied = p_repairs_applied;
      props0 = props_total;
      fork
        repair_sweep(4'b1111, $sformatf("declined proposals %0d", sweep));
        for (int t = 0; t < 2; t++) begin
          /*verilator unroll_disable*/
          decline_then_acknowledge(props0 + 2 * t, (t == 0) ? 60000 : 2000, DECLINE_AFTER_SENT[2 * sweep + t],
                                   DECLINE_OFFSET[2 * sweep + t],
                                   DECLINE_ACK_DELAY[2 * sweep + t], acknowledged[t], switched[t]);
        end
      join
      flits = sb_total;
      wait_flits(100, 1000);

      // Each acknowledged map takes effect at its own flit, and the scoreboard has compared every flit
      if (sb_epoch != epoch)
        fail("the link realigned after a declined proposal");
      if (confs_seen != confs + 2 || p_repairs_applied != applied + 2)
        fail($sformatf("%0d confirmations and %0d switches for two proposals acknowledged in time",
                       confs_seen - confs, p_repairs_applied - applied));
      holds = 0;
      for (int t = 0; t < 2; t++) begin
        /*verilator unroll_disable*/
        flit = acknowledged[t];
        if (flit < 0)
          continue;
        if (p_applied_flit[switched[t]] != flit)
          fail($sformatf("module %0d switched at flit %0d, expected flit %0d", switched[t], p_applied_flit[switched[t]],
                         flit));
        else if (p_applied_hold[switched[t]])
          holds++;
      end
      $display("  %0d of 2 switches after a hold", holds);

      // Restart a stuck link so that the next trials run
      if (sb_total - flits < 100) begin
        core_reset_recovery("declined proposals");
        ring_write(REG_SETTLE, 32'd0);
        ring_write(REG_FLIT_LEAD, 32'd8);
        exp_flit_lead = 8;
      end
      check_maps($sformatf("maps after declined proposals %0d", sweep));
    end
    p_answer_order.delete();
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------------------------

  // Word resets of module 1 at a different point of each offset's transfers
  task automatic offset_command_resets();
    bit done [30];
    bit seen;
    real delay;
    for (int c = 0; c < 30; c++) begin
      /*verilator unroll_disable*/
      done[c] = 1'b0;
    end
    for (int c = 1; c < 29; c++) begin
      /*verilator unroll_disable*/
      wait_code(1, 0, c, 6000, seen);
      if (!seen)
        return;
      if (done[c])
        continue;
      done[c] = 1'b1;
      delay = (c < 10) ? real'(c - 1) : 10.0 + 8.0 * real'(c - 10);
      #(delay);
      word_reset_pulse(1, 4.0);
    end
  endtask

  task automatic run_resets();
    logic [55:0] payload;
    logic [33:0] lanes;
    logic [31:0] data;
    int result;
    int prior;
    bit seen;
    bit replied_early;
    int replies_prior;
    int prev_settle;
    bit stop_ring;

    bring_up_random();
    refused_allow[OP_ALIGN_START] = 1'b1;

    // A minimum-length word reset in each cycle of the offset, count and snapshot transfers
    case_begin("reset_word_min_in_offset_command", "DR-5, R2-4");
    ring_write(REG_SETTLE, 32'd0);
    ring_write(REG_HOME_CODE, 32'd21);
    home_code = 21;
    mark_link();
    sweep_start({34{1'b1}}, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    offset_command_resets();
    sweep_finish(60000, 4'h0, payload);
    wait_link(4, 6000, "after the word resets in the sweep");
    check_lane_counts(1, 0, 1, "module 1 with word resets");
    check_lane_counts(1, 33, 3, "module 1 with word resets");
    check_lane_counts(2, 0, 3, "module 2 beside the resets");
    case_end();

    // Each word reset alone in mid-traffic, codes back to 0 in the first cycle after it
    case_begin("reset_word_alone_mid_traffic", "DR-5");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        /*verilator unroll_disable*/
        if (last_codes[m] != ((m < k) ? 170'(0) : {34{5'd21}}))
          fail($sformatf("module %0d codes %h before the word reset of module %0d", m, last_codes[m], k));
      end
      wait_flits(20, 200);
      mark_link();
      word_reset_pulse(k, 8.0);
      @(posedge wclk[k]);
      if (phy_offset[k] !== '0)
        fail($sformatf("module %0d offset codes %h in the first cycle after its word reset", k, phy_offset[k]));
      wait_link(8, 4000, $sformatf("word reset of module %0d", k));
      wait_cycles(5);
      for (int m = 0; m < 4; m++) begin
        /*verilator unroll_disable*/
        if (phy_offset[m] !== ((m <= k) ? 170'(0) : {34{5'd21}}))
          fail($sformatf("module %0d codes %h after the word reset of module %0d", m, phy_offset[m], k));
      end
    end
    check_errors(32'h0000_F000, 32'h0000_F000, "word resets seen");
    clear_errors();
    check_errors(32'h0, 32'h00FF_FFFF, "cleared after the word resets");
    case_end();

    // A write to ERRORS clears only the bits written as one: bits 19:0 keep their value
    // through a write of zero and through a write that clears another bit
    case_begin("reset_word_errors_write_clears_only_ones");
    for (int k = 1; k < 4; k += 2) begin
      /*verilator unroll_disable*/
      wait_flits(20, 200);
      mark_link();
      word_reset_pulse(k, 8.0);
      wait_link(8, 4000, $sformatf("word reset of module %0d", k));
    end
    wait_cycles(5);
    ring_read(REG_ERRORS, data);
    if (data[15:12] !== 4'b1010)
      fail($sformatf("ERRORS is %08h after word resets of modules 1 and 3", data));
    ring_write(REG_ERRORS, 32'h0);
    check_errors(data & 32'h000F_FFFF, 32'h00FF_FFFF, "after a write of zero");
    ring_write(REG_ERRORS, 32'h0000_2000);
    check_errors(data & 32'h000F_DFFF, 32'h00FF_FFFF, "after a write of one to bit 13");
    clear_errors();
    check_errors(32'h0, 32'h00FF_FFFF, "after a write of all ones");
    case_end();

    // Word resets before a sweep are not reported by it
    case_begin("reset_word_before_sweep_not_reported", "R2-4");
    lanes = '0;
    lanes[0] = 1'b1;
    sweep_start(lanes, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    sweep_finish(30000, 4'h0, payload);
    check_lane_counts(3, 0, 5, "sweep after word resets");
    case_end();

    // Core reset alone in mid-traffic, a message and a ring read in the first cycle after it
    case_begin("reset_core_alone_mid_traffic", "L-3");
    ring_write(REG_SETTLE, 32'd33);
    ring_write(REG_FLIT_LEAD, 32'd40);
    exp_flit_lead = 40;
    ring_write(REG_THRESHOLD, 32'd5);
    ring_write(REG_HOME_CODE, 32'd9);
    wait_flits(20, 200);
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    core_reset_pulse(10.0 * core_period);
    refused_expected[OP_REPAIR_ACK]++;
    sb_send(message(OP_REPAIR_ACK, 56'h0007));
    ring_read(REG_SETTLE, data);
    if (data != 32'(SETTLE_RESET))
      fail($sformatf("SETTLE %0d after a core reset", data));
    home_code = HOME_CODE_RESET;
    exp_threshold = THRESHOLD_RESET;
    ring_expect(REG_FLIT_LEAD, 32'hFFFF, 32'(FLIT_LEAD_RESET), "FLIT_LEAD after a core reset");
    ring_expect(REG_THRESHOLD, 32'hFFFF_FFFF, 32'(THRESHOLD_RESET), "THRESHOLD after a core reset");
    ring_expect(REG_HOME_CODE, 32'h1F, 32'(HOME_CODE_RESET), "HOME_CODE after a core reset");
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after a core reset");
    wait_link(8, 4000, "core reset");
    check_maps("maps after a core reset");
    if (refused_expected[OP_REPAIR_ACK] != 0)
      fail("REPAIR_ACK after the core reset was not refused");
    case_end();

    // Ring reset alone at each cycle of a ring access
    case_begin("reset_ring_alone_in_access", "L-2");
    ring_read(REG_SETTLE, data);
    prev_settle = int'(data);
    for (int k = 0; k < 7; k++) begin
      /*verilator unroll_disable*/
      replies_prior = ring_replies;
      fork
        ring_access(KIND_WRITE, REG_SETTLE, 32'(100 + k), result, data);
        begin
          wait (ring_state == RING_WAIT);
          repeat (k) @(posedge ring_clk);
          #(0.7);
          ring_reset_pulse(4.0 * RING_PERIOD);
        end
      join
      wait_ring_cycles(6);
      ring_read(REG_SETTLE, data);
      if (int'(data) != prev_settle && int'(data) != 100 + k)
        fail($sformatf("SETTLE %0d after a ring reset in an access writing %0d over %0d", data, 100 + k, prev_settle));
      if (k == 0 && int'(data) != prev_settle)
        fail("a write presented as the ring reset began was executed");
      prev_settle = int'(data);
    end

    // A request presented during the reset is never executed
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    ring_abandon = 1'b1;
    wait_ring_cycles(2);
    ring_req_q.push_back(ring_frame(KIND_WRITE, NODE_ID, 0, REG_SETTLE, 32'd77));
    wait_ring_cycles(3);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    wait_ring_cycles(8);
    ring_expect(REG_SETTLE, 32'hFFFF, 32'(prev_settle), "write presented during a ring reset");

    // A write in the first cycle after a ring reset is executed exactly when it is answered
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    ring_open = 1'b0;
    ring_abandon = 1'b1;
    wait_ring_cycles(4);
    #(0.4);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    replies_prior = ring_replies;
    ring_req_q.push_back(ring_frame(KIND_WRITE, NODE_ID, 0, REG_SETTLE, 32'd55));
    wait_ring_cycles(60);
    ring_open = 1'b0;
    if (ring_replies != replies_prior)
      ring_expect(REG_SETTLE, 32'hFFFF, 32'd55, "answered write right after a ring reset");
    else
      ring_expect(REG_SETTLE, 32'hFFFF, 32'(prev_settle), "dropped write right after a ring reset");
    $display("  write in the first cycle after a ring reset was %s", ring_replies != replies_prior ? "taken" : "dropped");
    case_end();

    // Core reset of minimum length in each cycle of the ring handshake
    case_begin("reset_core_min_in_ring_handshake", "DR-5");
    mark_link();
    for (int k = 0; k < 24; k++) begin
      /*verilator unroll_disable*/
      replied_early = 1'b0;
      fork
        ring_access(KIND_WRITE, REG_SETTLE, 32'(200 + k), result, data);
        begin
          wait (ring_state == RING_WAIT);
          repeat (k) @(posedge core_clk);
          #(0.3);
          replied_early = ring_reply_seen;
          core_reset_pulse(4.0 * core_period);
        end
      join
      if (result != RESULT_DONE)
        fail($sformatf("ring write answered %0d across a core reset", result));
      ring_read(REG_SETTLE, data);
      if (int'(data) != SETTLE_RESET && int'(data) != 200 + k)
        fail($sformatf("SETTLE %0d after a core reset %0d cycles into a write of %0d", data, k, 200 + k));
      if (replied_early && int'(data) != SETTLE_RESET)
        fail("a write completed before the core reset survived it");
      if (verbose)
        $display("  reset %0d cycles into the write: reply before the reset %0d, SETTLE %0d", k, replied_early, data);
    end
    wait_link(8, 6000, "after the core resets");
    case_end();

    // Word resets of minimum length at every eighth of a core cycle
    case_begin("reset_word_min_pointer_phase", "DR-5");
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      @(posedge core_clk);
      #(0.125 * real'(i) + 0.01);
      word_reset_and_realign(i % 4, 4.0, $sformatf("word reset %0d", i));
    end
    case_end();

    // Every reset at its minimum length together
    case_begin("reset_all_min_together", "DR-5");
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    fork
      core_reset_pulse(4.0 * core_period);
      word_reset_pulse(0, 4.0);
      word_reset_pulse(1, 4.0);
      word_reset_pulse(2, 4.0);
      word_reset_pulse(3, 4.0);
      ring_reset_pulse(4.0 * RING_PERIOD);
    join
    wait_ring_cycles(3);
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after all resets");
    ring_expect(REG_SETTLE, 32'hFFFF, 32'(SETTLE_RESET), "SETTLE after all resets");
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after all resets");
    wait_link(8, 4000, "all resets");
    case_end();

    invalid_word_each_module();

    // Core reset of minimum length at an offset load ends the sweep
    case_begin("reset_core_min_in_sweep");
    prior = msg_count[OP_SWEEP_DONE];
    sweep_start({34{1'b1}}, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    wait_code(0, 0, 3, 6000, seen);
    #(2.3);
    mark_link();
    core_reset_pulse(4.0 * core_period);
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 30; c++) begin
          /*verilator unroll_disable*/
          counts.forget(k, l, c);
        end
      end
    end
    wait_link(8, 6000, "core reset in a sweep");
    ring_expect(REG_STATUS, 32'h8, 32'h0, "sweep ended by a core reset");
    if (msg_count[OP_SWEEP_DONE] != prior)
      fail("SWEEP_DONE after the sweep was ended by a core reset");
    sweep_start({34{1'b1}}, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    wait_code(0, 0, 2, 3000, seen);
    if (!seen)
      fail("no sweep after a core reset ended the previous one");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Losses and discarded drains in mid-traffic
  // ---------------------------------------------------------------------------------------------

  // One word without phy_valid in data mode, in each module in turn. lane_valid falls for that
  // word, so flit_valid must fall before the word reaches flit_data, and the link realigns with a
  // single ALIGN_REQ. The word carries filler data, which the scoreboard would find in a flit.
  task automatic invalid_word_each_module();
    int prior;
    int waited;
    longint word_cycle;

    case_begin("reset_invalid_word_in_data_mode");
    clear_errors();
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      wait_flits(20, 400);
      prior = msg_count[OP_ALIGN_REQ];
      mark_link();

      // Replace one word of module k's stream by an invalid one
      disturbed_until = $realtime + 200.0;
      @(negedge wclk[k]);
      phy_gap_period[k] = 1;
      phy_gaps_left[k] = 1;
      phy_resync[k] = 1'b1;
      @(posedge wclk[k]);
      word_cycle = core_cycle;
      @(negedge wclk[k]);
      phy_gap_period[k] = 0;

      // Check that the stream ends, then realigns at once
      waited = 0;
      while (flit_valid === 1'b1 && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (flit_valid === 1'b1)
        fail($sformatf("module %0d: flit_valid still high %0d cycles after an invalid word", k, waited));
      else
        $display("  module %0d: flit_valid low %0d cycles after the invalid word", k, core_cycle - word_cycle);
      expect_message(OP_ALIGN_REQ, prior, 2000, $sformatf("ALIGN_REQ after an invalid word in module %0d", k));
      wait_link(8, 4000, $sformatf("invalid word in module %0d", k));
      if (msg_count[OP_ALIGN_REQ] != prior + 1)
        fail($sformatf("module %0d: %0d ALIGN_REQ after an invalid word, expected 1", k, msg_count[OP_ALIGN_REQ] - prior));
    end
    check_errors(32'h0, 32'h00F0_00FF, "after the invalid words");
    case_end();
  endtask

  // Word resets of module 0 stepped across the drain of one offset after another, in a sweep that
  // accumulates. A drain that meets a word reset keeps the lanes already written, and the repeated
  // window drains only the rest, so every lane must hold its start value plus exactly one window
  // at every offset, whichever lane the reset stopped at.
  task automatic sweep_word_reset_in_drain();
    logic [55:0] payload;
    logic [33:0] lanes;
    bit seen;
    int resets;

    case_begin("sweep_word_reset_in_drain", "R2-4");
    lanes = '0;
    lanes[0] = 1'b1;
    lanes[1] = 1'b1;
    lanes[17] = 1'b1;
    lanes[33] = 1'b1;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      if (!lanes[l])
        continue;
      set_flat(0, l, 16);
      for (int c = 0; c < 30; c++) begin
        /*verilator unroll_disable*/
        write_count(0, l, c, 32'(1000 * l + c));
      end
    end
    ring_write(REG_SETTLE, 32'd16);
    mark_link();
    sweep_start(lanes, 4'b0001, 1'b0, 7, 1, 1'b0, 1'b0);

    // Step the reset 8 cycles later at each offset, from before the snapshot to after the drain
    resets = 0;
    for (int c = 1; c <= 24; c++) begin
      /*verilator unroll_disable*/
      wait_code(0, 0, c, 8000, seen);
      if (!seen) begin
        fail($sformatf("offset code %0d not loaded in module 0", c));
        break;
      end
      wait_cycles(120 + 8 * (c - 1));
      word_reset_pulse(0, 6.0);
      resets++;
    end
    sweep_finish(80000, 4'h0, payload);
    $display("  %0d word resets in the sweep", resets);
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      if (!lanes[l])
        continue;
      for (int c = 0; c < 30; c++) begin
        /*verilator unroll_disable*/
        if (!counts.is_known(0, l, c))
          fail($sformatf("bench: count[%0d][%0d] of module 0 unknown after the sweep", l, c));
        check_count(0, l, c, "drain met by a word reset");
      end
      set_eye(0, l, 8, 21);
    end
    wait_link(8, 6000, "after the word resets in the drains");
    check_errors(32'h0, 32'h0000_0F00, "no timeout after the word resets in the drains");
    case_end();
  endtask

  // SWEEP_DONE of a live sweep with the repair bit set must leave within the repair's analysis
  // time after HOME_CODE reaches the offset ports
  task automatic repair_analysis_time(input logic [3:0] modules);
    logic [55:0] payload;
    longint loaded;
    longint elapsed;
    int bound;
    int waited;
    int count;

    ring_write(REG_SETTLE, 32'd0);
    sweep_start({34{1'b1}}, modules, 1'b0, 7, 1, 1'b1, 1'b1);
    sweep_finish(60000, 4'h0, payload);

    // Take the first module's HOME_CODE load, waiting a little for one still in its crossing
    waited = 0;
    while (waited < 20) begin
      count = 0;
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        if (modules[k] && lane_code(k, 33) != home_code)
          count++;
      end
      if (count == 0)
        break;
      @(posedge core_clk);
      waited++;
    end
    loaded = -1;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (!modules[k])
        continue;
      count++;
      if (lane_code(k, 33) != home_code)
        fail($sformatf("module %0d lane 33 at code %0d after the sweep, not HOME_CODE", k, lane_code(k, 33)));
      else if (loaded < 0 || code_change_cycle[k] < loaded)
        loaded = code_change_cycle[k];
    end
    elapsed = msg_cycle[OP_SWEEP_DONE] - loaded;
    bound = REPAIR_READ_CYCLES * count + REPAIR_OVERHEAD_CYCLES;
    $display("  %0d modules: SWEEP_DONE %0d cycles after the HOME_CODE load, at most %0d allowed", count, elapsed,
             bound);
    if (loaded >= 0 && elapsed > bound)
      fail($sformatf("%0d modules: SWEEP_DONE %0d cycles after the HOME_CODE load, at most %0d allowed", count,
                     elapsed, bound));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: idle
  // ---------------------------------------------------------------------------------------------

  // IDLE_ENTER for flit N + extra in the hold at flit N of an acknowledged proposal for module k,
  // which is proposed after a sweep that finds lane bad. With conf_waits, the proposal is
  // acknowledged in time and sb_tx_ready is low from then on, so REPAIR_CONF waits and the partner
  // holds. Without it, the partner holds with no answer and acknowledges in the hold.
  task automatic idle_enter_in_hold(input int k, input int lane, input bit conf_waits, input int extra);
    logic [55:0] payload;
    logic [11:0] map;
    int props;
    int confs;
    int prior;
    int waited;
    int number;
    int last;
    int epoch;

    // Eyes of the module, one lane bad
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      set_eye(k, l, 8, 21);
    end
    set_eye(k, lane, 12, 17);
    map = map_code(lane, 33);
    repair_expect_map_valid[k] = 1;
    repair_expect_map[k] = map;
    p_answer[k] = conf_waits ? ANSWER_PROMPT : ANSWER_LATE;
    p_late_ack_words = 10;
    props = props_seen[k];
    confs = confs_seen;
    prior = msg_count[OP_IDLE_ACK];
    epoch = sb_epoch;
    fork
      begin
        sweep_start({34{1'b1}}, 4'(1 << k), 1'b0, 7, 1, 1'b1, 1'b1);
        sweep_finish(40000, 4'h0, payload);
      end
      begin
        // Wait for the proposal, and with conf_waits hold REPAIR_CONF back from the edge after it
        waited = 0;
        while (props_seen[k] == props && waited < 60000) begin
          @(negedge core_clk);
          waited++;
        end
        if (conf_waits)
          sb_tx_stop = 1'b1;
        number = p_prop_flit;

        // Send IDLE_ENTER once the top is in the hold and has taken the acknowledge
        waited = 0;
        while (!(p_prop_in_hold && p_acked && rx_taken_cycle[OP_REPAIR_ACK] > msg_cycle[OP_REPAIR_PROP] &&
                 sb_last_flit == number - 1 && core_cycle > flit_cycle[(number - 1) & 4095] + 10) &&
               waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 4000)
          fail($sformatf("no hold at flit %0d with the acknowledge taken", number));
        if (flit_valid === 1'b1)
          fail($sformatf("flit_valid high in the hold at flit %0d", number));
        p_idle_flit = number + extra;
        p_idle_pending = 1'b1;
        sb_send_wait(message(OP_IDLE_ENTER, 56'(16'(number + extra))));
        wait_cycles(60);
        sb_tx_stop = 1'b0;
        expect_message(OP_IDLE_ACK, prior, 4000, "IDLE_ACK after an idle entry in a hold");
      end
    join

    // Flits N to M-1 on the new map, then IDLE_ACK after REPAIR_CONF
    waited = 0;
    while (p_idle_pending && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (p_idle_pending)
      fail($sformatf("bench: the partner did not stop for idle at flit %0d", number + extra));
    last = number + extra - 1;
    $display("  hold at flit %0d, IDLE_ENTER for flit %0d, last flit %0d, IDLE_ACK %0d cycles after it", number,
             number + extra, sb_last_flit, msg_cycle[OP_IDLE_ACK] - flit_cycle[sb_last_flit & 4095]);
    if (sb_epoch != epoch || sb_last_flit != last || p_idle_last_flit != last)
      fail($sformatf("idle entry in the hold at flit %0d: last flit delivered %0d of epoch %0d, the partner's last %0d",
                     number, sb_last_flit, sb_epoch, p_idle_last_flit));
    if (confs_seen != confs + 1 || exp_map[k] != map)
      fail($sformatf("%0d confirmations of the proposal for flit %0d", confs_seen - confs, number));
    else if (msg_cycle[OP_REPAIR_CONF] > msg_cycle[OP_IDLE_ACK])
      fail("IDLE_ACK before REPAIR_CONF");
    if (p_applied_flit[k] != number || !p_applied_hold[k])
      fail($sformatf("module %0d switched at flit %0d, expected flit %0d after a hold", k, p_applied_flit[k], number));
    if (extra > 0 && msg_cycle[OP_IDLE_ACK] <= flit_cycle[last & 4095] + 1)
      fail($sformatf("IDLE_ACK before flit %0d reached flit_data", last));
    p_answer[k] = ANSWER_PROMPT;
    idle_exit_message();
    check_maps("maps after an idle entry in a hold");
  endtask

  task automatic run_idle();
    int epoch;
    longint flits;
    logic [55:0] payload;
    logic [33:0] lanes;
    logic [31:0] data;
    logic [31:0] history [4][4];
    int prior;
    int waited;

    bring_up_random();

    // Known contents in every SRAM before idle
    case_begin("idle_prepare_srams");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 7; l++) begin
        /*verilator unroll_disable*/
        set_phase_flag(k, l, l);
      end
      write_count(k, 3, 4, 32'h1000 + 32'(k));
      write_count(k, 33, 29, 32'h2000 + 32'(k));
    end
    ring_write(REG_HIST_CONTROL, 32'h0001_0000);
    wait_cycles(300);
    ring_write(REG_HIST_CONTROL, 32'h0002_0000);
    waited = 0;
    data = '0;
    while (data[0] == 1'b0 && waited < 50) begin
      ring_read(REG_HIST_STATUS, data);
      waited++;
    end
    if (data[0] == 1'b0)
      fail("history did not freeze on a manual trigger");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 4; e++) begin
        /*verilator unroll_disable*/
        ring_read(history_address(k, 0, 60 * e), history[k][e]);
      end
    end
    case_end();

    // Idle entry: one word clock stops before the gates close, the others after, each at its own time
    case_begin("idle_entry_staggered_clocks", "DR-5");
    idle_enter(6, 1'b1);
    stop_clocks(0, 3, 1, 2, 3.0, 8.0, 6.0, 1.0);
    check_link_state(LINK_IDLE, "link state in idle");
    case_end();

    case_begin("idle_ring_sram_access", "DR-6");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_count(k, 3, 4, "count read in idle");
      check_count(k, 33, 29, "count read in idle");
      write_count(k, 3, 4, 32'h0);
      write_count(k, 33, 29, 32'h0);
      check_count(k, 3, 4, "count cleared in idle");
      check_count(k, 33, 29, "count cleared in idle");
      for (int e = 0; e < 4; e++) begin
        /*verilator unroll_disable*/
        ring_expect(history_address(k, 0, 60 * e), 32'hFFFF_FFFF, history[k][e], "history read in idle");
      end
    end
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in idle");
    ring_write(REG_HIST_CONTROL, 32'h0001_0000);
    ring_expect(REG_HIST_STATUS, 32'h1, 32'h0, "history re-armed in idle");
    ring_write(REG_HIST_CONTROL, 32'h0002_0000);
    ring_expect(REG_HIST_STATUS, 32'h1, 32'h1, "history frozen by a manual trigger in idle");
    case_end();

    // Each gated unit opened in turn, back to back
    case_begin("idle_gate_reopen_each_unit", "DR-6, DR-8");
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      check_count(i % 4, 3, 4, "count between history reads");
      ring_expect(history_address((i + 1) % 4, 0, 60 * (i % 4)), 32'hFFFF_FFFF, history[(i + 1) % 4][i % 4],
                  "history between count reads");
    end
    check_link_state(LINK_IDLE, "still idle after the accesses");
    case_end();

    // Requests in idle are refused, and IDLE_EXIT right behind one of them is served
    case_begin("idle_sideband_refused_then_exit", "DR-5, DR-6");
    refused_expected[OP_REPAIR_ACK]++;
    refused_expected[OP_IDLE_ENTER]++;
    sb_send_wait(message(OP_REPAIR_ACK, 56'h5));
    sb_send_wait(message(OP_IDLE_ENTER, 56'h9));
    sb_send_wait(message(OP_REPAIR_NACK, 56'h6));
    wait_cycles(50);
    start_clocks(1, 3, 0, 2, 2.0, 7.0, 5.0, 9.0);
    refused_expected[OP_SWEEP_REQ]++;
    sb_send(sweep_request({34{1'b1}}, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0));
    idle_exit_message();
    if (refused_expected[OP_SWEEP_REQ] != 0 || refused_expected[OP_REPAIR_ACK] != 0 ||
        refused_expected[OP_IDLE_ENTER] != 0)
      fail("a request in idle was not refused");
    check_link_state(LINK_DATA, "data mode after idle exit");
    case_end();

    // Idle entry at an alignment frame ahead of the flit number, exit by register
    case_begin("idle_entry_at_am_exit_by_control");
    prior = msg_count[OP_IDLE_ACK];
    p_idle_flit = tx_flit + 5000;
    p_idle_pending = 1'b0;
    sb_send_wait(message(OP_IDLE_ENTER, 56'(16'(tx_flit + 5000))));
    p_idle_frames_now = 1'b1;
    expect_message(OP_IDLE_ACK, prior, 4000, "IDLE_ACK at an alignment frame");
    if (sb_last_flit != p_idle_last_flit)
      fail($sformatf("idle at AM: last flit %0d, partner's last %0d", sb_last_flit, p_idle_last_flit));
    stop_clocks(3, 2, 1, 0, 1.0, 1.0, 1.0, 1.0);
    wait_cycles(200);
    start_clocks(0, 1, 2, 3, 4.0, 3.0, 2.0, 1.0);
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    ring_write(REG_CONTROL, 32'h2);
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after a forced idle exit");
    wait_link(8, 4000, "forced idle exit");
    ring_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL bits clear themselves");
    check_errors(32'h0, 32'h0000_00FF, "elastic buffers across idle");
    case_end();

    // An alignment frame at a flit boundary before IDLE_ENTER arrives stops the stream for idle
    case_begin("idle_am_before_idle_enter");
    prior = msg_count[OP_IDLE_ACK];
    p_idle_frames_now = 1'b1;
    waited = 0;
    while (!(p_idle_frames_now == 1'b0 && sb_last_flit == p_idle_last_flit && flit_valid !== 1'b1) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(100);
    if (msg_count[OP_IDLE_ACK] != prior)
      fail("IDLE_ACK before IDLE_ENTER");
    sb_send_wait(message(OP_IDLE_ENTER, 56'(16'(tx_flit + 40))));
    expect_message(OP_IDLE_ACK, prior, 4000, "IDLE_ACK after IDLE_ENTER");
    if (sb_last_flit != p_idle_last_flit)
      fail($sformatf("stream stopped at flit %0d, the partner's last was %0d", sb_last_flit, p_idle_last_flit));
    start_clocks(2, 0, 3, 1, 1.0, 2.0, 3.0, 4.0);
    idle_exit_message();
    case_end();

    // IDLE_ENTER for flit 0 taken before the SDM that follows ALIGN_DONE reaches the top
    case_begin("idle_enter_flit_zero_after_sdm");
    prior = msg_count[OP_IDLE_ACK];
    epoch = tx_epoch;
    ring_write(REG_CONTROL, 32'h1);
    waited = 0;
    while (tx_epoch == epoch && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    p_idle_flit = 0;
    p_idle_pending = 1'b1;
    sb_send(message(OP_IDLE_ENTER, 56'h0));
    flits = sb_total;
    expect_message(OP_IDLE_ACK, prior, 4000, "IDLE_ACK for flit 0 of the new numbering");
    wait_cycles(50);
    if (sb_total != flits)
      fail($sformatf("%0d flits delivered after IDLE_ENTER for flit 0", sb_total - flits));
    idle_exit_message();
    case_end();

    // Sideband refusals: an unknown opcode, and at most two refusals waiting for sb_tx_ready
    case_begin("idle_refusals");
    refused_expected[8'h42]++;
    sb_send_wait(message(8'h42, 56'h1));
    wait_cycles(20);
    if (refused_expected[8'h42] != 0)
      fail("unknown opcode 42 not refused");
    sb_tx_stop = 1'b1;
    refused_expected[OP_REPAIR_ACK] += 3;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      sb_send_wait(message(OP_REPAIR_ACK, 56'(16'h700 + i)));
    end
    wait_cycles(20);
    sb_tx_stop = 1'b0;
    wait_cycles(40);
    if (refused_expected[OP_REPAIR_ACK] != 0)
      fail($sformatf("%0d refusals sent for four requests, expected the offered one and two behind it",
                     3 - refused_expected[OP_REPAIR_ACK]));
    case_end();

    // An acknowledged proposal is kept over an idle entry before its flit
    case_begin("idle_entry_with_acknowledged_proposal");
    for (int l = 0; l < 7; l++) begin
      /*verilator unroll_disable*/
      set_eye(2, l, 8, 21);
    end
    set_eye(2, 6, 12, 17);
    p_answer[2] = ANSWER_PROMPT;
    ring_write(REG_SETTLE, 32'd0);
    lanes = {34{1'b1}};
    repair_expect_map_valid[2] = 1;
    repair_expect_map[2] = map_code(6, 33);
    fork
      begin
        sweep_start(lanes, 4'b0100, 1'b0, 7, 1, 1'b1, 1'b1);
        sweep_finish(40000, 4'h0, payload);
      end
      begin
        waited = 0;
        while (props_seen[2] == 0 && waited < 60000) begin
          @(posedge core_clk);
          waited++;
        end
        prior = msg_count[OP_IDLE_ACK];
        p_idle_flit = tx_flit + 2;
        p_idle_pending = 1'b1;
        sb_send_wait(message(OP_IDLE_ENTER, 56'(16'(tx_flit + 2))));
        expect_message(OP_IDLE_ACK, prior, 6000, "IDLE_ACK with an acknowledged proposal");
      end
    join
    if (confs_seen != 1 || exp_map[2] != map_code(6, 33))
      fail($sformatf("%0d confirmations of the proposal kept over idle", confs_seen));
    stop_clocks(0, 1, 2, 3, 1.0, 1.0, 1.0, 1.0);
    wait_cycles(100);
    start_clocks(3, 1, 0, 2, 1.0, 2.0, 3.0, 4.0);
    idle_exit_message();
    check_maps("maps after idle with a confirmed proposal");
    case_end();

    // IDLE_ENTER in the hold of an acknowledged proposal: with REPAIR_CONF waiting, after an
    // acknowledge in the hold, and for flit N itself
    case_begin("idle_enter_in_hold_conf_waiting");
    idle_enter_in_hold(1, 9, 1'b1, 5);
    case_end();

    case_begin("idle_enter_in_hold_after_late_ack");
    idle_enter_in_hold(3, 20, 1'b0, 5);
    case_end();

    case_begin("idle_enter_in_hold_at_flit_n");
    idle_enter_in_hold(0, 14, 1'b1, 0);
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: ring
  // ---------------------------------------------------------------------------------------------

  // History entries of module K must step through the flagged phases of lanes 0 to 6
  function automatic int flag_phase(input logic [31:0] entry);
    int phase;
    phase = -1;
    for (int l = 0; l < 7; l++) begin
      /*verilator unroll_disable*/
      if (entry[l])
        phase = (phase == -1) ? l : -2;
    end
    return phase;
  endfunction

  // With wrap set, the banks wrote for 256 cycles before freezing, so the oldest entry follows the newest
  task automatic check_history_around(input int newest, input int first, input bit wrap, input string what);
    logic [31:0] entry;
    int phase;
    int previous;
    int step;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      previous = -1;
      for (int e = (first > newest - 6 ? first : newest - 6); e <= newest + (wrap ? 6 : 0); e++) begin
        /*verilator unroll_disable*/
        ring_read(history_address(k, 0, e), entry);
        phase = flag_phase(entry);
        if ((entry & ~32'h7F & ~((k == 0) ? 32'h400 : 32'h0)) != 0 || (k == 0 && !entry[10]))
          fail($sformatf("%s: module %0d entry %0d holds %08h, flags outside lanes 0 to 6 wrong", what, k, e & 255, entry));
        if (phase < 0) begin
          fail($sformatf("%s: module %0d entry %0d holds %08h, not one flagged phase", what, k, e & 255, entry));
          previous = -1;
          continue;
        end
        if (previous >= 0) begin
          step = (phase - previous + 7) % 7;
          if (e - 1 == newest && step != 4)
            fail($sformatf("%s: module %0d does not end at entry %0d (phase step %0d to the oldest entry)",
                           what, k, newest & 255, step));
          if (e - 1 != newest && step != 1)
            fail($sformatf("%s: module %0d entries %0d and %0d are not consecutive words", what, k, (e - 1) & 255, e & 255));
        end
        previous = phase;
      end
    end
  endtask

  task automatic wait_frozen(output logic [31:0] status);
    int waited;
    waited = 0;
    status = '0;
    while (status[0] == 1'b0 && waited < 60) begin
      ring_read(REG_HIST_STATUS, status);
      waited++;
    end
    if (status[0] == 1'b0)
      fail("history did not freeze");
  endtask

  task automatic run_ring();
    logic [55:0] payload;
    logic [33:0] lanes;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] again;
    int result;
    int trigger;
    int post;
    int distance;
    int prior;
    bit seen;
    logic [21:0] bad [10];

    bring_up_random();
    ring_noise = 1'b1;

    case_begin("ring_registers");
    ring_expect(REG_SETTLE, 32'hFFFF_FFFF, 32'(SETTLE_RESET), "SETTLE reset value");
    ring_expect(REG_THRESHOLD, 32'hFFFF_FFFF, 32'(THRESHOLD_RESET), "THRESHOLD reset value");
    ring_expect(REG_MIN_RUN, 32'hFFFF_FFFF, 32'(MIN_RUN_RESET), "MIN_RUN reset value");
    ring_expect(REG_FLIT_LEAD, 32'hFFFF_FFFF, 32'(FLIT_LEAD_RESET), "FLIT_LEAD reset value");
    ring_expect(REG_HOME_CODE, 32'hFFFF_FFFF, 32'(HOME_CODE_RESET), "HOME_CODE reset value");
    check_link_state(LINK_DATA, "data mode");
    check_maps("default maps");
    ring_write(REG_SETTLE, 32'hFFFF_FFFF);
    ring_expect(REG_SETTLE, 32'hFFFF_FFFF, 32'h0000_FFFF, "SETTLE width");
    ring_write(REG_MIN_RUN, 32'hFFFF_FFFF);
    ring_expect(REG_MIN_RUN, 32'hFFFF_FFFF, 32'h0000_001F, "MIN_RUN width");
    ring_write(REG_THRESHOLD, 32'hDEAD_BEEF);
    ring_expect(REG_THRESHOLD, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "THRESHOLD");
    ring_write(REG_SETTLE, 32'(SETTLE_RESET));
    ring_write(REG_MIN_RUN, 32'(MIN_RUN_RESET));
    ring_write(REG_THRESHOLD, 32'(THRESHOLD_RESET));
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ring_expect(REG_HIST_CONTROL, 32'hFFFF_FFFF, 32'h0, "HIST_CONTROL reset value");
    ring_write(REG_HOME_CODE, 32'd31);
    ring_expect(REG_HOME_CODE, 32'h1F, 32'd29, "HOME_CODE above 29");
    ring_write(REG_HOME_CODE, 32'(HOME_CODE_RESET));
    ring_write(REG_HIST_CONTROL, 32'h0000_0F2A);
    ring_expect(REG_HIST_CONTROL, 32'h0003_0FFF, 32'h0000_0F2A, "HIST_CONTROL fields");
    ring_write(REG_HIST_CONTROL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      ring_expect(REG_HIST_MASK + 22'(2 * k), 32'hFFFF_FFFF, 32'h0, "HIST_MASK reset value");
      ring_write(REG_HIST_MASK + 22'(2 * k), 32'hA5A5_0000 | 32'(k));
      ring_write(REG_HIST_MASK + 22'(2 * k + 1), 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      ring_expect(REG_HIST_MASK + 22'(2 * k), 32'hFFFF_FFFF, 32'hA5A5_0000 | 32'(k), "HIST_MASK lanes 0 to 31");
      ring_expect(REG_HIST_MASK + 22'(2 * k + 1), 32'h3, 32'h3, "HIST_MASK lanes 32 and 33");
      ring_write(REG_HIST_MASK + 22'(2 * k), 32'h0);
      ring_write(REG_HIST_MASK + 22'(2 * k + 1), 32'h0);
    end
    ring_read(REG_FLIT_COUNT, data);
    distance = int'(data[15:0] - 16'(sb_last_flit));
    if (distance > 32767)
      distance = distance - 65536;
    if (distance > 16 || distance < -16)
      fail($sformatf("FLIT_COUNT %0d far from the last flit delivered, %0d", data[15:0], sb_last_flit));
    case_end();

    case_begin("ring_bad_address");
    bad[0] = 22'h00000D;
    bad[1] = 22'h00000F;
    bad[2] = 22'h00001A;
    bad[3] = 22'h000100;
    bad[4] = 22'h0FFFFF;
    bad[5] = 22'h300000;
    bad[6] = 22'h3FFFFF;
    bad[7] = 22'h100C00;
    bad[8] = 22'h110000;
    bad[9] = 22'h200200;
    for (int i = 0; i < 10; i++) begin
      /*verilator unroll_disable*/
      ring_access(KIND_READ, bad[i], '0, result, data);
      if (result != RESULT_BAD)
        fail($sformatf("read of %06h answered %0d, not bad address", bad[i], result));
    end
    ring_access(KIND_WRITE, 22'h00000E, 32'h1, result, data);
    if (result != RESULT_BAD)
      fail($sformatf("write of 00000E answered %0d, not bad address", result));
    case_end();

    // Two requests back to back: the second is answered busy in its own slot and repeated
    case_begin("ring_busy_retry", "R2-6");
    wait (ring_state == RING_IDLE && ring_cmd_q.size() == 0);
    ring_noise = 1'b0;
    ring_reply_seen = 1'b0;
    ring_busy_seen = 1'b0;
    ring_req_q.push_back(ring_frame(KIND_READ, NODE_ID, 0, REG_ID, '0));
    ring_req_q.push_back(ring_frame(KIND_WRITE, NODE_ID, 0, REG_SETTLE, 32'd77));
    wait_ring_cycles(60);
    if (!ring_busy_seen)
      fail("the second of two back-to-back requests was not answered busy");
    if (!ring_reply_seen || ring_reply_frame[31:0] != ID_VALUE)
      fail("the first of two back-to-back requests was not answered");
    ring_noise = 1'b1;
    ring_expect(REG_SETTLE, 32'hFFFF, 32'(SETTLE_RESET), "request answered busy was not executed");
    ring_write(REG_SETTLE, 32'd77);
    ring_expect(REG_SETTLE, 32'hFFFF, 32'd77, "repeated request");
    ring_write(REG_SETTLE, 32'd16);
    case_end();

    // Adjacent slots of word 7 and ring clears meeting drains
    case_begin("count_adjacent_slots_and_clear_meets_drain", "DR-7");
    set_flat(0, 33, 20);
    write_count(0, 0, 29, 32'h100);
    write_count(0, 1, 0, 32'h200);
    for (int c = 5; c <= 25; c++) begin
      /*verilator unroll_disable*/
      write_count(0, 33, c, 32'h1000);
    end
    lanes = '0;
    lanes[0] = 1'b1;
    lanes[1] = 1'b1;
    lanes[33] = 1'b1;
    sweep_start(lanes, 4'b0001, 1'b0, 7, 1, 1'b0, 1'b0);
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          /*verilator unroll_disable*/
          write_count_in_sweep(0, 0, 29, 32'hA000 + 32'(i));
          wait_ring_cycles(4);
        end
      end
      begin
        for (int c = 5; c <= 25; c++) begin
          /*verilator unroll_disable*/
          wait_code_at_least(0, 33, c, 6000, seen);
          if (lane_code(0, 33) != c)
            continue;
          wait_cycles(100 + 5 * (c - 5));
          write_count_in_sweep(0, 33, c, 32'h0);
        end
        wait_code(0, 0, 29, 6000, seen);
        for (int i = 0; i < 10; i++) begin
          /*verilator unroll_disable*/
          write_count_in_sweep(0, 1, 0, 32'hB000 + 32'(i));
          wait_ring_cycles(4);
        end
      end
    join
    sweep_finish(30000, 4'h0, payload);
    apply_overrides();
    check_count(0, 0, 29, "word 7 slot 1");
    check_count(0, 1, 0, "word 7 slot 2");
    for (int c = 5; c <= 25; c++) begin
      /*verilator unroll_disable*/
      check_count(0, 33, c, "clear meeting a drain");
    end
    check_lane_counts(0, 0, 3, "lane 0 accumulated");
    case_end();

    // History: busy while armed, manual freeze of all four banks in the same cycle
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        set_flat(k, l, 0);
      end
      for (int l = 0; l < 7; l++) begin
        /*verilator unroll_disable*/
        set_phase_flag(k, l, l);
      end
    end
    set_flat(0, 10, 64);

    case_begin("history_busy_while_armed");
    ring_write(REG_HIST_CONTROL, 32'h0001_0064);
    wait_cycles(20);
    ring_access_once(KIND_READ, history_address(0, 0, 5), '0, result, data);
    if (result != RESULT_BUSY)
      fail($sformatf("history read while armed answered %0d, not busy", result));
    case_end();

    case_begin("history_manual_freeze_all_banks");
    post = 100;
    wait_cycles(400);
    ring_write(REG_HIST_CONTROL, 32'h0002_0000 | 32'(post));
    wait_frozen(status);
    trigger = int'(status[15:8]);
    if (status[19:16] != 4'h0)
      fail($sformatf("manual trigger reports modules %b", status[19:16]));
    ring_expect(REG_STATUS, 32'h20, 32'h20, "STATUS history frozen");
    check_history_around(trigger + post, trigger - 300, 1'b1, "manual freeze");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      ring_expect(history_address(k, 1, trigger + post), 32'hFFFF_FFFF, 32'h0, "history lanes 32 and 33");
    end
    case_end();

    case_begin("history_trigger_during_readout");
    ring_read(history_address(2, 0, trigger + 3), data);
    wait_cycles(300);
    ring_read(REG_HIST_STATUS, again);
    if (again != status)
      fail($sformatf("HIST_STATUS changed from %08h to %08h while frozen", status, again));
    ring_read(history_address(2, 0, trigger + 3), again);
    if (again != data)
      fail("a frozen history entry changed");
    case_end();

    case_begin("history_flag_trigger_and_rearm");
    post = 40;
    ring_write(REG_HIST_MASK, 32'h8);
    ring_write(REG_HIST_CONTROL, 32'h0001_0100 | 32'(post));
    wait_frozen(status);
    trigger = int'(status[15:8]);
    if (status[19:16] != 4'b0001)
      fail($sformatf("flag trigger reports modules %b", status[19:16]));
    ring_read(history_address(0, 0, trigger), data);
    if (!data[3])
      fail($sformatf("trigger entry %0d of module 0 holds %08h without the lane 3 flag", trigger, data));
    check_history_around(trigger + post, trigger, 1'b0, "flag trigger");
    case_end();

    case_begin("history_trigger_at_rearm");
    ring_write(REG_HIST_MASK, 32'h400);
    ring_write(REG_HIST_CONTROL, 32'h0001_0105);
    wait_frozen(status);
    trigger = int'(status[15:8]);
    ring_read(history_address(0, 0, trigger), data);
    if (!data[10])
      fail($sformatf("trigger entry %0d holds %08h without the lane 10 flag", trigger, data));
    check_history_around(trigger + 5, trigger, 1'b0, "trigger at re-arm");
    ring_write(REG_HIST_MASK, 32'h0);
    ring_write(REG_HIST_CONTROL, 32'h0001_0000);
    wait_cycles(20);
    ring_expect(REG_HIST_STATUS, 32'hF_0001, 32'h0, "re-arm unfreezes and clears the module bits");
    case_end();

    case_begin("ring_control_force_alignment");
    mark_link();
    prior = msg_count[OP_ALIGN_REQ];
    ring_write(REG_CONTROL, 32'h1);
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ after a forced alignment");
    wait_link(8, 4000, "forced alignment");
    ring_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL bits clear themselves");
    prior = msg_count[OP_ALIGN_REQ];
    mark_link();
    ring_write(REG_CONTROL, 32'h2);
    wait_cycles(500);
    if (msg_count[OP_ALIGN_REQ] != prior || sb_epoch != link_mark)
      fail("force idle exit acted in data mode");
    case_end();

    case_begin("ring_errors_write_one_to_clear");
    check_errors(32'h0, 32'h00FF_FFFF, "clean run");
    ring_write(REG_ERRORS, 32'hFFFF_FFFF);
    ring_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after clearing");
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: ebuf
  // ---------------------------------------------------------------------------------------------

  task automatic wait_ramps();
    int waited;
    waited = 0;
    while ((wclk_drift_cycles[0] > 0 || wclk_drift_cycles[1] > 0 || wclk_drift_cycles[2] > 0 ||
            wclk_drift_cycles[3] > 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Ramp one word clock until its elastic buffer reports the expected error
  task automatic ramp_until_error(input int k, input real total, input int bit_index, input string what);
    logic [31:0] data;
    real wander_start;
    real wander_now;
    bit found;
    wander_start = wclk_wander[k];
    wclk_ramp(k, total, longint'((total < 0.0 ? -total : total) / 0.004));
    found = 1'b0;
    while (!found && wclk_drift_cycles[k] > 0) begin
      ring_read(REG_ERRORS, data);
      wander_now = wclk_wander[k] - wander_start;
      if (wander_now < 0.0)
        wander_now = -wander_now;
      if (wander_now > 2.0)
        flit_tolerate = 1'b1;
      if (data[7:0] != 0) begin
        found = 1'b1;
        if (!data[bit_index])
          fail($sformatf("%s: ERRORS %08h at %0.3f ns of wander, expected bit %0d", what, data, wander_now, bit_index));
        if (wander_now <= 2.0)
          fail($sformatf("%s: elastic buffer error at only %0.3f ns of wander", what, wander_now));
        $display("  %s: error bit seen at %0.3f ns of wander", what, wander_now);
      end
    end
    wclk_drift_cycles[k] = 0;
    if (!found)
      fail($sformatf("%s: no elastic buffer error after %0.3f ns of wander", what, total));
  endtask

  task automatic run_ebuf();
    int epoch;
    int prior;

    bring_up_random();

    // Wander of up to 1.9 ns each way from the phase at the buffer's start
    case_begin("ebuf_wander_within_tolerance", "DR-3, R2-1");
    clear_errors();
    epoch = sb_epoch;
    measure_cycles = 0;
    measure_valid = 0;
    measure_on = 1'b1;
    wclk_ramp(2, 1.9, 950);
    wclk_ramp(0, -1.9, 950);
    wclk_ramp(1, 1.0, 500);
    wclk_ramp(3, -1.0, 500);
    wait_ramps();
    wclk_ramp(2, -3.8, 1900);
    wclk_ramp(0, 3.8, 1900);
    wclk_ramp(1, -2.0, 1000);
    wclk_ramp(3, 2.0, 1000);
    wait_ramps();
    wclk_ramp(2, 1.9, 950);
    wclk_ramp(0, -1.9, 950);
    wclk_ramp(1, 1.0, 500);
    wclk_ramp(3, -1.0, 500);
    wait_ramps();
    wait_cycles(100);
    measure_on = 1'b0;
    if (sb_epoch != epoch)
      fail("the link realigned during wander within tolerance");
    if (measure_valid != measure_cycles)
      fail($sformatf("flit_valid low in %0d of %0d cycles of wander within tolerance", measure_cycles - measure_valid, measure_cycles));
    check_errors(32'h0, 32'h0000_00FF, "wander within tolerance");
    case_end();

    // Restart every buffer at four phases of its word clock, then wander 1.95 ns each way from there
    case_begin("ebuf_restart_phases_wander_each_way", "DR-3");
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      mark_link();
      fork
        word_reset_pulse(0, 6.0);
        word_reset_pulse(1, 6.0);
        word_reset_pulse(2, 6.0);
        word_reset_pulse(3, 6.0);
        begin
          #(0.5);
          for (int k = 0; k < 4; k++) begin
            /*verilator unroll_disable*/
            wclk_jump_phase[k] = 0.03 + 0.25 * real'(i) + 0.0625 * real'(k);
            wclk_jump[k] = 1'b1;
            phy_resync[k] = 1'b1;
          end
        end
      join
      wait_link(8, 6000, $sformatf("restart at phase step %0d", i));
      clear_errors();
      epoch = sb_epoch;
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        wclk_ramp(k, ((i + k) % 2 == 0) ? 1.95 : -1.95, 200);
      end
      wait_ramps();
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        wclk_ramp(k, ((i + k) % 2 == 0) ? -3.9 : 3.9, 400);
      end
      wait_ramps();
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        wclk_ramp(k, ((i + k) % 2 == 0) ? 1.95 : -1.95, 200);
      end
      wait_ramps();
      wait_cycles(50);
      if (sb_epoch != epoch)
        fail($sformatf("phase step %0d: the link realigned during wander within tolerance", i));
      check_errors(32'h0, 32'h0000_00FF, $sformatf("wander within tolerance at phase step %0d", i));
    end
    case_end();

    // Past the tolerance each way: the status bit, then a restart and realignment by the top. The
    // PHY takes its data back to its nominal delay, since the wander has also moved this module's
    // data by more than the deskew window against the others.
    case_begin("ebuf_wander_past_tolerance_underflow", "DR-3");
    mark_link();
    ramp_until_error(1, 9.0, 5, "later word clock");
    phy_resync[1] = 1'b1;
    wait_link(8, 6000, "restart and realignment after underflow");
    flit_tolerate = 1'b0;
    clear_errors();
    wait_flits(100, 500);
    check_errors(32'h0, 32'h0000_00FF, "after the underflow recovery");
    case_end();

    case_begin("ebuf_wander_past_tolerance_overflow", "DR-3");
    mark_link();
    ramp_until_error(3, -9.0, 3, "earlier word clock");
    phy_resync[3] = 1'b1;
    wait_link(8, 6000, "restart and realignment after overflow");
    flit_tolerate = 1'b0;
    clear_errors();
    wait_flits(100, 500);
    check_errors(32'h0, 32'h0000_00FF, "after the overflow recovery");
    case_end();

    // A word clock that stops just after its buffer has restarted leaves the reader running over
    // entries from before the word reset. Each must read as stale or overwritten, never as a valid
    // word, which module 1's history trigger would catch as a flag: its lanes flag every word up to
    // just after the reset and none that the restarted buffer writes. The stop is stepped over the
    // first writes after the restart.
    // The partner holds back ALIGN_START, so that the link stays down and no realignment resets the
    // core side between the word reset and the stop.
    case_begin("ebuf_word_clock_stop_after_restart", "DR-3");
    stop_after_restart(1);
    case_end();

    // The same for module 0, whose entries go round the reader's four laps in the same way
    case_begin("ebuf_word_clock_stop_after_restart_module_0", "DR-3");
    stop_after_restart(0);
    case_end();

    // With test_mode high and scan_en low, every clock root takes scan_clk, so each scan pulse is
    // one cycle of every domain. The stream through the buffers and the deskew must move on by
    // exactly one word per pulse, at its rising edge, and not at all when test_mode changes while
    // every clock is low.
    case_begin("ebuf_test_mode_scan_pulses");
    test_mode_scan_pulses();
    case_end();
  endtask

  // Step the stop of module k's word clock over the first writes after a word reset, and watch its
  // history trigger for a stale entry read as a valid word
  task automatic stop_after_restart(input int k);
    logic [31:0] status;
    ring_write(REG_HIST_MASK + 22'(2 * k), 32'hFFFF_FFFF);
    ring_write(REG_HIST_MASK + 22'(2 * k + 1), 32'h3);
    mark_link();
    flit_tolerate = 1'b1;
    p_align_start_hold = 1'b1;
    word_reset_pulse(k, 6.0);
    wait_cycles(200);
    for (int delay = STOP_FIRST; delay <= STOP_LAST; delay++) begin
      /*verilator unroll_disable*/
      word_reset_pulse(k, 6.0);
      repeat (FLAG_EDGES) @(posedge wclk[k]);
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        set_flat(k, l, 0);
      end
      repeat (delay - FLAG_EDGES) @(posedge wclk[k]);
      wclk_stop(k);
      wait_cycles(40);
      ring_write(REG_HIST_CONTROL, 32'h0001_0000 | (32'h100 << k));
      wait_cycles(300);
      ring_read(REG_HIST_STATUS, status);
      if (status[0])
        fail($sformatf("module %0d: word clock stopped %0d cycles after a word reset: a stale entry read as a valid word, HIST_STATUS %08h",
                       k, delay, status));
      ring_write(REG_HIST_CONTROL, 32'h0);
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        set_eye(k, l, 8, 21);
      end
      wclk_start(k, 0.3);
      wait_cycles(40);
    end
    ring_write(REG_HIST_MASK + 22'(2 * k), 32'h0);
    ring_write(REG_HIST_MASK + 22'(2 * k + 1), 32'h0);
    p_align_start_hold = 1'b0;
    word_reset_pulse(k, 6.0);
    wait_link(8, 6000, "restart after the stopped word clock");
    flit_tolerate = 1'b0;
  endtask

  // Fill the pattern's windows from x^8 + x^6 + x^5 + x^4 + 1, bit 0 first on the wire
  function automatic void pattern_build();
    bit stream [262];
    for (int n = 0; n < 262; n++) begin
      /*verilator unroll_disable*/
      stream[n] = (n < 8) ? (n == 0) : stream[n-2] ^ stream[n-3] ^ stream[n-4] ^ stream[n-8];
    end
    for (int v = 0; v < 256; v++) begin
      /*verilator unroll_disable*/
      pattern_position[v] = -1;
    end
    for (int p = 0; p < 255; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        pattern_window[p][i] = stream[p + i];
      end
      if (pattern_position[pattern_window[p]] >= 0)
        fail($sformatf("bench: pattern window %02h repeats", pattern_window[p]));
      pattern_position[pattern_window[p]] = p;
    end
  endfunction

  // Each output lane of flit_data must have moved on by the given number of words since the last
  // look, which becomes the reference of the next; a negative number only takes the reference.
  // A move of d bits is 32 d words modulo 255, since 8 x 32 = 256.
  function automatic void pattern_check(input int words, input string when);
    int position;
    int moved;
    int wrong;
    int first;
    int first_moved;
    wrong = 0;
    for (int b = 0; b < 128; b++) begin
      /*verilator unroll_disable*/
      position = $isunknown(flit_data[8*b +: 8]) ? -1 : pattern_position[flit_data[8*b +: 8]];
      if (position < 0 || pattern_last[b] < 0)
        moved = -1;
      else
        moved = (32 * ((position - pattern_last[b] + 255) % 255)) % 255;
      if ((words >= 0 && moved != words) || position < 0) begin
        if (wrong == 0) begin
          first = b;
          first_moved = moved;
        end
        wrong++;
      end
      pattern_last[b] = position;
    end
    if (wrong > 0 && words < 0)
      fail($sformatf("%s: %0d of 128 output lanes carry no pattern word, the first module %0d lane %0d",
                     when, wrong, first / 32, first % 32));
    else if (wrong > 0)
      fail($sformatf("%s: %0d of 128 output lanes did not move by %0d words, module %0d lane %0d moved by %0d (-1: no pattern word)",
                     when, wrong, words, first / 32, first % 32, first_moved));
  endfunction

  task automatic test_mode_scan_pulses();
    int prior;

    // Keep the link down after a core reset and fill every pipeline with the pattern
    pattern_build();
    p_align_start_hold = 1'b1;
    prior = msg_count[OP_ALIGN_REQ];
    core_reset_pulse(8.0 * core_period);
    expect_message(OP_ALIGN_REQ, prior, 2000, "ALIGN_REQ before the test-mode pulses");
    phy_pattern = 1'b1;
    wait_cycles(100);
    clear_errors();

    // Follow the stream on core_clk
    @(negedge core_clk);
    pattern_check(-1, "pattern on flit_data");
    repeat (16) begin
      @(negedge core_clk);
      pattern_check(1, "core_clk cycle before test mode");
    end

    // Hold every functional clock low from this falling edge
    core_clk_held = 1'b1;
    ring_clk_held = 1'b1;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      wclk_stop(k);
    end
    #(2.0 * RING_PERIOD);
    if (core_clk !== 1'b0 || ring_clk !== 1'b0 || wclk !== 4'h0)
      fail("bench: a functional clock is still running");
    pattern_check(0, "functional clocks stopped");

    // Single scan pulses at 100 MHz
    test_mode = 1'b1;
    #(SCAN_PERIOD / 2.0);
    pattern_check(0, "test_mode raised");
    for (int p = 1; p <= SCAN_PULSES; p++) begin
      /*verilator unroll_disable*/
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      pattern_check(1, $sformatf("scan pulse %0d, rising edge", p));
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
      pattern_check(0, $sformatf("scan pulse %0d, falling edge", p));
    end
    test_mode = 1'b0;
    #(SCAN_PERIOD / 2.0);
    pattern_check(0, "test_mode lowered");

    // Restart the word clocks and core_clk together. Their first edges differ by less than 2 ns,
    // which the buffers take as phase wander.
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      wclk_start(k, rand_phase());
    end
    core_clk_held = 1'b0;
    ring_clk_held = 1'b0;
    repeat (32) begin
      @(negedge core_clk);
      pattern_check(1, "core_clk cycle after test mode");
    end
    check_errors(32'h0, 32'h0000_00FF, "after the test-mode pulses");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: skew
  // ---------------------------------------------------------------------------------------------

  task automatic apply_skews(input int s0, input int s1, input int s2, input int s3, input bit random_phases);
    fork
      word_reset_pulse(0, 6.0);
      word_reset_pulse(1, 6.0);
      word_reset_pulse(2, 6.0);
      word_reset_pulse(3, 6.0);
      begin
        #(0.5);
        skew_ui[0] = s0;
        skew_ui[1] = s1;
        skew_ui[2] = s2;
        skew_ui[3] = s3;
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          if (random_phases) begin
            wclk_jump_phase[k] = rand_phase();
            wclk_jump[k] = 1'b1;
          end
          phy_resync[k] = 1'b1;
        end
      end
    join
  endtask

  task automatic run_skew();
    logic [31:0] data;
    int offset;
    int skews [4];
    int prior;
    longint flits_before;

    bring_up(0.1, 0.35, 0.6, 0.85);

    // Module skew from 0 to DESKEW_WORDS ns in steps of 1 UI, new word clock phases at each step
    case_begin("skew_sweep_to_deskew_words", "DR-4, DR-10");
    for (int s = 0; s <= 8 * DESKEW_WORDS; s++) begin
      /*verilator unroll_disable*/
      skews[0] = 0;
      skews[1] = s;
      skews[2] = 8 * DESKEW_WORDS - s;
      skews[3] = (7 * s) % (8 * DESKEW_WORDS + 1);
      mark_link();
      apply_skews(skews[0], skews[1], skews[2], skews[3], 1'b1);
      wait_link(6, 4000, $sformatf("skew step %0d", s));
      ring_read(REG_DSK_OFFSETS, data);
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        offset = int'(data[8*k +: 6]);
        if (offset > DSK_MAX)
          fail($sformatf("skew step %0d: module %0d offset %0d beyond %0d", s, k, offset, DSK_MAX));
        if (((phy_bit[k] - longint'(offset)) & 7) != 0)
          fail($sformatf("skew step %0d: module %0d offset %0d does not meet its word boundary", s, k, offset));
      end
      $display("  step %0d: skews %0d %0d %0d %0d UI, offsets %08h", s, skews[0], skews[1], skews[2], skews[3], data);
    end
    case_end();

    // Skew past the window: the alignment fails, is counted and repeated
    case_begin("skew_beyond_window_fails", "DR-4");
    clear_errors();
    prior = msg_count[OP_ALIGN_REQ];
    apply_skews(0, 0, 0, 8 * DESKEW_WORDS + 24, 1'b0);
    flits_before = sb_total;
    wait_cycles(3000);
    if (msg_count[OP_ALIGN_REQ] < prior + 2)
      fail("alignment with too much skew was not repeated");
    if (sb_total != flits_before)
      fail("flits delivered with skew beyond the window");
    ring_read(REG_ERRORS, data);
    if (data[23:20] == 0)
      fail($sformatf("no alignment failure counted, ERRORS %08h", data));
    mark_link();
    apply_skews(0, 0, 0, 10, 1'b0);
    wait_link(6, 6000, "alignment after the skew was reduced");
    clear_errors();
    ring_expect(REG_ERRORS, 32'h00F0_0000, 32'h0, "alignment failure count cleared");
    case_end();

    // Module 0 ahead of the other three by 1 UI more at each step, until its offset takes bits
    // from the oldest word of the window (offsets above 8 (DESKEW_WORDS + 2) up to DSK_MAX). Every
    // lane's flits must arrive intact from there too.
    case_begin("skew_module_0_oldest_word", "DR-4, DR-10");
    offset = 0;
    for (int s = 8 * DESKEW_WORDS; s <= 8 * DESKEW_WORDS + 16 && offset <= 8 * (DESKEW_WORDS + 2); s++) begin
      /*verilator unroll_disable*/
      mark_link();
      apply_skews(0, s, s, s, 1'b0);
      wait_link(6, 4000, $sformatf("module 0 ahead by %0d UI", s));
      ring_read(REG_DSK_OFFSETS, data);
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        if (int'(data[8*k +: 6]) > DSK_MAX)
          fail($sformatf("module 0 ahead by %0d UI: module %0d offset %0d beyond %0d", s, k, data[8*k +: 6], DSK_MAX));
        if (((phy_bit[k] - longint'(data[8*k +: 6])) & 7) != 0)
          fail($sformatf("module 0 ahead by %0d UI: module %0d offset %0d does not meet its word boundary", s, k,
                         data[8*k +: 6]));
      end
      offset = int'(data[5:0]);
      $display("  module 0 ahead by %0d UI: offsets %08h", s, data);
    end
    if (offset <= 8 * (DESKEW_WORDS + 2))
      fail($sformatf("module 0's offset reached only %0d, not the oldest word of the window", offset));
    wait_flits(64, 400);
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: phase
  // ---------------------------------------------------------------------------------------------

  // Sweep of module k alone with its word clock stopped: the first offset acknowledge times out, and
  // the command (code 0 in one lane) stays outstanding
  task automatic ack_timeout_sweep(input int k, input int lane);
    logic [55:0] payload;
    logic [33:0] lanes;
    lanes = '0;
    lanes[lane] = 1'b1;
    if (lane_code(k, lane) == 0)
      fail($sformatf("bench: module %0d lane %0d is at code 0, so the outstanding load would not show", k, lane));
    sweep_start(lanes, 4'(1 << k), 1'b0, 7, 1, 1'b1, 1'b0);
    sweep_timeout_offset[k] = 0;
    sweep_finish(20000, 4'(1 << k), payload);
    ofs_pending[k] = 1'b1;
    ofs_pending_code[k] = 0;
    ofs_pending_mask[k] = lanes;
  endtask

  // A later sweep of module k and the modules in others, requested while k's acknowledge is
  // outstanding. Module k's word clock starts restart_delay cycles after the request is taken. Module k
  // must take no code, count its timeout at once and keep its counts, and its first load once its clock
  // runs must be the command that timed out. The first code change of module j, one of the others, times
  // the sweep's first load. With stop_other set, j's word clock stops in its first window, which ends
  // the sweep early.
  task automatic outstanding_ack_sweep(input int k, input logic [3:0] others, input int j, input logic [33:0] lanes,
                                       input int restart_delay, input bit stop_other, input string what,
                                       output int first_load_delay);
    logic [55:0] payload;
    logic [31:0] errors;
    logic [3:0] timeouts;
    logic [169:0] k_codes;
    longint taken;
    int waited;
    bit visible;
    first_load_delay = -1;

    // Codes that module k must show after the sweep: the outstanding command's, else its own
    visible = 1'b0;
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      k_codes[5*l +: 5] = (ofs_pending[k] && ofs_pending_mask[k][l]) ? 5'(ofs_pending_code[k]) : 5'(lane_code(k, l));
      if (lanes[l] && lane_code(j, l) != 0)
        visible = 1'b1;
    end
    if (!visible)
      fail($sformatf("bench: module %0d is at code 0 in every lane of the sweep, so its first load would not show", j));

    // Counts of module k that the sweep must leave as they are
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      if (!lanes[l])
        continue;
      for (int c = 0; c < 30; c += 14) begin
        /*verilator unroll_disable*/
        write_count(k, l, c, 32'h0010_0000 + 32'(30 * l + c));
      end
    end
    clear_errors();

    sweep_start(lanes, 4'(1 << k) | others, 1'b0, 7, 1, 1'b1, 1'b0);
    taken = core_cycle;
    sweep_skipped[k] = 1'b1;
    code_change_cycle[j] = -1;
    fork
      begin
        wait_cycles(restart_delay);
        wclk_start(k, 0.35);
      end
    join_none

    // The timeout is counted at the first load, with no wait for the acknowledge limit
    errors = '0;
    while (!errors[8 + k] && core_cycle - taken < 2 * ACK_LIMIT)
      ring_read(REG_ERRORS, errors);
    if (!errors[8 + k])
      fail($sformatf("%s: no timeout of module %0d within %0d cycles of the sweep request", what, k, 2 * ACK_LIMIT));
    else if (core_cycle - taken > 300)
      fail($sformatf("%s: timeout of module %0d seen %0d cycles after the sweep request, not at its first load",
                     what, k, core_cycle - taken));

    // Module k loads the command that timed out once its clock runs, and module j takes the first code
    waited = 0;
    while ((ofs_pending[k] || code_change_cycle[j] < 0) && waited < restart_delay + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ofs_pending[k])
      fail($sformatf("%s: module %0d did not load the command that timed out once its word clock ran", what, k));
    if (code_change_cycle[j] < 0)
      fail($sformatf("%s: module %0d did not load the sweep's first code", what, j));
    first_load_delay = int'(code_change_cycle[j] - taken);
    $display("  %s: module %0d started %0d cycles after the request and loaded the old command after %0d, module %0d loaded code 0 after %0d",
             what, k, restart_delay, ofs_loaded_cycle[k] - taken, j, first_load_delay);

    if (stop_other) begin
      wait_cycles(60);
      wclk_stop(j);
      for (int l = 0; l < 34; l++) begin
        /*verilator unroll_disable*/
        if (lanes[l])
          sweep_timeout_offset[j] = lane_code(j, l);
      end
    end
    timeouts = 4'(1 << k);
    if (stop_other)
      timeouts[j] = 1'b1;
    sweep_finish(40000, timeouts, payload);

    // Module k kept its codes and counts, and the others took the sweep
    for (int l = 0; l < 34; l++) begin
      /*verilator unroll_disable*/
      if (lane_code(k, l) != int'(k_codes[5*l +: 5]))
        fail($sformatf("%s: module %0d lane %0d at code %0d after the sweep that gave it none, expected %0d", what, k, l,
                       lane_code(k, l), k_codes[5*l +: 5]));
      if (!lanes[l])
        continue;
      for (int c = 0; c < 30; c += 14) begin
        /*verilator unroll_disable*/
        check_count(k, l, c, {what, ", module without a code"});
      end
      for (int m = 0; m < 4; m++) begin
        /*verilator unroll_disable*/
        if (!others[m] || (stop_other && m == j))
          continue;
        check_lane_counts(m, l, 7, {what, ", module in the sweep"});
        if (lane_code(m, l) != home_code)
          fail($sformatf("%s: module %0d lane %0d at code %0d after the sweep, not HOME_CODE", what, m, l, lane_code(m, l)));
      end
    end
    check_errors({20'h0, timeouts, 8'h0}, 32'h0000_0F00, what);
    if (stop_other)
      wclk_start(j, 0.85);
  endtask

  task automatic run_phase();
    logic [55:0] payload;
    logic [33:0] lanes;
    real start;
    real duration;
    real step;
    real moved;
    bit seen;
    longint asked;
    logic [31:0] errors;
    int first_load;

    bring_up(0.05, 0.3, 0.55, 0.8);
    ring_write(REG_SETTLE, 32'd0);

    // Every word clock's phase moves through a full core period over 120 count resets
    case_begin("phase_sweep_count_reset", "DR-1");
    lanes = '0;
    lanes[3] = 1'b1;
    lanes[30] = 1'b1;
    start = $realtime;
    sweep_start(lanes, 4'hF, 1'b0, 7, 4, 1'b1, 1'b0);
    wclk_ramp(0, 1.2, 27000);
    wclk_ramp(1, -1.2, 27000);
    wclk_ramp(2, 1.2, 27000);
    wclk_ramp(3, -1.2, 27000);
    sweep_finish(60000, 4'h0, payload);
    duration = $realtime - start;
    step = 1000.0 * 1.2 / 27000.0 * duration / 120.0;
    moved = 1.2 * (duration < 27000.0 ? duration : 27000.0) / 27000.0;
    $display("  phase moved %0.3f ns in %0.0f ns, %0.2f ps per count reset", moved, duration, step);
    if (moved < 1.0)
      fail("the sweep ended before every phase of core_clk was reached");
    if (step > 10.0)
      fail($sformatf("phase step %0.2f ps per count reset is coarser than 10 ps", step));
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_lane_counts(k, 3, 1, "count reset over a phase sweep");
      check_lane_counts(k, 30, 3, "count reset over a phase sweep");
    end
    check_errors(32'h0, 32'h0000_FFFF, "phase sweep");
    case_end();

    // A stopped word clock times out and is skipped
    case_begin("phase_stopped_word_clock_times_out", "DR-1");
    wait_ramps();
    lanes = '0;
    lanes[3] = 1'b1;
    sweep_start(lanes, 4'hF, 1'b0, 7, 1, 1'b1, 1'b0);
    wait_code(3, 3, 0, 4000, seen);
    if (!seen)
      fail("module 3 never loaded code 0");
    wclk_stop(3);
    flit_tolerate = 1'b1;
    sweep_timeout_offset[3] = 0;
    sweep_finish(60000, 4'b1000, payload);
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_lane_counts(k, 3, 2, "with module 3 stopped");
    end
    check_lane_counts(3, 3, 1, "skipped module");
    check_errors(32'h0000_0800, 32'h0000_0F00, "snapshot timeout");
    mark_link();
    wclk_start(3, 0.4);
    word_reset_pulse(3, 8.0);
    wait_link(8, 8000, "restart of the stopped word clock");
    flit_tolerate = 1'b0;
    case_end();

    // An offset command to a stopped word clock is never acknowledged. The module must time out
    // 1,024 cycles after the load, long before a window of 2^12 words could have timed out, and
    // 200 cycles are allowed for the request and the ring read. The partner holds back ALIGN_START,
    // so the top stays in reset or waits for it and takes the request.
    case_begin("phase_stopped_word_clock_ack_timeout", "DR-1");
    p_align_start_hold = 1'b1;
    wclk_stop(2);
    flit_tolerate = 1'b1;
    clear_errors();
    wait_cycles(300);
    lanes = '0;
    lanes[3] = 1'b1;
    sweep_start(lanes, 4'b0100, 1'b0, 12, 1, 1'b1, 1'b0);
    asked = core_cycle;
    errors = '0;
    while (!errors[10] && core_cycle - asked < 4 * ACK_LIMIT)
      ring_read(REG_ERRORS, errors);
    $display("  timeout of module 2 seen %0d cycles after the sweep request", core_cycle - asked);
    if (!errors[10])
      fail($sformatf("no timeout of module 2 within %0d cycles of the sweep request", 4 * ACK_LIMIT));
    else if (core_cycle - asked > ACK_LIMIT + 200)
      fail($sformatf("timeout of module 2 seen %0d cycles after the sweep request, the acknowledge limit is %0d",
                     core_cycle - asked, ACK_LIMIT));
    sweep_timeout_offset[2] = 0;
    sweep_finish(20000, 4'b0100, payload);
    check_lane_counts(2, 3, 1, "module without an acknowledge");
    p_align_start_hold = 1'b0;
    mark_link();
    wclk_start(2, 0.7);
    word_reset_pulse(2, 8.0);
    wait_link(8, 8000, "restart after the acknowledge timeout");
    flit_tolerate = 1'b0;
    case_end();

    // An acknowledge that timed out stays outstanding while the word clock is stopped. A later sweep
    // gives that module no code, and the module loads the old command once its clock runs. The clock
    // starts after, during and before the later sweep's first load, with no word reset, and the sweep
    // that follows takes the module again. The partner holds back ALIGN_START throughout, so that the
    // top takes the requests.
    case_begin("phase_outstanding_ack_restart_after_first_load");
    p_align_start_hold = 1'b1;
    flit_tolerate = 1'b1;
    wclk_stop(1);
    wait_cycles(300);
    ack_timeout_sweep(1, 3);
    lanes = '0;
    lanes[30] = 1'b1;
    outstanding_ack_sweep(1, 4'b0001, 0, lanes, 200, 1'b1, "clock started after the first load", first_load);
    case_end();

    case_begin("phase_outstanding_ack_restart_during_first_load_next_sweep_normal");
    wclk_stop(0);
    wait_cycles(300);
    ack_timeout_sweep(0, 3);
    lanes[3] = 1'b1;
    outstanding_ack_sweep(0, 4'b0110, 1, lanes, (first_load > 2) ? first_load - 2 : 0, 1'b0,
                          "clock started during the first load", first_load);
    case_end();

    case_begin("phase_outstanding_ack_restart_before_first_load");
    wclk_stop(1);
    wait_cycles(300);
    ack_timeout_sweep(1, 3);
    lanes[3] = 1'b0;
    outstanding_ack_sweep(1, 4'b0100, 2, lanes, 0, 1'b1, "clock started before the first load", first_load);

    // Each buffer whose word clock stopped restarts with a word reset, and the link realigns
    p_align_start_hold = 1'b0;
    mark_link();
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      word_reset_pulse(k, 6.0);
    end
    wait_link(8, 8000, "word clocks running again");
    flit_tolerate = 1'b0;
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: wclk_stop
  // ---------------------------------------------------------------------------------------------

  // Steps at which a word clock stops
  localparam int STOP_IN_SEARCH = 0;
  localparam int STOP_IN_CHECK = 1;
  localparam int STOP_IN_SDM_WAIT = 2;
  localparam int STOP_IN_DATA = 3;

  // Cycles from ALIGN_START to a stop in the search and in the check. The first marker after
  // ALIGN_START reaches the search about 25 cycles later, and the check then waits for two frame
  // boundaries.
  localparam int SEARCH_STOP_DELAY = 8;
  localparam int CHECK_STOP_DELAY = 100;

  // Recovery bounds in core cycles. Without a word reset the attempt in progress can still fail
  // before the next one reaches data mode, and with one the next attempt must. An attempt is 256
  // cycles of search, 3 for the offsets and 272 of check, plus this partner's answers to
  // ALIGN_REQ and ALIGN_DONE, and the loss reset and the buffers' restart take up to 64 cycles.
  localparam int ATTEMPT_CYCLES = 256 + 3 + 272;
  localparam int RESTART_CYCLES = 64;
  localparam int PARTNER_CYCLES = 2 * FRAME_WORDS + 64;
  localparam int RECOVERY_BOUND = 2 * (ATTEMPT_CYCLES + PARTNER_CYCLES) + RESTART_CYCLES;
  localparam int RESET_RECOVERY_BOUND = ATTEMPT_CYCLES + PARTNER_CYCLES + RESTART_CYCLES;

  // ALIGN_START messages taken by the block
  int align_starts_taken;

  always @(posedge core_clk)
    if (sb_rx_valid && sb_rx_ready === 1'b1 && sb_rx_data[63:56] == OP_ALIGN_START)
      align_starts_taken++;

  task automatic run_word_clock_stop();
    bring_up(0.15, 0.4, 0.65, 0.9);

    case_begin("word_clock_stop_in_search", "C-3");
    word_clock_stop_at(STOP_IN_SEARCH, 1, 300, 0.35, 1'b0);
    case_end();

    case_begin("word_clock_stop_in_check", "C-3");
    word_clock_stop_at(STOP_IN_CHECK, 2, 250, 0.8, 1'b0);
    case_end();

    case_begin("word_clock_stop_waiting_for_sdm", "C-3");
    word_clock_stop_at(STOP_IN_SDM_WAIT, 3, 333, 0.1, 1'b0);
    case_end();

    case_begin("word_clock_stop_waiting_for_sdm_module_0", "C-3");
    word_clock_stop_at(STOP_IN_SDM_WAIT, 0, 270, 0.6, 1'b0);
    case_end();

    case_begin("word_clock_stop_in_data_mode", "C-3");
    word_clock_stop_at(STOP_IN_DATA, 0, 410, 0.55, 1'b0);
    case_end();

    // The same stop in the check, followed by a word reset once the clock runs
    case_begin("word_clock_stop_in_check_word_reset", "C-3");
    word_clock_stop_at(STOP_IN_CHECK, 2, 250, 0.8, 1'b1);
    case_end();
  endtask

  // Stop module k's word clock at one step of an alignment, or in data mode, for a number of its
  // cycles, and run it again at a new phase, with or without a word reset. No ALIGN_REQ may leave
  // while the clock is stopped. The link must be back in data mode within the bound, after at most
  // two ALIGN_REQ (one after a word reset), and stay there with every flit in order and no elastic
  // buffer error.
  task automatic word_clock_stop_at(input int step, input int k, input int cycles, input real phase,
                                    input bit word_reset);
    int starts;
    int dones;
    int requests;
    int bound;
    longint restarted;
    longint waited;
    logic [31:0] errors;
    bit back;

    // Start from a clean stream, and force an alignment for the three alignment steps
    clear_errors();
    wait_flits(16, 400);
    starts = align_starts_taken;
    dones = msg_count[OP_ALIGN_DONE];
    if (step != STOP_IN_DATA) begin
      ring_write(REG_CONTROL, 32'h1);
      waited = 0;
      while (align_starts_taken == starts && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (align_starts_taken == starts)
        fail("bench: no ALIGN_START taken after a forced alignment");
      if (step == STOP_IN_SEARCH)
        wait_cycles(SEARCH_STOP_DELAY);
      if (step == STOP_IN_CHECK)
        wait_cycles(CHECK_STOP_DELAY);
      if (step == STOP_IN_SDM_WAIT)
        expect_message(OP_ALIGN_DONE, dones, 1000, "ALIGN_DONE of the forced alignment");
      else if (msg_count[OP_ALIGN_DONE] != dones)
        fail("bench: ALIGN_DONE left before the stop, so the stop missed its step");
    end

    // Stop the word clock, then run it again
    mark_link();
    disturbed_until = $realtime + real'(cycles) + 100.0;
    $display("  module %0d word clock stopped at %0.1f ns for %0d cycles", k, $realtime, cycles);
    requests = msg_count[OP_ALIGN_REQ];
    wclk_stop(k);
    wait_cycles(cycles);

    // The attempt in progress has failed by now, and the top must wait for this partition's
    // sts_running, which its buffer cannot show before the clock runs
    if (msg_count[OP_ALIGN_REQ] != requests)
      fail($sformatf("module %0d: %0d ALIGN_REQ sent while its word clock was stopped, before its buffer could restart",
                     k, msg_count[OP_ALIGN_REQ] - requests));
    requests = msg_count[OP_ALIGN_REQ];
    wclk_start(k, phase);
    if (word_reset)
      word_reset_pulse(k, 8.0);
    restarted = core_cycle;
    bound = word_reset ? RESET_RECOVERY_BOUND : RECOVERY_BOUND;
    if (word_reset)
      $display("  module %0d word clock running again at %0.1f ns, word reset ended", k, $realtime);
    else
      $display("  module %0d word clock running again at %0.1f ns, no word reset", k, $realtime);

    // Wait for the first flit of a new alignment
    back = 1'b0;
    while (!back && core_cycle - restarted < bound) begin
      @(posedge core_clk);
      back = sb_epoch == tx_epoch && sb_epoch > link_mark && sb_in_epoch >= 1;
    end
    if (!back) begin
      ring_read(REG_ERRORS, errors);
      fail($sformatf("module %0d: link not back in data mode %0d cycles after its word clock ran again (bound %0d): %0d ALIGN_REQ since, ERRORS %08h (overflow %h, underflow %h, %0d alignment failures)",
                     k, core_cycle - restarted, bound, msg_count[OP_ALIGN_REQ] - requests, errors,
                     errors[3:0], errors[7:4], errors[23:20]));

      // Restart the buffer with a word reset, so that the next case starts in data mode
      mark_link();
      word_reset_pulse(k, 8.0);
      wait_link(8, 6000, "word reset after the stopped word clock");
      return;
    end
    $display("  back in data mode %0d cycles after the word clock ran again, %0d ALIGN_REQ since (bound %0d)",
             core_cycle - restarted, msg_count[OP_ALIGN_REQ] - requests, bound);
    if (msg_count[OP_ALIGN_REQ] - requests > (word_reset ? 1 : 2))
      fail($sformatf("module %0d: %0d ALIGN_REQ before data mode, at most %0d allowed", k,
                     msg_count[OP_ALIGN_REQ] - requests, word_reset ? 1 : 2));

    // Check the stream after the recovery
    clear_errors();
    wait_flits(64, 400);
    if (sb_epoch != tx_epoch)
      fail($sformatf("module %0d: the link realigned again after the recovery", k));
    check_errors(32'h0, 32'h00F0_00FF, "after the recovery");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: align_fail
  // ---------------------------------------------------------------------------------------------

  // Bench model of the top's timing in core cycles, for events that must meet an alignment
  // failure in its cycle. A search that never sees the marker in one module fails
  // FAIL_AFTER_START cycles after sb_rx takes ALIGN_START. A CONTROL write acts in the link
  // FORCE_AFTER_LAUNCH cycles after the ring edge that puts it on ring_in, and IDLE_ENTER and
  // SWEEP_REQ act MESSAGE_TO_LINK cycles after sb_rx takes them. The bench does not reach inside
  // the design, so these were measured once on the RTL with a probe outside the project. Each
  // event is also run one cycle before and one cycle after the failure, and the outcomes of those
  // two at the ports show that the model still holds.
  localparam int FAIL_AFTER_START = 260;
  localparam int FORCE_AFTER_LAUNCH = 10;
  localparam int MESSAGE_TO_LINK = 4;

  // An ALIGN_REQ or IDLE_ACK that follows a failure without the loss reset comes within this many
  // cycles of the failure, and one after the reset later
  localparam int NO_RESET_CYCLES = 16;

  // Stop lengths of the stale buffers, away from multiples of 32 cycles
  localparam int STALE_STOP = 300;

  // Sideband and ring events at the ports, stamped between edges with the cycle that takes them
  longint start_taken_cycle;
  longint request_cycle;
  longint idle_ack_cycle;
  longint control_launch_cycle;
  bit request_seen;

  always @(negedge core_clk) begin
    if (sb_rx_valid === 1'b1 && sb_rx_ready === 1'b1 && sb_rx_data[63:56] == OP_ALIGN_START)
      start_taken_cycle = core_cycle;
    if (sb_tx_valid === 1'b1 && sb_tx_ready === 1'b1 && sb_tx_data[63:56] == OP_ALIGN_REQ)
      request_cycle = core_cycle;
    if (sb_tx_valid === 1'b1 && sb_tx_ready === 1'b1 && sb_tx_data[63:56] == OP_IDLE_ACK)
      idle_ack_cycle = core_cycle;
  end

  // The ring edge that drove a CONTROL write onto ring_in was one ring cycle ago
  always @(posedge ring_clk)
    if (ring_in_valid && ring_in_data[63:62] == 2'(KIND_WRITE) && ring_in_data[53:32] == REG_CONTROL)
      control_launch_cycle = core_cycle - 5;

  task automatic wait_negedge_at(input longint cycle);
    if (core_cycle > cycle)
      fail($sformatf("bench: cycle %0d already passed at %0d", cycle, core_cycle));
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Answer the pending ALIGN_REQ in a chosen cycle: ALIGN_START is taken in cycle taken
  task automatic align_start_at(input longint taken);
    wait_negedge_at(taken - 1);
    p_align_start_pending = 1'b0;
    p_align_start_hold = 1'b0;
    sb_rx_q.push_back(message(OP_ALIGN_START, '0));
    wait_negedge_at(taken + 1);
    if (start_taken_cycle != taken)
      fail($sformatf("bench: ALIGN_START taken in cycle %0d, meant %0d", start_taken_cycle, taken));
  endtask

  // Force an alignment from data mode and hold back its ALIGN_START
  task automatic force_and_hold(input string what);
    int requests;
    p_align_start_hold = 1'b1;
    requests = msg_count[OP_ALIGN_REQ];
    ring_write(REG_CONTROL, 32'h1);
    expect_message(OP_ALIGN_REQ, requests, 200, {"ALIGN_REQ of the forced alignment ", what});
    wait_cycles(2 * FRAME_WORDS);
  endtask

  // Stop module k's word clock while the top waits for ALIGN_START and run it again, which leaves
  // its buffer out of step: from then on the reader finds every entry stale or overwritten
  task automatic stale_buffer(input int k, input real phase, output longint restarted);
    int requests;
    requests = msg_count[OP_ALIGN_REQ];
    wclk_stop(k);
    wait_cycles(STALE_STOP);
    if (msg_count[OP_ALIGN_REQ] != requests)
      fail($sformatf("module %0d: ALIGN_REQ sent while its word clock was stopped and no alignment was forced", k));
    wclk_start(k, phase);
    restarted = core_cycle;
  endtask

  // Wait for flit 0 of a new alignment within bound cycles of the cycle from, after at most
  // max_requests ALIGN_REQ since the count requests. ERRORS must then show exactly failures
  // alignment failures and the word resets seen, and 64 flits must follow in the same alignment
  // with ERRORS [7:0] and [23:20] clear. A miss restarts module k's buffer with a word reset.
  task automatic expect_recovery(input longint from, input int bound, input int requests, input int max_requests,
                                 input int failures, input logic [3:0] word_resets, input int k, input string what);
    bit back;
    logic [31:0] errors;
    back = 1'b0;
    while (!back && core_cycle - from < bound) begin
      @(posedge core_clk);
      back = sb_epoch == tx_epoch && sb_epoch > link_mark && sb_in_epoch >= 1;
    end
    if (!back) begin
      ring_read(REG_ERRORS, errors);
      fail($sformatf("%s: link not back in data mode %0d cycles after %s (bound %0d): %0d ALIGN_REQ since, ERRORS %08h",
                     case_label, core_cycle - from, what, bound, msg_count[OP_ALIGN_REQ] - requests, errors));
      mark_link();
      word_reset_pulse(k, 8.0);
      wait_link(8, 6000, "word reset after a missed recovery");
      return;
    end
    $display("  back in data mode %0d cycles after %s, %0d ALIGN_REQ since (bound %0d cycles, %0d ALIGN_REQ)",
             core_cycle - from, what, msg_count[OP_ALIGN_REQ] - requests, bound, max_requests);
    if (msg_count[OP_ALIGN_REQ] - requests > max_requests)
      fail($sformatf("%0d ALIGN_REQ after %s before data mode, at most %0d allowed", msg_count[OP_ALIGN_REQ] - requests,
                     what, max_requests));
    ring_read(REG_ERRORS, errors);
    $display("  ERRORS %08h: %0d alignment failures, word resets seen %b", errors, errors[23:20], errors[15:12]);
    if (int'(errors[23:20]) != failures)
      fail($sformatf("ERRORS counts %0d alignment failures, expected %0d", errors[23:20], failures));
    if (errors[15:12] != word_resets)
      fail($sformatf("ERRORS word resets seen %b, expected %b", errors[15:12], word_resets));
    clear_errors();
    wait_flits(64, 400);
    if (sb_epoch != tx_epoch)
      fail("the link realigned again after the recovery");
    check_errors(32'h0, 32'h00F0_00FF, "64 flits after the recovery");
  endtask

  // Name the side in branches, since one simulator pads the strings of a conditional operator
  // to one length
  function automatic string side_name(input int d);
    if (d < 0)
      return "before";
    if (d == 0)
      return "same";
    return "after";
  endfunction

  task automatic run_align_fail();
    bring_up(0.2, 0.45, 0.7, 0.95);

    case_begin("align_fail_sweep_fourth_discard", "C-3");
    sweep_across_failures();
    case_end();

    case_begin("align_fail_force_while_stopped_waiting", "C-3");
    force_while_stopped(1, 1'b0);
    case_end();

    case_begin("align_fail_force_while_stopped_search", "C-3");
    force_while_stopped(2, 1'b1);
    case_end();

    for (int d = -1; d <= 1; d++) begin
      /*verilator unroll_disable*/
      case_begin({"align_fail_same_cycle_force_", side_name(d)}, "C-3");
      failure_with_force(d);
      case_end();
    end

    case_begin("align_fail_same_cycle_training_sweep", "C-3");
    failure_with_training_sweep();
    case_end();

    for (int d = -1; d <= 1; d++) begin
      /*verilator unroll_disable*/
      case_begin({"align_fail_same_cycle_idle_enter_", side_name(d)}, "C-3");
      failure_with_idle_enter(d);
      case_end();
    end
  endtask

  // A live sweep of lane 17 in modules 0 and 1, with module 3's word clock stopped in two searches.
  // Each search fails and its loss reset discards the windows in flight. At offset 4 the first
  // failure discards the windows of both modules, two word resets of module 1 discard its window
  // twice more, and the second failure discards it a fourth time, so module 1 leaves the sweep
  // there. The link waits for ALIGN_START between the failures, so that the word resets reset no
  // other partition. Each lane gets exactly one window per offset on top of the counts written
  // before.
  task automatic sweep_across_failures();
    logic [55:0] payload;
    logic [33:0] lanes;
    longint unsigned preset [2][30];
    longint restarted;
    int requests;
    bit seen;

    lanes = '0;
    lanes[17] = 1'b1;
    ring_write(REG_SETTLE, 32'd64);
    ring_write(REG_HOME_CODE, 32'd15);
    home_code = 15;
    for (int k = 0; k < 2; k++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < 30; c++) begin
        /*verilator unroll_disable*/
        preset[k][c] = 64'(32'h0010_0000 + 32'(4096 * k + 97 * c));
        write_count(k, 17, c, 32'(preset[k][c]));
      end
    end
    clear_errors();
    mark_link();
    sweep_start(lanes, 4'b0011, 1'b0, 8, 1, 1'b0, 1'b0);
    wait_code(0, 17, 2, 4000, seen);
    if (!seen)
      fail("offset code 2 not loaded");
    force_and_hold("in the sweep");

    // First failure: both windows of offset 4 discarded
    wait_code(0, 17, 4, 4000, seen);
    if (!seen)
      fail("offset code 4 not loaded");
    if (lane_code(1, 17) != 4)
      fail($sformatf("module 1 lane 17 at code %0d when module 0 loaded 4", lane_code(1, 17)));
    $display("  offset 4 loaded at %0.1f ns, ALIGN_START sent", $realtime);
    align_start_at(core_cycle + 2);
    p_align_start_hold = 1'b1;
    wait_cycles(8);
    requests = msg_count[OP_ALIGN_REQ];
    wclk_stop(3);
    wait_cycles(STALE_STOP);
    if (msg_count[OP_ALIGN_REQ] != requests)
      fail("module 3: ALIGN_REQ sent while its word clock was stopped");
    wclk_start(3, 0.3);

    // Two word resets of module 1 in its repeated windows
    wait_cycles(150);
    word_reset_pulse(1, 6.0);
    wait_code(1, 17, 4, 2000, seen);
    if (!seen)
      fail("module 1 did not reload offset code 4 after the first word reset");
    wait_cycles(30);
    word_reset_pulse(1, 6.0);
    wait_code(1, 17, 4, 2000, seen);
    if (!seen)
      fail("module 1 did not reload offset code 4 after the second word reset");

    // Second failure: the fourth discard of module 1 at offset 4
    $display("  module 1 reloaded offset 4 at %0.1f ns, ALIGN_START sent", $realtime);
    align_start_at(core_cycle + 2);
    wait_cycles(8);
    requests = msg_count[OP_ALIGN_REQ];
    wclk_stop(3);
    wait_cycles(STALE_STOP);
    if (msg_count[OP_ALIGN_REQ] != requests)
      fail("module 3: ALIGN_REQ sent while its word clock was stopped");
    requests = msg_count[OP_ALIGN_REQ];
    wclk_start(3, 0.8);
    restarted = core_cycle;
    expect_recovery(restarted, RECOVERY_BOUND, requests, 2, 2, 4'b0010, 3, "module 3's word clock ran again");

    // Module 1 left the sweep at offset 4: no count from there on, and no HOME_CODE
    sweep_timeout_offset[1] = 4;
    sweep_finish(40000, 4'h0, payload);
    counts.set(1, 17, 4, preset[1][4]);
    if (lane_code(0, 17) != 15)
      fail($sformatf("module 0 lane 17 at code %0d after the sweep, not HOME_CODE", lane_code(0, 17)));
    if (lane_code(1, 17) != 4)
      fail($sformatf("module 1 lane 17 at code %0d after the sweep, expected 4 where it left", lane_code(1, 17)));
    check_lane_counts(0, 17, 1, "module that stayed in the sweep");
    check_lane_counts(1, 17, 1, "module that left the sweep at offset 4");
    check_errors(32'h0, 32'h0000_0F00, "after the sweep");
  endtask

  // Force an alignment while module k's word clock is stopped. In the waiting case the top waits
  // for ALIGN_START when the clock stops, and the clock runs again after the forced attempt has
  // failed. In the search case the clock stops in the search and runs again during the forced
  // attempt's search. The forced ALIGN_REQ leaves at once, that attempt fails, and no other
  // ALIGN_REQ may leave while the clock is stopped.
  task automatic force_while_stopped(input int k, input bit in_search);
    longint stopped;
    longint restarted;
    longint replied;
    int requests;
    int starts;
    int stop_cycles;

    clear_errors();
    wait_flits(16, 400);
    mark_link();
    starts = align_starts_taken;
    if (in_search) begin
      stop_cycles = 250;
      requests = msg_count[OP_ALIGN_REQ];
      ring_write(REG_CONTROL, 32'h1);
      expect_message(OP_ALIGN_REQ, requests, 200, "ALIGN_REQ of the first forced alignment");
      while (align_starts_taken == starts)
        @(posedge core_clk);
      wait_cycles(SEARCH_STOP_DELAY);
    end else begin
      stop_cycles = 410;
      force_and_hold("before the stop");
    end
    requests = msg_count[OP_ALIGN_REQ];
    wclk_stop(k);
    stopped = core_cycle;
    $display("  module %0d word clock stopped at %0.1f ns for %0d cycles", k, $realtime, stop_cycles);
    wait_cycles(20);

    // The forced ALIGN_REQ leaves before the CONTROL write's reply
    ring_write(REG_CONTROL, 32'h1);
    replied = core_cycle;
    if (msg_count[OP_ALIGN_REQ] == requests)
      fail("no ALIGN_REQ between the forced alignment and its CONTROL reply");
    else
      $display("  forced ALIGN_REQ taken %0d cycles after the CONTROL write entered the ring, %0d before its reply",
               request_cycle - control_launch_cycle, replied - request_cycle);
    p_align_start_hold = 1'b0;

    // The stop goes on past the forced attempt's failure, or ends in its search
    if (!in_search) begin
      wait_cycles(stop_cycles - int'(core_cycle - stopped) - 40);
      check_link_state(LINK_RESET, "forced attempt failed while the word clock is stopped");
      check_errors(32'h0010_0000, 32'h00F0_0000, "forced attempt failed while the word clock is stopped");
    end
    wait_cycles(stop_cycles - int'(core_cycle - stopped));
    if (msg_count[OP_ALIGN_REQ] - requests != 1)
      fail($sformatf("module %0d: %0d ALIGN_REQ sent while its word clock was stopped, only the forced one allowed",
                     k, msg_count[OP_ALIGN_REQ] - requests));
    requests = msg_count[OP_ALIGN_REQ];
    wclk_start(k, 0.35);
    restarted = core_cycle;
    expect_recovery(restarted, RECOVERY_BOUND, requests, 2, 1, 4'h0, k, "the word clock ran again");
  endtask

  // An alignment whose search fails because module 2's buffer was left out of step by a stopped
  // word clock, with a CONTROL write that acts in the link d cycles after the failure. The
  // ALIGN_START is timed from the ring edge that launches the write.
  task automatic failure_with_force(input int d);
    longint restarted;
    longint launch;
    longint taken;
    longint failure;
    int requests;
    int expected_failures;

    clear_errors();
    wait_flits(16, 400);
    mark_link();
    force_and_hold("before the stale buffer");
    stale_buffer(2, 0.6, restarted);
    requests = msg_count[OP_ALIGN_REQ];

    // Pick the launch edge, then time ALIGN_START so that the failure falls d cycles before the force
    @(posedge ring_clk);
    launch = core_cycle + 5 * ((FAIL_AFTER_START + 20) / 5);
    failure = launch + FORCE_AFTER_LAUNCH - d;
    taken = failure - FAIL_AFTER_START;
    align_start_at(taken);
    while (core_cycle < launch - 5)
      @(posedge ring_clk);
    @(negedge core_clk);
    ring_write(REG_CONTROL, 32'h1);
    if (control_launch_cycle != launch)
      fail($sformatf("bench: CONTROL write launched in cycle %0d, meant %0d", control_launch_cycle, launch));
    wait_message(OP_ALIGN_REQ, requests, 200, request_seen);
    if (msg_count[OP_ALIGN_REQ] == requests)
      fail("no ALIGN_REQ after the failed search");
    $display("  failure in cycle %0d, force in cycle %0d, next ALIGN_REQ taken in cycle %0d", failure,
             failure + d, request_cycle);

    // Before and in the failure's cycle the force sends ALIGN_REQ without the reset, and the
    // buffer still out of step fails that attempt too. After it, the force meets the reset and
    // does nothing. A force abandons the attempt in progress, so a failure in its own cycle is
    // not counted, and each side counts one failure.
    if (d <= 0 && request_cycle > failure + NO_RESET_CYCLES)
      fail($sformatf("ALIGN_REQ %0d cycles after a failure in the forced alignment's cycle, as after the loss reset",
                     request_cycle - failure));
    if (d > 0 && request_cycle <= failure + NO_RESET_CYCLES)
      fail($sformatf("ALIGN_REQ %0d cycles after a failure before the forced alignment, without the loss reset",
                     request_cycle - failure));
    expected_failures = 1;
    expect_recovery(restarted, RECOVERY_BOUND, requests, 2, expected_failures, 4'h0, 2, "module 2's word clock ran again");
  endtask

  // A training sweep requested so that, were it taken, it would start in the cycle of a failed
  // search. The top is still searching when it decides, so it must refuse the request, and takes
  // it again once it is in the failure's reset.
  task automatic failure_with_training_sweep();
    logic [55:0] payload;
    logic [33:0] lanes;
    longint restarted;
    longint taken;
    longint failure;
    longint ended;
    int requests;
    int waited;
    int refusals;

    lanes = '0;
    lanes[0] = 1'b1;
    lanes[17] = 1'b1;
    lanes[33] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      train_errors[k][0] = 3 + k;
      train_errors[k][17] = 11;
      train_errors[k][33] = 40 - k;
    end
    clear_errors();
    wait_flits(16, 400);
    mark_link();
    force_and_hold("before the stale buffer");
    stale_buffer(2, 0.15, restarted);
    requests = msg_count[OP_ALIGN_REQ];
    taken = core_cycle + 10;
    failure = taken + FAIL_AFTER_START;
    align_start_at(taken);
    refusals = refused_expected[OP_SWEEP_REQ];
    refused_expected[OP_SWEEP_REQ]++;
    wait_negedge_at(failure - MESSAGE_TO_LINK - 1);
    sweep_start(lanes, 4'hF, 1'b1, 7, 1, 1'b1, 1'b0);
    waited = 0;
    while (refused_expected[OP_SWEEP_REQ] != refusals && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (refused_expected[OP_SWEEP_REQ] != refusals) begin
      fail("SWEEP_REQ decided while the top was still searching was not refused");
      refused_expected[OP_SWEEP_REQ] = refusals;
    end else begin
      $display("  SWEEP_REQ refused, sent again at %0.1f ns", $realtime);
      sb_send_wait(sweep_request(lanes, 4'hF, 1'b1, 7, 1, 1'b1, 1'b0));
    end
    sweep_finish(40000, 4'h0, payload);
    ended = core_cycle;

    // The failure's reset restarted the buffer, so the realignment at the sweep's end needs one
    // ALIGN_REQ
    expect_recovery(ended, RESET_RECOVERY_BOUND, requests, 1, 1, 4'h0, 2, "SWEEP_DONE");
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      check_lane_counts(k, 0, 1, "training sweep after a failed search");
      check_lane_counts(k, 17, 7, "training sweep after a failed search");
      check_lane_counts(k, 33, 7, "training sweep after a failed search");
      train_errors[k][0] = 0;
      train_errors[k][17] = 0;
      train_errors[k][33] = 0;
    end
  endtask

  // An alignment whose search fails because module 1's buffer was left out of step, with an
  // IDLE_ENTER that acts in the link d cycles after the failure. Before the failure the idle stop
  // ends the search, which does not fail. In the failure's cycle the failure is counted and the top
  // goes to idle without the reset. After it, the reset comes first. IDLE_EXIT resets the core side
  // of every partition, so the alignment after it needs one ALIGN_REQ.
  task automatic failure_with_idle_enter(input int d);
    longint restarted;
    longint taken;
    longint failure;
    longint exit_taken;
    int requests;
    int acks;
    logic [31:0] errors;

    clear_errors();
    wait_flits(16, 400);
    mark_link();
    force_and_hold("before the stale buffer");
    stale_buffer(1, 0.85, restarted);
    requests = msg_count[OP_ALIGN_REQ];
    acks = msg_count[OP_IDLE_ACK];
    taken = core_cycle + 10;
    failure = taken + FAIL_AFTER_START;
    align_start_at(taken);
    wait_negedge_at(failure + d - MESSAGE_TO_LINK - 1);
    sb_rx_q.push_back(message(OP_IDLE_ENTER, 56'(16'd0)));
    expect_message(OP_IDLE_ACK, acks, 400, "IDLE_ACK");
    $display("  failure in cycle %0d, idle stop in cycle %0d, IDLE_ACK taken in cycle %0d", failure, failure + d,
             idle_ack_cycle);
    if (d <= 0 && idle_ack_cycle > failure + NO_RESET_CYCLES)
      fail($sformatf("IDLE_ACK %0d cycles after the failure, as after the loss reset", idle_ack_cycle - failure));
    if (d > 0 && idle_ack_cycle <= failure + NO_RESET_CYCLES)
      fail($sformatf("IDLE_ACK %0d cycles after a failure before the idle stop, without the loss reset",
                     idle_ack_cycle - failure));
    if (msg_count[OP_ALIGN_REQ] != requests)
      fail("ALIGN_REQ sent between the failure and idle");
    check_link_state(LINK_IDLE, "idle after the failed search");
    ring_read(REG_ERRORS, errors);
    if (int'(errors[23:20]) != ((d < 0) ? 0 : 1))
      fail($sformatf("idle stop %0d cycles after the failure: ERRORS counts %0d alignment failures, expected %0d", d,
                     errors[23:20], (d < 0) ? 0 : 1));
    clear_errors();

    // Leave idle: every buffer restarts
    sb_send_wait(message(OP_IDLE_EXIT, '0));
    exit_taken = core_cycle;
    expect_recovery(exit_taken, RESET_RECOVERY_BOUND, requests, 1, 0, 4'h0, 1, "IDLE_EXIT");
  endtask

endmodule
