// Lane capture and compare
module lmr_lane_check (
  input  logic       clk,
  input  logic       check_clk,
  input  logic       rst_n,
  input  logic       training,
  input  logic       restart,
  input  logic [7:0] phy_data,
  input  logic [7:0] phy_shadow,
  input  logic       valid,
  output logic [7:0] data,
  output logic       flag,
  output logic [3:0] mismatches
);

  logic [7:0] shadow;
  logic [7:0] expected;
  logic       locked;
  logic [7:0] mask;
  logic [3:0] ones;

  // Capture at the port on the falling edge. The PHY launches each word on
  // the rising edge at the pin, so the falling edge, half a period plus the
  // tree's insertion later, needs no hold delay on the inputs, and the
  // compare that follows has the other half period.
  always_ff @(negedge clk) begin
    data <= phy_data;
    shadow <= phy_shadow;
  end

  lmr_prbs_check u_prbs (
    .clk     (check_clk),
    .rst_n   (rst_n),
    .restart (restart),
    .data    (data),
    .expected(expected),
    .locked  (locked)
  );

  // Select the reference
  always_comb begin
    if (!training) begin
      mask = data ^ shadow;
    end else if (locked) begin
      mask = data ^ expected;
    end else begin
      mask = 8'hFF;
    end
  end

  assign flag = |mask;

  // Count the mismatches
  always_comb begin
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, mask[i]};
    end
  end

  always_ff @(posedge clk) begin
    mismatches <= valid ? ones : 4'd0;
  end

endmodule
