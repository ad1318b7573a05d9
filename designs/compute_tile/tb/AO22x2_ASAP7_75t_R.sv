// =============================================================================
// AO22x2_ASAP7_75t_R.sv
// Behavioral model of the x2 AND-OR cell
// =============================================================================

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
