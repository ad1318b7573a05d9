# ===========================================================================
# edits.tcl            primitive edits, inverses and object checks
# ===========================================================================

namespace eval eco::edits {

    # Options of each verb, required first, then optional ones in a
    # second list. The verbs below the blank line appear only as inverses.
    variable syntax {
        resize     {{inst from to}                       {}}
        buffer     {{inst master net new_net loads at}   {}}
        clone      {{inst of master new_net loads at}    {}}
        swap_pins  {{inst pins}                          {}}
        diode      {{inst master pin at}                 {}}
        place      {{inst at orient}                     {status}}

        unbuffer   {{inst net new_net restore}           {}}
        unclone    {{inst new_net restore}               {}}
        undiode    {{inst}                               {}}
    }
    variable hidden_verbs {unbuffer unclone undiode}

    variable orients  {R0 R90 R180 R270 MX MY MXR90 MYR90}
    variable statuses {PLACED FIRM LOCKED UNPLACED SUGGESTED COVER}

    # undo scripts of the edit in progress, newest last
    variable journal {}

    # supply type -> net name used when a new cell has no reference
    variable supplies [dict create]

    # names of nets that lost or gained pins in the edit in progress
    variable lost   [dict create]
    variable gained [dict create]
}

# ---------------------------------------------------------------------------
# Line parsing
# ---------------------------------------------------------------------------

proc eco::edits::fail {message} {
    error "ECO-0302: $message" {} ECO-0302
}

# Accepts "VERB -opt value ..." or the change-list form "eco::edit N VERB ...".
# Hidden verbs are refused unless -inverse is given.
proc eco::edits::parse {line args} {
    variable syntax
    variable hidden_verbs
    variable orients
    variable statuses

    set allow_hidden [expr {"-inverse" in $args}]
    if {[catch {llength $line} count] || $count == 0} {
        fail "edit line is not a Tcl list: $line"
    }
    set words $line
    set result [dict create]
    if {[lindex $words 0] eq "eco::edit"} {
        set number [lindex $words 1]
        if {![string is integer -strict $number] || $number < 1} {
            fail "edit number is not a positive integer: $line"
        }
        dict set result number $number
        set words [lrange $words 2 end]
    }

    set verb [lindex $words 0]
    if {![dict exists $syntax $verb] || ($verb in $hidden_verbs && !$allow_hidden)} {
        fail "unknown edit '$verb': $line"
    }
    dict set result verb $verb
    lassign [dict get $syntax $verb] required optional

    set options [lrange $words 1 end]
    if {[llength $options] % 2} {
        fail "option without a value: $line"
    }
    foreach {key value} $options {
        set name [string range $key 1 end]
        if {[string index $key 0] ne "-" || ($name ni $required && $name ni $optional)} {
            fail "unknown option '$key' of $verb: $line"
        }
        if {[dict exists $result $name]} {
            fail "option '$key' given twice: $line"
        }
        dict set result $name $value
    }
    foreach name $required {
        if {![dict exists $result $name]} {
            fail "$verb needs -$name: $line"
        }
    }

    # Value shapes
    dict for {name value} $result {
        switch -- $name {
            number - verb {}
            at {
                if {[catch {llength $value} n] || $n != 2
                        || ![string is integer -strict [lindex $value 0]]
                        || ![string is integer -strict [lindex $value 1]]} {
                    fail "-at needs two integers in DBU: $line"
                }
            }
            orient {
                if {$value ni $orients} {
                    fail "bad orientation '$value': $line"
                }
            }
            status {
                if {$value ni $statuses} {
                    fail "bad placement status '$value': $line"
                }
            }
            loads {
                if {[catch {llength $value} n] || $n == 0
                        || [llength [lsort -unique $value]] != $n} {
                    fail "-loads needs a list of distinct pins: $line"
                }
            }
            pins {
                if {[catch {llength $value} n] || $n != 2
                        || [lindex $value 0] eq [lindex $value 1]} {
                    fail "-pins needs two different pins: $line"
                }
            }
            restore {
                if {[catch {llength $value} n] || $n == 0} {
                    fail "-restore needs a list of pins: $line"
                }
                foreach entry $value {
                    if {[catch {llength $entry} n] || $n != 3} {
                        fail "-restore entries are {pin net modnet}: $line"
                    }
                }
            }
            default {
                if {[catch {llength $value} n] || $n != 1 || $value eq ""} {
                    fail "-$name needs one name: $line"
                }
            }
        }
    }
    return $result
}

# Line from a parsed edit
proc eco::edits::line_of {edit} {
    variable syntax
    set verb [dict get $edit verb]
    set line [list $verb]
    foreach name [concat {*}[dict get $syntax $verb]] {
        if {[dict exists $edit $name]} {
            lappend line -$name [dict get $edit $name]
        }
    }
    return $line
}

