// History flag slice of one module
module lmr_hist_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [33:0] flags,
  input  logic [33:0] mask,
  input  logic        trigger_enable,

  output logic [33:0] flags_q,
  output logic        hit_q
);

  // Register the flags with their trigger test, so that the entry written
  // and the trigger seen stay in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
      hit_q <= 1'b0;
    end else begin
      flags_q <= flags;
      hit_q <= trigger_enable && |(flags & mask);
    end
  end

endmodule
