// =============================================================================
// sync_bit.sv
// Two-flop synchronizer for a single bit
// =============================================================================

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] sync_ff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sync_ff <= '0;
    else        sync_ff <= {sync_ff[0], d};
  end

  assign q = sync_ff[1];

endmodule
