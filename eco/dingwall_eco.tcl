# ============================================================================
# dingwall_eco.tcl      Package entry and user commands
# ============================================================================

namespace eval ::eco {
    variable home [file dirname [file normalize [info script]]]

    # config, dir, round, rounds, checkpoint, first_edit of the round
    variable state [dict create]
}

foreach file {
    config parasitics estimate timing checksum edits log changelist
    dont_touch report budget holdproof repair place route extract netlist load scene hierarchy
} {
    source [file join $::eco::home $file.tcl]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc ::eco::arguments {command allowed arguments} {
    set values [dict create]
    foreach {flag value} $arguments {
        if {$flag ni $allowed} {
            error "ECO-0101: $command: unknown option $flag (allowed: [join $allowed {, }])"
        }
        dict set values $flag $value
    }
    if {[llength $arguments] % 2} {
        error "ECO-0101: $command: option [lindex $arguments end] has no value"
    }
    return $values
}

proc ::eco::need {key} {
    variable state
    if {![dict exists $state $key]} {
        error "ECO-0103: eco_load has not run"
    }
    return [dict get $state $key]
}

proc ::eco::say {text} {
    puts "dingwall-eco: $text"
    flush stdout
}

proc ::eco::work_dir {} {
    set dir [need dir]
    file mkdir $dir
    return $dir
}

# Nets and instances that the live edits pushed since FIRST changed, and
# for each edit the nets it changed, so that a route failure can be traced
# back to its edits.
proc ::eco::round_changes {first} {
    set nets {}
    set insts {}
    set edits [dict create]
    foreach id [eco::log::ids] {
        if {$id < $first} continue
        set edit_nets {}
        foreach key [dict get $eco::log::entries $id writes] {
            lassign $key kind name
            switch -- $kind {
                net  { lappend edit_nets $name }
                inst { lappend insts $name }
            }
        }
        # A resize to a master of another footprint needs its pins' nets
        # routed again; a Vt twin keeps every pin shape and needs nothing.
        set edit [eco::edits::parse [dict get $eco::log::entries $id line]]
        if {[dict get $edit verb] eq "resize"
                && [dict get $edit to] ni [eco::dont_touch::twins [dict get $edit from]]} {
            set inst [eco::edits::find_inst [dict get $edit inst]]
            if {$inst ne ""} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend edit_nets [$net getName]
                    }
                }
            }
        }
        dict set edits $id [lsort -unique $edit_nets]
        lappend nets {*}$edit_nets
    }

    # edits of the round before that the review undid
    set reviewed [eco::repair::review_changes]
    lappend nets {*}[dict get $reviewed nets]
    lappend insts {*}[dict get $reviewed insts]
    set nets [lsort -unique $nets]
    set insts [lsort -unique [lmap name $insts {
        expr {[eco::edits::find_inst $name] ne "" ? $name : [continue]}
    }]]
    set nets [lmap name $nets {
        expr {[eco::edits::find_net $name] ne "" ? $name : [continue]}
    }]
    return [dict create nets $nets insts $insts edits $edits]
}

# Drops from the log the edits from FIRST on without applying inverses,
# after the database was restored to a checkpoint taken before them.
proc ::eco::forget_since {first} {
    set kept {}
    foreach id $eco::log::live {
        if {$id < $first} {
            lappend kept $id
        } else {
            dict unset eco::log::entries $id
        }
    }
    set eco::log::live $kept
}

# Undoes the current round after a failed route or extraction: the
# database goes back to the round's checkpoint, the round's edits leave
# the log, the review's undone edits of the round before come back, and
# the scenes start again on it.
proc ::eco::undo_round {} {
    eco::route::restore [eco::need checkpoint]
    eco::forget_since [eco::need first_edit]
    eco::repair::review_restore
    eco::repair::sync
    eco::start_scenes
}

# Where legalization put each new or resized cell goes into the change list
# as a place edit, so that a replay puts it there too. A cell with a place
# in BEFORE is set back there first, so that the edit's inverse returns it
# to where it stood before legalization, where an undone resize leaves room
# for its old master.
proc ::eco::record_places {places {before {}}} {
    dict for {name place} $places {
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] x y orient
            set inst [eco::edits::find_inst $name]
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        lassign $place x y orient
        eco::log::push [list place -inst $name -at [list $x $y] -orient $orient]
    }
}

