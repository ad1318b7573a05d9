# ===========================================================================
#  cts_post.tcl             SRAM clocks on the register tree, then repair
# ===========================================================================

# ---------------------------------------------------------------------------
#  Clock ports and the mode strap
# ---------------------------------------------------------------------------
# insert_buffer stops with EST-0104 once the database has been edited
# directly, as the SRAM clock buffers below are, so this comes first.
source [file join [file dirname [info script]] ports.tcl]

# ---------------------------------------------------------------------------
#  SRAM clock pins on the nearest register leaf
# ---------------------------------------------------------------------------
# The pins join the flat leaf net here. The hierarchy repair below gives
# them module nets and ports, without which the hierarchical timer leaves
# the SRAMs unclocked.
# Leaf nets of the tree, each with the net at the root of its tree, found
# by walking up through the tree's buffers and inverters.
proc tile_root_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|CLKBUF|INV)} [$master getName]]} { return $net }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
    error "cts_post: no root above [$net getName]"
}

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
        if {$registers > 0} { lappend leaves $net [$inst getLocation] [[tile_root_of $net] getName] }
    }
    return $leaves
}

# Each SRAM gets a clock buffer of its own just outside its halo, at its
# clock pin, driven from the nearest leaf. Hung on a leaf directly, the
# pin's long wire broke the clock slew limit on the first starts, and clock
# nets are dont-touch for the tool.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
# MACRO_PLACE_HALO does not reach this stage, so the halo of 3 um is
# repeated here.
set halo [expr {round(3.5 * $dbu)}]
set leaves [tile_leaf_nets]
set index 0
foreach {pin old_net} $::tile_sram_clock_pins {
    set inst [$block findInst [file dirname $pin]]
    set clock_pin [$inst findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set inst_box [$inst getBBox]
    if {[$pin_box xMin] < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
        set x [expr {[$inst_box xMin] - $halo - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$inst_box xMax] + $halo}]
    }

    set best ""
    set best_distance inf
    set root [[tile_root_of [[ord::get_db_block] findNet $old_net]] getName]
    foreach {net location leaf_root} $leaves {
        if {$leaf_root ne $root} continue
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts_post: no register leaf of $root for $pin" }

    incr index
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index 0 [$inst getModule]]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
}
puts "cts_post: hung [expr {[llength $::tile_sram_clock_pins] / 2}] SRAM clock pins on register leaves through buffers of their own"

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
