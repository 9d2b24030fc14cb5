// Top level whose flit_valid register has no reset
module lmr_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          wclk0,
  input  logic          wrst0_n,
  input  logic [271:0]  phy0_data,
  input  logic [271:0]  phy0_shadow,
  input  logic          phy0_valid,
  output logic [169:0]  phy0_offset,
  input  logic          wclk1,
  input  logic          wrst1_n,
  input  logic [271:0]  phy1_data,
  input  logic [271:0]  phy1_shadow,
  input  logic          phy1_valid,
  output logic [169:0]  phy1_offset,
  input  logic          wclk2,
  input  logic          wrst2_n,
  input  logic [271:0]  phy2_data,
  input  logic [271:0]  phy2_shadow,
  input  logic          phy2_valid,
  output logic [169:0]  phy2_offset,
  input  logic          wclk3,
  input  logic          wrst3_n,
  input  logic [271:0]  phy3_data,
  input  logic [271:0]  phy3_shadow,
  input  logic          phy3_valid,
  output logic [169:0]  phy3_offset,
  output logic [1023:0] flit_data,
  output logic          flit_valid,
  output logic          flit_start,
  input  logic          sb_rx_valid,
  input  logic [63:0]   sb_rx_data,
  output logic          sb_rx_ready,
  output logic          sb_tx_valid,
  output logic [63:0]   sb_tx_data,
  input  logic          sb_tx_ready,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  logic toggle;

  assign phy0_offset = '0;
  assign phy1_offset = '0;
  assign phy2_offset = '0;
  assign phy3_offset = '0;
  assign flit_data = '0;
  assign flit_start = 1'b0;
  assign sb_rx_ready = 1'b0;
  assign sb_tx_valid = 1'b0;
  assign sb_tx_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

  // The fault: a control register that the reset does not clear
  always_ff @(posedge core_clk) begin
    toggle <= ~toggle;
    flit_valid <= toggle & core_rst_n;
  end

endmodule