# ---------------------------------------------------------------------------
# Object lookup
# ---------------------------------------------------------------------------

proc eco::edits::block {} {
    set db [ord::get_db]
    if {$db eq "NULL" || [$db getChip] eq "NULL"} {
        error "ECO-0302: no design is loaded" {} ECO-0302
    }
    return [[$db getChip] getBlock]
}

proc eco::edits::find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    return $inst
}

proc eco::edits::find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

proc eco::edits::find_modnet {name} {
    if {$name eq ""} {
        return ""
    }
    set modnet [[block] findModNet $name]
    if {$modnet eq "NULL"} {
        return ""
    }
    return $modnet
}

# A net is named by its flat database name or by the hierarchical name of
# one of its module nets; either way the flat dbNet is returned.
proc eco::edits::find_net {name} {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set modnet [find_modnet $name]
    if {$modnet eq ""} {
        return ""
    }
    foreach iterm [$modnet getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            return $net
        }
    }
    foreach bterm [$modnet getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            return $net
        }
    }
    set net [$modnet findRelatedNet]
    if {$net ne "NULL"} {
        return $net
    }
    return ""
}

proc eco::edits::net_name {net} {
    if {$net eq "" || $net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

proc eco::edits::modnet_name {modnet} {
    if {$modnet eq "" || $modnet eq "NULL"} {
        return ""
    }
    return [$modnet getHierarchicalName]
}

# ---------------------------------------------------------------------------
# Terminals
# ---------------------------------------------------------------------------

# A terminal is {iterm OBJ} for an instance pin "INST/PIN" or {bterm OBJ}
# for a port of the top block.
proc eco::edits::find_term {name} {
    set slash [string last "/" $name]
    if {$slash < 0} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            return ""
        }
        return [list bterm $bterm]
    }
    set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq ""} {
        return ""
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [list iterm $iterm]
}

proc eco::edits::term_name {term} {
    lassign $term kind obj
    if {$kind eq "bterm"} {
        return [$obj getName]
    }
    return "[[$obj getInst] getName]/[[$obj getMTerm] getName]"
}

proc eco::edits::term_nets {term} {
    lassign $term kind obj
    set flat [$obj getNet]
    set mod [$obj getModNet]
    return [list [expr {$flat eq "NULL" ? "" : $flat}] \
                 [expr {$mod eq "NULL" ? "" : $mod}]]
}

proc eco::edits::term_module {term} {
    lassign $term kind obj
    if {$kind eq "bterm"} {
        return [[block] getTopModule]
    }
    return [[$obj getInst] getModule]
}

proc eco::edits::term_is_input {term} {
    lassign $term kind obj
    set io [$obj getIoType]
    if {$kind eq "bterm"} {
        # a top-level output port is a load of its net
        return [expr {$io in {OUTPUT INOUT}}]
    }
    return [expr {$io in {INPUT INOUT}}]
}

proc eco::edits::term_set {term flat mod} {
    lassign $term kind obj
    if {[$obj getNet] ne "NULL" || [$obj getModNet] ne "NULL"} {
        $obj disconnect
    }
    if {$flat ne ""} {
        $obj connect $flat
    }
    if {$mod ne ""} {
        $obj connect $mod
    }
    lassign [term_nets $term] now_flat now_mod
    if {$now_flat ne $flat || $now_mod ne $mod} {
        error "ECO-0302: [term_name $term] did not connect to\
               '[net_name $flat]' (the database refused the connection)" {} ECO-0302
    }
}

# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------

proc eco::edits::module_path {module} {
    set modinst [$module getModInst]
    if {$modinst eq "NULL"} {
        return ""
    }
    return [$modinst getHierarchicalName]
}

proc eco::edits::module_label {module} {
    set path [module_path $module]
    if {$path eq ""} {
        return "the top module"
    }
    return "module $path"
}

proc eco::edits::full_name {module leaf} {
    set path [module_path $module]
    if {$path eq ""} {
        return $leaf
    }
    return "$path/$leaf"
}

# New names carry their module path
proc eco::edits::check_new_name {kind name module} {
    set path [module_path $module]
    set leaf [expr {$path eq "" ? $name : [string range $name [string length $path/] end]}]
    if {($path ne "" && [string first "$path/" $name] != 0) || [string first "/" $leaf] >= 0} {
        fail "new $kind '$name' lies in [module_label $module]\
              and must be named [full_name $module [lindex [split $name /] end]]"
    }
}

# Module nets of a flat net, walked up from its pins
proc eco::edits::related_modnets {flat} {
    set seen [dict create]
    foreach term [concat [$flat getITerms] [$flat getBTerms]] {
        set modnet [$term getModNet]
        while {$modnet ne "NULL" && ![dict exists $seen $modnet]} {
            dict set seen $modnet 1
            set modnet [$modnet getFirstParentModNet]
        }
    }
    return [dict keys $seen]
}

