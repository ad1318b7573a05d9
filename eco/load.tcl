# ============================================================================
# load.tcl              Netlist against database
# ============================================================================

namespace eval ::eco::load {}

# ----------------------------------------------------------------------------
# Canonical netlist
# ----------------------------------------------------------------------------

# Statements of each module that describe connectivity (instances and
# assigns), whitespace folded, sorted. Declarations and port order are left
# out, so two writers that differ only in layout give the same listing.
proc ::eco::load::canonical {file} {
    if {[catch {open $file r} channel]} {
        error "ECO-0102: cannot read netlist $file: $channel"
    }
    set text [read $channel]
    close $channel

    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\s+} $text " " text
    regsub -all {endmodule} $text "endmodule;" text

    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set word [lindex [split $statement " "] 0]
        switch -- $word {
            module {
                set module [lindex [split $statement " ("] 1]
                dict set modules $module {}
            }
            endmodule { set module "" }
            input - output - inout - wire - reg - supply0 - supply1 - tri - parameter - localparam {}
            default {
                if {$module eq ""} {
                    error "ECO-0102: netlist $file: statement outside a module: [string range $statement 0 80]"
                }
                regsub -all { ?([(),.=]) ?} $statement {\1} statement
                dict lappend modules $module $statement
            }
        }
    }
    dict for {name statements} $modules {
        dict set modules $name [lsort $statements]
    }
    return $modules
}

# ----------------------------------------------------------------------------
# Agreement check
# ----------------------------------------------------------------------------

# The loaded database is written as Verilog and both netlists are compared
# module by module. Physical-only cells (taps, fill) have no connections and
# are left out of both sides.
proc ::eco::load::check_netlist {netlist scratch} {
    set written [file join $scratch db_netlist.v]
    write_verilog $written
    set given [canonical $netlist]
    set ours [canonical $written]
    file delete $written

    set differences {}
    foreach module [lsort -unique [concat [dict keys $given] [dict keys $ours]]] {
        set a [expr {[dict exists $given $module] ? [physical_free [dict get $given $module]] : {}}]
        set b [expr {[dict exists $ours $module] ? [physical_free [dict get $ours $module]] : {}}]
        if {$a eq $b} continue
        set only_given [struct_minus $a $b]
        set only_db [struct_minus $b $a]
        foreach statement [lrange $only_given 0 4] {
            lappend differences "$module: netlist only: [string range $statement 0 160]"
        }
        foreach statement [lrange $only_db 0 4] {
            lappend differences "$module: database only: [string range $statement 0 160]"
        }
        if {![dict exists $given $module]} { lappend differences "$module: module missing from the netlist" }
        if {![dict exists $ours $module]} { lappend differences "$module: module missing from the database" }
    }
    if {[llength $differences] > 0} {
        error "ECO-0102: netlist $netlist and the database disagree:\n  [join [lrange $differences 0 19] "\n  "]"
    }
    return [dict size $given]
}

proc ::eco::load::physical_free {statements} {
    set kept {}
    foreach statement $statements {
        if {[regexp {^\S+ \S+\(\)$} $statement]} continue
        lappend kept $statement
    }
    return $kept
}

proc ::eco::load::struct_minus {a b} {
    set present [dict create]
    foreach item $b { dict incr present $item }
    set result {}
    foreach item $a {
        if {[dict exists $present $item] && [dict get $present $item] > 0} {
            dict incr present $item -1
        } else {
            lappend result $item
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Hierarchy check
# ----------------------------------------------------------------------------

# Every load must reach its flat net's driver through the module nets,
# because the scenes time the hierarchy and would drop a cut load's paths.
proc ::eco::load::check_hierarchy {} {
    set cut [eco::hierarchy::cut_nets]
    if {[dict size $cut] == 0} {
        return
    }
    set lines {}
    set loads 0
    dict for {name pins} $cut {
        incr loads [llength $pins]
        if {[llength $lines] < 20} {
            lappend lines "$name: [lindex $pins 0][expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more" : ""}]"
        }
    }
    error "ECO-0206: $loads loads of [dict size $cut] nets are cut off from their driver in the\
           module hierarchy, although the flat nets join them:\n  [join $lines "\n  "]"
}
