# ===========================================================================
# test.sdc            test mode constraints of minitile
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_transition 20 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold  40 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode pins
# ---------------------------------------------------------------------------
# The enable is held high in test mode. The short mixer chains and the
# parity tree then see constant inputs, and only the long chain is timed.
set_case_analysis 1 [get_ports in_en]

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------
set inputs [get_ports {in_a[*] in_b[*]}]
set outputs [get_ports {out_y[*] out_d[*] out_p}]

set_input_delay  -clock clk -max [expr {0.30 * $clock_period}] $inputs
set_output_delay -clock clk -max [expr {0.30 * $clock_period}] $outputs
set_output_delay -clock clk -min 0                              $outputs

# Input hold is budgeted at the level above, so it is not checked here.
set_false_path -hold -from $inputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2.0 $outputs

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
