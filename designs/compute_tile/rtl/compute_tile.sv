// =============================================================================
// compute_tile.sv
// Int8 multiply-accumulate compute tile
// =============================================================================

module compute_tile #(
  parameter int ROWS  = 12,
  parameter int COLS  = 4,
  parameter int BANKS = 3,
  parameter int ACC_W = 32
) (
  input  logic        clk_array,
  input  logic        clk_bus,
  input  logic        clk_cfg,
  input  logic        rst_array_n,
  input  logic        rst_bus_n,
  input  logic        rst_cfg_n,
  input  logic        div_mode,

  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [15:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_req_ready,
  output logic        bus_rsp_valid,
  input  logic        bus_rsp_ready,
  output logic [31:0] bus_rsp_rdata,

  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ready,

  output logic        array_busy,
  output logic        array_phase
);

  localparam int RAMS    = BANKS * ((ROWS+3)/4 + (COLS+3)/4);
  localparam int LEN_MAX = BANKS * 256;
  localparam int LEN_W   = $clog2(LEN_MAX + 1);
  localparam int BANK_W  = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic              clk_core;

  logic              rst_core_n;
  // The released array resets double as ready flags for the other domains
  /* verilator lint_off SYNCASYNCNET */
  logic              rst_core_fifo_n;
  logic              rst_core_link_n;
  /* verilator lint_on SYNCASYNCNET */
  logic              rst_bus_fifo_n;
  logic              rst_cfg_sync_n;
  logic              rst_cfg_link_n;

  logic              req_push;
  logic [48:0]       req_wr_data;
  logic              req_full;
  logic              req_pop;
  logic [48:0]       req_rd_data;
  logic              req_empty;

  logic              rsp_push;
  logic [31:0]       rsp_wr_data;
  logic              rsp_full;
  logic              rsp_pop;
  logic [31:0]       rsp_rd_data;
  logic              rsp_empty;

  logic [LEN_W-1:0]  len;
  logic [LEN_W-1:0]  run_base;
  logic              clear;
  logic              start_toggle;
  logic              run_started;
  logic              run_ended;

  logic [RAMS-1:0]   sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [31:0]       sram_wdata;
  logic [BANK_W-1:0] bank_sel;
  logic [3:0]        word_sel;
  logic [31:0]       word_data;
  logic [ROWS*8-1:0] act_data;
  logic [COLS*8-1:0] wgt_data;

  logic              mac_load;
  logic              mac_clear;
  logic [11:0]       result_index;
  logic [ACC_W-1:0]  result_word;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  clock_ctrl u_clk (
    .clk_array   (clk_array),
    .rst_array_n (rst_array_n),
    .div_mode    (div_mode),
    .clk_core    (clk_core),
    .phase       (array_phase)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Array domain
  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_array_n),
    .rst_out_n (rst_core_n)
  );

  // Both FIFO sides are flushed by a bus or an array reset
  reset_sync u_rst_core_fifo_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_bus_n & rst_array_n),
    .rst_out_n (rst_core_fifo_n)
  );

  reset_sync u_rst_bus_fifo_sync (
    .clk       (clk_bus),
    .rst_in_n  (rst_bus_n & rst_array_n),
    .rst_out_n (rst_bus_fifo_n)
  );

  // Configuration domain
  reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (rst_cfg_sync_n)
  );

  // Both ends of the start and done toggles
  reset_sync u_rst_cfg_link_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n & rst_array_n),
    .rst_out_n (rst_cfg_link_n)
  );

  reset_sync u_rst_core_link_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n & rst_array_n),
    .rst_out_n (rst_core_link_n)
  );

  // ---------------------------------------------------------------------------
  // Bus port and FIFOs
  // ---------------------------------------------------------------------------

  bus_if u_bus (
    .clk_bus       (clk_bus),
    .rst_n         (rst_bus_fifo_n),
    .array_ready   (rst_core_fifo_n),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_ready (bus_req_ready),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_ready (bus_rsp_ready),
    .bus_rsp_rdata (bus_rsp_rdata),
    .req_full      (req_full),
    .req_push      (req_push),
    .req_data      (req_wr_data),
    .rsp_empty     (rsp_empty),
    .rsp_data      (rsp_rd_data),
    .rsp_pop       (rsp_pop)
  );

  async_fifo #(.WIDTH(49), .DEPTH(4)) u_req_fifo (
    .wr_clk   (clk_bus),
    .wr_rst_n (rst_bus_fifo_n),
    .wr_en    (req_push),
    .wr_data  (req_wr_data),
    .wr_full  (req_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_fifo_n),
    .rd_en    (req_pop),
    .rd_data  (req_rd_data),
    .rd_empty (req_empty)
  );

  async_fifo #(.WIDTH(32), .DEPTH(4)) u_rsp_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_fifo_n),
    .wr_en    (rsp_push),
    .wr_data  (rsp_wr_data),
    .wr_full  (rsp_full),
    .rd_clk   (clk_bus),
    .rd_rst_n (rst_bus_fifo_n),
    .rd_en    (rsp_pop),
    .rd_data  (rsp_rd_data),
    .rd_empty (rsp_empty)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  cfg_regs #(.LEN_W(LEN_W), .LEN_MAX(LEN_MAX)) u_cfg (
    .clk_cfg      (clk_cfg),
    .rst_n        (rst_cfg_sync_n),
    .link_rst_n   (rst_cfg_link_n),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ready    (cfg_ready),
    .array_ready  (rst_core_link_n),
    .run_started  (run_started),
    .run_ended    (run_ended),
    .len          (len),
    .base         (run_base),
    .clear        (clear),
    .start_toggle (start_toggle)
  );

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  array_ctrl #(
    .ROWS   (ROWS),
    .COLS   (COLS),
    .BANKS  (BANKS),
    .ACC_W  (ACC_W),
    .LEN_W  (LEN_W),
    .BANK_W (BANK_W),
    .RAMS   (RAMS)
  ) u_ctrl (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .fifo_rst_n   (rst_core_fifo_n),
    .link_rst_n   (rst_core_link_n),
    .req_empty    (req_empty),
    .req_data     (req_rd_data),
    .req_pop      (req_pop),
    .rsp_full     (rsp_full),
    .rsp_push     (rsp_push),
    .rsp_data     (rsp_wr_data),
    .start_toggle (start_toggle),
    .len          (len),
    .base         (run_base),
    .clear        (clear),
    .run_started  (run_started),
    .run_ended    (run_ended),
    .busy         (array_busy),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .bank_sel     (bank_sel),
    .word_sel     (word_sel),
    .word_data    (word_data),
    .mac_load     (mac_load),
    .mac_clear    (mac_clear),
    .result_index (result_index),
    .result_word  (result_word)
  );

  mac_array #(.ROWS(ROWS), .COLS(COLS), .ACC_W(ACC_W)) u_array (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .load         (mac_load),
    .clear        (mac_clear),
    .act_data     (act_data),
    .wgt_data     (wgt_data),
    .result_index (result_index),
    .result_word  (result_word)
  );

  sram_banks #(
    .ROWS   (ROWS),
    .COLS   (COLS),
    .BANKS  (BANKS),
    .BANK_W (BANK_W),
    .RAMS   (RAMS)
  ) u_mem (
    .clk       (clk_core),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .bank_sel  (bank_sel),
    .word_sel  (word_sel),
    .act_data  (act_data),
    .wgt_data  (wgt_data),
    .word_data (word_data)
  );

endmodule