# The connection that a new pin in MODULE needs to join flat net FLAT:
# {flat modnet}, or "" where the net does not reach the module. Reaching
# it would need new module ports, which the tool does not punch.
proc eco::edits::join_in_module {flat module} {
    foreach iterm [$flat getITerms] {
        if {[[$iterm getInst] getModule] eq $module} {
            return [term_nets [list iterm $iterm]]
        }
    }
    if {[module_path $module] eq ""} {
        foreach bterm [$flat getBTerms] {
            return [term_nets [list bterm $bterm]]
        }
    }
    foreach modnet [related_modnets $flat] {
        if {[$modnet getParent] eq $module} {
            return [list $flat $modnet]
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Journal of one edit
# ---------------------------------------------------------------------------

proc eco::edits::record {script} {
    variable journal
    lappend journal $script
}

proc eco::edits::rollback {} {
    variable journal
    set problems {}
    foreach script [lreverse $journal] {
        if {[catch {uplevel #0 $script} message]} {
            lappend problems $message
        }
    }
    set journal {}
    return $problems
}

proc eco::edits::j_connect {term flat mod} {
    variable lost
    variable gained
    lassign [term_nets $term] old_flat old_mod
    record [list eco::edits::term_set $term $old_flat $old_mod]
    term_set $term $flat $mod
    if {$old_flat ne "" && $old_flat ne $flat} {
        dict set lost [$old_flat getName] 1
    }
    if {$flat ne ""} {
        dict set gained [$flat getName] 1
    }
}

# The timer does not always recompute the driver of a net that only lost
# pins in an edit. Reconnecting the driver of each such net makes it
# recompute, and leaves the netlist as it was.
proc eco::edits::refresh_nets {} {
    variable lost
    variable gained
    foreach name [dict keys $lost] {
        set net [[block] findNet $name]
        if {[dict exists $gained $name] || $net eq "NULL"
                || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # a net driven by a port is refreshed through one of its loads
        set pin [$net getFirstOutput]
        if {$pin eq "NULL"} {
            set pin [lindex [$net getITerms] 0]
        }
        if {$pin ne ""} {
            set term [list iterm $pin]
            term_set $term {*}[term_nets $term]
        }
    }
    set lost [dict create]
    set gained [dict create]
}

proc eco::edits::j_create_inst {name master module} {
    set inst [odb::dbInst_create [block] $master $name 0 $module]
    if {$inst eq "NULL"} {
        fail "the database refused to create instance $name"
    }
    record [list odb::dbInst_destroy $inst]
    return $inst
}

proc eco::edits::j_destroy_inst {inst} {
    set connections {}
    foreach iterm [$inst getITerms] {
        lassign [term_nets [list iterm $iterm]] flat mod
        if {$flat ne "" || $mod ne ""} {
            lappend connections [[$iterm getMTerm] getName] [net_name $flat] [modnet_name $mod]
        }
    }
    set state [list [$inst getName] [[$inst getMaster] getName] \
                   [$inst getModule] [$inst getLocation] [$inst getOrient] \
                   [$inst getPlacementStatus] $connections]

    variable lost
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set lost [$net getName] 1
        }
        if {$net ne "NULL" || [$iterm getModNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    record [list eco::edits::recreate_inst $state]
}

proc eco::edits::recreate_inst {state} {
    lassign $state name master module location orient status connections
    set inst [odb::dbInst_create [block] [find_master $master] $name 0 $module]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {mterm flat mod} $connections {
        term_set [list iterm [$inst findITerm $mterm]] [find_net $flat] [find_modnet $mod]
    }
}

proc eco::edits::j_create_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        fail "the database refused to create net $name"
    }
    record [list odb::dbNet_destroy $net]
    return $net
}

proc eco::edits::j_destroy_net {net} {
    set name [$net getName]
    set type [$net getSigType]
    odb::dbNet_destroy $net
    record [list eco::edits::recreate_net $name $type]
}

proc eco::edits::recreate_net {name type} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType $type
}

proc eco::edits::j_swap_master {inst master} {
    set old [$inst getMaster]
    if {![$inst swapMaster $master]} {
        fail "[$inst getName] cannot change from [$old getName] to [$master getName]"
    }
    record [list eco::edits::swap_back $inst $old]
}

proc eco::edits::swap_back {inst master} {
    $inst swapMaster $master
}

proc eco::edits::j_place {inst x y orient status} {
    record [list eco::edits::set_place $inst {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
    set_place $inst $x $y $orient $status
}

proc eco::edits::set_place {inst x y orient status} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Default supply net by type
proc eco::edits::default_supply {type} {
    variable supplies
    if {[dict exists $supplies $type]} {
        set net [[block] findNet [dict get $supplies $type]]
        if {$net ne "NULL"} {
            return $net
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] eq $type && [$net isSpecial]} {
            dict set supplies $type [$net getName]
            return $net
        }
    }
    return ""
}

# Supply pins from a reference cell
proc eco::edits::j_connect_supplies {inst reference} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set supply ""
        if {$reference ne ""} {
            set other [$reference findITerm $name]
            if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                set supply [$other getNet]
            }
        }
        if {$supply eq ""} {
            set supply [default_supply $type]
        }
        if {$supply ne ""} {
            j_connect [list iterm $iterm] $supply ""
        }
    }
}

# ---------------------------------------------------------------------------
# Checks shared by the verbs
# ---------------------------------------------------------------------------

# A master session may run without Liberty; the checks that need it are
# then left to the scene sessions, which apply the same lines.
proc eco::edits::have_liberty {} {
    return [expr {![catch {sta::liberty_libraries_exist} exist] && $exist}]
}

proc eco::edits::need_inst {name what} {
    set inst [find_inst $name]
    if {$inst eq ""} {
        fail "$what instance '$name' does not exist"
    }
    return $inst
}

proc eco::edits::need_master {name} {
    set master [find_master $name]
    if {$master eq ""} {
        fail "master '$name' is not in the database"
    }
    if {[have_liberty] && [sta::find_liberty_cell $name] eq "NULL"} {
        fail "master '$name' has no Liberty cell in this session"
    }
    return $master
}

proc eco::edits::need_net {name what} {
    set net [find_net $name]
    if {$net eq ""} {
        fail "$what net '$name' does not exist"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        fail "$what net '$name' is a supply net"
    }
    return $net
}

proc eco::edits::need_term {name what} {
    set term [find_term $name]
    if {$term eq ""} {
        fail "$what pin '$name' does not exist"
    }
    return $term
}

proc eco::edits::need_absent {kind name} {
    if {$kind eq "inst" && [find_inst $name] ne ""} {
        fail "instance '$name' exists already"
    }
    if {$kind eq "net" && ([find_net $name] ne "" || [find_modnet $name] ne "")} {
        fail "net '$name' exists already"
    }
}

# Signal pins by direction
proc eco::edits::signal_mterms {master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -- [$mterm getIoType] {
            INPUT   { lappend inputs $mterm }
            OUTPUT  { lappend outputs $mterm }
            default { lappend inputs $mterm }
        }
    }
    return [list $inputs $outputs]
}

# Loads of one flat net in one module: {flat module terms}
proc eco::edits::check_loads {edit flat} {
    set terms {}
    set module ""
    foreach name [dict get $edit loads] {
        set term [need_term $name load]
        if {![term_is_input $term]} {
            fail "load '$name' is not an input pin"
        }

        # A port moved to a new net would leave its own name on the old
        # net, which the written Verilog turns into a short.
        if {[lindex $term 0] eq "bterm"} {
            fail "load '$name' is a port of the block; ports are not moved to new nets"
        }
        lassign [term_nets $term] term_flat
        if {$flat eq ""} {
            if {$term_flat eq ""} {
                fail "load '$name' is not connected"
            }
            set flat $term_flat
        } elseif {$term_flat ne $flat} {
            fail "load '$name' is on net '[net_name $term_flat]', not on '[net_name $flat]'"
        }
        set term_module [term_module $term]
        if {$module eq ""} {
            set module $term_module
        } elseif {$term_module ne $module} {
            fail "loads lie in [module_label $module] and [module_label $term_module];\
                  one edit takes loads of one module"
        }
        lappend terms $term
    }
    return [list $flat $module $terms]
}

# Moved loads as {pin net modnet}
proc eco::edits::restore_list {terms} {
    set restore {}
    foreach term $terms {
        lassign [term_nets $term] flat mod
        lappend restore [list [term_name $term] [net_name $flat] [modnet_name $mod]]
    }
    return $restore
}

proc eco::edits::check_restore {edit new_net} {
    set moves {}
    foreach entry [dict get $edit restore] {
        lassign $entry pin flat_name mod_name
        set term [need_term $pin load]
        lassign [term_nets $term] now
        if {$now ne $new_net} {
            fail "pin '$pin' is not on net '[net_name $new_net]'"
        }
        set flat [need_net $flat_name original]
        set mod ""
        if {$mod_name ne ""} {
            set mod [find_modnet $mod_name]
            if {$mod eq ""} {
                fail "module net '$mod_name' does not exist"
            }
        }
        lappend moves $term $flat $mod
    }
    return $moves
}

proc eco::edits::place_new {inst edit} {
    lassign [dict get $edit at] x y
    j_place $inst $x $y R0 PLACED
}

# ---------------------------------------------------------------------------
# Verbs
# ---------------------------------------------------------------------------

proc eco::edits::do_resize {edit} {
    set inst [need_inst [dict get $edit inst] resized]
    set from [dict get $edit from]
    set current [[$inst getMaster] getName]
    if {$current ne $from} {
        fail "[dict get $edit inst] is $current, not $from"
    }
    set to [need_master [dict get $edit to]]
    if {[have_liberty]} {
        set from_cell [sta::find_liberty_cell $from]
        set to_cell [sta::find_liberty_cell [dict get $edit to]]
        if {$from_cell eq "NULL" || ![sta::equiv_cells $from_cell $to_cell]} {
            fail "[dict get $edit to] does not have the function and pins of $from"
        }
    }
    j_swap_master $inst $to
    return [dict create created {} removed {} \
                touched_insts [list [$inst getName]] \
                touched_nets [inst_nets $inst] touched_pins {}]
}

proc eco::edits::inverse_resize {edit} {
    need_inst [dict get $edit inst] resized
    return [list resize -inst [dict get $edit inst] \
                -from [dict get $edit to] -to [dict get $edit from]]
}

proc eco::edits::do_buffer {edit} {
    set name [dict get $edit inst]
    set new_net_name [dict get $edit new_net]
    set master [need_master [dict get $edit master]]
    set flat [need_net [dict get $edit net] buffered]
    lassign [check_loads $edit $flat] flat module terms
    need_absent inst $name
    need_absent net $new_net_name
    check_new_name instance $name $module
    check_new_name net $new_net_name $module
    lassign [signal_mterms $master] inputs outputs
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "master [$master getName] is not a buffer (one input, one output)"
    }
    lassign [term_nets [lindex $terms 0]] - first_mod

    set reference [[lindex $terms 0 1] getInst]
    set inst [j_create_inst $name $master $module]
    place_new $inst $edit
    j_connect_supplies $inst $reference
    set new_net [j_create_net $new_net_name]
    j_connect [list iterm [$inst getITerm [lindex $inputs 0]]] $flat $first_mod
    j_connect [list iterm [$inst getITerm [lindex $outputs 0]]] $new_net ""
    foreach term $terms {
        j_connect $term $new_net ""
    }
    return [dict create created [list $name $new_net_name] removed {} \
                touched_insts [list $name] \
                touched_nets [list [net_name $flat] $new_net_name] \
                touched_pins [dict get $edit loads]]
}

