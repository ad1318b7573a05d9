# ===========================================================================
#  macros.tcl               SRAM columns with their pins toward the logic
# ===========================================================================
# SRAMs stand in columns, spread evenly across the core. The
# pins of a fakeram are on its left edge, so the column at the core's left
# edge is mirrored to face right and every other column faces left.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
set master [[$block findInst [lindex $srams 0]] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# As many SRAMs a column as the core height takes with a channel of twice
# the halo plus 4 um between them.
set min_gap [expr {2 * $halo_y + 4}]
set fit [expr {int(($core_uy - $core_ly + $min_gap) / ($height + $min_gap))}]
if {$fit < 1} { error "macros.tcl: core too short for one SRAM" }
set columns [expr {([llength $srams] + $fit - 1) / $fit}]
set per_column [expr {([llength $srams] + $columns - 1) / $columns}]

# Column pitch spreads the columns from the left edge to the right edge.
set pitch [expr {$columns > 1 ? ($core_ux - $core_lx - $width) / ($columns - 1) : 0}]
set rows  [expr {min($per_column, [llength $srams])}]
set gap   [expr {$rows > 1 ? ($core_uy - $core_ly - $rows * $height) / ($rows - 1) : 0}]
if {$rows > 1 && $gap < 2 * $halo_y} { error "macros.tcl: core too short for $rows SRAMs a column" }

# Coordinates snap to the 0.054 um placement grid in x and the 0.27 um row
# pitch in y, so that rows abut the halo cleanly.
proc snap {value step} { return [expr {round($value / $step) * $step}] }

set index 0
foreach name $srams {
    set column [expr {$index / $per_column}]
    set row    [expr {$index % $per_column}]
    set x [snap [expr {$core_lx + $column * $pitch}] 0.054]
    set y [snap [expr {$core_ly + $row * ($height + $gap)}] 0.27]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr index
}
puts "macros.tcl: placed [llength $srams] SRAMs in $columns columns"
