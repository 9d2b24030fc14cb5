// Unknown outputs after reset, top level
`timescale 1ps / 1ps

module xcheck_top_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic [3:0]    wclk = '0;
  logic [3:0]    wrst_n = '0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          scan_clk = 1'b0;
  logic [271:0]  phy_data [4];
  logic [271:0]  phy_shadow [4];
  logic [3:0]    phy_valid;
  logic [169:0]  phy_offset [4];
  logic [1023:0] flit_data;
  logic          flit_valid;
  logic          flit_start;
  logic          sb_rx_valid = 1'b0;
  logic [63:0]   sb_rx_data = 'x;
  logic          sb_rx_ready;
  logic          sb_tx_valid;
  logic [63:0]   sb_tx_data;
  logic          sb_tx_ready;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = 'x;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic [39:0]   scan_in = 'x;
  logic [39:0]   scan_out;

  bit            phy_random;
  int unsigned   samples;
  int unsigned   unknown;
  bit            core_checked;
  bit            ring_checked;
  bit [3:0]      word_checked;

  lmr_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .wclk0         (wclk[0]),
    .wrst0_n       (wrst_n[0]),
    .phy0_data     (phy_data[0]),
    .phy0_shadow   (phy_shadow[0]),
    .phy0_valid    (phy_valid[0]),
    .phy0_offset   (phy_offset[0]),
    .wclk1         (wclk[1]),
    .wrst1_n       (wrst_n[1]),
    .phy1_data     (phy_data[1]),
    .phy1_shadow   (phy_shadow[1]),
    .phy1_valid    (phy_valid[1]),
    .phy1_offset   (phy_offset[1]),
    .wclk2         (wclk[2]),
    .wrst2_n       (wrst_n[2]),
    .phy2_data     (phy_data[2]),
    .phy2_shadow   (phy_shadow[2]),
    .phy2_valid    (phy_valid[2]),
    .phy2_offset   (phy_offset[2]),
    .wclk3         (wclk[3]),
    .wrst3_n       (wrst_n[3]),
    .phy3_data     (phy_data[3]),
    .phy3_shadow   (phy_shadow[3]),
    .phy3_valid    (phy_valid[3]),
    .phy3_offset   (phy_offset[3]),
    .flit_data     (flit_data),
    .flit_valid    (flit_valid),
    .flit_start    (flit_start),
    .sb_rx_valid   (sb_rx_valid),
    .sb_rx_data    (sb_rx_data),
    .sb_rx_ready   (sb_rx_ready),
    .sb_tx_valid   (sb_tx_valid),
    .sb_tx_data    (sb_tx_data),
    .sb_tx_ready   (sb_tx_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Record one sample of an output
  function automatic void sample(string name, bit is_unknown);
    samples++;
    if (is_unknown) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("XCHECK unknown %s at %0t ps", name, $time);
    end
  endfunction

  // Run the clocks: word clocks on their own periods and phases
  always #500 core_clk = ~core_clk;
  always #2500 ring_clk = ~ring_clk;
  always #5000 scan_clk = ~scan_clk;

  for (genvar k = 0; k < 4; k++) begin : g_word
    initial begin
      #($urandom_range(999, 1));
      forever #(500 + 3 * k) wclk[k] = ~wclk[k];
    end

    // Drive the PHY: valid at random, data unknown or random
    always @(negedge wclk[k]) begin
      phy_valid[k] <= 1'($urandom);
      for (int word = 0; word < 272 / 16; word++) begin
        phy_data[k][16 * word +: 16] <= phy_random ? 16'($urandom) : 'x;
        phy_shadow[k][16 * word +: 16] <= phy_random ? 16'($urandom) : 'x;
      end
    end

    // Release the word reset after its minimum length
    initial begin
      repeat (RESET_CYCLES) @(posedge wclk[k]);
      #($urandom_range(400, 100)) wrst_n[k] = 1'b1;
      @(posedge wclk[k]);
      word_checked[k] = 1'b1;
      $display("XCHECK word reset %0d released, checking phy%0d_offset", k, k);
    end

    always @(negedge wclk[k])
      if (word_checked[k])
        sample($sformatf("phy%0d_offset", k), $isunknown(phy_offset[k]));
  end

  // Release the core and ring resets after their minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #($urandom_range(400, 100)) core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checked = 1'b1;
    $display("XCHECK core reset released at %0t ps", $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #($urandom_range(2400, 100)) ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    $display("XCHECK ring reset released at %0t ps", $time);
  end

  // Answer the transmitter at random
  always @(negedge core_clk)
    sb_tx_ready <= 1'($urandom);

  // Check the core-side outputs
  always @(negedge core_clk)
    if (core_checked) begin
      sample("flit_valid", $isunknown(flit_valid));
      sample("flit_start", $isunknown(flit_start));
      sample("sb_rx_ready", $isunknown(sb_rx_ready));
      sample("sb_tx_valid", $isunknown(sb_tx_valid));
      if (sb_tx_valid === 1'b1)
        sample("sb_tx_data", $isunknown(sb_tx_data));
      sample("scan_out", $isunknown(scan_out));
    end

  // Check the ring outputs
  always @(negedge ring_clk)
    if (ring_checked) begin
      sample("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        sample("ring_out_data", $isunknown(ring_out_data));
    end

  // Run, then report
  initial begin
    phy_random = $test$plusargs("phy_random");
    $display("XCHECK top level, PHY data %s", phy_random ? "random" : "unknown");
    wait (core_checked && ring_checked && word_checked == 4'hf);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown samples of control outputs", unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
