# ===========================================================================
#  hierarchy_join.tcl       module nets joined after tree and repair
# ===========================================================================
# The tree builder and the repair steps of OpenROAD 26Q2 can leave a clock
# leaf net split into several module nets in one module, so that registers
# behind the second one lose their clock in the hierarchical timer while
# the flat net still joins them. The split module nets are merged here.

source [file join [file dirname [info script]] .. .. .. eco hierarchy.tcl]
lassign [eco::hierarchy::join_all] tile_cut_nets tile_merged tile_left
puts "hierarchy_join: $tile_cut_nets nets cut in the hierarchy, $tile_merged module nets merged,\
      [dict size $tile_left] nets still cut"
set tile_clock_left [eco::hierarchy::cut_clock_loads $tile_left]
if {[llength $tile_clock_left]} {
    error "hierarchy_join: [expr {[llength $tile_clock_left] / 2}] clock loads still cut, first [lrange $tile_clock_left 0 1]"
}
