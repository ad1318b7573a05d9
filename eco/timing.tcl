# ============================================================================
# timing.tcl            scene timing queries in ps, fF and um2
# ============================================================================

namespace eval ::eco::timing {
    # the timer works in seconds and farads
    variable ps 1.0e12
    variable ff 1.0e15
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Figures printed by the timer's reports are in the user units of the
# loaded Liberty (ps on one kit, ns on another), so they go back to SI
# first.
proc ::eco::timing::report_time {value} {
    variable ps
    return [expr {[sta::time_ui_sta $value] * $ps}]
}

proc ::eco::timing::report_cap {value} {
    variable ff
    return [expr {[sta::capacitance_ui_sta $value] * $ff}]
}

proc ::eco::timing::time_ps {seconds} {
    variable ps
    if {abs($seconds) >= 1.0e20} {
        return [expr {$seconds > 0 ? "inf" : "-inf"}]
    }
    return [format %.4f [expr {$seconds * $ps}]]
}

proc ::eco::timing::round {value} {
    if {$value in {inf -inf}} {
        return $value
    }
    return [format %.4f $value]
}

# Output of a report as text. The timer's own helper runs its script in its
# own frame and drops errors, so this one is used instead.
proc ::eco::timing::capture {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$code == 1} {
        return -options $options $result
    }
    return $text
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and count of violating endpoints from
# the path ends. The timer's own total can read stale after edits that
# delete instances, while the path ends are searched afresh.
proc ::eco::timing::endpoint_figures {min_max} {
    # The timer's own worst slack reads stale after instances are deleted,
    # so the worst comes from the path ends: the violating ones, or else
    # the single worst end of any slack.
    set worst 1.0e30

    # path end objects live only until the next search, so they are read
    # before any other query
    set total 0.0
    set count 0
    foreach end [path_ends $min_max 100000000] {
        set slack [$end slack]
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
            incr count
        }
    }
    if {$count == 0} {
        foreach end [path_ends $min_max 1 1.0e30] {
            set worst [expr {min($worst, [$end slack])}]
        }
        if {$worst >= 1.0e30} {
            set worst 0.0
        }
    }
    return [list [time_ps $worst] [time_ps $total] $count]
}

proc ::eco::timing::summary {} {
    sta::find_timing
    lassign [endpoint_figures max] wns tns setup_count
    lassign [endpoint_figures min] hold_wns hold_tns hold_count
    return [dict create \
        wns          $wns \
        tns          $tns \
        hold_wns     $hold_wns \
        hold_tns     $hold_tns \
        hold_count   $hold_count \
        setup_count  $setup_count \
        slew_count   [sta::max_slew_violation_count] \
        cap_count    [sta::max_capacitance_violation_count] \
        fanout_count [fanout_count]]
}

# Setup figures alone, for the batch rule: the slew, capacitance and
# fanout counts of the full summary check every pin of the design.
proc ::eco::timing::setup_slack {} {
    sta::find_timing
    lassign [endpoint_figures max] wns tns setup_count
    return [dict create wns $wns tns $tns setup_count $setup_count]
}

proc ::eco::timing::fanout_count {} {
    fanout_ready
    return [sta::max_fanout_violation_count]
}

# The fanout checks crash unless the fanout limit has been looked up once
# in the session. The lookup searches the whole design (0.2 to 0.6 s at
# 48,000 cells), so it is made once and not before every check.
proc ::eco::timing::fanout_ready {} {
    variable fanout_ready
    if {![info exists fanout_ready]} {
        sta::max_fanout_check_limit
        set fanout_ready 1
    }
}

# ----------------------------------------------------------------------------
# Electrical checks
# ----------------------------------------------------------------------------

