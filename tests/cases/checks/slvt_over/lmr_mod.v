// Partition with three of four cells in SLVT
module lmr_mod (a, y);
 input a;
 output y;
 wire [2:0] n;
 INVx1_ASAP7_75t_R i0 (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_SL i1 (.A(n[0]), .Y(n[1]));
 INVx1_ASAP7_75t_SL i2 (.A(n[1]), .Y(n[2]));
 INVx1_ASAP7_75t_SL i3 (.A(n[2]), .Y(y));
endmodule
