// ===========================================================================
// holdcost.v          shared stages on a long and a short path
// ===========================================================================

module holdcost (clk, in_a, out_long, out_short);
  input  clk;
  input  in_a;
  output out_long;
  output out_short;

  wire a, x1, x2, x3;
  wire l0, l1, l2, l3, l4, l5, l6;

  // launch register
  DFFHQNx1_ASAP7_75t_R u_fa (.CLK(clk), .D(in_a), .QN(a));

  // stages shared by both paths
  BUFx2_ASAP7_75t_R u_x1 (.A(a), .Y(x1));
  BUFx2_ASAP7_75t_R u_x2 (.A(x1), .Y(x2));
  BUFx2_ASAP7_75t_R u_x3 (.A(x2), .Y(x3));

  // short branch
  DFFHQNx1_ASAP7_75t_R u_fs (.CLK(clk), .D(x3), .QN(out_short));

  // long branch
  BUFx2_ASAP7_75t_R u_long_0 (.A(x3), .Y(l0));
  BUFx2_ASAP7_75t_R u_long_1 (.A(l0), .Y(l1));
  BUFx2_ASAP7_75t_R u_long_2 (.A(l1), .Y(l2));
  BUFx2_ASAP7_75t_R u_long_3 (.A(l2), .Y(l3));
  BUFx2_ASAP7_75t_R u_long_4 (.A(l3), .Y(l4));
  BUFx2_ASAP7_75t_R u_long_5 (.A(l4), .Y(l5));
  BUFx2_ASAP7_75t_R u_long_6 (.A(l5), .Y(l6));
  DFFHQNx1_ASAP7_75t_R u_fl (.CLK(clk), .D(l6), .QN(out_long));
endmodule
