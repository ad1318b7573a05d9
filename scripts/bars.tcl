# ============================================================================
# bars.tcl              the tool's bars from measured tables
# ============================================================================
# Usage: tclsh scripts/bars.tcl VARIANT START.tsv ECO.tsv REPORT.json NOISE.tsv CONFIG
# Prints one line a bar and exits 1 if a bar is missed that is not listed in
# tests/known_misses.txt as bar/VARIANT/NAME, or if an input is missing.
# CONFIG is the tool's configuration, which gives the scene tolerance.

package require json

lassign $argv variant start_file eco_file report_file noise_file config_file
if {[llength $argv] != 6} {
    puts stderr "usage: bars.tcl VARIANT START.tsv ECO.tsv REPORT.json NOISE.tsv CONFIG"
    exit 2
}

proc fail {message} {
    puts stderr "bars.tcl: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc table {file} {
    if {![file readable $file]} { fail "missing table $file" }
    set channel [open $file r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    set rows [dict create]
    foreach line [lrange $lines 1 end] {
        set row [dict create]
        foreach key $header value [split $line \t] { dict set row $key $value }
        if {[dict get $row status] ne "ok"} { fail "$file: scene [dict get $row mode]/[dict get $row corner] did not measure" }
        dict set rows "[dict get $row mode]/[dict get $row corner]" $row
    }
    if {[dict size $rows] == 0} { fail "$file has no scene" }
    return $rows
}

source [file join [file dirname [info script]] .. eco config.tcl]
if {[catch {eco::config::read $config_file} config]} { fail "configuration: $config" }
set tolerance [dict get $config options scene_tolerance_ps]

set start [table $start_file]
set eco   [table $eco_file]
set noise [table $noise_file]
if {[lsort [dict keys $start]] ne [lsort [dict keys $eco]]} { fail "the tables hold different scenes" }

if {![file readable $report_file]} { fail "missing report $report_file" }
set channel [open $report_file r]
set report [json::json2dict [read $channel]]
close $channel
set listed {}
if {[dict exists $report unfixable]} {
    set listed [dict get $report unfixable]
}

set known [dict create]
set misses_file [file join [file dirname [info script]] .. tests known_misses.txt]
if {[file readable $misses_file]} {
    set channel [open $misses_file r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] key reason
        dict set known $key $reason
    }
    close $channel
}

proc value {rows scene key} { return [dict get $rows $scene $key] }

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

set results {}
proc bar {name met figure} {
    global results
    lappend results [list $name $met $figure]
}

set slew {}
set cap {}
set hold {}
set other {}
foreach scene [lsort [dict keys $eco]] {
    lappend slew "$scene [value $eco $scene slew_count]"
    lappend cap  "$scene [value $eco $scene cap_count]"
    lappend hold "$scene [value $eco $scene hold_count]"
}
bar slew [expr {[tcl::mathop::+ {*}[lmap item $slew {lindex $item 1}]] == 0}] [join $slew ", "]
bar cap  [expr {[tcl::mathop::+ {*}[lmap item $cap {lindex $item 1}]] == 0}] [join $cap ", "]

# Every hold violator left must be a listed endpoint with a proof, ten at most.
set worst_hold 0
foreach item $hold { set worst_hold [expr {max($worst_hold, [lindex $item 1])}] }
bar hold [expr {$worst_hold <= [llength $listed] && [llength $listed] <= 10}] \
    "[join $hold ", "]; listed unfixable [llength $listed]"

# Slow-corner TNS cut by 70% and worst slack no worse, in every mode.
set setup_met 1
set setup_text {}
foreach scene [lsort [dict keys $eco]] {
    if {![string match */SS $scene]} continue
    set tns_before [value $start $scene tns_ps]
    set tns_after  [value $eco $scene tns_ps]
    set wns_before [value $start $scene wns_ps]
    set wns_after  [value $eco $scene wns_ps]
    set cut [expr {$tns_before < 0 ? 100.0 * (1.0 - $tns_after / $tns_before) : ($tns_after < 0 ? -100.0 : 100.0)}]
    if {$cut < 70.0 || $wns_after < $wns_before - 0.5} { set setup_met 0 }
    lappend setup_text [format "%s TNS %.1f -> %.1f ps (%.0f%% cut), WNS %.1f -> %.1f ps" \
                            $scene $tns_before $tns_after $cut $wns_before $wns_after]
}
bar setup $setup_met [join $setup_text "; "]

