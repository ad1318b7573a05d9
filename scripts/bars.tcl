# ============================================================================
# bars.tcl              the tool's bars from measured tables
# ============================================================================
# Usage: tclsh scripts/bars.tcl VARIANT START.tsv ECO.tsv REPORT.json NOISE.tsv CONFIG
#                                ECO_SIGNOFF.json NOISE_SIGNOFF.json
# Prints one line a bar and exits 1 if a bar is missed that is not listed in
# tests/known_misses.txt as bar/VARIANT/NAME, or if an input is missing.
# CONFIG is the tool's configuration, which gives the scene tolerance. The
# last two are sign-off's report.json of the result and of the no-edit
# rerun, each from --only routing,placement,antenna.

package require json

lassign $argv variant start_file eco_file report_file noise_file config_file \
    eco_signoff_file noise_signoff_file
if {[llength $argv] != 8} {
    puts stderr "usage: bars.tcl VARIANT START.tsv ECO.tsv REPORT.json NOISE.tsv CONFIG ECO_SIGNOFF.json NOISE_SIGNOFF.json"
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

proc number {text what} {
    if {![string is double -strict $text]} { fail "$what is not a number: '$text'" }
    return $text
}

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

proc signoff_report {file} {
    if {![file readable $file]} { fail "missing sign-off report $file" }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} { fail "sign-off report $file does not parse: $report" }
    if {![dict exists $report checks]} {
        fail "sign-off report $file has no checks"
    }
    return $report
}

proc signoff_check {report name} {
    if {![dict exists $report checks $name]} { return "" }
    set check [dict get $report checks $name]
    foreach key {status items figures notes} {
        if {![dict exists $check $key]} { return "" }
    }
    return $check
}

proc item_text {check name} {
    foreach item [dict get $check items] {
        if {[dict exists $item name] && [dict get $item name] eq $name} {
            return [dict get $item text]
        }
    }
    return ""
}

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
# The worst slack is compared exactly, positive or not, since the rerun
# noise allowance is for other violations only.
set setup_met 1
set setup_text {}
foreach scene [lsort [dict keys $eco]] {
    if {![string match */SS $scene]} continue
    set tns_before [value $start $scene tns_ps]
    set tns_after  [value $eco $scene tns_ps]
    set wns_before [value $start $scene wns_ps]
    set wns_after  [value $eco $scene wns_ps]
    set cut [expr {$tns_before < 0 ? 100.0 * (1.0 - $tns_after / $tns_before) : ($tns_after < 0 ? -100.0 : 100.0)}]
    if {$cut < 70.0 || $wns_after < $wns_before} { set setup_met 0 }
    lappend setup_text [format "%s TNS %.1f -> %.1f ps (%.0f%% cut), WNS %.3f -> %.3f ps" \
                            $scene $tns_before $tns_after $cut $wns_before $wns_after]
}
bar setup $setup_met [join $setup_text "; "]

# Area growth, from the slow func scene (area is the same in every scene).
set scene [lindex [lsort [dict keys $eco]] 0]
set area_before [value $start $scene area_um2]
set area_after  [value $eco $scene area_um2]
set growth [expr {100.0 * ($area_after - $area_before) / $area_before}]
bar area [expr {$growth <= 3.0}] [format "%.3f -> %.3f um2 (%+.2f%%)" $area_before $area_after $growth]

# Other violations against the no-edit rerun. In every scene a worst
# slack or violator count may be worse than the rerun's by no more than the
# rerun's own shift from the start; a worst slack that stays positive is no
# violation. Routing, placement and antenna come from sign-off, run on both
# databases, and anything that sign-off did not judge misses the bar.
set other_met 1
set other_notes {}
foreach scene [lsort [dict keys $eco]] {
    if {![dict exists $noise $scene]} {
        fail "the no-edit rerun has no scene $scene"
    }
    foreach {key kind} {wns_ps slack hold_wns_ps slack setup_count count hold_count count fanout_count count} {
        set before [number [value $start $scene $key] "$scene $key of the start"]
        set rerun  [number [value $noise $scene $key] "$scene $key of the rerun"]
        set after  [number [value $eco $scene $key] "$scene $key of the result"]
        set allowed [expr {abs($rerun - $before)}]
        if {$kind eq "slack"} {
            set worse [expr {$after < 0.0 && $after < $rerun - $allowed}]
        } else {
            set worse [expr {$after > $rerun + $allowed}]
        }
        if {$worse} {
            set other_met 0
            lappend other [format "%s %s %s -> %s (rerun noise %.3f)" $scene $key $rerun $after $allowed]
        }
    }
}

