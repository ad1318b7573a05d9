// =============================================================================
// mac_cell.sv
// Signed int8 multiply-accumulate cell
// =============================================================================

module mac_cell #(
  parameter int ACC_W = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             accumulate,
  input  logic [7:0]       act,
  input  logic [7:0]       wgt,
  output logic [ACC_W-1:0] acc
);

  logic signed [15:0] product;

  always_ff @(posedge clk) begin
    product <= $signed(act) * $signed(wgt);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          acc <= '0;
    else if (clear)      acc <= '0;
    else if (accumulate) acc <= acc + {{(ACC_W-16){product[15]}}, product};
  end

endmodule