proc eco::edits::inverse_buffer {edit} {
    set flat [need_net [dict get $edit net] buffered]
    lassign [check_loads $edit $flat] flat module terms
    return [list unbuffer -inst [dict get $edit inst] -net [net_name $flat] \
                -new_net [dict get $edit new_net] -restore [restore_list $terms]]
}

proc eco::edits::do_unbuffer {edit} {
    set name [dict get $edit inst]
    set inst [need_inst $name buffer]
    set new_net [need_net [dict get $edit new_net] "buffer output"]
    set flat [need_net [dict get $edit net] buffered]
    set moves [check_restore $edit $new_net]
    set pins {}
    foreach {term to_flat to_mod} $moves {
        lappend pins [term_name $term]
    }
    set remaining [expr {[llength [$new_net getITerms]] + [llength [$new_net getBTerms]]}]
    if {$remaining != [llength [dict get $edit restore]] + 1} {
        fail "net '[dict get $edit new_net]' has pins beyond the buffer and its loads"
    }

    foreach {term to_flat to_mod} $moves {
        j_connect $term $to_flat $to_mod
    }
    j_destroy_inst $inst
    j_destroy_net $new_net
    return [dict create created {} removed [list $name [dict get $edit new_net]] \
                touched_insts [list $name] \
                touched_nets [list [net_name $flat] [dict get $edit new_net]] \
                touched_pins $pins]
}

