# ===========================================================================
#  clock_tree.tcl           clock tree of a database as sorted text
# ===========================================================================
# Usage: openroad -exit scripts/clock_tree.tcl with TREE_DB, TREE_PORTS (the
# clock ports) and TREE_OUT in the environment. The tree is traced forward
# from each port through every cell reached at a pin other than a register's
# or macro's clock pin; clock gates are traced through. Each tree cell is
# written with its master, place and orientation, and each tree net with
# its sorted pins.

read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A register's or macro's clock pin ends the trace; a clock gate's does not.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
        return 1
    }
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"
                && [string match Q* [$mterm getName]]} {
            return 1
        }
    }
    return 0
}

# trace
set lines {}
set seen_nets [dict create]
set seen_insts [dict create]
set queue {}
foreach port $::env(TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_tree.tcl: clock port $port not found"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1

    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
        if {[$iterm getIoType] ne "INPUT" || [is_sink $iterm]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen_insts [$inst getName]]} continue
        dict set seen_insts [$inst getName] 1
        lassign [$inst getLocation] x y
        lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                lappend queue [$other getNet]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lappend lines "net [$net getName] [lsort $pins]"
}
if {[dict size $seen_insts] == 0} {
    error "clock_tree.tcl: no clock tree cell found from $::env(TREE_PORTS)"
}

set channel [open $::env(TREE_OUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "clock_tree.tcl: [dict size $seen_insts] cells, [dict size $seen_nets] nets"
