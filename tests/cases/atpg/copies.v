// ======================================================================
// copies.v  Unit case of cube copies: two copies of one partition
// ======================================================================

// In each copy, u_wide/Y stuck at 0 needs all 24 flops of the copy
// loaded to one value and the copy's own input en at 1, which random
// patterns rarely find (1 in 2**25 each).
module copy_cell (clk_core, scan_en, en, si, so);
 input clk_core;
 input scan_en;
 input en;
 input si;
 output so;

 wire [24:0] qn;
 wire [5:0] part;
 wire lo;
 wire hi;
 wire wide;
 wire taken;

 SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk_core), .D(qn[1]), .SE(scan_en), .SI(si), .QN(qn[0]));
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk_core), .D(qn[2]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
 SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk_core), .D(qn[3]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
 SDFHx1_ASAP7_75t_R u_f3 (.CLK(clk_core), .D(qn[4]), .SE(scan_en), .SI(qn[2]), .QN(qn[3]));
 SDFHx1_ASAP7_75t_R u_f4 (.CLK(clk_core), .D(qn[5]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
 SDFHx1_ASAP7_75t_R u_f5 (.CLK(clk_core), .D(qn[6]), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
 SDFHx1_ASAP7_75t_R u_f6 (.CLK(clk_core), .D(qn[7]), .SE(scan_en), .SI(qn[5]), .QN(qn[6]));
 SDFHx1_ASAP7_75t_R u_f7 (.CLK(clk_core), .D(qn[8]), .SE(scan_en), .SI(qn[6]), .QN(qn[7]));
 SDFHx1_ASAP7_75t_R u_f8 (.CLK(clk_core), .D(qn[9]), .SE(scan_en), .SI(qn[7]), .QN(qn[8]));
 SDFHx1_ASAP7_75t_R u_f9 (.CLK(clk_core), .D(qn[10]), .SE(scan_en), .SI(qn[8]), .QN(qn[9]));
 SDFHx1_ASAP7_75t_R u_f10 (.CLK(clk_core), .D(qn[11]), .SE(scan_en), .SI(qn[9]), .QN(qn[10]));
 SDFHx1_ASAP7_75t_R u_f11 (.CLK(clk_core), .D(qn[12]), .SE(scan_en), .SI(qn[10]), .QN(qn[11]));
 SDFHx1_ASAP7_75t_R u_f12 (.CLK(clk_core), .D(qn[13]), .SE(scan_en), .SI(qn[11]), .QN(qn[12]));
 SDFHx1_ASAP7_75t_R u_f13 (.CLK(clk_core), .D(qn[14]), .SE(scan_en), .SI(qn[12]), .QN(qn[13]));
 SDFHx1_ASAP7_75t_R u_f14 (.CLK(clk_core), .D(qn[15]), .SE(scan_en), .SI(qn[13]), .QN(qn[14]));
 SDFHx1_ASAP7_75t_R u_f15 (.CLK(clk_core), .D(qn[16]), .SE(scan_en), .SI(qn[14]), .QN(qn[15]));
 SDFHx1_ASAP7_75t_R u_f16 (.CLK(clk_core), .D(qn[17]), .SE(scan_en), .SI(qn[15]), .QN(qn[16]));
 SDFHx1_ASAP7_75t_R u_f17 (.CLK(clk_core), .D(qn[18]), .SE(scan_en), .SI(qn[16]), .QN(qn[17]));
 SDFHx1_ASAP7_75t_R u_f18 (.CLK(clk_core), .D(qn[19]), .SE(scan_en), .SI(qn[17]), .QN(qn[18]));
 SDFHx1_ASAP7_75t_R u_f19 (.CLK(clk_core), .D(qn[20]), .SE(scan_en), .SI(qn[18]), .QN(qn[19]));
 SDFHx1_ASAP7_75t_R u_f20 (.CLK(clk_core), .D(qn[21]), .SE(scan_en), .SI(qn[19]), .QN(qn[20]));
 SDFHx1_ASAP7_75t_R u_f21 (.CLK(clk_core), .D(qn[22]), .SE(scan_en), .SI(qn[20]), .QN(qn[21]));
 SDFHx1_ASAP7_75t_R u_f22 (.CLK(clk_core), .D(qn[23]), .SE(scan_en), .SI(qn[21]), .QN(qn[22]));
 SDFHx1_ASAP7_75t_R u_f23 (.CLK(clk_core), .D(qn[0]), .SE(scan_en), .SI(qn[22]), .QN(qn[23]));
 AND4x1_ASAP7_75t_R u_and0 (.A(qn[0]), .B(qn[1]), .C(qn[2]), .D(qn[3]), .Y(part[0]));
 AND4x1_ASAP7_75t_R u_and1 (.A(qn[4]), .B(qn[5]), .C(qn[6]), .D(qn[7]), .Y(part[1]));
 AND4x1_ASAP7_75t_R u_and2 (.A(qn[8]), .B(qn[9]), .C(qn[10]), .D(qn[11]), .Y(part[2]));
 AND4x1_ASAP7_75t_R u_and3 (.A(qn[12]), .B(qn[13]), .C(qn[14]), .D(qn[15]), .Y(part[3]));
 AND4x1_ASAP7_75t_R u_and4 (.A(qn[16]), .B(qn[17]), .C(qn[18]), .D(qn[19]), .Y(part[4]));
 AND4x1_ASAP7_75t_R u_and5 (.A(qn[20]), .B(qn[21]), .C(qn[22]), .D(qn[23]), .Y(part[5]));
 AND3x1_ASAP7_75t_R u_lo (.A(part[0]), .B(part[1]), .C(part[2]), .Y(lo));
 AND3x1_ASAP7_75t_R u_hi (.A(part[3]), .B(part[4]), .C(part[5]), .Y(hi));
 AND2x2_ASAP7_75t_R u_wide (.A(lo), .B(hi), .Y(wide));
 AND2x2_ASAP7_75t_R u_en (.A(wide), .B(en), .Y(taken));
 SDFHx1_ASAP7_75t_R u_f24 (.CLK(clk_core), .D(taken), .SE(scan_en), .SI(qn[23]), .QN(qn[24]));
 BUFx2_ASAP7_75t_R u_so (.A(qn[24]), .Y(so));
endmodule

module unit_top (clk_core, scan_en, core0_en, core1_en, scan_in, scan_out);
 input clk_core;
 input scan_en;
 input core0_en;
 input core1_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire link;
 wire en1_n;
 wire en1;

 // core1_en reaches its copy through an inverter pair
 INVx1_ASAP7_75t_R u_en1_n (.A(core1_en), .Y(en1_n));
 INVx1_ASAP7_75t_R u_en1 (.A(en1_n), .Y(en1));

 copy_cell u_part0 (.clk_core(clk_core), .scan_en(scan_en), .en(core0_en), .si(scan_in[0]), .so(link));
 copy_cell u_part1 (.clk_core(clk_core), .scan_en(scan_en), .en(en1), .si(link), .so(scan_out[0]));
endmodule
