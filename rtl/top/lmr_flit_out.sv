// Flit output registers
module lmr_flit_out (
  input  logic          clk,
  input  logic          rst_n,

  // Partition outputs, at the lane stage
  input  logic [1023:0] lane_data,
  input  logic [3:0]    lane_valid,
  input  logic [3:0]    lane_start,
  input  logic [3:0]    dsk_sdm,
  input  logic [3:0]    sts_wrst,

  // Registered permissions from the link framing
  input  logic          grant,
  input  logic          arm,

  output logic [1023:0] flit_data,
  output logic          flit_valid,
  output logic          flit_start
);

  logic boundary_q;
  logic good;
  logic first;
  logic second;
  logic resume;

  // Decide each word here, next to the output registers, from the lane
  // stage itself. The link framing follows a cycle later from registered
  // copies and only grants the next boundary, so that lane_valid,
  // lane_start, dsk_sdm and sts_wrst pass only these few gates in the cycle
  // in which they cross the block.
  assign good = &lane_valid && !(|sts_wrst);
  assign first = boundary_q && grant && good && !(|lane_start);
  assign second = flit_start && good;
  assign resume = arm && good && &dsk_sdm;

  always_ff @(posedge clk) begin
    flit_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_q <= 1'b0;
      flit_valid <= 1'b0;
      flit_start <= 1'b0;
    end else begin
      boundary_q <= second || resume;
      flit_valid <= first || second;
      flit_start <= first;
    end
  end

endmodule
