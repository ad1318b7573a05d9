# ===========================================================================
# feedthrough.sdc     constraints of the feedthrough case
# ===========================================================================

create_clock -name vclk -period 500
set_input_delay  -clock vclk 50 [all_inputs]
set_output_delay -clock vclk 50 [all_outputs]
set_load 1.0 [all_outputs]
