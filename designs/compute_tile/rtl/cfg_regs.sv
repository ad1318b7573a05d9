// =============================================================================
// cfg_regs.sv
// Configuration and status registers on clk_cfg
// =============================================================================

module cfg_regs #(
  parameter int LEN_W   = 10,
  parameter int LEN_MAX = 768
) (
  input  logic             clk_cfg,
  input  logic             rst_n,
  input  logic             link_rst_n,

  input  logic             cfg_write,
  input  logic [3:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_ready,

  // Array domain, asynchronous
  input  logic             array_ready,
  input  logic             array_busy,
  input  logic             done_toggle,

  // To the array domain, quasi-static
  output logic [LEN_W-1:0] len,
  output logic [LEN_W-1:0] base,
  output logic             clear,
  output logic             start_toggle
);

  localparam logic [3:0] ADDR_CTRL   = 4'd0;
  localparam logic [3:0] ADDR_LEN    = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_BASE   = 4'd3;

  logic ready_sync;
  logic busy_sync;
  logic done_sync;
  logic done_seen;
  logic done;

  logic write_en;
  logic ctrl_write;
  logic start;
  logic len_write;
  logic base_write;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  sync_bit u_ready_sync (.clk(clk_cfg), .rst_n(link_rst_n), .d(array_ready), .q(ready_sync));
  sync_bit u_busy_sync  (.clk(clk_cfg), .rst_n(link_rst_n), .d(array_busy),  .q(busy_sync));
  sync_bit u_done_sync  (.clk(clk_cfg), .rst_n(link_rst_n), .d(done_toggle), .q(done_sync));

  assign cfg_ready = rst_n & ready_sync;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  assign write_en   = cfg_write & cfg_ready;
  assign ctrl_write = write_en && (cfg_addr == ADDR_CTRL);
  assign start      = ctrl_write & cfg_wdata[0];

  // Out-of-range values are dropped and the register keeps its value
  assign len_write  = write_en && (cfg_addr == ADDR_LEN) &&
                      (cfg_wdata >= 32'd1) && (cfg_wdata <= 32'(LEN_MAX));
  assign base_write = write_en && (cfg_addr == ADDR_BASE) && (cfg_wdata < 32'(LEN_MAX));

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      len   <= LEN_W'(1);
      base  <= '0;
      clear <= 1'b0;
      done  <= 1'b0;
    end else begin
      if (ctrl_write) clear <= cfg_wdata[1];
      if (len_write)  len   <= cfg_wdata[LEN_W-1:0];
      if (base_write) base  <= cfg_wdata[LEN_W-1:0];

      if (start)                      done <= 1'b0;
      else if (done_sync ^ done_seen) done <= 1'b1;
    end
  end

  // Both ends of the start and done toggles share a reset with the array
  // side, so neither end sees a stale edge when one domain leaves reset.
  always_ff @(posedge clk_cfg or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_toggle <= 1'b0;
      done_seen    <= 1'b0;
    end else begin
      if (start) start_toggle <= ~start_toggle;
      done_seen <= done_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (cfg_addr)
        ADDR_CTRL:   cfg_rdata <= {30'd0, clear, 1'b0};
        ADDR_LEN:    cfg_rdata <= 32'(len);
        ADDR_STATUS: cfg_rdata <= {30'd0, done, busy_sync};
        ADDR_BASE:   cfg_rdata <= 32'(base);
        default:     cfg_rdata <= '0;
      endcase
    end
  end

endmodule