proc eco::edits::do_clone {edit} {
    set name [dict get $edit inst]
    set new_net_name [dict get $edit new_net]
    set driver [need_inst [dict get $edit of] cloned]
    set master [need_master [dict get $edit master]]
    lassign [check_loads $edit ""] flat module terms
    need_absent inst $name
    need_absent net $new_net_name
    check_new_name instance $name $module
    check_new_name net $new_net_name $module

    # the output of the driver that carries the loads
    set output ""
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $flat && [$iterm getIoType] eq "OUTPUT"} {
            set output [[$iterm getMTerm] getName]
        }
    }
    if {$output eq ""} {
        fail "[dict get $edit of] does not drive net '[net_name $flat]'"
    }
    if {[$master findMTerm $output] eq "NULL"} {
        fail "master [$master getName] has no pin $output"
    }

    # inputs join the driver's input nets inside the clone's module
    set joins {}
    foreach iterm [$driver getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set input_flat [$iterm getNet]
        if {$input_flat eq "NULL"} {
            continue
        }
        if {[$master findMTerm [$mterm getName]] eq "NULL"} {
            fail "master [$master getName] has no pin [$mterm getName]"
        }
        if {[$driver getModule] eq $module} {
            set join [term_nets [list iterm $iterm]]
        } else {
            set join [join_in_module $input_flat $module]
            if {$join eq ""} {
                fail "input net '[$input_flat getName]' of [dict get $edit of] does not reach\
                      [module_label $module]; a clone there would need new module ports"
            }
        }
        lappend joins [$mterm getName] $join
    }

    set inst [j_create_inst $name $master $module]
    place_new $inst $edit
    j_connect_supplies $inst $driver
    set new_net [j_create_net $new_net_name]
    set input_nets {}
    foreach {pin join} $joins {
        j_connect [list iterm [$inst findITerm $pin]] {*}$join
        lappend input_nets [net_name [lindex $join 0]]
    }
    j_connect [list iterm [$inst findITerm $output]] $new_net ""
    foreach term $terms {
        j_connect $term $new_net ""
    }
    return [dict create created [list $name $new_net_name] removed {} \
                touched_insts [list $name [$driver getName]] \
                touched_nets [lsort -unique [concat [list [net_name $flat] $new_net_name] $input_nets]] \
                touched_pins [dict get $edit loads]]
}

