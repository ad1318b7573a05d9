# ============================================================================
# parasitics.tcl        SPEF net totals and the parasitic check
# ============================================================================

namespace eval ::eco::parasitics {
    # per-file cache, keyed by normalized file name
    variable cache [dict create]
}

# ----------------------------------------------------------------------------
# SPEF reader
# ----------------------------------------------------------------------------

proc ::eco::parasitics::open_spef {file} {
    if {![file isfile $file] || ![file readable $file]} {
        error "ECO-0201: SPEF $file cannot be read"
    }
    set channel [open $file r]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -buffersize 1048576 -translation auto
    return $channel
}

proc ::eco::parasitics::parse_error {file line_number message} {
    error "ECO-0201: $file line $line_number: $message"
}

# Reads the header and name map, then every *D_NET record as a block, and
# keeps each record's total and place in the file. A record or line that
# the reader does not understand is an error, because a net that is skipped
# would pass the check unseen.
proc ::eco::parasitics::scan {file} {
    variable cache
    set key [file normalize $file]
    set stamp [list [file size $key] [file mtime $key]]
    if {[dict exists $cache $key] && [dict get $cache $key stamp] eq $stamp} {
        return $key
    }

    set channel [open_spef $file]
    fconfigure $channel -translation binary
    set seekable [expr {![string match *.gz $file]}]
    set chunk 8000000
    set buffer ""
    set base 0
    set totals [dict create]
    set places [dict create]

    try {
        # header and name map
        while {[set first [string first "\n*D_NET" $buffer]] < 0 && ![eof $channel]} {
            append buffer [read $channel $chunk]
        }
        if {$first < 0} {
            set first [string length $buffer]
        }
        set header [parse_header $file [string range $buffer 0 $first]]
        set c_scale [dict get $header c_scale]
        array set name_map [dict get $header name_map]
        set position [expr {$first + 1}]

        # records
        while {1} {
            set end [string first "\n*END" $buffer $position]
            if {$end < 0 || $end + 6 >= [string length $buffer]} {
                if {![eof $channel]} {
                    set buffer [string range $buffer $position end]
                    incr base $position
                    set position 0
                    append buffer [read $channel $chunk]
                    continue
                }
                if {$end < 0} {
                    if {[string trim [string range $buffer $position end]] ne ""} {
                        error "ECO-0201: $file: text after the last record is not a complete *D_NET record"
                    }
                    break
                }
            }
            set stop [expr {$end + 5}]
            set record [string range $buffer $position [expr {$stop - 1}]]
            lassign [parse_record $file $record] net sum
            if {[string index $net 0] eq "*"} {
                set index [string range $net 1 end]
                if {![info exists name_map($index)]} {
                    error "ECO-0201: $file: net $net is not in the name map"
                }
                set net $name_map($index)
            }
            if {[dict exists $totals $net]} {
                error "ECO-0201: $file: second *D_NET record for $net"
            }
            dict set totals $net [expr {$sum * $c_scale}]
            if {$seekable} {
                dict set places $net [list [expr {$base + $position}] [expr {$stop - $position}]]
            }

            # only blank lines may stand between records
            set next [string first "\n*D_NET" $buffer $stop]
            if {$next < 0} {
                if {![eof $channel]} {
                    set buffer [string range $buffer $stop end]
                    incr base $stop
                    set position 0
                    append buffer [read $channel $chunk]
                    set next [string first "\n*D_NET" $buffer]
                    if {$next < 0 && ![eof $channel]} {
                        error "ECO-0201: $file: unexpected text after the record of $net"
                    }
                    set stop 0
                }
            }
            if {$next < 0} {
                set gap [string range $buffer $stop end]
            } else {
                set gap [string range $buffer $stop $next]
            }
            if {[string trim $gap] ne ""} {
                set first_line [lindex [split [string trim $gap] \n] 0]
                error "ECO-0201: $file: unexpected text after the record of $net: $first_line"
            }
            if {$next < 0} {
                break
            }
            set position [expr {$next + 1}]
        }
    } finally {
        close $channel
    }

    dict set cache $key [dict merge $header [dict create \
        stamp  $stamp \
        totals $totals \
        places $places]]
    return $key
}

