// Unknown outputs after reset, partition
`timescale 1ps / 1ps

module xcheck_mod_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;

  logic         wclk = 1'b0;
  logic         wrst_n = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic [271:0] phy_data;
  logic [271:0] phy_shadow;
  logic         phy_valid;
  logic [169:0] phy_offset;
  logic [255:0] lane_data;
  logic         lane_valid;
  logic         lane_start;
  logic         dsk_sdm;
  logic [33:0]  flag_lanes;
  logic [23:0]  acc_count;
  logic [3:0]   acc_epoch;
  logic         acc_toggle;
  logic         sts_ofs_ack;
  logic         dsk_search;
  logic         dsk_found;
  logic [2:0]   dsk_phase;
  logic         sts_running;
  logic         sts_wrst;
  logic         sts_eb_overflow;
  logic         sts_eb_underflow;
  logic [7:0]   scan_out;

  bit           phy_random;
  int unsigned  samples;
  int unsigned  unknown;
  bit           core_checked;
  bit           word_checked;

  // Toggles stay put, so the data held beside them may be unknown
  lmr_mod dut (
    .wclk            (wclk),
    .wrst_n          (wrst_n),
    .phy_data        (phy_data),
    .phy_shadow      (phy_shadow),
    .phy_valid       (phy_valid),
    .phy_offset      (phy_offset),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_start      (lane_start),
    .dsk_sdm         (dsk_sdm),
    .flag_lanes      (flag_lanes),
    .acc_lane        (6'd0),
    .acc_count       (acc_count),
    .acc_epoch       (acc_epoch),
    .acc_toggle      (acc_toggle),
    .cfg_mode        (1'b0),
    .cfg_window      (5'd7),
    .cfg_cnt_toggle  (1'b0),
    .cfg_cnt_epoch   (4'bx),
    .cfg_ofs_toggle  (1'b0),
    .cfg_ofs_code    (5'bx),
    .cfg_ofs_mask    (34'bx),
    .sts_ofs_ack     (sts_ofs_ack),
    .dsk_offset      (6'd0),
    .dsk_lane        (6'd0),
    .dsk_search      (dsk_search),
    .dsk_found       (dsk_found),
    .dsk_phase       (dsk_phase),
    .rmp_sel         (64'd0),
    .sts_running     (sts_running),
    .sts_wrst        (sts_wrst),
    .sts_eb_overflow (sts_eb_overflow),
    .sts_eb_underflow(sts_eb_underflow),
    .scan_clk        (scan_clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'bx),
    .scan_out        (scan_out)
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

  // Run the clocks: the word clock on its own period and phase
  always #500 core_clk = ~core_clk;
  always #5000 scan_clk = ~scan_clk;

  initial begin
    #($urandom_range(999, 1));
    forever #503 wclk = ~wclk;
  end

  // Drive the PHY: valid at random, data unknown or random
  always @(negedge wclk) begin
    phy_valid <= 1'($urandom);
    for (int word = 0; word < 272 / 16; word++) begin
      phy_data[16 * word +: 16] <= phy_random ? 16'($urandom) : 'x;
      phy_shadow[16 * word +: 16] <= phy_random ? 16'($urandom) : 'x;
    end
  end

  // Search for the marker at random
  always @(negedge core_clk)
    dsk_search <= 1'($urandom);

  // Release both resets after their minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge wclk);
    #($urandom_range(400, 100)) wrst_n = 1'b1;
    @(posedge wclk);
    word_checked = 1'b1;
    $display("XCHECK word reset released at %0t ps", $time);
  end

  // The top registers core_rst_n, so it changes after a core edge
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    core_checked = 1'b1;
    $display("XCHECK core reset released at %0t ps", $time);
  end

  // Check the word-side outputs
  always @(negedge wclk)
    if (word_checked)
      sample("phy_offset", $isunknown(phy_offset));

  // Check the core-side outputs; found, start and SDM follow the data
  always @(negedge core_clk)
    if (core_checked) begin
      sample("lane_valid", $isunknown(lane_valid));
      sample("acc_toggle", $isunknown(acc_toggle));
      sample("sts_ofs_ack", $isunknown(sts_ofs_ack));
      sample("sts_running", $isunknown(sts_running));
      sample("sts_wrst", $isunknown(sts_wrst));
      sample("sts_eb_overflow", $isunknown(sts_eb_overflow));
      sample("sts_eb_underflow", $isunknown(sts_eb_underflow));
      sample("scan_out", $isunknown(scan_out));
      if (phy_random || lane_valid === 1'b0) begin
        sample("lane_start", $isunknown(lane_start));
        sample("dsk_sdm", $isunknown(dsk_sdm));
        sample("dsk_found", $isunknown(dsk_found));
        sample("flag_lanes", $isunknown(flag_lanes));
      end
      if (dsk_found === 1'b1)
        sample("dsk_phase", $isunknown(dsk_phase));
    end

  // Run, then report
  initial begin
    phy_random = $test$plusargs("phy_random");
    $display("XCHECK partition, PHY data %s", phy_random ? "random" : "unknown");
    wait (core_checked && word_checked);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown samples of control outputs", unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
