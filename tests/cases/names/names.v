// ===========================================================================
// names.v             bus bits and escaped names in a hierarchy
// ===========================================================================

module sub (a, y);
  input  a;
  output y;

  wire \x$y ;

  BUFx2_ASAP7_75t_R u3 (.A(a), .Y(\x$y ));
  BUFx2_ASAP7_75t_R u4 (.A(\x$y ), .Y(y));
endmodule

module names (in, out, q);
  input        in;
  output       out;
  output [1:0] q;

  wire [1:0] d;

  BUFx2_ASAP7_75t_R u1 (.A(in), .Y(d[0]));
  BUFx2_ASAP7_75t_R u2 (.A(d[0]), .Y(d[1]));
  BUFx2_ASAP7_75t_R \u5[0]  (.A(d[1]), .Y(q[0]));
  BUFx2_ASAP7_75t_R u6 (.A(d[0]), .Y(q[1]));
  sub m (.a(d[1]), .y(out));
endmodule
