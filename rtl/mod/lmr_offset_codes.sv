// PHY offset code registers
module lmr_offset_codes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ofs_toggle,
  input  logic [4:0]   ofs_code,
  input  logic [33:0]  ofs_mask,
  output logic         ofs_ack,
  output logic [169:0] phy_offset
);

  logic toggle_sync;
  logic load;

  lmr_sync u_sync_toggle (
    .clk(clk),
    .d  (ofs_toggle),
    .q  (toggle_sync)
  );

  // The reference doubles as the acknowledge, one edge after the load
  always_ff @(posedge clk) begin
    ofs_ack <= toggle_sync;
  end

  assign load = rst_n && toggle_sync != ofs_ack;

  // Load the masked lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 34; lane++) begin
      if (!rst_n) begin
        phy_offset[5*lane +: 5] <= '0;
      end else if (load && ofs_mask[lane]) begin
        phy_offset[5*lane +: 5] <= ofs_code;
      end
    end
  end

endmodule
