// ===========================================================================
// hier_coupling.v     net n1 crossing into module m
// ===========================================================================

module m (a, y);
  input  a;
  output y;

  BUFx2_ASAP7_75t_R u2 (.A(a), .Y(y));
endmodule

module hier_coupling (in, out);
  input  in;
  output out;

  wire n1;

  BUFx2_ASAP7_75t_R u1 (.A(in), .Y(n1));
  m m (.a(n1), .y(out));
endmodule
