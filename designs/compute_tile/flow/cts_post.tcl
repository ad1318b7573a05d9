# ===========================================================================
#  cts_post.tcl             SRAM clocks on the register tree, then repair
# ===========================================================================

# ---------------------------------------------------------------------------
#  SRAM clock pins on the nearest register leaf
# ---------------------------------------------------------------------------
# The pins join the flat leaf net here. The hierarchy repair below gives
# them module nets and ports, without which the hierarchical timer leaves
# the SRAMs unclocked.
proc tile_leaf_nets {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match "BUF*" [$master getName]] && ![string match "CLKBUF*" [$master getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0} { lappend leaves $net [$inst getLocation] }
    }
    return $leaves
}

set leaves [tile_leaf_nets]
foreach {pin old_net} $::tile_sram_clock_pins {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach {net location} $leaves {
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts_post: no register leaf for $pin" }
    [$inst findITerm clk] connect $best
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