# Runs one of the timer's check reports and reads its table back. Returns
# a list of {pin limit value slack} in the report's user units. A long pin
# name is printed on a line of its own, with its figures on the next.
proc ::eco::timing::check_table {kind net violators {count 1000000000}} {
    fanout_ready
    set scenes [sta::scenes]
    switch -- $kind {
        slew   {set command sta::report_slew_checks}
        cap    {set command sta::report_capacitance_checks}
        fanout {set command sta::report_fanout_checks}
        default {error "ECO-0502: unknown check $kind"}
    }
    set text [capture {$command $net $count $violators 0 $scenes max}]

    # The capacitance report puts a blank line after every row, so a blank
    # line does not end a table. A header is the line above a rule.
    set rows {}
    set pending ""
    set in_table 0
    set lines [split $text \n]
    foreach line $lines next [lrange $lines 1 end] {
        set line [string trim $line]
        if {[string match ---* $line]} {
            set in_table 1
            continue
        }
        if {!$in_table || $line eq "" || [string match ---* [string trim $next]]} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields end] in {(VIOLATED) (MET)}} {
            set fields [lrange $fields 0 end-1]
        }
        if {[llength $fields] == 1 && $pending eq ""} {
            set pending [lindex $fields 0]
            continue
        }
        if {$pending ne ""} {
            set fields [linsert $fields 0 $pending]
            set pending ""
        }
        # A violating fanout row carries no slack column.
        if {$kind eq "fanout" && [llength $fields] == 3
                && [string is double -strict [lindex $fields 1]]
                && [string is double -strict [lindex $fields 2]]} {
            lappend fields [expr {[lindex $fields 1] - [lindex $fields 2]}]
        }
        if {[llength $fields] != 4} {
            error "ECO-0502: unparsed line of the $kind check report: $line"
        }
        lassign $fields pin limit value slack
        foreach number [list $limit $value $slack] {
            if {![string is double -strict $number]} {
                error "ECO-0502: unparsed line of the $kind check report: $line"
            }
        }
        lappend rows [list $pin $limit $value $slack]
    }
    if {$pending ne ""} {
        error "ECO-0502: the $kind check report ends after pin $pending"
    }
    return $rows
}

proc ::eco::timing::convert {kind figure} {
    switch -- $kind {
        slew    {return [report_time $figure]}
        cap     {return [report_cap $figure]}
        default {return [expr {double($figure)}]}
    }
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Path ends with slack up to SLACK_MAX (by default the violating ones),
# worst first, one for each endpoint.
proc ::eco::timing::path_ends {min_max count {slack_max 0.0}} {
    set setup [expr {$min_max eq "max"}]
    set hold [expr {$min_max eq "min"}]
    return [sta::find_path_ends "NULL" {} "NULL" 0 [sta::scenes] $min_max \
        $count 1 1 0 -1.0e30 $slack_max 1 {} $setup $hold $setup $hold 0 0]
}

# Worst violators of one kind, worst first: list of dicts object, value,
# limit and slack. For setup and hold the value is the data arrival and
# the limit the required time. With a THRESHOLD above zero (ps for slew,
# setup and hold, fF for capacitance) every object whose slack lies below
# it is listed, so that repair can hold a margin.
proc ::eco::timing::violations {kind {limit 1000000} {threshold 0.0}} {
    variable ps
    # nan compares false both ways, so the test is written to refuse it
    if {![string is double -strict $threshold] || !($threshold >= 0.0 && $threshold < 1.0e30)} {
        error "ECO-0502: violation threshold must be a finite number of zero or more, not '$threshold'"
    }
    set result {}
    switch -- $kind {
        slew - cap - fanout {
            if {$threshold > 0.0} {
                set rows [near_violators $kind $threshold]
            } else {
                set rows [check_table $kind NULL 1]
            }
            set rows [lsort -real -index 3 $rows]
            foreach row [lrange $rows 0 [expr {$limit - 1}]] {
                lassign $row pin bound value slack
                lappend result [dict create object [pin_name [find_pin $pin]] \
                    value [round [convert $kind $value]] \
                    limit [round [convert $kind $bound]] \
                    slack [round [convert $kind $slack]]]
            }
        }
        setup - hold {
            set min_max [expr {$kind eq "setup" ? "max" : "min"}]
            set slack_max [expr {$threshold / $ps}]
            foreach end [path_ends $min_max $limit $slack_max] {
                set slack [$end slack]
                if {$slack >= $slack_max} {
                    continue
                }
                lappend result [dict create object [pin_name [$end pin]] \
                    value [time_ps [$end data_arrival_time]] \
                    limit [time_ps [$end data_required_time]] \
                    slack [time_ps $slack]]
            }
        }
        default {
            error "ECO-0502: unknown violation kind $kind"
        }
    }
    return $result
}

# Rows of the check report whose slack lies below THRESHOLD (in ps or fF).
# The report gives the worst pins first, so it is asked for twice as many
# each time until its last row is clear of the threshold.
proc ::eco::timing::near_violators {kind threshold} {
    set count 2000
    while 1 {
        set rows [check_table $kind NULL 0 $count]
        set near {}
        foreach row $rows {
            if {[convert $kind [lindex $row 3]] < $threshold} {
                lappend near $row
            }
        }
        if {[llength $rows] < $count || [llength $near] < [llength $rows]} {
            return $near
        }
        set count [expr {$count * 2}]
    }
}

# ----------------------------------------------------------------------------
# Pins and nets
# ----------------------------------------------------------------------------

# Pins and nets are named as the database names them, where a bracket that
# is part of an instance or net name carries an escape. The timer's reports
# print names without escapes, so a name is tried as given and then with
# its instance part escaped.
proc ::eco::timing::find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set split [string last / $name]
        if {$split > 0} {
            set instance [string range $name 0 [expr {$split - 1}]]
            set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $instance]
            set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
            set pin [sta::find_pin "$escaped[string range $name $split end]"]
        }
    }
    if {$pin eq "NULL"} {
        error "ECO-0502: pin $name not found"
    }
    return $pin
}

