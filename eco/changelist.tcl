# ===========================================================================
# changelist.tcl       change list writer, reader and replay
# ===========================================================================

namespace eval eco::changelist {
    variable version 1
}

proc eco::changelist::fail {file number message} {
    set where [expr {$number > 0 ? "$file line $number" : $file}]
    error "ECO-0302: $where: $message" {} ECO-0302
}

# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------

# Writes the surviving edits of the log, numbered from 1, against the
# design and checksum that the log started from.
proc eco::changelist::write {file args} {
    variable version
    set design [eco::log::design]
    set checksum [eco::log::start_checksum]
    foreach {key value} $args {
        switch -- $key {
            -design   { set design $value }
            -checksum { set checksum $value }
            default   { error "ECO-0302: eco::changelist::write: unknown option $key" {} ECO-0302 }
        }
    }
    if {$design eq "" || ![regexp {^[0-9a-f]{64}$} $checksum]} {
        error "ECO-0302: the edit log has no start design and checksum" {} ECO-0302
    }

    set lines [eco::log::surviving]
    set text [list eco::begin -design $design -checksum $checksum -version $version]\n
    set number 0
    foreach line $lines {
        append text [list eco::edit [incr number] {*}$line]\n
    }
    append text [list eco::end -edits $number]\n

    set temporary $file.tmp
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $file
    return $number
}

# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

# Returns a dict of design, checksum, version and lines (each line without
# its number). Every line is parsed; nothing is evaluated.
proc eco::changelist::read {file} {
    variable version
    if {![file readable $file]} {
        fail $file 0 "cannot read the change list"
    }
    set channel [open $file r]
    set text [::read $channel]
    close $channel

    set result [dict create]
    set lines {}
    set state header
    set command ""
    set first 0
    set number 0
    foreach physical [split $text \n] {
        incr number
        if {$command eq ""} {
            set first $number
            if {[string trim $physical] eq "" || [string match "#*" [string trim $physical]]} {
                continue
            }
        }
        append command $physical
        if {![info complete $command]} {
            append command \n
            continue
        }
        if {[catch {llength $command}]} {
            fail $file $first "not a Tcl command"
        }
        set words $command
        set command ""

        switch -- $state {
            header {
                if {[lindex $words 0] ne "eco::begin"} {
                    fail $file $first "expected eco::begin, found '[lindex $words 0]'"
                }
                set options [lrange $words 1 end]
                if {[llength $options] != 6} {
                    fail $file $first "eco::begin takes -design, -checksum and -version"
                }
                foreach {key value} $options {
                    if {$key ni {-design -checksum -version}} {
                        fail $file $first "unknown option $key of eco::begin"
                    }
                    dict set result [string range $key 1 end] $value
                }
                foreach key {design checksum version} {
                    if {![dict exists $result $key]} {
                        fail $file $first "eco::begin needs -$key"
                    }
                }
                if {![regexp {^[0-9a-f]{64}$} [dict get $result checksum]]} {
                    fail $file $first "the checksum is not a SHA-256 in hex"
                }
                if {[dict get $result version] ne $version} {
                    fail $file $first "version [dict get $result version] is not supported"
                }
                set state edits
            }
            edits {
                if {[lindex $words 0] eq "eco::end"} {
                    if {[llength $words] != 3 || [lindex $words 1] ne "-edits"
                            || [lindex $words 2] ne [llength $lines]} {
                        fail $file $first "eco::end does not match the [llength $lines] edits read"
                    }
                    set state done
                    continue
                }
                if {[lindex $words 0] ne "eco::edit"} {
                    fail $file $first "expected eco::edit, found '[lindex $words 0]'"
                }
                if {[catch {eco::edits::parse $words} edit]} {
                    regsub {^ECO-0302: } $edit "" edit
                    fail $file $first $edit
                }
                if {[dict get $edit number] != [llength $lines] + 1} {
                    fail $file $first "edit [dict get $edit number] is out of order"
                }
                dict unset edit number
                lappend lines [eco::edits::line_of $edit]
            }
            done {
                fail $file $first "text after eco::end"
            }
        }
    }
    if {$command ne ""} {
        fail $file $first "unfinished command at the end of the file"
    }
    if {$state ne "done"} {
        fail $file 0 "no eco::end; the change list is truncated"
    }
    dict set result lines $lines
    return $result
}

# ---------------------------------------------------------------------------
# Replay
# ---------------------------------------------------------------------------

# Applies a change list to the loaded database through the edit log. The
# checksum and every line are checked before the first edit. A failure on
# the way undoes what was applied, so the database is left as it was.
proc eco::changelist::replay {file} {
    set list [read $file]

    set design [[eco::edits::block] getName]
    if {[dict get $list design] ne $design} {
        error "ECO-0301: $file is for design [dict get $list design],\
               the loaded design is $design" {} ECO-0301
    }
    set checksum [eco::checksum::design]
    if {[dict get $list checksum] ne $checksum} {
        error "ECO-0301: $file is for database [dict get $list checksum],\
               the loaded database is $checksum" {} ECO-0301
    }
    set lines [dict get $list lines]
    if {[catch {eco::edits::precheck $lines} message]} {
        regsub {^ECO-0302: } $message "" message
        error "ECO-0302: $file $message" {} ECO-0302
    }

    if {[eco::log::start_checksum] eq ""} {
        eco::log::init
    }
    set applied {}
    set number 0
    foreach line $lines {
        incr number
        if {[catch {eco::log::push $line} result]} {
            set problem $result
            foreach id [lreverse $applied] {
                if {[catch {eco::log::undo $id} message]} {
                    append problem "; undo failed: $message"
                }
            }
            if {[eco::checksum::design] ne $checksum} {
                append problem "; the database differs from the start"
            }
            regsub {^ECO-0302: } $problem "" problem
            error "ECO-0302: $file edit $number: $problem" {} ECO-0302
        }
        lappend applied $result
    }
    return [llength $applied]
}
