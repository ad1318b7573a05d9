# ============================================================================
# netlist.tcl           hierarchical netlist checked against the database
# ============================================================================

namespace eval ::eco::netlist {
    variable tokens {}
    variable at 0
    variable source ""
    variable keywords {module endmodule input output inout wire tri supply0 supply1 assign}
    variable modnets [dict create]
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Names are compared in the database's form, in which brackets, slashes
# and backslashes that belong to a name carry a backslash. The Verilog
# identifier \a[0] is therefore a\[0\], and the bus bit a[0] stays a[0],
# so a module may hold both, as the hierarchy repair leaves them.
proc ::eco::netlist::database_name {text} {
    return [string map {\\ \\\\ [ \\[ ] \\] / \\/} $text]
}

proc ::eco::netlist::plain {name} {
    if {[string first \\ $name] < 0} {
        return $name
    }
    regsub -all {\\(.)} $name {\1} name
    return $name
}

# An instance's name within its module: the part after the last slash that
# is not escaped. Cells that the hierarchy repair moved keep a flat name.
proc ::eco::netlist::local_name {name} {
    if {[regexp {^(?:.*[^\\])?/((?:[^/\\]|\\.)*)$} $name -> local]} {
        return $local
    }
    return $name
}

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

proc ::eco::netlist::syntax {text} {
    variable source
    variable tokens
    variable at
    set near [join [lrange $tokens [expr {max(0, $at - 6)}] [expr {$at + 2}]] " "]
    error "netlist $source does not parse: $text, near '$near'"
}

proc ::eco::netlist::next {} {
    variable tokens
    variable at
    set token [lindex $tokens $at]
    incr at
    return $token
}

proc ::eco::netlist::peek {} {
    variable tokens
    variable at
    return [lindex $tokens $at]
}

proc ::eco::netlist::expect {word} {
    set token [next]
    if {$token ne $word} {
        syntax "expected '$word', found '$token'"
    }
}

# Name and the text that refers to it, as declared
proc ::eco::netlist::identifier {} {
    variable tokens
    variable at
    set token [lindex $tokens $at]
    incr at
    if {[string index $token 0] eq "\\"} {
        return [list [database_name [string range $token 1 end]] "$token "]
    }
    return [list [name_of $token] $token]
}

proc ::eco::netlist::name_of {token} {
    variable keywords
    if {[string index $token 0] eq "\\"} {
        return [database_name [string range $token 1 end]]
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token] || $token in $keywords} {
        syntax "expected a name, found '$token'"
    }
    return $token
}

proc ::eco::netlist::number {} {
    set sign ""
    if {[peek] eq "-"} {
        set sign [next]
    }
    set token [next]
    if {![string is digit -strict $token]} {
        syntax "expected a number, found '$token'"
    }
    return $sign$token
}