proc ::eco::legalize_and_record {names} {
    set before [dict create]
    foreach name $names {
        set inst [eco::edits::find_inst $name]
        if {$inst ne ""} {
            dict set before $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    record_places [eco::place::legalize $names] $before
}

# Clock nets of every mode, as the scenes' timers see them.
proc ::eco::clock_nets {} {
    set nets {}
    dict for {scene reply} [eco::scene::broadcast clock_nets] {
        lappend nets {*}$reply
    }
    return [lsort -unique $nets]
}

proc ::eco::start_scenes {{label ""}} {
    variable state
    set config [dict get $state config]
    if {$label eq ""} {
        set label round[dict get $state round]
    }
    set logs [file join [work_dir] scenes $label]
    file mkdir $logs
    eco::scene::start_all $config $logs
}

# Times the database as it stands in fresh scene sessions, loaded from a
# copy written now and the last extraction's SPEF, so that the figures of
# the result do not rest on a session's incremental state after thousands
# of trial edits. Where the fresh figures differ from the old sessions' by
# more than the scene tolerance, the report's notes say so. Returns the
# database written.
proc ::eco::fresh_scenes {} {
    variable state
    set config [dict get $state config]
    set tolerance [dict get $config options scene_tolerance_ps]

    # Only resizes keep every net of the last extraction; any other edit
    # since then leaves nets that its SPEF lacks, and the live sessions'
    # estimates stand.
    set from [expr {[dict exists $state extracted_from] ? [dict get $state extracted_from] : 1}]
    foreach id [eco::log::ids] {
        if {$id < $from} continue
        set verb [dict get [eco::edits::parse [eco::log::line $id]] verb]
        if {$verb ne "resize"} {
            eco::repair::note "the result's figures come from the live scene sessions:\
                edit $id ($verb) came after the last extraction"
            return ""
        }
    }
    set old [eco::repair::summaries]
    set file [file join [work_dir] result.odb]
    write_db $file
    dict set config database $file
    dict set state config $config
    start_scenes result
    set new [eco::repair::summaries]
    dict for {scene figures} $new {
        if {![dict exists $old $scene]} {
            continue
        }
        set drift {}
        foreach key {wns tns hold_wns hold_tns} {
            set before [dict get $old $scene $key]
            set after [dict get $figures $key]
            if {abs($after - $before) > $tolerance} {
                lappend drift [format "%s %.3f in session, %.3f fresh" $key $before $after]
            }
        }
        foreach key {setup_count hold_count slew_count cap_count fanout_count} {
            if {[dict get $old $scene $key] != [dict get $figures $key]} {
                lappend drift "$key [dict get $old $scene $key] in session, [dict get $figures $key] fresh"
            }
        }
        if {[llength $drift]} {
            set text "scene $scene: the session's figures drifted from a fresh load of the result: [join $drift {; }]"
            eco::repair::note $text
        }
    }
    return $file
}

# ----------------------------------------------------------------------------
# eco_load
# ----------------------------------------------------------------------------

proc ::eco_load {args} {
    set options [eco::arguments eco_load {-config -dir} $args]
    if {![dict exists $options -config]} {
        error "ECO-0101: eco_load needs -config FILE"
    }
    set config [eco::config::read [dict get $options -config]]
    eco::config::check_rules $config
    set dir [expr {[dict exists $options -dir] ? [dict get $options -dir] : "eco_work"}]
    eco::scene::close_all
    set ::eco::state [dict create config $config dir [file normalize $dir] round 0 rounds {}]
    set start [clock milliseconds]

    # A failed load leaves no scene session running and no state behind,
    # so that every later command says that eco_load has not run.
    if {[catch {
        # database and netlist
        set block [expr {[info commands ::ord::get_db_block] ne "" ? [ord::get_db_block] : "NULL"}]
        if {$block eq "NULL" || $block eq ""} {
            read_db [dict get $config database]
        }
        if {[[ord::get_db_block] getName] ne [dict get $config design]} {
            error "ECO-0102: the database holds [[ord::get_db_block] getName], not [dict get $config design]"
        }
        eco::load::check_netlist [dict get $config netlist]
        eco::load::check_hierarchy

        # Patterns are matched before the scenes start, which take minutes.
        foreach {kind key what} {net nets net inst instances instance} {
            foreach pattern [dict get $config dont_touch $key] {
                if {![eco::dont_touch::pattern_used $kind $pattern]} {
                    error "ECO-0101: dont_touch -$key pattern '$pattern' matches no $what"
                }
            }
        }

        # Cell functions for resizing come from the slow corner's Liberty. The
        # master reads no SDC or SPEF, so it does no timing of its own.
        dict for {corner figures} [dict get $config corners] {
            if {[dict get $figures role] ne "slow"} continue
            foreach file [dict get $figures liberty] { read_liberty $file }
            break
        }
        set checksum [eco::log::init]
        eco::changelist::remember_fillers
        dict set ::eco::state extracted_from $eco::log::next_id
        eco::say "loaded [dict get $config design], checksum $checksum"

        # scenes and the parasitic check
        eco::start_scenes
        eco::say "[llength [eco::scene::names]] scenes loaded, parasitic check passed"

        # dont-touch, occupancy, repair
        eco::dont_touch::init $config -clock_nets [eco::clock_nets]
        eco::place::init -config $config
        set eco::route::work_dir [file join [eco::work_dir] route]
        eco::route::dont_touch_snapshot
        eco::repair::init $config
        eco::repair::set_noise [dict get $config options rerun_hold_ps] \
            [dict get $config options rerun_slew_pct]
    } message options]} {
        eco::scene::close_all
        set ::eco::state [dict create]
        return -options $options $message
    }
    dict set ::eco::state checksum $checksum
    dict set ::eco::state load_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    return $checksum
}

# ----------------------------------------------------------------------------
# eco_repair
# ----------------------------------------------------------------------------

proc ::eco_repair {args} {
    set options [eco::arguments eco_repair {-mode} $args]
    set modes {normal vt_only extra}
    if {[dict exists $options -mode] && [dict get $options -mode] ni $modes} {
        error "ECO-0101: eco_repair: unknown mode [dict get $options -mode] (allowed: [join $modes {, }])"
    }
    set round [expr {[eco::need round] + 1}]
    dict set ::eco::state round $round
    set checkpoint [file join [eco::work_dir] round$round.odb]
    eco::route::checkpoint $checkpoint
    dict set ::eco::state checkpoint $checkpoint
    set ids [eco::log::ids]
    dict set ::eco::state first_edit [expr {[llength $ids] ? [lindex $ids end] + 1 : $eco::log::next_id}]

    set start [clock milliseconds]
    eco::scene::spent 1
    if {[dict exists $options -mode]} {
        set result [eco::repair::round $round -mode [dict get $options -mode]]
    } else {
        set result [eco::repair::round $round]
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    dict set ::eco::state rounds $round decide_seconds $seconds
    dict set ::eco::state rounds $round mode [dict get $result mode]
    set prepare [dict get $result passes prepare seconds]
    dict set ::eco::state rounds $round prepare_seconds $prepare
    eco::say "round $round decided in $seconds s, $prepare s of it in preparation"
    set split {}
    dict for {verb figures} [eco::scene::spent] {
        lassign $figures count milliseconds
        lappend split [list $verb $count [expr {$milliseconds / 1000.0}]]
    }
    set split [lsort -real -decreasing -index 2 $split]
    eco::say "round $round scene time by request: [join [lmap entry [lrange $split 0 7] {
        format {%s %d x %.1f s} {*}$entry}] {, }]"
    return $result
}

