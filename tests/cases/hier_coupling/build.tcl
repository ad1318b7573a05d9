# ===========================================================================
# build.tcl           placed database of the coupling reference case
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set source_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
source [file join $source_dir .. liberty.tcl]
read_liberty [case_liberty::library TT INVBUF_RVT]
read_verilog $source_dir/hier_coupling.v
link_design -hier hier_coupling

initialize_floorplan -die_area {0 0 10 10} -core_area {1.08 1.08 8.92 8.92} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Two cells only, so they are placed by hand.
set block [ord::get_db_block]
foreach {name x y} {u1 2.16 2.16 m/u2 6.48 2.16} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
check_placement

write_db $out_dir/routed.odb
write_verilog $out_dir/routed.v
