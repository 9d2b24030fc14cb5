// Sweep request path, scheduler, and the repair against its mutant
module repair_start_miter #(
  // Refuse SWEEP_REQ while the repair is active, as the top's receiver does
  parameter bit REPAIR_GUARD = 1'b1
) (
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
  logic         mutant_analysed;
  logic [7:0]   mutant_bad_lanes;
  logic         mutant_proposed;
  logic [3:0]   mutant_too_many;
  logic [3:0]   mutant_read_start;
  logic         mutant_answerable;
  logic [15:0]  mutant_prop_flit;
  logic         mutant_prop_load;
  logic         mutant_prop_acked;
  logic         mutant_tx_toggle;
  logic [63:0]  mutant_tx_message;
  logic [47:0]  mutant_maps;
  logic [11:0]  mutant_select_map;
  logic [3:0]   mutant_select_load;
  logic         mutant_repair_active;

  logic         outputs_differ;
  logic         start_while_active;
  logic         start_alone;
  logic         sweep_alone;
  logic         analysis_open;
  logic         report_open;
  logic         apply_open;
  logic         idle_open;
  logic         request_alone;

  // State codes of lmr_scheduler and lmr_repair, in the order of their enumerations. A code that
  // no longer matches breaks an invariant, so the proof fails rather than passes.
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_TRAIN = 4'd1;
  localparam logic [3:0] S_FINISH = 4'd11;
  localparam logic [3:0] S_REPAIR = 4'd12;
  localparam logic [3:0] S_REPORT = 4'd13;
  localparam logic [3:0] S_REPORT_SENT = 4'd14;
  localparam logic [3:0] S_RELEASE = 4'd15;
  localparam logic [3:0] R_IDLE = 4'd0;
  localparam logic [3:0] R_PICK = 4'd1;
  localparam logic [3:0] R_SCAN = 4'd2;
  localparam logic [3:0] R_MAP = 4'd3;
  localparam logic [3:0] R_REPORT = 4'd4;
  localparam logic [3:0] R_APPLY = 4'd5;
  localparam logic [3:0] A_PICK = 4'd6;
  localparam logic [3:0] A_OPEN = 4'd10;

  // Take SWEEP_REQ only while no sweep or repair is active
  lmr_sb_rx u_sb_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sb_rx_valid  (sb_rx_valid),
    .sb_rx_data   (sb_rx_data),
    .sb_rx_ready  (),
    .idle_state   (idle_state),
    .wait_start   (wait_start),
    .sweep_busy   (sweep_active || (REPAIR_GUARD && repair_active)),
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

  // Give the mutant the start only while the repair is idle. This filter changes no trace, because
  // the same output proves that no start comes while the repair is active, and it lets the prover
  // match the mutant's registers with the design's.
  lmr_repair_mutant u_mutant (
    .clk          (sched_clk),
    .rst_n        (rst_n),
    .start        (repair_start && !repair_active),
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
    .analysed     (mutant_analysed),
    .bad_lanes    (mutant_bad_lanes),
    .proposed     (mutant_proposed),
    .too_many     (mutant_too_many),
    .read_start   (mutant_read_start),
    .answerable   (mutant_answerable),
    .prop_flit    (mutant_prop_flit),
    .prop_load    (mutant_prop_load),
    .prop_acked   (mutant_prop_acked),
    .tx_toggle    (mutant_tx_toggle),
    .tx_message   (mutant_tx_message),
    .maps         (mutant_maps),
    .select_map   (mutant_select_map),
    .select_load  (mutant_select_load),
    .repair_active(mutant_repair_active)
  );

  // Outputs of the repair and its mutant in any cycle
  assign outputs_differ = {analysed, bad_lanes, proposed, too_many, read_start, answerable, prop_flit, prop_load,
                           prop_acked, tx_toggle, tx_message, maps, select_map, select_load, repair_active}
                       != {mutant_analysed, mutant_bad_lanes, mutant_proposed, mutant_too_many, mutant_read_start,
                           mutant_answerable, mutant_prop_flit, mutant_prop_load, mutant_prop_acked, mutant_tx_toggle,
                           mutant_tx_message, mutant_maps, mutant_select_map, mutant_select_load,
                           mutant_repair_active};

  // The mutant changes modules_q only on a start while the repair is active. The invariants below
  // relate the receiver, the scheduler and the repair so that the prover can show that this never
  // happens. They are part of the output, so they are proved with it and none of them is assumed.
  assign start_while_active = repair_start && repair_active;

  // Start pending only from S_FINISH into S_REPAIR, with the repair idle
  assign start_alone = !u_sched.repair_start_q
                    || (u_sched.state_q == S_REPAIR && u_repair.state_q == R_IDLE);

  // Repair idle through the sweep itself
  assign sweep_alone = !(u_sched.state_q inside {[S_TRAIN:S_FINISH]}) || u_repair.state_q == R_IDLE;

  // Analysis running while the scheduler waits for it
  assign analysis_open = u_sched.state_q != S_REPAIR || u_sched.repair_start_q
                      || u_repair.state_q inside {R_PICK, R_SCAN, R_MAP, R_REPORT}
                      || (u_repair.state_q == R_APPLY && u_repair.analysed_q);

  // Repair waiting for apply while SWEEP_DONE goes out
  assign report_open = !(u_sched.state_q inside {S_REPORT, S_REPORT_SENT})
                    || (u_sched.repair_q ? u_repair.state_q == R_APPLY && !u_repair.analysed_q
                                         : u_repair.state_q == R_IDLE);

  // Apply pulse only toward a repair that waits for it
  assign apply_open = !u_sched.repair_apply_q
                   || (u_repair.state_q == R_APPLY && u_sched.state_q inside {S_IDLE, S_RELEASE});

  // Scheduler idle: repair idle or loading maps
  assign idle_open = !(u_sched.state_q inside {S_IDLE, S_RELEASE}) || u_sched.repair_apply_q
                  || u_repair.state_q inside {R_IDLE, [A_PICK:A_OPEN]};

  // Sweep request only toward an idle scheduler and repair
  assign request_alone = !u_sb_rx.sweep_req_q || (u_sched.state_q == S_IDLE && u_repair.state_q == R_IDLE);

  assign differ = outputs_differ || start_while_active
               || !(start_alone && sweep_alone && analysis_open && report_open && apply_open && idle_open
                    && request_alone);

endmodule