# ----------------------------------------------------------------------------
# eco_place_route
# ----------------------------------------------------------------------------

proc ::eco_place_route {args} {
    eco::arguments eco_place_route {} $args
    set round [eco::need round]
    set config [eco::need config]
    eco::config::check_rules $config
    set changes [eco::round_changes [eco::need first_edit]]
    if {[llength [dict get $changes nets]] == 0 && [llength [dict get $changes insts]] == 0} {
        eco::say "round $round: nothing to place or route"
        return [dict create status clean]
    }
    set start [clock milliseconds]
    set routing [file join [eco::work_dir] route$round]
    set route_retries 3

    # The router needs the memory that the scene sessions hold.
    eco::scene::close_all
    if {[catch {
        eco::legalize_and_record [dict get $changes insts]
        set threads [dict get $config options route_threads]
        set result [eco::route::route [dict get $changes nets] -dir $routing -threads $threads \
                        -edits [dict get $changes edits] -write [file join $routing routed]]

        # Edits at the remaining markers are undone, the neighbours that the
        # failed route released get their wires from before it back, and
        # the rest is routed again.
        set retry 0
        set undone {}
        set undone_insts {}
        set routed [file join $routing routed.odb]
        while {[dict get $result status] ne "clean" && [llength [dict get $result failed_edits]] > 0
                   && $retry < $route_retries} {
            incr retry
            set failed [dict get $result failed_edits]
            eco::say "round $round route: [llength [dict get $result markers]] markers,\
                undoing [llength $failed] edits ([llength [eco::route::field $result placed_edits]] found by place)"
            set before [dict get $changes edits]
            set lines [dict create]
            foreach id [eco::log::ids] {
                dict set lines $id [eco::log::line $id]
            }
            foreach id [lsort -integer -decreasing $failed] {
                if {$id in [eco::log::ids]} { eco::log::undo $id }
            }

            # The cells of undone edits are legalized again with the rest,
            # because their old masters may overlap cells placed since, and
            # their places are logged so that a replay puts them there too.
            dict for {id line} $lines {
                if {$id ni [eco::log::ids]} {
                    set edit [eco::edits::parse $line]
                    if {[dict exists $edit inst]} {
                        lappend undone_insts [dict get $edit inst]
                    }
                }
            }
            set undone_insts [lmap name [lsort -unique $undone_insts] {
                expr {[eco::edits::find_inst $name] ne "" ? $name : [continue]}
            }]
            eco::repair::route_failed $failed
            foreach marker [dict get $result markers] {
                lassign $marker type layer box
                eco::place::refuse {*}$box
            }
            # The nets of edits undone in earlier retries are routed again
            # too, because their last wires were laid around neighbours
            # that now get their old wires back.
            set changes [eco::round_changes [eco::need first_edit]]
            dict for {id nets} $before {
                if {$id ni [eco::log::ids]} {
                    lappend undone {*}$nets
                }
            }
            set undone [lmap name [lsort -unique $undone] {
                expr {[eco::edits::find_net $name] ne "" ? $name : [continue]}
            }]
            set nets [lsort -unique [concat [dict get $changes nets] $undone]]
            set flat_nets [lmap name $nets {
                set net [eco::edits::find_net $name]
                expr {$net eq "" ? $name : [$net getName]}
            }]
            set neighbours [lmap name [dict get $result released] {
                expr {$name in $flat_nets ? [continue] : $name}
            }]
            if {[llength $neighbours] && [eco::route::field $result def_in] ne ""} {
                eco::route::splice [dict get $result def_in] $neighbours
            }
            eco::legalize_and_record [lsort -unique [concat [dict get $changes insts] $undone_insts]]
            set again ${routing}_retry$retry
            set result [eco::route::route $nets -dir $again -threads $threads \
                            -edits [dict get $changes edits] -write [file join $again routed]]
            set routed [file join $again routed.odb]
        }
        if {[dict get $result status] ne "clean"} {
            error "ECO-0402: [llength [dict get $result markers]] markers remain after routing round $round"
        }
        eco::route::compare
        if {![file exists $routed]} {
            write_db $routed
        }
    } message options]} {
        eco::say "round $round failed ($message); restoring the checkpoint"
        eco::undo_round
        return -options $options $message
    }
    dict set ::eco::state current_db $routed
    dict set ::eco::state rounds $round route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    return $result
}

