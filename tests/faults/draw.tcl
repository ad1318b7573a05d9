#!/usr/bin/env tclsh
# ===========================================================================
# draw.tcl            draw new rows into the fault table
# ===========================================================================
#
# Usage: tclsh tests/faults/draw.tcl [-seed N] [-tool N] [-settings N] [-checks N]
#                                    [-root DIR] [-since REV] [-files PATTERNS]
#        tclsh tests/faults/draw.tcl -equivalent ID -note TEXT [-seed N]
#
# Rows are only ever appended. -equivalent marks a row whose fault was shown
# not to change behaviour and draws a replacement from the same pool. -root
# draws from another tree of the project, such as an export of a commit.
# -since draws only from lines added or changed after commit REV, and
# -files only from the pool files that match one of the comma-separated
# glob patterns, such as eco/route.tcl,scripts/bars.tcl.

source [file join [file dirname [file normalize [info script]]] faults.tcl]

# ---------------------------------------------------------------------------
# Random numbers
# ---------------------------------------------------------------------------
# A Park-Miller generator seeded from the seed and the row number, so that
# a draw depends only on the seed, the table and the sources.
proc random_start {seed number} {
    set ::random [expr {($seed * 1000003 + $number * 7919) % 2147483647}]
    if {$::random == 0} { set ::random 1 }
}