proc ::eco::timing::pin_name {pin} {
    if {[llength [info commands ::sta::sta_to_db_pin]]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [sta::get_full_name $pin]
}

# Flat database net of a pin. The timer's net of a pin is a module net in
# a hierarchical database, and converting that to a database net is not
# safe, so the database pin is asked instead.
proc ::eco::timing::pin_net_name {pin} {
    if {[llength [info commands ::sta::sta_to_db_pin]]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {[$pin is_top_level_port]} {
            set bterm [[ord::get_db_block] findBTerm [sta::get_full_name $pin]]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
                return [expr {$net eq "NULL" ? "" : [$net getName]}]
            }
        }
    }
    set net [$pin net]
    return [expr {$net eq "NULL" ? "" : [sta::get_full_name $net]}]
}

proc ::eco::timing::pin_slack {pin min_max} {
    set value [sta::pin_property $pin slack_$min_max]
    if {![string is double -strict $value] || abs($value) >= 1.0e20} {
        return inf
    }
    return [round [report_time $value]]
}

# list of pin, setup slack, hold slack
proc ::eco::timing::slacks {pins} {
    sta::find_timing
    set result {}
    foreach name $pins {
        set pin [find_pin $name]
        lappend result [list $name [pin_slack $pin max] [pin_slack $pin min]]
    }
    return $result
}

proc ::eco::timing::find_net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        error "ECO-0502: net $name not found"
    }
    return $net
}

