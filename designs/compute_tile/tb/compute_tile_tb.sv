// =============================================================================
// compute_tile_tb.sv
// Self-checking smoke testbench for the compute tile
// =============================================================================

module compute_tile_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // The geometry of the top under test comes from the build, which reads it
  // from the RTL, so that the testbench never overrides a parameter.
  localparam int ROWS  = `TILE_ROWS;
  localparam int COLS  = `TILE_COLS;
  localparam int BANKS = `TILE_BANKS;
  localparam int ACC_W = `TILE_ACC_W;

  localparam int ACT_RAMS  = (ROWS + 3) / 4;
  localparam int BANK_RAMS = ACT_RAMS + (COLS + 3) / 4;
  localparam int RAMS      = BANKS * BANK_RAMS;
  localparam int LEN_MAX   = BANKS * 256;
  localparam int WORDS     = 1 << $clog2(LEN_MAX + 1);
  localparam int LEN_SHORT = (BANKS > 1) ? 300 : 100;

  localparam logic [3:0] REG_CTRL   = 4'd0;
  localparam logic [3:0] REG_LEN    = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_BASE   = 4'd3;

  localparam int WAIT_LIMIT  = 20000;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk_array = 1'b0;
  logic        clk_bus   = 1'b0;
  logic        clk_cfg   = 1'b0;
  logic        rst_array_n;
  logic        rst_bus_n;
  logic        rst_cfg_n;
  logic        div_mode;

  logic        bus_req_valid;
  logic        bus_req_write;
  logic [15:0] bus_req_addr;
  logic [31:0] bus_req_wdata;
  logic        bus_req_ready;
  logic        bus_rsp_valid;
  logic        bus_rsp_ready;
  logic [31:0] bus_rsp_rdata;

  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ready;

  logic        array_busy;
  logic        array_phase;

`ifdef SMALL_TILE
  compute_tile_small dut (.*);
`else
  compute_tile dut (.*);
