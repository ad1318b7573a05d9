# ============================================================================
# estimate.tcl          net estimates, saved and restored parasitics
# ============================================================================

namespace eval ::eco::estimate {
    # SPEF of the scene and the check tolerances
    variable spef ""
    variable tolerance {0.01 0.1}

    # length classes: upper bound in um, then per class
    # {count intercept_ff ff_per_um ohm_per_um}
    variable bounds {5 20 50 200 1.0e9}
    variable classes {}

    # saved states of each net, oldest first
    variable saved [dict create]

    variable sample_cap 4000
    variable sample_res 600
}

# ----------------------------------------------------------------------------
# Net topology
# ----------------------------------------------------------------------------

proc ::eco::estimate::block {} {
    return [ord::get_db_block]
}

proc ::eco::estimate::microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Database net of a name, or "" when the net is gone.
proc ::eco::estimate::db_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

# Pins of a net with their places in um: dict with drivers and loads, each
# a list of {pin x y}, where pin is the timer's pin.
proc ::eco::estimate::topology {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set entry [list $pin [microns $x] [microns $y]]
        if {[$pin is_driver]} {
            lappend drivers $entry
        } elseif {[$pin is_load]} {
            lappend loads $entry
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {$pin eq "NULL"} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            set x 0
            set y 0
        }
        set entry [list $pin [microns $x] [microns $y]]
        if {[$pin is_driver]} {
            lappend drivers $entry
        } elseif {[$pin is_load]} {
            lappend loads $entry
        }
    }
    return [dict create drivers $drivers loads $loads]
}

proc ::eco::estimate::pin_names {topology} {
    set names {}
    foreach entry [concat [dict get $topology drivers] [dict get $topology loads]] {
        lappend names [sta::get_full_name [lindex $entry 0]]
    }
    return [lsort $names]
}