# One reference: {const VALUE}, {name NAME ""} or {name NAME INDEX}
proc ::eco::netlist::reference {} {
    variable tokens
    variable at
    set token [lindex $tokens $at]
    incr at
    if {[string first ' $token] >= 0} {
        if {[regexp {^1'[bB]([01xXzZ])$} $token -> value]} {
            return [list const [string tolower $value]]
        }
        syntax "unsupported constant '$token'"
    }
    set name [name_of $token]
    if {[lindex $tokens $at] ne "\["} {
        return [list name $name ""]
    }
    incr at
    set index [number]
    if {[lindex $tokens $at] eq ":"} {
        syntax "part-select of $name"
    }
    expect "\]"
    return [list name $name $index]
}

# A connection or either side of an assign: a list of references
proc ::eco::netlist::expression {} {
    variable tokens
    variable at
    if {[lindex $tokens $at] ne "\{"} {
        return [list [reference]]
    }
    incr at
    set references [list [reference]]
    while {[lindex $tokens $at] eq ","} {
        incr at
        lappend references [reference]
    }
    expect "\}"
    return $references
}

proc ::eco::netlist::declaration {declsVar kind direction} {
    upvar 1 $declsVar decls
    set range {}
    if {[peek] eq "\["} {
        next
        set from [number]
        expect ":"
        set to [number]
        expect "\]"
        set range [list $from $to]
    }
    while 1 {
        lassign [identifier] name text
        if {[dict exists $decls $name]} {
            # a tri or wire line may follow the port's own line
            if {$kind ne "wire" || [dict get $decls $name kind] ne "port"} {
                syntax "$name is declared twice"
            }
        } else {
            dict set decls $name [dict create kind $kind dir $direction range $range text $text]
        }
        set token [next]
        if {$token eq ";"} {
            return
        }
        if {$token ne ","} {
            syntax "expected ',' or ';' in a declaration, found '$token'"
        }
    }
}

proc ::eco::netlist::tokens {file} {
    if {[catch {open $file r} channel]} {
        error "cannot read netlist $file: $channel"
    }
    set text [::read $channel]
    close $channel

    # The writer puts no comments in, and the pattern that skips them takes
    # more than twice as long, so it is used only where one may occur.
    if {[string first "//" $text] < 0 && [string first "/*" $text] < 0} {
        return [regexp -all -inline -- {\\\S+|[A-Za-z0-9_$']+|\S} $text]
    }
    set pattern {\\\S+|//[^\n]*|/\*(?:[^*]|\*+[^*/])*\*+/|[A-Za-z0-9_$']+|\S}
    return [lsearch -all -inline -not -regexp [regexp -all -inline -- $pattern $text] {^/[/*]}]
}

# Reads a structural netlist as OpenROAD writes it. Returns a dict with
# the module names in file order (order) and, for each module (modules),
# its ports, declarations, instances and assigns. Anything that is not
# plain structural Verilog is an error.
proc ::eco::netlist::parse {file} {
    variable tokens
    variable at
    variable source
    set source $file
    set tokens [tokens $file]
    set at 0
    set count [llength $tokens]
    set modules [dict create]
    set order {}

    while {$at < $count} {
        expect module
        set module [lindex [identifier] 0]
        if {[dict exists $modules $module]} {
            syntax "module $module is defined twice"
        }
        set ports {}
        set decls [dict create]
        set instances {}
        set assigns {}
        if {[peek] eq "("} {
            next
            if {[peek] ne ")"} {
                lappend ports [lindex [identifier] 0]
                while {[peek] eq ","} {
                    next
                    lappend ports [lindex [identifier] 0]
                }
            }
            expect ")"
        }
        expect ";"

        while 1 {
            if {$at >= $count} {
                syntax "module $module has no endmodule"
            }
            set token [peek]
            switch -- $token {
                endmodule {
                    next
                    break
                }
                input - output - inout {
                    next
                    declaration decls port $token
                }
                wire - tri - supply0 - supply1 {
                    next
                    declaration decls wire ""
                }
                assign {
                    next
                    set left [expression]
                    expect "="
                    set right [expression]
                    expect ";"
                    lappend assigns [list $left $right]
                }
                default {
                    # An instance, inline, since it makes up most of a netlist
                    set cell [name_of $token]
                    set name [name_of [lindex $tokens [incr at]]]
                    if {[lindex $tokens [incr at]] ne "("} {
                        syntax "expected '(' after instance $name of $cell"
                    }
                    set connections {}
                    set token [lindex $tokens [incr at]]
                    while {$token ne ")"} {
                        if {$token ne "."} {
                            syntax "positional connection on $name"
                        }
                        set pin [name_of [lindex $tokens [incr at]]]
                        if {[lindex $tokens [incr at]] ne "("} {
                            syntax "expected '(' after pin $pin of $name"
                        }
                        incr at
                        set value {}
                        if {[lindex $tokens $at] ne ")"} {
                            set value [expression]
                        }
                        if {[lindex $tokens $at] ne ")"} {
                            syntax "expected ')' after pin $pin of $name"
                        }
                        lappend connections $pin $value
                        set token [lindex $tokens [incr at]]
                        if {$token eq ","} {
                            set token [lindex $tokens [incr at]]
                        } elseif {$token ne ")"} {
                            syntax "expected ',' or ')' after pin $pin of $name, found '$token'"
                        }
                    }
                    if {[lindex $tokens [incr at]] ne ";"} {
                        syntax "expected ';' after instance $name"
                    }
                    incr at
                    lappend instances [list $cell $name $connections]
                }
            }
        }

        foreach port $ports {
            if {![dict exists $decls $port] || [dict get $decls $port kind] ne "port"} {
                syntax "port $port of $module has no direction"
            }
        }
        lappend order $module
        dict set modules $module [resolve $module $ports $decls $instances $assigns]
    }
    set tokens {}
    return [dict create order $order modules $modules]
}

# Bits of one declaration, in declared order
proc ::eco::netlist::declared_bits {name decl} {
    set range [dict get $decl range]
    if {$range eq ""} {
        return [list $name]
    }
    lassign $range from to
    set step [expr {$from <= $to ? 1 : -1}]
    set bits {}
    for {set index $from} {1} {incr index $step} {
        lappend bits "$name\[$index\]"
        if {$index == $to} break
    }
    return $bits
}

# Turns every reference into bit names. Each bit keeps the text that
# refers to it, its kind and direction. Constants become const:0 and so on.
proc ::eco::netlist::resolve {module ports decls instances assigns} {
    # A name that is used but not declared is an implicit one-bit wire, as
    # in Verilog. The writer leaves one where a pin has a flat net but no
    # module net in its module.
    set used {}
    foreach instance $instances {
        foreach {pin value} [lindex $instance 2] {
            lappend used {*}$value
        }
    }
    foreach pair $assigns {
        lappend used {*}[lindex $pair 0] {*}[lindex $pair 1]
    }
    foreach item $used {
        lassign $item kind name index
        if {$kind eq "name" && $index eq "" && ![dict exists $decls $name]} {
            set text [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\[plain $name] "}]
            dict set decls $name [dict create kind wire dir "" range {} text $text]
        }
    }

    set bits [dict create]
    dict for {name decl} $decls {
        set text [dict get $decl text]
        set ranged [expr {[dict get $decl range] ne ""}]
        foreach bit [declared_bits $name $decl] {
            if {[dict exists $bits $bit]} {
                syntax "$bit is declared twice in $module"
            }
            if {$ranged} {
                set reference "$text\[[string range $bit [string last "\[" $bit]+1 end-1]\]"
            } else {
                set reference $text
            }
            set kind [dict get $decl kind]
            if {$kind eq "wire" && [regexp {^_NC[0-9]+$} $bit]} {
                set kind open
            }
            dict set bits $bit [list $reference $kind [dict get $decl dir]]
        }
    }

    set port_bits {}
    foreach port $ports {
        lappend port_bits {*}[declared_bits $port [dict get $decls $port]]
    }

    set resolved_instances {}
    foreach instance $instances {
        lassign $instance cell name connections
        set pins {}
        foreach {pin value} $connections {
            set list {}
            foreach item $value {
                lappend list {*}[reference_bits $module $decls $item]
            }
            lappend pins $pin $list
        }
        lappend resolved_instances [list $cell $name $pins]
    }

    set resolved_assigns {}
    foreach pair $assigns {
        lassign $pair left right
        set left_bits {}
        foreach item $left {
            lappend left_bits {*}[reference_bits $module $decls $item]
        }
        set right_bits {}
        foreach item $right {
            lappend right_bits {*}[reference_bits $module $decls $item]
        }
        if {[llength $left_bits] != [llength $right_bits]} {
            syntax "assign of [llength $right_bits] bits to [llength $left_bits] in $module"
        }
        foreach l $left_bits r $right_bits {
            lappend resolved_assigns [list $l $r]
        }
    }

    return [dict create ports $port_bits decls $decls bits $bits \
                instances $resolved_instances assigns $resolved_assigns]
}

proc ::eco::netlist::reference_bits {module decls item} {
    lassign $item kind name index
    if {$kind eq "const"} {
        return [list const:$name]
    }
    if {![dict exists $decls $name]} {
        syntax "$name is not declared in $module"
    }
    set decl [dict get $decls $name]
    if {$index eq ""} {
        return [declared_bits $name $decl]
    }
    set range [dict get $decl range]
    if {$range eq ""} {
        syntax "bit-select of scalar $name in $module"
    }
    lassign $range from to
    if {$index < min($from, $to) || $index > max($from, $to)} {
        syntax "$name\[$index\] lies outside \[$from:$to\] in $module"
    }
    return [list "$name\[$index\]"]
}

# ----------------------------------------------------------------------------
# Database side
# ----------------------------------------------------------------------------

# Module by module: each port bit's module net, and each child's cell and
# the net of each of its pins. Ports are looked up by the netlist's names,
# since Tcl cannot walk a module's ports, and the timer's network then shows
# whether the database has ports that the netlist lacks. Returns a dict
# with top, modules (name -> ports, instances), members (cell -> bus ->
# member pins in the writer's order), names and flat (net -> its name and
# its flat net) and problems.
proc ::eco::netlist::design {netlist} {
    variable modnets
    set modnets [dict create]
    set block [ord::get_db_block]
    set declared [dict get $netlist modules]
    set problems {}
    set modules [dict create]
    set members [dict create]
    set names [dict create]
    set flat [dict create]

    # Block ports
    set top [$block getTopModule]
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [pin_net $bterm]
        dict set ports [$bterm getName] [list $net [role [$bterm getIoType]]]
    }
    set queue [list [list $top $ports]]

    # Module ports
    foreach modinst [$block getModInsts] {
        set module [$modinst getMaster]
        set name [$module getName]
        if {[dict exists $modules $name]} {
            lappend problems "$name: module has more than one instance"
            continue
        }
        dict set modules $name {}
        if {![dict exists $declared $name]} {
            lappend problems "$name: module missing from the netlist"
            continue
        }
        set ports [dict create]
        foreach bit [dict get $declared $name ports] {
            set modbterm [$module findModBTerm $bit]
            if {$modbterm eq "NULL"} {
                lappend problems "$name: port $bit of the netlist is not in the database"
                continue
            }
            dict set ports $bit [list [pin_net $modbterm 0] [role [$modbterm getIoType]]]
        }
        set given [lsort [lmap bit [dict get $declared $name ports] {plain $bit}]]
        set timer [sta::find_instance [$modinst getHierarchicalName]]
        set seen {}
        if {$timer ne "NULL"} {
            set pins [$timer pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {![$pin is_pwr_gnd]} {
                    lappend seen [get_name [$pin port]]
                }
            }
            $pins finish
        }
        if {[lsort $seen] ne $given} {
            lappend problems "$name: the database has [llength $seen] ports, the netlist [llength $given]\
                ([join [lrange [struct_minus [lsort $seen] $given] 0 4] {, }])"
        }
        lappend queue [list $module $ports]
    }

    # Instances of each module
    foreach entry $queue {
        lassign $entry module ports
        set name [$module getName]
        set instances [dict create]
        foreach inst [$module getInsts] {
            set full [$inst getName]
            set local [local_name $full]
            if {[dict exists $instances $local]} {
                lappend problems "$name: two instances are named $local"
            }
            set cell [[$inst getMaster] getName]
            if {![dict exists $members $cell]} {
                dict set members $cell [bus_members $inst]
            }
            if {[dict get $members $cell] eq "physical"} continue
            set pins [dict create]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [pin_net $iterm]
                if {$net ne "NULL"} {
                    dict set pins [$mterm getName] [list $net [role [$mterm getIoType] 1]]
                }
            }
            dict set instances $local [list $cell $pins $full]
        }
        foreach child [$module getModInsts] {
            set master [$child getMaster]
            set cell [$master getName]
            set pins [dict create]
            if {[dict exists $declared $cell]} {
                foreach bit [dict get $declared $cell ports] {
                    set moditerm [$child findModITerm $bit]
                    if {$moditerm eq "NULL" || [pin_net $moditerm 0] eq "NULL"} continue
                    set type [[$master findModBTerm $bit] getIoType]
                    dict set pins $bit [list [pin_net $moditerm 0] [role $type 1]]
                }
            }
            dict set instances [$child getName] [list $cell $pins [$child getHierarchicalName]]
        }
        dict set modules $name [dict create ports $ports instances $instances]
    }

    # Names and flat nets for the messages and for nets that the reader split
    dict for {name record} $modules {
        if {$record eq ""} continue
        set values [dict values [dict get $record ports]]
        dict for {inst entry} [dict get $record instances] {
            lappend values {*}[dict values [lindex $entry 1]]
        }
        foreach value $values {
            set net [lindex $value 0]
            if {$net eq "NULL" || [dict exists $names $net]} continue
            dict set names $net [$net getName]
            dict set flat $net [expr {[dict exists $modnets $net] ? [$net findRelatedNet] : $net}]
        }
    }
    return [dict create top [$top getName] modules $modules members $members names $names flat $flat \
                problems $problems]
}

# The net that the writer gives a pin or port: its module net, else its flat
# net. Module ports and their instances' pins have module nets only.
proc ::eco::netlist::pin_net {object {flat 1}} {
    variable modnets
    set net [$object getModNet]
    if {$net ne "NULL"} {
        dict set modnets $net 1
        return $net
    }
    return [expr {$flat ? [$object getNet] : "NULL"}]
}

# Whether a pin drives its net. A module's own port drives the nets inside
# when it is an input, an instance's pin when it is an output.
proc ::eco::netlist::role {type {instance 0}} {
    switch -- $type {
        INPUT   { return [expr {$instance ? "load" : "driver"}] }
        OUTPUT  { return [expr {$instance ? "driver" : "load"}] }
        default { return both }
    }
}

proc ::eco::netlist::struct_minus {a b} {
    set present [dict create]
    foreach item $b {
        dict incr present $item
    }
    set result {}
    foreach item $a {
        if {[dict exists $present $item] && [dict get $present $item] > 0} {
            dict incr present $item -1
        } else {
            lappend result $item
        }
    }
    return $result
}

# Member pins of each bus port of a leaf cell, in the order in which the
# writer lists them: the Liberty cell's where there is one, else the
# library's. The timer's network has the bus ports, and the database has
# only their bits. A cell with no signal pins (fill, tap, decap) is "physical"
# and is left out of every comparison, since writers may omit it.
proc ::eco::netlist::bus_members {inst} {
    set result [dict create]
    set buses 0
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signals
        if {[regexp {\[[0-9]+\]$} [$mterm getName]]} {
            incr buses
        }
    }
    if {!$signals} {
        return physical
    }
    if {!$buses} {
        return $result
    }
    set timer [sta::find_instance [$inst getName]]
    if {$timer eq "NULL"} {
        error "the timer has no instance [$inst getName]"
    }
    set libraries [sta::liberty_library_iterator]
    set liberty_read [$libraries has_next]
    $libraries finish
    set ports [[$timer cell] port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {![$port is_bus]} continue
        set liberty [expr {$liberty_read ? [$port liberty_port] : "NULL"}]
        if {$liberty eq "NULL" || [catch {$liberty member_iterator} iterator]} {
            set iterator [$port member_iterator]
        }
        set list {}
        while {[$iterator has_next]} {
            lappend list [get_name [$iterator next]]
        }
        $iterator finish
        dict set result [get_name $port] $list
    }
    $ports finish
    return $result
}

# ----------------------------------------------------------------------------
# Connectivity of the netlist
# ----------------------------------------------------------------------------

proc ::eco::netlist::find {parentVar item} {
    upvar 1 $parentVar parent
    set root $item
    while {[dict exists $parent $root]} {
        set root [dict get $parent $root]
    }
    while {$item ne $root} {
        set up [dict get $parent $item]
        dict set parent $item $root
        set item $up
    }
    return $root
}

# Nets of one module: the assigns join bits into classes. Returns a dict of
# bit -> class (the class's root bit).
proc ::eco::netlist::classes {module} {
    set parent [dict create]
    foreach pair [dict get $module assigns] {
        lassign $pair left right
        set a [find parent $left]
        set b [find parent $right]
        if {$a ne $b} {
            dict set parent $a $b
        }
    }
    set result [dict create]
    dict for {bit entry} [dict get $module bits] {
        dict set result $bit [find parent $bit]
    }
    foreach pair [dict get $module assigns] {
        foreach bit $pair {
            if {[string match const:* $bit]} {
                dict set result $bit [find parent $bit]
            }
        }
    }
    return $result
}

proc ::eco::netlist::class_of {classes bit} {
    if {[dict exists $classes $bit]} {
        return [dict get $classes $bit]
    }
    return $bit
}

# Pin bits of every instance of a netlist module: a list of
# {instance pin bit child} where child is the module name of a hierarchical
# instance and "" for a leaf cell. Bus pins take their member order from the
# child's declaration, or for leaf cells from the database's library.
# Problems are appended to the list in problemsVar.
proc ::eco::netlist::pin_bits {netlist members name problemsVar} {
    upvar 1 $problemsVar problems
    set modules [dict get $netlist modules]
    set module [dict get $modules $name]
    set result {}
    foreach instance [dict get $module instances] {
        lassign $instance cell inst pins
        set hierarchical [dict exists $modules $cell]
        foreach {pin bits} $pins {
            if {$hierarchical} {
                set decls [dict get $modules $cell decls]
                if {![dict exists $decls $pin] || [dict get $decls $pin kind] ne "port"} {
                    lappend problems "$name: $inst connects $pin, which is no port of $cell"
                    continue
                }
                set order [declared_bits $pin [dict get $decls $pin]]
            } elseif {[dict exists $members $cell $pin]} {
                set order [dict get $members $cell $pin]
            } else {
                set order [list $pin]
            }
            if {[llength $order] != [llength $bits]} {
                lappend problems "$name: $inst connects [llength $bits] bits to $pin of $cell, which has [llength $order]"
                continue
            }
            foreach pin_bit $order bit $bits {
                lappend result [list $inst $pin_bit $bit [expr {$hierarchical ? $cell : ""}]]
            }
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Module comparison
# ----------------------------------------------------------------------------

# Compares each module of the netlist with the database: the cell of every
# instance, and for every port bit and instance pin whether the two sides
# put the same pins on one net. Returns a dict of problems (list of text)
# and splits: nets of the database that the netlist breaks into several
# nets and joins to no other net, each as {module net parts}, with parts a
# dict of class -> {pin role} pairs on it.
proc ::eco::netlist::compare {netlist design} {
    set problems [dict get $design problems]
    set splits {}
    set modules [dict get $netlist modules]
    set names [dict get $design names]
    set top [lindex [dict get $netlist order] 0]
    if {$top ne [dict get $design top]} {
        lappend problems "the netlist's first module is $top, the database's top is [dict get $design top]"
    }
    foreach name [dict get $netlist order] {
        if {![dict exists $design modules $name]} {
            lappend problems "$name: module of the netlist only"
        }
    }
    dict for {name record} [dict get $design modules] {
        if {$record eq "" || ![dict exists $modules $name]} continue
        set module [dict get $modules $name]
        set classes [classes $module]
        set bits [dict get $module bits]
        set instances [dict get $record instances]

        # Instances and cells
        set cells [dict create]
        foreach instance [dict get $module instances] {
            lassign $instance cell inst
            if {[dict exists $design members $cell] && [dict get $design members $cell] eq "physical"} continue
            dict set cells $inst $cell
        }
        dict for {inst entry} $instances {
            set cell [lindex $entry 0]
            if {![dict exists $cells $inst]} {
                lappend problems "$name: instance $inst ($cell) missing from the netlist"
            } elseif {[dict get $cells $inst] ne $cell} {
                lappend problems "$name: instance $inst is [dict get $cells $inst] in the netlist, $cell in the database"
            }
        }
        dict for {inst cell} $cells {
            if {![dict exists $instances $inst]} {
                lappend problems "$name: instance $inst ($cell) is in the netlist only"
            }
        }

        # Block ports, which the database lists itself
        if {$name eq [dict get $design top]} {
            foreach bit [dict keys [dict get $record ports]] {
                if {$bit ni [dict get $module ports]} {
                    lappend problems "$name: port $bit missing from the netlist"
                }
            }
            foreach bit [dict get $module ports] {
                if {![dict exists $record ports $bit]} {
                    lappend problems "$name: port $bit is in the netlist only"
                }
            }
        }

        # Nodes of each side: a port bit or an instance pin
        set given [dict create]
        foreach bit [dict get $module ports] {
            dict set given [list port $bit] [class_of $classes $bit]
        }
        foreach entry [pin_bits $netlist [dict get $design members] $name problems] {
            lassign $entry inst pin bit
            if {[dict exists $bits $bit] && [lindex [dict get $bits $bit] 1] eq "open"} continue
            if {![dict exists $instances $inst]} continue
            dict set given [list pin $inst $pin] [class_of $classes $bit]
        }
        set ours [dict create]
        dict for {bit value} [dict get $record ports] {
            if {[lindex $value 0] ne "NULL"} {
                dict set ours [list port $bit] $value
            }
        }
        dict for {inst entry} $instances {
            dict for {pin value} [lindex $entry 1] {
                dict set ours [list pin $inst $pin] $value
            }
        }

        # Pins connected on one side only
        set by_net [dict create]
        set by_class [dict create]
        dict for {node value} $ours {
            lassign $value net role
            if {![dict exists $given $node]} {
                if {[lindex $node 0] eq "port" || [dict exists $cells [lindex $node 1]]} {
                    lappend problems "$name: [node_text $node] is on [dict get $names $net] in the database\
                        and unconnected in the netlist"
                }
                continue
            }
            set class [dict get $given $node]
            dict lappend by_net $net [list $class $node $role]
            dict set by_class $class $net 1
        }
        dict for {node class} $given {
            if {[lindex $node 0] eq "pin" && ![dict exists $ours $node]} {
                lappend problems "$name: [node_text $node] is on $class in the netlist and unconnected in the database"
            }
        }

        # Partitions. The reader can give one flat net two module nets in a
        # module, where a constant or a feedthrough drives two of a child's
        # outputs. The writer may join those by name, which loses nothing.
        set joined [dict create]
        dict for {class nets} $by_class {
            set carried [lsort -unique [lmap net [dict keys $nets] {dict get $design flat $net}]]
            if {[dict size $nets] > 1 && ([llength $carried] > 1 || $carried eq "NULL")} {
                set list [lsort [lmap net [dict keys $nets] {dict get $names $net}]]
                lappend problems "$name: the netlist joins separate nets of the database on $class: [join $list {, }]"
                foreach net [dict keys $nets] {
                    dict set joined $net 1
                }
            }
        }
        dict for {net items} $by_net {
            if {[dict exists $joined $net]} continue
            set parts [dict create]
            foreach item $items {
                lassign $item class node role
                dict lappend parts $class [list $node $role]
            }
            if {[dict size $parts] > 1 && ![redundant_inputs $design $name $parts]} {
                lappend splits [list $name [dict get $names $net] $parts]
            }
        }
    }
    return [dict create problems $problems splits $splits]
}

# The hierarchy repair merges module nets of a clock net, so that one module
# net can carry several input ports of its module that the parent joins
# outside. The writer keeps one of them, and the others are then unused
# inputs fed the same signal, which loses no connection. A split counts as
# that only when every part but one holds input ports alone, and the parent
# puts all these ports on one net.
proc ::eco::netlist::redundant_inputs {design module parts} {
    set inputs {}
    set mixed 0
    dict for {class nodes} $parts {
        set alone 1
        set fed 0
        foreach item $nodes {
            lassign $item node role
            if {[lindex $node 0] eq "port" && $role eq "driver"} {
                lappend inputs [lindex $node 1]
                set fed 1
            } else {
                set alone 0
            }
        }
        if {!$fed} {
            return 0
        }
        incr mixed [expr {!$alone}]
    }
    if {$mixed > 1} {
        return 0
    }
    dict for {parent record} [dict get $design modules] {
        if {$record eq ""} continue
        dict for {inst entry} [dict get $record instances] {
            lassign $entry cell pins
            if {$cell ne $module} continue
            set nets {}
            foreach port $inputs {
                if {![dict exists $pins $port]} {
                    return 0
                }
                lappend nets [lindex [dict get $pins $port] 0]
            }
            return [expr {[llength [lsort -unique $nets]] == 1}]
        }
    }
    return 0
}

proc ::eco::netlist::node_text {node} {
    if {[lindex $node 0] eq "port"} {
        return "port [lindex $node 1]"
    }
    return "[lindex $node 1]/[lindex $node 2]"
}

proc ::eco::netlist::split_text {split} {
    lassign $split module net parts
    set groups {}
    dict for {class members} $parts {
        lappend groups "{[join [lmap item $members {node_text [lindex $item 0]}] {, }]}"
    }
    return "$module: net $net of the database is split in the netlist into [join $groups { and }]"
}

# ----------------------------------------------------------------------------
# Flat comparison
# ----------------------------------------------------------------------------

# Every leaf pin and block port of the netlist, elaborated through the
# hierarchy, must lie on the same flat net of the database as its
# neighbours there. Returns a list of problems.
proc ::eco::netlist::flat_compare {netlist design} {
    set modules [dict get $netlist modules]
    set top [lindex [dict get $netlist order] 0]
    set members [dict get $design members]
    set ignore {}
    set parent [dict create]
    set node_keys [dict create]
    set class_cache [dict create]
    set pins_cache [dict create]
    set stack [list [list $top ""]]
    while {[llength $stack]} {
        lassign [lindex $stack end] name path
        set stack [lrange $stack 0 end-1]
        if {![dict exists $class_cache $name]} {
            dict set class_cache $name [classes [dict get $modules $name]]
            dict set pins_cache $name [pin_bits $netlist $members $name ignore]
        }
        set classes [dict get $class_cache $name]
        set bits [dict get $modules $name bits]
        set prefix [expr {$path eq "" ? "" : "$path/"}]
        if {$path eq ""} {
            foreach bit [dict get $modules $name ports] {
                dict set node_keys [list port $bit] "|[class_of $classes $bit]"
            }
        }
        set pushed [dict create]
        foreach entry [dict get $pins_cache $name] {
            lassign $entry inst pin bit child
            if {[dict exists $bits $bit] && [lindex [dict get $bits $bit] 1] eq "open"} continue
            set class [class_of $classes $bit]
            set key [expr {[string match const:* $class] ? $class : "$path|$class"}]
            if {$child eq ""} {
                if {[dict exists $design modules $name instances $inst]} {
                    dict set node_keys "[lindex [dict get $design modules $name instances $inst] 2]/$pin" $key
                }
                continue
            }
            if {![dict exists $class_cache $child]} {
                dict set class_cache $child [classes [dict get $modules $child]]
                dict set pins_cache $child [pin_bits $netlist $members $child ignore]
            }
            set inner "$prefix$inst|[class_of [dict get $class_cache $child] $pin]"
            set a [find parent $key]
            set b [find parent $inner]
            if {$a ne $b} {
                dict set parent $a $b
            }
            if {![dict exists $pushed $inst]} {
                dict set pushed $inst 1
                lappend stack [list $child "$prefix$inst"]
            }
        }
    }

    set problems {}
    set by_net [dict create]
    set by_class [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set nodes {}
        foreach iterm [$net getITerms] {
            lappend nodes [$iterm getName]
        }
        foreach bterm [$net getBTerms] {
            lappend nodes [list port [$bterm getName]]
        }
        set net_name [$net getName]
        foreach node $nodes {
            if {![dict exists $node_keys $node]} {
                lappend problems "flat net $net_name: $node is unconnected in the netlist"
                continue
            }
            set class [find parent [dict get $node_keys $node]]
            dict set by_net $net_name $class $node
            dict set by_class $class $net_name $node
        }
    }
    dict for {net classes} $by_net {
        if {[dict size $classes] > 1} {
            lappend problems "flat net $net is split in the netlist, at [join [dict values $classes] { and }]"
        }
    }
    dict for {class nets} $by_class {
        if {[dict size $nets] > 1} {
            lappend problems "the netlist joins flat nets [join [dict keys $nets] { and }]"
        }
    }
    return $problems
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc ::eco::netlist::summary {problems} {
    set text [join [lrange $problems 0 19] "\n  "]
    if {[llength $problems] > 20} {
        append text "\n  and [expr {[llength $problems] - 20}] more"
    }
    return $text
}

# Module by module, then flat net by flat net. Returns {module problems,
# flat problems}. The flat comparison runs only where the modules agree.
proc ::eco::netlist::problems {file} {
    set netlist [parse $file]
    set design [design $netlist]
    set result [compare $netlist $design]
    set module [concat [dict get $result problems] \
                    [lmap split [dict get $result splits] {split_text $split}]]
    if {[llength $module]} {
        return [list $module {}]
    }
    return [list {} [flat_compare $netlist $design]]
}

proc ::eco::netlist::verify {file} {
    if {[catch {problems $file} result]} {
        error "ECO-0104: netlist $file cannot be checked: $result" {} ECO-0104
    }
    set problems [concat {*}$result]
    if {[llength $problems]} {
        error "ECO-0104: netlist $file does not match the database:\n  [summary $problems]" {} ECO-0104
    }
}

# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

# Assigns that join a split net's parts to the part with its driver. Each
# target is a bit that nothing drives yet: an output port, or a wire that
# is no assign's target.
proc ::eco::netlist::joins {module split} {
    lassign $split name net parts
    set bits [dict get $module bits]
    set targets [dict create]
    foreach pair [dict get $module assigns] {
        dict set targets [lindex $pair 0] 1
    }
    set members [dict create]
    dict for {bit class} [classes $module] {
        dict lappend members $class $bit
    }

    set source ""
    dict for {class nodes} $parts {
        foreach item $nodes {
            if {[lindex $item 1] ne "load"} {
                if {$source ne "" && $source ne $class} {
                    error "net $net has drivers in two parts"
                }
                set source $class
            }
        }
    }
    if {$source eq ""} {
        set source [lindex [dict keys $parts] 0]
    }
    set from $source
    foreach bit [dict get $members $source] {
        lassign [dict get $bits $bit] reference kind direction
        if {$kind eq "port" && $direction eq "input"} {
            set from $bit
            break
        }
    }

    set lines {}
    dict for {class nodes} $parts {
        if {$class eq $source} continue
        set target ""
        foreach bit [dict get $members $class] {
            lassign [dict get $bits $bit] reference kind direction
            if {[dict exists $targets $bit]} continue
            if {$kind eq "wire" || ($kind eq "port" && $direction eq "output")} {
                set target $bit
                if {$kind eq "port"} break
            }
        }
        if {$target eq ""} {
            error "no bit of {[join [dict get $members $class] {, }]} can be driven"
        }
        lappend lines " assign [lindex [dict get $bits $target] 0] = [lindex [dict get $bits $from] 0];"
    }
    return $lines
}

# Inserts lines before the endmodule of the named modules. The writer
# starts every module with a line "module NAME (" and ends it with a line
# "endmodule".
proc ::eco::netlist::insert {file additions} {
    set channel [open $file r]
    set lines [split [::read $channel] \n]
    close $channel
    set out {}
    set module ""
    set done [dict create]
    foreach line $lines {
        if {[regexp {^module\s+(\\\S+|[^\s(;]+)} $line -> token]} {
            set module [expr {[string index $token 0] eq "\\" ? [database_name [string range $token 1 end]] : $token}]
        } elseif {$line eq "endmodule" && [dict exists $additions $module]} {
            lappend out {*}[lsort -dictionary [dict get $additions $module]]
            dict set done $module 1
        }
        lappend out $line
    }
    foreach module [dict keys $additions] {
        if {![dict exists $done $module]} {
            error "module $module not found in $file"
        }
    }
    set channel [open $file w]
    puts -nonewline $channel [join $out \n]
    close $channel
}

# Adds to a netlist written from the loaded database the assigns that the
# writer left out, and returns their number.
proc ::eco::netlist::complete {file} {
    set netlist [parse $file]
    set result [compare $netlist [design $netlist]]
    set problems [dict get $result problems]
    set additions [dict create]
    set added 0
    foreach split [dict get $result splits] {
        set name [lindex $split 0]
        if {[catch {joins [dict get $netlist modules $name] $split} lines]} {
            lappend problems "[split_text $split]: $lines"
            continue
        }
        dict lappend additions $name {*}$lines
        incr added [llength $lines]
    }
    if {[llength $problems]} {
        error "ECO-0104: netlist $file cannot be made to match the database:\n  [summary $problems]"
    }
    if {$added} {
        insert $file $additions
    }
    return $added
}

# Writes the hierarchical netlist of the loaded database to FILE and
# returns the number of assigns added. OpenROAD's writer joins a module
# net's output ports to it by assigns, but gives an input port whose name
# differs from its net's no statement, so where the flow removed the
# buffers of a feedthrough, the output is left undriven. Each such net is
# joined here by an assign. The result is read back and must match the
# database, or it is left as FILE.bad and ECO-0104 is raised.
proc ::eco::netlist::write {file} {
    set raw $file.raw
    file delete $raw $file.bad
    write_verilog $raw
    if {[catch {
        set added [complete $raw]
        verify $raw
    } message]} {
        file rename -force $raw $file.bad
        set message [string map [list $raw $file.bad] $message]
        if {![string match "ECO-0104:*" $message]} {
            set message "ECO-0104: netlist $file.bad: $message"
        }
        error $message {} ECO-0104
    }
    file rename -force $raw $file
    return $added
}

# ----------------------------------------------------------------------------
# Loads outside their driver's module
# ----------------------------------------------------------------------------

# Loads on a flat net that has no module net at all but spans modules. The
# timer reaches them through the flat net, yet no module port carries the
# net, so the hierarchical netlist leaves them undriven. The tree builder
# leaves its dummy loads so at the top. Returns a list of {load driver}
# pin names.
proc ::eco::netlist::stray_loads {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set bare 1
        foreach iterm [$net getITerms] {
            if {[$iterm getModNet] ne "NULL"} {
                set bare 0
                break
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {!$bare || $driver eq "" || [llength [$net getBTerms]]} continue
        set module [[$driver getInst] getModule]
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getModule] ne $module} {
                lappend result [list $iterm $driver]
            }
        }
    }
    return $result
}

# Moves each stray load whose pin is its only connection into its driver's
# module. Returns {loads moved, loads left} with the left as pin names.
proc ::eco::netlist::adopt_stray_loads {} {
    set moved 0
    set left {}
    foreach pair [stray_loads] {
        lassign $pair iterm driver
        set inst [$iterm getInst]
        set alone [expr {![[$inst getMaster] isBlock]}]
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL"
                    && [[$other getNet] getSigType] ni {POWER GROUND}} {
                set alone 0
            }
        }
        if {$alone} {
            [[$driver getInst] getModule] addInst $inst
            incr moved
        } else {
            lappend left [$iterm getName]
        }
    }
    return [list $moved $left]
}
