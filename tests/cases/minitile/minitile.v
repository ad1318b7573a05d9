// ===========================================================================
// minitile.v          small hierarchical ASAP7 test block
// ===========================================================================

module mixer (na, nb, en_n, mix);
  input  [3:0] na;
  input  [3:0] nb;
  input        en_n;
  output [3:0] mix;

  wire c0, c1, c2, c3, c4, c5, c6, c7, c8, c9, c10, c11, c12, c13, c14, c15, c16, c17;
  wire m1a, m1b, m1c, m1d, m1e, m1f, m2a, m2b, m2c, m3a, m3b;

  // long chain into mix[0]
  XOR2xp5_ASAP7_75t_R u_c0 (.A(na[0]), .B(nb[0]), .Y(c0));
  NAND2xp33_ASAP7_75t_R u_c1 (.A(c0), .B(na[1]), .Y(c1));
  XNOR2xp5_ASAP7_75t_R u_c2 (.A(c1), .B(nb[1]), .Y(c2));
  XOR2xp5_ASAP7_75t_R u_c3 (.A(c2), .B(na[2]), .Y(c3));
  NAND2xp33_ASAP7_75t_R u_c4 (.A(c3), .B(nb[2]), .Y(c4));
  XNOR2xp5_ASAP7_75t_R u_c5 (.A(c4), .B(na[3]), .Y(c5));
  XOR2xp5_ASAP7_75t_R u_c6 (.A(c5), .B(nb[3]), .Y(c6));
  NAND2xp33_ASAP7_75t_R u_c7 (.A(c6), .B(na[0]), .Y(c7));
  XNOR2xp5_ASAP7_75t_R u_c8 (.A(c7), .B(nb[0]), .Y(c8));
  NAND2xp33_ASAP7_75t_R u_c9 (.A(c8), .B(na[1]), .Y(c9));
  NAND2xp33_ASAP7_75t_R u_c10 (.A(c9), .B(nb[1]), .Y(c10));
  XNOR2xp5_ASAP7_75t_R u_c11 (.A(c10), .B(na[2]), .Y(c11));
  XOR2xp5_ASAP7_75t_R u_c12 (.A(c11), .B(nb[2]), .Y(c12));
  NAND2xp33_ASAP7_75t_R u_c13 (.A(c12), .B(na[3]), .Y(c13));
  NAND2xp33_ASAP7_75t_R u_c14 (.A(c13), .B(nb[3]), .Y(c14));
  XOR2xp5_ASAP7_75t_R u_c15 (.A(c14), .B(na[0]), .Y(c15));
  NAND2xp33_ASAP7_75t_R u_c16 (.A(c15), .B(nb[0]), .Y(c16));
  XNOR2xp5_ASAP7_75t_R u_c17 (.A(c16), .B(na[1]), .Y(c17));
  BUFx2_ASAP7_75t_R u_o0 (.A(c17), .Y(mix[0]));

  // medium chains into mix[1] to mix[3]
  XOR2xp5_ASAP7_75t_R u_m1a (.A(na[1]), .B(nb[2]), .Y(m1a));
  NAND2xp33_ASAP7_75t_R u_m1b (.A(m1a), .B(en_n), .Y(m1b));
  XOR2xp5_ASAP7_75t_R u_m1c (.A(m1b), .B(na[3]), .Y(m1c));
  NAND2xp33_ASAP7_75t_R u_m1d (.A(m1c), .B(nb[0]), .Y(m1d));
  XNOR2xp5_ASAP7_75t_R u_m1e (.A(m1d), .B(na[2]), .Y(m1e));
  NAND2xp33_ASAP7_75t_R u_m1f (.A(m1e), .B(en_n), .Y(m1f));
  BUFx2_ASAP7_75t_R u_o1 (.A(m1f), .Y(mix[1]));
  XOR2xp5_ASAP7_75t_R u_m2a (.A(na[2]), .B(nb[3]), .Y(m2a));
  NAND2xp33_ASAP7_75t_R u_m2b (.A(m2a), .B(en_n), .Y(m2b));
  XNOR2xp5_ASAP7_75t_R u_m2c (.A(m2b), .B(nb[1]), .Y(m2c));
  BUFx2_ASAP7_75t_R u_o2 (.A(m2c), .Y(mix[2]));
  NAND2xp33_ASAP7_75t_R u_m3a (.A(na[3]), .B(en_n), .Y(m3a));
  XOR2xp5_ASAP7_75t_R u_m3b (.A(m3a), .B(nb[0]), .Y(m3b));
  BUFx2_ASAP7_75t_R u_o3 (.A(m3b), .Y(mix[3]));
