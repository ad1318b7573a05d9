# ===========================================================================
#  compute_tile.limits.toml  compute tile sign-off limits
# ===========================================================================
# Shared by the full tile and its reduced configuration. The planned cell
# count differs between the two, so each configuration sets its own.

kind = "block"
kit  = "asap7"

# ---------------------------------------------------------------------------
#  IR drop
# ---------------------------------------------------------------------------
# The chip's 5% is shared between its levels, whose drops add. The tile
# takes 2% (14 mV at 0.70 V; tile specification, section 8.3).
[limits]
ir_drop_pct = 2

# ---------------------------------------------------------------------------
#  Timing
# ---------------------------------------------------------------------------
[timing]
max_slew_ns  = 0.08
max_delay_ns = 0.7     # a crossing or reset is bounded by one clk_bus period at most

# Periods of clk_array, clk_bus and clk_cfg are the design's target_ns.
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.01, 0.02]

# The divided array clock of the div mode runs at twice the full tile's
# array period.
[[timing.clock]]
name      = ["clk_div"]
modes     = ["div"]
period_ns = 1.4

# ---------------------------------------------------------------------------
#  Ports
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = ["bus_req_valid", "bus_req_write", "bus_req_addr", "bus_req_wdata", "bus_rsp_ready"]
input_ns  = [0.02, 0.21]

[[timing.port]]
name      = ["bus_req_ready", "bus_rsp_valid", "bus_rsp_rdata"]
output_ns = [0.0, 0.21]

[[timing.port]]
name      = ["cfg_write", "cfg_addr", "cfg_wdata"]
input_ns  = [0.02, 0.99]

[[timing.port]]
name      = ["cfg_rdata", "cfg_ready"]
output_ns = [0.0, 0.99]

# array_busy is timed to clk_array in func. In div it is timed to clk_div,
# whose phase array_phase gives.
[[timing.port]]
name       = ["array_busy"]
output_pct = [0, 30]

# array_phase is registered on clk_array in both modes.
[[timing.port]]
name       = ["array_phase"]
output_pct = [0, 30]

# ---------------------------------------------------------------------------
#  Asynchronous inputs
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_array_n", "rst_bus_n", "rst_cfg_n"]
reason = "each domain's reset asserts asynchronously and is released through its own reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["div_mode"]
reason = "mode strap, changed only while rst_array_n holds the array domain in reset"

# ---------------------------------------------------------------------------
#  Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*u_req_fifo.wr_gray", "*u_req_fifo.rd_gray", "*u_rsp_fifo.wr_gray", "*u_rsp_fifo.rd_gray"]
reason = "Gray-coded pointers of the request and response FIFOs"

# A Gray pointer's top bit equals the binary pointer's, so synthesis keeps
# one register for both and the crossing starts at the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["*u_req_fifo.wr_bin[2]", "*u_req_fifo.rd_bin[2]", "*u_rsp_fifo.wr_bin[2]", "*u_rsp_fifo.rd_bin[2]"]
reason = "top bit of the Gray-coded FIFO pointers, merged with the binary pointer's top bit"

[[crossing]]
scheme = "qualified"
from   = ["*u_req_fifo.mem*", "*u_rsp_fifo.mem*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_cfg.start_toggle", "*u_cfg.clear", "*u_cfg.len", "*u_cfg.base"]
reason = "start toggle, and a run's settings (LEN, BASE, CTRL.clear) held on clk_cfg from its start until the next start, loaded two cycles after the start arrives"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ctrl.run_started", "*u_ctrl.run_ended"]
reason = "run flags into clk_cfg, toggled at a run's start and end, so that exactly one changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_rst_core_link_sync.sync_ff", "*u_rst_core_fifo_sync.sync_ff"]
reason = "released array resets, used as ready flags by the configuration and bus ports"

# ---------------------------------------------------------------------------
#  Structure
# ---------------------------------------------------------------------------
# The constant read-back bits depend on the register width, so each tile's
# own configuration lists them.
[[allow]]
what   = "unread_input"
names  = ["bus_req_addr[14]"]
reason = "address bit 14 is unused in the tile's map: bit 15 selects results, bits 13 to 10 the SRAM"
