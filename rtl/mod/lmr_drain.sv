// Snapshot drain port
module lmr_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [815:0] snapshot,
  input  logic [3:0]   snapshot_epoch,
  input  logic         snapshot_toggle,
  input  logic [5:0]   acc_lane,
  output logic [23:0]  acc_count,
  output logic [3:0]   acc_epoch,
  output logic         acc_toggle
);

  logic [23:0] selected;

  lmr_sync u_sync_toggle (
    .clk(clk),
    .d  (snapshot_toggle),
    .q  (acc_toggle)
  );

  // Select the requested lane; a lane above 33 reads zero
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < 34; lane++) begin
      if (int'(acc_lane) == lane) begin
        selected = snapshot[24*lane +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_count <= '0;
      acc_epoch <= '0;
    end else begin
      acc_count <= selected;
      acc_epoch <= snapshot_epoch;
    end
  end

endmodule
