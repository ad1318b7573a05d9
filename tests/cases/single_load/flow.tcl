# ===========================================================================
# flow.tcl            place, route and extract single_load
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set source_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)
set_thread_count $::env(CASE_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

source [file join $source_dir .. liberty.tcl]
foreach file [case_liberty::cells TT] {
  read_liberty $file
}

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------
read_verilog $source_dir/single_load.v
link_design -hier single_load

set clock_period $::env(CASE_PERIOD)
read_sdc $source_dir/single_load.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 60 12} -core_area {1.08 1.08 58.92 10.92} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Every cell is placed by script, so that far_one keeps its driver at the
# left edge and its one load about 47 um away at the right. The global
# placer would pull them together.
set block [ord::get_db_block]
foreach {name x y} {
  u_far_drv   3.0 5.4   u_far_g   50.0 5.4   u_far_q   51.0 5.4
  u_pair_drv 15.0 5.4   u_pair_g0 17.0 4.32  u_pair_q0 18.0 4.32
                        u_pair_g1 17.0 6.48  u_pair_q1 18.0 6.48
  u_near_drv 28.0 5.4   u_near_g  30.0 5.4   u_near_q  31.0 5.4
} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R \
  -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
detailed_route \
  -output_drc $out_dir/route_drc.rpt -verbose 0

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef

# ---------------------------------------------------------------------------
# Hierarchy
# ---------------------------------------------------------------------------
# Split clock leaf nets and the tree builder's dummy loads are repaired as
# on the tile's start, so that every load of the case reaches its driver.
source [file join $source_dir .. .. .. eco hierarchy.tcl]
lassign [eco::hierarchy::repair] - - - left
if {[dict size $left]} {
    error "hierarchy repair left [dict size $left] nets cut: [dict keys $left]"
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
write_db $out_dir/routed.odb
write_def $out_dir/routed.def
write_verilog $out_dir/routed.v
