// Sideband transmitter against one mutant of it
module sb_tx_queue_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awake,
  input  logic         sb_tx_ready,
  input  logic         refuse,
  input  logic [7:0]   refuse_opcode,
  input  logic [4:1]   raise_toggle,
  input  logic [255:0] messages,
  input  logic [15:0]  lead_flit,
  output logic         differ
);

  logic        design_valid;
  logic [63:0] design_data;
  logic [3:1]  design_sent;
  logic [15:0] design_flit;
  logic        mutant_valid;
  logic [63:0] mutant_data;
  logic [3:1]  mutant_sent;
  logic [15:0] mutant_flit;

  lmr_sb_tx u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .awake        (awake),
    .sb_tx_valid  (design_valid),
    .sb_tx_data   (design_data),
    .sb_tx_ready  (sb_tx_ready),
    .refuse       (refuse),
    .refuse_opcode(refuse_opcode),
    .raise_toggle (raise_toggle),
    .messages     (messages),
    .sent_toggle  (design_sent),
    .lead_flit    (lead_flit),
    .sent_flit    (design_flit)
  );

  lmr_sb_tx_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .awake        (awake),
    .sb_tx_valid  (mutant_valid),
    .sb_tx_data   (mutant_data),
    .sb_tx_ready  (sb_tx_ready),
    .refuse       (refuse),
    .refuse_opcode(refuse_opcode),
    .raise_toggle (raise_toggle),
    .messages     (messages),
    .sent_toggle  (mutant_sent),
    .lead_flit    (lead_flit),
    .sent_flit    (mutant_flit)
  );

  // Any output that differs in any cycle
  assign differ = mutant_valid != design_valid ||
                  mutant_data != design_data ||
                  mutant_sent != design_sent ||
                  mutant_flit != design_flit;

endmodule
