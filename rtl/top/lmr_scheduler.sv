// Sweep scheduler
module lmr_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // SWEEP_REQ from the receiver
  input  logic         sweep_start,
  input  logic [49:0]  sweep_payload,

  input  logic [15:0]  settle,
  input  logic [4:0]   home_code,

  // Partition configuration, shared by the four modules
  output logic         cfg_mode,
  output logic [4:0]   cfg_window,
  output logic         cfg_cnt_toggle,
  output logic [3:0]   cfg_cnt_epoch,
  output logic [3:0]   cfg_ofs_toggle,
  output logic [4:0]   cfg_ofs_code,
  output logic [33:0]  cfg_ofs_mask,
  output logic [3:0]   cfg_ofs_hold,
  input  logic [3:0]   sts_ofs_ack,
  input  logic [3:0]   sts_wrst,
  input  logic         partitions_ready,

  // Count engines
  output logic [3:0]   drain_arm,
  output logic [3:0]   drain_cancel,
  output logic [3:0]   drain_epoch,
  output logic [4:0]   drain_offset,
  output logic [33:0]  drain_mask,
  output logic [3:0]   drain_replace,
  output logic [3:0]   drain_restart,
  input  logic [3:0]   drain_done,
  input  logic [3:0]   drain_busy,
  input  logic [3:0]   drain_waiting,
  input  logic [3:0]   drain_partial,

  // Link, for a training sweep
  output logic         train_req,
  input  logic         in_train,

  // Repair analysis
  output logic         repair_start,
  output logic [3:0]   repair_modules,
  output logic [33:0]  repair_lanes,
  input  logic         repair_analysed,
  input  logic [7:0]   repair_bad_lanes,
  input  logic         repair_proposed,
  input  logic         repair_active,
  output logic         repair_apply,

  // SWEEP_DONE to the transmitter
  output logic         tx_toggle,
  output logic [63:0]  tx_message,
  input  logic         tx_sent_toggle,

  output logic [3:0]   timeout_event,
  output logic         sweep_active
);

  import lmr_top_pkg::*;

  localparam logic [20:0] ACK_TIMEOUT = 21'd1023;

  typedef enum logic [3:0] {
    S_IDLE,
    S_TRAIN,
    S_CODE,
    S_TOGGLE,
    S_ACK,
    S_SETTLE,
    S_EPOCH,
    S_ARM,
    S_WINDOW,
    S_RESOLVE,
    S_NEXT,
    S_FINISH,
    S_REPAIR,
    S_REPORT,
    S_REPORT_SENT,
    S_RELEASE
  } state_t;

  state_t      state_q;
  logic [33:0] lane_mask_q;
  logic [3:0]  module_mask_q;
  logic        training_q;
  logic [3:0]  windows_q;
  logic        replace_q;
  logic        repair_q;
  logic [3:0]  active_q;
  logic [3:0]  timed_out_q;
  logic [3:0]  reset_seen_q;
  logic [4:0]  code_q;
  logic        home_q;
  logic [4:0]  need_q [4];
  logic [3:0]  first_q;
  logic [1:0]  repeats_q [4];
  logic [3:0]  repeat_q;
  logic [3:0]  load_mask_q;
  logic [3:0]  window_mask_q;
  logic [3:0]  got_done_q;
  logic [3:0]  cancelled_q;
  logic [3:0]  timeout_hit_q;
  logic [3:0]  wrst_seen_q;
  logic [20:0] timer_q;
  logic [20:0] limit_q;
  logic [3:0]  epoch_q;
  logic        cnt_toggle_q;
  logic [3:0]  ofs_toggle_q;
  logic [4:0]  ofs_code_q;
  logic [33:0] ofs_mask_q;
  logic        mode_q;
  logic [4:0]  window_q;
  logic [7:0]  bad_lanes_q;
  logic        proposed_q;
  logic        tx_toggle_q;
  logic        train_req_q;
  logic [3:0]  drain_arm_q;
  logic [3:0]  drain_cancel_q;
  logic [3:0]  drain_replace_q;
  logic [3:0]  drain_restart_q;
  logic        repair_start_q;
  logic        repair_apply_q;
  logic [3:0]  timeout_event_q;
  logic [4:0]  window_code;
  logic [3:0]  needing;
  logic [3:0]  restarted;
  logic [3:0]  ack_pending;
  logic [3:0]  ack_outstanding;
  logic [3:0]  unresolved;
  logic        tx_busy;

  // Clamp the window code to 7..20
  always_comb begin
    window_code = sweep_payload[43:39];
    if (window_code < 5'd7) begin
      window_code = 5'd7;
    end else if (window_code > 5'd20) begin
      window_code = 5'd20;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      needing[k] = active_q[k] && need_q[k] != 5'd0;
      unresolved[k] = window_mask_q[k]
                   && !got_done_q[k]
                   && !(cancelled_q[k] && !drain_busy[k]);
    end
  end

  assign ack_pending = load_mask_q & active_q & (sts_ofs_ack ^ ofs_toggle_q);

  // An acknowledge still outstanding from an earlier load, which timed out
  // while the module's word clock was stopped. The toggle, code and mask of
  // that module then stay as they are, so that the module loads the code of
  // the command that timed out once its clock runs again.
  assign ack_outstanding = sts_ofs_ack ^ ofs_toggle_q;
  assign tx_busy = tx_toggle_q != tx_sent_toggle;

  // Sticky word reset per module, cleared by its next offset load. A reset
  // of the partitions' core side after a loss counts for every module,
  // since it clears their drain registers.
  assign restarted = sts_wrst | {4{!partitions_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrst_seen_q <= '0;
    end else if (state_q == S_TOGGLE) begin
      wrst_seen_q <= (wrst_seen_q & ~load_mask_q) | restarted;
    end else begin
      wrst_seen_q <= wrst_seen_q | restarted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      lane_mask_q <= '0;
      module_mask_q <= '0;
      training_q <= 1'b0;
      windows_q <= '0;
      replace_q <= 1'b0;
      repair_q <= 1'b0;
      active_q <= '0;
      timed_out_q <= '0;
      reset_seen_q <= '0;
      code_q <= '0;
      home_q <= 1'b0;
      first_q <= '0;
      load_mask_q <= '0;
      window_mask_q <= '0;
      got_done_q <= '0;
      cancelled_q <= '0;
      timeout_hit_q <= '0;
      timer_q <= '0;
      limit_q <= '0;
      epoch_q <= '0;
      cnt_toggle_q <= 1'b0;
      ofs_toggle_q <= '0;
      ofs_code_q <= '0;
      ofs_mask_q <= '0;
      mode_q <= 1'b0;
      window_q <= 5'd7;
      bad_lanes_q <= '0;
      proposed_q <= 1'b0;
      tx_toggle_q <= 1'b0;
      train_req_q <= 1'b0;
      drain_arm_q <= '0;
      drain_cancel_q <= '0;
      drain_replace_q <= '0;
      drain_restart_q <= '0;
      repeat_q <= '0;
      repair_start_q <= 1'b0;
      repair_apply_q <= 1'b0;
      timeout_event_q <= '0;
      for (int k = 0; k < 4; k++) begin
        need_q[k] <= '0;
        repeats_q[k] <= '0;
      end
    end else begin
      drain_arm_q <= '0;
      drain_cancel_q <= '0;
      drain_restart_q <= '0;
      repair_start_q <= 1'b0;
      repair_apply_q <= 1'b0;
      timeout_event_q <= '0;
      if (state_q != S_IDLE) begin
        reset_seen_q <= reset_seen_q | (sts_wrst & module_mask_q);
      end

      case (state_q)
        // Take the request
        S_IDLE: begin
          if (sweep_start) begin
            lane_mask_q <= sweep_payload[33:0];
            module_mask_q <= sweep_payload[37:34];
            active_q <= sweep_payload[37:34];
            load_mask_q <= sweep_payload[37:34];
            training_q <= sweep_payload[38];
            mode_q <= sweep_payload[38];
            window_q <= window_code;
            limit_q <= (21'd1 << window_code) + 21'd1024;
            windows_q <= sweep_payload[47:44];
            replace_q <= sweep_payload[48];
            repair_q <= sweep_payload[49];
            timed_out_q <= '0;
            reset_seen_q <= '0;
            code_q <= '0;
            home_q <= 1'b0;
            first_q <= '1;
            repeat_q <= '0;
            for (int k = 0; k < 4; k++) begin
              need_q[k] <= {1'b0, sweep_payload[47:44]} + 5'd1;
              repeats_q[k] <= '0;
            end
            train_req_q <= sweep_payload[38];
            timer_q <= '0;
            state_q <= sweep_payload[38] ? S_TRAIN : S_CODE;
          end
        end

        S_TRAIN: begin
          if (in_train) begin
            state_q <= S_CODE;
          end
        end

        // Load an offset code, data first and toggle a cycle later. Wait
        // until the word side of every module to load is out of reset,
        // since a toggle taken in reset loads nothing and the window would
        // only be discarded again.
        S_CODE: begin
          timer_q <= timer_q + 21'd1;
          ofs_code_q <= home_q ? home_code : code_q;
          ofs_mask_q <= lane_mask_q;
          if ((load_mask_q & active_q & restarted) == 4'd0 || timer_q == ACK_TIMEOUT) begin
            state_q <= S_TOGGLE;
          end
        end

        // A module whose earlier acknowledge is still outstanding takes no
        // code, counts a timeout at once and leaves the sweep
        S_TOGGLE: begin
          ofs_toggle_q <= ofs_toggle_q ^ (load_mask_q & active_q & ~ack_outstanding);
          timed_out_q <= timed_out_q | (load_mask_q & active_q & ack_outstanding);
          active_q <= active_q & ~(load_mask_q & ack_outstanding);
          timeout_event_q <= load_mask_q & active_q & ack_outstanding;
          timer_q <= '0;
          state_q <= S_ACK;
        end

        S_ACK: begin
          timer_q <= timer_q + 21'd1;
          if (ack_pending == 4'd0 || timer_q == ACK_TIMEOUT) begin
            timed_out_q <= timed_out_q | ack_pending;
            active_q <= active_q & ~ack_pending;
            timeout_event_q <= ack_pending;
            timer_q <= '0;
            state_q <= home_q ? S_FINISH : S_SETTLE;
          end
        end

        S_SETTLE: begin
          timer_q <= timer_q + 21'd1;
          if (timer_q[15:0] == settle) begin
            state_q <= S_EPOCH;
          end
        end

        // Issue a count reset with the next epoch. Epoch 0 is skipped because
        // a word reset returns the snapshot epoch to 0.
        S_EPOCH: begin
          epoch_q <= epoch_q == 4'd15 ? 4'd1 : epoch_q + 4'd1;
          state_q <= S_ARM;
        end

        S_ARM: begin
          cnt_toggle_q <= !cnt_toggle_q;
          window_mask_q <= needing;
          drain_arm_q <= needing;
          drain_replace_q <= first_q & {4{replace_q}};
          drain_restart_q <= needing & ~(repeat_q & drain_partial);
          got_done_q <= '0;
          cancelled_q <= '0;
          timeout_hit_q <= '0;
          timer_q <= '0;
          state_q <= S_WINDOW;
        end

        // Wait until every armed module is drained, reset or timed out. A
        // word reset seen before the drain ends cancels it, also in the
        // middle, and the engine keeps the lanes already written for the
        // repeated window. Only a window still waiting for its snapshot
        // can time out.
        S_WINDOW: begin
          timer_q <= timer_q + 21'd1;
          for (int k = 0; k < 4; k++) begin
            if (window_mask_q[k] && !got_done_q[k]) begin
              if (drain_done[k]) begin
                got_done_q[k] <= 1'b1;
              end else if (!cancelled_q[k] && wrst_seen_q[k]) begin
                drain_cancel_q[k] <= 1'b1;
                cancelled_q[k] <= 1'b1;
              end else if (!cancelled_q[k] && drain_waiting[k] && timer_q >= limit_q) begin
                drain_cancel_q[k] <= 1'b1;
                cancelled_q[k] <= 1'b1;
                timeout_hit_q[k] <= 1'b1;
              end
            end
          end
          if (unresolved == 4'd0) begin
            state_q <= S_RESOLVE;
          end
        end

        S_RESOLVE: begin
          load_mask_q <= '0;
          for (int k = 0; k < 4; k++) begin
            if (window_mask_q[k]) begin
              if (got_done_q[k]) begin
                need_q[k] <= need_q[k] - 5'd1;
                first_q[k] <= 1'b0;
                repeat_q[k] <= 1'b0;
              end else if (timeout_hit_q[k]) begin
                timed_out_q[k] <= 1'b1;
                active_q[k] <= 1'b0;
                timeout_event_q[k] <= 1'b1;
              end else if (repeats_q[k] == 2'd3) begin
                active_q[k] <= 1'b0;
              end else begin
                repeats_q[k] <= repeats_q[k] + 2'd1;
                repeat_q[k] <= 1'b1;
                load_mask_q[k] <= 1'b1;
              end
            end
          end
          state_q <= S_NEXT;
        end

        // Reload, run the next window, or step the offset code
        S_NEXT: begin
          timer_q <= '0;
          if ((load_mask_q & active_q) != 4'd0) begin
            state_q <= S_CODE;
          end else if (needing != 4'd0) begin
            state_q <= S_EPOCH;
          end else if (code_q == LAST_OFFSET) begin
            home_q <= 1'b1;
            load_mask_q <= active_q;
            state_q <= S_CODE;
          end else begin
            code_q <= code_q + 5'd1;
            first_q <= '1;
            repeat_q <= '0;
            load_mask_q <= active_q;
            for (int k = 0; k < 4; k++) begin
              need_q[k] <= {1'b0, windows_q} + 5'd1;
              repeats_q[k] <= '0;
            end
            state_q <= S_CODE;
          end
        end

        S_FINISH: begin
          bad_lanes_q <= '0;
          proposed_q <= 1'b0;
          if (repair_q) begin
            repair_start_q <= 1'b1;
            state_q <= S_REPAIR;
          end else begin
            state_q <= S_REPORT;
          end
        end

        S_REPAIR: begin
          if (repair_analysed) begin
            bad_lanes_q <= repair_bad_lanes;
            proposed_q <= repair_proposed;
            state_q <= S_REPORT;
          end
        end

        S_REPORT: begin
          if (!tx_busy) begin
            tx_toggle_q <= !tx_toggle_q;
            mode_q <= 1'b0;
            state_q <= S_REPORT_SENT;
          end
        end

        S_REPORT_SENT: begin
          if (!tx_busy) begin
            repair_apply_q <= repair_q;
            state_q <= training_q ? S_RELEASE : S_IDLE;
          end
        end

        // A training sweep realigns once the repair has loaded its maps
        default: begin
          if (!repair_active) begin
            train_req_q <= 1'b0;
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_mode = mode_q;
  assign cfg_window = window_q;
  assign cfg_cnt_toggle = cnt_toggle_q;
  assign cfg_cnt_epoch = epoch_q;
  assign cfg_ofs_toggle = ofs_toggle_q;
  assign cfg_ofs_code = ofs_code_q;
  assign cfg_ofs_mask = ofs_mask_q;
  assign cfg_ofs_hold = ack_outstanding;
  assign drain_arm = drain_arm_q;
  assign drain_cancel = drain_cancel_q;
  assign drain_epoch = epoch_q;
  assign drain_offset = code_q;
  assign drain_mask = lane_mask_q;
  assign drain_replace = drain_replace_q;
  assign drain_restart = drain_restart_q;
  assign train_req = train_req_q;
  assign repair_start = repair_start_q;
  assign repair_apply = repair_apply_q;
  // Repair only after a sweep of all 34 lanes
  assign repair_modules = active_q & {4{&lane_mask_q}};
  assign repair_lanes = lane_mask_q;
  assign tx_toggle = tx_toggle_q;
  assign tx_message = {OP_SWEEP_DONE, 39'd0, proposed_q, bad_lanes_q, reset_seen_q, timed_out_q};
  assign timeout_event = timeout_event_q;
  assign sweep_active = state_q != S_IDLE;

endmodule