# Area growth, from the slow func scene (area is the same in every scene).
set scene [lindex [lsort [dict keys $eco]] 0]
set area_before [value $start $scene area_um2]
set area_after  [value $eco $scene area_um2]
set growth [expr {100.0 * ($area_after - $area_before) / $area_before}]
bar area [expr {$growth <= 3.0}] [format "%.3f -> %.3f um2 (%+.2f%%)" $area_before $area_after $growth]

# Fanout and setup outside the slow corners no worse than the no-edit rerun.
set other_met 1
foreach scene [lsort [dict keys $eco]] {
    foreach key {fanout_count} {
        if {[value $eco $scene $key] > [value $noise $scene $key]} {
            set other_met 0
            lappend other "$scene $key [value $noise $scene $key] -> [value $eco $scene $key]"
        }
    }
    if {![string match */SS $scene] && [value $eco $scene setup_count] > [value $noise $scene setup_count]} {
        set other_met 0
        lappend other "$scene setup_count [value $noise $scene setup_count] -> [value $eco $scene setup_count]"
    }
}
bar other $other_met [expr {$other_met ? "no worse than the no-edit rerun" : [join $other "; "]}]

# The tool's own figures against the measurement, scene by scene: slacks
# within the configuration's scene tolerance, counts equal. The start's
# figures (bar agree) are those of its first scene sessions; the result's
# (bar agree_after) those of its last, after every edit, against the fresh
# extraction and measurement of the written database. Report scenes are
# named mode:corner.
proc agreement {side rows} {
    global report tolerance
    set met 1
    set text {}
    foreach scene [lsort [dict keys $rows]] {
        set name [string map {/ :} $scene]
        if {![dict exists $report scenes $name $side]} {
            fail "the report has no $side figures for scene $name"
        }
        set tool [dict get $report scenes $name $side]
        foreach {key column} {wns wns_ps tns tns_ps hold_wns hold_wns_ps hold_tns hold_tns_ps} {
            set difference [expr {abs([dict get $tool $key] - [value $rows $scene $column])}]
            if {$difference > $tolerance} {
                set met 0
                lappend text [format "%s %s %.3f against %.3f" $scene $key [dict get $tool $key] [value $rows $scene $column]]
            }
        }
        foreach {key column} {setup_count setup_count hold_count hold_count slew_count slew_count cap_count cap_count} {
            if {[dict get $tool $key] != [value $rows $scene $column]} {
                set met 0
                lappend text "$scene $key [dict get $tool $key] against [value $rows $scene $column]"
            }
        }
    }
    set label [expr {$side eq "before" ? "start" : "result"}]
    return [list $met [expr {$met ? "the tool's $label figures match the measurement in every scene within $tolerance ps" : [join $text "; "]}]]
}
bar agree {*}[agreement before $start]
bar agree_after {*}[agreement after $eco]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set unexpected 0
set passed 0
set failed 0
foreach result $results {
    lassign $result name met figure
    set key bar/$variant/$name
    if {$met} {
        incr passed
        if {[dict exists $known $key]} {
            puts "PASS bar $name: $figure (listed as a known miss: remove it)"
            incr unexpected
        } else {
            puts "PASS bar $name: $figure"
        }
    } else {
        incr failed
        if {[dict exists $known $key]} {
            puts "MISS bar $name: $figure (known miss: [dict get $known $key])"
        } else {
            puts "MISS bar $name: $figure"
            incr unexpected
        }
    }
}
puts "bars: $passed met, $failed missed"
exit [expr {$unexpected > 0}]
