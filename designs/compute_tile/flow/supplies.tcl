# ===========================================================================
#  supplies.tcl             supplies of the dont-touch clock-control cells
# ===========================================================================
# global_connect skips dont-touch instances (ODB-0383), and dont_use.tcl
# marks the divided-clock buffer and the select inverter before the grid is
# built, so their supply pins were left on no net. They are freed for the
# connection and marked again, ahead of the tree.

set tile_marked [get_cells -hierarchical {*u_div_buf *u_sel_inv}]
set tile_marked_db {}
foreach cell $tile_marked {
    set inst [sta::sta_to_db_inst $cell]
    lappend tile_marked_db $inst
    $inst setDoNotTouch 0
}
global_connect
foreach inst $tile_marked_db {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net after global_connect"
        }
    }
}
puts "supplies: supplies of [llength $tile_marked_db] dont-touch cells connected"