proc ::eco::parasitics::parse_header {file text} {
    set c_scale 1.0
    set divider /
    set delimiter :
    set bus_open \[
    set bus_close \]
    set units [dict create *T_UNIT "1 PS" *C_UNIT "1 FF" *R_UNIT "1 KOHM" *L_UNIT "1 HENRY"]
    set name_map [dict create]
    set section header
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} {
            continue
        }
        if {[string index $line 0] eq "*" && [string is digit -strict [string index $line 1]]} {
            if {$section ne "name_map" || ![regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
                parse_error $file $line_number "unparsed line: $line"
            }
            dict set name_map $index $name
            continue
        }
        set keyword [lindex [split $line " \t"] 0]
        switch -- $keyword {
            *NAME_MAP {
                set section name_map
            }
            *PORTS - *PHYSICAL_PORTS - *POWER_NETS - *GROUND_NETS - *VARIATION_PARAMETERS {
                set section other
            }
            *DIVIDER {
                set divider [lindex $line 1]
            }
            *DELIMITER {
                set delimiter [lindex $line 1]
            }
            *BUS_DELIMITER {
                set bus_open [lindex $line 1]
                set bus_close [lindex $line 2]
                if {$bus_close eq "" && [string length $bus_open] == 2} {
                    set bus_close [string index $bus_open 1]
                    set bus_open [string index $bus_open 0]
                }
            }
            *T_UNIT - *R_UNIT - *L_UNIT {
                dict set units $keyword [lrange $line 1 end]
            }
            *C_UNIT {
                dict set units $keyword [lrange $line 1 end]
                set multiplier [lindex $line 1]
                switch -- [string toupper [lindex $line 2]] {
                    FF {set c_scale [expr {double($multiplier)}]}
                    PF {set c_scale [expr {$multiplier * 1000.0}]}
                    default {
                        parse_error $file $line_number "unknown capacitance unit: $line"
                    }
                }
            }
            *R_NET - *D_PNET - *R_PNET - *DEFINE - *PDEFINE {
                parse_error $file $line_number "$keyword records are not supported"
            }
            default {
                if {$section eq "name_map" && [string index $line 0] ne "*"} {
                    parse_error $file $line_number "unparsed line: $line"
                }
            }
        }
    }
    return [dict create c_scale $c_scale divider $divider delimiter $delimiter \
        bus [list $bus_open $bus_close] units $units name_map $name_map]
}

# Returns the net name and the sum of the *CAP values of one record, in the
# file's capacitance unit. The first value of a triplet is used, as the
# timer does.
proc ::eco::parasitics::parse_record {file record} {
    set header [string range $record 0 [string first \n $record]]
    if {[llength [set fields [regexp -all -inline {\S+} $header]]] != 3} {
        error "ECO-0201: $file: unparsed *D_NET line: [string trim $header]"
    }
    set net [lindex $fields 1]
    set cap_start [string first "\n*CAP" $record]
    if {$cap_start < 0} {
        if {[string first "\n*RES" $record] >= 0 || [string first "\n*CONN" $record] < 0} {
            error "ECO-0201: $file: record of $net has no *CAP section"
        }
        return [list $net 0.0]
    }
    set cap_end [string first "\n*" $record [expr {$cap_start + 5}]]
    set block [string range $record [expr {$cap_start + 6}] [expr {$cap_end - 1}]]

    # plain entries, one a line, with the value last
    set sum 0.0
    if {![catch {
        foreach line [split $block \n] {
            set sum [expr {$sum + [string range $line [string last " " $line]+1 end]}]
        }
    }]} {
        return [list $net $sum]
    }

    # triplets, tabs and blank lines
    set sum 0.0
    foreach line [split $block \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\d+\s+\S+\s+(?:\S+\s+)?([^\s:]+)(?::\S+)?$} $line -> value]
                || ![string is double -strict $value]} {
            error "ECO-0201: $file: unparsed *CAP entry of $net: $line"
        }
        set sum [expr {$sum + $value}]
    }
    return [list $net $sum]
}

proc ::eco::parasitics::spef_totals {file} {
    variable cache
    set key [scan $file]
    return [dict get $cache $key totals]
}

