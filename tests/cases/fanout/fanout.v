// ===========================================================================
// fanout.v            eight drivers sharing one launch net
// ===========================================================================

module fanout (clk, in_a, out_q);
  input  clk;
  input  in_a;
  output out_q;

  wire launch;
  wire [7:0] drive;

  // launch register, its net at the fanout limit
  DFFHQNx3_ASAP7_75t_R u_launch (.CLK(clk), .D(in_a), .QN(launch));

  // drivers
  BUFx2_ASAP7_75t_R u_drv0 (.A(launch), .Y(drive[0]));
  BUFx2_ASAP7_75t_R u_drv1 (.A(launch), .Y(drive[1]));
  BUFx2_ASAP7_75t_R u_drv2 (.A(launch), .Y(drive[2]));
  BUFx2_ASAP7_75t_R u_drv3 (.A(launch), .Y(drive[3]));
  BUFx2_ASAP7_75t_R u_drv4 (.A(launch), .Y(drive[4]));
  BUFx2_ASAP7_75t_R u_drv5 (.A(launch), .Y(drive[5]));
  BUFx2_ASAP7_75t_R u_drv6 (.A(launch), .Y(drive[6]));
  BUFx2_ASAP7_75t_R u_drv7 (.A(launch), .Y(drive[7]));

  // capture registers of u_drv0, two more than the other drivers carry so
  // that its paths are the worst by a few ps
  DFFHQNx1_ASAP7_75t_R u_cap0_0 (.CLK(clk), .D(drive[0]), .QN(out_q));
  DFFHQNx1_ASAP7_75t_R u_cap0_1 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_2 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_3 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_4 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_5 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_6 (.CLK(clk), .D(drive[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap0_7 (.CLK(clk), .D(drive[0]), .QN());

  // capture registers of u_drv1
  DFFHQNx1_ASAP7_75t_R u_cap1_0 (.CLK(clk), .D(drive[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap1_1 (.CLK(clk), .D(drive[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap1_2 (.CLK(clk), .D(drive[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap1_3 (.CLK(clk), .D(drive[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap1_4 (.CLK(clk), .D(drive[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap1_5 (.CLK(clk), .D(drive[1]), .QN());

  // capture registers of u_drv2
  DFFHQNx1_ASAP7_75t_R u_cap2_0 (.CLK(clk), .D(drive[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap2_1 (.CLK(clk), .D(drive[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap2_2 (.CLK(clk), .D(drive[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap2_3 (.CLK(clk), .D(drive[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap2_4 (.CLK(clk), .D(drive[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap2_5 (.CLK(clk), .D(drive[2]), .QN());

  // capture registers of u_drv3
  DFFHQNx1_ASAP7_75t_R u_cap3_0 (.CLK(clk), .D(drive[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap3_1 (.CLK(clk), .D(drive[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap3_2 (.CLK(clk), .D(drive[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap3_3 (.CLK(clk), .D(drive[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap3_4 (.CLK(clk), .D(drive[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap3_5 (.CLK(clk), .D(drive[3]), .QN());

  // capture registers of u_drv4
  DFFHQNx1_ASAP7_75t_R u_cap4_0 (.CLK(clk), .D(drive[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap4_1 (.CLK(clk), .D(drive[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap4_2 (.CLK(clk), .D(drive[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap4_3 (.CLK(clk), .D(drive[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap4_4 (.CLK(clk), .D(drive[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap4_5 (.CLK(clk), .D(drive[4]), .QN());

  // capture registers of u_drv5
  DFFHQNx1_ASAP7_75t_R u_cap5_0 (.CLK(clk), .D(drive[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap5_1 (.CLK(clk), .D(drive[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap5_2 (.CLK(clk), .D(drive[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap5_3 (.CLK(clk), .D(drive[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap5_4 (.CLK(clk), .D(drive[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap5_5 (.CLK(clk), .D(drive[5]), .QN());

  // capture registers of u_drv6
  DFFHQNx1_ASAP7_75t_R u_cap6_0 (.CLK(clk), .D(drive[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap6_1 (.CLK(clk), .D(drive[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap6_2 (.CLK(clk), .D(drive[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap6_3 (.CLK(clk), .D(drive[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap6_4 (.CLK(clk), .D(drive[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap6_5 (.CLK(clk), .D(drive[6]), .QN());

  // capture registers of u_drv7
  DFFHQNx1_ASAP7_75t_R u_cap7_0 (.CLK(clk), .D(drive[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap7_1 (.CLK(clk), .D(drive[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap7_2 (.CLK(clk), .D(drive[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap7_3 (.CLK(clk), .D(drive[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap7_4 (.CLK(clk), .D(drive[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_cap7_5 (.CLK(clk), .D(drive[7]), .QN());
endmodule
