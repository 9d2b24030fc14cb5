// Configuration register slice of one module
module lmr_cfg_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mode,
  input  logic [4:0]  window,
  input  logic        cnt_toggle,
  input  logic [3:0]  cnt_epoch,
  input  logic        ofs_toggle,
  input  logic [4:0]  ofs_code,
  input  logic [33:0] ofs_mask,
  input  logic        ofs_hold,

  output logic        cfg_mode,
  output logic [4:0]  cfg_window,
  output logic        cfg_cnt_toggle,
  output logic [3:0]  cfg_cnt_epoch,
  output logic        cfg_ofs_toggle,
  output logic [4:0]  cfg_ofs_code,
  output logic [33:0] cfg_ofs_mask
);

  // Delay every datum and its toggle by the same cycle, so that the data
  // still settle one cycle ahead of the toggle at the partition pins. The
  // offset code and mask stay as they are while the module's acknowledge is
  // outstanding. The reset values are the scheduler's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_mode <= 1'b0;
      cfg_window <= 5'd7;
      cfg_cnt_toggle <= 1'b0;
      cfg_cnt_epoch <= '0;
      cfg_ofs_toggle <= 1'b0;
      cfg_ofs_code <= '0;
      cfg_ofs_mask <= '0;
    end else begin
      cfg_mode <= mode;
      cfg_window <= window;
      cfg_cnt_toggle <= cnt_toggle;
      cfg_cnt_epoch <= cnt_epoch;
      cfg_ofs_toggle <= ofs_toggle;
      if (!ofs_hold) begin
        cfg_ofs_code <= ofs_code;
        cfg_ofs_mask <= ofs_mask;
      end
    end
  end

endmodule