proc random_pick {count} {
    set ::random [expr {($::random * 16807) % 2147483647}]
    return [expr {$::random % $count}]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Tool code is caught by the unit tests, and the tests that name the line's
# namespace or file are listed first. Constraints are read by the early
# sign-off check, flow settings by a rerun of the flow, and the tool
# configuration by the tool run.
proc check_for {file block} {
    switch -glob -- $file {
        */tile.sdc       { return early }
        */config.mk      { return flow }
        */dont_use.txt   { return flow,eco }
        designs/*/eco_*  { return eco }
    }
    set patterns [list [file tail $file]]
    if {[regexp {^proc (.*)::[^:]+$} $block -> space]} {
        lappend patterns "${space}::"
    }
    set tests {}
    foreach test [lsort [glob -nocomplain -directory [file join $faults::repo tests unit] *.tcl]] {
        set text [join [faults::read_lines $test] \n]
        foreach pattern $patterns {
            if {[string first $pattern $text] >= 0} {
                lappend tests [file rootname [file tail $test]]
                break
            }
        }
    }
    if {$tests eq ""} {
        return unit
    }
    return "unit:[join $tests ,]"
}

# ---------------------------------------------------------------------------
# Draw
# ---------------------------------------------------------------------------

# 1 when FILE is one that -files allows.
proc selected {file} {
    if {$::patterns eq ""} { return 1 }
    foreach pattern $::patterns {
        if {[string match $pattern $file]} { return 1 }
    }
    return 0
}

# Line numbers that git shows as added or changed since REV, as a dict.
proc changed_lines {file} {
    set lines [dict create]
    if {$::since eq ""} { return $lines }
    set diff [exec git -C $faults::repo diff -U0 $::since -- $file]
    foreach {- first count} [regexp -all -inline -line {^@@ [^+]*\+([0-9]+)(?:,([0-9]+))? @@} $diff] {
        if {$count eq ""} { set count 1 }
        for {set i 0} {$i < $count} {incr i} {
            dict set lines [expr {$first + $i}] 1
        }
    }
    return $lines
}

proc next_id {rows} {
    set last 0
    foreach row $rows {
        regexp {^F0*([0-9]+)$} [dict get $row id] -> number
        set last [expr {max($last, $number)}]
    }
    return [expr {$last + 1}]
}

# Lines of the pool that some operator changes, less those in the table
# and those whose anchor is not unique.
proc candidates {pool rows} {
    set taken [dict create]
    foreach row $rows {
        dict set taken [list [dict get $row file] [dict get $row original]] 1
    }
    set result {}
    foreach file [faults::pool_files $faults::repo $pool] {
        if {![selected $file]} continue
        set records [faults::scan $faults::repo $file]
        set changed [changed_lines $file]
        set anchors [dict create]
        foreach record $records {
            set key [list [faults::normalize [dict get $record raw]] [dict get $record block] \
                [dict get $record prev] [dict get $record next]]
            dict incr anchors $key
        }
        foreach record $records {
            set text [faults::normalize [dict get $record raw]]
            if {[dict exists $taken [list $file $text]]} continue
            if {$::since ne "" && ![dict exists $changed [dict get $record number]]} continue
            set key [list $text [dict get $record block] [dict get $record prev] [dict get $record next]]
            if {[dict get $anchors $key] > 1} continue
            set variants [faults::variants $record]
            if {$variants eq ""} continue
            lappend result [list $file $record $variants]
        }
    }
    return $result
}

proc draw_row {pool rows seed} {
    set number [next_id $rows]
    random_start $seed $number
    set lines [candidates $pool $rows]
    if {$lines eq ""} {
        error "no line of the $pool pool is left to draw"
    }
    lassign [lindex $lines [random_pick [llength $lines]]] file record variants

    set operators [lsort -unique [lmap variant $variants {lindex $variant 0}]]
    set operator [lindex $operators [random_pick [llength $operators]]]
    set choices [lsearch -all -inline -index 0 -exact $variants $operator]
    lassign [lindex $choices [random_pick [llength $choices]]] operator parameter mutated

    return [dict create \
        id         [format F%03d $number] \
        file       $file \
        block      [dict get $record block] \
        neighbours "[dict get $record prev] [dict get $record next]" \
        operator   [string trim "$operator $parameter"] \
        original   [faults::normalize [dict get $record raw]] \
        mutated    [faults::shown $mutated] \
        check      [check_for $file [dict get $record block]] \
        status     active \
        note       -]
}

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

set seed 1
set since ""
set patterns {}
set counts [dict create tool 0 settings 0 checks 0]
set equivalent ""
set note ""
set arguments $argv
while {[llength $arguments]} {
    set arguments [lassign $arguments flag value]
    switch -- $flag {
        -seed       { set seed $value }
        -tool       { dict set counts tool $value }
        -settings   { dict set counts settings $value }
        -checks     { dict set counts checks $value }
        -equivalent { set equivalent $value }
        -note       { set note $value }
        -root       { set faults::repo [file normalize $value] }
        -since      { set since $value }
        -files      { set patterns [split $value ,] }
        default {
            puts stderr "usage: draw.tcl \[-seed N\] \[-tool N\] \[-settings N\] \[-checks N\] \[-root DIR\] \[-since REV\] \[-files PATTERNS\] | -equivalent ID -note TEXT"
            exit 2
        }
    }
}
if {![string is integer -strict $seed] || $seed < 1} {
    puts stderr "draw.tcl: -seed takes a positive integer"
    exit 2
}

if {[catch {
    if {$since ne "" && [catch {exec git -C $faults::repo rev-parse --verify --quiet "$since^{commit}"}]} {
        error "-since $since names no commit in $faults::repo"
    }
    foreach pattern $patterns {
        set matched 0
        foreach pool [dict keys $counts] {
            foreach file [faults::pool_files $faults::repo $pool] {
                if {[string match $pattern $file]} { set matched 1 }
            }
        }
        if {!$matched} {
            error "-files $pattern matches no file of any pool in $faults::repo"
        }
    }
    set rows [faults::read_table]
    set added {}

    if {$equivalent ne ""} {
        if {$note eq ""} {
            error "-equivalent needs -note with the reason the fault changes nothing"
        }
        set updated {}
        set pool ""
        foreach row $rows {
            if {[dict get $row id] eq $equivalent} {
                dict set row status equivalent
                dict set row note [faults::normalize $note]
                set pool [faults::pool_of [dict get $row file]]
            }
            lappend updated $row
        }
        if {$pool eq ""} {
            error "no fault $equivalent in the table"
        }
        set rows $updated
        dict set counts $pool 1
    }

    foreach pool {tool settings checks} {
        for {set k 0} {$k < [dict get $counts $pool]} {incr k} {
            set row [draw_row $pool $rows $seed]
            lappend rows $row
            lappend added $row
        }
    }
    faults::write_table $rows
} message]} {
    puts stderr "draw.tcl: $message"
    exit 1
}

foreach row $added {
    puts "[dict get $row id]  [dict get $row file]  [dict get $row operator]"
    puts "      [dict get $row original]"
    puts "   -> [dict get $row mutated]"
}
