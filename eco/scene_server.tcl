# ============================================================================
# scene_server.tcl      scene session request loop
# ============================================================================

namespace eval ::eco::server {
    variable home [file dirname [file normalize [info script]]]
    variable scene ""
    variable spef ""

    # microseconds by step kind within one edits request
    variable spent [dict create]
}

# ----------------------------------------------------------------------------
# Tool code
# ----------------------------------------------------------------------------

namespace eval ::eco {}
if {[file exists [file join $::eco::server::home dingwall_eco.tcl]]} {
    source [file join $::eco::server::home dingwall_eco.tcl]
}
foreach {namespace file} {
    ::eco::parasitics parasitics.tcl
    ::eco::timing     timing.tcl
    ::eco::estimate   estimate.tcl
    ::eco::scene      scene.tcl
} {
    if {![namespace exists $namespace]} {
        source [file join $::eco::server::home $file]
    }
}
if {![llength [info commands ::eco::edits::apply]]
        && [file exists [file join $::eco::server::home edits.tcl]]} {
    source [file join $::eco::server::home edits.tcl]
}

# ----------------------------------------------------------------------------
# Verbs
# ----------------------------------------------------------------------------

proc ::eco::server::verb_load {arguments} {
    variable scene
    variable spef
    if {[llength $arguments] != 1} {
        error "ECO-0501: load takes one dict"
    }
    set inputs [lindex $arguments 0]
    foreach key {db liberty sdc spef mode corner} {
        if {![dict exists $inputs $key]} {
            error "ECO-0501: load needs $key"
        }
    }
    set start [clock milliseconds]
    set scene [eco::scene::scene_name [dict get $inputs mode] [dict get $inputs corner]]

    # mode variables come before the SDC that uses them
    if {[dict exists $inputs vars]} {
        foreach {name value} [dict get $inputs vars] {
            set ::$name $value
            set ::env($name) $value
        }
    }

    foreach library [dict get $inputs liberty] {
        read_liberty $library
    }
    read_db [dict get $inputs db]
    read_sdc [dict get $inputs sdc]
    set spef [dict get $inputs spef]

    # read_spef -keep_capacitive_coupling crashes on a net that the design
    # lacks, so unmatched nets are found and refused before the read.
    set unmatched [eco::parasitics::unmatched $spef]
    if {[llength $unmatched] > 0} {
        error "ECO-0201: corner [dict get $inputs corner]: [llength $unmatched] SPEF nets of $spef\
               match no net of the design: [join [lrange $unmatched 0 9] {, }]"
    }
    read_spef -keep_capacitive_coupling $spef

    # reduced models for nets that the hierarchical read leaves short
    lassign [eco::parasitics::repair $spef 1.0e-4 0.0] lost reduced result
    puts "scene $scene: $lost nets short after read_spef, $reduced given reduced models"

    set eco::estimate::spef $spef
    set eco::estimate::classes [eco::estimate::calibrate]
    puts "scene $scene: estimate classes $eco::estimate::classes"

    set block [ord::get_db_block]
    return [dict create scene $scene \
        nets [llength [$block getNets]] \
        instances [llength [$block getInsts]] \
        seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] \
        reduced $reduced]
}

proc ::eco::server::verb_check_parasitics {arguments} {
    variable spef
    set tolerances [concat {*}$arguments]
    if {[llength $tolerances] == 0} {
        set tolerances {0.01 0.1}
    }
    if {[llength $tolerances] != 2} {
        error "ECO-0502: check_parasitics takes the absolute and relative tolerance"
    }
    lassign $tolerances tol_ff tol_pct
    set eco::estimate::tolerance [list $tol_ff $tol_pct]
    set result [eco::parasitics::check $spef $tol_ff $tol_pct]
    dict unset result lost
    return $result
}

# Applies one change-list line and gives every net it changed either its
# extracted parasitics back or an estimate.
proc ::eco::server::apply_line {line} {
    # An instance deleted while the timer's required-time queue still holds
    # vertices below the level of the last slack query leaves a freed pin in
    # that queue, and the next slack query crashes. The queue is emptied
    # first, an incremental update, rather than invalidating every delay,
    # which costs a full delay and arrival search at the next query.
    if {[lindex $line 0] in {unbuffer unclone undiode}} {
        set start [clock microseconds]
        sta::find_requireds
        variable spent
        dict incr spent drain [expr {[clock microseconds] - $start}]
    }
    if {[catch {eco::edits::apply $line} result options]} {
        # the failed edit's own rollback may have deleted what it created
        sta::delays_invalid
        return -options $options $result
    }
    set touched {}
    if {[dict exists $result touched_nets]} {
        set touched [dict get $result touched_nets]
    }
    # A net whose pins no longer match its record is estimated afresh, even
    # where the timer still holds the record's network for it: that network
    # keeps the branches of pins that left and leaves a joined pin without
    # wire.
    set missing [eco::estimate::missing $touched]
    foreach name $touched {
        if {$name in $missing || [eco::estimate::off_record $name]} {
            eco::estimate::refill $name
        }
    }
}

