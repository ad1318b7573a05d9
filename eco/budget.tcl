# ============================================================================
# budget.tcl            Cell area budget and setup displacement
# ============================================================================

namespace eval ::eco::budget {
    variable start_area 0.0
    variable total      0.0
    variable reserve    [dict create hold 0.0 electrical 0.0]
    variable estimate   [dict create hold 0.0 electrical 0.0]
    # id -> {kind area gain hold_charge}
    variable entries    [dict create]
    variable ready      0
}

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

# The hold and electrical shares are reserved before setup spends anything.
# When they exceed the budget, hold is served first.
proc ::eco::budget::init {area pct hold_need electrical_need} {
    variable start_area
    variable total
    variable reserve
    variable estimate
    variable entries
    variable ready
    if {![string is double -strict $area] || $area <= 0} {
        error "budget: start area '$area' is not a positive number"
    }
    if {![string is double -strict $pct] || $pct < 0} {
        error "budget: percentage '$pct' is not a non-negative number"
    }
    set start_area [expr {double($area)}]
    set total [expr {$start_area * $pct / 100.0}]
    set estimate [dict create hold [expr {double($hold_need)}] electrical [expr {double($electrical_need)}]]
    set hold [expr {min(double($hold_need), $total)}]
    set electrical [expr {min(double($electrical_need), $total - $hold)}]
    set reserve [dict create hold $hold electrical $electrical]
    set entries [dict create]
    set ready 1
}

# Area that hold repair needs: for each violating endpoint, enough cells of
# the cell with the most delay per area to cover its deficit and margin.
proc ::eco::budget::hold_need {deficits margin cells} {
    set best ""
    dict for {master figures} $cells {
        set delay [dict get $figures delay]
        set area [dict get $figures area]
        if {$delay <= 0 || $area <= 0} {
            continue
        }
        if {$best eq "" || double($area) / $delay < double([lindex $best 0]) / [lindex $best 1]} {
            set best [list $area $delay]
        }
    }
    if {$best eq ""} {
        return 0.0
    }
    lassign $best area delay
    set need 0.0
    foreach deficit $deficits {
        set need [expr {$need + ceil(double($deficit + $margin) / $delay) * $area}]
    }
    return $need
}

# Area that electrical repair needs: one buffer for every violating net and
# one more for every fanout limit that a net exceeds.
proc ::eco::budget::electrical_need {violations buffer_area} {
    set need 0.0
    foreach violation $violations {
        set count 1
        if {[dict exists $violation kind] && [dict get $violation kind] eq "fanout"
                && [dict exists $violation limit] && [dict get $violation limit] > 0} {
            set count [expr {int(ceil(double([dict get $violation value]) / [dict get $violation limit])) - 1}]
            set count [expr {max($count, 1)}]
        }
        set need [expr {$need + $count * $buffer_area}]
    }
    return $need
}

# ----------------------------------------------------------------------------
# Spending
# ----------------------------------------------------------------------------

proc ::eco::budget::spent {{kind ""}} {
    variable entries
    set sum [dict create setup 0.0 hold 0.0 electrical 0.0]
    dict for {id entry} $entries {
        set entry_kind [dict get $entry kind]
        dict set sum $entry_kind [expr {[dict get $sum $entry_kind] + [dict get $entry area]}]
    }
    if {$kind eq ""} {
        return $sum
    }
    return [dict get $sum $kind]
}

proc ::eco::budget::hold_charges {} {
    variable entries
    set charges 0.0
    dict for {id entry} $entries {
        set charges [expr {$charges + [dict get $entry hold_charge]}]
    }
    return $charges
}

proc ::eco::budget::free {} {
    variable total
    set used 0.0
    dict for {kind area} [spent] {
        set used [expr {$used + $area}]
    }
    return [expr {$total - $used}]
}

# Room left for one kind. Setup sees the budget less the reserves (the hold
# reserve grown by the hold slack that setup edits consumed), or less what
# hold and electrical repair already spent where that is more.
proc ::eco::budget::room {kind} {
    variable total
    variable reserve
    need_ready
    set free [free]
    if {$kind ne "setup"} {
        return $free
    }
    set used [spent]
    set hold [expr {max([dict get $reserve hold] + [hold_charges], [dict get $used hold])}]
    set electrical [expr {max([dict get $reserve electrical], [dict get $used electrical])}]
    set room [expr {$total - $hold - $electrical - [dict get $used setup]}]
    return [expr {min($room, $free)}]
}

proc ::eco::budget::fits {kind area {hold_charge 0.0}} {
    if {$area <= 0 && $hold_charge <= 0} {
        return 1
    }
    return [expr {$area + ($kind eq "setup" ? $hold_charge : 0.0) <= [room $kind] + 1e-9}]
}

proc ::eco::budget::charge {id kind area {gain 0.0} {hold_charge 0.0}} {
    variable entries
    need_ready
    if {$kind ni {setup hold electrical}} {
        error "budget: unknown kind '$kind'"
    }
    if {[dict exists $entries $id]} {
        error "budget: edit $id charged twice"
    }
    dict set entries $id [dict create kind $kind area [expr {double($area)}] \
        gain [expr {double($gain)}] hold_charge [expr {double($hold_charge)}]]
}

proc ::eco::budget::release {id} {
    variable entries
    if {[dict exists $entries $id]} {
        dict unset entries $id
        return 1
    }
    return 0
}

proc ::eco::budget::entry {id} {
    variable entries
    if {[dict exists $entries $id]} {
        return [dict get $entries $id]
    }
    return {}
}

# Setup edits to displace so that AREA fits, least gain per area first.
# Only ids in ELIGIBLE are considered when it is given. Returns {} when even
# every eligible edit would not free enough.
proc ::eco::budget::victims {area {eligible *}} {
    variable entries
    set missing [expr {$area - [free]}]
    if {$missing <= 1e-9} {
        return {}
    }
    set ranked {}
    dict for {id entry} $entries {
        if {[dict get $entry kind] ne "setup" || [dict get $entry area] <= 0} {
            continue
        }
        if {$eligible ne "*" && $id ni $eligible} {
            continue
        }
        lappend ranked [list $id [expr {double([dict get $entry gain]) / [dict get $entry area]}] [dict get $entry area]]
    }
    set chosen {}
    set freed 0.0
    foreach item [lsort -real -index 1 $ranked] {
        lassign $item id ratio item_area
        lappend chosen $id
        set freed [expr {$freed + $item_area}]
        if {$freed >= $missing - 1e-9} {
            return $chosen
        }
    }
    return {}
}

proc ::eco::budget::need_ready {} {
    variable ready
    if {!$ready} {
        error "budget: not initialized"
    }
}

# ----------------------------------------------------------------------------
# Figures for the report
# ----------------------------------------------------------------------------

proc ::eco::budget::summary {} {
    variable start_area
    variable total
    variable reserve
    variable estimate
    need_ready
    return [dict create start_area $start_area budget $total \
        estimate $estimate reserve $reserve spent [spent] \
        hold_charges [hold_charges] free [free]]
}
