# ============================================================================
# scene.tcl             scene sessions, master side
# ============================================================================

namespace eval ::eco::scene {
    variable home [file dirname [file normalize [info script]]]

    # scene -> dict of channel, pid, mode, corner, role, log, state,
    # expected, reply, done, failure
    variable sessions [dict create]
    variable order {}
    variable sequence 0
    variable log_dir ""
    variable wake 0
    variable timed_out 0

    # unread output of each session
    variable buffers

    # time-outs in seconds, by verb
    variable timeouts [dict create load 7200 check_parasitics 3600 default 1800 quit 60]
}

proc ::eco::scene::scene_name {mode corner} {
    return "$mode:$corner"
}

proc ::eco::scene::names {} {
    variable order
    return $order
}

proc ::eco::scene::field {scene key} {
    variable sessions
    if {![dict exists $sessions $scene]} {
        error "ECO-0502: no scene $scene"
    }
    return [dict get $sessions $scene $key]
}

proc ::eco::scene::role {scene} {
    return [field $scene role]
}

proc ::eco::scene::mode {scene} {
    return [field $scene mode]
}

proc ::eco::scene::corner {scene} {
    return [field $scene corner]
}

proc ::eco::scene::set_timeout {verb seconds} {
    variable timeouts
    dict set timeouts $verb $seconds
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

proc ::eco::scene::server_script {} {
    variable home
    if {[info exists ::eco::home]} {
        return [file join $::eco::home scene_server.tcl]
    }
    return [file join $home scene_server.tcl]
}

proc ::eco::scene::open_session {scene mode corner role} {
    variable sessions
    variable order
    variable log_dir
    set program [auto_execok openroad]
    if {$program eq ""} {
        error "ECO-0501: openroad is not on the PATH"
    }
    set log_file [file join $log_dir "[string map {: .} $scene].log"]
    if {[catch {open $log_file w} log]} {
        error "ECO-0501: cannot write the log of scene $scene: $log"
    }
    set command [list {*}$program -no_init -no_splash -exit [server_script]]
    if {[catch {open "|$command 2>@1" r+} channel]} {
        close $log
        error "ECO-0501: scene $scene did not start: $channel"
    }
    fconfigure $channel -blocking 0 -translation binary -buffering none
    puts $log "# [join $command { }]"
    flush $log
    dict set sessions $scene [dict create channel $channel pid [pid $channel] \
        mode $mode corner $corner role $role log $log log_file $log_file \
        state header length 0 header_sequence 0 header_status "" \
        expected 0 reply "" done 1 failure ""]
    variable buffers
    set buffers($scene) ""
    lappend order $scene
    fileevent $channel readable [list ::eco::scene::readable $scene]
}

proc ::eco::scene::log_line {scene text} {
    variable sessions
    set log [dict get $sessions $scene log]
    puts $log $text
    flush $log
}

# Marks a session as failed and stops its process, so that a late reply
# can never be taken for the answer to a later request.
proc ::eco::scene::fail_session {scene message} {
    variable sessions
    variable wake
    if {![dict exists $sessions $scene]} {
        return
    }
    if {[dict get $sessions $scene failure] eq ""} {
        dict set sessions $scene failure $message
        log_line $scene "# failed: $message"
    }
    dict set sessions $scene done 1
    stop_process $scene
    incr wake
}

proc ::eco::scene::stop_process {scene} {
    variable sessions
    set channel [dict get $sessions $scene channel]
    if {$channel eq ""} {
        return
    }
    fileevent $channel readable {}
    foreach process [dict get $sessions $scene pid] {
        catch {exec kill $process}
    }
    catch {close $channel}
    dict set sessions $scene channel ""
}

# ----------------------------------------------------------------------------
# Reading replies
# ----------------------------------------------------------------------------

proc ::eco::scene::readable {scene} {
    variable sessions
    variable wake
    if {![dict exists $sessions $scene]} {
        return
    }
    set channel [dict get $sessions $scene channel]
    if {[catch {read $channel} data]} {
        fail_session $scene "read failed: $data"
        return
    }
    variable buffers
    append buffers($scene) $data
    parse $scene
    if {[dict exists $sessions $scene] && [dict get $sessions $scene channel] ne ""
            && [eof $channel]} {
        fail_session $scene "session exited"
    }
}

proc ::eco::scene::parse {scene} {
    variable sessions
    variable wake
    variable buffers
    while {[dict exists $sessions $scene] && [dict get $sessions $scene channel] ne ""} {
        set buffer $buffers($scene)
        if {[dict get $sessions $scene state] eq "header"} {
            set end [string first \n $buffer]
            if {$end < 0} {
                return
            }
            set line [string trimright [string range $buffer 0 [expr {$end - 1}]] \r]
            set buffers($scene) [string range $buffer [expr {$end + 1}] end]
            if {![string match @@ECO* $line]} {
                if {$line ne ""} {
                    log_line $scene $line
                }
                continue
            }
            if {![regexp {^@@ECO (\d+) (ok|error) (\d+)$} $line -> number status length]} {
                fail_session $scene "bad reply header: $line"
                return
            }
            set elapsed [expr {[dict exists $sessions $scene sent]
                ? [clock milliseconds] - [dict get $sessions $scene sent] : 0}]
            log_line $scene "< $number $status $length $elapsed ms"
            dict set sessions $scene state payload
            dict set sessions $scene header_sequence $number
            dict set sessions $scene header_status $status
            dict set sessions $scene length $length
            continue
        }

        set length [dict get $sessions $scene length]
        if {[string length $buffer] < $length + 1} {
            return
        }
        if {[string index $buffer $length] ne "\n"} {
            fail_session $scene "reply payload is not followed by a newline"
            return
        }
        set payload [encoding convertfrom utf-8 [string range $buffer 0 [expr {$length - 1}]]]
        set buffers($scene) [string range $buffer [expr {$length + 1}] end]
        dict set sessions $scene state header
        set number [dict get $sessions $scene header_sequence]
        if {[dict get $sessions $scene done] || $number != [dict get $sessions $scene expected]} {
            fail_session $scene "reply $number does not answer request [dict get $sessions $scene expected]"
            return
        }
        dict set sessions $scene reply [list [dict get $sessions $scene header_status] $payload]
        dict set sessions $scene done 1
        incr wake
    }
}

# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

# Sends each request of the list {scene verb arguments ...} before reading
# any reply, then waits for every reply. Returns a dict scene -> {status
# payload}; a session that fails, exits or times out gives ECO-0502.
proc ::eco::scene::exchange {requests} {
    variable sessions
    variable sequence
    variable timeouts
    variable wake

    foreach {scene verb arguments} $requests {
        if {![dict exists $sessions $scene]} {
            error "ECO-0502: no scene $scene"
        }
        if {[dict get $sessions $scene failure] ne ""} {
            error "ECO-0502: scene $scene is not running: [dict get $sessions $scene failure]"
        }
        if {![dict get $sessions $scene done]} {
            error "ECO-0502: scene $scene is still busy with request [dict get $sessions $scene expected]"
        }
    }

    set pending {}
    set limit 0
    set started [clock milliseconds]
    set verbs {}
    foreach {scene verb arguments} $requests {
        lappend verbs $verb
        set line "[incr sequence] [list $verb {*}$arguments]"
        if {[string first \n $line] >= 0} {
            fail_session $scene "request $sequence holds a newline"
            lappend pending $scene
            continue
        }
        dict set sessions $scene expected $sequence
        dict set sessions $scene reply ""
        dict set sessions $scene done 0
        set seconds [expr {[dict exists $timeouts $verb]
            ? [dict get $timeouts $verb] : [dict get $timeouts default]}]
        set limit [expr {max($limit, $seconds)}]
        log_line $scene "> $sequence $verb"
        dict set sessions $scene sent [clock milliseconds]
        if {[catch {
            puts -nonewline [dict get $sessions $scene channel] "$line\n"
            flush [dict get $sessions $scene channel]
        } message]} {
            fail_session $scene "write failed: $message"
        }
        lappend pending $scene
    }

    # wait for every reply or the time-out
    variable timed_out 0
    set timer [after [expr {int($limit * 1000)}] {
        set ::eco::scene::timed_out 1
        incr ::eco::scene::wake
    }]
    while {1} {
        set waiting {}
        foreach scene $pending {
            if {![dict get $sessions $scene done]} {
                lappend waiting $scene
            }
        }
        if {[llength $waiting] == 0} {
            break
        }
        if {$timed_out} {
            foreach scene $waiting {
                fail_session $scene "no reply within $limit s"
            }
            break
        }
        vwait ::eco::scene::wake
    }
    after cancel $timer
    charge [lsort -unique $verbs] [expr {[clock milliseconds] - $started}]

    set result [dict create]
    foreach scene $pending {
        set reply [dict get $sessions $scene reply]
        if {$reply ne ""} {
            dict set result $scene $reply
        } else {
            dict set result $scene [list failed \
                "ECO-0502: scene $scene: [dict get $sessions $scene failure]"]
        }
    }
    return $result
}

# Wall time of the exchanges by verb, so that a round's decision time can
# be split. Returns dict verb {count ms} when asked with no arguments.
proc ::eco::scene::charge {verbs milliseconds} {
    variable spent
    if {![info exists spent]} {
        set spent [dict create]
    }
    set verb [join $verbs +]
    lassign [expr {[dict exists $spent $verb] ? [dict get $spent $verb] : {0 0}}] count total
    dict set spent $verb [list [incr count] [expr {$total + $milliseconds}]]
}

proc ::eco::scene::spent {{reset 0}} {
    variable spent
    if {![info exists spent]} {
        set spent [dict create]
    }
    set result $spent
    if {$reset} {
        set spent [dict create]
    }
    return $result
}

# Raises the first error of an exchange, naming its scene.
proc ::eco::scene::payloads {replies} {
    set result [dict create]
    set errors {}
    dict for {scene reply} $replies {
        lassign $reply status payload
        if {$status eq "ok"} {
            dict set result $scene $payload
            continue
        }
        if {![string match ECO-* $payload]} {
            set payload "ECO-0502: $payload"
        }
        if {$status eq "failed"} {
            lappend errors $payload
        } else {
            regexp {^(ECO-\d+): (.*)$} $payload -> code text
            lappend errors "$code: scene $scene: $text"
        }
    }
    if {[llength $errors] > 0} {
        error [join $errors "\n"]
    }
    return $result
}

proc ::eco::scene::request {scene verb args} {
    set replies [exchange [list $scene $verb $args]]
    return [dict get [payloads $replies] $scene]
}

proc ::eco::scene::broadcast {verb args} {
    variable order
    set requests {}
    foreach scene $order {
        lappend requests $scene $verb $args
    }
    return [payloads [exchange $requests]]
}

# ----------------------------------------------------------------------------
# Start and stop
# ----------------------------------------------------------------------------

# One session for each mode and corner. The loads run at most `threads` at
# once. The parasitic check must pass in every scene before anything else
# is asked of them.
proc ::eco::scene::start_all {config {directory ""}} {
    variable log_dir
    variable order
    close_all

    if {$directory eq ""} {
        set directory [file join [pwd] eco_scenes]
    }
    if {[catch {file mkdir $directory} message]} {
        error "ECO-0501: cannot make the scene log folder $directory: $message"
    }
    set log_dir [file normalize $directory]

    set options [dict get $config options]
    set threads [dict get $options threads]
    set requests {}
    try {
        dict for {mode mode_info} [dict get $config modes] {
            dict for {corner corner_info} [dict get $config corners] {
                set scene [scene_name $mode $corner]
                open_session $scene $mode $corner [dict get $corner_info role]
                lappend requests $scene load [list [dict create \
                    db      [dict get $config database] \
                    liberty [dict get $corner_info liberty] \
                    sdc     [dict get $mode_info sdc] \
                    spef    [dict get $corner_info spef] \
                    mode    $mode \
                    corner  $corner \
                    vars    [dict get $mode_info vars]]]
            }
        }

        # loads in waves
        set loads [dict create]
        for {set first 0} {$first < [llength $requests]} {incr first [expr {3 * $threads}]} {
            set wave [lrange $requests $first [expr {$first + 3 * $threads - 1}]]
            set loads [dict merge $loads [exchange $wave]]
        }
        if {[catch {payloads $loads} loaded]} {
            # an unmatched SPEF net keeps its parasitic-check code
            regsub -all -line {^ECO-(?!0201)\d+:} $loaded {ECO-0501:} message
            error $message
        }

        # parasitic check
        set tolerances [list [dict get $options parasitic_tol_ff] [dict get $options parasitic_tol_pct]]
        set checks [payloads [exchange [concat {*}[lmap scene $order {
            list $scene check_parasitics $tolerances}]]]]
        set faults {}
        set reported [dict create]
        dict for {scene result} $checks {
            set corner [corner $scene]
            if {[dict exists $reported $corner]} {
                continue
            }
            set lines {}
            foreach entry [dict get $result short] {
                lassign $entry net loaded total missing
                lappend lines "  $net missing $missing fF (loaded $loaded fF, SPEF $total fF)"
            }
            foreach net [dict get $result unannotated] {
                lappend lines "  $net has loads and no parasitics"
            }
            foreach net [dict get $result unmatched] {
                lappend lines "  SPEF net $net matches no net of the netlist"
            }
            if {[llength $lines] > 0} {
                dict set reported $corner 1
                lappend faults "corner $corner (scene $scene):" {*}$lines
            }
        }
        if {[llength $faults] > 0} {
            error "ECO-0201: parasitic check failed\n[join $faults \n]"
        }
        if {[llength [info commands ::eco::say]]} {
            dict for {scene result} $checks {
                lassign [dict get $result worst] net difference
                ::eco::say [format "scene %s: parasitic check passed on %d nets,\
                    largest loaded-minus-SPEF difference %.4f fF (%s)" \
                    $scene [dict get $result checked] $difference $net]
            }
        }
    } on error {message options} {
        close_all
        if {![string match ECO-* $message]} {
            set message "ECO-0501: $message"
        }
        return -code error -errorcode [dict get $options -errorcode] $message
    }
    return $loaded
}

proc ::eco::scene::close_all {} {
    variable sessions
    variable order
    set live {}
    foreach scene $order {
        if {[dict get $sessions $scene failure] eq ""} {
            lappend live $scene quit {}
        }
    }
    if {[llength $live] > 0} {
        catch {exchange $live}
    }
    foreach scene $order {
        dict set sessions $scene failure closed
        stop_process $scene
        catch {close [dict get $sessions $scene log]}
    }
    set sessions [dict create]
    set order {}
}
