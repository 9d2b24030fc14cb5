// Alignment and flit framing
module lmr_link (
  input  logic         clk,
  input  logic         rst_n,

  // Partition status, registered at each partition's edge, so it describes
  // the word now on flit_data
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_start,
  input  logic [3:0]   dsk_sdm,
  input  logic [3:0]   dsk_found,
  input  logic [11:0]  dsk_phase,
  input  logic [3:0]   sts_running,
  input  logic [3:0]   sts_wrst,

  // The flit output's decision for the word now on flit_data
  input  logic         flit_start,

  // Permissions of the flit output for the word at the lane stage
  output logic         flit_grant,
  output logic         flit_arm,

  // Deskew control of the partitions
  output logic         dsk_search,
  output logic [23:0]  dsk_offset,
  output logic [23:0]  dsk_lane,

  // Events
  input  logic         align_start,
  input  logic         idle_enter,
  input  logic [15:0]  idle_flit,
  input  logic         force_align,
  input  logic         restart,
  input  logic         train_req,

  // Reset of the partitions' core side after a loss in data mode
  output logic         loss,
  input  logic         partitions_ready,

  input  logic [47:0]  maps,
  input  logic [15:0]  flit_lead,

  // Flit N of the open proposal, and whether flit_count shows N-2 or N.
  // prop_load marks the cycle at whose end a new N enters prop_flit.
  input  logic [15:0]  prop_flit,
  input  logic         prop_load,
  output logic         at_load,
  output logic         at_prop,

  // The open proposal is acknowledged, and its flit N is ahead or held
  input  logic         prop_acked,

  // State for the other units
  output logic [2:0]   link_code,
  output logic [15:0]  flit_count,
  output logic [15:0]  lead_flit,
  output logic         align_fail,
  output logic         wait_start,
  output logic         link_idle,
  output logic         in_train,
  output logic         data_mode,
  output logic         hold_mode,
  output logic         maps_free,
  output logic         sweep_window,

  // ALIGN_REQ and ALIGN_DONE to the transmitter
  output logic         tx_toggle,
  output logic [63:0]  tx_message,
  input  logic         tx_sent_toggle
);

  import lmr_top_pkg::*;

  localparam logic [11:0] SEARCH_TIMEOUT = 12'd255;
  localparam logic [11:0] CHECK_SETTLE = 12'd16;
  localparam logic [11:0] CHECK_TIMEOUT = 12'd272;
  localparam logic [11:0] SDM_TIMEOUT = 12'd4095;
  localparam logic [6:0]  WORDS_MAX = 7'((DSK_MAX + 1) / 8 - 1);

  typedef enum logic [3:0] {
    L_RESET,
    L_REQ,
    L_WAIT_START,
    L_SEARCH,
    L_RELATIVE,
    L_LATEST,
    L_OFFSETS,
    L_CHECK,
    L_DONE,
    L_WAIT_SDM,
    L_DATA,
    L_HOLD,
    L_TRAIN,
    L_IDLE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      state_prev_q;
  logic        phase_q;
  logic        phase_next;
  logic [15:0] number_q;
  logic        number_step;
  logic        idle_pending_q;
  logic [15:0] idle_flit_q;
  logic        idle_pending_next;
  logic [15:0] idle_flit_next;
  logic [15:0] lead_q;
  logic [15:0] lead_same;
  logic [15:0] lead_step;
  logic [15:0] lead_size_q;
  logic [15:0] lead_next_q;
  logic [15:0] lead_size;
  logic        grant_q;
  logic [15:0] load_flit_q;
  logic [15:0] load_ahead_q;
  logic [15:0] prop_flit_q;
  logic [15:0] prop_ahead_q;
  logic        ahead_current_q;
  logic        at_load_q;
  logic        at_prop_q;
  logic        data_mode_q;
  logic        hold_mode_q;
  logic        link_idle_q;
  logic        maps_free_q;
  logic        align_wait_q;
  logic        loss_q;
  logic        arm_q;
  logic [5:0]  frame_q;
  logic [11:0] timer_q;
  logic [3:0]  found_q;
  logic [5:0]  cycle_q [4];
  logic [2:0]  delay_q [4];
  logic [6:0]  relative_q [4];
  logic [6:0]  latest_q;
  logic [6:0]  words [4];
  logic [3:0]  words_ok;
  logic [5:0]  offset_q [4];
  logic [5:0]  search_lane_q [4];
  logic        seen_first_q;
  logic        tx_toggle_q;
  logic        done_message_q;
  logic        align_fail_q;
  logic        fail;
  logic        tx_busy;
  logic        all_valid;
  logic        all_am;
  logic        any_am;
  logic        all_sdm;
  logic        any_sdm;
  logic        any_wrst;
  logic        intact;
  logic        idle_match;
  logic        idle_stop;
  logic        acked_hold;
  logic        streaming;
  logic        permit_step;
  logic        permit_same;
  logic        grant;
  logic        sdm_timeout;
  logic        realign;
  logic        settled;
  logic        aligning;
  logic [6:0]  latest_low;
  logic [6:0]  latest_high;
  logic [5:0]  difference [4];

  assign all_valid = &lane_valid;
  assign all_am = &lane_start;
  assign any_am = |lane_start;
  assign all_sdm = &dsk_sdm;
  assign any_sdm = |dsk_sdm;
  assign any_wrst = |sts_wrst;
  assign intact = all_valid && !any_wrst;
  assign tx_busy = tx_toggle_q != tx_sent_toggle;
  assign idle_match = idle_flit_q == number_q;

  assign aligning = state_q == L_REQ
                 || state_q == L_WAIT_START
                 || state_q == L_SEARCH
                 || state_q == L_RELATIVE
                 || state_q == L_LATEST
                 || state_q == L_OFFSETS
                 || state_q == L_CHECK
                 || state_q == L_DONE
                 || state_q == L_WAIT_SDM;

  assign streaming = state_q == L_DATA || state_q == L_HOLD || state_q == L_WAIT_SDM;

  // An AM at flit N of an acknowledged proposal is the partner's hold, which
  // it never replaces by its stop for idle
  assign acked_hold = prop_acked && at_prop_q;

  // Stop for idle at once, except while flits flow or are about to: in data
  // mode the boundary decides, and after ALIGN_DONE or in the hold of an
  // acknowledged proposal the stream waits for its SDM unless the named
  // flit is the waiting one
  always_comb begin
    case (state_q)
      L_DATA: idle_stop = 1'b0;
      L_WAIT_SDM: idle_stop = idle_match;
      L_HOLD: idle_stop = idle_match || !acked_hold;
      default: idle_stop = 1'b1;
    endcase
  end

  // The timer restarts in the second cycle of a state, since its first cycle
  // still holds the count of the state before
  assign settled = state_prev_q == state_q;

  assign realign = (any_wrst || force_align) && (aligning || state_q == L_HOLD || state_q == L_DATA);

  // Signed distance of each module's marker from module 0's, modulo the frame
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      difference[k] = cycle_q[k] - cycle_q[0];
    end
  end

  // Offsets relative to the latest marker
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      words[k] = latest_q - relative_q[k];
      words_ok[k] = words[k] <= WORDS_MAX;
    end
  end

  assign latest_low = $signed(relative_q[1]) > $signed(relative_q[0]) ? relative_q[1] : relative_q[0];
  assign latest_high = $signed(relative_q[3]) > $signed(relative_q[2]) ? relative_q[3] : relative_q[2];

  // Step the alignment and framing on the word that has just left. In data
  // mode a boundary word either started a flit (flit_start) or tells why
  // the flit output held it back.
  always_comb begin
    state_next = state_q;
    phase_next = phase_q;
    fail = 1'b0;
    case (state_q)
      L_RESET: begin
        if (&sts_running && !any_wrst && partitions_ready && !loss_q) begin
          state_next = L_REQ;
        end
      end
      L_REQ: begin
        if (!tx_busy) begin
          state_next = L_WAIT_START;
        end
      end
      L_WAIT_START: begin
        if (align_start) begin
          state_next = L_SEARCH;
        end
      end
      L_SEARCH: begin
        if (found_q == 4'hF) begin
          state_next = L_RELATIVE;
        end else if (settled && timer_q == SEARCH_TIMEOUT) begin
          fail = 1'b1;
        end
      end
      L_RELATIVE: begin
        state_next = L_LATEST;
      end
      L_LATEST: begin
        state_next = L_OFFSETS;
      end
      L_OFFSETS: begin
        if (words_ok == 4'hF) begin
          state_next = L_CHECK;
        end else begin
          fail = 1'b1;
        end
      end
      L_CHECK: begin
        if (settled && timer_q >= CHECK_SETTLE) begin
          if (!all_valid || (any_am && !all_am)) begin
            fail = 1'b1;
          end else if (all_am && seen_first_q) begin
            if (frame_q == 6'd0) begin
              state_next = L_DONE;
            end else begin
              fail = 1'b1;
            end
          end else if (!all_am && seen_first_q && frame_q == 6'd0) begin
            fail = 1'b1;
          end else if (timer_q == CHECK_TIMEOUT) begin
            fail = 1'b1;
          end
        end
      end
      L_DONE: begin
        if (!tx_busy) begin
          state_next = L_WAIT_SDM;
        end
      end
      L_WAIT_SDM: begin
        if (any_sdm) begin
          if (all_sdm && all_valid) begin
            state_next = L_DATA;
            phase_next = 1'b0;
          end else begin
            fail = 1'b1;
          end
        end else if (sdm_timeout) begin
          fail = 1'b1;
        end
      end
      L_DATA: begin
        if (phase_q) begin
          if (intact) begin
            phase_next = 1'b0;
          end else begin
            state_next = L_RESET;
          end
        end else if (flit_start) begin
          phase_next = 1'b1;
        end else if (idle_pending_q && (idle_match || (all_am && !acked_hold))) begin
          state_next = L_IDLE;
        end else if (train_req) begin
          state_next = L_TRAIN;
        end else if (intact && all_am) begin
          state_next = L_HOLD;
        end else begin
          state_next = L_RESET;
        end
      end
      L_HOLD: begin
        if (!all_valid) begin
          state_next = L_RESET;
        end else if (any_sdm) begin
          if (all_sdm) begin
            state_next = L_DATA;
            phase_next = 1'b0;
          end else begin
            state_next = L_RESET;
          end
        end
      end
      L_TRAIN: begin
        if (!train_req) begin
          state_next = L_RESET;
        end
      end
      default: begin
      end
    endcase
    // Restart a failed alignment from reset, so that the loss reset restarts
    // every elastic buffer first. One left out of step by a stopped word
    // clock would fail each new attempt.
    if (fail) begin
      state_next = L_RESET;
    end
    if (realign) begin
      state_next = L_RESET;
    end
    if (train_req && (aligning || state_q == L_RESET || state_q == L_HOLD)) begin
      state_next = L_TRAIN;
    end
    if (idle_pending_q && idle_stop) begin
      state_next = L_IDLE;
    end
    if (restart) begin
      state_next = L_RESET;
    end
  end

  // Count the flits on flit_data. The number is that of the flit on
  // flit_data, or of the next one, and restarts from 0 outside the stream.
  assign number_step = state_q == L_DATA && phase_q && intact;

  // Include an IDLE_ENTER of this cycle in the next permission
  assign idle_pending_next = idle_pending_q || idle_enter;
  assign idle_flit_next = idle_enter ? idle_flit : idle_flit_q;

  // Permit the next boundary at the lane stage. It only counts when that
  // word follows a started first half (flit number + 1) or an SDM that
  // ends a wait or a hold (the waiting flit), so it is decided from the
  // state that stays in those two cases rather than from the next state.
  assign permit_step = !(idle_pending_next && idle_flit_next == number_q + 16'd1);
  assign permit_same = !(idle_pending_next && idle_flit_next == number_q);
  always_comb begin
    case (state_q)
      L_DATA: grant = !phase_q && flit_start && permit_step;
      L_HOLD: grant = all_valid && (!any_sdm || all_sdm) && (acked_hold || !idle_pending_next) && permit_same;
      L_WAIT_SDM: grant = (!any_sdm || (all_sdm && all_valid)) && !sdm_timeout && permit_same;
      default: grant = 1'b0;
    endcase
  end

  assign sdm_timeout = settled && timer_q == SDM_TIMEOUT;

  // Add FLIT_LEAD to the number for the next cycle's FLIT_COUNT, in two
  // sums side by side
  assign lead_size = flit_lead < FLIT_LEAD_MIN ? FLIT_LEAD_MIN : flit_lead;
  assign lead_same = number_q + lead_size_q;
  assign lead_step = number_q + lead_next_q;

  // Compare the flit number with N-2 and N of the proposal a cycle ahead,
  // for each way the number can step, so that the repair only has to AND
  // the registered result with flit_start
  always_ff @(posedge clk) begin
    load_flit_q <= prop_flit - 16'd2;
    load_ahead_q <= prop_flit - 16'd3;
    prop_flit_q <= prop_flit;
    prop_ahead_q <= prop_flit - 16'd1;
  end

  // Hold both results low until they describe the N now in prop_flit. A new
  // N reaches the registers above a cycle after prop_flit, and the results
  // a cycle later. While flits flow, flit_count is then still at least four
  // flits short of the new N-2, so low is the true result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_current_q <= 1'b0;
    end else begin
      ahead_current_q <= !prop_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_load_q <= 1'b0;
      at_prop_q <= 1'b0;
    end else if (prop_load || !ahead_current_q) begin
      at_load_q <= 1'b0;
      at_prop_q <= 1'b0;
    end else if (!streaming) begin
      at_load_q <= load_flit_q == 16'd0;
      at_prop_q <= prop_flit_q == 16'd0;
    end else if (number_step) begin
      at_load_q <= number_q == load_ahead_q;
      at_prop_q <= number_q == prop_ahead_q;
    end else begin
      at_load_q <= number_q == load_flit_q;
      at_prop_q <= number_q == prop_flit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= L_RESET;
      state_prev_q <= L_RESET;
      phase_q <= 1'b0;
      number_q <= '0;
      lead_q <= '0;
      lead_size_q <= FLIT_LEAD_MIN;
      lead_next_q <= FLIT_LEAD_MIN + 16'd1;
      grant_q <= 1'b0;
      arm_q <= 1'b0;
      data_mode_q <= 1'b0;
      hold_mode_q <= 1'b0;
      link_idle_q <= 1'b0;
      maps_free_q <= 1'b1;
      align_wait_q <= 1'b1;
      loss_q <= 1'b0;
      idle_pending_q <= 1'b0;
      idle_flit_q <= '0;
      frame_q <= '0;
      timer_q <= '0;
      found_q <= '0;
      seen_first_q <= 1'b0;
      tx_toggle_q <= 1'b0;
      done_message_q <= 1'b0;
      align_fail_q <= 1'b0;
      latest_q <= '0;
      for (int k = 0; k < 4; k++) begin
        cycle_q[k] <= '0;
        delay_q[k] <= '0;
        relative_q[k] <= '0;
        offset_q[k] <= '0;
      end
    end else begin
      state_q <= state_next;
      phase_q <= phase_next;
      align_fail_q <= fail && !realign && !restart;
      grant_q <= grant && !train_req && !realign && !restart;
      arm_q <= state_next == L_WAIT_SDM || state_next == L_HOLD;

      // Register the modes that the repair and the receiver read across the
      // block. The last two follow a cycle late, which only delays an
      // immediate map load or a sweep's acceptance.
      data_mode_q <= state_next == L_DATA;
      hold_mode_q <= state_next == L_HOLD;
      link_idle_q <= state_next == L_IDLE;
      maps_free_q <= state_q == L_RESET
                  || state_q == L_REQ
                  || state_q == L_WAIT_START
                  || state_q == L_TRAIN
                  || state_q == L_IDLE;
      align_wait_q <= state_q == L_RESET
                   || state_q == L_REQ
                   || state_q == L_WAIT_START;

      // Report a loss of the stream or a failed alignment, which restarts
      // every elastic buffer before the realignment
      loss_q <= (state_q == L_DATA || state_q == L_HOLD || fail)
             && state_next == L_RESET
             && !force_align
             && !restart;

      if (restart) begin
        idle_pending_q <= 1'b0;
      end else if (idle_enter) begin
        idle_pending_q <= 1'b1;
        idle_flit_q <= idle_flit;
      end

      // Number the flits, and keep FLIT_COUNT + FLIT_LEAD for the next cycle
      lead_size_q <= lead_size;
      lead_next_q <= lead_size + 16'd1;
      if (!streaming) begin
        number_q <= '0;
        lead_q <= lead_size_q;
      end else if (number_step) begin
        number_q <= number_q + 16'd1;
        lead_q <= lead_step;
      end else begin
        lead_q <= lead_same;
      end

      // Raise ALIGN_REQ and ALIGN_DONE
      if (state_q == L_REQ && !tx_busy) begin
        tx_toggle_q <= !tx_toggle_q;
        done_message_q <= 1'b0;
      end
      if (state_q == L_DONE && !tx_busy) begin
        tx_toggle_q <= !tx_toggle_q;
        done_message_q <= 1'b1;
      end

      // Time the search, the check and the SDM wait from the cycle after
      // each state is entered
      frame_q <= frame_q + 6'd1;
      state_prev_q <= state_q;
      if (state_prev_q != state_q) begin
        timer_q <= '0;
      end else if (state_q != L_WAIT_SDM || !tx_busy) begin
        timer_q <= timer_q + 12'd1;
      end

      // Record the first marker of each module
      if (state_q == L_WAIT_START) begin
        frame_q <= '0;
        found_q <= '0;
      end
      if (state_q == L_SEARCH) begin
        for (int k = 0; k < 4; k++) begin
          if (dsk_found[k] && !found_q[k]) begin
            found_q[k] <= 1'b1;
            cycle_q[k] <= frame_q;
            delay_q[k] <= dsk_phase[3*k +: 3];
          end
        end
      end

      // Compare the cycles modulo the frame, relative to module 0
      if (state_q == L_RELATIVE) begin
        for (int k = 0; k < 4; k++) begin
          relative_q[k] <= {difference[k][5], difference[k]};
        end
      end
      if (state_q == L_LATEST) begin
        latest_q <= $signed(latest_high) > $signed(latest_low) ? latest_high : latest_low;
      end
      if (state_q == L_OFFSETS && words_ok == 4'hF) begin
        for (int k = 0; k < 4; k++) begin
          offset_q[k] <= {words[k][2:0], delay_q[k]};
        end
      end

      // Watch two frame boundaries in a row
      if (state_q != L_CHECK) begin
        seen_first_q <= 1'b0;
      end else if (settled && timer_q >= CHECK_SETTLE && all_am && !seen_first_q) begin
        seen_first_q <= 1'b1;
        frame_q <= 6'd1;
      end
    end
  end

  // Follow the physical lane of output lane 0, only while no flits flow
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        search_lane_q[k] <= '0;
      end else if (state_q != L_DATA) begin
        if (maps[12*k +: 6] != 6'd0) begin
          search_lane_q[k] <= 6'd0;
        end else if (maps[12*k+6 +: 6] != 6'd1) begin
          search_lane_q[k] <= 6'd1;
        end else begin
          search_lane_q[k] <= 6'd2;
        end
      end
    end
  end

  always_comb begin
    case (state_q)
      L_RESET: link_code = LINK_RESET;
      L_DATA: link_code = LINK_DATA;
      L_HOLD: link_code = LINK_HOLD;
      L_IDLE: link_code = LINK_IDLE_ENTRY;
      default: link_code = LINK_ALIGNING;
    endcase
  end

  assign flit_grant = grant_q;
  assign flit_arm = arm_q;
  assign dsk_search = state_q == L_SEARCH;
  assign dsk_offset = {offset_q[3], offset_q[2], offset_q[1], offset_q[0]};
  assign dsk_lane = {search_lane_q[3], search_lane_q[2], search_lane_q[1], search_lane_q[0]};
  assign flit_count = number_q;
  assign at_load = at_load_q;
  assign at_prop = at_prop_q;
  assign lead_flit = lead_q;
  assign align_fail = align_fail_q;
  assign wait_start = state_q == L_WAIT_START;
  assign link_idle = link_idle_q;
  assign in_train = state_q == L_TRAIN || state_q == L_IDLE;
  assign data_mode = data_mode_q;
  assign hold_mode = hold_mode_q;
  assign maps_free = maps_free_q;
  assign sweep_window = data_mode_q || align_wait_q;
  assign loss = loss_q;
  assign tx_toggle = tx_toggle_q;
  assign tx_message = done_message_q
                    ? {OP_ALIGN_DONE, 8'd0, maps}
                    : {OP_ALIGN_REQ, 56'd0};

endmodule
