// =============================================================================
// BUFx4_ASAP7_75t_R.sv
// Behavioral model of the x4 buffer cell
// =============================================================================

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
