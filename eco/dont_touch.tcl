# ===========================================================================
# dont_touch.tcl       dont-touch nets and instances, Vt footprint twins
# ===========================================================================

namespace eval eco::dont_touch {
    # flat net name or instance name -> reason, fixed at init
    variable nets      [dict create]
    variable instances [dict create]

    # configuration patterns, matched again for objects made later
    variable net_patterns      {}
    variable instance_patterns {}
    variable ready 0

    # Vt flavours are recognised by these name suffixes; the LEF geometry
    # decides whether two flavours really are twins.
    variable vt_suffixes {R L SL}
    variable twin_groups ""
}

# ---------------------------------------------------------------------------
# Set-up
# ---------------------------------------------------------------------------

# Flat names of the clock nets of the current session's timer. The
# session must have its mode's SDC read.
proc eco::dont_touch::clock_nets {} {
    if {[catch {sta::find_all_clk_nets} found]} {
        error "ECO-0103: no clock network in this session: $found" {} ECO-0103
    }
    if {![llength [sta::all_clocks]]} {
        error "ECO-0103: no clock is defined in this session, so clock nets\
               cannot be found; read the mode's SDC first" {} ECO-0103
    }
    return [lsort -unique [lmap net $found {$net getName}]]
}

# CFG is the configuration dict. Clock nets of every mode are given with
# -clock_nets (the union over the scenes); without it they are taken from
# this session's clocks, which covers only the mode whose SDC it has read.
proc eco::dont_touch::init {config args} {
    variable nets
    variable instances
    variable net_patterns
    variable instance_patterns
    variable ready
    variable twin_groups

    set twin_groups ""
    set clocks ""
    set given 0
    foreach {key value} $args {
        switch -- $key {
            -clock_nets { set clocks $value; set given 1 }
            default     { error "ECO-0101: eco::dont_touch::init: unknown option $key" {} ECO-0101 }
        }
    }
    if {!$given} {
        set clocks [clock_nets]
    }
    set net_patterns {}
    set instance_patterns {}
    if {[dict exists $config dont_touch nets]} {
        set net_patterns [dict get $config dont_touch nets]
    }
    if {[dict exists $config dont_touch instances]} {
        set instance_patterns [dict get $config dont_touch instances]
    }

    set block [eco::edits::block]
    set nets [dict create]
    set instances [dict create]

    # Clock nets and the cells that drive them
    foreach name $clocks {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO-0103: clock net '$name' is not in the database" {} ECO-0103
        }
        dict set nets $name clock
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                dict set instances [[$iterm getInst] getName] clock_tree
            }
        }
    }

    # Macros and the nets on their pins
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        dict set instances [$inst getName] macro
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                    && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] macro_pin
            }
        }
    }

    # Configuration patterns that match nothing are almost always typing
    # errors, so they stop the load.
    foreach pattern $net_patterns {
        if {![pattern_used net $pattern]} {
            error "ECO-0101: dont_touch -nets pattern '$pattern' matches no net" {} ECO-0101
        }
    }
    foreach pattern $instance_patterns {
        if {![pattern_used inst $pattern]} {
            error "ECO-0101: dont_touch -instances pattern '$pattern' matches no instance" {} ECO-0101
        }
    }
    set ready 1
    return [dict create nets [dict size $nets] instances [dict size $instances]]
}

proc eco::dont_touch::pattern_used {kind pattern} {
    set block [eco::edits::block]
    if {$kind eq "inst"} {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                return 1
            }
        }
        return 0
    }
    foreach net [$block getNets] {
        if {[string match $pattern [$net getName]]} {
            return 1
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set modnet [$iterm getModNet]
            if {$modnet ne "NULL" && [string match $pattern [$modnet getHierarchicalName]]} {
                return 1
            }
        }
    }
    return 0
}

