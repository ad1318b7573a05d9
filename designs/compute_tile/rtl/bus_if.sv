// =============================================================================
// bus_if.sv
// Bus port on clk_bus
// =============================================================================

module bus_if (
  input  logic        clk_bus,
  input  logic        rst_n,
  input  logic        array_ready,

  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [15:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_req_ready,
  output logic        bus_rsp_valid,
  input  logic        bus_rsp_ready,
  output logic [31:0] bus_rsp_rdata,

  // Request FIFO, write side
  input  logic        req_full,
  output logic        req_push,
  output logic [48:0] req_data,

  // Response FIFO, read side
  input  logic        rsp_empty,
  input  logic [31:0] rsp_data,
  output logic        rsp_pop
);

  logic ready_sync;

  // Requests are held off until the array side of both FIFOs has left reset
  sync_bit u_ready_sync (.clk(clk_bus), .rst_n(rst_n), .d(array_ready), .q(ready_sync));

  assign bus_req_ready = ready_sync & ~req_full;
  assign req_push      = bus_req_valid & bus_req_ready;
  assign req_data      = {bus_req_write, bus_req_addr, bus_req_wdata};

  assign bus_rsp_valid = ~rsp_empty;
  assign bus_rsp_rdata = rsp_data;
  assign rsp_pop       = bus_rsp_valid & bus_rsp_ready;

endmodule
