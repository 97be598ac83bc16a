// ==========================================================================
// slvt_heavy.v : netlist with three SLVT cells in four
// ==========================================================================

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL    u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R     u_buf (.A(n3), .Y(y));
endmodule
