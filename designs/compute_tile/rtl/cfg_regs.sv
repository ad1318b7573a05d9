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
  input  logic             run_started,
  input  logic             run_ended,

  // To the array domain, held from the start until the next start
  output logic [LEN_W-1:0] len,
  output logic [LEN_W-1:0] base,
  output logic             clear,
  output logic             start_toggle
);

  localparam logic [3:0] ADDR_CTRL   = 4'd0;
  localparam logic [3:0] ADDR_LEN    = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_BASE   = 4'd3;

  logic             ready_sync;
  logic             started_sync;
  logic             ended_sync;
  logic             ended_seen;
  logic             array_running;

  logic             take;
  logic [3:0]       take_addr;
  logic [31:0]      take_data;
  logic             take_busy;

  logic             ctrl_write;
  logic             len_write;
  logic             base_write;
  logic             start;

  logic [LEN_W-1:0] len_reg;
  logic [LEN_W-1:0] base_reg;
  logic             clear_reg;
  logic             own_run;
  logic             end_seen;
  logic             done;

  logic             status_busy;
  logic             status_done;
  logic [LEN_W-1:0] len_read;
  logic [LEN_W-1:0] base_read;
  logic             clear_read;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The run flags toggle at a run's start and at its end, so exactly one of
  // them changes at a time and the pair reads as a Gray code.
  sync_bit u_ready_sync   (.clk(clk_cfg), .rst_n(rst_n), .d(array_ready), .q(ready_sync));
  sync_bit u_started_sync (.clk(clk_cfg), .rst_n(rst_n), .d(run_started), .q(started_sync));
  sync_bit u_ended_sync   (.clk(clk_cfg), .rst_n(rst_n), .d(run_ended),   .q(ended_sync));

  assign array_running = started_sync ^ ended_sync;

  // link_rst_n falls at once with rst_array_n, ahead of ready_sync.
  assign cfg_ready = rst_n & link_rst_n & ready_sync;

  // ---------------------------------------------------------------------------
  // Write capture
  // ---------------------------------------------------------------------------

  // cfg_ready can fall at any time with rst_array_n, so a single flop decides
  // whether a write is taken and the registers follow it a cycle later.
  // STATUS.busy is sampled with the write, so that a start is judged
  // against the busy flag of its own edge.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) take <= 1'b0;
    else        take <= cfg_write & cfg_ready;
  end

  always_ff @(posedge clk_cfg) begin
    take_addr <= cfg_addr;
    take_data <= cfg_wdata;
    take_busy <= status_busy;
  end

  // Out-of-range values are dropped and the register keeps its value
  assign ctrl_write = take && (take_addr == ADDR_CTRL);
  assign len_write  = take && (take_addr == ADDR_LEN) &&
                      (take_data >= 32'd1) && (take_data <= 32'(LEN_MAX));
  assign base_write = take && (take_addr == ADDR_BASE) && (take_data < 32'(LEN_MAX));
  assign start      = ctrl_write & take_data[0] & ~take_busy & ready_sync;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      len_reg   <= LEN_W'(1);
      base_reg  <= '0;
      clear_reg <= 1'b0;
    end else begin
      if (ctrl_write) clear_reg <= take_data[1];
      if (len_write)  len_reg   <= take_data[LEN_W-1:0];
      if (base_write) base_reg  <= take_data[LEN_W-1:0];
    end
  end

  // The settings of a taken start are held for its run. They have no reset,
  // because a cfg reset must not change them under a run that goes on, and
  // the array reads them only after a start has loaded them.
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      len   <= len_reg;
      base  <= base_reg;
      clear <= take_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Start and done
  // ---------------------------------------------------------------------------

  // Both ends of the start toggle share a reset, so neither end sees a stale
  // edge when one domain leaves reset. A start written as rst_array_n
  // asserts is lost with that reset.
  always_ff @(posedge clk_cfg or negedge link_rst_n) begin
    if (!link_rst_n)  start_toggle <= 1'b0;
    else if (start)   start_toggle <= ~start_toggle;
  end

  // A run's end is reported one cycle after it is seen, and only if
  // ready_sync is high at both edges. An array reset clears both run flags
  // and array_ready at once, so ready_sync is low at the edge where the
  // end flag's change is seen or at the next, and the reset's clearing of
  // the flag is never taken for the end of a run.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      ended_seen <= 1'b0;
      end_seen   <= 1'b0;
      own_run    <= 1'b0;
      done       <= 1'b0;
    end else begin
      ended_seen <= ended_sync;
      end_seen   <= own_run & ready_sync & (ended_sync ^ ended_seen);

      if (!ready_sync) begin
        own_run <= 1'b0;
      end else if (start) begin
        own_run <= 1'b1;
        done    <= 1'b0;
      end else if (end_seen) begin
        own_run <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A read sees the write of the edge before it
  assign status_busy = own_run | array_running | start;
  assign status_done = done & ~start;
  assign len_read    = len_write  ? take_data[LEN_W-1:0] : len_reg;
  assign base_read   = base_write ? take_data[LEN_W-1:0] : base_reg;
  assign clear_read  = ctrl_write ? take_data[1] : clear_reg;

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (cfg_addr)
        ADDR_CTRL:   cfg_rdata <= {30'd0, clear_read, 1'b0};
        ADDR_LEN:    cfg_rdata <= 32'(len_read);
        ADDR_STATUS: cfg_rdata <= {30'd0, status_done, status_busy};
        ADDR_BASE:   cfg_rdata <= 32'(base_read);
        default:     cfg_rdata <= '0;
      endcase
    end
  end

endmodule
