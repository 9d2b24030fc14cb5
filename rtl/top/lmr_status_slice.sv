// Status register slice of one module
module lmr_status_slice (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lane_valid,
  input  logic       lane_start,
  input  logic       dsk_sdm,
  input  logic       dsk_found,
  input  logic [2:0] dsk_phase,
  input  logic       sts_ofs_ack,
  input  logic       sts_running,
  input  logic       sts_wrst,
  input  logic       sts_eb_overflow,
  input  logic       sts_eb_underflow,

  output logic       lane_valid_q,
  output logic       lane_start_q,
  output logic       dsk_sdm_q,
  output logic       dsk_found_q,
  output logic [2:0] dsk_phase_q,
  output logic       sts_ofs_ack_q,
  output logic       sts_running_q,
  output logic       sts_wrst_q,
  output logic       sts_eb_overflow_q,
  output logic       sts_eb_underflow_q
);

  // Register the partition's outputs at its edge, so that the wire across
  // the block gets a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_start_q <= 1'b0;
      dsk_sdm_q <= 1'b0;
      dsk_found_q <= 1'b0;
      dsk_phase_q <= '0;
      sts_ofs_ack_q <= 1'b0;
      sts_running_q <= 1'b0;
      sts_wrst_q <= 1'b0;
      sts_eb_overflow_q <= 1'b0;
      sts_eb_underflow_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_start_q <= lane_start;
      dsk_sdm_q <= dsk_sdm;
      dsk_found_q <= dsk_found;
      dsk_phase_q <= dsk_phase;
      sts_ofs_ack_q <= sts_ofs_ack;
      sts_running_q <= sts_running;
      sts_wrst_q <= sts_wrst;
      sts_eb_overflow_q <= sts_eb_overflow;
      sts_eb_underflow_q <= sts_eb_underflow;
    end
  end

endmodule
