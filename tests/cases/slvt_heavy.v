// ======================================================================
// slvt_heavy.v  Netlist with two thirds of its cells in SLVT
// ======================================================================

module slvt_heavy (input a, input b, output y, output z);
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL u_inv (.A(n), .Y(y));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(z));
endmodule
