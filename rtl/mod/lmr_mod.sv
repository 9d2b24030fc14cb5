// Lane margin monitor partition
module lmr_mod #(
  // Set from the partition's synthesized size; instances never override it
  parameter int DESKEW_WORDS = 2
) (
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic [271:0] phy_data,
  input  logic [271:0] phy_shadow,
  input  logic         phy_valid,
  output logic [169:0] phy_offset,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [255:0] lane_data,
  output logic         lane_valid,
  output logic         lane_start,
  output logic         dsk_sdm,
  output logic [33:0]  flag_lanes,
  input  logic [5:0]   acc_lane,
  output logic [23:0]  acc_count,
  output logic [3:0]   acc_epoch,
  output logic         acc_toggle,
  input  logic         cfg_mode,
  input  logic [4:0]   cfg_window,
  input  logic         cfg_cnt_toggle,
  input  logic [3:0]   cfg_cnt_epoch,
  input  logic         cfg_ofs_toggle,
  input  logic [4:0]   cfg_ofs_code,
  input  logic [33:0]  cfg_ofs_mask,
  output logic         sts_ofs_ack,
  input  logic [5:0]   dsk_offset,
  input  logic [5:0]   dsk_lane,
  input  logic         dsk_search,
  output logic         dsk_found,
  output logic [2:0]   dsk_phase,
  input  logic [63:0]  rmp_sel,
  output logic         sts_running,
  output logic         sts_wrst,
  output logic         sts_eb_overflow,
  output logic         sts_eb_underflow,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout, so these inputs have no load here
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         word_clk;
  logic         check_clk;
  logic         snapshot_clk;
  logic         clk;
  logic         w_rst_n;
  logic         training;
  logic         mode_reference;
  logic         restart;
  logic         valid_captured;
  logic         valid_counted;
  logic [271:0] data_captured;
  logic [33:0]  flags_captured;
  logic [3:0]   mismatches [34];
  logic         window_clear;
  logic         window_active;
  logic         window_capture;
  logic [815:0] snapshot;
  logic [3:0]   snapshot_epoch;
  logic         snapshot_toggle;
  logic         ofs_ack;
  logic [271:0] read_data;
  logic [33:0]  read_flags;
  logic         read_valid;
  logic [271:0] aligned;

  assign scan_out = '0;

  // Clock roots
  lmr_clock_mux u_word_clock_mux (
    .clk      (wclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (word_clk)
  );

  lmr_clock_mux u_core_clock_mux (
    .clk      (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk)
  );

  lmr_reset_sync u_word_reset_sync (
    .clk   (word_clk),
    .arst_n(wrst_n),
    .rst_n (w_rst_n)
  );

  // Word side configuration
  lmr_sync u_sync_mode (
    .clk(word_clk),
    .d  (cfg_mode),
    .q  (training)
  );

  always_ff @(posedge word_clk) begin
    mode_reference <= training;
  end

  assign restart = training != mode_reference;

  // Capture the valid bit on the falling edge, with the lanes' data
  always_ff @(negedge word_clk) begin
    if (!w_rst_n) begin
      valid_captured <= 1'b0;
    end else begin
      valid_captured <= phy_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    if (!w_rst_n) begin
      valid_counted <= 1'b0;
    end else begin
      valid_counted <= valid_captured;
    end
  end

  // Gate the checkers with the valid bit and the snapshot with its capture
  lmr_clock_gate u_check_clock_gate (
    .clk        (word_clk),
    .enable     (valid_captured || restart || !w_rst_n),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  lmr_clock_gate u_snapshot_clock_gate (
    .clk        (word_clk),
    .enable     (window_capture),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // Lane checks and accumulators
  for (genvar lane = 0; lane < 34; lane++) begin : g_lane
    lmr_lane_check u_check (
      .clk       (word_clk),
      .check_clk (check_clk),
      .rst_n     (w_rst_n),
      .training  (training),
      .restart   (restart),
      .phy_data  (phy_data[8*lane +: 8]),
      .phy_shadow(phy_shadow[8*lane +: 8]),
      .valid     (valid_captured),
      .data      (data_captured[8*lane +: 8]),
      .flag      (flags_captured[lane]),
      .mismatches(mismatches[lane])
    );

    lmr_accumulator u_accumulator (
      .clk         (word_clk),
      .snapshot_clk(snapshot_clk),
      .clear       (window_clear),
      .active      (window_active),
      .mismatches  (mismatches[lane]),
      .snapshot    (snapshot[24*lane +: 24])
    );
  end

  lmr_window u_window (
    .clk            (word_clk),
    .rst_n          (w_rst_n),
    .cnt_toggle     (cfg_cnt_toggle),
    .cnt_epoch      (cfg_cnt_epoch),
    .window_code    (cfg_window),
    .word_valid     (valid_counted),
    .clear          (window_clear),
    .active         (window_active),
    .capture        (window_capture),
    .snapshot_epoch (snapshot_epoch),
    .snapshot_toggle(snapshot_toggle)
  );

  lmr_offset_codes u_offset_codes (
    .clk       (word_clk),
    .rst_n     (w_rst_n),
    .ofs_toggle(cfg_ofs_toggle),
    .ofs_code  (cfg_ofs_code),
    .ofs_mask  (cfg_ofs_mask),
    .ofs_ack   (ofs_ack),
    .phy_offset(phy_offset)
  );

  // Crossing to the core clock
  lmr_elastic_buffer #(.WIDTH(306)) u_elastic_buffer (
    .wclk        (word_clk),
    .w_rst_n     (w_rst_n),
    .test_enable (scan_en),
    .write_data  ({flags_captured, data_captured}),
    .write_valid (valid_captured),
    .core_clk    (clk),
    .core_rst_n  (core_rst_n),
    .read_data   ({read_flags, read_data}),
    .read_valid  (read_valid),
    .running     (sts_running),
    .word_restart(sts_wrst),
    .overflow    (sts_eb_overflow),
    .underflow   (sts_eb_underflow)
  );

  lmr_sync u_sync_ofs_ack (
    .clk(clk),
    .d  (ofs_ack),
    .q  (sts_ofs_ack)
  );

  // Core side
  lmr_deskew #(.DESKEW_WORDS(DESKEW_WORDS)) u_deskew (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .word      (read_data),
    .flags     (read_flags),
    .valid     (read_valid),
    .dsk_offset(dsk_offset),
    .dsk_lane  (dsk_lane),
    .dsk_search(dsk_search),
    .aligned   (aligned),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .dsk_sdm   (dsk_sdm),
    .flag_lanes(flag_lanes),
    .dsk_found (dsk_found),
    .dsk_phase (dsk_phase)
  );

  lmr_remap u_remap (
    .clk      (clk),
    .aligned  (aligned),
    .rmp_sel  (rmp_sel),
    .lane_data(lane_data)
  );

  lmr_drain u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .snapshot       (snapshot),
    .snapshot_epoch (snapshot_epoch),
    .snapshot_toggle(snapshot_toggle),
    .acc_lane       (acc_lane),
    .acc_count      (acc_count),
    .acc_epoch      (acc_epoch),
    .acc_toggle     (acc_toggle)
  );

endmodule
