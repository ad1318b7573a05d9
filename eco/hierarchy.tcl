# ============================================================================
# hierarchy.tcl         module nets that reach their driver
# ============================================================================

namespace eval eco::hierarchy {
    variable modinsts [dict create]
}

proc eco::hierarchy::fail {message} {
    error "ECO-0206: $message" {} ECO-0206
}

proc eco::hierarchy::modinst {path} {
    variable modinsts
    if {![dict exists $modinsts $path]} {
        set escaped [string map {[ \\[ ] \\]} $path]
        dict set modinsts $path [[ord::get_db_block] findModInst $escaped]
    }
    return [dict get $modinsts $path]
}

# Module nets that a leaf pin reaches upwards through module ports, the
# pin's own first. The timer's network gives the ports, because the
# database lists a module net's ports only as a set that Tcl cannot walk.
proc eco::hierarchy::chain {iterm} {
    set first [$iterm getModNet]
    if {$first eq "NULL"} {
        return {}
    }
    set result [list $first]
    set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
    if {$pin eq "NULL" || $pin eq ""} {
        return $result
    }
    set queue [list [$pin net]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set terms [$net term_iterator]
        while {[$terms has_next]} {
            set port_pin [[$terms next] pin]
            set modinst [modinst [get_full_name [$port_pin instance]]]
            if {$modinst eq "NULL"} {
                continue
            }
            set moditerm [$modinst findModITerm [get_name [$port_pin port]]]
            if {$moditerm eq "NULL" || [$moditerm getModNet] eq "NULL"} {
                continue
            }
            lappend result [$moditerm getModNet]
            lappend queue [$port_pin net]
        }
        $terms finish
    }
    return $result
}

proc eco::hierarchy::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Loads of one flat net whose module nets never meet the driver's
proc eco::hierarchy::cut_loads {net} {
    lassign [driver $net] kind driver
    if {$kind eq ""} {
        return {}
    }
    set modnets [dict create]
    foreach iterm [$net getITerms] {
        set modnet [$iterm getModNet]
        if {$modnet ne "NULL"} {
            dict set modnets $modnet 1
        }
    }
    if {$kind eq "bterm" && [$driver getModNet] ne "NULL"} {
        dict set modnets [$driver getModNet] 1
    }
    # one module net for every pin: nothing to cross
    if {[dict size $modnets] <= 1} {
        return {}
    }
    if {$kind eq "bterm"} {
        set reach [list [$driver getModNet]]
    } else {
        set reach [chain $driver]
    }
    set cut {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm isOutputSignal]} {
            continue
        }
        # a load that joined the flat net alone
        if {[$iterm getModNet] eq "NULL"} {
            lappend cut $iterm
            continue
        }
        set met 0
        foreach modnet [chain $iterm] {
            if {$modnet in $reach} {
                set met 1
                break
            }
        }
        if {!$met} {
            lappend cut $iterm
        }
    }
    return $cut
}

# Every flat net with a load cut from its driver. Returns a dict of net
# name -> load pin names.
proc eco::hierarchy::cut_nets {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set cut [cut_loads $net]
        if {[llength $cut]} {
            dict set result [$net getName] [lmap iterm $cut {$iterm getName}]
        }
    }
    return $result
}

# Joins the module nets of one flat net that lie in the same module. The
# tree builder and the repair steps of OpenROAD 26Q2 can give a new net a
# second module net in a module that the old one already crossed, with
# its own ports, so that loads behind it are cut off from their driver in
# the hierarchy while the flat net still joins them.
proc eco::hierarchy::join_net {net} {
    lassign [driver $net] kind driver
    set keep [dict create]
    if {$kind eq "iterm"} {
        foreach modnet [chain $driver] {
            dict set keep [$modnet getParent] $modnet
        }
    } elseif {$kind eq "bterm" && [$driver getModNet] ne "NULL"} {
        dict set keep [[$driver getModNet] getParent] [$driver getModNet]
    }
    set joined 0
    foreach iterm [$net getITerms] {
        if {[$iterm getModNet] eq "NULL"} {
            continue
        }
        foreach modnet [chain $iterm] {
            set module [$modnet getParent]
            if {![dict exists $keep $module]} {
                dict set keep $module $modnet
            } elseif {[dict get $keep $module] ne $modnet} {
                [dict get $keep $module] mergeModNet $modnet
                incr joined
            }
        }
    }

    # Loads without a module net join the one of their module, if any
    foreach iterm [$net getITerms] {
        if {[$iterm getModNet] ne "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set module [[$iterm getInst] getModule]
        if {[dict exists $keep $module]} {
            $iterm connect [dict get $keep $module]
            incr joined
        }
    }
    return $joined
}

# Joins the module nets of every cut clock net and returns {clock nets,
# module nets merged, nets still cut}.
# Only clock nets are joined. The tree builder gives each of its nets
# module nets of their own, so a split one holds no other net's pins. A
# data net that the repair steps buffered can keep a load on the old net's
# module nets, and merging those would join two nets.
proc eco::hierarchy::join_all {} {
    set cut [cut_nets]
    set merged 0
    set clock_nets 0
    dict for {name loads} $cut {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
            incr merged [join_net $net]
        }
    }
    return [list $clock_nets $merged [cut_nets]]
}

# Loads of clock nets still cut off from their driver, as "net load" pairs
proc eco::hierarchy::cut_clock_loads {cut} {
    set result {}
    dict for {name loads} $cut {
        if {[[[ord::get_db_block] findNet $name] getSigType] ne "CLOCK"} {
            continue
        }
        foreach load $loads {
            lappend result $name $load
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Flat copy
# ----------------------------------------------------------------------------

# Replaces the loaded hierarchical design by its flat form, read back from
# a DEF written to DIR, as the sign-off reads a layout. Only the flat nets
# are routed, so the DEF holds all that timing needs.
proc eco::hierarchy::flatten {dir} {
    set db [ord::get_db]
    if {![$db hasHierarchy]} {
        return 0
    }
    file mkdir $dir
    set def [file join $dir flat.def]
    write_def $def
    # The masters would keep the old block's access points, on which the
    # router's checker crashes.
    foreach point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    odb::dbChip_destroy [$db getChip]
    $db setHierarchy 0
    read_def $def
    file delete $def

    # The tree builder escapes the slashes in the names it makes under a
    # module. The flat design keeps one form, the plain one.
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
    variable modinsts
    set modinsts [dict create]
    return 1
}

# A copy of SPEF whose names read as flat names: the divider becomes one
# that no name holds, so that u_tile/u_array/x names one flat instance, and
# escaped slashes lose their escape, as in the flat design.
proc eco::hierarchy::flat_spef {spef copy} {
    if {[catch {exec grep -m1 -c {^\*DIVIDER} $spef}]} {
        fail "$spef has no *DIVIDER line"
    }
    exec sed -e {0,/^\*DIVIDER.*/s//*DIVIDER |/} -e {s#\\/#/#g} $spef > $copy
    return $copy
}