endmodule

module front (clk, a, b, en_n, mix, qa, addr);
  input        clk;
  input  [3:0] a;
  input  [3:0] b;
  input        en_n;
  output [3:0] mix;
  output [3:0] qa;
  output [7:0] addr;

  wire [3:0] nb;
  wire [7:0] ra;

  // input registers
  DFFHQNx1_ASAP7_75t_R u_fa0 (.CLK(clk), .D(a[0]), .QN(qa[0]));
  DFFHQNx1_ASAP7_75t_R u_fa1 (.CLK(clk), .D(a[1]), .QN(qa[1]));
  DFFHQNx1_ASAP7_75t_R u_fa2 (.CLK(clk), .D(a[2]), .QN(qa[2]));
  DFFHQNx1_ASAP7_75t_R u_fa3 (.CLK(clk), .D(a[3]), .QN(qa[3]));
  DFFHQNx1_ASAP7_75t_R u_fb0 (.CLK(clk), .D(b[0]), .QN(nb[0]));
  DFFHQNx1_ASAP7_75t_R u_fb1 (.CLK(clk), .D(b[1]), .QN(nb[1]));
  DFFHQNx1_ASAP7_75t_R u_fb2 (.CLK(clk), .D(b[2]), .QN(nb[2]));
  DFFHQNx1_ASAP7_75t_R u_fb3 (.CLK(clk), .D(b[3]), .QN(nb[3]));

  // SRAM address registers
  DFFHQNx1_ASAP7_75t_R u_fr0 (.CLK(clk), .D(qa[0]), .QN(ra[0]));
  DFFHQNx1_ASAP7_75t_R u_fr1 (.CLK(clk), .D(qa[1]), .QN(ra[1]));
  DFFHQNx1_ASAP7_75t_R u_fr2 (.CLK(clk), .D(qa[2]), .QN(ra[2]));
  DFFHQNx1_ASAP7_75t_R u_fr3 (.CLK(clk), .D(qa[3]), .QN(ra[3]));
  DFFHQNx1_ASAP7_75t_R u_fr4 (.CLK(clk), .D(nb[0]), .QN(ra[4]));
  DFFHQNx1_ASAP7_75t_R u_fr5 (.CLK(clk), .D(nb[1]), .QN(ra[5]));
  DFFHQNx1_ASAP7_75t_R u_fr6 (.CLK(clk), .D(nb[2]), .QN(ra[6]));
  DFFHQNx1_ASAP7_75t_R u_fr7 (.CLK(clk), .D(nb[3]), .QN(ra[7]));

  // SRAM address drivers
  BUFx2_ASAP7_75t_R u_ab0 (.A(ra[0]), .Y(addr[0]));
  BUFx2_ASAP7_75t_R u_ab1 (.A(ra[1]), .Y(addr[1]));
  BUFx2_ASAP7_75t_R u_ab2 (.A(ra[2]), .Y(addr[2]));
  BUFx2_ASAP7_75t_R u_ab3 (.A(ra[3]), .Y(addr[3]));
  BUFx2_ASAP7_75t_R u_ab4 (.A(ra[4]), .Y(addr[4]));
  BUFx2_ASAP7_75t_R u_ab5 (.A(ra[5]), .Y(addr[5]));
  BUFx2_ASAP7_75t_R u_ab6 (.A(ra[6]), .Y(addr[6]));
  BUFx2_ASAP7_75t_R u_ab7 (.A(ra[7]), .Y(addr[7]));

  mixer u_mix (.na(qa), .nb(nb), .en_n(en_n), .mix(mix));
