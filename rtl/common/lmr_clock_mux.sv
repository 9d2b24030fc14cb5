// Scan clock multiplexer
module lmr_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  assign functional = ~test_mode;

  // The kit has no MUX2, so one AND-OR cell carries both clocks. The select
  // is static in each mode, so the cell cannot glitch.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(functional),
    .B1(scan_clk),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
