// ======================================================================
// unit_bad.v  Unit case with each named fault moved
// ======================================================================

module unit_top (clk_core, scan_en, a, b, x, x2, en, ce, we, addr, wd, scan_in, scan_out, y);
 input clk_core;
 input scan_en;
 input a;
 input b;
 input x;
 input x2;
 input en;
 input ce;
 input we;
 input [7:0] addr;
 input [63:0] wd;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire t0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire s1;
 wire gclk;
 wire enable;
 wire [63:0] rd;

 AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
 OR2x2_ASAP7_75t_R u_or (.A(x), .B(n1), .Y(n2));
 SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk_core), .D(n2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 TIELOx1_ASAP7_75t_R u_tie (.L(t0));
 AND2x2_ASAP7_75t_R u_and2 (.A(x2), .B(x), .Y(n3));
 OR2x2_ASAP7_75t_R u_or2 (.A(n3), .B(q0), .Y(n4));
 BUFx2_ASAP7_75t_R u_sbuf (.A(q0), .Y(s1));
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk_core), .D(n4), .SE(scan_en), .SI(q0), .QN(q1));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk_core), .ENA(t0), .SE(scan_en), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R u_f2 (.CLK(gclk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 fakeram_256x64 u_ram (.clk(clk_core), .ce_in(ce), .we_in(we), .addr_in(addr),
    .wd_in({wd[63],
    wd[62],
    wd[61],
    wd[60],
    wd[59],
    wd[58],
    wd[57],
    wd[56],
    wd[55],
    wd[54],
    wd[53],
    wd[52],
    wd[51],
    wd[50],
    wd[49],
    wd[48],
    wd[47],
    wd[46],
    wd[45],
    wd[44],
    wd[43],
    wd[42],
    wd[41],
    wd[40],
    wd[39],
    wd[38],
    wd[37],
    wd[36],
    wd[35],
    wd[34],
    wd[33],
    wd[32],
    wd[31],
    wd[30],
    wd[29],
    wd[28],
    wd[27],
    wd[26],
    wd[25],
    wd[24],
    wd[23],
    wd[22],
    wd[21],
    wd[20],
    wd[19],
    wd[18],
    wd[17],
    wd[16],
    wd[15],
    wd[14],
    wd[13],
    wd[12],
    wd[11],
    wd[10],
    wd[9],
    wd[8],
    wd[7],
    wd[6],
    wd[5],
    wd[4],
    wd[3],
    wd[2],
    wd[1],
    wd[0]}),
    .rd_out({rd[63],
    rd[62],
    rd[61],
    rd[60],
    rd[59],
    rd[58],
    rd[57],
    rd[56],
    rd[55],
    rd[54],
    rd[53],
    rd[52],
    rd[51],
    rd[50],
    rd[49],
    rd[48],
    rd[47],
    rd[46],
    rd[45],
    rd[44],
    rd[43],
    rd[42],
    rd[41],
    rd[40],
    rd[39],
    rd[38],
    rd[37],
    rd[36],
    rd[35],
    rd[34],
    rd[33],
    rd[32],
    rd[31],
    rd[30],
    rd[29],
    rd[28],
    rd[27],
    rd[26],
    rd[25],
    rd[24],
    rd[23],
    rd[22],
    rd[21],
    rd[20],
    rd[19],
    rd[18],
    rd[17],
    rd[16],
    rd[15],
    rd[14],
    rd[13],
    rd[12],
    rd[11],
    rd[10],
    rd[9],
    rd[8],
    rd[7],
    rd[6],
    rd[5],
    rd[4],
    rd[3],
    rd[2],
    rd[1],
    rd[0]}));
 AND2x2_ASAP7_75t_R u_rand (.A(x2), .B(q2), .Y(n5));
 SDFHx1_ASAP7_75t_R u_f3 (.CLK(clk_core), .D(n5), .SE(scan_en), .SI(q2), .QN(q3));
 INVx1_ASAP7_75t_R u_out (.A(q3), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_y (.A(q1), .Y(y));
endmodule