proc eco::dont_touch::need_ready {} {
    variable ready
    if {!$ready} {
        error "ECO-0103: eco::dont_touch::init has not been run" {} ECO-0103
    }
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# Dont-touch reason of a net
proc eco::dont_touch::net {name} {
    variable nets
    variable net_patterns
    need_ready
    set net [eco::edits::find_net $name]
    if {$net eq ""} {
        error "ECO-0302: net '$name' does not exist" {} ECO-0302
    }
    set flat [$net getName]
    if {[dict exists $nets $flat]} {
        return [dict get $nets $flat]
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return supply
    }
    if {[$net isDoNotTouch]} {
        return database
    }
    set names [list $flat $name]
    foreach iterm [$net getITerms] {
        set modnet [$iterm getModNet]
        if {$modnet ne "NULL"} {
            lappend names [$modnet getHierarchicalName]
        }
    }
    foreach pattern $net_patterns {
        foreach candidate $names {
            if {[string match $pattern $candidate]} {
                return config
            }
        }
    }
    return ""
}

# Dont-touch reason of an instance
proc eco::dont_touch::inst {name} {
    variable instances
    variable instance_patterns
    need_ready
    if {[dict exists $instances $name]} {
        return [dict get $instances $name]
    }
    set inst [eco::edits::find_inst $name]
    if {$inst eq ""} {
        error "ECO-0302: instance '$name' does not exist" {} ECO-0302
    }
    if {[$inst isDoNotTouch]} {
        return database
    }
    foreach pattern $instance_patterns {
        if {[string match $pattern $name]} {
            return config
        }
    }
    return ""
}

# Dont-touch objects with reasons
proc eco::dont_touch::listing {kind} {
    variable nets
    variable instances
    need_ready
    set result [dict create]
    if {$kind eq "nets"} {
        foreach net [[eco::edits::block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set reason [net [$net getName]]
            if {$reason ne ""} {
                dict set result [$net getName] $reason
            }
        }
    } else {
        foreach inst [[eco::edits::block] getInsts] {
            set reason [inst [$inst getName]]
            if {$reason ne ""} {
                dict set result [$inst getName] $reason
            }
        }
    }
    return $result
}

# ---------------------------------------------------------------------------
# Vt footprint twins
# ---------------------------------------------------------------------------

# Other masters that differ from MASTER only in the Vt suffix and have the
# same size, site, pins and pin shapes, and the same routing obstructions.
# Where the session has Liberty for them, the cells must also be equivalent
# in the timer; a flavour with Liberty missing in this session is no twin.
proc eco::dont_touch::twins {master_name} {
    variable twin_groups
    set master [eco::edits::find_master $master_name]
    if {$master eq ""} {
        error "ECO-0302: master '$master_name' is not in the database" {} ECO-0302
    }
    if {$twin_groups eq ""} {
        set twin_groups [find_twin_groups]
    }
    set stem [stem $master_name]
    if {$stem eq "" || ![dict exists $twin_groups $stem]} {
        return {}
    }
    set signature [footprint $master]
    set result {}
    foreach other [dict get $twin_groups $stem] {
        if {$other eq $master_name} {
            continue
        }
        set candidate [eco::edits::find_master $other]
        if {[footprint $candidate] ne $signature || ![same_function $master_name $other]} {
            continue
        }
        lappend result $other
    }
    return [lsort $result]
}

proc eco::dont_touch::stem {name} {
    variable vt_suffixes
    set alternatives [join $vt_suffixes |]
    if {[regexp "^(.+)_($alternatives)\$" $name -> stem]} {
        return $stem
    }
    return ""
}

proc eco::dont_touch::find_twin_groups {} {
    set groups [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set stem [stem [$master getName]]
            if {$stem ne ""} {
                dict lappend groups $stem [$master getName]
            }
        }
    }
    return $groups
}

# Size, site and class, then every pin with its direction, use and shapes,
# then obstructions on routing and cut layers. Implant layers differ
# between flavours and are left out.
proc eco::dont_touch::footprint {master} {
    set site [$master getSite]
    set signature [list [$master getWidth] [$master getHeight] \
                       [expr {$site eq "NULL" ? "" : [$site getName]}] [$master getType]]
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_key $box]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    lappend signature [lsort -index 0 $pins]
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [box_key $box]
        }
    }
    lappend signature [lsort $obstructions]
    return $signature
}

proc eco::dont_touch::box_key {box} {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco::dont_touch::same_function {first second} {
    if {![eco::edits::have_liberty]} {
        return 1
    }
    set first_cell [sta::find_liberty_cell $first]
    set second_cell [sta::find_liberty_cell $second]
    if {$first_cell eq "NULL" && $second_cell eq "NULL"} {
        return 1
    }
    if {$first_cell eq "NULL" || $second_cell eq "NULL"} {
        return 0
    }
    return [sta::equiv_cells $first_cell $second_cell]
}
