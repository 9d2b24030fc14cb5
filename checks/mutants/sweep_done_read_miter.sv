// Sideband transmitter: the scheduler's message is read only while its raise is outstanding
module sweep_done_read_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awake,
  input  logic         sb_tx_ready,
  input  logic         refuse,
  input  logic [7:0]   refuse_opcode,
  input  logic [2:0]   raise_other,
  input  logic [191:0] messages_other,
  input  logic         raise_request,
  input  logic [63:0]  message,
  input  logic [63:0]  other_message,
  input  logic [15:0]  lead_flit,
  output logic         differ
);

  logic        raise;
  logic        raise_last;
  logic        sent_last;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic [3:1]  sent;
  logic [15:0] sent_flit;
  logic        other_tx_valid;
  logic [63:0] other_tx_data;
  logic [3:1]  other_sent;
  logic [15:0] other_sent_flit;
  logic        reset_last;
  logic        early_sent;

  // Raise SWEEP_DONE as the scheduler does, only while no earlier one is outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raise <= 1'b0;
    end else if (raise_request && raise == sent[3]) begin
      raise <= !raise;
    end
  end

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    raise_last <= raise;
    sent_last <= sent[3];
  end

  lmr_sb_tx u_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .awake        (awake),
    .sb_tx_valid  (tx_valid),
    .sb_tx_data   (tx_data),
    .sb_tx_ready  (sb_tx_ready),
    .refuse       (refuse),
    .refuse_opcode(refuse_opcode),
    .raise_toggle ({raise_other[2], raise, raise_other[1:0]}),
    .messages     ({messages_other[191:128], message, messages_other[127:0]}),
    .sent_toggle  (sent),
    .lead_flit    (lead_flit),
    .sent_flit    (sent_flit)
  );

  // A second transmitter takes any message in place of SWEEP_DONE while none is outstanding
  lmr_sb_tx u_other_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .awake        (awake),
    .sb_tx_valid  (other_tx_valid),
    .sb_tx_data   (other_tx_data),
    .sb_tx_ready  (sb_tx_ready),
    .refuse       (refuse),
    .refuse_opcode(refuse_opcode),
    .raise_toggle ({raise_other[2], raise, raise_other[1:0]}),
    .messages     ({messages_other[191:128], raise != sent[3] ? message : other_message, messages_other[127:0]}),
    .sent_toggle  (other_sent),
    .lead_flit    (lead_flit),
    .sent_flit    (other_sent_flit)
  );

  // Flag an acknowledge of SWEEP_DONE that no outstanding raise asked for
  assign early_sent = reset_last && sent[3] != sent_last && raise_last == sent_last;

  assign differ = tx_valid != other_tx_valid ||
                  tx_data != other_tx_data ||
                  sent != other_sent ||
                  sent_flit != other_sent_flit ||
                  early_sent;

endmodule
