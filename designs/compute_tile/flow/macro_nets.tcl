# ===========================================================================
#  macro_nets.tcl           nets on SRAM pins and ports repaired with a margin
# ===========================================================================
# Nets on an SRAM pin and nets on a signal port are dont-touch for the tool,
# so the start may carry no slew or capacitance violation on them. The
# stock repair after global routing meets the limits on its estimates, and
# extraction then adds a little: on the word adder's first full start one
# SRAM address net was 4.09 ps (5% of the 80 ps limit) over at the slow
# corner after it had passed on estimates, and on the reduced start of
# commit 10d0d48 the cfg_ready port net was 3.9 ps over. Before detailed
# routing, tile_repair_nets runs the stock repair_design once more on one
# set of nets alone, every other net held dont-touch for the step, with a
# slew and capacitance margin of 20%, four times the first miss. Clock
# nets are left to the tree. The new cells are legalised and routed
# globally in the same step. Both tiles' pre-route steps call it, first
# for the SRAM pin nets, then for the port nets.

# Names of the signal nets on SRAM pins.
proc tile_sram_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set nets [$net getName] 1
        }
    }
    return [dict keys $nets]
}

# Names of the signal nets on ports.
proc tile_port_nets {} {
    set nets [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] 1
    }
    return [dict keys $nets]
}

# Repairs the named nets alone; what names the set in the log line.
proc tile_repair_nets {what names} {
    set block [ord::get_db_block]
    set margin 20
    if {[llength $names] == 0} {
        error "macro_nets.tcl: no net on $what"
    }
    set chosen [dict create]
    foreach name $names { dict set chosen $name 1 }

    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing

    # Every other net is held for the step, and its own mark restored after.
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $chosen [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }

    set before [llength [$block getInsts]]
    global_route -start_incremental
    set status [catch {
        repair_design -slew_margin $margin -cap_margin $margin -verbose
        if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
            set_placement_padding -global \
                -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
        }
        detailed_placement
    } message options]
    foreach net $held {
        $net setDoNotTouch 0
    }
    if {$status} {
        return -options $options $message
    }
    global_route -end_incremental
    check_placement -verbose

    puts "macro_nets.tcl: [llength $names] nets on $what repaired at a margin of\
          ${margin}%, [expr {[llength [$block getInsts]] - $before}] cells added"
}