endmodule

module back (clk, en, qa, dq, en_n, par);
  input        clk;
  input        en;
  input  [3:0] qa;
  output [3:0] dq;
  output       en_n;
  output       par;

  wire [15:0] g;
  wire [7:0] p1;
  wire [3:0] p2;
  wire [1:0] p3;
  wire p4;

  // capture registers
  DFFHQNx1_ASAP7_75t_R u_fd0 (.CLK(clk), .D(qa[0]), .QN(dq[0]));
  DFFHQNx1_ASAP7_75t_R u_fd1 (.CLK(clk), .D(qa[1]), .QN(dq[1]));
  DFFHQNx1_ASAP7_75t_R u_fd2 (.CLK(clk), .D(qa[2]), .QN(dq[2]));
  DFFHQNx1_ASAP7_75t_R u_fd3 (.CLK(clk), .D(qa[3]), .QN(dq[3]));

  // weak enable driver
  INVxp33_ASAP7_75t_R u_fan (.A(en), .Y(en_n));
  NAND2x2_ASAP7_75t_R u_g0 (.A(en_n), .B(qa[0]), .Y(g[0]));
  NAND2x2_ASAP7_75t_R u_g1 (.A(en_n), .B(qa[1]), .Y(g[1]));
  NAND2x2_ASAP7_75t_R u_g2 (.A(en_n), .B(qa[2]), .Y(g[2]));
  NAND2x2_ASAP7_75t_R u_g3 (.A(en_n), .B(qa[3]), .Y(g[3]));
  NAND2x2_ASAP7_75t_R u_g4 (.A(en_n), .B(qa[0]), .Y(g[4]));
  NAND2x2_ASAP7_75t_R u_g5 (.A(en_n), .B(qa[1]), .Y(g[5]));
  NAND2x2_ASAP7_75t_R u_g6 (.A(en_n), .B(qa[2]), .Y(g[6]));
  NAND2x2_ASAP7_75t_R u_g7 (.A(en_n), .B(qa[3]), .Y(g[7]));
  NAND2x2_ASAP7_75t_R u_g8 (.A(en_n), .B(qa[0]), .Y(g[8]));
  NAND2x2_ASAP7_75t_R u_g9 (.A(en_n), .B(qa[1]), .Y(g[9]));
  NAND2x2_ASAP7_75t_R u_g10 (.A(en_n), .B(qa[2]), .Y(g[10]));
  NAND2x2_ASAP7_75t_R u_g11 (.A(en_n), .B(qa[3]), .Y(g[11]));
  NAND2x2_ASAP7_75t_R u_g12 (.A(en_n), .B(qa[0]), .Y(g[12]));
  NAND2x2_ASAP7_75t_R u_g13 (.A(en_n), .B(qa[1]), .Y(g[13]));
  NAND2x2_ASAP7_75t_R u_g14 (.A(en_n), .B(qa[2]), .Y(g[14]));
  NAND2x2_ASAP7_75t_R u_g15 (.A(en_n), .B(qa[3]), .Y(g[15]));

  // parity tree
  XOR2xp5_ASAP7_75t_R u_p1_0 (.A(g[0]), .B(g[1]), .Y(p1[0]));
  XOR2xp5_ASAP7_75t_R u_p1_1 (.A(g[2]), .B(g[3]), .Y(p1[1]));
  XOR2xp5_ASAP7_75t_R u_p1_2 (.A(g[4]), .B(g[5]), .Y(p1[2]));
  XOR2xp5_ASAP7_75t_R u_p1_3 (.A(g[6]), .B(g[7]), .Y(p1[3]));
  XOR2xp5_ASAP7_75t_R u_p1_4 (.A(g[8]), .B(g[9]), .Y(p1[4]));
  XOR2xp5_ASAP7_75t_R u_p1_5 (.A(g[10]), .B(g[11]), .Y(p1[5]));
  XOR2xp5_ASAP7_75t_R u_p1_6 (.A(g[12]), .B(g[13]), .Y(p1[6]));
  XOR2xp5_ASAP7_75t_R u_p1_7 (.A(g[14]), .B(g[15]), .Y(p1[7]));
  XOR2xp5_ASAP7_75t_R u_p2_0 (.A(p1[0]), .B(p1[1]), .Y(p2[0]));
  XOR2xp5_ASAP7_75t_R u_p2_1 (.A(p1[2]), .B(p1[3]), .Y(p2[1]));
  XOR2xp5_ASAP7_75t_R u_p2_2 (.A(p1[4]), .B(p1[5]), .Y(p2[2]));
  XOR2xp5_ASAP7_75t_R u_p2_3 (.A(p1[6]), .B(p1[7]), .Y(p2[3]));
  XOR2xp5_ASAP7_75t_R u_p3_0 (.A(p2[0]), .B(p2[1]), .Y(p3[0]));
  XOR2xp5_ASAP7_75t_R u_p3_1 (.A(p2[2]), .B(p2[3]), .Y(p3[1]));
  XOR2xp5_ASAP7_75t_R u_p4 (.A(p3[0]), .B(p3[1]), .Y(p4));
  DFFHQNx1_ASAP7_75t_R u_fp (.CLK(clk), .D(p4), .QN(par));
