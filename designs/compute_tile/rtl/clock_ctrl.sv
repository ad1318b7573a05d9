// =============================================================================
// clock_ctrl.sv
// Array clock divider and mode clock mux
// =============================================================================

module clock_ctrl (
  input  logic clk_array,
  input  logic rst_array_n,
  input  logic div_mode,
  output logic clk_core,
  output logic phase
);

  logic       rst_div_n;
  logic [1:0] div_sync;
  logic       div_q;
  logic       clk_div;
  logic       sel_n;
  logic       phase_q;

  reset_sync u_rst_sync (
    .clk       (clk_array),
    .rst_in_n  (rst_array_n),
    .rst_out_n (rst_div_n)
  );

  // The divided clock drives the SRAMs, so the reset must never cut its high
  // phase short. The divider stops low at a clk_array edge, two flops of no
  // reset after rst_div_n asserts, and restarts two edges after it releases.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_array) begin
    div_sync <= {div_sync[0], rst_div_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  // Divide by two
  always_ff @(posedge clk_array) begin
    if (!div_sync[1]) div_q <= 1'b0;
    else              div_q <= ~div_q;
  end

  // High in the clk_array cycle that ends on a rising edge of the divided
  // clock, so that a receiver on clk_array can sample what changes on it.
  // It runs in both modes and does not read div_mode, whose net to the mux
  // is dont-touch and already long.
  always_ff @(posedge clk_array) begin
    if (!div_sync[1]) phase_q <= 1'b1;
    else              phase_q <= div_q;
  end

  assign phase = phase_q;

  // The mux is built from fixed cells so that the constraints can name its
  // pins. It is not glitch-free, which is why div_mode may change only while
  // rst_array_n holds the whole array domain in reset.
  BUFx4_ASAP7_75t_R  u_div_buf (.A(div_q), .Y(clk_div));
  INVx2_ASAP7_75t_R  u_sel_inv (.A(div_mode), .Y(sel_n));
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_array),
    .A2 (sel_n),
    .B1 (clk_div),
    .B2 (div_mode),
    .Y  (clk_core)
  );

endmodule
