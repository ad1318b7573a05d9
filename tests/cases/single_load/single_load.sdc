# ===========================================================================
# single_load.sdc     constraints of single_load
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_transition 20 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold  0  [get_clocks clk]

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------
set inputs [get_ports {in_en in_d[*]}]

set_input_delay  -clock clk -max 50 $inputs
set_output_delay -clock clk -max 50 [get_ports {out_q[*]}]
set_output_delay -clock clk -min 0  [get_ports {out_q[*]}]

# Input hold is budgeted at the level above, so it is not checked here.
set_false_path -hold -from $inputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2.0 [get_ports {out_q[*]}]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# The tile's slew limit
set_max_transition 80 [current_design]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
