# ===========================================================================
# changelist.tcl       change list writer, reader and replay
# ===========================================================================

namespace eval eco::changelist {
    variable version 1

    # fillers of the database at the start of the log, name -> record
    variable start_fillers ""
}

proc eco::changelist::fail {file number message} {
    set where [expr {$number > 0 ? "$file line $number" : $file}]
    error "ECO-0302: $where: $message" {} ECO-0302
}

# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------

# Writes the surviving edits of the log, numbered from 1, against the
# design and checksum that the log started from, then the filler changes
# given with -fillers, and ends with the checksum of the design as it
# stands, which a replay must reach.
proc eco::changelist::write {file args} {
    variable version
    set design [eco::log::design]
    set checksum [eco::log::start_checksum]
    set fills {}
    foreach {key value} $args {
        switch -- $key {
            -design   { set design $value }
            -checksum { set checksum $value }
            -fillers  { set fills $value }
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
    foreach fill $fills {
        append text [list eco::fill {*}$fill]\n
    }
    append text [list eco::end -edits $number -fills [llength $fills] -result [eco::checksum::design]]\n

    set temporary $file.tmp
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $file
    return $number
}

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------

# Legalization clears the fillers around the cells that it places and fills
# the gaps again with new ones, outside the edit log. The change list
# carries the difference between the start's fillers and the result's, so
# that a replay gives the same placement and supply pins.

# Every filler as name -> {master x y orient status {pin net ...}}
proc eco::changelist::filler_records {} {
    set records [dict create]
    set spacer [dict create]
    foreach inst [[eco::edits::block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $spacer $master]} {
            dict set spacer $master [expr {[$master getType] eq "CORE_SPACER"}]
        }
        if {![dict get $spacer $master]} {
            continue
        }
        set supplies {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend supplies [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set records [$inst getName] [list [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] $supplies]
    }
    return $records
}

proc eco::changelist::remember_fillers {} {
    variable start_fillers
    set start_fillers [dict create records [filler_records]]
}

# Fill lines from the remembered start to the design as it stands:
# removals first, then additions.
proc eco::changelist::filler_changes {} {
    variable start_fillers
    if {$start_fillers eq ""} {
        error "ECO-0302: the fillers of the start were not recorded" {} ECO-0302
    }
    set start [dict get $start_fillers records]
    set now [filler_records]
    set lines {}
    dict for {name record} $start {
        if {![dict exists $now $name] || [dict get $now $name] ne $record} {
            lappend lines [list remove -inst $name]
        }
    }
    dict for {name record} $now {
        if {![dict exists $start $name] || [dict get $start $name] ne $record} {
            lassign $record master x y orient status supplies
            lappend lines [list add -inst $name -master $master -at [list $x $y] \
                -orient $orient -status $status -supplies $supplies]
        }
    }
    return $lines
}

# One fill line without its command word, as a dict of verb and options.
proc eco::changelist::parse_fill {words} {
    set verb [lindex $words 0]
    switch -- $verb {
        remove  { set keys {-inst} }
        add     { set keys {-inst -master -at -orient -status -supplies} }
        default { error "unknown fill verb '$verb'" }
    }
    set options [lrange $words 1 end]
    if {[llength $options] != 2 * [llength $keys]} {
        error "eco::fill $verb takes [join $keys {, }]"
    }
    set fill [dict create verb $verb]
    foreach {key value} $options {
        if {$key ni $keys || [dict exists $fill [string range $key 1 end]]} {
            error "eco::fill $verb: unexpected option $key"
        }
        dict set fill [string range $key 1 end] $value
    }
    if {$verb eq "add"} {
        set at [dict get $fill at]
        if {[llength $at] != 2 || ![string is integer -strict [lindex $at 0]]
                || ![string is integer -strict [lindex $at 1]]} {
            error "eco::fill add: -at needs two integers in database units"
        }
        if {[dict get $fill orient] ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
            error "eco::fill add: unknown orient [dict get $fill orient]"
        }
        if {[dict get $fill status] ni {PLACED SUGGESTED LOCKED FIRM FIXED COVER}} {
            error "eco::fill add: unknown status [dict get $fill status]"
        }
        if {[catch {llength [dict get $fill supplies]} count] || $count % 2} {
            error "eco::fill add: -supplies needs pin and net pairs"
        }
    }
    return $fill
}

# Checks every fill line against the database before anything changes.
proc eco::changelist::precheck_fills {fills} {
    set block [eco::edits::block]
    set removed [dict create]
    set added [dict create]
    set number 0
    foreach fill $fills {
        incr number
        set name [dict get $fill inst]
        set inst [$block findInst $name]
        if {[dict get $fill verb] eq "remove"} {
            if {$inst eq "NULL" || [dict exists $removed $name]} {
                error "fill $number: filler '$name' does not exist"
            }
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                error "fill $number: '$name' is not a filler"
            }
            dict set removed $name 1
            continue
        }
        if {($inst ne "NULL" && ![dict exists $removed $name]) || [dict exists $added $name]} {
            error "fill $number: instance '$name' exists already"
        }
        dict set added $name 1
        set master [[ord::get_db] findMaster [dict get $fill master]]
        if {$master eq "NULL" || [$master getType] ne "CORE_SPACER"} {
            error "fill $number: '[dict get $fill master]' is not a filler master"
        }
        foreach {pin net} [dict get $fill supplies] {
            if {[$master findMTerm $pin] eq "NULL"} {
                error "fill $number: [dict get $fill master] has no pin $pin"
            }
            if {[$block findNet $net] eq "NULL"} {
                error "fill $number: net '$net' does not exist"
            }
        }
    }
}

proc eco::changelist::make_filler {name master x y orient status supplies} {
    set block [eco::edits::block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create filler $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} $supplies {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
}

# Applies checked fill lines. On a failure what was applied is undone and
# the error raised again. Returns the undo list for undo_fills.
proc eco::changelist::apply_fills {fills} {
    set block [eco::edits::block]
    set undo {}
    foreach fill $fills {
        set name [dict get $fill inst]
        if {[catch {
            if {[dict get $fill verb] eq "remove"} {
                set inst [$block findInst $name]
                set supplies {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend supplies [[$iterm getMTerm] getName] [[$iterm getNet] getName]
                    }
                }
                set record [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                    [$inst getOrient] [$inst getPlacementStatus] $supplies]
                odb::dbInst_destroy $inst
                lappend undo [list make $name {*}$record]
            } else {
                make_filler $name [dict get $fill master] {*}[dict get $fill at] \
                    [dict get $fill orient] [dict get $fill status] [dict get $fill supplies]
                lappend undo [list destroy $name]
            }
        } message options]} {
            undo_fills $undo
            return -options $options $message
        }
    }
    return $undo
}

proc eco::changelist::undo_fills {undo} {
    set block [eco::edits::block]
    foreach step [lreverse $undo] {
        lassign $step action name
        if {$action eq "destroy"} {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                odb::dbInst_destroy $inst
            }
        } else {
            make_filler $name {*}[lrange $step 2 end]
        }
    }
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

    set result [dict create result ""]
    set lines {}
    set fills {}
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
            edits - fills {
                if {[lindex $words 0] eq "eco::end"} {
                    set counts [dict create -edits "" -fills 0 -result ""]
                    if {[llength $words] % 2 == 0} {
                        fail $file $first "eco::end takes -edits, -fills and -result"
                    }
                    foreach {key value} [lrange $words 1 end] {
                        if {![dict exists $counts $key]} {
                            fail $file $first "eco::end takes -edits, -fills and -result"
                        }
                        dict set counts $key $value
                    }
                    if {[dict get $counts -edits] ne [llength $lines]} {
                        fail $file $first "eco::end does not match the [llength $lines] edits read"
                    }
                    if {[dict get $counts -fills] ne [llength $fills]} {
                        fail $file $first "eco::end does not match the [llength $fills] fill lines read"
                    }
                    set sum [dict get $counts -result]
                    if {$sum ne "" && ![regexp {^[0-9a-f]{64}$} $sum]} {
                        fail $file $first "the result checksum is not a SHA-256 in hex"
                    }
                    dict set result result $sum
                    set state done
                    continue
                }
                if {[lindex $words 0] eq "eco::fill"} {
                    if {[catch {parse_fill [lrange $words 1 end]} fill]} {
                        fail $file $first $fill
                    }
                    lappend fills $fill
                    set state fills
                    continue
                }
                if {$state eq "fills"} {
                    fail $file $first "an edit after the fill lines"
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
    dict set result fills $fills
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
    if {[catch {precheck_fills [dict get $list fills]} message]} {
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

    # fillers, then the result that the run wrote
    set problem ""
    set code ECO-0302
    if {[catch {apply_fills [dict get $list fills]} undo]} {
        set problem "fill lines: $undo"
        set undo {}
    } elseif {[dict get $list result] ne ""} {
        set reached [eco::checksum::design]
        if {$reached ne [dict get $list result]} {
            set code ECO-0301
            set problem "the replayed design's checksum $reached is not the result's\
                [dict get $list result]"
        }
    }
    if {$problem ne ""} {
        undo_fills $undo
        foreach id [lreverse $applied] {
            if {[catch {eco::log::undo $id} message]} {
                append problem "; undo failed: $message"
            }
        }
        if {[eco::checksum::design] ne $checksum} {
            append problem "; the database differs from the start"
        }
        error "$code: $file $problem" {} $code
    }
    return [llength $applied]
}
