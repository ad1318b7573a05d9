// ===========================================================================
// single_load.v       weak drivers of one and two loads
// ===========================================================================

module single_load (clk, in_en, in_d, out_q);
  input        clk;
  input        in_en;
  input  [3:0] in_d;
  output [3:0] out_q;

  wire far_one, near_one, pair;
  wire [3:0] gate;

  // one load at the far end of the row
  INVxp33_ASAP7_75t_R u_far_drv (.A(in_en), .Y(far_one));
  NAND2x2_ASAP7_75t_R u_far_g (.A(far_one), .B(in_d[0]), .Y(gate[0]));
  DFFHQNx1_ASAP7_75t_R u_far_q (.CLK(clk), .D(gate[0]), .QN(out_q[0]));

  // one load beside its driver
  INVxp33_ASAP7_75t_R u_near_drv (.A(in_en), .Y(near_one));
  NAND2x2_ASAP7_75t_R u_near_g (.A(near_one), .B(in_d[1]), .Y(gate[1]));
  DFFHQNx1_ASAP7_75t_R u_near_q (.CLK(clk), .D(gate[1]), .QN(out_q[1]));

  // two loads beside their driver
  INVxp33_ASAP7_75t_R u_pair_drv (.A(in_en), .Y(pair));
  NAND2x2_ASAP7_75t_R u_pair_g0 (.A(pair), .B(in_d[2]), .Y(gate[2]));
  NAND2x2_ASAP7_75t_R u_pair_g1 (.A(pair), .B(in_d[3]), .Y(gate[3]));
  DFFHQNx1_ASAP7_75t_R u_pair_q0 (.CLK(clk), .D(gate[2]), .QN(out_q[2]));
  DFFHQNx1_ASAP7_75t_R u_pair_q1 (.CLK(clk), .D(gate[3]), .QN(out_q[3]));
endmodule
