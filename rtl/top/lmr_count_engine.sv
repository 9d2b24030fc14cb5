// Count update engine of one module
module lmr_count_engine (
  input  logic         clk,
  input  logic         rst_n,

  // Partition drain port
  output logic [5:0]   acc_lane,
  input  logic [23:0]  acc_count,
  input  logic [3:0]   acc_epoch,
  input  logic         acc_toggle,

  // Drain commands from the scheduler
  input  logic         drain_arm,
  input  logic         drain_cancel,
  input  logic [3:0]   drain_epoch,
  input  logic [4:0]   drain_offset,
  input  logic [33:0]  drain_mask,
  input  logic         drain_replace,
  input  logic         drain_restart,
  output logic         drain_done,
  output logic         drain_busy,
  output logic         drain_waiting,
  output logic         drain_partial,
  output logic         drain_held,

  // Repair scan, two counts a cycle
  input  logic         repair_start,
  input  logic [31:0]  threshold,
  output logic         repair_valid,
  output logic [1:0]   repair_good,

  // Ring accesses
  input  logic         ring_start,
  input  logic         ring_write,
  input  logic [7:0]   ring_word,
  input  logic [1:0]   ring_slot,
  input  logic [31:0]  ring_wdata,
  output logic         ring_done,

  output logic [31:0]  read_data,

  // Count SRAM
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

  localparam logic [7:0] LAST_WORD = 8'd254;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN_READ,
    DRAIN_WRITE,
    ACCESS_READ,
    ACCESS_WRITE,
    SCAN_READ,
    SCAN_COMPARE
  } state_t;

  state_t      state_q;
  logic        toggle_seen_q;
  logic        changed_q;
  logic        check_q;
  logic        armed_q;
  logic        ready_q;
  logic [3:0]  epoch_q;
  logic [33:0] mask_q;
  logic [63:0] lane_masked;
  logic        replace_q;
  logic [5:0]  lane_q;
  logic        abort_q;
  logic        resume_q;
  logic        stop;
  logic [9:0]  index_q;
  logic [9:0]  index_next;
  logic        ring_pending_q;
  logic        scan_q;
  logic [7:0]  scan_word_q;
  logic        access_write_q;
  logic [7:0]  addr_q;
  logic        ce_q;
  logic        we_q;
  logic [3:0]  take_q;
  logic [3:0]  add_q;
  logic [3:0]  put_q;
  logic [31:0] operand_q;
  logic [31:0] read_data_q;
  logic        drain_done_q;
  logic        ring_done_q;
  logic [31:0] threshold_q;
  logic [3:0]  good;
  logic [1:0]  pair_q;
  logic [1:0]  later_q;
  logic        pair_valid_q;
  logic        later_valid_q;
  logic [31:0] slot_value;
  logic [24:0] low_sum [4];
  logic [7:0]  high [4];
  logic        high_full [4];
  logic [7:0]  high_step [4];
  logic [31:0] total [4];

  function automatic logic [3:0] one_hot(input logic [1:0] slot);
    one_hot = 4'b0001 << slot;
  endfunction

  // Detect a new snapshot, whose epoch is valid from the second cycle
  always_ff @(posedge clk) begin
    toggle_seen_q <= acc_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      changed_q <= acc_toggle != toggle_seen_q;
      check_q <= changed_q;
    end
  end

  // Arm for one epoch and wait for its snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (drain_cancel) begin
      armed_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (drain_arm) begin
      armed_q <= 1'b1;
      ready_q <= 1'b0;
    end else if (armed_q && check_q && acc_epoch == epoch_q) begin
      armed_q <= 1'b0;
      ready_q <= 1'b1;
    end else if (state_q == IDLE && ready_q) begin
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_arm) begin
      epoch_q <= drain_epoch;
      mask_q <= drain_mask;
      replace_q <= drain_replace;
    end
  end

  // Latch a ring access until its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending_q <= 1'b0;
    end else if (ring_start) begin
      ring_pending_q <= 1'b1;
    end else if (state_q == IDLE && !ready_q && !scan_q) begin
      ring_pending_q <= 1'b0;
    end
  end

  assign index_next = index_q + 10'd30;

  // Stop a drain after the slot in progress when it is cancelled, keeping
  // the next lane, which a repeated window armed without restart takes up
  assign stop = drain_cancel || abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b0;
      resume_q <= 1'b0;
    end else begin
      if (state_q == IDLE) begin
        abort_q <= 1'b0;
      end else if (drain_cancel && (state_q == DRAIN_READ || state_q == DRAIN_WRITE)) begin
        abort_q <= 1'b1;
      end
      if (state_q == DRAIN_WRITE && lane_q == 6'd0) begin
        resume_q <= 1'b0;
      end else if (state_q == DRAIN_WRITE && stop) begin
        resume_q <= 1'b1;
      end else if (drain_restart) begin
        resume_q <= 1'b0;
      end
    end
  end

  // Pad the mask to the lane counter's range
  assign lane_masked = {30'd0, mask_q};

  // Sequence the two-cycle slots, drain before repair before ring. A
  // repair scan reads words 0 to 254 in back-to-back slots and gives way to
  // a drain between two of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      lane_q <= '0;
      index_q <= '0;
      scan_q <= 1'b0;
      scan_word_q <= '0;
      access_write_q <= 1'b0;
      addr_q <= '0;
      take_q <= '0;
      add_q <= '0;
      put_q <= '0;
      operand_q <= '0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      drain_done_q <= 1'b0;
      ring_done_q <= 1'b0;
    end else begin
      drain_done_q <= 1'b0;
      ring_done_q <= 1'b0;
      if (repair_start) begin
        scan_q <= 1'b1;
        scan_word_q <= '0;
      end
      case (state_q)
        IDLE: begin
          if (ready_q) begin
            state_q <= DRAIN_READ;
            addr_q <= index_q[9:2];
            ce_q <= lane_masked[lane_q];
            we_q <= 1'b0;
            add_q <= replace_q ? 4'b0000 : one_hot(index_q[1:0]);
            put_q <= replace_q ? one_hot(index_q[1:0]) : 4'b0000;
          end else if (scan_q) begin
            state_q <= SCAN_READ;
            addr_q <= scan_word_q;
            ce_q <= 1'b1;
            we_q <= 1'b0;
            add_q <= 4'b0000;
            put_q <= 4'b0000;
            scan_word_q <= scan_word_q + 8'd1;
            scan_q <= scan_word_q != LAST_WORD;
          end else if (ring_pending_q) begin
            state_q <= ACCESS_READ;
            access_write_q <= ring_write;
            addr_q <= ring_word;
            ce_q <= 1'b1;
            we_q <= 1'b0;
            take_q <= one_hot(ring_slot);
            add_q <= 4'b0000;
            put_q <= ring_write ? one_hot(ring_slot) : 4'b0000;
          end
        end

        DRAIN_READ: begin
          state_q <= DRAIN_WRITE;
          we_q <= ce_q;
          operand_q <= {8'd0, acc_count};
          lane_q <= lane_q == 6'd33 ? 6'd0 : lane_q + 6'd1;
        end

        DRAIN_WRITE: begin
          if (lane_q == 6'd0) begin
            state_q <= IDLE;
            ce_q <= 1'b0;
            we_q <= 1'b0;
            drain_done_q <= 1'b1;
          end else if (stop) begin
            state_q <= IDLE;
            ce_q <= 1'b0;
            we_q <= 1'b0;
            index_q <= index_next;
          end else begin
            state_q <= DRAIN_READ;
            index_q <= index_next;
            addr_q <= index_next[9:2];
            ce_q <= lane_masked[lane_q];
            we_q <= 1'b0;
            add_q <= replace_q ? 4'b0000 : one_hot(index_next[1:0]);
            put_q <= replace_q ? one_hot(index_next[1:0]) : 4'b0000;
          end
        end

        ACCESS_READ: begin
          state_q <= ACCESS_WRITE;
          ce_q <= access_write_q;
          we_q <= access_write_q;
          operand_q <= ring_wdata;
        end

        SCAN_READ: begin
          state_q <= SCAN_COMPARE;
          ce_q <= 1'b0;
        end

        SCAN_COMPARE: begin
          if (scan_q && !ready_q) begin
            state_q <= SCAN_READ;
            addr_q <= scan_word_q;
            ce_q <= 1'b1;
            scan_word_q <= scan_word_q + 8'd1;
            scan_q <= scan_word_q != LAST_WORD;
          end else begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
          ce_q <= 1'b0;
          we_q <= 1'b0;
          ring_done_q <= 1'b1;
        end
      endcase
      if (drain_restart) begin
        index_q <= {5'd0, drain_offset};
        lane_q <= '0;
      end
    end
  end

  // Capture a read slot from the SRAM output register
  always_ff @(posedge clk) begin
    if (state_q == ACCESS_WRITE && !access_write_q) begin
      read_data_q <= slot_value;
    end
  end

  // Copy THRESHOLD beside the engine. The register file sits in the west
  // region, up to 600 um away, and a direct path into the comparators
  // missed the cycle. THRESHOLD is changed only while no sweep or repair
  // runs, so the copy's cycle of lag never reaches a scan.
  always_ff @(posedge clk) begin
    threshold_q <= threshold;
  end

  // Compare every slot of a scanned word with the threshold beside the
  // SRAM. This adds a load to each rd_out bit but no logic to the update
  // path from rd_out to wd_in, and the good bits leave from flops.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      good[s] = ram_rdata[32*s +: 32] <= threshold_q;
    end
  end

  // Hand each word on as two pairs of good bits in consecutive cycles
  always_ff @(posedge clk) begin
    if (state_q == SCAN_COMPARE) begin
      pair_q <= good[1:0];
      later_q <= good[3:2];
    end else begin
      pair_q <= later_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      later_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= state_q == SCAN_COMPARE || later_valid_q;
      later_valid_q <= state_q == SCAN_COMPARE;
    end
  end

  // Select the read slot
  always_comb begin
    slot_value = '0;
    for (int s = 0; s < 4; s++) begin
      slot_value = slot_value | (ram_rdata[32*s +: 32] & {32{take_q[s]}});
    end
  end

  // Update from rd_out to wd_in with one adder per slot, so that the
  // registered slot selects act only in the last gate. A snapshot has 24
  // bits, so only the low 24 bits of a count need an adder: the high byte
  // is stepped and tested for all ones beside it, and the adder's carry
  // picks the high byte and saturates the count. The carry chain is then 24
  // bits long, with one multiplexer after it.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_sum[s] = {1'b0, ram_rdata[32*s +: 24]} + {1'b0, operand_q[23:0]};
      high[s] = ram_rdata[32*s+24 +: 8];
      high_full[s] = &high[s];
      high_step[s] = high_full[s] ? 8'hFF : high[s] + 8'd1;
      if (low_sum[s][24]) begin
        total[s] = {high_step[s], low_sum[s][23:0] | {24{high_full[s]}}};
      end else begin
        total[s] = {high[s], low_sum[s][23:0]};
      end
      ram_wdata[32*s +: 32] = (total[s] & {32{add_q[s]}})
                            | (operand_q & {32{put_q[s]}})
                            | (ram_rdata[32*s +: 32] & {32{!add_q[s] && !put_q[s]}});
    end
  end

  assign ram_ce = ce_q;
  assign ram_we = we_q;
  assign ram_addr = addr_q;
  assign acc_lane = lane_q;
  assign read_data = read_data_q;
  assign drain_done = drain_done_q;
  assign repair_valid = pair_valid_q;
  assign repair_good = pair_q;
  assign ring_done = ring_done_q;
  assign drain_busy = armed_q || ready_q || state_q == DRAIN_READ || state_q == DRAIN_WRITE;
  assign drain_waiting = armed_q;
  assign drain_partial = resume_q;
  assign drain_held = ready_q || state_q == DRAIN_READ || state_q == DRAIN_WRITE;

endmodule
