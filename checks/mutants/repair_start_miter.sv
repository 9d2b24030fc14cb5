// Sweep request path, scheduler and repair: the repair's start only while it is idle
module repair_start_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sched_enable,
  input  logic         sb_rx_valid,
  input  logic [63:0]  sb_rx_data,
  input  logic [1:0]   idle_state,
  input  logic         wait_start,
  input  logic         sweep_window,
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
  input  logic         sched_sent_toggle,
  input  logic [4:0]   min_run,
  input  logic [3:0]   read_valid,
  input  logic [7:0]   read_good,
  input  logic         data_mode,
  input  logic         hold_mode,
  input  logic         link_idle,
  input  logic         maps_free,
  input  logic         at_load,
  input  logic         at_prop,
  input  logic         flit_start,
  input  logic         tx_sent_toggle,
  input  logic [15:0]  tx_sent_flit,
  output logic         differ
);

  logic         sched_clk;
  logic         sched_enabled;
  logic         repair_ack;
  logic         repair_nack;
  logic         sweep_req;
  logic [49:0]  payload;
  logic         sweep_active;
  logic         repair_start;
  logic [3:0]   repair_modules;
  logic [33:0]  repair_lanes;
  logic         repair_apply;
  logic         analysed;
  logic [7:0]   bad_lanes;
  logic         proposed;
  logic [3:0]   too_many;
  logic [3:0]   read_start;
  logic         prop_load;
  logic         prop_acked;
  logic         answerable;
  logic [15:0]  prop_flit;
  logic         tx_toggle;
  logic [63:0]  tx_message;
  logic [47:0]  maps;
  logic [11:0]  select_map;
  logic [3:0]   select_load;
  logic         repair_active;

  // The receiver takes SWEEP_REQ only while no sweep or repair is active, as in the top
  lmr_sb_rx u_sb_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sb_rx_valid  (sb_rx_valid),
    .sb_rx_data   (sb_rx_data),
    .sb_rx_ready  (),
    .idle_state   (idle_state),
    .wait_start   (wait_start),
    .sweep_busy   (sweep_active || repair_active),
    .sweep_window (sweep_window),
    .answerable   (answerable),
    .prop_flit    (prop_flit),
    .repair_ack   (repair_ack),
    .repair_nack  (repair_nack),
    .align_start  (),
    .sweep_req    (sweep_req),
    .idle_enter   (),
    .idle_exit    (),
    .payload      (payload),
    .refuse       (),
    .refuse_opcode(),
    .awake        ()
  );

  lmr_root_gate u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sched_enable),
    .test_enable(1'b0),
    .gated_clk  (sched_clk),
    .enabled    (sched_enabled)
  );

  lmr_scheduler u_sched (
    .clk             (sched_clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_req),
    .sweep_payload   (payload),
    .settle          (settle),
    .home_code       (home_code),
    .cfg_mode        (),
    .cfg_window      (),
    .cfg_cnt_toggle  (),
    .cfg_cnt_epoch   (),
    .cfg_ofs_toggle  (),
    .cfg_ofs_code    (),
    .cfg_ofs_mask    (),
    .cfg_ofs_hold    (),
    .sts_ofs_ack     (sts_ofs_ack),
    .sts_wrst        (sts_wrst),
    .partitions_ready(partitions_ready),
    .drain_arm       (),
    .drain_cancel    (),
    .drain_epoch     (),
    .drain_offset    (),
    .drain_mask      (),
    .drain_replace   (),
    .drain_restart   (),
    .drain_done      (drain_done),
    .drain_busy      (drain_busy),
    .drain_waiting   (drain_waiting),
    .drain_partial   (drain_partial),
    .train_req       (),
    .in_train        (in_train),
    .repair_start    (repair_start),
    .repair_modules  (repair_modules),
    .repair_lanes    (repair_lanes),
    .repair_analysed (analysed),
    .repair_bad_lanes(bad_lanes),
    .repair_proposed (proposed),
    .repair_active   (repair_active),
    .repair_apply    (repair_apply),
    .tx_toggle       (),
    .tx_message      (),
    .tx_sent_toggle  (sched_sent_toggle),
    .timeout_event   (),
    .sweep_active    (sweep_active)
  );

  lmr_repair u_repair (
    .clk          (sched_clk),
    .rst_n        (rst_n),
    .start        (repair_start),
    .start_modules(repair_modules),
    .start_lanes  (repair_lanes),
    .apply        (repair_apply),
    .repair_ack   (repair_ack),
    .repair_nack  (repair_nack),
    .min_run      (min_run),
    .read_valid   (read_valid),
    .read_good    (read_good),
    .data_mode    (data_mode),
    .hold_mode    (hold_mode),
    .link_idle    (link_idle),
    .maps_free    (maps_free),
    .at_load      (at_load),
    .at_prop      (at_prop),
    .flit_start   (flit_start),
    .tx_sent_toggle(tx_sent_toggle),
    .tx_sent_flit (tx_sent_flit),
    .analysed     (analysed),
    .bad_lanes    (bad_lanes),
    .proposed     (proposed),
    .too_many     (too_many),
    .read_start   (read_start),
    .answerable   (answerable),
    .prop_flit    (prop_flit),
    .prop_load    (prop_load),
    .prop_acked   (prop_acked),
    .tx_toggle    (tx_toggle),
    .tx_message   (tx_message),
    .maps         (maps),
    .select_map   (select_map),
    .select_load  (select_load),
    .repair_active(repair_active)
  );

  // The mutant differs from the design only when the start comes while the repair is neither idle
  // nor picking a module, which this output flags
  assign differ = repair_start && repair_active;

endmodule
