// ===========================================================================
// feedthrough.v       module ports joined through buffers that the build removes
// ===========================================================================

module pass (a, b, c, f, \e[0] , y, z, w, v, q, g, \h[0] , k, k2);
  input        a;
  input        b;
  input        c;
  input  [1:0] f;
  input        \e[0] ;
  output       y;
  output       z;
  output       w;
  output       v;
  output       q;
  output [1:0] g;
  output       \h[0] ;
  output       k;
  output       k2;

  BUFx2_ASAP7_75t_R u_a (.A(a), .Y(y));
  BUFx2_ASAP7_75t_R u_b (.A(b), .Y(z));
  BUFx2_ASAP7_75t_R u_w (.A(z), .Y(w));
  BUFx2_ASAP7_75t_R u_c (.A(c), .Y(v));
  INVx1_ASAP7_75t_R u_x (.A(c), .Y(q));
  BUFx2_ASAP7_75t_R \u_f[0] (.A(f[0]), .Y(g[0]));
  BUFx2_ASAP7_75t_R \u_f[1] (.A(f[1]), .Y(g[1]));
  BUFx2_ASAP7_75t_R u_e (.A(\e[0] ), .Y(\h[0] ));
  TIELOx1_ASAP7_75t_R u_k (.L(k));
  assign k2 = k;
endmodule

module feedthrough (in_a, in_b, in_c, in_d, in_f, in_e, out_y, out_z, out_w, out_v, out_q,
                    out_d, out_d2, out_g, out_h, out_k, out_k2);
  input        in_a;
  input        in_b;
  input        in_c;
  input        in_d;
  input  [1:0] in_f;
  input        in_e;
  output       out_y;
  output       out_z;
  output       out_w;
  output       out_v;
  output       out_q;
  output       out_d;
  output       out_d2;
  output [1:0] out_g;
  output       out_h;
  output       out_k;
  output       out_k2;

  wire       a, b, c, e, y, z, w, v, h;
  wire [1:0] f, g;

  BUFx2_ASAP7_75t_R u_in_a (.A(in_a), .Y(a));
  BUFx2_ASAP7_75t_R u_in_b (.A(in_b), .Y(b));
  BUFx2_ASAP7_75t_R u_in_c (.A(in_c), .Y(c));
  BUFx2_ASAP7_75t_R u_in_e (.A(in_e), .Y(e));
  BUFx2_ASAP7_75t_R u_in_f0 (.A(in_f[0]), .Y(f[0]));
  BUFx2_ASAP7_75t_R u_in_f1 (.A(in_f[1]), .Y(f[1]));

  pass u_pass (.a(a), .b(b), .c(c), .f(f), .\e[0] (e), .y(y), .z(z), .w(w), .v(v), .q(out_q),
               .g(g), .\h[0] (h), .k(out_k), .k2(out_k2));

  BUFx2_ASAP7_75t_R u_out_y (.A(y), .Y(out_y));
  BUFx2_ASAP7_75t_R u_out_z (.A(z), .Y(out_z));
  BUFx2_ASAP7_75t_R u_out_w (.A(w), .Y(out_w));
  BUFx2_ASAP7_75t_R u_out_v (.A(v), .Y(out_v));
  BUFx2_ASAP7_75t_R u_out_g0 (.A(g[0]), .Y(out_g[0]));
  BUFx2_ASAP7_75t_R u_out_g1 (.A(g[1]), .Y(out_g[1]));
  BUFx2_ASAP7_75t_R u_out_h (.A(h), .Y(out_h));

  BUFx2_ASAP7_75t_R u_d (.A(in_d), .Y(out_d));
  BUFx2_ASAP7_75t_R u_d2 (.A(in_d), .Y(out_d2));
endmodule
