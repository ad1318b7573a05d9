// =============================================================================
// sram_banks.sv
// Activation and weight SRAM banks
// =============================================================================

module sram_banks #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int BANKS  = 3,
  parameter int BANK_W = 2,
  parameter int RAMS   = BANKS * ((ROWS+3)/4 + (COLS+3)/4)
) (
  input  logic              clk,
  input  logic [RAMS-1:0]   ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,

  input  logic [BANK_W-1:0] bank_sel,
  input  logic [3:0]        word_sel,
  output logic [ROWS*8-1:0] act_data,
  output logic [COLS*8-1:0] wgt_data,
  output logic [31:0]       word_data
);

  localparam int ACT_RAMS  = (ROWS + 3) / 4;
  localparam int WGT_RAMS  = (COLS + 3) / 4;
  localparam int BANK_RAMS = ACT_RAMS + WGT_RAMS;

  logic [31:0]             rd_data [RAMS];
  logic [ACT_RAMS*32-1:0]  act_words;
  logic [WGT_RAMS*32-1:0]  wgt_words;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    fakeram7_256x32 u_sram (
      .clk     (clk),
      .ce_in   (ce[i]),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rd_data[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  always_comb begin
    act_words = '0;
    wgt_words = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_sel == BANK_W'(b)) begin
        for (int j = 0; j < ACT_RAMS; j++) act_words[j*32 +: 32] = rd_data[b*BANK_RAMS + j];
        for (int j = 0; j < WGT_RAMS; j++) wgt_words[j*32 +: 32] = rd_data[b*BANK_RAMS + ACT_RAMS + j];
      end
    end
  end

  // Lanes past ROWS or COLS in a partly used word are left unconnected
  assign act_data = act_words[ROWS*8-1:0];
  assign wgt_data = wgt_words[COLS*8-1:0];

  // ---------------------------------------------------------------------------
  // Bus read select
  // ---------------------------------------------------------------------------

  always_comb begin
    word_data = '0;
    for (int i = 0; i < RAMS; i++) begin
      if (word_sel == 4'(i)) word_data = rd_data[i];
    end
  end

endmodule