proc ::eco::server::verb_edit {arguments} {
    if {[llength $arguments] != 1} {
        error "ECO-0502: edit takes one change-list line"
    }
    apply_line [lindex $arguments 0]
    return ok
}

# Steps in order, each {save NETS}, {edit LINE} or {restore NETS}, so that
# a batch of edits costs one exchange. The first step that fails stops the
# request, and the error names it; the steps before it stay applied.
proc ::eco::server::verb_edits {arguments} {
    if {[llength $arguments] != 1} {
        error "ECO-0502: edits takes one list of steps"
    }
    variable spent [dict create]
    set results {}
    set index 0
    foreach step [lindex $arguments 0] {
        incr index
        lassign $step kind argument
        set start [clock microseconds]
        set code [catch {
            switch -- $kind {
                save    { eco::estimate::save $argument }
                edit    { apply_line $argument; list ok }
                restore { eco::estimate::restore $argument }
                default { error "ECO-0502: unknown step $kind" }
            }
        } result]
        if {$code} {
            regexp {^(ECO-\d+): (.*)$} $result -> number text
            if {![info exists number]} {
                set number ECO-0502
                set text $result
            }
            error "$number: step $index of [llength [lindex $arguments 0]] ($kind): $text"
        }
        dict incr spent $kind [expr {[clock microseconds] - $start}]
        lappend results $result
    }

    # time split for the scene log
    set split {}
    dict for {kind microseconds} $spent {
        lappend split [format "%s %.3f s" $kind [expr {$microseconds / 1.0e6}]]
    }
    puts "edits: $index steps, [join $split {, }]"
    return $results
}

proc ::eco::server::verb_save_parasitics {arguments} {
    return [eco::estimate::save [lindex $arguments 0]]
}

proc ::eco::server::verb_restore_parasitics {arguments} {
    return [eco::estimate::restore [lindex $arguments 0]]
}

proc ::eco::server::verb_estimate {arguments} {
    return [eco::estimate::nets [lindex $arguments 0]]
}

proc ::eco::server::verb_summary {arguments} {
    return [eco::timing::summary]
}

proc ::eco::server::verb_setup_slack {arguments} {
    return [eco::timing::setup_slack]
}

proc ::eco::server::verb_violations {arguments} {
    return [eco::timing::violations {*}$arguments]
}

proc ::eco::server::verb_slacks {arguments} {
    return [eco::timing::slacks [lindex $arguments 0]]
}

proc ::eco::server::verb_electrical {arguments} {
    return [eco::timing::electrical [lindex $arguments 0]]
}

proc ::eco::server::verb_path {arguments} {
    return [eco::timing::path {*}$arguments]
}

proc ::eco::server::verb_area {arguments} {
    return [eco::timing::area]
}

proc ::eco::server::verb_clock_nets {arguments} {
    return [eco::dont_touch::clock_nets]
}

proc ::eco::server::verb_quit {arguments} {
    return ok
}

# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

# The shell's stdout channel feeds the tool's logger and garbles writes
# longer than its 4 kB buffer, so replies go to a channel of their own on
# the same pipe. Tool messages sit in the logger's C buffer, which is
# flushed first, and the header starts on a fresh line in case a message
# ended without one.
proc ::eco::server::output {} {
    variable output
    if {![info exists output]} {
        # a pipe cannot be opened for append, a log file must be
        if {[catch {open /dev/stdout {WRONLY APPEND}} output]
                && [catch {open /dev/stdout WRONLY} output]} {
            set output stdout
        }
        fconfigure $output -translation binary -buffering full
    }
    return $output
}

proc ::eco::server::reply {sequence status payload} {
    set bytes [encoding convertto utf-8 $payload]
    flush stdout
    catch {sta::fflush}
    set channel [output]
    puts -nonewline $channel "\n@@ECO $sequence $status [string length $bytes]\n$bytes\n"
    flush $channel
}

proc ::eco::server::serve {} {
    fconfigure stdin -translation lf -encoding utf-8
    while {[gets stdin line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+) (.*)$} $line -> sequence request]
                || [catch {lrange $request 0 end} request]
                || [llength $request] == 0} {
            reply 0 error "ECO-0502: request does not parse: $line"
            continue
        }
        set verb [lindex $request 0]
        set handler ::eco::server::verb_$verb
        if {![llength [info commands $handler]]} {
            reply $sequence error "ECO-0502: unknown verb $verb"
            continue
        }
        if {[catch {$handler [lrange $request 1 end]} result options]} {
            puts "error in $verb: [dict get $options -errorinfo]"
            if {![string match ECO-* $result]} {
                set result "ECO-0502: $verb failed: $result"
            }
            reply $sequence error $result
        } else {
            reply $sequence ok $result
        }
        if {$verb eq "quit"} {
            break
        }
    }
}

::eco::server::serve
exit
