// Poitiers-D2D top level
module lmr_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          wclk0,
  input  logic          wrst0_n,
  input  logic [271:0]  phy0_data,
  input  logic [271:0]  phy0_shadow,
  input  logic          phy0_valid,
  output logic [169:0]  phy0_offset,

  input  logic          wclk1,
  input  logic          wrst1_n,
  input  logic [271:0]  phy1_data,
  input  logic [271:0]  phy1_shadow,
  input  logic          phy1_valid,
  output logic [169:0]  phy1_offset,

  input  logic          wclk2,
  input  logic          wrst2_n,
  input  logic [271:0]  phy2_data,
  input  logic [271:0]  phy2_shadow,
  input  logic          phy2_valid,
  output logic [169:0]  phy2_offset,

  input  logic          wclk3,
  input  logic          wrst3_n,
  input  logic [271:0]  phy3_data,
  input  logic [271:0]  phy3_shadow,
  input  logic          phy3_valid,
  output logic [169:0]  phy3_offset,

  output logic [1023:0] flit_data,
  output logic          flit_valid,
  output logic          flit_start,

  input  logic          sb_rx_valid,
  input  logic [63:0]   sb_rx_data,
  output logic          sb_rx_ready,
  output logic          sb_tx_valid,
  output logic [63:0]   sb_tx_data,
  input  logic          sb_tx_ready,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,

  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains 32 to 39 are stitched in the layout
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // Clock roots and branches
  logic          core_root;
  logic          ring_root;
  logic          core_rst_sync_n;
  logic          ring_rst_sync_n;
  logic [3:0]    mod_clk;
  logic [3:0]    mod_enabled;
  logic          count_clk;
  logic          count_enabled;
  logic          hist_clk;
  logic          hist_enabled;
  logic          flit_clk;
  logic          sched_clk;
  logic          enable_mod;
  logic          enable_count;
  logic          enable_hist;
  logic          enable_flit;
  logic          enable_sched;
  logic [3:0]    partition_rst_n;

  // Partition outputs
  logic [1023:0] lane_data;
  logic [3:0]    lane_valid;
  logic [3:0]    lane_start;
  logic [3:0]    dsk_sdm;
  logic [135:0]  flag_lanes;
  logic [23:0]   acc_lane;
  logic [95:0]   acc_count;
  logic [15:0]   acc_epoch;
  logic [3:0]    acc_toggle;
  logic [3:0]    sts_ofs_ack;
  logic [3:0]    dsk_found;
  logic [11:0]   dsk_phase;
  logic [3:0]    sts_running;
  logic [3:0]    sts_wrst;
  logic [3:0]    sts_eb_overflow;
  logic [3:0]    sts_eb_underflow;

  // Partition outputs registered at each partition's edge
  logic [3:0]    lane_valid_q;
  logic [3:0]    lane_start_q;
  logic [3:0]    dsk_sdm_q;
  logic [3:0]    dsk_found_q;
  logic [11:0]   dsk_phase_q;
  logic [3:0]    sts_ofs_ack_q;
  logic [3:0]    sts_running_q;
  logic [3:0]    sts_wrst_q;
  logic [3:0]    sts_eb_overflow_q;
  logic [3:0]    sts_eb_underflow_q;

  // Partition configuration from the scheduler, then from each module's slice
  logic          sched_mode;
  logic [4:0]    sched_window;
  logic          sched_cnt_toggle;
  logic [3:0]    sched_cnt_epoch;
  logic [3:0]    sched_ofs_toggle;
  logic [4:0]    sched_ofs_code;
  logic [33:0]   sched_ofs_mask;
  logic [3:0]    sched_ofs_hold;
  logic [3:0]    cfg_mode;
  logic [19:0]   cfg_window;
  logic [3:0]    cfg_cnt_toggle;
  logic [15:0]   cfg_cnt_epoch;
  logic [3:0]    cfg_ofs_toggle;
  logic [19:0]   cfg_ofs_code;
  logic [135:0]  cfg_ofs_mask;

  // Other partition inputs
  logic          dsk_search;
  logic [23:0]   dsk_offset;
  logic [23:0]   dsk_lane;
  logic [255:0]  rmp_sel;

  // Count engines and SRAMs
  logic [3:0]    drain_arm;
  logic [3:0]    drain_cancel;
  logic [3:0]    drain_epoch;
  logic [4:0]    drain_offset;
  logic [33:0]   drain_mask;
  logic [3:0]    drain_replace;
  logic [3:0]    drain_restart;
  logic [3:0]    drain_done;
  logic [3:0]    drain_busy;
  logic [3:0]    drain_waiting;
  logic [3:0]    drain_partial;
  logic [3:0]    repair_read_start;
  logic [3:0]    repair_read_valid;
  logic [7:0]    repair_read_good;
  logic [3:0]    count_start;
  logic          count_write;
  logic [7:0]    count_word;
  logic [1:0]    count_slot;
  logic [31:0]   count_wdata;
  logic [3:0]    count_done;
  logic [127:0]  count_rdata;
  logic [3:0]    count_ce;
  logic [3:0]    count_we;
  logic [31:0]   count_addr;
  logic [511:0]  count_ram_wdata;
  logic [511:0]  count_ram_rdata;

  // History
  logic [135:0]  hist_flags;
  logic [3:0]    hist_hits;
  logic [3:0]    hist_ce;
  logic          hist_we;
  logic [7:0]    hist_ram_addr;
  logic [135:0]  hist_ram_rdata;
  logic          hist_start;
  logic [1:0]    hist_module;
  logic          hist_half;
  logic [7:0]    hist_addr;
  logic          hist_done;
  logic [31:0]   hist_rdata;
  logic          hist_frozen;
  logic [7:0]    hist_entry;
  logic [3:0]    hist_modules;

  // Registers
  logic [15:0]   settle;
  logic [31:0]   threshold;
  logic [4:0]    min_run;
  logic [15:0]   flit_lead;
  logic [4:0]    home_code;
  logic [7:0]    hist_post;
  logic [3:0]    hist_enable;
  logic [135:0]  hist_mask;
  logic          force_align;
  logic          force_idle_exit;
  logic          hist_rearm;
  logic          hist_trigger;
  logic [3:0]    timeout_event;
  logic [3:0]    too_many;
  logic          align_fail;
  logic          wake_count;
  logic          wake_hist;

  // Ring handshake
  logic          ring_request;
  logic          ring_request_write;
  logic [21:0]   ring_request_address;
  logic [31:0]   ring_request_data;
  logic          ring_acknowledge;
  logic          ring_active;
  logic [1:0]    ring_reply_result;
  logic [31:0]   ring_reply_data;

  // Sideband
  logic          sb_awake;
  logic          rx_align_start;
  logic          rx_repair_ack;
  logic          rx_repair_nack;
  logic          rx_sweep_req;
  logic          rx_idle_enter;
  logic          rx_idle_exit;
  logic [49:0]   rx_payload;
  logic          rx_refuse;
  logic [7:0]    rx_refuse_opcode;
  logic [4:1]    tx_raise;
  logic [255:0]  tx_messages;
  logic [3:1]    tx_sent;
  logic [15:0]   tx_sent_flit;

  // Link, scheduler, repair and idle control
  logic          flit_grant;
  logic          flit_arm;
  logic [2:0]    link_code;
  logic [15:0]   flit_count;
  logic [15:0]   lead_flit;
  logic          wait_start;
  logic          link_idle;
  logic          in_train;
  logic          data_mode;
  logic          hold_mode;
  logic          maps_free;
  logic          train_req;
  logic          sweep_active;
  logic          repair_start;
  logic [3:0]    repair_modules;
  logic [33:0]   repair_lanes;
  logic          repair_analysed;
  logic [7:0]    repair_bad_lanes;
  logic          repair_proposed;
  logic          repair_active;
  logic          repair_apply;
  logic          answerable;
  logic [15:0]   prop_flit;
  logic          prop_load;
  logic          prop_acked;
  logic          at_load;
  logic          at_prop;
  logic [47:0]   maps;
  logic [11:0]   select_map;
  logic [3:0]    select_load;
  logic          idle_restart;
  logic          link_loss;
  logic          partitions_ready;
  logic          sweep_window;
  logic [3:0]    drain_held;
  logic [1:0]    idle_state;

  // Pass the partitions' scan chains through and drive the top's own low
  logic [31:0]   mod_scan_out;

  assign scan_out = {8'd0, mod_scan_out};

  // Clock roots
  lmr_clock_mux u_core_clk_mux (
    .clk      (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_root)
  );

  lmr_clock_mux u_ring_clk_mux (
    .clk      (ring_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (ring_root)
  );

  // Reset synchronizers beside their pins
  lmr_reset_sync u_core_rst_sync (
    .clk   (core_root),
    .arst_n(core_rst_n),
    .rst_n (core_rst_sync_n)
  );

  lmr_reset_sync u_ring_rst_sync (
    .clk   (ring_root),
    .arst_n(ring_rst_n),
    .rst_n (ring_rst_sync_n)
  );

  // Root clock gates
  lmr_root_gate u_gate_mod0 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_mod),
    .test_enable(scan_en),
    .gated_clk  (mod_clk[0]),
    .enabled    (mod_enabled[0])
  );

  lmr_root_gate u_gate_mod1 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_mod),
    .test_enable(scan_en),
    .gated_clk  (mod_clk[1]),
    .enabled    (mod_enabled[1])
  );

  lmr_root_gate u_gate_mod2 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_mod),
    .test_enable(scan_en),
    .gated_clk  (mod_clk[2]),
    .enabled    (mod_enabled[2])
  );

  lmr_root_gate u_gate_mod3 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_mod),
    .test_enable(scan_en),
    .gated_clk  (mod_clk[3]),
    .enabled    (mod_enabled[3])
  );

  lmr_root_gate u_gate_count (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_count),
    .test_enable(scan_en),
    .gated_clk  (count_clk),
    .enabled    (count_enabled)
  );

  lmr_root_gate u_gate_hist (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_hist),
    .test_enable(scan_en),
    .gated_clk  (hist_clk),
    .enabled    (hist_enabled)
  );

  // Nothing on the flit and scheduler branches is started from outside, so
  // their gates' state is not read
  /* verilator lint_off PINCONNECTEMPTY */
  lmr_root_gate u_gate_flit (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_flit),
    .test_enable(scan_en),
    .gated_clk  (flit_clk),
    .enabled    ()
  );

  lmr_root_gate u_gate_sched (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .enable     (enable_sched),
    .test_enable(scan_en),
    .gated_clk  (sched_clk),
    .enabled    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Partitions, west to east
  lmr_mod u_mod0 (
    .wclk            (wclk0),
    .wrst_n          (wrst0_n),
    .phy_data        (phy0_data),
    .phy_shadow      (phy0_shadow),
    .phy_valid       (phy0_valid),
    .phy_offset      (phy0_offset),
    .core_clk        (mod_clk[0]),
    .core_rst_n      (partition_rst_n[0]),
    .lane_data       (lane_data[255:0]),
    .lane_valid      (lane_valid[0]),
    .lane_start      (lane_start[0]),
    .dsk_sdm         (dsk_sdm[0]),
    .flag_lanes      (flag_lanes[33:0]),
    .acc_lane        (acc_lane[5:0]),
    .acc_count       (acc_count[23:0]),
    .acc_epoch       (acc_epoch[3:0]),
    .acc_toggle      (acc_toggle[0]),
    .cfg_mode        (cfg_mode[0]),
    .cfg_window      (cfg_window[4:0]),
    .cfg_cnt_toggle  (cfg_cnt_toggle[0]),
    .cfg_cnt_epoch   (cfg_cnt_epoch[3:0]),
    .cfg_ofs_toggle  (cfg_ofs_toggle[0]),
    .cfg_ofs_code    (cfg_ofs_code[4:0]),
    .cfg_ofs_mask    (cfg_ofs_mask[33:0]),
    .sts_ofs_ack     (sts_ofs_ack[0]),
    .dsk_offset      (dsk_offset[5:0]),
    .dsk_lane        (dsk_lane[5:0]),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found[0]),
    .dsk_phase       (dsk_phase[2:0]),
    .rmp_sel         (rmp_sel[63:0]),
    .sts_running     (sts_running[0]),
    .sts_wrst        (sts_wrst[0]),
    .sts_eb_overflow (sts_eb_overflow[0]),
    .sts_eb_underflow(sts_eb_underflow[0]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (mod_scan_out[7:0])
  );

  lmr_mod u_mod1 (
    .wclk            (wclk1),
    .wrst_n          (wrst1_n),
    .phy_data        (phy1_data),
    .phy_shadow      (phy1_shadow),
    .phy_valid       (phy1_valid),
    .phy_offset      (phy1_offset),
    .core_clk        (mod_clk[1]),
    .core_rst_n      (partition_rst_n[1]),
    .lane_data       (lane_data[511:256]),
    .lane_valid      (lane_valid[1]),
    .lane_start      (lane_start[1]),
    .dsk_sdm         (dsk_sdm[1]),
    .flag_lanes      (flag_lanes[67:34]),
    .acc_lane        (acc_lane[11:6]),
    .acc_count       (acc_count[47:24]),
    .acc_epoch       (acc_epoch[7:4]),
    .acc_toggle      (acc_toggle[1]),
    .cfg_mode        (cfg_mode[1]),
    .cfg_window      (cfg_window[9:5]),
    .cfg_cnt_toggle  (cfg_cnt_toggle[1]),
    .cfg_cnt_epoch   (cfg_cnt_epoch[7:4]),
    .cfg_ofs_toggle  (cfg_ofs_toggle[1]),
    .cfg_ofs_code    (cfg_ofs_code[9:5]),
    .cfg_ofs_mask    (cfg_ofs_mask[67:34]),
    .sts_ofs_ack     (sts_ofs_ack[1]),
    .dsk_offset      (dsk_offset[11:6]),
    .dsk_lane        (dsk_lane[11:6]),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found[1]),
    .dsk_phase       (dsk_phase[5:3]),
    .rmp_sel         (rmp_sel[127:64]),
    .sts_running     (sts_running[1]),
    .sts_wrst        (sts_wrst[1]),
    .sts_eb_overflow (sts_eb_overflow[1]),
    .sts_eb_underflow(sts_eb_underflow[1]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (mod_scan_out[15:8])
  );

  lmr_mod u_mod2 (
    .wclk            (wclk2),
    .wrst_n          (wrst2_n),
    .phy_data        (phy2_data),
    .phy_shadow      (phy2_shadow),
    .phy_valid       (phy2_valid),
    .phy_offset      (phy2_offset),
    .core_clk        (mod_clk[2]),
    .core_rst_n      (partition_rst_n[2]),
    .lane_data       (lane_data[767:512]),
    .lane_valid      (lane_valid[2]),
    .lane_start      (lane_start[2]),
    .dsk_sdm         (dsk_sdm[2]),
    .flag_lanes      (flag_lanes[101:68]),
    .acc_lane        (acc_lane[17:12]),
    .acc_count       (acc_count[71:48]),
    .acc_epoch       (acc_epoch[11:8]),
    .acc_toggle      (acc_toggle[2]),
    .cfg_mode        (cfg_mode[2]),
    .cfg_window      (cfg_window[14:10]),
    .cfg_cnt_toggle  (cfg_cnt_toggle[2]),
    .cfg_cnt_epoch   (cfg_cnt_epoch[11:8]),
    .cfg_ofs_toggle  (cfg_ofs_toggle[2]),
    .cfg_ofs_code    (cfg_ofs_code[14:10]),
    .cfg_ofs_mask    (cfg_ofs_mask[101:68]),
    .sts_ofs_ack     (sts_ofs_ack[2]),
    .dsk_offset      (dsk_offset[17:12]),
    .dsk_lane        (dsk_lane[17:12]),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found[2]),
    .dsk_phase       (dsk_phase[8:6]),
    .rmp_sel         (rmp_sel[191:128]),
    .sts_running     (sts_running[2]),
    .sts_wrst        (sts_wrst[2]),
    .sts_eb_overflow (sts_eb_overflow[2]),
    .sts_eb_underflow(sts_eb_underflow[2]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (mod_scan_out[23:16])
  );

  lmr_mod u_mod3 (
    .wclk            (wclk3),
    .wrst_n          (wrst3_n),
    .phy_data        (phy3_data),
    .phy_shadow      (phy3_shadow),
    .phy_valid       (phy3_valid),
    .phy_offset      (phy3_offset),
    .core_clk        (mod_clk[3]),
    .core_rst_n      (partition_rst_n[3]),
    .lane_data       (lane_data[1023:768]),
    .lane_valid      (lane_valid[3]),
    .lane_start      (lane_start[3]),
    .dsk_sdm         (dsk_sdm[3]),
    .flag_lanes      (flag_lanes[135:102]),
    .acc_lane        (acc_lane[23:18]),
    .acc_count       (acc_count[95:72]),
    .acc_epoch       (acc_epoch[15:12]),
    .acc_toggle      (acc_toggle[3]),
    .cfg_mode        (cfg_mode[3]),
    .cfg_window      (cfg_window[19:15]),
    .cfg_cnt_toggle  (cfg_cnt_toggle[3]),
    .cfg_cnt_epoch   (cfg_cnt_epoch[15:12]),
    .cfg_ofs_toggle  (cfg_ofs_toggle[3]),
    .cfg_ofs_code    (cfg_ofs_code[19:15]),
    .cfg_ofs_mask    (cfg_ofs_mask[135:102]),
    .sts_ofs_ack     (sts_ofs_ack[3]),
    .dsk_offset      (dsk_offset[23:18]),
    .dsk_lane        (dsk_lane[23:18]),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found[3]),
    .dsk_phase       (dsk_phase[11:9]),
    .rmp_sel         (rmp_sel[255:192]),
    .sts_running     (sts_running[3]),
    .sts_wrst        (sts_wrst[3]),
    .sts_eb_overflow (sts_eb_overflow[3]),
    .sts_eb_underflow(sts_eb_underflow[3]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (mod_scan_out[31:24])
  );

  // Configuration slices, one beside each partition, so that the word-side
  // crossings start next to their pins
  lmr_cfg_slice u_cfg_slice0 (
    .clk           (sched_clk),
    .rst_n         (core_rst_sync_n),
    .mode          (sched_mode),
    .window        (sched_window),
    .cnt_toggle    (sched_cnt_toggle),
    .cnt_epoch     (sched_cnt_epoch),
    .ofs_toggle    (sched_ofs_toggle[0]),
    .ofs_code      (sched_ofs_code),
    .ofs_mask      (sched_ofs_mask),
    .ofs_hold      (sched_ofs_hold[0]),
    .cfg_mode      (cfg_mode[0]),
    .cfg_window    (cfg_window[4:0]),
    .cfg_cnt_toggle(cfg_cnt_toggle[0]),
    .cfg_cnt_epoch (cfg_cnt_epoch[3:0]),
    .cfg_ofs_toggle(cfg_ofs_toggle[0]),
    .cfg_ofs_code  (cfg_ofs_code[4:0]),
    .cfg_ofs_mask  (cfg_ofs_mask[33:0])
  );

  lmr_cfg_slice u_cfg_slice1 (
    .clk           (sched_clk),
    .rst_n         (core_rst_sync_n),
    .mode          (sched_mode),
    .window        (sched_window),
    .cnt_toggle    (sched_cnt_toggle),
    .cnt_epoch     (sched_cnt_epoch),
    .ofs_toggle    (sched_ofs_toggle[1]),
    .ofs_code      (sched_ofs_code),
    .ofs_mask      (sched_ofs_mask),
    .ofs_hold      (sched_ofs_hold[1]),
    .cfg_mode      (cfg_mode[1]),
    .cfg_window    (cfg_window[9:5]),
    .cfg_cnt_toggle(cfg_cnt_toggle[1]),
    .cfg_cnt_epoch (cfg_cnt_epoch[7:4]),
    .cfg_ofs_toggle(cfg_ofs_toggle[1]),
    .cfg_ofs_code  (cfg_ofs_code[9:5]),
    .cfg_ofs_mask  (cfg_ofs_mask[67:34])
  );

  lmr_cfg_slice u_cfg_slice2 (
    .clk           (sched_clk),
    .rst_n         (core_rst_sync_n),
    .mode          (sched_mode),
    .window        (sched_window),
    .cnt_toggle    (sched_cnt_toggle),
    .cnt_epoch     (sched_cnt_epoch),
    .ofs_toggle    (sched_ofs_toggle[2]),
    .ofs_code      (sched_ofs_code),
    .ofs_mask      (sched_ofs_mask),
    .ofs_hold      (sched_ofs_hold[2]),
    .cfg_mode      (cfg_mode[2]),
    .cfg_window    (cfg_window[14:10]),
    .cfg_cnt_toggle(cfg_cnt_toggle[2]),
    .cfg_cnt_epoch (cfg_cnt_epoch[11:8]),
    .cfg_ofs_toggle(cfg_ofs_toggle[2]),
    .cfg_ofs_code  (cfg_ofs_code[14:10]),
    .cfg_ofs_mask  (cfg_ofs_mask[101:68])
  );

  lmr_cfg_slice u_cfg_slice3 (
    .clk           (sched_clk),
    .rst_n         (core_rst_sync_n),
    .mode          (sched_mode),
    .window        (sched_window),
    .cnt_toggle    (sched_cnt_toggle),
    .cnt_epoch     (sched_cnt_epoch),
    .ofs_toggle    (sched_ofs_toggle[3]),
    .ofs_code      (sched_ofs_code),
    .ofs_mask      (sched_ofs_mask),
    .ofs_hold      (sched_ofs_hold[3]),
    .cfg_mode      (cfg_mode[3]),
    .cfg_window    (cfg_window[19:15]),
    .cfg_cnt_toggle(cfg_cnt_toggle[3]),
    .cfg_cnt_epoch (cfg_cnt_epoch[15:12]),
    .cfg_ofs_toggle(cfg_ofs_toggle[3]),
    .cfg_ofs_code  (cfg_ofs_code[19:15]),
    .cfg_ofs_mask  (cfg_ofs_mask[135:102])
  );

  // Status slices, one beside each partition. The framing, scheduler and
  // registers read these copies a cycle after the partition's outputs.
  lmr_status_slice u_status_slice0 (
    .clk               (sched_clk),
    .rst_n             (core_rst_sync_n),
    .lane_valid        (lane_valid[0]),
    .lane_start        (lane_start[0]),
    .dsk_sdm           (dsk_sdm[0]),
    .dsk_found         (dsk_found[0]),
    .dsk_phase         (dsk_phase[2:0]),
    .sts_ofs_ack       (sts_ofs_ack[0]),
    .sts_running       (sts_running[0]),
    .sts_wrst          (sts_wrst[0]),
    .sts_eb_overflow   (sts_eb_overflow[0]),
    .sts_eb_underflow  (sts_eb_underflow[0]),
    .lane_valid_q      (lane_valid_q[0]),
    .lane_start_q      (lane_start_q[0]),
    .dsk_sdm_q         (dsk_sdm_q[0]),
    .dsk_found_q       (dsk_found_q[0]),
    .dsk_phase_q       (dsk_phase_q[2:0]),
    .sts_ofs_ack_q     (sts_ofs_ack_q[0]),
    .sts_running_q     (sts_running_q[0]),
    .sts_wrst_q        (sts_wrst_q[0]),
    .sts_eb_overflow_q (sts_eb_overflow_q[0]),
    .sts_eb_underflow_q(sts_eb_underflow_q[0])
  );

  lmr_status_slice u_status_slice1 (
    .clk               (sched_clk),
    .rst_n             (core_rst_sync_n),
    .lane_valid        (lane_valid[1]),
    .lane_start        (lane_start[1]),
    .dsk_sdm           (dsk_sdm[1]),
    .dsk_found         (dsk_found[1]),
    .dsk_phase         (dsk_phase[5:3]),
    .sts_ofs_ack       (sts_ofs_ack[1]),
    .sts_running       (sts_running[1]),
    .sts_wrst          (sts_wrst[1]),
    .sts_eb_overflow   (sts_eb_overflow[1]),
    .sts_eb_underflow  (sts_eb_underflow[1]),
    .lane_valid_q      (lane_valid_q[1]),
    .lane_start_q      (lane_start_q[1]),
    .dsk_sdm_q         (dsk_sdm_q[1]),
    .dsk_found_q       (dsk_found_q[1]),
    .dsk_phase_q       (dsk_phase_q[5:3]),
    .sts_ofs_ack_q     (sts_ofs_ack_q[1]),
    .sts_running_q     (sts_running_q[1]),
    .sts_wrst_q        (sts_wrst_q[1]),
    .sts_eb_overflow_q (sts_eb_overflow_q[1]),
    .sts_eb_underflow_q(sts_eb_underflow_q[1])
  );

  lmr_status_slice u_status_slice2 (
    .clk               (sched_clk),
    .rst_n             (core_rst_sync_n),
    .lane_valid        (lane_valid[2]),
    .lane_start        (lane_start[2]),
    .dsk_sdm           (dsk_sdm[2]),
    .dsk_found         (dsk_found[2]),
    .dsk_phase         (dsk_phase[8:6]),
    .sts_ofs_ack       (sts_ofs_ack[2]),
    .sts_running       (sts_running[2]),
    .sts_wrst          (sts_wrst[2]),
    .sts_eb_overflow   (sts_eb_overflow[2]),
    .sts_eb_underflow  (sts_eb_underflow[2]),
    .lane_valid_q      (lane_valid_q[2]),
    .lane_start_q      (lane_start_q[2]),
    .dsk_sdm_q         (dsk_sdm_q[2]),
    .dsk_found_q       (dsk_found_q[2]),
    .dsk_phase_q       (dsk_phase_q[8:6]),
    .sts_ofs_ack_q     (sts_ofs_ack_q[2]),
    .sts_running_q     (sts_running_q[2]),
    .sts_wrst_q        (sts_wrst_q[2]),
    .sts_eb_overflow_q (sts_eb_overflow_q[2]),
    .sts_eb_underflow_q(sts_eb_underflow_q[2])
  );

  lmr_status_slice u_status_slice3 (
    .clk               (sched_clk),
    .rst_n             (core_rst_sync_n),
    .lane_valid        (lane_valid[3]),
    .lane_start        (lane_start[3]),
    .dsk_sdm           (dsk_sdm[3]),
    .dsk_found         (dsk_found[3]),
    .dsk_phase         (dsk_phase[11:9]),
    .sts_ofs_ack       (sts_ofs_ack[3]),
    .sts_running       (sts_running[3]),
    .sts_wrst          (sts_wrst[3]),
    .sts_eb_overflow   (sts_eb_overflow[3]),
    .sts_eb_underflow  (sts_eb_underflow[3]),
    .lane_valid_q      (lane_valid_q[3]),
    .lane_start_q      (lane_start_q[3]),
    .dsk_sdm_q         (dsk_sdm_q[3]),
    .dsk_found_q       (dsk_found_q[3]),
    .dsk_phase_q       (dsk_phase_q[11:9]),
    .sts_ofs_ack_q     (sts_ofs_ack_q[3]),
    .sts_running_q     (sts_running_q[3]),
    .sts_wrst_q        (sts_wrst_q[3]),
    .sts_eb_overflow_q (sts_eb_overflow_q[3]),
    .sts_eb_underflow_q(sts_eb_underflow_q[3])
  );

  // Repair-select register, one slice per module
  lmr_remap_select u_rmp_sel0 (
    .clk    (sched_clk),
    .rst_n  (core_rst_sync_n),
    .load   (select_load[0]),
    .map    (select_map),
    .rmp_sel(rmp_sel[63:0])
  );

  lmr_remap_select u_rmp_sel1 (
    .clk    (sched_clk),
    .rst_n  (core_rst_sync_n),
    .load   (select_load[1]),
    .map    (select_map),
    .rmp_sel(rmp_sel[127:64])
  );

  lmr_remap_select u_rmp_sel2 (
    .clk    (sched_clk),
    .rst_n  (core_rst_sync_n),
    .load   (select_load[2]),
    .map    (select_map),
    .rmp_sel(rmp_sel[191:128])
  );

  lmr_remap_select u_rmp_sel3 (
    .clk    (sched_clk),
    .rst_n  (core_rst_sync_n),
    .load   (select_load[3]),
    .map    (select_map),
    .rmp_sel(rmp_sel[255:192])
  );

  // Count engines, each beside its SRAM
  lmr_count_engine u_engine0 (
    .clk          (count_clk),
    .rst_n        (core_rst_sync_n),
    .acc_lane     (acc_lane[5:0]),
    .acc_count    (acc_count[23:0]),
    .acc_epoch    (acc_epoch[3:0]),
    .acc_toggle   (acc_toggle[0]),
    .drain_arm    (drain_arm[0]),
    .drain_cancel (drain_cancel[0]),
    .drain_epoch  (drain_epoch),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_replace(drain_replace[0]),
    .drain_restart(drain_restart[0]),
    .drain_done   (drain_done[0]),
    .drain_busy   (drain_busy[0]),
    .drain_waiting(drain_waiting[0]),
    .drain_partial(drain_partial[0]),
    .drain_held   (drain_held[0]),
    .repair_start (repair_read_start[0]),
    .threshold    (threshold),
    .repair_valid (repair_read_valid[0]),
    .repair_good  (repair_read_good[1:0]),
    .ring_start   (count_start[0]),
    .ring_write   (count_write),
    .ring_word    (count_word),
    .ring_slot    (count_slot),
    .ring_wdata   (count_wdata),
    .ring_done    (count_done[0]),
    .read_data    (count_rdata[31:0]),
    .ram_ce       (count_ce[0]),
    .ram_we       (count_we[0]),
    .ram_addr     (count_addr[7:0]),
    .ram_wdata    (count_ram_wdata[127:0]),
    .ram_rdata    (count_ram_rdata[127:0])
  );

  lmr_count_ram u_count0 (
    .clk  (count_clk),
    .ce   (count_ce[0]),
    .we   (count_we[0]),
    .addr (count_addr[7:0]),
    .wdata(count_ram_wdata[127:0]),
    .rdata(count_ram_rdata[127:0])
  );

  lmr_count_engine u_engine1 (
    .clk          (count_clk),
    .rst_n        (core_rst_sync_n),
    .acc_lane     (acc_lane[11:6]),
    .acc_count    (acc_count[47:24]),
    .acc_epoch    (acc_epoch[7:4]),
    .acc_toggle   (acc_toggle[1]),
    .drain_arm    (drain_arm[1]),
    .drain_cancel (drain_cancel[1]),
    .drain_epoch  (drain_epoch),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_replace(drain_replace[1]),
    .drain_restart(drain_restart[1]),
    .drain_done   (drain_done[1]),
    .drain_busy   (drain_busy[1]),
    .drain_waiting(drain_waiting[1]),
    .drain_partial(drain_partial[1]),
    .drain_held   (drain_held[1]),
    .repair_start (repair_read_start[1]),
    .threshold    (threshold),
    .repair_valid (repair_read_valid[1]),
    .repair_good  (repair_read_good[3:2]),
    .ring_start   (count_start[1]),
    .ring_write   (count_write),
    .ring_word    (count_word),
    .ring_slot    (count_slot),
    .ring_wdata   (count_wdata),
    .ring_done    (count_done[1]),
    .read_data    (count_rdata[63:32]),
    .ram_ce       (count_ce[1]),
    .ram_we       (count_we[1]),
    .ram_addr     (count_addr[15:8]),
    .ram_wdata    (count_ram_wdata[255:128]),
    .ram_rdata    (count_ram_rdata[255:128])
  );

  lmr_count_ram u_count1 (
    .clk  (count_clk),
    .ce   (count_ce[1]),
    .we   (count_we[1]),
    .addr (count_addr[15:8]),
    .wdata(count_ram_wdata[255:128]),
    .rdata(count_ram_rdata[255:128])
  );

  lmr_count_engine u_engine2 (
    .clk          (count_clk),
    .rst_n        (core_rst_sync_n),
    .acc_lane     (acc_lane[17:12]),
    .acc_count    (acc_count[71:48]),
    .acc_epoch    (acc_epoch[11:8]),
    .acc_toggle   (acc_toggle[2]),
    .drain_arm    (drain_arm[2]),
    .drain_cancel (drain_cancel[2]),
    .drain_epoch  (drain_epoch),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_replace(drain_replace[2]),
    .drain_restart(drain_restart[2]),
    .drain_done   (drain_done[2]),
    .drain_busy   (drain_busy[2]),
    .drain_waiting(drain_waiting[2]),
    .drain_partial(drain_partial[2]),
    .drain_held   (drain_held[2]),
    .repair_start (repair_read_start[2]),
    .threshold    (threshold),
    .repair_valid (repair_read_valid[2]),
    .repair_good  (repair_read_good[5:4]),
    .ring_start   (count_start[2]),
    .ring_write   (count_write),
    .ring_word    (count_word),
    .ring_slot    (count_slot),
    .ring_wdata   (count_wdata),
    .ring_done    (count_done[2]),
    .read_data    (count_rdata[95:64]),
    .ram_ce       (count_ce[2]),
    .ram_we       (count_we[2]),
    .ram_addr     (count_addr[23:16]),
    .ram_wdata    (count_ram_wdata[383:256]),
    .ram_rdata    (count_ram_rdata[383:256])
  );

  lmr_count_ram u_count2 (
    .clk  (count_clk),
    .ce   (count_ce[2]),
    .we   (count_we[2]),
    .addr (count_addr[23:16]),
    .wdata(count_ram_wdata[383:256]),
    .rdata(count_ram_rdata[383:256])
  );

  lmr_count_engine u_engine3 (
    .clk          (count_clk),
    .rst_n        (core_rst_sync_n),
    .acc_lane     (acc_lane[23:18]),
    .acc_count    (acc_count[95:72]),
    .acc_epoch    (acc_epoch[15:12]),
    .acc_toggle   (acc_toggle[3]),
    .drain_arm    (drain_arm[3]),
    .drain_cancel (drain_cancel[3]),
    .drain_epoch  (drain_epoch),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_replace(drain_replace[3]),
    .drain_restart(drain_restart[3]),
    .drain_done   (drain_done[3]),
    .drain_busy   (drain_busy[3]),
    .drain_waiting(drain_waiting[3]),
    .drain_partial(drain_partial[3]),
    .drain_held   (drain_held[3]),
    .repair_start (repair_read_start[3]),
    .threshold    (threshold),
    .repair_valid (repair_read_valid[3]),
    .repair_good  (repair_read_good[7:6]),
    .ring_start   (count_start[3]),
    .ring_write   (count_write),
    .ring_word    (count_word),
    .ring_slot    (count_slot),
    .ring_wdata   (count_wdata),
    .ring_done    (count_done[3]),
    .read_data    (count_rdata[127:96]),
    .ram_ce       (count_ce[3]),
    .ram_we       (count_we[3]),
    .ram_addr     (count_addr[31:24]),
    .ram_wdata    (count_ram_wdata[511:384]),
    .ram_rdata    (count_ram_rdata[511:384])
  );

  lmr_count_ram u_count3 (
    .clk  (count_clk),
    .ce   (count_ce[3]),
    .we   (count_we[3]),
    .addr (count_addr[31:24]),
    .wdata(count_ram_wdata[511:384]),
    .rdata(count_ram_rdata[511:384])
  );

  // History flag slices, one beside each partition
  lmr_hist_slice u_hist_slice0 (
    .clk           (hist_clk),
    .rst_n         (core_rst_sync_n),
    .flags         (flag_lanes[33:0]),
    .mask          (hist_mask[33:0]),
    .trigger_enable(hist_enable[0]),
    .flags_q       (hist_flags[33:0]),
    .hit_q         (hist_hits[0])
  );

  lmr_hist_slice u_hist_slice1 (
    .clk           (hist_clk),
    .rst_n         (core_rst_sync_n),
    .flags         (flag_lanes[67:34]),
    .mask          (hist_mask[67:34]),
    .trigger_enable(hist_enable[1]),
    .flags_q       (hist_flags[67:34]),
    .hit_q         (hist_hits[1])
  );

  lmr_hist_slice u_hist_slice2 (
    .clk           (hist_clk),
    .rst_n         (core_rst_sync_n),
    .flags         (flag_lanes[101:68]),
    .mask          (hist_mask[101:68]),
    .trigger_enable(hist_enable[2]),
    .flags_q       (hist_flags[101:68]),
    .hit_q         (hist_hits[2])
  );

  lmr_hist_slice u_hist_slice3 (
    .clk           (hist_clk),
    .rst_n         (core_rst_sync_n),
    .flags         (flag_lanes[135:102]),
    .mask          (hist_mask[135:102]),
    .trigger_enable(hist_enable[3]),
    .flags_q       (hist_flags[135:102]),
    .hit_q         (hist_hits[3])
  );

  // History SRAMs
  lmr_hist_ram u_hist0 (
    .clk  (hist_clk),
    .ce   (hist_ce[0]),
    .we   (hist_we),
    .addr (hist_ram_addr),
    .wdata(hist_flags[33:0]),
    .rdata(hist_ram_rdata[33:0])
  );

  lmr_hist_ram u_hist1 (
    .clk  (hist_clk),
    .ce   (hist_ce[1]),
    .we   (hist_we),
    .addr (hist_ram_addr),
    .wdata(hist_flags[67:34]),
    .rdata(hist_ram_rdata[67:34])
  );

  lmr_hist_ram u_hist2 (
    .clk  (hist_clk),
    .ce   (hist_ce[2]),
    .we   (hist_we),
    .addr (hist_ram_addr),
    .wdata(hist_flags[101:68]),
    .rdata(hist_ram_rdata[101:68])
  );

  lmr_hist_ram u_hist3 (
    .clk  (hist_clk),
    .ce   (hist_ce[3]),
    .we   (hist_we),
    .addr (hist_ram_addr),
    .wdata(hist_flags[135:102]),
    .rdata(hist_ram_rdata[135:102])
  );

  lmr_history u_history (
    .clk            (hist_clk),
    .rst_n          (core_rst_sync_n),
    .hits           (hist_hits),
    .post_count     (hist_post),
    .rearm          (hist_rearm),
    .manual_trigger (hist_trigger),
    .read_start     (hist_start),
    .read_module    (hist_module),
    .read_half      (hist_half),
    .read_entry     (hist_addr),
    .read_done      (hist_done),
    .read_data      (hist_rdata),
    .frozen         (hist_frozen),
    .trigger_entry  (hist_entry),
    .trigger_modules(hist_modules),
    .ram_ce         (hist_ce),
    .ram_we         (hist_we),
    .ram_addr       (hist_ram_addr),
    .ram_rdata      (hist_ram_rdata)
  );

  // Flit output registers, which decide each word from the lane stage
  lmr_flit_out u_flit (
    .clk       (flit_clk),
    .rst_n     (core_rst_sync_n),
    .lane_data (lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .dsk_sdm   (dsk_sdm),
    .sts_wrst  (sts_wrst),
    .grant     (flit_grant),
    .arm       (flit_arm),
    .flit_data (flit_data),
    .flit_valid(flit_valid),
    .flit_start(flit_start)
  );

  // Alignment, sweeps and repair on the scheduler branch
  lmr_link u_link (
    .clk             (sched_clk),
    .rst_n           (core_rst_sync_n),
    .lane_valid      (lane_valid_q),
    .lane_start      (lane_start_q),
    .dsk_sdm         (dsk_sdm_q),
    .dsk_found       (dsk_found_q),
    .dsk_phase       (dsk_phase_q),
    .sts_running     (sts_running_q),
    .sts_wrst        (sts_wrst_q),
    .flit_start      (flit_start),
    .flit_grant      (flit_grant),
    .flit_arm        (flit_arm),
    .dsk_search      (dsk_search),
    .dsk_offset      (dsk_offset),
    .dsk_lane        (dsk_lane),
    .align_start     (rx_align_start),
    .idle_enter      (rx_idle_enter),
    .idle_flit       (rx_payload[15:0]),
    .force_align     (force_align),
    .restart         (idle_restart),
    .train_req       (train_req),
    .loss            (link_loss),
    .partitions_ready(partitions_ready),
    .maps            (maps),
    .flit_lead       (flit_lead),
    .prop_flit       (prop_flit),
    .prop_load       (prop_load),
    .at_load         (at_load),
    .at_prop         (at_prop),
    .prop_acked      (prop_acked),
    .link_code       (link_code),
    .flit_count      (flit_count),
    .lead_flit       (lead_flit),
    .align_fail      (align_fail),
    .wait_start      (wait_start),
    .link_idle       (link_idle),
    .in_train        (in_train),
    .data_mode       (data_mode),
    .hold_mode       (hold_mode),
    .maps_free       (maps_free),
    .sweep_window    (sweep_window),
    .tx_toggle       (tx_raise[1]),
    .tx_message      (tx_messages[63:0]),
    .tx_sent_toggle  (tx_sent[1])
  );

  lmr_scheduler u_sched (
    .clk             (sched_clk),
    .rst_n           (core_rst_sync_n),
    .sweep_start     (rx_sweep_req),
    .sweep_payload   (rx_payload[49:0]),
    .settle          (settle),
    .home_code       (home_code),
    .cfg_mode        (sched_mode),
    .cfg_window      (sched_window),
    .cfg_cnt_toggle  (sched_cnt_toggle),
    .cfg_cnt_epoch   (sched_cnt_epoch),
    .cfg_ofs_toggle  (sched_ofs_toggle),
    .cfg_ofs_code    (sched_ofs_code),
    .cfg_ofs_mask    (sched_ofs_mask),
    .cfg_ofs_hold    (sched_ofs_hold),
    .sts_ofs_ack     (sts_ofs_ack_q),
    .sts_wrst        (sts_wrst_q),
    .partitions_ready(partitions_ready),
    .drain_arm       (drain_arm),
    .drain_cancel    (drain_cancel),
    .drain_epoch     (drain_epoch),
    .drain_offset    (drain_offset),
    .drain_mask      (drain_mask),
    .drain_replace   (drain_replace),
    .drain_restart   (drain_restart),
    .drain_done      (drain_done),
    .drain_busy      (drain_busy),
    .drain_waiting   (drain_waiting),
    .drain_partial   (drain_partial),
    .train_req       (train_req),
    .in_train        (in_train),
    .repair_start    (repair_start),
    .repair_modules  (repair_modules),
    .repair_lanes    (repair_lanes),
    .repair_analysed (repair_analysed),
    .repair_bad_lanes(repair_bad_lanes),
    .repair_proposed (repair_proposed),
    .repair_active   (repair_active),
    .repair_apply    (repair_apply),
    .tx_toggle       (tx_raise[3]),
    .tx_message      (tx_messages[191:128]),
    .tx_sent_toggle  (tx_sent[3]),
    .timeout_event   (timeout_event),
    .sweep_active    (sweep_active)
  );

  lmr_repair u_repair (
    .clk           (sched_clk),
    .rst_n         (core_rst_sync_n),
    .start         (repair_start),
    .start_modules (repair_modules),
    .start_lanes   (repair_lanes),
    .analysed      (repair_analysed),
    .bad_lanes     (repair_bad_lanes),
    .proposed      (repair_proposed),
    .too_many      (too_many),
    .apply         (repair_apply),
    .min_run       (min_run),
    .read_start    (repair_read_start),
    .read_valid    (repair_read_valid),
    .read_good     (repair_read_good),
    .data_mode     (data_mode),
    .hold_mode     (hold_mode),
    .link_idle     (link_idle),
    .maps_free     (maps_free),
    .at_load       (at_load),
    .at_prop       (at_prop),
    .flit_start    (flit_start),
    .repair_ack    (rx_repair_ack),
    .repair_nack   (rx_repair_nack),
    .answerable    (answerable),
    .prop_flit     (prop_flit),
    .prop_load     (prop_load),
    .prop_acked    (prop_acked),
    .tx_toggle     (tx_raise[2]),
    .tx_message    (tx_messages[127:64]),
    .tx_sent_toggle(tx_sent[2]),
    .tx_sent_flit  (tx_sent_flit),
    .maps          (maps),
    .select_map    (select_map),
    .select_load   (select_load),
    .repair_active (repair_active)
  );

  // Idle control, sideband and registers, ungated
  lmr_idle u_idle (
    .clk             (core_root),
    .rst_n           (core_rst_sync_n),
    .idle_enter      (rx_idle_enter),
    .idle_exit       (rx_idle_exit),
    .force_exit      (force_idle_exit),
    .link_idle       (link_idle),
    .busy            (sweep_active || repair_active || drain_busy != 4'd0),
    .wake_count      (wake_count),
    .wake_hist       (wake_hist),
    .loss            (link_loss),
    .drains_held     (drain_held != 4'd0),
    .partitions_ready(partitions_ready),
    .enable_mod      (enable_mod),
    .enable_count    (enable_count),
    .enable_hist     (enable_hist),
    .enable_flit     (enable_flit),
    .enable_sched    (enable_sched),
    .partition_rst_n (partition_rst_n),
    .restart         (idle_restart),
    .idle_state      (idle_state),
    .tx_toggle       (tx_raise[4]),
    .tx_message      (tx_messages[255:192])
  );

  lmr_sb_rx u_sb_rx (
    .clk          (core_root),
    .rst_n        (core_rst_sync_n),
    .sb_rx_valid  (sb_rx_valid),
    .sb_rx_data   (sb_rx_data),
    .sb_rx_ready  (sb_rx_ready),
    .idle_state   (idle_state),
    .wait_start   (wait_start),
    .sweep_busy   (sweep_active || repair_active),
    .sweep_window (sweep_window),
    .answerable   (answerable),
    .prop_flit    (prop_flit),
    .repair_ack   (rx_repair_ack),
    .repair_nack  (rx_repair_nack),
    .align_start  (rx_align_start),
    .sweep_req    (rx_sweep_req),
    .idle_enter   (rx_idle_enter),
    .idle_exit    (rx_idle_exit),
    .payload      (rx_payload),
    .refuse       (rx_refuse),
    .refuse_opcode(rx_refuse_opcode),
    .awake        (sb_awake)
  );

  lmr_sb_tx u_sb_tx (
    .clk          (core_root),
    .rst_n        (core_rst_sync_n),
    .awake        (sb_awake),
    .sb_tx_valid  (sb_tx_valid),
    .sb_tx_data   (sb_tx_data),
    .sb_tx_ready  (sb_tx_ready),
    .refuse       (rx_refuse),
    .refuse_opcode(rx_refuse_opcode),
    .raise_toggle (tx_raise),
    .messages     (tx_messages),
    .sent_toggle  (tx_sent),
    .lead_flit    (lead_flit),
    .sent_flit    (tx_sent_flit)
  );

  lmr_regs u_regs (
    .clk            (core_root),
    .rst_n          (core_rst_sync_n),
    .request        (ring_request),
    .request_write  (ring_request_write),
    .request_address(ring_request_address),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .active         (ring_active),
    .reply_result   (ring_reply_result),
    .reply_data     (ring_reply_data),
    .settle         (settle),
    .threshold      (threshold),
    .min_run        (min_run),
    .flit_lead      (flit_lead),
    .home_code      (home_code),
    .hist_post      (hist_post),
    .hist_enable    (hist_enable),
    .hist_mask      (hist_mask),
    .force_align    (force_align),
    .force_idle_exit(force_idle_exit),
    .hist_rearm     (hist_rearm),
    .hist_trigger   (hist_trigger),
    .link_code      (link_code),
    .idle_state     (idle_state),
    .sweep_active   (sweep_active),
    .repair_active  (repair_active),
    .hist_frozen    (hist_frozen),
    .hist_entry     (hist_entry),
    .hist_modules   (hist_modules),
    .dsk_offsets    (dsk_offset),
    .maps           (maps),
    .flit_count     (flit_count),
    .eb_overflow    (sts_eb_overflow_q),
    .eb_underflow   (sts_eb_underflow_q),
    .mod_enabled    (mod_enabled),
    .timeout_event  (timeout_event),
    .sts_wrst       (sts_wrst_q),
    .too_many       (too_many),
    .align_fail     (align_fail),
    .count_start    (count_start),
    .count_write    (count_write),
    .count_word     (count_word),
    .count_slot     (count_slot),
    .count_wdata    (count_wdata),
    .count_done     (count_done),
    .count_rdata    (count_rdata),
    .count_enabled  (count_enabled),
    .wake_count     (wake_count),
    .hist_start     (hist_start),
    .hist_module    (hist_module),
    .hist_half      (hist_half),
    .hist_addr      (hist_addr),
    .hist_done      (hist_done),
    .hist_rdata     (hist_rdata),
    .hist_enabled   (hist_enabled),
    .wake_hist      (wake_hist)
  );

  // Ring node on its own clock
  lmr_ring_node u_ring (
    .clk            (ring_root),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_rst_sync_n),
    .request        (ring_request),
    .request_write  (ring_request_write),
    .request_address(ring_request_address),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .active         (ring_active),
    .reply_result   (ring_reply_result),
    .reply_data     (ring_reply_data)
  );

endmodule