proc eco::edits::inverse_clone {edit} {
    lassign [check_loads $edit ""] flat module terms
    return [list unclone -inst [dict get $edit inst] \
                -new_net [dict get $edit new_net] -restore [restore_list $terms]]
}

proc eco::edits::do_unclone {edit} {
    set name [dict get $edit inst]
    set inst [need_inst $name clone]
    set new_net [need_net [dict get $edit new_net] "clone output"]
    set moves [check_restore $edit $new_net]
    set remaining [expr {[llength [$new_net getITerms]] + [llength [$new_net getBTerms]]}]
    if {$remaining != [llength [dict get $edit restore]] + 1} {
        fail "net '[dict get $edit new_net]' has pins beyond the clone and its loads"
    }
    set input_nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend input_nets [[$iterm getNet] getName]
        }
    }
    set pins {}
    set flats {}
    foreach {term to_flat to_mod} $moves {
        j_connect $term $to_flat $to_mod
        lappend pins [term_name $term]
        lappend flats [net_name $to_flat]
    }
    j_destroy_inst $inst
    j_destroy_net $new_net
    return [dict create created {} removed [list $name [dict get $edit new_net]] \
                touched_insts [list $name] \
                touched_nets [lsort -unique [concat $flats [list [dict get $edit new_net]] $input_nets]] \
                touched_pins $pins]
}

proc eco::edits::do_swap_pins {edit} {
    set inst [need_inst [dict get $edit inst] swapped]
    set terms {}
    foreach pin [dict get $edit pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[dict get $edit inst] has no pin $pin"
        }
        if {[$iterm getIoType] ne "INPUT"} {
            fail "[dict get $edit inst]/$pin is not an input"
        }
        lappend terms [list iterm $iterm]
    }
    check_swappable $inst {*}[dict get $edit pins]
    lassign $terms first second
    set first_nets [term_nets $first]
    set second_nets [term_nets $second]
    j_connect $first {*}$second_nets
    j_connect $second {*}$first_nets
    set name [$inst getName]
    return [dict create created {} removed {} touched_insts [list $name] \
                touched_nets [lsort -unique [list [net_name [lindex $first_nets 0]] \
                                                  [net_name [lindex $second_nets 0]]]] \
                touched_pins [list $name/[lindex [dict get $edit pins] 0] \
                                   $name/[lindex [dict get $edit pins] 1]]]
}

proc eco::edits::inverse_swap_pins {edit} {
    need_inst [dict get $edit inst] swapped
    return [line_of $edit]
}

# Pins are swappable when the Liberty function of every output is unchanged
# with the two inputs exchanged. Without Liberty in the session the check is
# left to the caller.
proc eco::edits::check_swappable {inst first second} {
    if {![have_liberty]} {
        return
    }
    set name [$inst getName]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        fail "$name has no Liberty cell to check the pin swap"
    }
    set inputs {}
    foreach mterm [lindex [signal_mterms [$inst getMaster]] 0] {
        lappend inputs [$mterm getName]
    }
    set functions {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set function [[$iterator next] function]
        if {$function ne ""} {
            lappend functions $function
        }
    }
    $iterator finish

    set used {}
    set expressions {}
    foreach function $functions {
        lassign [function_expression $function] expression variables
        if {$expression eq ""} {
            fail "$name: cannot read the Liberty function '$function'"
        }
        foreach variable $variables {
            if {$variable ni $inputs} {
                fail "$name is sequential or has internal state ($variable); pins are not swapped"
            }
        }
        lappend expressions $expression
        set used [lsort -unique [concat $used $variables]]
    }
    if {$first ni $used || $second ni $used} {
        fail "$name pins $first and $second are not both logic inputs"
    }
    foreach expression $expressions function $functions {
        if {![symmetric $expression $used $first $second]} {
            fail "$name pins $first and $second are not equivalent in '$function'"
        }
    }
}

