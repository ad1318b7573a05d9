# ===========================================================================
# holdcost.sdc        constraints of holdcost
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_transition 20 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
# The hold uncertainty leaves the short branch about 4 ps of hold slack at
# FF, less than a Vt swap of the shared stages takes from it.
set_clock_uncertainty -hold  52 [get_clocks clk]

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------
set_input_delay  -clock clk -max 20 [get_ports in_a]
set_output_delay -clock clk -max 20 [get_ports {out_long out_short}]
set_output_delay -clock clk -min 0  [get_ports {out_long out_short}]

# Input hold is budgeted at the level above, so it is not checked here.
set_false_path -hold -from [get_ports in_a]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in_a]
set_load 2.0 [get_ports {out_long out_short}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