proc ::eco::estimate::half_perimeter {topology} {
    set points [concat [dict get $topology drivers] [dict get $topology loads]]
    if {[llength $points] == 0} {
        return 0.0
    }
    lassign [lindex $points 0] pin x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach point $points {
        lassign $point pin x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc ::eco::estimate::class_of {length} {
    variable bounds
    set index 0
    foreach bound $bounds {
        if {$length < $bound} {
            return $index
        }
        incr index
    }
    return [expr {[llength $bounds] - 1}]
}

# SPEF name of a database net: the SPEF escapes every special character,
# the database only brackets.
proc ::eco::estimate::record_name {name} {
    variable spef
    if {$spef eq ""} {
        return ""
    }
    set totals [eco::parasitics::spef_totals $spef]
    if {[dict exists $totals $name]} {
        return $name
    }
    variable record_names
    if {![info exists record_names]} {
        set record_names [dict create]
        set bus [eco::parasitics::spef_info $spef bus]
        dict for {record total} $totals {
            dict set record_names [eco::parasitics::sta_name $record $bus] $record
        }
    }
    if {[dict exists $record_names $name]} {
        return [dict get $record_names $name]
    }
    return ""
}

# Pins of the record, as sorted timer names. A pin of an instance removed
# since the extraction keeps its node name, so that the record no longer
# matches the net.
proc ::eco::estimate::record_pins {record} {
    variable spef
    set names {}
    dict for {node pin} [dict get [eco::parasitics::record_network $spef $record 1] pins] {
        lappend names [expr {$pin eq "" ? "removed:$node" : [sta::get_full_name $pin]}]
    }
    return [lsort $names]
}

# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

# Fits wire capacitance against half-perimeter length, and resistance per
# um of driver-to-load distance, for each length class, from the scene's
# own extracted nets. Returns the classes.
proc ::eco::estimate::calibrate {} {
    variable spef
    variable bounds
    variable classes
    variable sample_cap
    variable sample_res
    if {$spef eq ""} {
        error "ECO-0502: no SPEF loaded for calibration"
    }
    set totals [eco::parasitics::spef_totals $spef]
    set names [dict keys $totals]
    set step [expr {max(1, [llength $names] / $sample_cap)}]
    set class_count [llength $bounds]
    for {set index 0} {$index < $class_count} {incr index} {
        set cap_points($index) {}
        set res_sum($index) 0.0
        set distance_sum($index) 0.0
        set res_nets($index) 0
    }

    for {set position 0} {$position < [llength $names]} {incr position $step} {
        set record [lindex $names $position]
        set net [db_net [eco::parasitics::sta_name $record [eco::parasitics::spef_info $spef bus]]]
        if {$net eq "" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set topology [topology $net]
        if {[llength [dict get $topology drivers]] != 1 || [llength [dict get $topology loads]] == 0} {
            continue
        }
        set length [half_perimeter $topology]
        set index [class_of $length]
        lappend cap_points($index) [list $length [dict get $totals $record]]

        # path resistance from the record, on a smaller sample
        if {$res_nets($index) >= $sample_res / $class_count} {
            continue
        }
        set network [eco::parasitics::record_network $spef $record]
        lassign [lindex [dict get $topology drivers] 0] driver x0 y0
        set root ""
        dict for {node pin} [dict get $network pins] {
            if {$pin eq $driver} {
                set root $node
            }
        }
        if {$root eq ""} {
            continue
        }
        set resistance [path_resistance $network $root]
        foreach load [dict get $topology loads] {
            lassign $load pin x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            dict for {node node_pin} [dict get $network pins] {
                if {$node_pin eq $pin && [dict exists $resistance $node] && $distance > 0.5} {
                    set res_sum($index) [expr {$res_sum($index) + [dict get $resistance $node]}]
                    set distance_sum($index) [expr {$distance_sum($index) + $distance}]
                }
            }
        }
        incr res_nets($index)
    }

    # fit each class, borrowing from the overall figures where a class is thin
    set all_points {}
    set all_res 0.0
    set all_distance 0.0
    for {set index 0} {$index < $class_count} {incr index} {
        lappend all_points {*}$cap_points($index)
        set all_res [expr {$all_res + $res_sum($index)}]
        set all_distance [expr {$all_distance + $distance_sum($index)}]
    }
    if {[llength $all_points] == 0} {
        error "ECO-0502: no extracted net to calibrate estimates from"
    }
    lassign [fit $all_points] overall_intercept overall_slope
    set overall_ohms [expr {$all_distance > 0 ? $all_res / $all_distance : 0.0}]
    set classes {}
    for {set index 0} {$index < $class_count} {incr index} {
        set points $cap_points($index)
        if {[llength $points] >= 20} {
            lassign [fit $points] intercept slope
        } else {
            set intercept $overall_intercept
            set slope $overall_slope
        }
        if {$distance_sum($index) > 10.0} {
            set ohms [expr {$res_sum($index) / $distance_sum($index)}]
        } else {
            set ohms $overall_ohms
        }
        lappend classes [list [llength $points] $intercept $slope $ohms]
    }
    return $classes
}

# Least squares of total capacitance on length. A negative slope or
# intercept is not physical and falls back to the ratio of the sums.
proc ::eco::estimate::fit {points} {
    set count [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set denominator [expr {$count * $sum_xx - $sum_x * $sum_x}]
    if {$count >= 2 && $denominator > 1.0e-9} {
        set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $denominator}]
        set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
        if {$slope > 0.0 && $intercept >= 0.0} {
            return [list $intercept $slope]
        }
    }
    if {$sum_x > 0.0} {
        return [list 0.0 [expr {$sum_y / $sum_x}]]
    }
    return [list [expr {$sum_y / $count}] 0.0]
}

# Resistance from the root to every node over a spanning tree.
proc ::eco::estimate::path_resistance {network root} {
    set adjacent [dict get $network adjacent]
    set result [dict create $root 0.0]
    set stack [list $root]
    while {[llength $stack] > 0} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {![dict exists $adjacent $node]} {
            continue
        }
        foreach edge [dict get $adjacent $node] {
            lassign $edge other ohms
            if {![dict exists $result $other]} {
                dict set result $other [expr {[dict get $result $node] + $ohms}]
                lappend stack $other
            }
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# A trunk from each driver to the loads' centre, and a branch from there to
# each load, with the class's wire capacitance shared by length. A star of
# one branch a load gives each far load only its own share of the wire, so
# a cluster of far loads looked fast; the trunk carries them all.
# Returns the wire capacitance given, in fF.
proc ::eco::estimate::estimate_net {net {shape trunk}} {
    variable classes
    if {[llength $classes] == 0} {
        set classes [calibrate]
    }
    set topology [topology $net]
    set loads [dict get $topology loads]
    set length [half_perimeter $topology]
    lassign [lindex $classes [class_of $length]] count intercept slope ohms
    set wire_ff [expr {$intercept + $slope * $length}]

    # loads' centre
    set hub_x 0.0
    set hub_y 0.0
    foreach load $loads {
        lassign $load pin x y
        set hub_x [expr {$hub_x + $x / [llength $loads]}]
        set hub_y [expr {$hub_y + $y / [llength $loads]}]
    }

    foreach driver [dict get $topology drivers] {
        lassign $driver driver_pin x0 y0
        set trunk 0.0
        set from_x $x0
        set from_y $y0
        if {$shape eq "trunk" && [llength $loads] > 1} {
            set trunk [expr {abs($hub_x - $x0) + abs($hub_y - $y0)}]
            set from_x $hub_x
            set from_y $hub_y
        }
        set distances {}
        set sum $trunk
        foreach load $loads {
            lassign $load pin x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            lappend distances $distance
            set sum [expr {$sum + $distance}]
        }
        set pins [dict create root $driver_pin]
        set caps [dict create root 0.0]
        set adjacent [dict create]
        set branch_root root
        if {$trunk > 0.0} {
            set trunk_f [expr {$wire_ff * $trunk / $sum * 1.0e-15}]
            set trunk_ohms [expr {max(1.0e-3, $ohms * $trunk)}]
            dict set caps root [expr {$trunk_f / 2.0}]
            dict set caps hub [expr {$trunk_f / 2.0}]
            dict lappend adjacent root [list hub $trunk_ohms]
            dict lappend adjacent hub [list root $trunk_ohms]
            set branch_root hub
        }
        set index 0
        foreach load $loads distance $distances {
            set share [expr {$sum > 0.0 ? $distance / $sum : 1.0 / [llength $loads]}]
            set branch_f [expr {$wire_ff * $share * 1.0e-15}]
            set node "load$index"
            dict set pins $node [lindex $load 0]
            dict set caps $node [expr {$branch_f / 2.0}]
            dict set caps $branch_root [expr {[dict get $caps $branch_root] + $branch_f / 2.0}]
            set branch_ohms [expr {max(1.0e-3, $ohms * $distance)}]
            dict lappend adjacent $branch_root [list $node $branch_ohms]
            dict lappend adjacent $node [list $branch_root $branch_ohms]
            incr index
        }
        if {[llength $loads] == 0} {
            dict set caps root [expr {$wire_ff * 1.0e-15}]
        }
        set network [dict create pins $pins caps $caps adjacent $adjacent]
        foreach min_max {min max} {
            eco::parasitics::set_model $driver_pin $min_max \
                [eco::parasitics::reduce $network root $min_max]
        }
    }
    return $wire_ff
}

# Nets whose drivers the timer finds no parasitics for.
proc ::eco::estimate::missing {names} {
    sta::find_delays
    set result {}
    foreach name $names {
        set net [db_net $name]
        if {$net eq "" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set topology [topology $net]
        if {[llength [dict get $topology loads]] == 0} {
            continue
        }
        foreach driver [dict get $topology drivers] {
            if {[sta::find_pi_elmore [lindex $driver 0] rise max] eq ""} {
                lappend result $name
                break
            }
        }
    }
    return $result
}

# Gives a net back its extracted parasitics when its pins are those of its
# record, the record's wires adjusted to the new pins when it keeps its
# driver, or an estimate otherwise. Returns the wire capacitance in fF.
proc ::eco::estimate::refill {name} {
    variable spef
    set net [db_net $name]
    set record [record_name $name]
    if {$record ne "" && [record_pins $record] eq [pin_names [topology $net]]} {
        eco::parasitics::annotate $spef [list $record]
        return [loaded $name]
    }
    if {$record ne ""} {
        set wire_ff [from_record $net $record]
        if {$wire_ff ne ""} {
            return $wire_ff
        }
    }
    return [estimate_net $net]
}

# A net that still exists, has a record, and no longer has the record's
# pins.
proc ::eco::estimate::off_record {name} {
    set net [db_net $name]
    if {$net eq "" || [$net getSigType] in {POWER GROUND}} {
        return 0
    }
    set record [record_name $name]
    if {$record eq ""} {
        return 0
    }
    return [expr {[record_pins $record] ne [pin_names [topology $net]]}]
}

# Place of a timer pin in um: {found x y}.
proc ::eco::estimate::pin_place {pin} {
    if {![llength [info commands ::sta::sta_to_db_pin]]} {
        return {0 0.0 0.0}
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        return [list 1 [microns $x] [microns $y]]
    }
    set bterm [[block] findBTerm [sta::get_full_name $pin]]
    if {$bterm ne "NULL"} {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list 1 [microns $x] [microns $y]]
        }
    }
    return {0 0.0 0.0}
}

# The extracted wires of a net whose loads changed but whose driver did
# not, as the router is likely to leave them: a pin that left the net
# leaves its branch, which is cut back to the remaining pins, and a pin
# that joined is hung on the node of the nearest extracted pin by a stub
# of the class's capacitance and resistance per um. A buffer at the far
# end of a long net thus keeps the long trunk, while one near the driver
# takes the far branches away. Returns the wire capacitance in fF, or ""
# where the record does not serve (another driver, several drivers).
proc ::eco::estimate::from_record {net record} {
    variable spef
    variable classes
    if {[llength $classes] == 0} {
        set classes [calibrate]
    }
    set topology [topology $net]
    set drivers [dict get $topology drivers]
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver_name [sta::get_full_name [lindex $drivers 0 0]]
    set joined [dict create]
    foreach entry [concat $drivers [dict get $topology loads]] {
        dict set joined [sta::get_full_name [lindex $entry 0]] $entry
    }

    # record pins that stay; a removed instance's pin leaves its branch
    set network [eco::parasitics::record_network $spef $record 1]
    set caps [dict get $network caps]
    set adjacent [dict get $network adjacent]
    set kept [dict create]
    set placed {}
    set root ""
    dict for {node pin} [dict get $network pins] {
        if {$pin eq ""} {
            continue
        }
        set name [sta::get_full_name $pin]
        lassign [pin_place $pin] found x y
        if {$found} {
            lappend placed [list $node $x $y]
        }
        if {[dict exists $joined $name]} {
            dict set kept $node $pin
            dict unset joined $name
            if {$name eq $driver_name} {
                set root $node
            }
        }
    }
    if {$root eq "" || [llength $placed] == 0} {
        return ""
    }

    # stubs for the pins that joined
    lassign [lindex $classes [class_of [half_perimeter $topology]]] count intercept slope ohms
    set index 0
    dict for {name entry} $joined {
        lassign $entry pin x y
        set nearest ""
        set best 1.0e30
        foreach place $placed {
            lassign $place node node_x node_y
            set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $node
            }
        }
        set node "joined[incr index]"
        set stub_ohms [expr {max(1.0e-3, $ohms * $best)}]
        dict set caps $node [expr {$slope * $best * 1.0e-15}]
        dict lappend adjacent $nearest [list $node $stub_ohms]
        dict lappend adjacent $node [list $nearest $stub_ohms]
        dict set kept $node $pin
    }

    # cut back branches that lead to no pin
    set order {}
    set parent($root) ""
    set stack [list $root]
    while {[llength $stack] > 0} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $node
        foreach edge [eco::parasitics::value_of $adjacent $node {}] {
            set other [lindex $edge 0]
            if {![info exists parent($other)]} {
                set parent($other) $node
                lappend stack $other
            }
        }
    }
    set needed [dict create]
    foreach node [dict keys $kept] {
        while {$node ne "" && [info exists parent($node)] && ![dict exists $needed $node]} {
            dict set needed $node 1
            set node $parent($node)
        }
    }
    set pruned_caps [dict create]
    set pruned_adjacent [dict create]
    set wire_ff 0.0
    foreach node $order {
        if {![dict exists $needed $node]} {
            continue
        }
        set cap [eco::parasitics::value_of $caps $node 0.0]
        dict set pruned_caps $node $cap
        set wire_ff [expr {$wire_ff + $cap * 1.0e15}]
        foreach edge [eco::parasitics::value_of $adjacent $node {}] {
            if {[dict exists $needed [lindex $edge 0]]} {
                dict lappend pruned_adjacent $node $edge
            }
        }
    }
    set kept [dict filter $kept script {node pin} {dict exists $needed $node}]
    set pruned [dict create pins $kept caps $pruned_caps adjacent $pruned_adjacent]
    foreach min_max {min max} {
        eco::parasitics::set_model [lindex $drivers 0 0] $min_max \
            [eco::parasitics::reduce $pruned $root $min_max]
    }
    return $wire_ff
}

# list of net, estimated total
proc ::eco::estimate::nets {names} {
    set result {}
    foreach name $names {
        set net [db_net $name]
        if {$net eq ""} {
            continue
        }
        lappend result [list $name [format %.4f [estimate_net $net]]]
    }
    return $result
}

proc ::eco::estimate::loaded {name} {
    set pin [lindex [dict get [topology [db_net $name]] drivers] 0 0]
    if {$pin eq ""} {
        return 0.0
    }
    # A new net inside a module can have no timer net on its driver pin in a
    # hierarchical session; it is then looked up by its flat name.
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        set net [eco::parasitics::find_net $name]
    }
    if {$net eq ""} {
        return 0.0
    }
    return [eco::parasitics::loaded $net]
}

