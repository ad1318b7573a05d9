# ===========================================================================
#  tile.sdc                 compute tile constraints, both modes
# ===========================================================================
# Units are ps and fF. TILE_MODE (func or div) and TILE_ARRAY_PERIOD come
# from Tcl globals or the environment; func and the frozen period are the
# defaults, so the flow needs neither.

source /opt/signoff/sdc.tcl

proc tile_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# The full tile's period leaves its routed stock start 5 to 10% short
# (runs/compute_tile_full_start.md). The reduced tile sets its own period
# in small.sdc, which is kept out of the full tile's freeze manifest.
set default_period 700
if {[current_design] eq "compute_tile_small"} {
    source [file join [file dirname [info script]] small.sdc]
}
set tile_mode         [tile_setting TILE_MODE func]
set array_period      [tile_setting TILE_ARRAY_PERIOD $default_period]
set bus_period        700
set cfg_period        3300

# ---------------------------------------------------------------------------
#  Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_array -period $array_period [get_ports clk_array]
create_clock -name clk_bus   -period $bus_period   [get_ports clk_bus]
create_clock -name clk_cfg   -period $cfg_period   [get_ports clk_cfg]

# The divider's own flop output crashes the tree builder as a clock source,
# so the divided clock is defined on the buffer after it. The buffer is
# found by name at any depth, because the reduced tile wraps the full one.
if {$tile_mode eq "div"} {
    set div_buffer [get_cells -hierarchical *u_div_buf]
    create_generated_clock -name clk_div -divide_by 2 \
        -source [get_ports clk_array] [get_pins -of_objects $div_buffer -filter "direction == output"]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
#  Mode
# ---------------------------------------------------------------------------
# The mux select is a static strap: 0 runs the array from clk_array, 1 from
# the divided clock.
if {$tile_mode eq "div"} {
    set_case_analysis 1 [get_ports div_mode]
} else {
    set_case_analysis 0 [get_ports div_mode]
}

# ---------------------------------------------------------------------------
#  Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has one typical view for every corner.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
set_timing_derate -cell_delay -late  1.10 [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]

# ---------------------------------------------------------------------------
#  Electrical
# ---------------------------------------------------------------------------
set_max_transition 80 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# ---------------------------------------------------------------------------
#  Bus interface (clk_bus)
# ---------------------------------------------------------------------------
set bus_inputs  [get_ports {bus_req_valid bus_req_write bus_req_addr* bus_req_wdata* bus_rsp_ready}]
set bus_outputs [get_ports {bus_req_ready bus_rsp_valid bus_rsp_rdata*}]
set bus_clock   [at_mean_arrival clk_bus]
set_input_delay  {*}$bus_clock -max 210 $bus_inputs
set_input_delay  {*}$bus_clock -min 20  $bus_inputs
set_output_delay {*}$bus_clock -max 210 $bus_outputs
set_output_delay {*}$bus_clock -min 0   $bus_outputs

# ---------------------------------------------------------------------------
#  Configuration interface (clk_cfg)
# ---------------------------------------------------------------------------
set cfg_inputs  [get_ports {cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_rdata* cfg_ready}]
set cfg_clock   [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_clock -max 990 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 20  $cfg_inputs
set_output_delay {*}$cfg_clock -max 990 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0   $cfg_outputs

# ---------------------------------------------------------------------------
#  Array status (array clock, or the divided clock in the div mode)
# ---------------------------------------------------------------------------
# array_phase gives the divided clock's phase at the boundary: a receiver
# on clk_array samples array_busy at the edges that end a cycle with
# array_phase high, which are the divided clock's rising edges.
set phase_clock [at_mean_arrival clk_array]
set_output_delay {*}$phase_clock -max [expr {0.3 * $array_period}] [get_ports array_phase]
set_output_delay {*}$phase_clock -min 0 [get_ports array_phase]

if {$tile_mode eq "div"} {
    set busy_clock [at_mean_arrival clk_div]
    set busy_period [expr {2 * $array_period}]
} else {
    set busy_clock [at_mean_arrival clk_array]
    set busy_period $array_period
}
set_output_delay {*}$busy_clock -max [expr {0.3 * $busy_period}] [get_ports array_busy]
set_output_delay {*}$busy_clock -min 0 [get_ports array_busy]

# ---------------------------------------------------------------------------
#  Resets and crossings
# ---------------------------------------------------------------------------
# Resets assert asynchronously and are released through reset synchronizers
# in every domain, so only a bound on their delay is kept.
set resets [get_ports {rst_array_n rst_bus_n rst_cfg_n}]
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Gray pointers, toggles and quasi-static settings cross between unrelated
# clocks into two-flop synchronizers. The bound keeps a Gray pointer's bits
# within one period of the faster clock of each pair.
if {$tile_mode eq "div"} {
    set array_clock [get_clocks clk_div]
} else {
    set array_clock [get_clocks clk_array]
}
set crossing_bound [expr {min($bus_period, $array_period)}]
foreach {from to bound} [list \
        [get_clocks clk_bus] $array_clock          $crossing_bound \
        $array_clock         [get_clocks clk_bus]  $crossing_bound \
        [get_clocks clk_cfg] $array_clock          $array_period \
        $array_clock         [get_clocks clk_cfg]  $array_period] {
    set_max_delay $bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}
