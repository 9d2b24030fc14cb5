// Saturating lane accumulator
module lmr_accumulator (
  input  logic        clk,
  input  logic        snapshot_clk,
  input  logic        clear,
  input  logic        active,
  input  logic [3:0]  mismatches,
  output logic [23:0] snapshot
);

  logic [23:0] total;
  logic [24:0] sum;

  assign sum = {1'b0, total} + {21'd0, active ? mismatches : 4'd0};

  // Add and saturate
  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
    end else if (sum[24]) begin
      total <= '1;
    end else begin
      total <= sum[23:0];
    end
  end

  // Hold the finished window; the clock only runs on a capture
  always_ff @(posedge snapshot_clk) begin
    snapshot <= total;
  end

endmodule
