# ===========================================================================
# report.tcl           report.txt and report.json of a run
# ===========================================================================

package require json::write

namespace eval eco::report {
    variable reasons {
        UNFIXABLE_HOLD NO_ADMISSIBLE_POINT DONT_TOUCH NO_SITE CONGESTION
        AREA_BUDGET REJECTED_IN_SCENE NO_IMPROVING_MOVE ROUTE_FAILED
    }
    # reasons whose detail (figures, dont-touch objects, scene) must follow
    variable detailed {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT REJECTED_IN_SCENE}

    # figures of every scene, before and after, with their units
    variable figures {
        setup_count   {}    "setup violating endpoints"
        wns           ps    "worst setup slack"
        tns           ps    "total negative setup slack"
        hold_count    {}    "hold violating endpoints"
        hold_wns      ps    "worst hold slack"
        slew_count    {}    "max slew violations"
        slew_worst    ps    "worst max slew slack"
        cap_count     {}    "max capacitance violations"
        cap_worst     fF    "worst max capacitance slack"
        fanout_count  {}    "max fanout violations"
        fanout_worst  {}    "worst max fanout slack"
        area          um2   "standard-cell area"
    }
    variable kinds {slew cap fanout hold setup}
}

proc eco::report::fail {message} {
    error "report: $message" {} REPORT
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

proc eco::report::number {value} {
    return [regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value]
}

proc eco::report::check {data} {
    variable reasons
    variable detailed
    variable figures
    variable kinds

    foreach key {before after left} {
        if {![dict exists $data $key]} {
            fail "the report data has no '$key'"
        }
    }
    set scenes [lsort [dict keys [dict get $data before]]]
    if {![llength $scenes]} {
        fail "no scene figures were given"
    }
    if {$scenes ne [lsort [dict keys [dict get $data after]]]} {
        fail "the scenes before ($scenes) and after\
              ([lsort [dict keys [dict get $data after]]]) differ"
    }
    foreach when {before after} {
        dict for {scene values} [dict get $data $when] {
            foreach {name unit label} $figures {
                if {![dict exists $values $name]} {
                    fail "scene $scene has no '$name' ($label) $when the run"
                }
                if {![number [dict get $values $name]]} {
                    fail "scene $scene $name $when the run is not a number:\
                          '[dict get $values $name]'"
                }
            }
        }
    }

    set problems {}
    set index 0
    foreach violation [dict get $data left] {
        incr index
        foreach key {scene kind object reason} {
            if {![dict exists $violation $key]} {
                dict set violation $key ""
            }
        }
        set reason [dict get $violation reason]
        set where "violation $index ([dict get $violation kind] [dict get $violation object]\
                   in [dict get $violation scene])"
        if {$reason eq ""} {
            lappend problems "$where has no reason"
        } elseif {$reason ni $reasons} {
            lappend problems "$where has unknown reason '$reason'"
        } elseif {$reason in $detailed
                  && (![dict exists $violation detail] || [dict get $violation detail] eq "")} {
            lappend problems "$where gives $reason without its detail"
        }
        if {[dict get $violation kind] ni $kinds} {
            lappend problems "$where has unknown kind '[dict get $violation kind]'"
        }
        if {[dict get $violation scene] ni $scenes} {
            lappend problems "$where names an unknown scene"
        }
        if {[dict get $violation object] eq ""} {
            lappend problems "$where names no object"
        }
    }
    if {[llength $problems]} {
        set shown [lrange $problems 0 19]
        if {[llength $problems] > 20} {
            lappend shown "and [expr {[llength $problems] - 20}] more"
        }
        fail "[llength $problems] violations left without a valid reason:\
              [join $shown {; }]"
    }

    if {[dict exists $data rounds]} {
        foreach round [dict get $data rounds] {
            if {![dict exists $round round] || ![dict exists $round seconds]
                    || ![number [dict get $round seconds]]} {
                fail "a round is given without its number or decision time: $round"
            }
        }
    }
    return $scenes
}

# ---------------------------------------------------------------------------
# Text
# ---------------------------------------------------------------------------

proc eco::report::show {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    if {[number $value]} {
        return [format %.3f $value]
    }
    return $value
}

proc eco::report::tracks {used capacity} {
    return [format "%.1f/%.0f" $used $capacity]
}

proc eco::report::text {data scenes} {
    variable figures
    set design [dict get $data design]
    set out ""
    append out "dingwall-eco report for $design\n"
    append out [string repeat = 72]\n\n

    append out "1 Scenes\n\nThe figures of each scene before and after the run\
                are listed below.\n\n"
    foreach scene $scenes {
        set before [dict get $data before $scene]
        set after [dict get $data after $scene]
        append out [format "  %-14s %-30s %14s %14s\n" "Scene $scene" Figure Before After]
        foreach {name unit label} $figures {
            set shown [expr {$unit eq "" ? $label : "$label ($unit)"}]
            append out [format "  %-14s %-30s %14s %14s\n" "" $shown \
                            [show [dict get $before $name]] [show [dict get $after $name]]]
        }
        append out \n
    }

    append out "2 Area spent\n\nThe standard-cell area added by each kind of repair\
                is listed below (um2).\n\n"
    if {[dict exists $data budget spent]} {
        append out [format "  %-24s %14s\n" Kind Area]
        set total 0.0
        dict for {kind area} [dict get $data budget spent] {
            append out [format "  %-24s %14s\n" $kind [show $area]]
            set total [expr {$total + $area}]
        }
        append out [format "  %-24s %14s\n" total [show $total]]
        foreach {key label} {budget "budget" start_area "start area" free "left in budget"} {
            if {[dict exists $data budget $key]} {
                append out [format "  %-24s %14s\n" $label [show [dict get $data budget $key]]]
            }
        }
    } else {
        append out "  Not given.\n"
    }
    append out \n

    append out "3 Decision time\n\nThe time taken by the decisions of each round,\
                without routing, is listed below, with the part of it spent preparing\
                the round before its first pass.\n\n"
    if {[dict exists $data rounds] && [llength [dict get $data rounds]]} {
        append out [format "  %-8s %-10s %12s %12s\n" Round Mode Seconds Preparation]
        foreach round [dict get $data rounds] {
            set mode ""
            if {[dict exists $round mode]} {
                set mode [dict get $round mode]
            }
            set prepare -
            if {[dict exists $round prepare_seconds]} {
                set prepare [show [dict get $round prepare_seconds]]
            }
            append out [format "  %-8s %-10s %12s %12s\n" [dict get $round round] $mode \
                            [show [dict get $round seconds]] $prepare]
        }
    } else {
        append out "  No round was run.\n"
    }
    append out \n

    set left [dict get $data left]
    append out "4 Violations left\n\n"
    if {[llength $left]} {
        append out "Every violation left is listed below with its reason.\n\n"
        append out [format "  %-14s %-7s %-40s %12s  %-20s %s\n" \
                        Scene Kind Object Slack Reason Detail]
        set rows [lmap violation $left {
            list [dict get $violation scene] [dict get $violation kind] \
                [dict get $violation object] $violation
        }]
        foreach row [lsort -dictionary $rows] {
            set violation [lindex $row 3]
            set slack ""
            set detail ""
            if {[dict exists $violation slack]} {
                set slack [show [dict get $violation slack]]
            }
            if {[dict exists $violation detail]} {
                set detail [dict get $violation detail]
            }
            append out [format "  %-14s %-7s %-40s %12s  %-20s %s\n" \
                            [dict get $violation scene] [dict get $violation kind] \
                            [dict get $violation object] $slack [dict get $violation reason] $detail]
        }
    } else {
        append out "No violation is left.\n"
    }
    append out \n

    append out "5 Hold fixes next to macros\n\n"
    if {[dict exists $data macro_fixes]} {
        set fixes [dict get $data macro_fixes]
        append out "Hold edits within [show [dict get $data macro_near_um]] um of a macro, or\
                    driving a macro input or its driver, are listed below with the usage\
                    of their GCell at the start and now, as tracks used over tracks\
                    available in each direction. The congestion limit is\
                    [show [dict get $data congestion_limit]].\n\n"
        if {[llength $fixes]} {
            append out [format "  %-5s %-40s %-18s %-9s %-32s %7s %-6s %13s %13s %13s %13s %-8s %s\n" \
                            Edit Instance "Site (um)" GCell Macro "Gap um" Link \
                            "Start H" "Start V" "Now H" "Now V" From Endpoints]
            foreach fix $fixes {
                set start_h ""
                set start_v ""
                if {[dict exists $fix start_h_used]} {
                    set start_h [tracks [dict get $fix start_h_used] [dict get $fix start_h_cap]]
                    set start_v [tracks [dict get $fix start_v_used] [dict get $fix start_v_cap]]
                }
                append out [format "  %-5s %-40s %-18s %-9s %-32s %7s %-6s %13s %13s %13s %13s %-8s %s\n" \
                                [dict get $fix id] [dict get $fix instance] \
                                [format "%.3f %.3f" [dict get $fix x_um] [dict get $fix y_um]] \
                                [dict get $fix gcell] [dict get $fix macro] \
                                [format %.2f [dict get $fix distance_um]] [dict get $fix link] \
                                $start_h $start_v \
                                [tracks [dict get $fix now_h_used] [dict get $fix now_h_cap]] \
                                [tracks [dict get $fix now_v_used] [dict get $fix now_v_cap]] \
                                [dict get $fix now_from] [dict get $fix endpoints]]
            }
        } else {
            append out "  No hold edit stands next to a macro.\n"
        }
    } else {
        append out "  Not measured: the placement and congestion maps were not built.\n"
    }
    append out \n

    if {[dict exists $data unfixable]} {
        set listed [dict get $data unfixable]
        if {[dict exists $data unfixable_limit]} {
            set limit [dict get $data unfixable_limit]
            append out "6 Unfixable endpoints\n\nEndpoints listed as unfixable:\
                        [llength $listed], of at most $limit allowed.\n\n"
        } else {
            set limit ""
            append out "6 Unfixable endpoints\n\nEndpoints listed as unfixable:\
                        [llength $listed]. No limit was given.\n\n"
        }
        if {[string is integer -strict $limit] && [llength $listed] > $limit} {
            append out "  The list exceeds the limit by [expr {[llength $listed] - $limit}].\n\n"
        }
        foreach entry $listed {
            append out "  [dict get $entry endpoint]  [dict get $entry reason]\n"
            append out "      [dict get $entry figures]\n"
        }
        append out \n
    }

    if {[dict exists $data margins]} {
        append out "7 Margins\n\nThe repair targets used these margins.\n\n"
        dict for {name value} [dict get $data margins] {
            append out [format "  %-24s %14s\n" $name [show $value]]
        }
        append out \n
    }
    if {[dict exists $data estimate_errors] && [llength [dict get $data estimate_errors]]} {
        append out "8 Estimate errors\n\nThe absolute difference between the estimated and the\
                    extracted figures at the loads of each round's edited nets, hold and setup\
                    slack in ps and slew in percent of the limit, is listed below. Only the hold\
                    and slew figures set the margins.\n\n"
        set columns "  %-6s %8s %10s %10s %8s %10s %10s %8s %10s %10s\n"
        append out [format $columns Round Hold Median P95 Setup Median P95 Slew Median P95]
        foreach entry [dict get $data estimate_errors] {
            set row [list [dict get $entry round]]
            foreach name {hold setup slew_pct} {
                lappend row [expr {[dict exists $entry ${name}_count] ? [dict get $entry ${name}_count] : "-"}]
                foreach stat {median p95} {
                    lappend row [expr {[dict exists $entry ${name}_$stat]
                                       ? [show [dict get $entry ${name}_$stat]] : "-"}]
                }
            }
            append out [format $columns {*}$row]
        }
        append out \n
    }
    if {[dict exists $data notes] && [llength [dict get $data notes]]} {
        append out "9 Notes\n\n"
        foreach note [dict get $data notes] {
            append out "  $note\n"
        }
        append out \n
    }
    return $out
}

# ---------------------------------------------------------------------------
# JSON
# ---------------------------------------------------------------------------

proc eco::report::value {value} {
    if {[number $value]} {
        return $value
    }
    return [::json::write string $value]
}

proc eco::report::flat_object {dictionary} {
    set pairs {}
    dict for {key item} $dictionary {
        lappend pairs $key [value $item]
    }
    return [::json::write object {*}$pairs]
}

proc eco::report::json_text {data scenes} {
    ::json::write indented 1
    ::json::write aligned 0
    set scene_objects {}
    foreach scene $scenes {
        lappend scene_objects $scene [::json::write object \
            before [flat_object [dict get $data before $scene]] \
            after  [flat_object [dict get $data after $scene]]]
    }
    set violations {}
    foreach violation [dict get $data left] {
        lappend violations [flat_object $violation]
    }
    set document [list \
        design     [value [dict get $data design]] \
        scenes     [::json::write object {*}$scene_objects] \
        violations [::json::write array {*}$violations]]
    if {[dict exists $data budget]} {
        set budget {}
        dict for {key item} [dict get $data budget] {
            if {$key eq "spent"} {
                lappend budget spent [flat_object $item]
            } else {
                lappend budget $key [value $item]
            }
        }
        lappend document budget [::json::write object {*}$budget]
    }
    if {[dict exists $data rounds]} {
        lappend document rounds [::json::write array \
            {*}[lmap round [dict get $data rounds] {flat_object $round}]]
    }
    if {[dict exists $data unfixable]} {
        lappend document unfixable [::json::write array \
            {*}[lmap entry [dict get $data unfixable] {flat_object $entry}]]
    }
    if {[dict exists $data macro_fixes]} {
        lappend document macro_near_um [value [dict get $data macro_near_um]] \
            congestion_limit [value [dict get $data congestion_limit]] \
            macro_fixes [::json::write array \
                {*}[lmap fix [dict get $data macro_fixes] {flat_object $fix}]]
    }
    foreach key {unfixable_limit unfixable_over edits} {
        if {[dict exists $data $key]} {
            lappend document $key [value [dict get $data $key]]
        }
    }
    if {[dict exists $data margins]} {
        lappend document margins [flat_object [dict get $data margins]]
    }
    if {[dict exists $data estimate_errors]} {
        lappend document estimate_errors [::json::write array \
            {*}[lmap entry [dict get $data estimate_errors] {flat_object $entry}]]
    }
    if {[dict exists $data notes]} {
        lappend document notes [::json::write array \
            {*}[lmap note [dict get $data notes] {::json::write string $note}]]
    }
    return [::json::write object {*}$document]\n
}

# ---------------------------------------------------------------------------
# Hold fixes next to macros
# ---------------------------------------------------------------------------

# Adds the hold edits of repair that stand next to a macro, when the
# session holds the placement maps and the repair registry.
proc eco::report::add_macro_fixes {data} {
    if {[dict exists $data macro_fixes]
            || ![info exists ::eco::place::ready] || !$::eco::place::ready
            || ![info exists ::eco::repair::registry]} {
        return $data
    }
    set live [eco::log::ids]
    set entries {}
    foreach id [lsort -integer [dict keys $::eco::repair::registry]] {
        set info [dict get $::eco::repair::registry $id]
        if {[dict get $info kind] ne "hold" || $id ni $live} {
            continue
        }
        # numbered as in the change list, which holds the surviving edits
        set number [expr {[lsearch -exact $live $id] + 1}]
        set endpoints [lmap key [dict get $info targets] {lindex $key 1}]
        lappend entries [dict create id $number line [eco::log::line $id] endpoints [join $endpoints]]
    }
    dict set data macro_fixes [eco::place::macro_fixes $entries]
    dict set data macro_near_um $::eco::place::near_um
    dict set data congestion_limit $::eco::place::limit
    return $data
}

# ---------------------------------------------------------------------------
# Entry point
# ---------------------------------------------------------------------------

# Writes DIR/report.txt and DIR/report.json. Nothing is written when the
# data is incomplete or a violation left has no valid reason.
proc eco::report::write {dir data} {
    set scenes [check $data]
    set data [add_macro_fixes $data]
    if {![dict exists $data design]} {
        dict set data design [[eco::edits::block] getName]
    }
    set outputs [dict create report.txt [text $data $scenes] report.json [json_text $data $scenes]]
    file mkdir $dir
    dict for {name content} $outputs {
        set channel [open [file join $dir $name.tmp] w]
        puts -nonewline $channel $content
        close $channel
    }
    dict for {name content} $outputs {
        file rename -force [file join $dir $name.tmp] [file join $dir $name]
    }
    return [lmap name [dict keys $outputs] {file join $dir $name}]
}
