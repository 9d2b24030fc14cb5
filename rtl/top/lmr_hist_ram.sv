// History SRAM wrapper
module lmr_hist_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  fakeram7_256x34 u_ram (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

endmodule