endmodule

module minitile (clk, in_a, in_b, in_en, out_y, out_d, out_p);
  input        clk;
  input  [3:0] in_a;
  input  [3:0] in_b;
  input        in_en;
  output [3:0] out_y;
  output [3:0] out_d;
  output       out_p;

  wire [3:0] mix;
  wire [3:0] qa;
  wire [7:0] addr;
  wire [31:0] rd;
  wire [3:0] y;
  wire en_n, tie_lo, tie_hi;

  front u_front (.clk(clk), .a(in_a), .b(in_b), .en_n(en_n), .mix(mix), .qa(qa), .addr(addr));
  back u_back (.clk(clk), .en(in_en), .qa(qa), .dq(out_d), .en_n(en_n), .par(out_p));

  // SRAM
  TIELOx1_ASAP7_75t_R u_tlo (.L(tie_lo));
  TIEHIx1_ASAP7_75t_R u_thi (.H(tie_hi));
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(tie_hi), .we_in(tie_lo), .addr_in(addr),
    .wd_in({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo}),
    .rd_out(rd));

  // output registers
  XOR2xp5_ASAP7_75t_R u_yx0 (.A(mix[0]), .B(qa[1]), .Y(y[0]));
  DFFHQNx1_ASAP7_75t_R u_fy0 (.CLK(clk), .D(y[0]), .QN(out_y[0]));
  XOR2xp5_ASAP7_75t_R u_yx1 (.A(mix[1]), .B(rd[1]), .Y(y[1]));
  DFFHQNx1_ASAP7_75t_R u_fy1 (.CLK(clk), .D(y[1]), .QN(out_y[1]));
  XOR2xp5_ASAP7_75t_R u_yx2 (.A(mix[2]), .B(rd[2]), .Y(y[2]));
  DFFHQNx1_ASAP7_75t_R u_fy2 (.CLK(clk), .D(y[2]), .QN(out_y[2]));
  XOR2xp5_ASAP7_75t_R u_yx3 (.A(mix[3]), .B(rd[3]), .Y(y[3]));
  DFFHQNx1_ASAP7_75t_R u_fy3 (.CLK(clk), .D(y[3]), .QN(out_y[3]));
endmodule
