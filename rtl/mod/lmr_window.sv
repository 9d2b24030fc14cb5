// Count window control
module lmr_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cnt_toggle,
  input  logic [3:0] cnt_epoch,
  input  logic [4:0] window_code,
  input  logic       word_valid,
  output logic       clear,
  output logic       active,
  output logic       capture,
  output logic [3:0] snapshot_epoch,
  output logic       snapshot_toggle
);

  logic        toggle_sync;
  logic        toggle_reference;
  logic [4:0]  code_sync;
  logic [19:0] limit;
  logic [19:0] count;
  logic [3:0]  epoch;
  logic        last;

  lmr_sync u_sync_toggle (
    .clk(clk),
    .d  (cnt_toggle),
    .q  (toggle_sync)
  );

  lmr_sync #(.WIDTH(5)) u_sync_code (
    .clk(clk),
    .d  (window_code),
    .q  (code_sync)
  );

  // Follow the toggle, in reset too, so a reset never starts a window
  always_ff @(posedge clk) begin
    toggle_reference <= toggle_sync;
  end

  assign clear = rst_n && toggle_sync != toggle_reference;

  // Decode the window length
  always_ff @(posedge clk) begin
    for (int i = 0; i < 20; i++) begin
      limit[i] <= i < int'(code_sync);
    end
  end

  assign last = &(count | ~limit);

  // Count valid words
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      epoch <= cnt_epoch;
    end else if (active && word_valid) begin
      count <= count + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= 1'b0;
      if (clear) begin
        active <= 1'b1;
      end else if (active && word_valid && last) begin
        active <= 1'b0;
        capture <= 1'b1;
      end
    end
  end

  // Publish the snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_epoch <= '0;
      snapshot_toggle <= 1'b0;
    end else if (capture) begin
      snapshot_epoch <= epoch;
      snapshot_toggle <= ~snapshot_toggle;
    end
  end

endmodule
