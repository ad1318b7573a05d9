// =============================================================================
// array_ctrl.sv
// Run sequencer and bus access for the array
// =============================================================================

module array_ctrl #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int BANKS  = 3,
  parameter int ACC_W  = 32,
  parameter int LEN_W  = 10,
  parameter int BANK_W = 2,
  parameter int RAMS   = BANKS * ((ROWS+3)/4 + (COLS+3)/4)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fifo_rst_n,
  input  logic              link_rst_n,

  // Request FIFO, read side
  input  logic              req_empty,
  input  logic [48:0]       req_data,
  output logic              req_pop,

  // Response FIFO, write side
  input  logic              rsp_full,
  output logic              rsp_push,
  output logic [31:0]       rsp_data,

  // Configuration domain, asynchronous
  input  logic              start_toggle,
  input  logic [LEN_W-1:0]  len,
  input  logic [LEN_W-1:0]  base,
  input  logic              clear,
  output logic              run_started,
  output logic              run_ended,
  output logic              busy,

  // SRAMs
  output logic [RAMS-1:0]   sram_ce,
  output logic              sram_we,
  output logic [7:0]        sram_addr,
  output logic [31:0]       sram_wdata,
  output logic [BANK_W-1:0] bank_sel,
  output logic [3:0]        word_sel,
  input  logic [31:0]       word_data,

  // MAC array
  output logic              mac_load,
  output logic              mac_clear,
  output logic [11:0]       result_index,
  input  logic [ACC_W-1:0]  result_word
);

  localparam int BANK_RAMS = RAMS / BANKS;

  logic             start_sync;
  logic             start_seen;
  logic             start_req;
  logic [LEN_W-1:0] len_sync;
  logic [LEN_W-1:0] base_sync;
  logic             clear_sync;

  logic             arm;
  logic             load;
  logic             issuing;
  logic [LEN_W-1:0] step;
  logic [LEN_W-1:0] word_base;
  logic [LEN_W-1:0] word;
  logic [LEN_W-1:0] last_word;
  logic             word_last;
  logic [BANK_W-1:0] word_bank;
  logic [RAMS-1:0]  bank_mask;
  logic [RAMS-1:0]  bus_ce;
  logic             read_valid;
  logic             read_last;
  logic             operand_last;
  logic             product_last;
  logic             run_end;
  logic [1:0]       port_sync;
  logic             port_clear;
  logic             ctrl_rst_n;

  logic             req_valid;
  logic [48:0]      req_q;
  logic             req_write;
  // Address bit 14 is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      req_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      req_wdata;
  logic             req_result;
  logic [3:0]       req_ram;
  logic             req_in_range;
  logic             read_busy;

  logic             fetch_valid;
  logic             fetch_result;
  logic             fetch_zero;
  logic [3:0]       fetch_ram;
  logic             data_valid;
  logic             data_result;
  logic             data_zero;
  logic [31:0]      result_bus;
  logic [31:0]      result_q;

  // ---------------------------------------------------------------------------
  // Start and settings from clk_cfg
  // ---------------------------------------------------------------------------

  sync_bit u_start_sync (.clk(clk), .rst_n(link_rst_n), .d(start_toggle), .q(start_sync));

  for (genvar i = 0; i < LEN_W; i++) begin : g_len_sync
    sync_bit u_sync (.clk(clk), .rst_n(rst_n), .d(len[i]), .q(len_sync[i]));
  end

  for (genvar i = 0; i < LEN_W; i++) begin : g_base_sync
    sync_bit u_sync (.clk(clk), .rst_n(rst_n), .d(base[i]), .q(base_sync[i]));
  end

  sync_bit u_clear_sync (.clk(clk), .rst_n(rst_n), .d(clear), .q(clear_sync));

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_seen <= 1'b0;
      start_req  <= 1'b0;
    end else begin
      start_seen <= start_sync;
      start_req  <= start_sync ^ start_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset of the SRAM port
  // ---------------------------------------------------------------------------

  // The SRAMs have no reset and keep their contents across an array reset,
  // so the registers that drive their pins (issuing, step, word_base,
  // bus_ce, sram_we and sram_wdata) have no asynchronous reset: the pins
  // change only at clk edges, and a write is done whole or not at all.
  // They are cleared at clk edges while port_clear, rst_n brought in
  // through two flops of no reset, is high, and the rest of the controller
  // is held in reset until port_clear has fallen again, so that it leaves
  // reset with the port already cleared.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    port_sync <= {port_sync[0], rst_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign port_clear = ~port_sync[1];
  assign ctrl_rst_n = rst_n & port_sync[1];

  // ---------------------------------------------------------------------------
  // Run sequencer
  // ---------------------------------------------------------------------------

  // start_req is cleared by a cfg reset at any time, so arm alone samples it
  // and busy follows arm. The settings are loaded a cycle after arm, which
  // also lets a bus access popped just before the start finish first.
  always_ff @(posedge clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      busy        <= 1'b0;
      arm         <= 1'b0;
      load        <= 1'b0;
      mac_clear   <= 1'b0;
      run_started <= 1'b0;
      run_ended   <= 1'b0;
      last_word   <= '0;
    end else begin
      arm       <= start_req & ~busy & ~arm;
      load      <= arm;
      mac_clear <= load & clear_sync;

      if (arm)          busy <= 1'b1;
      else if (run_end) busy <= 1'b0;

      if (arm)     run_started <= ~run_started;
      if (run_end) run_ended   <= ~run_ended;

      if (load) last_word <= base_sync + len_sync - LEN_W'(1);
    end
  end

  // The step returns to zero after the last word, so that a bus access
  // addresses the SRAMs through the same adder with its own word as base.
  // A load or last word that the reset cuts off at port_clear's first edge
  // can leave these registers torn for the two cycles before they clear,
  // which gives SRAM reads only: a bus write never meets the SRAMs in the
  // cycle after a load, and none is popped once the reset has asserted.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      issuing   <= 1'b0;
      step      <= '0;
      word_base <= '0;
    end else if (load) begin
      issuing   <= 1'b1;
      step      <= '0;
      word_base <= base_sync;
    end else if (issuing) begin
      step <= step + LEN_W'(1);
      if (word_last) begin
        issuing <= 1'b0;
        step    <= '0;
      end
    end else begin
      word_base <= LEN_W'(req_addr[7:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Word address
  // ---------------------------------------------------------------------------

  // The word goes to the SRAMs in the cycle it is formed, and the run ends
  // on the word itself rather than on the step count.
  assign word      = word_base + step;
  assign word_last = (word == last_word);
  assign word_bank = word[8 +: BANK_W];

  always_comb begin
    for (int i = 0; i < RAMS; i++) bank_mask[i] = (word_bank == BANK_W'(i / BANK_RAMS));
  end

  // Last-word tag, one flop per pipeline stage
  always_ff @(posedge clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      read_valid   <= 1'b0;
      read_last    <= 1'b0;
      operand_last <= 1'b0;
      product_last <= 1'b0;
    end else begin
      read_valid   <= issuing;
      read_last    <= issuing && word_last;
      operand_last <= read_last;
      product_last <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    bank_sel <= word_bank;
  end

  assign mac_load = read_valid;
  assign run_end  = product_last;

  // ---------------------------------------------------------------------------
  // Bus requests
  // ---------------------------------------------------------------------------

  // Requests wait in the FIFO during a run. A read is taken only when its
  // response is sure of a FIFO slot, one read at a time.
  assign read_busy = (req_valid & ~req_write) | fetch_valid | data_valid | rsp_push;
  assign req_pop   = fifo_rst_n & ~port_clear & ~req_empty & ~busy & ~arm &
                     (req_data[48] | (~read_busy & ~rsp_full));

  // A popped request is held for a cycle before it reaches the SRAMs. A bus
  // reset clears the FIFO's read pointer at any time, and with it the word
  // that the pointer selects, but req_valid with it, so the held word is
  // used whole or not at all.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) req_valid <= 1'b0;
    else             req_valid <= req_pop;
  end

  always_ff @(posedge clk) begin
    if (req_pop) req_q <= req_data;
  end

  assign {req_write, req_addr, req_wdata} = req_q;

  assign req_result   = req_addr[15];
  assign req_ram      = req_addr[13:10];
  assign req_in_range = 32'(req_ram) < RAMS;

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  // A run enables its bank in the cycle the word is formed. A bus access
  // is registered from the held request, with its word as the adder's base.
  // Address and data are taken whatever req_valid is, so that a bus or
  // array reset, which clears req_valid at once, can only drop the enables,
  // each of which is one SRAM's own.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      bus_ce  <= '0;
      sram_we <= 1'b0;
    end else begin
      bus_ce  <= '0;
      sram_we <= 1'b0;
      if (req_valid && !req_result && req_in_range) begin
        bus_ce  <= RAMS'(1) << req_ram;
        sram_we <= req_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_wdata <= req_wdata;
  end

  assign sram_ce   = ({RAMS{issuing}} & bank_mask) | bus_ce;
  assign sram_addr = word[7:0];

  // ---------------------------------------------------------------------------
  // Read responses
  // ---------------------------------------------------------------------------

  if (ACC_W >= 32) begin : g_result_trunc
    assign result_bus = result_word[31:0];
  end else begin : g_result_extend
    assign result_bus = {{(32-ACC_W){result_word[ACC_W-1]}}, result_word};
  end

  // Reads in flight are dropped while the FIFO side is in reset, so that
  // nothing is pushed into a FIFO that is being flushed.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
      rsp_push    <= 1'b0;
    end else begin
      fetch_valid <= req_valid & ~req_write;
      data_valid  <= fetch_valid;
      rsp_push    <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_result <= req_result;
    fetch_zero   <= ~req_result & ~req_in_range;
    fetch_ram    <= req_ram;
    result_index <= req_addr[11:0];

    data_result <= fetch_result;
    data_zero   <= fetch_zero;
    word_sel    <= fetch_ram;
    result_q    <= result_bus;

    if (data_result)    rsp_data <= result_q;
    else if (data_zero) rsp_data <= '0;
    else                rsp_data <= word_data;
  end

endmodule
