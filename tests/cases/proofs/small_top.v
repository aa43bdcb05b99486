// ======================================================================
// small_top.v  Small top with two clocks and functional ports
// ======================================================================

module proof_top (clk_core, clk_reg, scan_en, scan_in, rst_core_n, data_in, data_out, scan_out);
 input clk_core;
 input clk_reg;
 input scan_en;
 input scan_in;
 input rst_core_n;
 input data_in;
 output data_out;
 output scan_out;

 wire both;
 wire taken;
 wire kept;
 wire q0_n;
 wire q1_n;
 wire q2_n;

 // Both clocks at once
 AND2x2_ASAP7_75t_R u_both (.A(clk_core), .B(clk_reg), .Y(both));

 // Functional input, reset and outputs
 AND2x2_ASAP7_75t_R u_in (.A(data_in), .B(q0_n), .Y(taken));
 OR2x2_ASAP7_75t_R u_reset (.A(rst_core_n), .B(data_in), .Y(kept));
 INVx1_ASAP7_75t_R u_drive (.A(q1_n), .Y(data_out));
 BUFx2_ASAP7_75t_R u_scan (.A(q2_n), .Y(scan_out));

 // One chain
 SDFHx1_ASAP7_75t_R u_r0 (.CLK(clk_core), .D(both), .SE(scan_en), .SI(scan_in), .QN(q0_n));
 SDFHx1_ASAP7_75t_R u_r1 (.CLK(clk_core), .D(taken), .SE(scan_en), .SI(q0_n), .QN(q1_n));
 SDFHx1_ASAP7_75t_R u_r2 (.CLK(clk_reg), .D(kept), .SE(scan_en), .SI(q1_n), .QN(q2_n));
endmodule
