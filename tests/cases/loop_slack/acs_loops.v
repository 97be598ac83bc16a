// ==========================================================================
// acs_loops.v : three state loops, one slow and one open
// ==========================================================================

module acs_loops (clk, d);
  input clk;
  input d;
  wire pm0_qn;
  wire pm1_qn;
  wire pm2_qn;
  wire next0;
  wire slow0;
  wire slow1;
  wire slow2;
  wire slow3;
  wire slow4;
  wire slow5;
  wire slow6;
  wire slow7;
  wire slow8;
  wire slow9;
  wire slow10;
  wire slow11;
  wire slow12;
  wire slow13;
  wire slow14;
  wire slow15;
  wire slow16;
  wire slow17;
  wire slow18;
  wire slow19;
  wire slow20;
  wire slow21;
  wire slow22;
  wire slow23;

  // state 0 loop: one gate
  NAND2xp5_ASAP7_75t_R u_next0 (.A(pm0_qn), .B(pm1_qn), .Y(next0));
  DFFHQNx1_ASAP7_75t_R pm0_q (.CLK(clk), .D(next0), .QN(pm0_qn));

  // state 1 loop: a buffer chain longer than the period
  BUFx2_ASAP7_75t_R u_slow0 (.A(pm0_qn), .Y(slow0));
  BUFx2_ASAP7_75t_R u_slow1 (.A(slow0), .Y(slow1));
  BUFx2_ASAP7_75t_R u_slow2 (.A(slow1), .Y(slow2));
  BUFx2_ASAP7_75t_R u_slow3 (.A(slow2), .Y(slow3));
  BUFx2_ASAP7_75t_R u_slow4 (.A(slow3), .Y(slow4));
  BUFx2_ASAP7_75t_R u_slow5 (.A(slow4), .Y(slow5));
  BUFx2_ASAP7_75t_R u_slow6 (.A(slow5), .Y(slow6));
  BUFx2_ASAP7_75t_R u_slow7 (.A(slow6), .Y(slow7));
  BUFx2_ASAP7_75t_R u_slow8 (.A(slow7), .Y(slow8));
  BUFx2_ASAP7_75t_R u_slow9 (.A(slow8), .Y(slow9));
  BUFx2_ASAP7_75t_R u_slow10 (.A(slow9), .Y(slow10));
  BUFx2_ASAP7_75t_R u_slow11 (.A(slow10), .Y(slow11));
  BUFx2_ASAP7_75t_R u_slow12 (.A(slow11), .Y(slow12));
  BUFx2_ASAP7_75t_R u_slow13 (.A(slow12), .Y(slow13));
  BUFx2_ASAP7_75t_R u_slow14 (.A(slow13), .Y(slow14));
  BUFx2_ASAP7_75t_R u_slow15 (.A(slow14), .Y(slow15));
  BUFx2_ASAP7_75t_R u_slow16 (.A(slow15), .Y(slow16));
  BUFx2_ASAP7_75t_R u_slow17 (.A(slow16), .Y(slow17));
  BUFx2_ASAP7_75t_R u_slow18 (.A(slow17), .Y(slow18));
  BUFx2_ASAP7_75t_R u_slow19 (.A(slow18), .Y(slow19));
  BUFx2_ASAP7_75t_R u_slow20 (.A(slow19), .Y(slow20));
  BUFx2_ASAP7_75t_R u_slow21 (.A(slow20), .Y(slow21));
  BUFx2_ASAP7_75t_R u_slow22 (.A(slow21), .Y(slow22));
  BUFx2_ASAP7_75t_R u_slow23 (.A(slow22), .Y(slow23));
  DFFHQNx1_ASAP7_75t_R pm1_q (.CLK(clk), .D(slow23), .QN(pm1_qn));

  // state 2: loaded from the port only, so no loop reaches it
  DFFHQNx1_ASAP7_75t_R pm2_q (.CLK(clk), .D(d), .QN(pm2_qn));
endmodule