# ----------------------------------------------------------------------------
# Saved parasitics
# ----------------------------------------------------------------------------

# The reduced models that the timer holds for every driver of a net, with
# the pins the net had, so that they can be put back exactly.
proc ::eco::estimate::snapshot {net} {
    set topology [topology $net]
    set models {}
    foreach driver [dict get $topology drivers] {
        set driver_pin [lindex $driver 0]
        foreach rise_fall {rise fall} {
            foreach min_max {min max} {
                set pi [sta::find_pi_elmore $driver_pin $rise_fall $min_max]
                if {$pi eq ""} {
                    continue
                }
                set elmores {}
                foreach load [dict get $topology loads] {
                    set load_pin [lindex $load 0]
                    set elmore [sta::find_elmore $driver_pin $load_pin $rise_fall $min_max]
                    if {$elmore ne ""} {
                        lappend elmores $load_pin $elmore
                    }
                }
                lappend models [list $driver_pin $rise_fall $min_max $pi $elmores]
            }
        }
    }
    return [dict create pins [pin_names $topology] models $models]
}

proc ::eco::estimate::save {names} {
    variable saved
    sta::find_delays
    set count 0
    foreach name $names {
        set net [db_net $name]
        if {$net eq ""} {
            continue
        }
        dict lappend saved $name [snapshot $net]
        incr count
    }
    return $count
}

