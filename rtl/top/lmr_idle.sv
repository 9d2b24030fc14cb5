// Idle control
module lmr_idle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        idle_enter,
  input  logic        idle_exit,
  input  logic        force_exit,
  input  logic        link_idle,
  input  logic        busy,
  input  logic        wake_count,
  input  logic        wake_hist,

  // Loss of the stream in data mode, and whether an engine holds a snapshot
  input  logic        loss,
  input  logic        drains_held,
  output logic        partitions_ready,

  // Root gate enables, registered again beside each gate
  output logic        enable_mod,
  output logic        enable_count,
  output logic        enable_hist,
  output logic        enable_flit,
  output logic        enable_sched,

  output logic [3:0]  partition_rst_n,
  output logic        restart,
  output logic [1:0]  idle_state,

  // IDLE_ACK to the transmitter, which queues every raise
  output logic        tx_toggle,
  output logic [63:0] tx_message
);

  import lmr_top_pkg::*;

  logic [1:0] state_q;
  logic [3:0] count_q;
  logic       restart_q;
  logic       tx_toggle_q;
  logic [3:0] partition_rst_n_q;
  logic       closed;
  logic       loss_pending_q;
  logic [1:0] loss_wait_q;
  logic [4:0] loss_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE_RUN;
      count_q <= '0;
      restart_q <= 1'b0;
      tx_toggle_q <= 1'b0;
    end else begin
      restart_q <= 1'b0;
      case (state_q)
        IDLE_RUN: begin
          if (idle_enter) begin
            state_q <= IDLE_ENTRY;
          end
        end

        // Close the gates once flits have stopped and no work is left
        IDLE_ENTRY: begin
          if (force_exit) begin
            state_q <= IDLE_EXIT;
            count_q <= '0;
          end else if (link_idle && !busy && partitions_ready) begin
            state_q <= IDLE_CLOSED;
            tx_toggle_q <= !tx_toggle_q;
          end
        end

        IDLE_CLOSED: begin
          if (idle_exit || force_exit) begin
            state_q <= IDLE_EXIT;
            count_q <= '0;
          end
        end

        // Reset the core side of every partition, then realign
        default: begin
          count_q <= count_q + 4'd1;
          if (count_q == 4'd15) begin
            state_q <= IDLE_RUN;
            restart_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // After a loss, reset the core side of every partition for 16 cycles,
  // then give the read sides 4 cycles before the link looks at them. Wait
  // first until the scheduler's cancel has reached the engines and none
  // holds a snapshot, since the reset clears the partitions' drain
  // registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_pending_q <= 1'b0;
      loss_wait_q <= '0;
      loss_count_q <= '0;
    end else if (loss) begin
      loss_pending_q <= 1'b1;
      loss_wait_q <= 2'd3;
    end else if (loss_pending_q) begin
      if (loss_wait_q != 2'd0) begin
        loss_wait_q <= loss_wait_q - 2'd1;
      end else if (!drains_held) begin
        loss_pending_q <= 1'b0;
        loss_count_q <= 5'd20;
      end
    end else if (loss_count_q != 5'd0) begin
      loss_count_q <= loss_count_q - 5'd1;
    end
  end

  // One reset register per partition, placed beside its core_clk pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_rst_n_q <= '0;
    end else begin
      partition_rst_n_q <= {4{state_q != IDLE_EXIT && loss_count_q <= 5'd4}};
    end
  end

  assign closed = state_q == IDLE_CLOSED;

  assign enable_mod = !closed;
  assign enable_count = !closed || wake_count;
  assign enable_hist = !closed || wake_hist;
  assign enable_flit = !closed;
  assign enable_sched = !closed;
  assign partition_rst_n = partition_rst_n_q;
  assign partitions_ready = !loss_pending_q && loss_count_q == 5'd0;
  assign restart = restart_q;
  assign idle_state = state_q;
  assign tx_toggle = tx_toggle_q;
  assign tx_message = {OP_IDLE_ACK, 56'd0};

endmodule
