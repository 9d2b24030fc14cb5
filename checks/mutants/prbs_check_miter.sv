// PRBS lane checker against one mutant of it
module prbs_check_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [7:0] data,
  output logic       differ
);

  logic [7:0] design_expected;
  logic       design_locked;
  logic [7:0] mutant_expected;
  logic       mutant_locked;

  lmr_prbs_check u_design (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .data    (data),
    .expected(design_expected),
    .locked  (design_locked)
  );

  lmr_prbs_check_mutant u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .data    (data),
    .expected(mutant_expected),
    .locked  (mutant_locked)
  );

  assign differ = mutant_expected != design_expected || mutant_locked != design_locked;

endmodule
