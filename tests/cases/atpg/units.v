// ======================================================================
// units.v  Unit case of the attribution of faults to units
// ======================================================================

// _1_ and _2_ drive only unit u_a's flop, through each other, so both
// belong to u_a; _3_ drives two flops of u_b and one of u_a, so it
// belongs to u_b; _4_ drives only the output port, _5_ drives nothing,
// and spare_c0_INVx1_0 is a spare cell.
module unit_top (clk_core, scan_en, a, b, scan_in, scan_out, y);
 input clk_core;
 input scan_en;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire qa0;
 wire qa1;
 wire qb0;
 wire qb1;
 wire n5;
 wire n6;

 AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(n2));
 SDFHx1_ASAP7_75t_R \u_a.q0_reg (.CLK(clk_core), .D(n2), .SE(scan_en), .SI(scan_in[0]), .QN(qa0));
 OR2x2_ASAP7_75t_R _3_ (.A(a), .B(qa0), .Y(n3));
 SDFHx1_ASAP7_75t_R \u_a.q1_reg (.CLK(clk_core), .D(n3), .SE(scan_en), .SI(qa0), .QN(qa1));
 SDFHx1_ASAP7_75t_R \u_b.q0_reg (.CLK(clk_core), .D(n3), .SE(scan_en), .SI(qa1), .QN(qb0));
 SDFHx1_ASAP7_75t_R \u_b.q1_reg (.CLK(clk_core), .D(n3), .SE(scan_en), .SI(qb0), .QN(qb1));
 INVx1_ASAP7_75t_R _4_ (.A(qb0), .Y(y));
 INVx1_ASAP7_75t_R _5_ (.A(qa1), .Y(n5));
 INVx1_ASAP7_75t_R spare_c0_INVx1_0 (.A(qb1), .Y(n6));
 BUFx2_ASAP7_75t_R \u_b.so (.A(qb1), .Y(scan_out[0]));
endmodule