# Puts back the newest saved state whose pins match the net's pins now,
# and forgets the states saved after it. A net that matches no saved state
# is refilled from its record or estimated. Returns list of net, restored
# total in fF. A net that is back on its record must carry the record's
# total.
proc ::eco::estimate::restore {names} {
    variable saved
    variable spef
    variable tolerance
    lassign $tolerance tol_ff tol_pct
    set result {}
    set short {}
    foreach name $names {
        set net [db_net $name]
        if {$net eq ""} {
            continue
        }
        set pins [pin_names [topology $net]]
        set states [expr {[dict exists $saved $name] ? [dict get $saved $name] : {}}]
        set match -1
        for {set index [expr {[llength $states] - 1}]} {$index >= 0} {incr index -1} {
            if {[dict get [lindex $states $index] pins] eq $pins} {
                set match $index
                break
            }
        }
        if {$match >= 0} {
            set kept [lrange $states 0 [expr {$match - 1}]]
            if {[llength $kept] == 0} {
                dict unset saved $name
            } else {
                dict set saved $name $kept
            }
        }

        # A net back on its record's pins takes the record itself. A saved
        # state can hold reduced models alone, where an earlier edit of the
        # net's cells left the timer no wire network, and its wire total
        # would then read zero.
        set record [record_name $name]
        set on_record [expr {$record ne "" && [record_pins $record] eq $pins}]
        if {$match >= 0 && !$on_record} {
            foreach model [dict get [lindex $states $match] models] {
                lassign $model driver_pin rise_fall min_max pi elmores
                lassign $pi c2 rpi c1
                sta::set_pi_model_cmd $driver_pin $rise_fall $min_max $c2 $rpi $c1
                foreach {load_pin elmore} $elmores {
                    sta::set_elmore_cmd $driver_pin $load_pin $rise_fall $min_max $elmore
                }
            }
            set total [loaded $name]
        } else {
            set total [refill $name]
        }

        # check against the record
        if {$on_record} {
            set expected [dict get [eco::parasitics::spef_totals $spef] $record]
            if {$expected - $total > $tol_ff + $tol_pct / 100.0 * $expected} {
                lappend short [format "%s restored %.4f fF, SPEF %.4f fF" $name $total $expected]
            }
        }
        lappend result [list $name [format %.4f $total]]
    }
    if {[llength $short] > 0} {
        error "ECO-0201: restored parasitics short of the SPEF: [join $short {; }]"
    }
    return $result
}