# list of net, worst slew slack (ps), cap slack (fF), fanout slack
proc ::eco::timing::electrical {nets} {
    sta::find_timing
    set result {}
    foreach name $nets {
        set net [find_net $name]
        set row [list $name]
        foreach kind {slew cap fanout} {
            set worst inf
            foreach entry [check_table $kind $net 0] {
                set slack [convert $kind [lindex $entry 3]]
                if {$worst eq "inf" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend row [round $worst]
        }
        lappend result $row
    }
    return $result
}

# ----------------------------------------------------------------------------
# Path stages
# ----------------------------------------------------------------------------

# Stages of the worst path to an endpoint: list of pin, cell, master, delay
# (ps), slew (ps) and net. The delays are arrival differences, so the
# derates of the SDC are included.
proc ::eco::timing::path {endpoint check} {
    switch -- $check {
        setup   {set min_max max}
        hold    {set min_max min}
        default {error "ECO-0502: path check must be setup or hold, not $check"}
    }
    set pin [find_pin $endpoint]
    if {[$pin is_top_level_port]} {
        set target [get_ports -quiet $endpoint]
    } else {
        set target [get_pins -quiet $endpoint]
    }
    set text [capture {
        report_checks -to $target -path_delay $min_max -format json \
            -fields {slew cap net input_pins} -group_path_count 1
    }]
    set points [report_points $text]
    if {[llength [dict get $points source_path]] == 0} {
        return {}
    }

    set previous [dict get $points launch]
    set stages {}
    foreach point [dict get $points source_path] {
        set arrival [dict get $point arrival]
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        set slew [expr {[dict exists $point slew] ? [dict get $point slew] : 0.0}]
        set stage_pin [find_pin [dict get $point pin]]
        set name [pin_name $stage_pin]
        set instance ""
        if {![$stage_pin is_top_level_port]} {
            set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        }
        lappend stages [list $name $instance [dict get $point cell] [time_ps $delay] \
            [time_ps $slew] [pin_net_name $stage_pin]]
    }
    return $stages
}

# Points of the first check of a JSON path report: dict of the clock
# arrival at the launch (empty without a clock path) and the data path, a
# list of dicts of cell, pin, arrival and slew. The report is read by line
# patterns, because a generic JSON reader took 30 ms on a 25 kB report and
# refuses the report of a net that crosses several module boundaries,
# whose hier_pins list the timer writes without commas.
proc ::eco::timing::report_points {text} {
    set result [dict create launch "" source_path {}]
    set first [string first {"source_path": [} $text]
    if {$first < 0} {
        return $result
    }

    # launch clock arrival
    set clock_start [string first {"source_clock_path": [} $text]
    if {$clock_start >= 0 && $clock_start < $first} {
        set lines [split [string range $text $clock_start $first] \n]
        set index [lindex [lsearch -all -glob $lines {*"arrival": *}] end]
        if {$index ne ""} {
            dict set result launch [report_field [lindex $lines $index]]
        }
    }

    # data path points, each opened by its cell
    set last [string length $text]
    foreach marker {{"target_clock} {"type": }} {
        set index [string first $marker $text $first]
        if {$index >= 0 && $index < $last} {
            set last $index
        }
    }
    set lines [split [string range $text $first $last] \n]
    set cells [lsearch -all -glob $lines {*"cell": *}]
    foreach key {pin arrival slew} {
        set found($key) [lsearch -all -glob $lines "*\"$key\": *"]
    }
    set points {}
    lappend cells [llength $lines]
    foreach from [lrange $cells 0 end-1] to [lrange $cells 1 end] {
        set point [dict create cell [report_field [lindex $lines $from]]]
        foreach key {pin arrival slew} {
            while {[llength $found($key)] && [lindex $found($key) 0] < $from} {
                set found($key) [lrange $found($key) 1 end]
            }
            set index [lindex $found($key) 0]
            if {$index ne "" && $index < $to} {
                dict set point $key [report_field [lindex $lines $index]]
            }
        }
        foreach key {pin arrival} {
            if {![dict exists $point $key]} {
                error "ECO-0502: path report point without $key: $point"
            }
        }
        lappend points $point
    }
    dict set result source_path $points
    return $result
}

# Value of a "key": value line of a JSON report.
proc ::eco::timing::report_field {line} {
    set value [string trimright [string range $line [expr {[string first {": } $line] + 3}] end] ", "]
    if {[string index $value 0] eq "\""} {
        return [string map {\\\\ \\ \\\" \"} [string range $value 1 end-1]]
    }
    if {![string is double -strict $value]} {
        error "ECO-0502: unparsed line of a path report: $line"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Liberty area of every standard cell. Macros, fillers, decaps, taps and
# end caps do not count.
proc ::eco::timing::area {} {
    set total 0.0
    foreach instance [sta::network_leaf_instances] {
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            continue
        }
        set master [[sta::sta_to_db_inst $instance] getMaster]
        set type [$master getType]
        if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            continue
        }
        set total [expr {$total + [sta::liberty_cell_property $cell area]}]
    }
    return [format %.4f $total]
}
