# ============================================================================
# replay_check.tcl      change list replayed on a fresh start, compared
# ============================================================================
# Usage: openroad -exit replay_check.tcl with REPLAY_DB, REPLAY_OUT and,
# for the replay side, REPLAY_CHANGES set. Writes the design's netlist and
# placement to REPLAY_OUT, one sorted line an instance and a net.

read_db $env(REPLAY_DB)
set block [ord::get_db_block]

if {[info exists env(REPLAY_CHANGES)] && $env(REPLAY_CHANGES) ne ""} {
    source [file join [file dirname [info script]] .. eco dingwall_eco.tcl]
    set count [eco_replay $env(REPLAY_CHANGES)]
    puts "replay_check: replayed $env(REPLAY_CHANGES) ($count)"
}

# Instances and nets
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y \
                       [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    if {[llength $pins] == 0} {
        continue
    }
    lappend lines [list net [lsort $pins]]
}
set channel [open $env(REPLAY_OUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "replay_check: [llength $lines] lines written to $env(REPLAY_OUT)"
