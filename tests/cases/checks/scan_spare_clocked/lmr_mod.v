// Partition with two-flop chains and two spare flops, one of them clocked
module lmr_mod (wclk, wrst_n, core_clk, core_rst_n, scan_clk, test_mode, scan_en, scan_in, scan_out);
 input wclk;
 input wrst_n;
 input core_clk;
 input core_rst_n;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] middle;
 wire inverted;
 wire low;
 wire spare_low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R c0a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_R c0b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
 INVx1_ASAP7_75t_R c1i (.A(scan_in[1]), .Y(inverted));
 SDFHx1_ASAP7_75t_R c1a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(inverted), .QN(middle[1]));
 SDFHx1_ASAP7_75t_R c1b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R c2a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_R c2b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R c3a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
 SDFHx1_ASAP7_75t_R c3b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R c4a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
 SDFHx1_ASAP7_75t_R c4b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R c5a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
 SDFHx1_ASAP7_75t_R c5b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R c6a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
 SDFHx1_ASAP7_75t_R c6b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R c7a (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
 SDFHx1_ASAP7_75t_R c7b (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
 TIELOx1_ASAP7_75t_R spare_c00_tielo (.L(spare_low));
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_1 (.CLK(scan_clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule
