// Scan shift bench, partition
`timescale 1ps / 1ps

module scan_shift_mod_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_driver #(.CHAINS(8)) driver (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional clocks stay low and resets inactive; the other inputs float
  /* verilator lint_off PINMISSING */
  lmr_mod dut (
    .wclk      (1'b0),
    .wrst_n    (1'b1),
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINMISSING */

endmodule
