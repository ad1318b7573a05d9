// =============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// =============================================================================

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray_sync;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray_sync;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign wr_bin_next = wr_bin + {{AW{1'b0}}, wr_en & ~wr_full};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[AW-1:0]] <= wr_data;
  end

  for (genvar i = 0; i <= AW; i++) begin : g_rd_gray_sync
    sync_bit u_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray[i]), .q(rd_gray_sync[i]));
  end

  assign wr_full = (wr_gray == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign rd_bin_next = rd_bin + {{AW{1'b0}}, rd_en & ~rd_empty};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  for (genvar i = 0; i <= AW; i++) begin : g_wr_gray_sync
    sync_bit u_sync (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray[i]), .q(wr_gray_sync[i]));
  end

  assign rd_empty = (rd_gray == wr_gray_sync);

  // Read straight from the write-side storage, the standard arrangement for
  // this FIFO. The word is stable for at least two read clocks before the
  // synchronized write pointer exposes it.
  assign rd_data = mem[rd_bin[AW-1:0]];

endmodule
