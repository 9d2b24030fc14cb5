// Scheduler against a mutant of it, with SWEEP_DONE taken by a transmitter that obeys the handshake
module sweep_done_wait_miter (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         sched_enable,
  input  logic         sweep_start,
  input  logic [49:0]  sweep_payload,
  input  logic [15:0]  settle,
  input  logic [4:0]   home_code,
  input  logic [3:0]   sts_ofs_ack,
  input  logic [3:0]   sts_wrst,
  input  logic         partitions_ready,
  input  logic [3:0]   drain_done,
  input  logic [3:0]   drain_busy,
  input  logic [3:0]   drain_waiting,
  input  logic [3:0]   drain_partial,
  input  logic         in_train,
  input  logic         repair_analysed,
  input  logic [7:0]   repair_bad_lanes,
  input  logic         repair_proposed,
  input  logic         repair_active,
  input  logic         accept,
  output logic         differ
);

  logic         rst_n;
  logic [1:0]   reset_count;
  logic         sched_clk;
  logic         sched_enabled;
  logic         sent;
  logic         reset_last;
  logic         toggle_last;
  logic         sent_last;
  logic [63:0]  design_message;
  logic [63:0]  mutant_message;
  logic         outstanding;
  logic         early_raise;
  logic         design_cfg_mode;
  logic [4:0]   design_cfg_window;
  logic         design_cfg_cnt_toggle;
  logic [3:0]   design_cfg_cnt_epoch;
  logic [3:0]   design_cfg_ofs_toggle;
  logic [4:0]   design_cfg_ofs_code;
  logic [33:0]  design_cfg_ofs_mask;
  logic [3:0]   design_cfg_ofs_hold;
  logic [3:0]   design_drain_arm;
  logic [3:0]   design_drain_cancel;
  logic [3:0]   design_drain_epoch;
  logic [4:0]   design_drain_offset;
  logic [33:0]  design_drain_mask;
  logic [3:0]   design_drain_replace;
  logic [3:0]   design_drain_restart;
  logic         design_train_req;
  logic         design_repair_start;
  logic [3:0]   design_repair_modules;
  logic [33:0]  design_repair_lanes;
  logic         design_repair_apply;
  logic         design_tx_toggle;
  logic [3:0]   design_timeout_event;
  logic         design_sweep_active;
  logic         mutant_cfg_mode;
  logic [4:0]   mutant_cfg_window;
  logic         mutant_cfg_cnt_toggle;
  logic [3:0]   mutant_cfg_cnt_epoch;
  logic [3:0]   mutant_cfg_ofs_toggle;
  logic [4:0]   mutant_cfg_ofs_code;
  logic [33:0]  mutant_cfg_ofs_mask;
  logic [3:0]   mutant_cfg_ofs_hold;
  logic [3:0]   mutant_drain_arm;
  logic [3:0]   mutant_drain_cancel;
  logic [3:0]   mutant_drain_epoch;
  logic [4:0]   mutant_drain_offset;
  logic [33:0]  mutant_drain_mask;
  logic [3:0]   mutant_drain_replace;
  logic [3:0]   mutant_drain_restart;
  logic         mutant_train_req;
  logic         mutant_repair_start;
  logic [3:0]   mutant_repair_modules;
  logic [33:0]  mutant_repair_lanes;
  logic         mutant_repair_apply;
  logic         mutant_tx_toggle;
  logic [3:0]   mutant_timeout_event;
  logic         mutant_sweep_active;

  // Hold every core reset for at least 4 cycles, as the top's reset pin does. The root gate opens in
  // reset, so the scheduler sees it too.
  always_ff @(posedge clk) begin
    if (!rst_in) begin
      reset_count <= 2'd3;
    end else if (reset_count != 2'd0) begin
      reset_count <= reset_count - 2'd1;
    end
  end

  assign rst_n = rst_in && reset_count == 2'd0;

  lmr_root_gate u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sched_enable),
    .test_enable(1'b0),
    .gated_clk  (sched_clk),
    .enabled    (sched_enabled)
  );

  // Take SWEEP_DONE as the transmitter does, only while its raise is outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else if (accept && sent != design_tx_toggle) begin
      sent <= design_tx_toggle;
    end
  end

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    toggle_last <= design_tx_toggle;
    sent_last <= sent;
  end

  lmr_scheduler u_design (
    .clk             (sched_clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_start),
    .sweep_payload   (sweep_payload),
    .settle          (settle),
    .home_code       (home_code),
    .sts_ofs_ack     (sts_ofs_ack),
    .sts_wrst        (sts_wrst),
    .partitions_ready(partitions_ready),
    .drain_done      (drain_done),
    .drain_busy      (drain_busy),
    .drain_waiting   (drain_waiting),
    .drain_partial   (drain_partial),
    .in_train        (in_train),
    .repair_analysed (repair_analysed),
    .repair_bad_lanes(repair_bad_lanes),
    .repair_proposed (repair_proposed),
    .repair_active   (repair_active),
    .tx_sent_toggle  (sent),
    .cfg_mode        (design_cfg_mode),
    .cfg_window      (design_cfg_window),
    .cfg_cnt_toggle  (design_cfg_cnt_toggle),
    .cfg_cnt_epoch   (design_cfg_cnt_epoch),
    .cfg_ofs_toggle  (design_cfg_ofs_toggle),
    .cfg_ofs_code    (design_cfg_ofs_code),
    .cfg_ofs_mask    (design_cfg_ofs_mask),
    .cfg_ofs_hold    (design_cfg_ofs_hold),
    .drain_arm       (design_drain_arm),
    .drain_cancel    (design_drain_cancel),
    .drain_epoch     (design_drain_epoch),
    .drain_offset    (design_drain_offset),
    .drain_mask      (design_drain_mask),
    .drain_replace   (design_drain_replace),
    .drain_restart   (design_drain_restart),
    .train_req       (design_train_req),
    .repair_start    (design_repair_start),
    .repair_modules  (design_repair_modules),
    .repair_lanes    (design_repair_lanes),
    .repair_apply    (design_repair_apply),
    .tx_toggle       (design_tx_toggle),
    .timeout_event   (design_timeout_event),
    .sweep_active    (design_sweep_active),
    .tx_message      (design_message)
  );

  lmr_scheduler_mutant u_mutant (
    .clk             (sched_clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_start),
    .sweep_payload   (sweep_payload),
    .settle          (settle),
    .home_code       (home_code),
    .sts_ofs_ack     (sts_ofs_ack),
    .sts_wrst        (sts_wrst),
    .partitions_ready(partitions_ready),
    .drain_done      (drain_done),
    .drain_busy      (drain_busy),
    .drain_waiting   (drain_waiting),
    .drain_partial   (drain_partial),
    .in_train        (in_train),
    .repair_analysed (repair_analysed),
    .repair_bad_lanes(repair_bad_lanes),
    .repair_proposed (repair_proposed),
    .repair_active   (repair_active),
    .tx_sent_toggle  (sent),
    .cfg_mode        (mutant_cfg_mode),
    .cfg_window      (mutant_cfg_window),
    .cfg_cnt_toggle  (mutant_cfg_cnt_toggle),
    .cfg_cnt_epoch   (mutant_cfg_cnt_epoch),
    .cfg_ofs_toggle  (mutant_cfg_ofs_toggle),
    .cfg_ofs_code    (mutant_cfg_ofs_code),
    .cfg_ofs_mask    (mutant_cfg_ofs_mask),
    .cfg_ofs_hold    (mutant_cfg_ofs_hold),
    .drain_arm       (mutant_drain_arm),
    .drain_cancel    (mutant_drain_cancel),
    .drain_epoch     (mutant_drain_epoch),
    .drain_offset    (mutant_drain_offset),
    .drain_mask      (mutant_drain_mask),
    .drain_replace   (mutant_drain_replace),
    .drain_restart   (mutant_drain_restart),
    .train_req       (mutant_train_req),
    .repair_start    (mutant_repair_start),
    .repair_modules  (mutant_repair_modules),
    .repair_lanes    (mutant_repair_lanes),
    .repair_apply    (mutant_repair_apply),
    .tx_toggle       (mutant_tx_toggle),
    .timeout_event   (mutant_timeout_event),
    .sweep_active    (mutant_sweep_active),
    .tx_message      (mutant_message)
  );

  // The transmitter reads SWEEP_DONE only while it is outstanding and out of reset, so the messages
  // are compared then. The gated scheduler may take its reset one edge after the transmitter, which
  // reads nothing meanwhile. A raise while one is outstanding would break the transmitter's side of
  // the handshake.
  assign outstanding = rst_n && design_tx_toggle != sent;
  assign early_raise = reset_last && design_tx_toggle != toggle_last && toggle_last != sent_last;

  assign differ = {design_cfg_mode, design_cfg_window, design_cfg_cnt_toggle, design_cfg_cnt_epoch, design_cfg_ofs_toggle, design_cfg_ofs_code, design_cfg_ofs_mask, design_cfg_ofs_hold, design_drain_arm, design_drain_cancel, design_drain_epoch, design_drain_offset, design_drain_mask, design_drain_replace, design_drain_restart, design_train_req, design_repair_start, design_repair_modules, design_repair_lanes, design_repair_apply, design_tx_toggle, design_timeout_event, design_sweep_active} != {mutant_cfg_mode, mutant_cfg_window, mutant_cfg_cnt_toggle, mutant_cfg_cnt_epoch, mutant_cfg_ofs_toggle, mutant_cfg_ofs_code, mutant_cfg_ofs_mask, mutant_cfg_ofs_hold, mutant_drain_arm, mutant_drain_cancel, mutant_drain_epoch, mutant_drain_offset, mutant_drain_mask, mutant_drain_replace, mutant_drain_restart, mutant_train_req, mutant_repair_start, mutant_repair_modules, mutant_repair_lanes, mutant_repair_apply, mutant_tx_toggle, mutant_timeout_event, mutant_sweep_active} ||
                  (outstanding && design_message != mutant_message) ||
                  early_raise;

endmodule
