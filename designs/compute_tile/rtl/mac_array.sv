// =============================================================================
// mac_array.sv
// Output-stationary array of MAC cells
// =============================================================================

module mac_array #(
  parameter int ROWS  = 8,
  parameter int COLS  = 8,
  parameter int ACC_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic              clear,
  input  logic [ROWS*8-1:0] act_data,
  input  logic [COLS*8-1:0] wgt_data,
  input  logic [11:0]       result_index,
  output logic [ACC_W-1:0]  result_word
);

  logic [7:0]       act_q [ROWS];
  logic [7:0]       wgt_q [COLS];
  logic             operand_valid;
  logic             product_valid;
  logic [ACC_W-1:0] acc [ROWS*COLS];

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < ROWS; r++) act_q[r] <= act_data[r*8 +: 8];
      for (int c = 0; c < COLS; c++) wgt_q[c] <= wgt_data[c*8 +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= load;
      product_valid <= operand_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      mac_cell #(.ACC_W(ACC_W)) u_cell (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .accumulate (product_valid),
        .act        (act_q[r]),
        .wgt        (wgt_q[c]),
        .acc        (acc[r*COLS+c])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Result read
  // ---------------------------------------------------------------------------

  always_comb begin
    result_word = '0;
    for (int i = 0; i < ROWS*COLS; i++) begin
      if (result_index == 12'(i)) result_word = acc[i];
    end
  end

endmodule