# A function as OpenSTA prints it (fully bracketed, with ! * + ^) turned
# into a Tcl expression over v(PIN). Returns {expression variables}.
proc eco::edits::function_expression {function} {
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $function]
    if {[join $tokens ""] ne [string map {" " ""} $function]} {
        return {}
    }
    set expression ""
    set variables {}
    foreach token $tokens {
        switch -- $token {
            "*"     { append expression " && " }
            "+"     { append expression " || " }
            "^"     { append expression " != " }
            "!" - "(" - ")" - 0 - 1 { append expression $token }
            default {
                append expression "\$v($token)"
                lappend variables $token
            }
        }
    }
    return [list $expression [lsort -unique $variables]]
}

proc eco::edits::symmetric {expression variables first second} {
    set count [llength $variables]
    if {$count > 12} {
        return 0
    }
    for {set bits 0} {$bits < (1 << $count)} {incr bits} {
        foreach variable $variables index [lsearch -all $variables *] {
            set v($variable) [expr {($bits >> $index) & 1}]
        }
        set plain [expr !!($expression)]
        lassign [list $v($first) $v($second)] a b
        set v($first) $b
        set v($second) $a
        if {[expr !!($expression)] != $plain} {
            return 0
        }
    }
    return 1
}

proc eco::edits::do_diode {edit} {
    set name [dict get $edit inst]
    set master [need_master [dict get $edit master]]
    set term [need_term [dict get $edit pin] protected]
    need_absent inst $name
    set module [term_module $term]
    check_new_name instance $name $module
    lassign [signal_mterms $master] inputs outputs
    if {[llength $inputs] != 1 || [llength $outputs] != 0} {
        fail "master [$master getName] is not a diode (one input pin, no output)"
    }
    lassign [term_nets $term] flat mod
    if {$flat eq ""} {
        fail "pin '[dict get $edit pin]' is not connected"
    }

    set reference ""
    if {[lindex $term 0] eq "iterm"} {
        set reference [[lindex $term 1] getInst]
    }
    set inst [j_create_inst $name $master $module]
    place_new $inst $edit
    j_connect_supplies $inst $reference
    j_connect [list iterm [$inst getITerm [lindex $inputs 0]]] $flat $mod
    return [dict create created [list $name] removed {} touched_insts [list $name] \
                touched_nets [list [net_name $flat]] touched_pins {}]
}

proc eco::edits::inverse_diode {edit} {
    return [list undiode -inst [dict get $edit inst]]
}

proc eco::edits::do_undiode {edit} {
    set name [dict get $edit inst]
    set inst [need_inst $name diode]
    set nets [inst_nets $inst]
    j_destroy_inst $inst
    return [dict create created {} removed [list $name] touched_insts [list $name] \
                touched_nets $nets touched_pins {}]
}

proc eco::edits::do_place {edit} {
    set inst [need_inst [dict get $edit inst] placed]
    lassign [dict get $edit at] x y
    set status [expr {[dict exists $edit status] ? [dict get $edit status] : "PLACED"}]
    j_place $inst $x $y [dict get $edit orient] $status
    return [dict create created {} removed {} touched_insts [list [$inst getName]] \
                touched_nets [inst_nets $inst] touched_pins {}]
}

proc eco::edits::inverse_place {edit} {
    set inst [need_inst [dict get $edit inst] placed]
    return [list place -inst [dict get $edit inst] -at [$inst getLocation] \
                -orient [$inst getOrient] -status [$inst getPlacementStatus]]
}

proc eco::edits::inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# ---------------------------------------------------------------------------
# Entry points
# ---------------------------------------------------------------------------

# Applies one line to the database and, through the database callbacks, to
# the timer. Nothing is left changed when it fails.
proc eco::edits::apply {line} {
    variable journal
    variable lost
    variable gained
    set edit [parse $line -inverse]
    set journal {}
    set lost [dict create]
    set gained [dict create]
    if {[catch {do_[dict get $edit verb] $edit} result options]} {
        set touched [dict merge $lost $gained]
        set problems [rollback]
        set lost $touched
        set gained [dict create]
        refresh_nets
        if {[llength $problems]} {
            append result " (rollback failed: [join $problems {; }])"
        }
        if {![string match "ECO-*" $result]} {
            set result "ECO-0302: [dict get $edit verb] failed: $result"
        }
        return -code error -errorcode ECO-0302 $result
    }
    set journal {}
    refresh_nets
    return $result
}

