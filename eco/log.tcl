# ===========================================================================
# log.tcl              edit log with inverses and dependencies
# ===========================================================================

namespace eval eco::log {
    # id -> dict of line, inverse, reads, writes, after (ids it depends on)
    variable entries [dict create]
    variable live    {}
    variable next_id 1
    variable design   ""
    variable checksum ""
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# Start design and checksum
proc eco::log::init {} {
    variable entries
    variable live
    variable next_id
    variable design
    variable checksum
    set entries [dict create]
    set live {}
    set next_id 1
    set design [[eco::edits::block] getName]
    set checksum [eco::checksum::design]
    return $checksum
}

proc eco::log::design {} {
    variable design
    return $design
}

proc eco::log::start_checksum {} {
    variable checksum
    return $checksum
}

# ---------------------------------------------------------------------------
# Objects read and written
# ---------------------------------------------------------------------------

# Nets keyed by flat name
proc eco::log::net_key {name} {
    set net [eco::edits::find_net $name]
    if {$net ne ""} {
        return [list net [$net getName]]
    }
    return [list net $name]
}

proc eco::log::reads {line} {
    set keys {}
    foreach name [eco::edits::names $line] {
        lassign $name kind object
        if {$kind eq "net"} {
            lappend keys [net_key $object]
        } else {
            lappend keys $name
        }
    }
    return $keys
}

# Objects that an applied edit created or changed: new instances and nets,
# instances whose master, place or pins changed, every net whose pins
# changed and every pin that moved. A resize or a move changes only its
# instance, so later edits on its nets do not wait for it.
proc eco::log::writes {edit result} {
    set verb [dict get $edit verb]
    if {$verb in {resize place}} {
        return [list [list inst [dict get $edit inst]]]
    }
    set keys {}
    foreach name [dict get $result created] {
        if {[eco::edits::find_inst $name] ne ""} {
            lappend keys [list inst $name]
        } else {
            lappend keys [list net $name]
        }
    }
    if {$verb eq "swap_pins"} {
        lappend keys [list inst [dict get $edit inst]]
    }
    foreach net [dict get $result touched_nets] {
        lappend keys [list net $net]
    }
    foreach pin [dict get $result touched_pins] {
        lappend keys [list pin $pin]
    }
    return [lsort -unique $keys]
}

# ---------------------------------------------------------------------------
# Push and undo
# ---------------------------------------------------------------------------

# Applies one edit in this session and returns its id. The inverse is taken
# from the database before the edit.
proc eco::log::push {line} {
    variable entries
    variable live
    variable next_id

    set edit [eco::edits::parse $line]
    dict unset edit number
    set line [eco::edits::line_of $edit]
    set inverse [eco::edits::inverse $line]
    set reads [reads $line]
    set result [eco::edits::apply $line]
    if {[dict get $edit verb] ni {resize place}} {
        set reads [lsort -unique [concat $reads \
            [lmap net [dict get $result touched_nets] {list net $net}] \
            [lmap pin [dict get $result touched_pins] {list pin $pin}]]]
    }
    set writes [writes $edit $result]

    set after {}
    foreach id $live {
        set earlier [dict get $entries $id writes]
        foreach key $reads {
            if {$key in $earlier} {
                lappend after $id
                break
            }
        }
    }

    set id $next_id
    incr next_id
    dict set entries $id [dict create line $line inverse $inverse \
                              reads $reads writes $writes after $after]
    lappend live $id
    return $id
}

# Live dependants, direct or not
proc eco::log::dependants {id} {
    variable entries
    variable live
    check_live $id
    set found [dict create $id 1]
    foreach other $live {
        if {$other <= $id} {
            continue
        }
        foreach before [dict get $entries $other after] {
            if {[dict exists $found $before]} {
                dict set found $other 1
                break
            }
        }
    }
    dict unset found $id
    return [lsort -integer [dict keys $found]]
}

# Direct prerequisites
proc eco::log::depends {id} {
    variable entries
    variable live
    check_live $id
    set result {}
    foreach before [dict get $entries $id after] {
        if {$before in $live} {
            lappend result $before
        }
    }
    return $result
}

# Undoes ID after its dependants, newest first. Returns the inverse lines in
# the order applied, so that the caller can send them to every scene.
proc eco::log::undo {id} {
    variable entries
    variable live
    set order [lsort -integer -decreasing [concat [dependants $id] $id]]
    set applied {}
    foreach victim $order {
        set inverse [dict get $entries $victim inverse]
        if {[catch {eco::edits::apply $inverse} message]} {
            error "ECO-0302: undo of edit $victim failed after [llength $applied]\
                   inverses: $message" {} ECO-0302
        }
        set live [lsearch -all -inline -not -exact $live $victim]
        lappend applied $inverse
    }
    return $applied
}

proc eco::log::check_live {id} {
    variable live
    if {$id ni $live} {
        error "ECO-0302: edit $id is not in the log" {} ECO-0302
    }
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc eco::log::ids {} {
    variable live
    return $live
}

proc eco::log::line {id} {
    variable entries
    check_live $id
    return [dict get $entries $id line]
}

proc eco::log::inverse {id} {
    variable entries
    check_live $id
    return [dict get $entries $id inverse]
}

# Surviving edits in order
proc eco::log::surviving {} {
    variable entries
    variable live
    return [lmap id $live {dict get $entries $id line}]
}
