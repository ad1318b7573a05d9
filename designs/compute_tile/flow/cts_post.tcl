# ===========================================================================
#  cts_post.tcl             SRAM clocks on the register tree, then repair
# ===========================================================================

# ---------------------------------------------------------------------------
#  SRAM clock pins on the nearest register leaf
# ---------------------------------------------------------------------------
# A leaf qualifies for an SRAM only if it already clocks a register in the
# SRAM's module, whose module net the clock pin then joins too. A flat
# connection alone leaves the SRAM without a clock in the hierarchical
# timer.
proc tile_leaf_nets {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match "BUF*" [$master getName]] && ![string match "CLKBUF*" [$master getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set modnets [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [[$iterm getMTerm] getName] eq "CLK"
                    && [$iterm getModNet] ne "NULL"} {
                dict set modnets [[$iterm getInst] getModule] [$iterm getModNet]
            }
        }
        if {[dict size $modnets] > 0} { lappend leaves $net [$inst getLocation] $modnets }
    }
    return $leaves
}

set leaves [tile_leaf_nets]
foreach {pin old_net} $::tile_sram_clock_pins {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set module [$inst getModule]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach {net location modnets} $leaves {
        if {![dict exists $modnets $module]} continue
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best [list $net [dict get $modnets $module]]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts_post: no register leaf in the module of $pin" }
    [$inst findITerm clk] connect [lindex $best 0]
    [$inst findITerm clk] connect [lindex $best 1]
}
puts "cts_post: hung [expr {[llength $::tile_sram_clock_pins] / 2}] SRAM clock pins on register leaves"

# ---------------------------------------------------------------------------
#  Hierarchy
# ---------------------------------------------------------------------------
# The timer's network is rebuilt after the joins, which drops its clocks
# until the SDC below is read again.
source [file join [file dirname [info script]] hierarchy_join.tcl]
sta::network_changed

# ---------------------------------------------------------------------------
#  Port budgets from the built tree, then timing repair
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