`endif

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  int      array_half_ps  = 250;
  int      bus_half_ps    = 350;
  int      cfg_half_ps    = 1650;
  bit      jitter         = 1'b1;
  int      cfg_stretch_ps = 0;
  realtime cfg_next_rise;
  int      array_drift    = 0;
  int      bus_drift      = 0;
  int      cfg_drift      = 0;

  // Each half period wanders slowly within 1% of its nominal value and every
  // edge gets up to another 1% of random jitter, so the three domains keep
  // sliding past each other. Tests that aim at one edge turn both off.
  function automatic int wander(int drift_ps, int half_ps);
    int limit = (half_ps + 99) / 100;
    int next  = drift_ps + int'($urandom_range(2)) - 1;
    if (next > limit)  next = limit;
    if (next < -limit) next = -limit;
    return next;
  endfunction

  function automatic int edge_delay(int half_ps, int drift_ps);
    int limit = (half_ps + 99) / 100;
    if (!jitter) return half_ps;
    return half_ps + drift_ps + int'($urandom_range(2 * limit)) - limit;
  endfunction

  // array_stop holds clk_array low from its next falling edge; the first
  // high phase after it is released is a whole one.
  bit array_stop = 1'b0;

  initial begin : gen_clk_array
    #1;
    forever begin
      array_drift = wander(array_drift, array_half_ps);
      #(edge_delay(array_half_ps, array_drift));
      if (clk_array || !array_stop) clk_array = ~clk_array;
    end
  end

  initial begin : gen_clk_bus
    #1;
    forever begin
      bus_drift = wander(bus_drift, bus_half_ps);
      #(edge_delay(bus_half_ps, bus_drift)) clk_bus = ~clk_bus;
    end
  end

  // A stretch lengthens one low phase of clk_cfg, which sets the time of
  // the rising edges after it
  initial begin : gen_clk_cfg
    int delay;
    #1;
    forever begin
      cfg_drift = wander(cfg_drift, cfg_half_ps);
      delay     = edge_delay(cfg_half_ps, cfg_drift);
      if (!clk_cfg) begin
        delay          += cfg_stretch_ps;
        cfg_stretch_ps  = 0;
        cfg_next_rise   = $realtime + delay;
      end
      #(delay) clk_cfg = ~clk_cfg;
    end
  end

  task automatic set_clocks(int array_ps, int bus_ps, int cfg_ps, bit wander_on);
    array_half_ps = array_ps / 2;
    bus_half_ps   = bus_ps / 2;
    cfg_half_ps   = cfg_ps / 2;
    jitter        = wander_on;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  logic [31:0] image   [RAMS][256];
  bit          written [RAMS][256];
  int          model_acc [ROWS][COLS];

  // A word that the testbench never wrote holds whatever the SRAM and the
  // image started with, which differ under a random start state.
  function automatic logic [31:0] image_word(int ram, int word);
    if (!written[ram][word]) fail($sformatf("expected value taken from unwritten word %0d of SRAM %0d", word, ram));
    return image[ram][word];
  endfunction

  function automatic void model_clear();
    foreach (model_acc[r, c]) model_acc[r][c] = 0;
  endfunction

  // Word indices wrap at the index width, and one past the last bank reads
  // zeros
  function automatic void model_run(int base, int len, bit clear);
    if (clear) model_clear();
    for (int k = 0; k < len; k++) begin
      int  index = (base + k) % WORDS;
      int  bank  = index / 256;
      int  word  = index % 256;
      byte act [ROWS];
      byte wgt [COLS];
      for (int r = 0; r < ROWS; r++)
        act[r] = (bank < BANKS) ? image_word(bank*BANK_RAMS + r/4, word)[(r%4)*8 +: 8] : 8'd0;
      for (int c = 0; c < COLS; c++)
        wgt[c] = (bank < BANKS) ? image_word(bank*BANK_RAMS + ACT_RAMS + c/4, word)[(c%4)*8 +: 8] : 8'd0;
      foreach (model_acc[r, c]) model_acc[r][c] += int'(act[r]) * int'(wgt[c]);
    end
  endfunction

  // The bus returns the low 32 bits of an accumulator, sign-extended when
  // the accumulator is narrower
  function automatic logic [31:0] result_word(int sum);
    if (ACC_W >= 32) return sum;
    return 32'(sum <<< (32 - ACC_W)) >>> (32 - ACC_W);
  endfunction

  function automatic logic [15:0] sram_address(int ram, int word);
    return 16'((ram << 10) | word);
  endfunction

  function automatic logic [15:0] result_address(int index);
    return 16'h8000 | 16'(index);
  endfunction

  // ---------------------------------------------------------------------------
  // Bus driver and response checker
  // ---------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
  } bus_op_t;

  bus_op_t     request_queue [$];
  logic [31:0] expect_queue [$];
  bus_op_t     current;
  bit          have_current = 0;
  int          gap_percent   = 20;
  int          stall_percent = 30;
  int          accepted      = 0;
  int          responses     = 0;
  realtime     accept_time;

  // Ports are sampled on the rising edge of their clock and driven on the
  // falling edge. Verilator may apply a testbench update made at the rising
  // edge before the design samples it.
  always @(posedge clk_bus) begin
    if (bus_req_valid && bus_req_ready) begin
      if (!current.write) expect_queue.push_back(current.expected);
      accepted++;
      accept_time  = $realtime;
      have_current = 0;
    end
  end

  always @(negedge clk_bus) begin
    if (!have_current && request_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
      current      = request_queue.pop_front();
      have_current = 1;
    end
    bus_req_valid = have_current;
    bus_req_write = current.write;
    bus_req_addr  = current.addr;
    bus_req_wdata = current.data;
  end

  always @(posedge clk_bus) begin
    if (bus_rsp_valid && bus_rsp_ready) begin
      responses++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("response %08h without an outstanding read", bus_rsp_rdata));
      end else begin
        automatic logic [31:0] expected = expect_queue.pop_front();
        if (bus_rsp_rdata !== expected)
          fail($sformatf("read data %08h, expected %08h", bus_rsp_rdata, expected));
      end
    end
  end

  always @(negedge clk_bus) begin
    bus_rsp_ready = ($urandom_range(99) >= stall_percent);
  end

  task automatic bus_write(logic [15:0] addr, logic [31:0] data);
    request_queue.push_back('{write: 1'b1, addr: addr, data: data, expected: '0});
  endtask

  task automatic bus_read(logic [15:0] addr, logic [31:0] expected);
    request_queue.push_back('{write: 1'b0, addr: addr, data: $urandom(), expected: expected});
  endtask

  task automatic sram_write(int ram, int word, logic [31:0] data);
    if (ram < RAMS) begin
      image[ram][word]   = data;
      written[ram][word] = 1'b1;
    end
    bus_write(sram_address(ram, word), data);
  endtask

  task automatic sram_read(int ram, int word);
    bus_read(sram_address(ram, word), (ram < RAMS) ? image_word(ram, word) : '0);
  endtask

  task automatic bus_wait_idle(string what);
    int guard = 0;
    while (request_queue.size() != 0 || have_current || expect_queue.size() != 0) begin
      @(posedge clk_bus);
      guard++;
      if (guard > 20 * WAIT_LIMIT) begin
        fail($sformatf("bus traffic did not finish (%s), %0d queued, %0d reads outstanding",
                       what, request_queue.size(), expect_queue.size()));
        request_queue.delete();
        expect_queue.delete();
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  realtime cfg_accept_time;
  realtime cfg_ready_rise_time;
  logic    cfg_ready_seen = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_ready && !cfg_ready_seen) cfg_ready_rise_time = $realtime;
    cfg_ready_seen = cfg_ready;
  end

  task automatic cfg_wr(logic [3:0] addr, logic [31:0] data);
    int guard = 0;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    do begin
      @(posedge clk_cfg);
      guard++;
      if (guard > WAIT_LIMIT) begin
        fail("cfg_ready never rose for a write");
        break;
      end
    end while (!cfg_ready);
    cfg_accept_time = $realtime;
    @(negedge clk_cfg);
    cfg_write = 1'b0;
  endtask

  task automatic cfg_rd(logic [3:0] addr, output logic [31:0] data);
    int guard = 0;
    while (!cfg_ready) begin
      @(posedge clk_cfg);
      guard++;
      if (guard > WAIT_LIMIT) begin
        fail("cfg_ready never rose for a read");
        break;
      end
    end
    @(negedge clk_cfg);
    cfg_addr = addr;
    repeat (2) @(posedge clk_cfg);
    data = cfg_rdata;
  endtask

  task automatic cfg_expect(logic [3:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_rd(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration port, one edge at a time
  // ---------------------------------------------------------------------------

  realtime     drive_time     = -1;
  realtime     cfg_ready_fall = -1;
  realtime     step_edge;
  bit          step_taken;
  logic        step_busy;
  logic [31:0] step_rdata;

  always @(negedge cfg_ready) cfg_ready_fall = $realtime;

  // The port is driven 1 ps after a falling edge, when the generator has
  // already set the time of the next rising edge
  task automatic cfg_drive_point();
    if ($realtime == drive_time) return;
    @(negedge clk_cfg);
    #1;
    drive_time = $realtime;
  endtask

  // A write is taken at the rising edge E if cfg_ready stood high from the
  // drive to E, and the read presented at E is picked up at the next falling
  // edge. An aim given here moves the later rising edges (jitter off).
  task automatic cfg_cycle(bit write, logic [3:0] addr, logic [31:0] data = '0, realtime aim = 0);
    bit      ready;
    realtime driven;
    cfg_drive_point();
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    ready     = cfg_ready;
    driven    = $realtime;
    @(posedge clk_cfg);
    step_edge  = $realtime;
    step_taken = write && ready && cfg_ready_fall < driven;
    step_busy  = array_busy;
    if (aim > 0) begin
      #1;
      cfg_aim(aim);
    end
    @(negedge clk_cfg);
    step_rdata = cfg_rdata;
    cfg_write  = 1'b0;
    #1;
    drive_time = $realtime;
  endtask

  // Lengthens the coming low phase so that a later rising edge falls at
  // target. Called in a high phase, just after the rising edge step_edge.
  task automatic cfg_aim(realtime target);
    realtime next = step_edge + 2 * cfg_half_ps;
    if (jitter) fail("cfg_aim called with the clock jitter on");
    if (target < next) begin
      fail($sformatf("cannot aim a clk_cfg edge at %0t, the next one is at %0t", target, next));
      return;
    end
    cfg_stretch_ps = int'(target - next) % (2 * cfg_half_ps);
  endtask

  // Reads of STATUS after a start, or after a cfg reset during a run, show
  // busy 1 done 0 until they show busy 0 with the expected done, and keep
  // that. Each kind of departure is reported once a sequence.
  bit    status_idle;
  bit    status_done;
  bit    status_busy_first;
  bit    status_reported [string];
  int    status_reads;
  string status_what;

  function automatic void status_begin(bit done, bit busy_first, string what);
    status_idle       = 1'b0;
    status_done       = done;
    status_busy_first = busy_first;
    status_reads      = 0;
    status_what       = what;
    status_reported.delete();
  endfunction

  function automatic void status_next(logic [31:0] value);
    string problem = "";
    if ($isunknown(value))
      problem = "unknown bits";
    else if (value[31:2] !== '0)
      problem = "reserved bits set";
    else if (status_reads == 0 && status_busy_first && value[0] !== 1'b1)
      problem = "expected busy 1 at the first read";
    else if (!status_idle && value[1:0] === 2'b01)
      problem = "";
    else if (value[0] === 1'b0) begin
      status_idle = 1'b1;
      if (value[1] !== status_done) problem = $sformatf("expected done %0d with busy 0", status_done);
    end else if (status_idle)
      problem = "busy again after busy 0 without a start";
    else
      problem = "done set while busy";
    status_reads++;
    if (problem != "" && !status_reported.exists(problem)) begin
      status_reported[problem] = 1'b1;
      fail($sformatf("%s: STATUS read %0d reads busy %0b done %0b, %s", status_what, status_reads,
                     value[0], value[1], problem));
    end
  endfunction

  // STATUS every cycle until it reads busy 0, then extra reads more
  task automatic status_poll(int extra);
    int guard = 0;
    while (!status_idle) begin
      cfg_cycle(1'b0, REG_STATUS);
      status_next(step_rdata);
      guard++;
      if (guard > WAIT_LIMIT / 10) begin
        fail($sformatf("%s: STATUS never read busy 0", status_what));
        return;
      end
    end
    repeat (extra) begin
      cfg_cycle(1'b0, REG_STATUS);
      status_next(step_rdata);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  int      runs_started    = 0;
  int      busy_rises      = 0;
  int      busy_cycles     = 0;
  realtime busy_rise_time  = 0;
  realtime busy_fall_time  = 0;
  int      run_cycles      = 0;
  int      last_run_cycles = 0;

  // array_busy changes on rising clk_array edges, so it is counted on the
  // falling ones
  always @(posedge array_busy) begin
    busy_rises++;
    busy_rise_time = $realtime;
    run_cycles     = 0;
  end

  always @(negedge array_busy) begin
    busy_fall_time  = $realtime;
    last_run_cycles = run_cycles;
  end

  always @(negedge clk_array) begin
    if (array_busy) run_cycles++;
  end

  always @(posedge clk_array) begin
    if (array_busy) busy_cycles++;
  end

  task automatic start_run(int len, bit clear, int base = 0);
    cfg_wr(REG_BASE, 32'(base));
    cfg_wr(REG_LEN, 32'(len));
    cfg_wr(REG_CTRL, {30'd0, clear, 1'b1});
    runs_started++;
    model_run(base, len, clear);
  endtask

  task automatic wait_busy(logic level, string what);
    int guard = 0;
    while (array_busy !== level) begin
      @(posedge clk_array);
      guard++;
      if (guard > WAIT_LIMIT) begin
        fail($sformatf("array_busy never became %0d (%s)", level, what));
        return;
      end
    end
  endtask

  task automatic wait_done(string what);
    logic [31:0] status;
    int          guard = 0;
    do begin
      cfg_rd(REG_STATUS, status);
      guard++;
      if (guard > WAIT_LIMIT / 10) begin
        fail($sformatf("STATUS.done never set (%s)", what));
        return;
      end
    end while (!status[1]);
    if (status[0]) fail($sformatf("STATUS.busy still set with done (%s)", what));
  endtask

  function automatic int quarter_run_ps();
    return LEN_MAX * array_half_ps / 2;
  endfunction

  task automatic wait_status_busy(string what);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      cfg_rd(REG_STATUS, status);
      if (status[0]) return;
    end
    fail($sformatf("STATUS.busy never set (%s)", what));
  endtask

  task automatic check_run_count(string what);
    if (busy_rises != runs_started)
      fail($sformatf("%s: %0d runs seen, %0d started", what, busy_rises, runs_started));
  endtask

  task automatic check_results(string what);
    int previous = errors;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++)
        bus_read(result_address(r*COLS + c), result_word(model_acc[r][c]));
    bus_wait_idle(what);
    if (errors != previous) fail($sformatf("result mismatch after %s", what));
  endtask

  // ---------------------------------------------------------------------------
  // Images
  // ---------------------------------------------------------------------------

  task automatic fill_images();
    for (int ram = 0; ram < RAMS; ram++)
      for (int word = 0; word < 256; word++)
        sram_write(ram, word, $urandom());
    bus_wait_idle("image load");
  endtask

  task automatic read_sample(int count);
    for (int i = 0; i < count; i++)
      sram_read($urandom_range(RAMS - 1), $urandom_range(255));
  endtask

  // Writes here store the word's current value, so the image holds whether
  // or not a reset drops them
  task automatic mixed_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int ram  = $urandom_range(RAMS - 1);
      int word = $urandom_range(255);
      if ($urandom_range(3) == 0) sram_write(ram, word, image_word(ram, word));
      else                        sram_read(ram, word);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Reset rules at the ports, checked just after each rising edge so that a
  // reset asserted in the same time step has reached the outputs
  always @(posedge clk_bus) begin
    #1;
    if ((!rst_bus_n || !rst_array_n) && bus_req_ready) fail("bus_req_ready high during a bus or array reset");
    if ((!rst_bus_n || !rst_array_n) && bus_rsp_valid) fail("bus_rsp_valid high during a bus or array reset");
  end

  always @(posedge clk_cfg) begin
    #1;
    if ((!rst_cfg_n || !rst_array_n) && cfg_ready) fail("cfg_ready high during a cfg or array reset");
  end

  always @(posedge clk_array) begin
    #1;
    if (!rst_array_n && array_busy) fail("array_busy high during an array reset");
  end

  task automatic wait_ready(string what);
    int guard = 0;
    while (!(bus_req_ready && cfg_ready)) begin
      @(posedge clk_bus);
      guard++;
      if (guard > WAIT_LIMIT) begin
        fail($sformatf("ports never became ready (%s)", what));
        return;
      end
    end
  endtask

  // div_mode changes only while rst_array_n is low and clk_array is stopped
  // low after its fourth rising edge in that reset (tile specification,
  // section 6). The caller holds rst_array_n low for that many edges.
  task automatic set_div_mode(bit value);
    array_stop = 1'b1;
    wait (clk_array === 1'b0);
    #(array_half_ps);
    div_mode = value;
    #(array_half_ps);
    array_stop = 1'b0;
  endtask

  // Every change of div_mode after time 0 is checked against that rule.
  int array_rises_in_reset = 0;

  always @(negedge rst_array_n) array_rises_in_reset = 0;
  always @(posedge clk_array) if (!rst_array_n) array_rises_in_reset++;

  always @(div_mode) begin
    if ($time > 0 && (rst_array_n !== 1'b0 || clk_array !== 1'b0 ||
                      !array_stop || array_rises_in_reset < 4))
      fail($sformatf("div_mode changed to %b with rst_array_n %b, clk_array %b, array_stop %b, %0d clk_array rises in the reset",
                     div_mode, rst_array_n, clk_array, array_stop, array_rises_in_reset));
  end

  // The resets start released and fall 1 ps in, ahead of the first clock
  // edge, so that every asynchronous reset sees an edge from any start state.
  // Rises of array_busy before the reset has acted are not counted as runs.
  // A synchronized reset that starts low sees no falling edge, and its flops
  // are then cleared only by a clock edge in simulation. div_mode is 0 from
  // time 0, so the first reset clocks the array in the func mode for its
  // first half, while the divider is held in reset; div_mode is set after
  // that, while the array is in reset.
  task automatic reset_all(bit divide);
    #1;
    rst_array_n = 1'b0;
    rst_bus_n   = 1'b0;
    rst_cfg_n   = 1'b0;
    #10ns;
    if (div_mode !== divide) set_div_mode(divide);
    #10ns;
    rst_cfg_n   = 1'b1;
    #3ns;
    busy_rises  = 0;
    rst_array_n = 1'b1;
    #2ns;
    rst_bus_n   = 1'b1;
    wait_ready("power-on reset");
    if (array_busy) fail("array_busy set after reset");
  endtask

  // Bus and array resets are applied on a falling bus clock edge so that no
  // response is in handshake when the expected responses are dropped.
  int dropped_reads;

  task automatic assert_array_reset();
    @(negedge clk_bus);
    rst_array_n   = 1'b0;
    dropped_reads = expect_queue.size();
    expect_queue.delete();
    model_clear();
  endtask

  task automatic assert_bus_reset();
    @(negedge clk_bus);
    rst_bus_n     = 1'b0;
    dropped_reads = expect_queue.size();
    expect_queue.delete();
  endtask

  task automatic check_dropped(string what);
    if (dropped_reads == 0) fail($sformatf("%s: no read was outstanding at the reset", what));
  endtask

  // ---------------------------------------------------------------------------
  // Array phase
  // ---------------------------------------------------------------------------

  // Every clk_array cycle is sampled at its falling edge. In both modes
  // array_phase must be high exactly in the cycles that end on a rising
  // clk_div edge, and in the div mode array_busy may change only at the
  // end of such a cycle. The divider starts at an unknown point after an array reset, so
  // checking starts after the first rising clk_div edge. A netlist has no
  // clk_div to probe, so there the first falling array_phase stands in.
  int   phase_checks = 0;
  int   phase_errors = 0;
  bit   phase_armed  = 1'b0;
  bit   phase_reset  = 1'b1;
  logic phase_prev;
  logic busy_prev;
  logic div_prev;
  logic div_now;

`ifdef BENCH_RTL
`ifdef SMALL_TILE
  assign div_now = dut.u_tile.u_clk.clk_div;
`else
  assign div_now = dut.u_clk.clk_div;
