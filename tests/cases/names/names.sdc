# ===========================================================================
# names.sdc           constraints of the names case
# ===========================================================================

create_clock -name clk -period 500
set_input_delay  -clock clk 50 [get_ports in]
set_output_delay -clock clk 50 [get_ports {out q[*]}]
set_load 1.0 [get_ports {out q[*]}]
