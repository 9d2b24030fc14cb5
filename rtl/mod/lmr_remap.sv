// Lane remap
module lmr_remap (
  input  logic         clk,
  input  logic [271:0] aligned,
  input  logic [63:0]  rmp_sel,
  output logic [255:0] lane_data
);

  logic [255:0] remapped;

  // Skip zero, one or two lanes; select 3 reads as 2
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      case (rmp_sel[2*j +: 2])
        2'd0:    remapped[8*j +: 8] = aligned[8*j +: 8];
        2'd1:    remapped[8*j +: 8] = aligned[8*(j+1) +: 8];
        default: remapped[8*j +: 8] = aligned[8*(j+2) +: 8];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= remapped;
  end

endmodule
