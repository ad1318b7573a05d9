# ===========================================================================
#  macro_nets.tcl           nets on SRAM pins repaired with a margin
# ===========================================================================
# Nets on an SRAM pin are dont-touch for the tool, so the start may carry
# no slew or capacitance violation on them. The stock repair after global
# routing meets the limits on its estimates, and extraction then adds a
# little: on the word adder's first full start one SRAM address net was
# 4.09 ps (5% of the 80 ps limit) over at the slow corner after it had
# passed on estimates. Before detailed routing, this step runs the stock
# repair_design once more on the nets on SRAM signal pins alone, every
# other net held dont-touch for the step, with a slew and capacitance
# margin of 20%, four times that miss. Clock nets are left to the tree.
# The new cells are legalised and routed globally in the same step.

set tile_block [ord::get_db_block]
set tile_margin 20

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set tile_macro_nets [dict create]
foreach inst [$tile_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set tile_macro_nets [$net getName] 1
    }
}
if {[dict size $tile_macro_nets] == 0} {
    error "macro_nets.tcl: no net on an SRAM signal pin"
}

# Every other net is held for the step, and its own mark restored after.
set tile_held {}
foreach net [$tile_block getNets] {
    if {[dict exists $tile_macro_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend tile_held $net
}

set tile_before [llength [$tile_block getInsts]]
global_route -start_incremental
set tile_status [catch {
    repair_design -slew_margin $tile_margin -cap_margin $tile_margin -verbose
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
        set_placement_padding -global \
            -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    detailed_placement
} tile_message tile_options]
foreach net $tile_held {
    $net setDoNotTouch 0
}
if {$tile_status} {
    return -options $tile_options $tile_message
}
global_route -end_incremental
check_placement -verbose

puts "macro_nets.tcl: [dict size $tile_macro_nets] nets on SRAM signal pins repaired\
      at a margin of ${tile_margin}%, [expr {[llength [$tile_block getInsts]] - $tile_before}] cells added"
