// Top level with its own cells in RVT
module lmr_top (a, y);
 input a;
 output y;
 wire n;
 lmr_mod u_mod0 (.a(a), .y(n));
 INVx1_ASAP7_75t_R i0 (.A(n), .Y(y));
endmodule