# ----------------------------------------------------------------------------
# eco_extract
# ----------------------------------------------------------------------------

proc ::eco_extract {args} {
    eco::arguments eco_extract {} $args
    set round [eco::need round]
    set config [eco::need config]
    eco::config::check_rules $config
    set start [clock milliseconds]

    # A failed extraction undoes the routed round, as a failed route does,
    # and the scenes come back on the SPEF they had.
    if {[catch {eco::extract::all [file join [eco::work_dir] extract$round] -config $config} spefs options]} {
        eco::say "round $round extraction failed ($spefs); restoring the checkpoint"
        dict unset ::eco::state current_db
        eco::undo_round
        return -options $options $spefs
    }
    dict set ::eco::state extracted_from $eco::log::next_id
    dict for {corner spef} $spefs {
        dict set config corners $corner spef $spef
    }
    if {[dict exists $::eco::state current_db]} {
        dict set config database [dict get $::eco::state current_db]
    }
    dict set ::eco::state config $config
    eco::start_scenes
    dict set ::eco::state rounds $round extract_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    return $spefs
}

# ----------------------------------------------------------------------------
# eco_write
# ----------------------------------------------------------------------------

proc ::eco_write {args} {
    set options [eco::arguments eco_write {-dir} $args]
    if {![dict exists $options -dir]} {
        error "ECO-0101: eco_write needs -dir DIR"
    }
    set config [eco::need config]
    if {[llength [eco::scene::names]] == 0} {
        error "ECO-0103: eco_write needs the scene sessions, which are closed after\
            eco_place_route until eco_extract has run"
    }
    set dir [dict get $options -dir]
    file mkdir $dir
    eco::changelist::write [file join $dir changes.tcl] -fillers [eco::changelist::filler_changes]
    write_db [file join $dir eco.odb]
    write_def [file join $dir eco.def]
    set joined [eco::netlist::write [file join $dir eco.v]]
    eco::say "netlist written and checked against the database, $joined feedthrough assigns added"
    eco::fresh_scenes
    set data [eco::repair::report_data]
    dict set data design [dict get $config design]
    set rounds {}
    dict for {number figures} [dict get $::eco::state rounds] {
        set round [dict create round $number seconds [dict get $figures decide_seconds]]
        foreach key {mode prepare_seconds route_seconds extract_seconds} {
            if {[dict exists $figures $key]} { dict set round $key [dict get $figures $key] }
        }
        lappend rounds $round
    }
    dict set data rounds $rounds
    eco::report::write $dir $data
    eco::say "wrote $dir"
    return $dir
}

