// Scan shift bench, top level
`timescale 1ps / 1ps

module scan_shift_top_tb;

  logic        scan_clk;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scan_shift_driver #(.CHAINS(40)) driver (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional clocks stay low and resets inactive; the other inputs float
  /* verilator lint_off PINMISSING */
  lmr_top dut (
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .wclk0     (1'b0),
    .wrst0_n   (1'b1),
    .wclk1     (1'b0),
    .wrst1_n   (1'b1),
    .wclk2     (1'b0),
    .wrst2_n   (1'b1),
    .wclk3     (1'b0),
    .wrst3_n   (1'b1),
    .ring_clk  (1'b0),
    .ring_rst_n(1'b1),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINMISSING */

endmodule
