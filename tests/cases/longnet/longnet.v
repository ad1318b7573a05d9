// ===========================================================================
// longnet.v           weak enables, one spread over the block
// ===========================================================================

module lane (clk, en, d, q);
  input        clk;
  input        en;
  input  [3:0] d;
  output       q;

  wire en_far, en_near;
  wire [11:0] gf;
  wire [11:0] gn;

  // enable with four loads beside its driver and eight at the far end
  INVxp33_ASAP7_75t_R u_far_drv (.A(en), .Y(en_far));
  NAND2x2_ASAP7_75t_R u_far_g0 (.A(en_far), .B(d[0]), .Y(gf[0]));
  NAND2x2_ASAP7_75t_R u_far_g1 (.A(en_far), .B(d[1]), .Y(gf[1]));
  NAND2x2_ASAP7_75t_R u_far_g2 (.A(en_far), .B(d[2]), .Y(gf[2]));
  NAND2x2_ASAP7_75t_R u_far_g3 (.A(en_far), .B(d[3]), .Y(gf[3]));
  NAND2x2_ASAP7_75t_R u_far_g4 (.A(en_far), .B(d[0]), .Y(gf[4]));
  NAND2x2_ASAP7_75t_R u_far_g5 (.A(en_far), .B(d[1]), .Y(gf[5]));
  NAND2x2_ASAP7_75t_R u_far_g6 (.A(en_far), .B(d[2]), .Y(gf[6]));
  NAND2x2_ASAP7_75t_R u_far_g7 (.A(en_far), .B(d[3]), .Y(gf[7]));
  NAND2x2_ASAP7_75t_R u_far_g8 (.A(en_far), .B(d[0]), .Y(gf[8]));
  NAND2x2_ASAP7_75t_R u_far_g9 (.A(en_far), .B(d[1]), .Y(gf[9]));
  NAND2x2_ASAP7_75t_R u_far_g10 (.A(en_far), .B(d[2]), .Y(gf[10]));
  NAND2x2_ASAP7_75t_R u_far_g11 (.A(en_far), .B(d[3]), .Y(gf[11]));
  DFFHQNx1_ASAP7_75t_R u_far_q0 (.CLK(clk), .D(gf[0]), .QN(q));
  DFFHQNx1_ASAP7_75t_R u_far_q1 (.CLK(clk), .D(gf[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q2 (.CLK(clk), .D(gf[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q3 (.CLK(clk), .D(gf[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q4 (.CLK(clk), .D(gf[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q5 (.CLK(clk), .D(gf[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q6 (.CLK(clk), .D(gf[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q7 (.CLK(clk), .D(gf[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q8 (.CLK(clk), .D(gf[8]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q9 (.CLK(clk), .D(gf[9]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q10 (.CLK(clk), .D(gf[10]), .QN());
  DFFHQNx1_ASAP7_75t_R u_far_q11 (.CLK(clk), .D(gf[11]), .QN());

  // enable whose loads all lie beside its driver
  INVxp33_ASAP7_75t_R u_near_drv (.A(en), .Y(en_near));
  NAND2x2_ASAP7_75t_R u_near_g0 (.A(en_near), .B(d[0]), .Y(gn[0]));
  NAND2x2_ASAP7_75t_R u_near_g1 (.A(en_near), .B(d[1]), .Y(gn[1]));
  NAND2x2_ASAP7_75t_R u_near_g2 (.A(en_near), .B(d[2]), .Y(gn[2]));
  NAND2x2_ASAP7_75t_R u_near_g3 (.A(en_near), .B(d[3]), .Y(gn[3]));
  NAND2x2_ASAP7_75t_R u_near_g4 (.A(en_near), .B(d[0]), .Y(gn[4]));
  NAND2x2_ASAP7_75t_R u_near_g5 (.A(en_near), .B(d[1]), .Y(gn[5]));
  NAND2x2_ASAP7_75t_R u_near_g6 (.A(en_near), .B(d[2]), .Y(gn[6]));
  NAND2x2_ASAP7_75t_R u_near_g7 (.A(en_near), .B(d[3]), .Y(gn[7]));
  NAND2x2_ASAP7_75t_R u_near_g8 (.A(en_near), .B(d[0]), .Y(gn[8]));
  NAND2x2_ASAP7_75t_R u_near_g9 (.A(en_near), .B(d[1]), .Y(gn[9]));
  NAND2x2_ASAP7_75t_R u_near_g10 (.A(en_near), .B(d[2]), .Y(gn[10]));
  NAND2x2_ASAP7_75t_R u_near_g11 (.A(en_near), .B(d[3]), .Y(gn[11]));
  DFFHQNx1_ASAP7_75t_R u_near_q0 (.CLK(clk), .D(gn[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q1 (.CLK(clk), .D(gn[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q2 (.CLK(clk), .D(gn[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q3 (.CLK(clk), .D(gn[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q4 (.CLK(clk), .D(gn[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q5 (.CLK(clk), .D(gn[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q6 (.CLK(clk), .D(gn[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q7 (.CLK(clk), .D(gn[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q8 (.CLK(clk), .D(gn[8]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q9 (.CLK(clk), .D(gn[9]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q10 (.CLK(clk), .D(gn[10]), .QN());
  DFFHQNx1_ASAP7_75t_R u_near_q11 (.CLK(clk), .D(gn[11]), .QN());
endmodule

module longnet (clk, in_en, in_d, out_q);
  input        clk;
  input        in_en;
  input  [3:0] in_d;
  output       out_q;

  lane u_lane (.clk(clk), .en(in_en), .d(in_d), .q(out_q));
endmodule
