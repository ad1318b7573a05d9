# ===========================================================================
# flow.tcl            place, route and extract holdcost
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
read_verilog $source_dir/holdcost.v
link_design -hier holdcost

set clock_period $::env(CASE_PERIOD)
read_sdc $source_dir/holdcost.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 16 16} -core_area {1.08 1.08 14.92 14.92} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -density 0.55 -skip_initial_place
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