`endif
`endif

  function automatic void phase_fail(string message);
    phase_errors++;
    if (phase_errors <= 5) fail(message);
  endfunction

  always @(negedge rst_array_n) phase_reset = 1'b1;

  always @(negedge clk_array) begin
    bit edge_found;
    if (!rst_array_n) begin
      phase_reset = 1'b1;
    end else if (phase_reset) begin
      phase_reset = 1'b0;
      phase_armed = 1'b0;
    end else begin
`ifdef BENCH_RTL
      edge_found = (div_prev === 1'b0 && div_now === 1'b1);
      if (phase_armed) begin
        phase_checks++;
        if (phase_prev !== edge_found && edge_found)
          phase_fail($sformatf("array_phase %b in a clk_array cycle that ends on a rising clk_div edge", phase_prev));
        else if (phase_prev !== edge_found)
          phase_fail($sformatf("array_phase %b in a clk_array cycle that ends on no rising clk_div edge", phase_prev));
        if (div_mode && array_busy !== busy_prev && !edge_found)
          phase_fail("array_busy changed at a clk_array edge that is not a rising clk_div edge");
      end
`else
      edge_found = (phase_prev === 1'b1 && array_phase === 1'b0);
      if (phase_armed) begin
        phase_checks++;
        if (array_phase === phase_prev || $isunknown(array_phase))
          phase_fail($sformatf("array_phase %b in two clk_array cycles in a row", array_phase));
      end
