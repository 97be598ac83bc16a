// ==========================================================================
// unbalanced_tree.v : two port registers, one behind ten buffers
// ==========================================================================

module unbalanced_tree (clk, d, q);
  input clk;
  input d;
  output q;
  wire early_qn;
  wire late_qn;
  wire clk_late0;
  wire clk_late1;
  wire clk_late2;
  wire clk_late3;
  wire clk_late4;
  wire clk_late5;
  wire clk_late6;
  wire clk_late7;
  wire clk_late8;
  wire clk_late9;

  // late branch
  BUFx2_ASAP7_75t_R u_clk_late0 (.A(clk), .Y(clk_late0));
  BUFx2_ASAP7_75t_R u_clk_late1 (.A(clk_late0), .Y(clk_late1));
  BUFx2_ASAP7_75t_R u_clk_late2 (.A(clk_late1), .Y(clk_late2));
  BUFx2_ASAP7_75t_R u_clk_late3 (.A(clk_late2), .Y(clk_late3));
  BUFx2_ASAP7_75t_R u_clk_late4 (.A(clk_late3), .Y(clk_late4));
  BUFx2_ASAP7_75t_R u_clk_late5 (.A(clk_late4), .Y(clk_late5));
  BUFx2_ASAP7_75t_R u_clk_late6 (.A(clk_late5), .Y(clk_late6));
  BUFx2_ASAP7_75t_R u_clk_late7 (.A(clk_late6), .Y(clk_late7));
  BUFx2_ASAP7_75t_R u_clk_late8 (.A(clk_late7), .Y(clk_late8));
  BUFx2_ASAP7_75t_R u_clk_late9 (.A(clk_late8), .Y(clk_late9));

  DFFHQNx1_ASAP7_75t_R early_q (.CLK(clk), .D(d), .QN(early_qn));
  DFFHQNx1_ASAP7_75t_R late_q (.CLK(clk_late9), .D(early_qn), .QN(late_qn));
  BUFx2_ASAP7_75t_R u_out (.A(late_qn), .Y(q));
endmodule
