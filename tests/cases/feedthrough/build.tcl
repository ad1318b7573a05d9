# ===========================================================================
# build.tcl           routed database of the feedthrough case
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set source_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source [file join $source_dir .. liberty.tcl]
read_liberty [case_liberty::library TT INVBUF_RVT]
read_verilog $source_dir/feedthrough.v
link_design -hier feedthrough
read_sdc $source_dir/feedthrough.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Feedthroughs
# ---------------------------------------------------------------------------
# The buffers between the ports go, as timing-driven placement removed
# them on the tile. The flow then kept the module net named after the
# output port, and the renames give that state here, in pass and at the
# top.
set feedthroughs [get_cells {u_pass/u_a u_pass/u_b u_pass/u_w u_pass/u_c u_pass/u_f\[0\]
                             u_pass/u_f\[1\] u_pass/u_e u_d u_d2}]
if {[llength $feedthroughs] != 9} {
  error "[llength $feedthroughs] of the 9 feedthrough buffers found"
}
remove_buffers {*}$feedthroughs

set block [ord::get_db_block]
set pass [$block findModule pass]
foreach {input output} {a y b z c v f[0] g[0] f[1] g[1] e\\\[0\\\] h\\\[0\\\]} {
  set modnet [[$pass findModBTerm $input] getModNet]
  if {$modnet eq "NULL" || [[$pass findModBTerm $output] getModNet] ne $modnet} {
    error "$input and $output of pass do not share a module net"
  }
  $modnet rename $output
}
set net [[$block findBTerm in_d] getNet]
if {[[$block findBTerm out_d] getNet] ne $net || [[$block findBTerm out_d2] getNet] ne $net} {
  error "in_d, out_d and out_d2 do not share a net"
}
$net rename out_d

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.92 10.92} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.4 -skip_initial_place
detailed_placement
check_placement

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
if {[file size $out_dir/route_drc.rpt] > 0} {
  error "routing left DRC violations, see $out_dir/route_drc.rpt"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
# routed.v is OpenROAD's own netlist, which loses the feedthroughs.
write_db $out_dir/routed.odb
write_verilog $out_dir/routed.v
