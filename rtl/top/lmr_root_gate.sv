// Root clock gate
module lmr_root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk,
  output logic enabled
);

  logic enable_q;

  // Register the enable beside the gate. It opens in reset, so the branch
  // receives the clock edges of its synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable;
    end
  end

  assign enabled = enable_q;

  lmr_clock_gate u_cg (
    .clk        (clk),
    .enable     (enable_q),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