proc ::eco::parasitics::spef_info {file field} {
    variable cache
    set key [scan $file]
    return [dict get $cache $key $field]
}

# ----------------------------------------------------------------------------
# Net records
# ----------------------------------------------------------------------------

# The name map of one file as an array, made once, because a full-size map
# holds about 100,000 names and the records are read one net at a time.
proc ::eco::parasitics::name_array {file} {
    variable name_map_key
    set key [scan $file]
    if {![info exists name_map_key] || $name_map_key ne $key} {
        variable name_map_array
        array unset name_map_array
        array set name_map_array [spef_info $file name_map]
        set name_map_key $key
    }
    return ::eco::parasitics::name_map_array
}

# Returns a SPEF that holds only the records of the given nets, with the
# header and the name map entries that they use, so that it can be read
# back on its own.
proc ::eco::parasitics::records {file nets} {
    variable cache
    set key [scan $file]
    set entry [dict get $cache $key]
    if {[string match *.gz $file]} {
        error "ECO-0201: records of a compressed SPEF cannot be read back ($file)"
    }
    upvar 0 [name_array $file] name_map

    set body ""
    set channel [open $key r]
    fconfigure $channel -translation binary
    try {
        foreach net $nets {
            if {![dict exists $entry places $net]} {
                error "ECO-0201: net $net has no *D_NET record in $file"
            }
            lassign [dict get $entry places $net] start length
            seek $channel $start
            append body [read $channel $length]
        }
    } finally {
        close $channel
    }
    set body [string map [list \r\n \n] $body]

    set map_text ""
    foreach {match index} [regexp -all -inline {(?:^|[\s])\*(\d+)} $body] {
        if {![info exists seen($index)]} {
            set seen($index) 1
            if {![info exists name_map($index)]} {
                error "ECO-0201: *$index is not in the name map of $file"
            }
            append map_text "*$index $name_map($index)\n"
        }
    }

    lassign [dict get $entry bus] bus_open bus_close
    set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"eco\"\n*DATE \"\"\n*VENDOR \"\"\n"
    append text "*PROGRAM \"dingwall-eco\"\n*VERSION \"1\"\n"
    append text "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n"
    append text "*DIVIDER [dict get $entry divider]\n*DELIMITER [dict get $entry delimiter]\n"
    append text "*BUS_DELIMITER $bus_open $bus_close\n"
    dict for {keyword value} [dict get $entry units] {
        append text "$keyword $value\n"
    }
    append text \n
    if {$map_text ne ""} {
        append text "*NAME_MAP\n$map_text\n"
    }
    append text $body
    return $text
}

# ----------------------------------------------------------------------------
# Timer queries
# ----------------------------------------------------------------------------

# A SPEF name keeps its escape only before the divider, a bracket or a
# backslash, as the timer's path syntax does. Other escapes are dropped.
proc ::eco::parasitics::sta_name {name bus} {
    lassign $bus bus_open bus_close
    if {[string first \\ $name] < 0 && $bus_open eq "\[" && $bus_close eq "\]"} {
        return $name
    }
    set result ""
    set length [string length $name]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $name $i]
        if {$char eq "\\" && $i + 1 < $length} {
            incr i
            set next [string index $name $i]
            if {$next in [list / \\ \[ \]]} {
                append result \\
            }
            append result $next
        } elseif {$char eq $bus_open} {
            append result \[
        } elseif {$char eq $bus_close} {
            append result \]
        } else {
            append result $char
        }
    }
    return $result
}

