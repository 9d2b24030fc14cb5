// Sideband receiver
module lmr_sb_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sb_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // No received message uses payload bits 55 to 50, and they are not checked
  input  logic [63:0] sb_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sb_rx_ready,

  // State that decides whether a message is expected
  input  logic [1:0]  idle_state,
  input  logic        wait_start,
  input  logic        sweep_busy,
  input  logic        sweep_window,
  input  logic        answerable,
  input  logic [15:0] prop_flit,

  // Answers to the open proposal, in the cycle after sb_rx took them
  output logic        repair_ack,
  output logic        repair_nack,

  // Other accepted messages, one-cycle pulses with the payload held
  output logic        align_start,
  output logic        sweep_req,
  output logic        idle_enter,
  output logic        idle_exit,
  output logic [49:0] payload,

  // Refusals to the transmitter
  output logic        refuse,
  output logic [7:0]  refuse_opcode,

  output logic        awake
);

  import lmr_top_pkg::*;

  logic [2:0]  awake_count_q;
  logic        awake_q;
  logic        ready_q;
  logic        accept;
  logic        captured_q;
  logic [7:0]  opcode_q;
  logic [49:0] payload_q;
  logic        decoded_q;
  logic        is_align_start_q;
  logic        ack_taken_q;
  logic        is_nack_q;
  logic        answer_match;
  logic        is_sweep_q;
  logic        is_enter_q;
  logic        is_exit_q;
  logic        running;
  logic        closed;
  logic        take_align_start;
  logic        take_ack;
  logic        take_sweep;
  logic        take_enter;
  logic        take_exit;
  logic        align_start_q;
  logic        sweep_req_q;
  logic        idle_enter_q;
  logic        idle_exit_q;
  logic        refuse_q;

  // Stay unready for four cycles after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_count_q <= '0;
      awake_q <= 1'b0;
    end else if (!awake_q) begin
      awake_count_q <= awake_count_q + 3'd1;
      awake_q <= awake_count_q == 3'd2;
    end
  end

  assign accept = sb_rx_valid && ready_q;

  // Capture, decode, then check against the state, one stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      captured_q <= 1'b0;
      decoded_q <= 1'b0;
    end else begin
      ready_q <= awake_q && !accept && !captured_q;
      captured_q <= accept;
      decoded_q <= captured_q;
    end
  end

  // Sample whenever ready, so that the late valid reaches only two flops. The
  // message is held from its acceptance until the check has passed.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      opcode_q <= sb_rx_data[63:56];
      payload_q <= sb_rx_data[49:0];
    end
  end

  // Match an answer against the open proposal as soon as it is captured,
  // so that an acknowledge still loads the map for flit N when sb_rx takes
  // it five cycles before flit N would reach flit_data
  assign answer_match = captured_q && answerable && payload_q[15:0] == prop_flit;
  assign repair_ack = answer_match && opcode_q == OP_REPAIR_ACK;
  assign repair_nack = answer_match && opcode_q == OP_REPAIR_NACK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_align_start_q <= 1'b0;
      ack_taken_q <= 1'b0;
      is_nack_q <= 1'b0;
      is_sweep_q <= 1'b0;
      is_enter_q <= 1'b0;
      is_exit_q <= 1'b0;
    end else if (captured_q) begin
      is_align_start_q <= opcode_q == OP_ALIGN_START;
      ack_taken_q <= repair_ack;
      is_nack_q <= opcode_q == OP_REPAIR_NACK;
      is_sweep_q <= opcode_q == OP_SWEEP_REQ;
      is_enter_q <= opcode_q == OP_IDLE_ENTER;
      is_exit_q <= opcode_q == OP_IDLE_EXIT;
    end
  end

  assign running = idle_state == IDLE_RUN;
  assign closed = idle_state == IDLE_CLOSED;

  assign take_align_start = is_align_start_q && wait_start && !closed;
  assign take_ack = ack_taken_q;
  assign take_sweep = is_sweep_q && !sweep_busy && sweep_window && running;
  assign take_enter = is_enter_q && running;
  assign take_exit = is_exit_q && closed;

  // Refuse what the state does not expect. A REPAIR_NACK is never refused:
  // one that answers nothing open is late and consumed silently.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_start_q <= 1'b0;
      sweep_req_q <= 1'b0;
      idle_enter_q <= 1'b0;
      idle_exit_q <= 1'b0;
      refuse_q <= 1'b0;
    end else begin
      align_start_q <= decoded_q && take_align_start;
      sweep_req_q <= decoded_q && take_sweep;
      idle_enter_q <= decoded_q && take_enter;
      idle_exit_q <= decoded_q && take_exit;
      refuse_q <= decoded_q && !(take_align_start || take_ack || is_nack_q
                                 || take_sweep || take_enter || take_exit);
    end
  end

  assign sb_rx_ready = ready_q;
  assign align_start = align_start_q;
  assign sweep_req = sweep_req_q;
  assign idle_enter = idle_enter_q;
  assign idle_exit = idle_exit_q;
  assign payload = payload_q;
  assign refuse = refuse_q;
  assign refuse_opcode = opcode_q;
  assign awake = awake_q;

endmodule