# Inverse, taken before the edit
proc eco::edits::inverse {line} {
    set edit [parse $line]
    return [inverse_[dict get $edit verb] $edit]
}

# Names an edit refers to
proc eco::edits::names {line} {
    set edit [parse $line -inverse]
    set names {}
    foreach key {inst of} {
        if {[dict exists $edit $key]} {
            lappend names [list inst [dict get $edit $key]]
        }
    }
    foreach key {net new_net} {
        if {[dict exists $edit $key]} {
            lappend names [list net [dict get $edit $key]]
        }
    }
    set pins {}
    if {[dict exists $edit loads]} {
        set pins [dict get $edit loads]
    }
    if {[dict exists $edit pin]} {
        lappend pins [dict get $edit pin]
    }
    if {[dict exists $edit restore]} {
        foreach entry [dict get $edit restore] {
            lappend pins [lindex $entry 0]
            lappend names [list net [lindex $entry 1]]
        }
    }
    if {[dict exists $edit pins]} {
        foreach pin [dict get $edit pins] {
            lappend pins [dict get $edit inst]/$pin
        }
    }
    foreach pin $pins {
        lappend names [list pin $pin]
        set slash [string last "/" $pin]
        if {$slash > 0} {
            lappend names [list inst [string range $pin 0 [expr {$slash - 1}]]]
        }
    }
    return [lsort -unique $names]
}

# ---------------------------------------------------------------------------
# Whole-list check
# ---------------------------------------------------------------------------

# Checks that every line parses and that every object it names exists in
# the database or is made by an earlier line, without changing anything.
proc eco::edits::precheck {lines} {
    set made_insts [dict create]
    set made_nets [dict create]
    set masters [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {[catch {precheck_line $line made_insts made_nets masters} message]} {
            regsub {^ECO-0302: } $message "" message
            fail "edit $number: $message"
        }
    }
}

proc eco::edits::precheck_line {line made_insts_var made_nets_var masters_var} {
    upvar 1 $made_insts_var made_insts $made_nets_var made_nets $masters_var masters
    set edit [parse $line]
    set verb [dict get $edit verb]

    foreach key {master to} {
        if {[dict exists $edit $key]} {
            need_master [dict get $edit $key]
        }
    }
    foreach key {inst of} {
        if {![dict exists $edit $key]} {
            continue
        }
        set name [dict get $edit $key]
        set exists [expr {[dict exists $made_insts $name] || [find_inst $name] ne ""}]
        if {$key eq "inst" && $verb in {buffer clone diode}} {
            if {$exists} {
                fail "instance '$name' exists already"
            }
        } elseif {!$exists} {
            fail "instance '$name' does not exist"
        }
    }
    if {[dict exists $edit net] && ![dict exists $made_nets [dict get $edit net]]} {
        need_net [dict get $edit net] buffered
    }
    if {[dict exists $edit new_net]} {
        set name [dict get $edit new_net]
        if {[dict exists $made_nets $name]} {
            fail "net '$name' exists already"
        }
        need_absent net $name
    }

    set pins {}
    if {[dict exists $edit loads]} {
        set pins [dict get $edit loads]
    }
    if {[dict exists $edit pin]} {
        lappend pins [dict get $edit pin]
    }
    if {$verb eq "swap_pins"} {
        foreach pin [dict get $edit pins] {
            lappend pins [dict get $edit inst]/$pin
        }
    }
    foreach pin $pins {
        set slash [string last "/" $pin]
        set owner [string range $pin 0 [expr {$slash - 1}]]
        if {$slash > 0 && [dict exists $made_insts $owner]} {
            set master [find_master [dict get $made_insts $owner]]
            if {[$master findMTerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
                fail "pin '$pin' does not exist"
            }
        } else {
            need_term $pin named
        }
    }

    if {$verb eq "resize"} {
        set name [dict get $edit inst]
        if {[dict exists $masters $name]} {
            set current [dict get $masters $name]
        } elseif {[dict exists $made_insts $name]} {
            set current [dict get $made_insts $name]
        } else {
            set current [[[find_inst $name] getMaster] getName]
        }
        if {$current ne [dict get $edit from]} {
            fail "$name is $current, not [dict get $edit from]"
        }
        dict set masters $name [dict get $edit to]
    }
    if {$verb in {buffer clone diode}} {
        dict set made_insts [dict get $edit inst] [dict get $edit master]
    }
    if {[dict exists $edit new_net]} {
        dict set made_nets [dict get $edit new_net] 1
    }
}