`endif
      if (div_mode && phase_armed && array_busy !== busy_prev && phase_prev !== 1'b1)
        phase_fail("array_busy changed at the end of a clk_array cycle with array_phase low");
      if (edge_found) phase_armed = 1'b1;
    end
    phase_prev = array_phase;
    busy_prev  = array_busy;
    div_prev   = div_now;
  end

  task automatic check_phase(string what);
    if (phase_errors > 5) fail($sformatf("%0d more array_phase errors", phase_errors - 5));
    if (phase_checks == 0) fail($sformatf("%s: array_phase never checked", what));
  endtask

  // A receiver on clk_array that samples array_busy only at the end of a
  // cycle with array_phase high
  logic phase_sample;
  logic busy_sample;
  logic busy_received  = 1'b0;
  int   received_rises = 0;

  always @(negedge clk_array) begin
    phase_sample = array_phase;
    busy_sample  = array_busy;
  end

  always @(posedge clk_array) begin
    if (phase_sample === 1'b1) begin
      if (busy_sample === 1'b1 && busy_received !== 1'b1) received_rises++;
      busy_received = busy_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_func(bit divide);
    int          cycles;
    int          len_check;
    logic [31:0] status;

    reset_all(divide);
    cfg_expect(REG_LEN, 32'd1, "reset value");
    cfg_expect(REG_CTRL, 32'd0, "reset value");
    cfg_expect(REG_STATUS, 32'd0, "reset value");
    cfg_expect(REG_BASE, 32'd0, "reset value");

    // Load and read back
    fill_images();
    read_sample(64);
    bus_read(result_address(0), '0);
    bus_read(result_address(ROWS*COLS), '0);
    bus_read(16'hffff, '0);
    bus_wait_idle("image load");

    // Dropped writes and out-of-range reads
    bus_write(sram_address(15, 5), 32'hdead_beef);
    bus_write(result_address(3), 32'hdead_beef);
    for (int ram = 0; ram < RAMS; ram++) sram_read(ram, 5);
    for (int ram = RAMS; ram < 16; ram++) sram_read(ram, 5);
    bus_read(result_address(3), '0);
    bus_wait_idle("dropped writes");

    // Out-of-range lengths are ignored
    cfg_wr(REG_LEN, 32'd0);
    cfg_wr(REG_LEN, 32'(LEN_MAX + 1));
    cfg_expect(REG_LEN, 32'd1, "out-of-range length");
    cfg_wr(REG_BASE, 32'(LEN_MAX));
    cfg_expect(REG_BASE, 32'd0, "out-of-range base");

    // Full run with clear, and a second start while busy that must be ignored
    busy_cycles = 0;
    start_run(LEN_MAX, 1'b1);
    cfg_wr(REG_CTRL, 32'd1);
    wait_status_busy("first run");
    wait_done("first run");
    cycles = busy_cycles;
    cfg_expect(REG_CTRL, 32'd0, "after second start");
    check_run_count("start while busy");
    check_results("run with clear");
    len_check = divide ? 2 * LEN_MAX : LEN_MAX;
    if (cycles < len_check || cycles > len_check + 16)
      fail($sformatf("run took %0d array clock cycles, expected about %0d", cycles, len_check));
    if (!divide) $display("FIGURE cycles %0d", cycles);

    // Second run accumulates on top
    start_run(LEN_SHORT, 1'b0);
    cfg_rd(REG_STATUS, status);
    if (status[1]) fail("STATUS.done not cleared by a start");
    wait_done("second run");
    cfg_expect(REG_CTRL, 32'd0, "clear setting");
    check_results("run without clear");

    // Shortest run
    start_run(1, 1'b1);
    wait_done("single step run");
    cfg_expect(REG_CTRL, 32'd2, "clear setting");
    check_results("single step run");

    // Runs from a base word: across a bank boundary, past the last bank, and
    // wrapping at the index width
    start_run(LEN_SHORT, 1'b1, 200);
    wait_done("run from word 200");
    cfg_expect(REG_BASE, 32'd200, "base kept");
    check_results("run from word 200");
    start_run(LEN_MAX, 1'b1, LEN_MAX - 7);
    wait_done("run from the last bank's end");
    check_results("run from the last bank's end");
    check_run_count("func");
  endtask

  task automatic test_reset_array();
    reset_all(1'b0);
    fill_images();
    start_run(LEN_MAX, 1'b1);
    wait_done("first run");
    check_results("first run");

    // Reset in the middle of a run, with the done toggle left high by the
    // first run
    start_run(LEN_MAX, 1'b1);
    wait_busy(1'b1, "run before reset");
    mixed_traffic(40);
    #(quarter_run_ps());
    if (!array_busy) fail("run ended before the mid-run reset");
    assert_array_reset();
    check_dropped("mid-run array reset");
    #1ns;
    if (array_busy)    fail("array_busy high right after rst_array_n");
    if (cfg_ready)     fail("cfg_ready high right after rst_array_n");
    if (bus_req_ready) fail("bus_req_ready high right after rst_array_n");
    #20ns;
    rst_array_n = 1'b1;
    bus_wait_idle("traffic across mid-run reset");
    wait_ready("mid-run array reset");
    repeat (50) @(posedge clk_cfg);
    check_run_count("no restart after array reset");
    cfg_expect(REG_STATUS, 32'd0, "aborted run sets no done");
    cfg_expect(REG_LEN, 32'(LEN_MAX), "LEN kept");
    cfg_expect(REG_CTRL, 32'd2, "CTRL kept");
    check_results("accumulators cleared mid-run");
    read_sample(32);
    bus_wait_idle("SRAM kept mid-run");

    // Run again without clear, from the cleared accumulators
    start_run(LEN_MAX, 1'b0);
    wait_done("run after array reset");
    check_results("run after array reset");

    // Idle array, done set, bus traffic in flight
    mixed_traffic(40);
    repeat (12) @(posedge clk_bus);
    assert_array_reset();
    check_dropped("idle array reset");
    #20ns;
    rst_array_n = 1'b1;
    bus_wait_idle("traffic across idle array reset");
    wait_ready("idle array reset");
    cfg_expect(REG_STATUS, 32'd2, "done kept, busy clear");
    check_results("accumulators cleared");
    read_sample(32);
    bus_wait_idle("SRAM kept");

    start_run(LEN_SHORT, 1'b1);
    wait_done("last run");
    check_results("last run");
    check_run_count("reset_array");
  endtask

  task automatic test_reset_bus();
    int previous;

    reset_all(1'b0);
    fill_images();

    // Responses held in the FIFO, requests backed up behind them
    stall_percent = 100;
    read_sample(16);
    repeat (60) @(posedge clk_bus);
    if (bus_req_ready) fail("bus_req_ready high with both FIFOs full");
    assert_bus_reset();
    check_dropped("idle bus reset");
    #1ns;
    if (bus_req_ready) fail("bus_req_ready high right after rst_bus_n");
    if (!cfg_ready)    fail("cfg_ready low during rst_bus_n");
    #20ns;
    stall_percent = 30;
    rst_bus_n = 1'b1;
    bus_wait_idle("traffic across idle bus reset");
    read_sample(32);
    bus_wait_idle("reads after bus reset");

    // Short pulses under read traffic, each hitting the read pipeline at a
    // different point
    for (int i = 0; i < 16; i++) begin
      mixed_traffic(12);
      #($urandom_range(3000, 12000));
      assert_bus_reset();
      #($urandom_range(100, 1500));
      rst_bus_n = 1'b1;
    end
    bus_wait_idle("traffic across short bus resets");
    read_sample(32);
    bus_wait_idle("reads after short bus resets");

    // Reset in the middle of a run
    start_run(LEN_MAX, 1'b1);
    wait_busy(1'b1, "run before reset");
    mixed_traffic(40);
    #(quarter_run_ps());
    if (!array_busy) fail("run ended before the mid-run reset");
    assert_bus_reset();
    check_dropped("mid-run bus reset");
    #20ns;
    if (!array_busy) fail("run stopped by rst_bus_n");
    rst_bus_n = 1'b1;
    wait_done("run across bus reset");
    check_run_count("run across bus reset");
    bus_wait_idle("traffic across mid-run bus reset");
    check_results("run across bus reset");

    // Run again
    previous = busy_rises;
    start_run(LEN_SHORT, 1'b0);
    wait_done("run after bus reset");
    if (busy_rises != previous + 1) fail("run after bus reset did not start exactly once");
    check_results("run after bus reset");
    check_run_count("reset_bus");
  endtask

  task automatic test_reset_cfg();
    int previous;

    reset_all(1'b0);
    fill_images();
    start_run(50, 1'b1);
    wait_done("short run");

    // Idle array with done set, bus traffic continues through the reset
    mixed_traffic(60);
    repeat (8) @(posedge clk_bus);
    previous = responses;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    #1ns;
    if (cfg_ready) fail("cfg_ready high right after rst_cfg_n");
    #30ns;
    if (responses == previous) fail("bus traffic stalled by rst_cfg_n");
    rst_cfg_n = 1'b1;
    bus_wait_idle("traffic across cfg reset");
    wait_ready("idle cfg reset");
    repeat (20) @(posedge clk_cfg);
    cfg_expect(REG_LEN, 32'd1, "LEN reset");
    cfg_expect(REG_BASE, 32'd0, "BASE reset");
    cfg_expect(REG_CTRL, 32'd0, "CTRL reset");
    cfg_expect(REG_STATUS, 32'd0, "done cleared, no spurious done");
    check_run_count("no spurious start after idle cfg reset");
    check_results("results kept across cfg reset");

    // Reset in the middle of a run. The run goes on, but its done is not
    // reported, because the reset side did not take its start.
    start_run(LEN_MAX, 1'b1, 100);
    wait_busy(1'b1, "run before reset");
    mixed_traffic(40);
    #(quarter_run_ps());
    if (!array_busy) fail("run ended before the mid-run reset");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    #20ns;
    rst_cfg_n = 1'b1;
    if (!array_busy) fail("run stopped by rst_cfg_n");
    cfg_expect(REG_LEN, 32'd1, "LEN reset mid-run");
    cfg_expect(REG_CTRL, 32'd0, "CTRL reset mid-run");
    wait_busy(1'b0, "run across cfg reset");
    status_begin(1'b0, 1'b0, "run across cfg reset");
    status_poll(4);
    check_run_count("no spurious start after mid-run cfg reset");
    bus_wait_idle("traffic across mid-run cfg reset");
    check_results("run across cfg reset");

    // Run again
    start_run(LEN_SHORT, 1'b0);
    wait_done("run after cfg reset");
    check_results("run after cfg reset");
    check_run_count("reset_cfg");
  endtask

  // The first request is queued while the reset is asserted, so the driver
  // holds it valid and it transfers in the first cycle with bus_req_ready.
  realtime ready_rise_time;
  logic    ready_seen = 1'b0;

  always @(posedge clk_bus) begin
    if (bus_req_ready && !ready_seen) ready_rise_time = $realtime;
    ready_seen = bus_req_ready;
  end

  task automatic check_first_bus_cycle(string what);
    if (accept_time != ready_rise_time)
      fail($sformatf("%s: request taken at %0t, bus_req_ready rose at %0t", what, accept_time, ready_rise_time));
  endtask

  task automatic check_first_cfg_cycle(string what);
    if (cfg_accept_time != cfg_ready_rise_time)
      fail($sformatf("%s: write taken at %0t, cfg_ready rose at %0t", what, cfg_accept_time, cfg_ready_rise_time));
  endtask

  task automatic test_first_access();
    int count;

    reset_all(1'b0);

    // The last run reads word 0 of every SRAM in the bank
    for (int ram = 0; ram < RAMS; ram++)
      for (int word = 0; word < 4; word++)
        sram_write(ram, word, $urandom());
    bus_wait_idle("setup");

    // Bus reset, then a write in the first ready cycle
    gap_percent = 0;
    assert_bus_reset();
    #10ns;
    count = accepted;
    sram_write(0, 1, 32'h1234_5678);
    #10ns;
    if (accepted != count) fail("request taken during rst_bus_n");
    rst_bus_n = 1'b1;
    bus_wait_idle("write after bus reset");
    check_first_bus_cycle("write after rst_bus_n");
    sram_read(0, 1);
    bus_wait_idle("read back after bus reset");

    // Array reset, then a write in the first ready cycle
    assert_array_reset();
    #10ns;
    count = accepted;
    sram_write(0, 2, 32'h8765_4321);
    #10ns;
    if (accepted != count) fail("request taken during rst_array_n");
    rst_array_n = 1'b1;
    bus_wait_idle("write after array reset");
    check_first_bus_cycle("write after rst_array_n");
    sram_read(0, 2);
    bus_wait_idle("read back after array reset");

    // Array reset, then a read in the first ready cycle
    assert_array_reset();
    #10ns;
    sram_read(0, 1);
    #10ns;
    rst_array_n = 1'b1;
    bus_wait_idle("read after array reset");
    check_first_bus_cycle("read after rst_array_n");
    gap_percent = 20;

    // Array reset, then a cfg write in the first cfg_ready cycle
    assert_array_reset();
    #10ns;
    fork
      cfg_wr(REG_LEN, 32'd77);
      begin
        #10ns;
        rst_array_n = 1'b1;
      end
    join
    check_first_cfg_cycle("cfg write after rst_array_n");
    cfg_expect(REG_LEN, 32'd77, "first cfg write after rst_array_n");

    // Cfg reset, then a cfg write in the first cfg_ready cycle
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    #10ns;
    fork
      cfg_wr(REG_LEN, 32'd123);
      begin
        #10ns;
        rst_cfg_n = 1'b1;
      end
    join
    check_first_cfg_cycle("cfg write after rst_cfg_n");
    cfg_expect(REG_LEN, 32'd123, "first cfg write after rst_cfg_n");

    // Cfg reset, then a start in the first cfg_ready cycle. LEN is back to 1
    // and BASE to 0.
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    #10ns;
    fork
      cfg_wr(REG_CTRL, 32'd3);
      begin
        #10ns;
        rst_cfg_n = 1'b1;
      end
    join
    check_first_cfg_cycle("start after rst_cfg_n");
    runs_started++;
    model_run(0, 1, 1'b1);
    wait_done("start after rst_cfg_n");
    check_run_count("start after rst_cfg_n");
    check_results("start after rst_cfg_n");
  endtask

  // ---------------------------------------------------------------------------
  // Start and settings rules
  // ---------------------------------------------------------------------------

  realtime busy_falls [$];

  always @(negedge array_busy) busy_falls.push_back($realtime);

  // A start on the next clk_cfg edge that must be taken. The STATUS reads
  // after it are checked as one sequence.
  task automatic taken_start(int len, int base, bit clear, string what);
    cfg_cycle(1'b1, REG_CTRL, {30'd0, clear, 1'b1});
    if (!step_taken) fail($sformatf("%s: start not taken, cfg_ready low", what));
    runs_started++;
    model_run(base, len, clear);
    status_begin(1'b1, 1'b1, what);
  endtask

  // STATUS every cycle until a run has come and gone on array_busy, and
  // until STATUS reads busy 0
  task automatic run_poll(int rises, string what);
    int guard = 0;
    while (busy_rises == rises || array_busy) begin
      cfg_cycle(1'b0, REG_STATUS);
      status_next(step_rdata);
      guard++;
      if (guard > WAIT_LIMIT / 10) begin
        fail($sformatf("%s: no run seen", what));
        break;
      end
    end
    status_poll(0);
    if (busy_rises != rises + 1) fail($sformatf("%s: %0d runs seen, expected 1", what, busy_rises - rises));
  endtask

  // Settings written in earlier cycles, then a start. Returns the run's
  // time on array_busy.
  task automatic reference_run(int len, int base, bit clear, string what, output realtime duration);
    int rises = busy_rises;
    cfg_wr(REG_BASE, 32'(base));
    cfg_wr(REG_LEN, 32'(len));
    cfg_wr(REG_CTRL, {30'd0, clear, 1'b0});
    taken_start(len, base, clear, what);
    run_poll(rises, what);
    duration = busy_fall_time - busy_rise_time;
  endtask

  // A run is started, and CTRL = 1 is written again on the clk_cfg edge
  // offset ps before the run ends, aimed from the reference duration. Jitter
  // must be off so that the run ends when predicted. The second start must
  // be ignored, since STATUS reads busy until the run's done is set, which
  // is after array_busy falls. With shorten set, LEN = 1 is written while
  // the run goes on.
  task automatic start_before_end(int len, int base, realtime duration, int offset, bit shorten, string what);
    int      rises = busy_rises;
    int      guard = 0;
    realtime end_time;
    realtime target;
    int      extra;

    busy_falls.delete();
    taken_start(len, base, 1'b0, what);
    while (busy_rises == rises) begin
      cfg_cycle(1'b0, REG_STATUS);
      status_next(step_rdata);
      guard++;
      if (guard > 100) begin
        fail($sformatf("%s: the run never started", what));
        return;
      end
    end

    // Aim a clk_cfg edge at offset ps before the end
    end_time = busy_rise_time + duration;
    target   = end_time - offset;
    if (shorten) begin
      cfg_cycle(1'b1, REG_LEN, 32'd1, target);
    end else begin
      cfg_cycle(1'b0, REG_STATUS, '0, target);
      status_next(step_rdata);
    end
    while (cfg_next_rise < target) begin
      cfg_cycle(1'b0, REG_STATUS);
      status_next(step_rdata);
    end
    if (cfg_next_rise != target) fail($sformatf("%s: clk_cfg edge at %0t, aimed at %0t", what, cfg_next_rise, target));

    // The start that must be ignored, then long enough for a second run
    cfg_cycle(1'b1, REG_CTRL, 32'd1);
    if (!step_taken) fail($sformatf("%s: second CTRL write not taken, cfg_ready low", what));
    if (step_busy !== 1'b1) fail($sformatf("%s: array_busy low at the second start", what));
    extra = int'((duration + 20 * array_half_ps) / (2 * cfg_half_ps)) + 4;
    status_poll(extra);
    if (busy_falls.size() == 0)
      fail($sformatf("%s: run never ended", what));
    else if (busy_falls[0] != end_time)
      fail($sformatf("%s: run ended at %0t, expected %0t", what, busy_falls[0], end_time));
    if (busy_rises != rises + 1)
      fail($sformatf("%s: %0d runs after a start and a start while busy, expected 1", what, busy_rises - rises));
  endtask

  // Returns on the falling clk_cfg edge before the first rising edge with
  // cfg_ready high
  task automatic wait_cfg_ready(string what);
    int guard = 0;
    do begin
      @(negedge clk_cfg);
      guard++;
      if (guard > 100) begin
        fail($sformatf("%s: cfg_ready never rose", what));
        return;
      end
    end while (!cfg_ready);
  endtask

  // Start while busy, written on the last clk_cfg edge before array_busy
  // falls
  task automatic test_busy_start();
    int      len  = 67;
    int      base = 399 % LEN_MAX;
    int      offsets [3] = '{2500, 1500, 400};
    realtime duration;

    set_clocks(690, 700, 3300, 1'b0);
    reset_all(1'b0);
    fill_images();
    reference_run(len, base, 1'b0, "reference run", duration);
    foreach (offsets[i])
      start_before_end(len, base, duration, offsets[i], 1'b0,
                       $sformatf("start %0d ps before the end", offsets[i]));
    check_run_count("busy_start");
    check_results("busy_start");
  endtask

  // As busy_start on a slow clk_cfg, LEN = 1 written during the run, so
  // that a wrongly taken start would end within one clk_cfg cycle
  task automatic test_late_start();
    int      len  = (LEN_MAX >= 768) ? 753 : LEN_MAX - 3;
    int      base = 399 % LEN_MAX;
    int      offsets [2] = '{2500, 1000};
    realtime duration;

    set_clocks(690, 700, 27600, 1'b0);
    reset_all(1'b0);
    fill_images();
    reference_run(len, base, 1'b0, "reference run", duration);
    foreach (offsets[i]) begin
      cfg_wr(REG_LEN, 32'(len));
      start_before_end(len, base, duration, offsets[i], 1'b1,
                       $sformatf("start %0d ps before the end", offsets[i]));
      cfg_expect(REG_LEN, 32'd1, "LEN written during the run");
    end
    check_run_count("late_start");
    check_results("late_start");
  endtask

  // STATUS.busy from the first read after a taken start, and the software
  // loop that polls for busy 0 before the next start
  task automatic test_status_busy();
    int len;
    int base;
    bit clear;

    set_clocks(690, 700, 3300, 1'b1);
    reset_all(1'b0);
    fill_images();

    // Each run's results read back before the next
    for (int i = 0; i < 3; i++) begin
      len   = (i == 0) ? 1 : int'($urandom_range(1, LEN_SHORT));
      base  = $urandom_range(LEN_MAX - 1);
      clear = (i != 1);
      cfg_wr(REG_BASE, 32'(base));
      cfg_wr(REG_LEN, 32'(len));
      cfg_wr(REG_CTRL, {30'd0, clear, 1'b0});
      taken_start(len, base, clear, $sformatf("checked run %0d", i));
      status_poll(0);
      check_results($sformatf("checked run %0d", i));
    end

    // Start, poll until busy reads 0, start the next. Every other start
    // comes on the edge after that read, with the settings unchanged.
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        len   = $urandom_range(1, LEN_SHORT);
        base  = $urandom_range(LEN_MAX - 1);
        clear = 1'($urandom_range(1));
        cfg_wr(REG_BASE, 32'(base));
        cfg_wr(REG_LEN, 32'(len));
        cfg_wr(REG_CTRL, {30'd0, clear, 1'b0});
      end
      taken_start(len, base, clear, $sformatf("polled run %0d", i));
      status_poll(0);
    end
    check_run_count("status_busy");
    check_results("status_busy");
  endtask

  // A cfg reset during a run, with a start held through it and taken on
  // the first clk_cfg edge with cfg_ready high, or a STATUS read presented
  // on that edge
  task automatic test_reset_start();
    int          rises;
    int          half_periods;
    bit          write;
    logic [31:0] ctrl;
    realtime     start_edge;
    string       what;

    set_clocks(690, 700, 3300, 1'b1);
    reset_all(1'b0);
    fill_images();

    for (int i = 0; i < 8; i++) begin
      half_periods = 1 + i / 2;
      write        = (i % 2 == 0);
      ctrl         = (i % 4 == 0) ? 32'd3 : 32'd1;
      what         = $sformatf("cfg reset of %0d half periods, %s", half_periods,
                               write ? $sformatf("CTRL = %0d held", ctrl) : "STATUS read held");

      cfg_wr(REG_BASE, 32'd0);
      cfg_wr(REG_LEN, 32'(LEN_MAX));
      cfg_wr(REG_CTRL, 32'd2);
      taken_start(LEN_MAX, 0, 1'b1, what);
      wait_busy(1'b1, what);
      #($urandom_range(1000, 20000));
      rises = busy_rises;

      // Reset at any phase of clk_cfg, the port driven from 1 ps later
      rst_cfg_n = 1'b0;
      #1;
      cfg_write = write;
      cfg_addr  = write ? REG_CTRL : REG_STATUS;
      cfg_wdata = ctrl;
      #(half_periods * cfg_half_ps - 1);
      rst_cfg_n = 1'b1;

      // The first edge with cfg_ready high
      wait_cfg_ready(what);
      @(posedge clk_cfg);
      start_edge = $realtime;
      if (array_busy !== 1'b1) fail($sformatf("%s: run ended before cfg_ready rose", what));
      @(negedge clk_cfg);
      step_rdata = cfg_rdata;
      cfg_write  = 1'b0;
      cfg_addr   = REG_STATUS;
      #1;
      drive_time = $realtime;

      // busy 1 for the run that goes on, then busy 0 with done 0
      status_begin(1'b0, 1'b1, what);
      if (!write) status_next(step_rdata);
      status_poll(10);
      if (busy_fall_time < start_edge)
        fail($sformatf("%s: run ended at %0t, before the edge at %0t", what, busy_fall_time, start_edge));
      if (busy_rises != rises)
        fail($sformatf("%s: %0d runs after the cfg reset, expected none", what, busy_rises - rises));
      cfg_expect(REG_CTRL, write ? {30'd0, ctrl[1], 1'b0} : 32'd0, {what, ", CTRL.clear"});
      cfg_expect(REG_LEN, 32'd1, {what, ", LEN reset"});
      cfg_expect(REG_BASE, 32'd0, {what, ", BASE reset"});
      check_results(what);
    end
    check_run_count("reset_start");
  endtask

  // LEN, BASE and CTRL.clear written on the three clk_cfg edges after a
  // start, in turn first, in the div mode with clk_cfg at four clk_array
  // periods and a random phase between the two
  task automatic test_settings_held();
    int      base  = 765 % LEN_MAX;
    int      other = (base + 100) % LEN_MAX;
    int      short_cycles;
    int      long_cycles;
    int      rises;
    realtime duration;
    string   what;
    string   first;

    set_clocks(690, 700, 2760, 1'b0);
    reset_all(1'b1);
    fill_images();
    reference_run(43, base, 1'b1, "reference LEN 43", duration);
    long_cycles = last_run_cycles;
    reference_run(36, base, 1'b1, "reference LEN 36", duration);
    short_cycles = last_run_cycles;
    check_results("reference runs");
    if (short_cycles == long_cycles) fail($sformatf("LEN 36 and LEN 43 runs both take %0d cycles", short_cycles));

    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0:       first = "LEN";
        1:       first = "BASE";
        default: first = "CTRL.clear";
      endcase
      what = $sformatf("try %0d, %s written first", i, first);
      @(posedge clk_cfg);
      #1;
      cfg_stretch_ps = $urandom_range(2 * cfg_half_ps - 1);
      cfg_wr(REG_LEN, 32'd36);
      cfg_wr(REG_BASE, 32'(base));
      cfg_wr(REG_CTRL, 32'd2);
      rises = busy_rises;
      taken_start(36, base, 1'b1, what);
      for (int k = 0; k < 3; k++) begin
        case ((i + k) % 3)
          0: cfg_cycle(1'b1, REG_LEN, 32'd43);
          1: cfg_cycle(1'b1, REG_BASE, 32'(other));
          default: cfg_cycle(1'b1, REG_CTRL, 32'd0);
        endcase
        if (!step_taken) fail($sformatf("%s: write %0d after the start not taken", what, k + 1));
      end
      run_poll(rises, what);
      if (last_run_cycles != short_cycles)
        fail($sformatf("%s: run took %0d clk_array cycles, LEN 36 takes %0d and LEN 43 %0d",
                       what, last_run_cycles, short_cycles, long_cycles));
      check_results(what);
    end
    check_run_count("settings_held");
  endtask

  // A receiver that samples array_busy only in cycles with array_phase
  // high sees every run, the short ones too
  task automatic test_phase();
    int lengths [5] = '{1, 2, 3, 36, LEN_SHORT};
    int received;

    set_clocks(690, 700, 3300, 1'b1);
    reset_all(1'b1);
    fill_images();
    received = received_rises;
    foreach (lengths[i]) begin
      start_run(lengths[i], 1'b1, $urandom_range(LEN_MAX - 1));
      wait_done($sformatf("LEN %0d run", lengths[i]));
      check_results($sformatf("LEN %0d run", lengths[i]));
    end
    if (received_rises - received != busy_rises)
      fail($sformatf("receiver on array_phase saw %0d runs of %0d", received_rises - received, busy_rises));
    check_run_count("phase");
  endtask

  // ---------------------------------------------------------------------------
  // Array reset after a start
  // ---------------------------------------------------------------------------

  task automatic array_reset_pulse();
    rst_array_n = 1'b0;
    model_clear();
    #(3 * cfg_half_ps);
    rst_array_n = 1'b1;
  endtask

  // STATUS every cycle from the first edge with cfg_ready high, which must
  // read 0 throughout, and no run
  task automatic idle_poll(int reads, int rises, string what);
    bit reported = 1'b0;

    wait_cfg_ready(what);
    #1;
    drive_time = $realtime;
    for (int i = 0; i < reads; i++) begin
      cfg_cycle(1'b0, REG_STATUS);
      if (step_rdata !== 32'd0 && !reported) begin
        reported = 1'b1;
        fail($sformatf("%s: STATUS read %0d after the reset reads busy %0b done %0b, expected 0", what, i + 1,
                       step_rdata[0], step_rdata[1]));
      end
    end
    if (busy_rises != rises)
      fail($sformatf("%s: %0d runs after the reset, expected none", what, busy_rises - rises));
    if (array_busy) fail($sformatf("%s: array_busy high after the reset", what));
  endtask

  // A start, then rst_array_n for 1.5 clk_cfg periods. The reset asserts
  // offset ps after the start's edge while the start is on its way, or
  // offset ps after a clk_cfg edge once the run is going. Then a run of its
  // own must follow the reset.
  task automatic stopped_start(bit running, int offset, string what);
    int      rises;
    int      reads;
    int      core_ps = (div_mode ? 4 : 2) * array_half_ps;
    int      len     = $urandom_range(1, LEN_SHORT);
    int      base    = $urandom_range(LEN_MAX - 1);
    realtime duration;

    cfg_wr(REG_LEN, 32'(LEN_MAX));
    rises = busy_rises;

    // Start, reset on its way
    cfg_drive_point();
    fork
      cfg_cycle(1'b1, REG_CTRL, 32'd1);
      if (!running) begin
        @(posedge clk_cfg);
        #(offset);
        if (busy_rises != rises) fail($sformatf("%s: run started before the reset", what));
        array_reset_pulse();
      end
    join
    if (!step_taken) fail($sformatf("%s: start not taken, cfg_ready low", what));

    // Reset in the run
    if (running) begin
      wait_busy(1'b1, what);
      runs_started++;
      rises = busy_rises;
      @(posedge clk_cfg);
      #(offset);
      if (!array_busy) fail($sformatf("%s: run ended before the reset", what));
      array_reset_pulse();
    end

    // Longer than the stopped run would have taken
    reads = (LEN_MAX + 20) * core_ps / (2 * cfg_half_ps) + 2;
    idle_poll(reads, rises, what);

    reference_run(len, base, 1'b0, {what, ", run after the reset"}, duration);
    status_poll(4);
    check_results(what);
  endtask

  // A run leaves the run-ended flag high, and the next start is stopped by
  // rst_array_n at steps across a clk_cfg period. At 3300 ps the reset and
  // the array's release span a single clk_cfg edge only for steps within
  // a few hundred ps of an edge, and in the div mode hardly ever, so the
  // slow clk_cfg of late_start is run as well.
  task automatic test_reset_done();
    int      cfg_periods [2] = '{3300, 27600};
    int      steps = 8;
    int      step_ps;
    int      offset;
    bit      first = 1'b1;
    realtime duration;
    string   mode;

    foreach (cfg_periods[p]) begin
      for (int divide = 0; divide < 2; divide++) begin
        set_clocks(690, 700, cfg_periods[p], 1'b0);
        runs_started = 0;

        // reset_all lowers the resets 1 ps after it is called, which is
        // where the port checks sample after a clk_bus edge, so a later call
        // is made on a falling edge.
        if (!first) @(negedge clk_bus);
        reset_all(1'(divide));
        model_clear();
        if (first) fill_images();
        first = 1'b0;
        mode = $sformatf("%s mode, clk_cfg %0d ps", (divide != 0) ? "div" : "func", cfg_periods[p]);
        reference_run(LEN_SHORT, 0, 1'b1, {mode, ", first run"}, duration);

        // Offsets sit 97 ps off the step grid, because at 27600 ps every
        // step lands on a clk_array edge.
        step_ps = cfg_periods[p] / steps;
        for (int k = 0; k < steps; k++) begin
          offset = 97 + (k + 1) * step_ps;
          stopped_start(1'b0, offset,
                        $sformatf("%s, start on its way, reset %0d ps after its edge", mode, offset));
        end
        for (int k = 0; k < steps; k++) begin
          offset = 97 + k * step_ps;
          stopped_start(1'b1, offset,
                        $sformatf("%s, run going, reset %0d ps after a clk_cfg edge", mode, offset));
        end
        check_run_count(mode);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string test_name;
    real   period_ns;
    int    seed;

    rst_array_n   = 1'b1;
    rst_bus_n     = 1'b1;
    rst_cfg_n     = 1'b1;
    div_mode      = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    bus_rsp_ready = 1'b0;
    bus_req_valid = 1'b0;
    bus_req_write = 1'b0;
    bus_req_addr  = '0;
    bus_req_wdata = '0;
    foreach (written[ram, word]) written[ram][word] = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "func";
    if ($value$plusargs("period_ns=%f", period_ns)) array_half_ps = int'(period_ns * 500.0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("BENCH test %s, seed %0d, array half period %0d ps", test_name, seed, array_half_ps);

    case (test_name)
      "func":          test_func(1'b0);
      "div":           test_func(1'b1);
      "reset_array":   test_reset_array();
      "reset_bus":     test_reset_bus();
      "reset_cfg":     test_reset_cfg();
      "first_access":  test_first_access();
      "busy_start":    test_busy_start();
      "late_start":    test_late_start();
      "status_busy":   test_status_busy();
      "reset_start":   test_reset_start();
      "settings_held": test_settings_held();
      "phase":         test_phase();
      "reset_done":    test_reset_done();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    check_phase(test_name);

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

`ifdef TRACE
  initial begin
    $dumpfile("compute_tile_tb.vcd");
    $dumpvars(0, compute_tile_tb);
  end
`endif

  initial begin : watchdog
    #500us;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
