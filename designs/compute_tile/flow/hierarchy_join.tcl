# ===========================================================================
#  hierarchy_join.tcl       module nets that reach their drivers
# ===========================================================================
# The tree builder and the repair steps of OpenROAD 26Q2 can leave a clock
# leaf net split into several module nets in one module, and move a load
# to a new flat net while it keeps the old net's module net. The timer
# follows the module nets, so such loads lose their clock or their driver.
# Split clock nets are merged, and every other cut load is moved onto its
# own net's module nets.

source [file join [file dirname [info script]] .. .. .. eco hierarchy.tcl]
lassign [eco::hierarchy::repair] tile_clock_nets tile_merged tile_moved tile_left
puts "hierarchy_join: $tile_clock_nets clock nets joined ($tile_merged module nets merged),\
      $tile_moved loads moved, [dict size $tile_left] nets still cut"
set tile_clock_left [eco::hierarchy::cut_clock_loads $tile_left]
if {[llength $tile_clock_left]} {
    error "hierarchy_join: [expr {[llength $tile_clock_left] / 2}] clock loads still cut, first [lrange $tile_clock_left 0 1]"
}
