// =============================================================================
// compute_tile_small.sv
// Reduced compute tile, one cell on one bank
// =============================================================================

module compute_tile_small (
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

  compute_tile #(.ROWS(1), .COLS(1), .BANKS(1)) u_tile (
    .clk_array     (clk_array),
    .clk_bus       (clk_bus),
    .clk_cfg       (clk_cfg),
    .rst_array_n   (rst_array_n),
    .rst_bus_n     (rst_bus_n),
    .rst_cfg_n     (rst_cfg_n),
    .div_mode      (div_mode),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_ready (bus_req_ready),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_ready (bus_rsp_ready),
    .bus_rsp_rdata (bus_rsp_rdata),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ready     (cfg_ready),
    .array_busy    (array_busy),
    .array_phase   (array_phase)
  );

endmodule
