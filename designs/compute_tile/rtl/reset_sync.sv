// =============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] sync_ff;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) sync_ff <= '0;
    else           sync_ff <= {sync_ff[0], 1'b1};
  end

  assign rst_out_n = sync_ff[1];

endmodule
