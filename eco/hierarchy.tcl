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
    set pin [sta::find_pin [$iterm getName]]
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

# Loads of one flat net that the timer does not see connected to the
# net's driver, through the module nets and ports that it follows.
proc eco::hierarchy::cut_loads {net} {
    lassign [driver $net] kind driver
    if {$kind eq ""} {
        return {}
    }
    set modnets [dict create]
    foreach iterm [$net getITerms] {
        dict set modnets [$iterm getModNet] 1
    }
    if {$kind eq "bterm"} {
        dict set modnets [$driver getModNet] 1
    }
    # one module net for every pin: nothing to cross
    if {[dict size $modnets] <= 1} {
        return {}
    }
    set pin [sta::find_pin [$driver getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer has no pin [$driver getName]"
    }
    set connected [dict create]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        dict set connected [$pins next] 1
    }
    $pins finish
    # Each load is seen from both ends: the driver's connected pins must
    # hold it, and its own connected pins must hold the driver, since a
    # load that kept another net's module net is reached from the driver
    # through the flat net but times from the other net's driver. Loads on
    # one module net share the second answer.
    set cut {}
    set reaches [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm isOutputSignal]} {
            continue
        }
        set load [sta::find_pin [$iterm getName]]
        if {$load eq "NULL" || ![dict exists $connected $load]} {
            lappend cut $iterm
            continue
        }
        set modnet [$iterm getModNet]
        if {$modnet eq "NULL" || ![dict exists $reaches $modnet]} {
            set found 0
            set pins [$load connected_pin_iterator]
            while {[$pins has_next]} {
                if {[$pins next] eq $pin} {
                    set found 1
                    break
                }
            }
            $pins finish
            if {$modnet ne "NULL"} {
                dict set reaches $modnet $found
            }
        } else {
            set found [dict get $reaches $modnet]
        }
        if {!$found} {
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

# Module nets of a flat net that reach its driver, by module: those of
# the driver's chain and of every load whose chain meets it.
proc eco::hierarchy::reached {net} {
    lassign [driver $net] kind driver
    set result [dict create]
    if {$kind eq "iterm"} {
        set reach [chain $driver]
    } elseif {$kind eq "bterm" && [$driver getModNet] ne "NULL"} {
        set reach [list [$driver getModNet]]
    } else {
        return $result
    }
    foreach modnet $reach {
        dict set result [$modnet getParent] $modnet
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm getModNet] eq "NULL"} {
            continue
        }
        set loads [chain $iterm]
        set meets 0
        foreach modnet $loads {
            if {$modnet in $reach} {
                set meets 1
                break
            }
        }
        if {!$meets} {
            continue
        }
        foreach modnet $loads {
            if {![dict exists $result [$modnet getParent]]} {
                dict set result [$modnet getParent] $modnet
            }
        }
    }
    return $result
}

proc eco::hierarchy::free_name {module base} {
    set name $base
    set index 0
    while {[$module findModBTerm $name] ne "NULL" || [$module getModNet $name] ne "NULL"} {
        set name ${base}_h[incr index]
    }
    return $name
}

# Moves a cut load onto a module net of its own flat net: the one in its
# module that reaches the driver, or a new one fed through new input ports
# from the nearest enclosing module that holds such a net. Only the load
# moves, so no other net is touched.
proc eco::hierarchy::reattach {net iterm reached} {
    set module [[$iterm getInst] getModule]

    # A net inside one module may have no module net at all, and then its
    # load must have none either.
    lassign [driver $net] kind driver
    if {$kind eq "iterm" && [$driver getModNet] eq "NULL"
            && [[$driver getInst] getModule] eq $module} {
        if {[$iterm getModNet] eq "NULL"} {
            return 0
        }
        $iterm disconnectDbModNet
        return 1
    }

    set below {}
    while {![dict exists $reached $module]} {
        set modinst [$module getModInst]
        if {$modinst eq "NULL"} {
            return [adopt $net $iterm $reached]
        }
        lappend below $module
        set module [$modinst getParent]
    }
    set outer [dict get $reached $module]
    set base [lindex [split [string map {\\/ |} [$net getName]] /] end]
    set base [string map {| _ \\ {} [ _ ] _} $base]
    foreach module [lreverse $below] {
        set name [free_name $module $base]
        set inner [odb::dbModNet_create $module $name]
        set modbterm [odb::dbModBTerm_create $module $name]
        set moditerm [odb::dbModITerm_create [$module getModInst] $name $modbterm]
        $modbterm setParentModITerm $moditerm
        $moditerm setChildModBTerm $modbterm
        $modbterm connect $inner
        $moditerm connect $outer
        dict set reached $module $inner
        set outer $inner
    }
    if {[$iterm getModNet] ne "NULL"} {
        $iterm disconnectDbModNet
    }
    $iterm connect $outer
    return 1
}

# A load whose modules hold no module net of its net, and which would need
# output ports that Tcl cannot make (a module port's direction cannot be
# set there), is moved into the driver's module if this pin is its only
# connection, as for the tree builder's dummy loads.
proc eco::hierarchy::adopt {net iterm reached} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL"
                && [[$other getNet] getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    lassign [driver $net] kind driver
    if {$kind ne "iterm" || [$driver getModNet] eq "NULL"} {
        return 0
    }
    set modnet [$driver getModNet]
    [$modnet getParent] addInst $inst
    if {[$iterm getModNet] ne "NULL"} {
        $iterm disconnectDbModNet
    }
    $iterm connect $modnet
    return 1
}

# Joins split clock nets, then moves every load still cut onto its own
# net's module nets. Returns {clock nets joined, module nets merged, loads
# moved, nets still cut}.
proc eco::hierarchy::repair {} {
    lassign [join_all] clock_nets merged cut
    set moved 0
    dict for {name loads} $cut {
        set net [[ord::get_db_block] findNet $name]
        set reached [reached $net]
        foreach load $loads {
            incr moved [reattach $net [[ord::get_db_block] findITerm $load] $reached]
            set reached [reached $net]
        }
    }
    return [list $clock_nets $merged $moved [cut_nets]]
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
