// Repair-select register of one module
module lmr_remap_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] map,
  output logic [63:0] rmp_sel
);

  import lmr_top_pkg::*;

  logic [11:0] map_q;
  logic [5:0]  skip_low;
  logic [5:0]  skip_high;
  logic [63:0] select;
  logic [63:0] sel_q;

  // Take the shared map at the slice. The repair sets it at least a cycle
  // before the load, so only the load enable crosses the block in the cycle
  // of the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_q <= RESET_MAP;
    end else begin
      map_q <= map;
    end
  end

  assign skip_low = map_q[5:0];
  assign skip_high = map_q[11:6];

  // Count the skipped lanes at or below each output lane
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      select[2*j +: 2] = 2'(j >= int'(skip_low)) + 2'(j + 1 >= int'(skip_high));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= '0;
    end else if (load) begin
      sel_q <= select;
    end
  end

  assign rmp_sel = sel_q;

endmodule