# ----------------------------------------------------------------------------
# eco_replay
# ----------------------------------------------------------------------------

proc ::eco_replay {file} {
    if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] in {"" NULL}} {
        error "ECO-0302: no database is loaded"
    }
    if {$eco::log::checksum eq ""} {
        eco::log::init
    }
    return [eco::changelist::replay $file]
}

# ----------------------------------------------------------------------------
# eco_run
# ----------------------------------------------------------------------------

proc ::eco_run {args} {
    set options [eco::arguments eco_run {-config -dir} $args]
    foreach flag {-config -dir} {
        if {![dict exists $options $flag]} { error "ECO-0101: eco_run needs $flag" }
    }
    set dir [dict get $options -dir]
    eco_load -config [dict get $options -config] -dir [file join $dir work]
    set config [eco::need config]
    set routed [dict get $config options routed_rounds]
    # A round whose route still fails after its retries is undone whole,
    # and the run goes on from the checkpoint with the next round.
    for {set round 1} {$round <= $routed} {incr round} {
        eco_repair
        if {[catch {eco_place_route} message options]} {
            # Only markers left after the retries undo a round and let the
            # run go on; a check that could not run stops it.
            if {![regexp {^ECO-0402: \d+ markers remain after routing round} $message]} {
                return -options $options $message
            }
            eco::say "round $round undone: $message"
            continue
        }
        eco_extract
    }
    # With Vt twins the last round swaps only twins, on the final extracted
    # parasitics. Without them, small routed rounds follow, each fixing what
    # the last extraction showed and undoing edits that it made worse.
    if {[eco::repair::catalog::has_twins]} {
        eco_repair -mode vt_only
    } else {
        set extra [dict get $config options extra_rounds]
        for {set round 1} {$round <= $extra} {incr round} {
            set figures [eco_repair -mode extra]
            if {[dict exists $figures evaluated] && [dict get $figures evaluated] == 0} break
            eco_place_route
            eco_extract
        }
    }
    eco_write -dir $dir
    eco_close
    return $dir
}

proc ::eco_close {} {
    eco::scene::close_all
}