# Sign-off leaves a database outside the checkout out of the report's
# inputs, so the two reports are only told apart by their text.
set eco_signoff   [signoff_report $eco_signoff_file]
set noise_signoff [signoff_report $noise_signoff_file]
if {$eco_signoff eq $noise_signoff} {
    fail "the two sign-off reports are the same"
}

# routing: router markers, opens, shorts and wires outside the die
set routing {}
set signoff_figures [dict create]
foreach side {eco noise} {
    set check [signoff_check [set ${side}_signoff] routing]
    if {$check eq "" || [dict get $check status] ni {pass fail}} {
        lappend routing "$side routing not judged by sign-off"
        continue
    }
    set figures [dict create]
    set markers ""
    if {[dict exists $check figures router_violations value]} {
        set markers [dict get $check figures router_violations value]
    }
    if {![string is integer -strict $markers]} {
        lappend routing "$side routing gave no router_violations figure"
        continue
    }
    dict set figures markers $markers
    foreach item {opens shorts inside} {
        set text [item_text $check $item]
        if {[regexp {^(\d+) } $text -> count]} {
            dict set figures $item $count
        } else {
            lappend routing "$side routing item $item unread: '$text'"
        }
    }
    dict set signoff_figures $side $figures
}
if {[llength $routing]} {
    set other_met 0
    lappend other {*}$routing
} else {
    foreach key {markers opens shorts inside} {
        set rerun [dict get $signoff_figures noise $key]
        set after [dict get $signoff_figures eco $key]
        if {$after > $rerun} {
            set other_met 0
            lappend other "routing $key $rerun -> $after"
        }
    }
    lappend other_notes "routing markers [dict get $signoff_figures noise markers] -> [dict get $signoff_figures eco markers]"
}

# placement: every item of the result's check must pass
foreach side {eco noise} {
    set check [signoff_check [set ${side}_signoff] placement]
    if {$check eq "" || [dict get $check status] ni {pass fail}} {
        set other_met 0
        lappend other "$side placement not judged by sign-off"
        continue
    }
    if {$side eq "eco"} {
        set failing {}
        foreach item [dict get $check items] {
            if {[dict get $item status] ne "pass"} {
                lappend failing "[dict get $item name] ([dict get $item text])"
            }
        }
        if {[llength $failing]} {
            set other_met 0
            lappend other "placement [join $failing {, }]"
        } else {
            lappend other_notes "placement legal"
        }
    }
}

# antenna: not applicable where the kit has no rules, which is no pass
set antenna {}
foreach side {eco noise} {
    set check [signoff_check [set ${side}_signoff] antenna]
    set status [expr {$check eq "" ? "missing" : [dict get $check status]}]
    dict set antenna $side $status
    if {$status eq "n/a"} {
        dict set antenna ${side}_note [join [dict get $check notes] ", "]
    }
}
if {[dict get $antenna eco] eq "n/a" && [dict get $antenna noise] eq "n/a"} {
    lappend other_notes "antenna not applicable ([dict get $antenna eco_note])"
} elseif {[dict get $antenna eco] eq "pass" && [dict get $antenna noise] in {pass fail}} {
    lappend other_notes "antenna clean"
} else {
    set other_met 0
    lappend other "antenna [dict get $antenna noise] -> [dict get $antenna eco]"
}

bar other $other_met [expr {$other_met
    ? "no worse than the no-edit rerun in slack and violators of every scene; [join $other_notes {; }]"
    : [join $other "; "]}]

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

# Decision time of each round, from the tool's report
if {![dict exists $report rounds] || [llength [dict get $report rounds]] == 0} {
    fail "$report_file lists no round"
}
set round_text {}
set slowest 0.0
foreach round [dict get $report rounds] {
    set seconds [number [dict get $round seconds] "round [dict get $round round] decision time"]
    set slowest [expr {max($slowest, $seconds)}]
    lappend round_text [format "round %s %.1f s" [dict get $round round] $seconds]
}
bar runtime [expr {$slowest <= 600.0}] "[join $round_text {, }] (at most 600 s a round)"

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