proc ::eco::parasitics::find_net {name {bus {[ ]}}} {
    set net [sta::find_net [sta_name $name $bus]]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc ::eco::parasitics::scene {} {
    return [sta::cmd_scene]
}

# Wire capacitance that the timer has loaded for a net, in fF, from the max
# analysis. A reduced model whose pin loads come from Liberty alone takes
# the smaller of the rise and fall pin figures for the min analysis, so its
# min-analysis wire figure can read low by that spread, while the max
# figure never reads low.
proc ::eco::parasitics::loaded {net} {
    return [expr {[$net wire_capacitance [scene] max] * 1.0e15}]
}

proc ::eco::parasitics::is_signal {net} {
    return [expr {![$net is_power] && ![$net is_ground]}]
}

# Driver pins of every net with loads: leaf outputs and top-level inputs.
proc ::eco::parasitics::driver_pins {} {
    set drivers [dict create]
    foreach instance [sta::network_leaf_instances] {
        set iterator [$instance pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_driver]} {
                dict set drivers $pin 1
            }
        }
        $iterator finish
    }
    foreach port [sta::all_inputs] {
        dict set drivers [sta::get_port_pin $port] 1
    }
    return [dict keys $drivers]
}

# Name of the net on a driver pin: the flat database net inside openroad,
# where the timer's net of a pin can be a module net, else the timer's name.
proc ::eco::parasitics::net_name {pin net} {
    if {[llength [info commands ::sta::sta_to_db_pin]]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return [sta::get_full_name $net]
}

proc ::eco::parasitics::has_loads {net} {
    foreach pin [sta::net_load_pins $net] {
        if {![$pin is_hierarchical]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Parasitic check
# ----------------------------------------------------------------------------

# Compares the capacitance that the timer holds for every SPEF net with the
# record's total. Returns a dict of checked (count), short (list of
# {net loaded spef missing}), unannotated (nets with loads and no record),
# unmatched (records that name no net) and lost (records of the short nets).
# SPEF nets that match no net of the session, found by name alone, so that
# they can be refused before read_spef without timing every net.
proc ::eco::parasitics::unmatched {spef_file} {
    set bus [spef_info $spef_file bus]
    set result {}
    foreach name [dict keys [spef_totals $spef_file]] {
        if {[find_net $name $bus] eq ""} {
            lappend result $name
        }
    }
    return $result
}

proc ::eco::parasitics::check {spef_file tol_ff tol_pct} {
    set totals [spef_totals $spef_file]
    set bus [spef_info $spef_file bus]

    set short {}
    set unmatched {}
    set lost [dict create]
    set record_of [dict create]
    set checked 0
    set worst [list "" 0.0]
    dict for {name total} $totals {
        set net [find_net $name $bus]
        if {$net eq ""} {
            lappend unmatched $name
            continue
        }
        foreach pin [sta::net_driver_pins $net] {
            dict set record_of $pin $name
        }
        if {![is_signal $net]} {
            continue
        }
        incr checked
        set loaded [loaded $net]
        set missing [expr {$total - $loaded}]
        if {abs($missing) > abs([lindex $worst 1])} {
            set worst [list $name [expr {-$missing}]]
        }
        if {$missing > $tol_ff + $tol_pct / 100.0 * $total} {
            lappend short [list $name [format %.4f $loaded] [format %.4f $total] \
                [format %.4f $missing]]
            dict set lost $name 1
        }
    }

    # nets with loads and no record
    set unannotated {}
    set reported [dict create]
    foreach pin [driver_pins] {
        if {[dict exists $record_of $pin]} {
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || ![is_signal $net] || ![has_loads $net]} {
            continue
        }
        set name [net_name $pin $net]
        if {![dict exists $reported $name]} {
            dict set reported $name 1
            lappend unannotated $name
        }
    }

    return [dict create checked $checked short $short unannotated $unannotated \
        unmatched $unmatched lost [dict keys $lost] worst $worst]
}

# Reduced models for every net that the timer holds short, then the check
# again. Returns {lost annotated result}.
proc ::eco::parasitics::repair {spef_file tol_ff tol_pct} {
    set first [check $spef_file $tol_ff $tol_pct]
    set lost [dict get $first lost]
    set annotated [annotate $spef_file $lost]
    if {[llength $lost] == 0} {
        return [list 0 0 $first]
    }
    return [list [llength $lost] [llength $annotated] [check $spef_file $tol_ff $tol_pct]]
}

proc ::eco::parasitics::failed {result} {
    foreach field {short unannotated unmatched} {
        if {[llength [dict get $result $field]] > 0} {
            return 1
        }
    }
    return 0
}

# One line per fault, for the ECO-0201 message and the logs.
proc ::eco::parasitics::describe {result {limit 20}} {
    set lines {}
    foreach entry [lrange [dict get $result short] 0 [expr {$limit - 1}]] {
        lassign $entry net loaded total missing
        lappend lines "net $net is short by $missing fF (loaded $loaded fF, SPEF $total fF)"
    }
    foreach net [lrange [dict get $result unannotated] 0 [expr {$limit - 1}]] {
        lappend lines "net $net has loads and no parasitics"
    }
    foreach net [lrange [dict get $result unmatched] 0 [expr {$limit - 1}]] {
        lappend lines "SPEF net $net matches no net of the netlist"
    }
    set counts [list [llength [dict get $result short]] \
        [llength [dict get $result unannotated]] [llength [dict get $result unmatched]]]
    lappend lines [format "%d short, %d unannotated, %d unmatched of %d checked" \
        {*}$counts [dict get $result checked]]
    return $lines
}

# ----------------------------------------------------------------------------
# Reduced models
# ----------------------------------------------------------------------------

# The timer looks up a detailed network through the net of the driver pin,
# which in a hierarchical database is a module net, while read_spef files
# the network under the flat net. Such nets time with no wire at all. A
# pi-Elmore model is looked up by driver pin instead, so every net that the
# check finds short is given one reduced from its own *D_NET record, with
# coupling capacitance counted as grounded, as the delay calculator would
# reduce the detailed network.

proc ::eco::parasitics::unit_scale {text kind} {
    lassign $text multiplier unit
    set unit [string toupper $unit]
    switch -- $kind {
        R {set table {OHM 1.0 KOHM 1.0e3 MOHM 1.0e6}}
        T {set table {S 1.0 NS 1.0e-9 PS 1.0e-12 FS 1.0e-15}}
    }
    if {![dict exists $table $unit] || ![string is double -strict $multiplier]} {
        error "ECO-0201: unknown unit \"$text\""
    }
    return [expr {$multiplier * [dict get $table $unit]}]
}

# Network of one record: node capacitance in F, resistors in ohm, and the
# timer pin of every connection node. With LENIENT, a connection whose pin
# is no longer in the netlist (an instance removed since the extraction)
# maps to "" instead of stopping.
proc ::eco::parasitics::record_network {file net {lenient 0}} {
    set key [scan $file]
    set text [records $file [list $net]]
    set bus [spef_info $file bus]
    set delimiter [spef_info $file delimiter]
    set c_scale [expr {[spef_info $file c_scale] * 1.0e-15}]
    set r_scale [unit_scale [dict get [spef_info $file units] *R_UNIT] R]
    upvar 0 [name_array $file] name_map

    set body [string range $text [string first "*D_NET" $text] end]
    set lines [split $body \n]
    set own [lindex [regexp -inline {\S+} [string range [lindex $lines 0] 6 end]] 0]
    set pins [dict create]
    set caps [dict create]
    set adjacent [dict create]
    set section conn
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {$line eq "" || $line eq "*END"} {
            continue
        }
        switch -- $line {
            *CONN {set section conn; continue}
            *CAP {set section cap; continue}
            *RES {set section res; continue}
            *INDUC {set section induc; continue}
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- $section {
            conn {
                set kind [lindex $fields 0]
                if {$kind ni {*I *P}} {
                    continue
                }
                set node [lindex $fields 1]
                set pin [resolve_pin $node $delimiter $bus name_map]
                if {$pin eq "" && !$lenient} {
                    error "ECO-0201: $file: pin $node of net $net is not in the netlist"
                }
                dict set pins $node $pin
                dict set caps $node 0.0
            }
            cap {
                set value [lindex [split [lindex $fields end] :] 0]
                set nodes [lrange $fields 1 end-1]
                set node [lindex $nodes 0]
                if {[llength $nodes] == 2 && ![owns $own $pins $node]} {
                    set node [lindex $nodes 1]
                }
                dict set caps $node [expr {[value_of $caps $node 0.0] + $value * $c_scale}]
            }
            res {
                lassign $fields id from to value
                if {$from eq $to} {
                    continue
                }
                set ohms [expr {[lindex [split $value :] 0] * $r_scale}]
                dict lappend adjacent $from [list $to $ohms $id]
                dict lappend adjacent $to [list $from $ohms $id]
                foreach node [list $from $to] {
                    if {![dict exists $caps $node]} {
                        dict set caps $node 0.0
                    }
                }
            }
        }
    }
    return [dict create pins $pins caps $caps adjacent $adjacent]
}

proc ::eco::parasitics::value_of {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc ::eco::parasitics::owns {own pins node} {
    if {[dict exists $pins $node]} {
        return 1
    }
    set colon [string last : $node]
    return [expr {$colon > 0 && [string range $node 0 [expr {$colon - 1}]] eq $own}]
}

proc ::eco::parasitics::resolve_pin {node delimiter bus map_name} {
    upvar 1 $map_name name_map
    set split [string last $delimiter $node]
    if {$split > 0 && [string index $node [expr {$split - 1}]] ne "\\"} {
        set instance [string range $node 0 [expr {$split - 1}]]
        set port [string range $node [expr {$split + 1}] end]
        if {[string index $instance 0] eq "*" && [info exists name_map([string range $instance 1 end])]} {
            set instance $name_map([string range $instance 1 end])
        }
        set path "[sta_name $instance $bus]/[sta_name $port $bus]"
    } else {
        if {[string index $node 0] eq "*" && [info exists name_map([string range $node 1 end])]} {
            set node $name_map([string range $node 1 end])
        }
        set path [sta_name $node $bus]
    }
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}

# Load capacitance that the delay calculator adds at a pin: the Liberty pin
# capacitance, or the external load of a top-level port.
proc ::eco::parasitics::pin_load {pin min_max} {
    set scene [scene]
    set port [$pin liberty_port]
    if {$port ne "NULL"} {
        return [$port capacitance $scene $min_max]
    }
    if {[$pin is_top_level_port]} {
        set top_port [$pin port]
        return [expr {[sta::port_ext_pin_cap $top_port $min_max]
                      + [sta::port_ext_wire_cap $top_port $min_max]}]
    }
    return 0.0
}

# O'Brien-Savarino pi model and Elmore delays from a driver node, over a
# spanning tree of the resistors. A resistor that closes a loop is left out.
# Returns {c2 rpi c1 {load elmore ...}} in F, ohm and s.
proc ::eco::parasitics::reduce {network driver_node min_max {scale 1.0}} {
    set caps [dict get $network caps]
    set adjacent [dict get $network adjacent]
    set pins [dict get $network pins]

    # node capacitance with pin loads
    dict for {node pin} $pins {
        set load [pin_load $pin $min_max]
        if {$node ne $driver_node} {
            set load [expr {$load * $scale}]
        }
        dict set caps $node [expr {[dict get $caps $node] + $load}]
    }

    # spanning tree, depth first
    set order {}
    set parent($driver_node) {}
    set stack [list $driver_node]
    while {[llength $stack] > 0} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $node
        foreach edge [value_of $adjacent $node {}] {
            lassign $edge other ohms
            if {![info exists parent($other)]} {
                set parent($other) [list $node $ohms]
                lappend stack $other
            }
        }
    }

    # admittance moments, leaves first
    foreach node $order {
        set y1($node) [value_of $caps $node 0.0]
        set y2($node) 0.0
        set y3($node) 0.0
    }
    foreach node [lreverse $order] {
        lassign $parent($node) up ohms
        if {$up eq ""} {
            continue
        }
        set a $y1($node)
        set b $y2($node)
        set c $y3($node)
        set y1($up) [expr {$y1($up) + $a}]
        set y2($up) [expr {$y2($up) + $b - $ohms * $a * $a}]
        set y3($up) [expr {$y3($up) + $c - 2.0 * $ohms * $a * $b + $ohms * $ohms * $a * $a * $a}]
    }
    set total $y1($driver_node)
    set second $y2($driver_node)
    set third $y3($driver_node)
    if {$second == 0.0 && $third == 0.0} {
        set c1 $total
        set c2 0.0
        set rpi 0.0
    } else {
        set c1 [expr {$second * $second / $third}]
        set c2 [expr {$total - $c1}]
        set rpi [expr {-$third * $third / ($second * $second * $second)}]
    }

    # Elmore delay, driver first
    set elmores {}
    set delay($driver_node) 0.0
    foreach node $order {
        lassign $parent($node) up ohms
        if {$up eq ""} {
            continue
        }
        set delay($node) [expr {$delay($up) + $ohms * $y1($node)}]
        if {[dict exists $pins $node] && [[dict get $pins $node] is_load]} {
            lappend elmores [dict get $pins $node] $delay($node)
        }
    }
    return [list $c2 $rpi $c1 $elmores]
}

proc ::eco::parasitics::set_model {driver min_max model {rise_falls {rise fall}}} {
    lassign $model c2 rpi c1 elmores
    foreach rise_fall $rise_falls {
        sta::set_pi_model_cmd $driver $rise_fall $min_max $c2 $rpi $c1
        foreach {load elmore} $elmores {
            sta::set_elmore_cmd $driver $load $rise_fall $min_max $elmore
        }
    }
}

# Pin capacitance of a net for each transition and analysis, as the delay
# calculator counts it. The Liberty query gives only the smaller or larger
# of the rise and fall figures, so the net's wire figure is read back under
# probe models. That figure is the min (or max) over rise and fall of the
# model total less the pin capacitance, never below zero, so a base total
# on one transition and twice it (or zero) on the other isolates the first.
proc ::eco::parasitics::pin_totals {driver net library} {
    set scene [scene]
    set base [expr {max(1.0e-14, 4.0 * $library)}]
    set double [expr {2.0 * $base}]
    set totals [dict create]
    foreach {min_max rise_total fall_total rise_fall} [list \
            min $base $double rise  min $double $base fall \
            max $base 0.0 rise      max 0.0 $base fall] {
        sta::set_pi_model_cmd $driver rise $min_max 0.0 0.0 $rise_total
        sta::set_pi_model_cmd $driver fall $min_max 0.0 0.0 $fall_total
        dict set totals $rise_fall,$min_max \
            [expr {$base - [$net wire_capacitance $scene $min_max]}]
    }
    return $totals
}

# Gives each net a reduced model from its record. Returns the nets done.
# The Liberty pin loads are scaled to the net's pin capacitance of each
# transition, so the model total matches what a detailed network gives.
# In a hierarchical database the timer can leave a top-level load out of a
# net's pin capacitance, which shows as a max figure more than 3% below
# the Liberty sum, since rise and fall pin figures differ by less. The
# Liberty figures are kept then, because the model carries the pin loads
# into the delay calculation, and the net's wire figure reads high by the
# pin left out.
proc ::eco::parasitics::annotate {file nets} {
    set done {}
    foreach net $nets {
        set network [record_network $file $net]
        set timer_net [find_net $net [spef_info $file bus]]
        set drivers {}
        dict for {node pin} [dict get $network pins] {
            if {[$pin is_driver]} {
                lappend drivers $node $pin
            }
        }
        foreach {node pin} $drivers {
            if {[llength $drivers] > 2} {
                foreach min_max {min max} {
                    set_model $pin $min_max [reduce $network $node $min_max]
                }
                continue
            }
            foreach min_max {min max} {
                set library($min_max) 0.0
                dict for {other other_pin} [dict get $network pins] {
                    if {$other ne $node} {
                        set library($min_max) [expr {$library($min_max) + [pin_load $other_pin $min_max]}]
                    }
                }
            }
            set complete 0
            if {$timer_net ne ""} {
                set totals [pin_totals $pin $timer_net $library(max)]
                set seen [expr {max([dict get $totals rise,max], [dict get $totals fall,max])}]
                set complete [expr {$seen >= 0.97 * $library(max)}]
            }
            foreach min_max {min max} {
                set library_total $library($min_max)
                foreach rise_fall {rise fall} {
                    set scale 1.0
                    if {$complete && $library_total > 0.0} {
                        set scale [expr {[dict get $totals $rise_fall,$min_max] / $library_total}]
                    }
                    set_model $pin $min_max [reduce $network $node $min_max $scale] $rise_fall
                }
            }
        }
        if {[llength $drivers] > 0} {
            lappend done $net
        }
    }
    return $done
}
