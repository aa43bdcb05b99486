// ======================================================================
// small.v  Small capture cone with known redundant faults
// ======================================================================

module proof_small (clk, scan_en, scan_in, a, b, c, d, e, f, g, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 input d;
 input e;
 input f;
 input g;
 output scan_out;

 wire na;
 wire ab;
 wire nac;
 wire bc;
 wire sum;
 wire gated;
 wire always_one;
 wire masked;
 wire mixed;
 wire nrd1;
 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire q3_n;
 wire gclk;
 wire [63:0] rd;

 // Consensus term, redundant in ab + a'c + bc
 INVx1_ASAP7_75t_R u_inv_a (.A(a), .Y(na));
 AND2x2_ASAP7_75t_R u_and_ab (.A(a), .B(b), .Y(ab));
 AND2x2_ASAP7_75t_R u_and_nac (.A(na), .B(c), .Y(nac));
 AND2x2_ASAP7_75t_L u_and_bc (.A(b), .B(c), .Y(bc));
 OR3x1_ASAP7_75t_R u_or (.A(ab), .B(nac), .C(bc), .Y(sum));

 // SRAM read data, unknown in the black-box model
 fakeram_256x64 u_ram (.clk(clk), .rd_out(rd), .we_in(1'b0), .ce_in(d), .addr_in({a, b, c, d, 4'b0000}),
    .wd_in({32'h0000_0000, 28'h000_0000, a, b, c, d}));
 AND2x2_ASAP7_75t_R u_and_x (.A(e), .B(rd[0]), .Y(gated));
 INVx1_ASAP7_75t_R u_inv_rd (.A(rd[1]), .Y(nrd1));
 OR2x2_ASAP7_75t_SL u_or_z (.A(rd[1]), .B(nrd1), .Y(always_one));
 AND2x2_ASAP7_75t_R u_and_z (.A(f), .B(always_one), .Y(masked));
 XOR2x2_ASAP7_75t_R u_xor (.A(g), .B(rd[2]), .Y(mixed));

 // Clock gate of the last flop
 ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gclk));

 // Capture flops on one chain
 SDFHx1_ASAP7_75t_R u_q0 (.CLK(clk), .D(sum), .SE(scan_en), .SI(scan_in), .QN(q0_n));
 SDFHx1_ASAP7_75t_R u_q1 (.CLK(clk), .D(gated), .SE(scan_en), .SI(q0_n), .QN(q1_n));
 SDFHx1_ASAP7_75t_R u_q2 (.CLK(clk), .D(masked), .SE(scan_en), .SI(q1_n), .QN(q2_n));
 SDFHx1_ASAP7_75t_R u_q3 (.CLK(gclk), .D(mixed), .SE(scan_en), .SI(q2_n), .QN(q3_n));
 INVx1_ASAP7_75t_R u_out (.A(q3_n), .Y(scan_out));
endmodule
