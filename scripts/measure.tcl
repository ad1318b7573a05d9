# ============================================================================
# measure.tcl           sign-off figures of one scene in sta
# ============================================================================
# Standalone sta passes no arguments to a script, so the scene comes in
# MEASURE_* environment variables (see scripts/measure.sh). Figures are
# printed as "MEASURE key value" lines, in ps and um2.

namespace eval measure {
    variable script_dir [file dirname [file normalize [info script]]]
}

# ----------------------------------------------------------------------------
# Names of the clock tree
# ----------------------------------------------------------------------------

# The tree builder names its cells and nets after the clock net, with an
# escaped divider (clknet_0_u_tile\/clk_core), and the database keeps that
# flat name, while the hierarchical netlist holds them inside the module of
# the tree's root. Each SPEF name that the netlist lacks is given the path
# of the one module that holds an object of that local name, in a copy of
# the SPEF. Nets that the tree builder punched through a module boundary
# take the opposite form: a flat name with a plain divider that the netlist
# holds at the top level with an escaped one. A name with no holder, or
# with several, is left as it is, and the check then reports it unmatched.
proc relocate_names {spef copy} {
    set names [name_map $spef]
    set missing {}
    dict for {index name} $names {
        set sta_form [eco::parasitics::sta_name $name {[ ]}]
        if {[sta::find_net $sta_form] eq "NULL" && [sta::find_instance $sta_form] eq "NULL"} {
            lappend missing $index
        }
    }
    if {[llength $missing] == 0} {
        return $spef
    }

    set holders [dict create]
    set stack [list [sta::top_instance]]
    while {[llength $stack]} {
        set instance [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set path [expr {$instance eq [sta::top_instance] ? "" : [get_full_name $instance]}]
        set children [$instance child_iterator]
        while {[$children has_next]} {
            set child [$children next]
            dict lappend holders [get_name $child] $path
            if {![$child is_leaf]} { lappend stack $child }
        }
        $children finish
        set nets [$instance net_iterator]
        while {[$nets has_next]} {
            dict lappend holders [get_name [$nets next]] $path
        }
        $nets finish
    }

    set moved [dict create]
    foreach index $missing {
        set name [dict get $names $index]

        # a top-level object whose own name holds the divider
        set flat [string map {/ \\/} [string map {\\/ /} $name]]
        if {[sta::find_net $flat] ne "NULL" || [sta::find_instance $flat] ne "NULL"} {
            dict set moved $index $flat
            continue
        }

        set local [string map {\\/ /} $name]
        if {![dict exists $holders $local]} continue
        set paths [lsort -unique [dict get $holders $local]]
        if {[llength $paths] != 1 || [lindex $paths 0] eq ""} continue
        dict set moved $index "[lindex $paths 0]/$name"
    }
    measure::emit names_relocated [dict size $moved]
    if {[dict size $moved] == 0} {
        return $spef
    }

    set in [open $spef r]
    set out [open $copy w]
    set in_map 0
    while {[gets $in line] >= 0} {
        if {[string match "\*NAME_MAP*" $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
            if {[dict exists $moved $index]} {
                set line "*$index [dict get $moved $index]"
            }
        } elseif {$in_map && [string match "\**" $line]} {
            set in_map 0
        }
        puts $out $line
    }
    close $in
    close $out
    return $copy
}

proc name_map {spef} {
    set names [dict create]
    set in [open $spef r]
    set in_map 0
    while {[gets $in line] >= 0} {
        if {[string match "\*NAME_MAP*" $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set names $index $name
        } elseif {$in_map && [string match "\**" $line]} {
            break
        }
    }
    close $in
    return $names
}

proc measure::setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args] == 0} {
        error "$name is not set"
    }
    return [lindex $args 0]
}

proc measure::emit {key value} {
    puts [format "MEASURE %-14s %s" $key $value]
}

proc measure::existing {files what {may_be_empty 0}} {
    if {[llength $files] == 0 && !$may_be_empty} {
        error "no $what given"
    }
    foreach file $files {
        if {![file isfile $file] || ![file readable $file]} {
            error "$what $file cannot be read"
        }
    }
    return $files
}

# Runs a read with the timer's messages captured. A warning fails the
# scene unless it matches one of the tolerated patterns, because a
# constraint or parasitic that the timer skipped would make the figures
# optimistic without any error.
proc measure::guarded {what tolerated script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$text ne ""} {
        puts -nonewline $text
    }
    if {$failed} {
        error "$what failed: $result"
    }
    set warnings 0
    foreach line [split $text \n] {
        if {![string match Warning* $line]} {
            continue
        }
        set known 0
        foreach pattern $tolerated {
            if {[regexp -- $pattern $line]} {
                set known 1
                break
            }
        }
        if {!$known} {
            incr warnings
        }
    }
    if {$warnings > 0} {
        error "$what gave $warnings warnings"
    }
    return $result
}

proc measure::number {value what} {
    if {![string is double -strict $value]} {
        error "$what is not a number: '$value'"
    }
    if {abs($value) >= 1.0e29} {
        error "$what is unconstrained ($value)"
    }
    return $value
}

proc measure::violators {flag} {
    sta::redirect_string_begin
    set failed [catch {report_check_types $flag -violators -no_line_splits} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "report_check_types $flag failed: $result"
    }
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# Rows {pin value limit} of one electrical check report, violators only.
# Names stay on one line with -no_line_splits, so every table row must hold
# exactly a pin, its limit, its figure, its slack and the verdict.
proc measure::violating_pins {kind} {
    set flag [dict get {slew -max_slew cap -max_capacitance fanout -max_fanout} $kind]
    sta::redirect_string_begin
    set failed [catch {report_check_types $flag -violators -no_line_splits} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "report_check_types $flag failed: $result"
    }
    set rows {}
    set in_table 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string match ---* $line]} {
            set in_table 1
            continue
        }
        if {$line eq ""} {
            set in_table 0
            continue
        }
        if {!$in_table} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields pin limit value slack verdict
        if {[llength $fields] != 5 || $verdict ne "(VIOLATED)"
                || ![string is double -strict $limit] || ![string is double -strict $value]
                || ![string is double -strict $slack]} {
            error "unparsed line of the $kind check report: $line"
        }
        lappend rows [list $pin $value $limit]
    }
    return $rows
}

# Reports print names without escapes, so a bracket that belongs to an
# instance name is escaped again for the second try.
proc measure::find_pin {name} {
    set pin [sta::find_pin $name]
    set split [string last / $name]
    if {$pin eq "NULL" && $split > 0} {
        set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
        set pin [sta::find_pin $instance[string range $name $split end]]
    }
    if {$pin eq "NULL"} {
        error "pin $name of a check report is not in the design"
    }
    return $pin
}

proc measure::plain_name {object} {
    return [string map {\\/ / \\[ [ \\] ]} [get_full_name $object]]
}

# Names of the nets of this mode's clock network. In openroad they are the
# tool's own (find_all_clk_nets); standalone sta lacks that, so there the
# nets of every pin that the timer counts as clock are taken.
proc measure::clock_net_names {} {
    set names {}
    if {[llength [info commands sta::find_all_clk_nets]]} {
        foreach net [sta::find_all_clk_nets] {
            lappend names [plain_name $net]
        }
        return [lsort -unique $names]
    }
    foreach instance [sta::network_leaf_instances] {
        set iterator [$instance pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            set net [$pin net]
            if {$net ne "NULL" && [sta::is_clock $pin]} {
                lappend names [plain_name $net]
            }
        }
        $iterator finish
    }
    return [lsort -unique $names]
}

# Dont-touch reasons of a net other than the clock network, which
# measure.sh adds over every mode: a macro pin, a pin of an instance that
# the configuration names, or a net that the configuration names. A block
# port alone makes no net dont-touch, because the tool may still resize
# the cell that drives an output port or buffer the loads of an input port.
proc measure::dont_touch_reasons {pin net_name macro_cells instance_patterns net_patterns} {
    set reasons {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port] || ![$other is_leaf]} {
            continue
        }
        set instance [$other instance]
        set instance_name [plain_name $instance]
        set cell [get_property $instance liberty_cell]
        if {$cell ne "" && $cell ne "NULL" && [dict exists $macro_cells [get_name $cell]]} {
            lappend reasons "pin of macro $instance_name"
        }
        foreach pattern $instance_patterns {
            if {[string match $pattern $instance_name]} {
                lappend reasons "dont-touch instance $instance_name"
                break
            }
        }
    }
    $iterator finish
    foreach pattern $net_patterns {
        if {[string match $pattern $net_name]} {
            lappend reasons "dont-touch net"
            break
        }
    }
    return [lsort -unique $reasons]
}

proc measure::check {spef tol_ff tol_pct} {
    set result [eco::parasitics::check $spef $tol_ff $tol_pct]
    foreach field {checked short unannotated unmatched worst} {
        if {![dict exists $result $field]} {
            error "the parasitic check gave no '$field'"
        }
    }
    return $result
}

proc measure::main {} {
    variable script_dir

    # ------------------------------------------------------------------------
    # Scene
    # ------------------------------------------------------------------------
    set mode        [setting MEASURE_MODE]
    set corner      [setting MEASURE_CORNER]
    set top         [setting MEASURE_TOP]
    set database    [setting MEASURE_DB {}]
    if {$database ne ""} {
        set database [existing $database database]
        set netlist {}
    } else {
        set netlist [existing [setting MEASURE_NETLIST] netlist]
    }
    set liberty     [existing [setting MEASURE_LIBERTY] Liberty]
    set macro_lib   [setting MEASURE_MACRO_LIBERTY {}]
    set sdc_files   [existing [setting MEASURE_SDC] SDC]
    set spef        [existing [setting MEASURE_SPEF] SPEF]
    set vars        [setting MEASURE_VARS {}]
    set tol_ff      [setting MEASURE_TOL_FF 0.01]
    set tol_pct     [setting MEASURE_TOL_PCT 0.1]
    set plain_read  [setting MEASURE_PLAIN_READ 0]
    set parasitics  [existing [setting MEASURE_PARASITICS \
        [file join $script_dir .. eco parasitics.tcl]] "parasitic check"]
    set work        [setting MEASURE_WORK [pwd]]
    source [file join $script_dir .. eco config.tcl]
    set config      [eco::config::read [existing [setting MEASURE_CONFIG] configuration]]
    if {[llength $vars] % 2} {
        error "MEASURE_VARS is not a list of names and values"
    }
    emit scene $mode/$corner

    # ------------------------------------------------------------------------
    # Libraries
    # ------------------------------------------------------------------------
    # Kit cells are read first, so that the timer takes their units. The SDC
    # is written in ps and fF whatever the first Liberty says.
    foreach file $liberty {
        guarded "read_liberty $file" {.} { read_liberty $file }
    }
    set kit_cells [dict create]
    foreach cell [get_lib_cells */*] {
        dict set kit_cells [get_name $cell] 1
    }
    set macro_cells [dict create]
    foreach file [existing $macro_lib "macro Liberty" 1] {
        guarded "read_liberty $file" {.} { read_liberty $file }
    }
    foreach cell [get_lib_cells */*] {
        if {![dict exists $kit_cells [get_name $cell]]} {
            dict set macro_cells [get_name $cell] 1
        }
    }
    set_cmd_units -time ps -capacitance fF

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------
    # In openroad the database itself is read, whose object names are those
    # of the SPEF; the hierarchical netlist that OpenROAD writes names the
    # clock tree's cells and nets otherwise.
    set flat 0
    if {$database ne ""} {
        guarded "read_db $database" {ORD-0012} { read_db $database }
        # Timed flat, as the sign-off times a layout, because the module
        # nets that the flow leaves can cut loads off from their drivers.
        # The plain read stays hierarchical, since it is there to show the
        # hierarchical coupling loss.
        if {!$plain_read} {
            source [file join $script_dir .. eco hierarchy.tcl]
            set flat [eco::hierarchy::flatten [file join [setting MEASURE_WORK [pwd]] flat_${mode}_$corner]]
            emit flat $flat
        }
    } else {
        foreach file $netlist {
            guarded "read_verilog $file" {} { read_verilog $file }
        }
        # Physical-only cells (taps, fill) have no Liberty view and link as
        # empty black boxes. Any other unknown cell fails below.
        set unknown {module \S+ not found( for instance|\. Creating black box)}
        if {![guarded "link_design $top" [list $unknown] { link_design $top }]} {
            error "link_design $top failed"
        }
    }
    set physical 0
    foreach instance [sta::network_leaf_instances] {
        set cell [get_property $instance liberty_cell]
        if {$cell ne "" && $cell ne "NULL"} {
            continue
        }
        set iterator [$instance pin_iterator]
        set connected 0
        while {[$iterator has_next]} {
            if {[[$iterator next] net] ne "NULL"} {
                set connected 1
            }
        }
        $iterator finish
        if {$connected} {
            error "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
        }
        incr physical
    }
    emit physical_cells $physical

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    foreach {name value} $vars {
        set ::$name $value
        set ::env($name) $value
    }
    foreach file $sdc_files {
        guarded "read_sdc $file" {} { read_sdc $file }
    }

    # ------------------------------------------------------------------------
    # Clocks at every register and macro
    # ------------------------------------------------------------------------
    # A clock pin that the hierarchy cuts off from its tree has no clock,
    # and every path through it drops out of the figures below.
    set clockless {}
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]] == 0} {
            lappend clockless [get_full_name $pin]
        }
    }
    foreach pin $clockless {
        puts "clockless: $pin"
    }
    emit clockless_pins [llength $clockless]
    if {[llength $clockless] > 0} {
        error "[llength $clockless] register or macro clock pins have no clock"
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    source $parasitics
    if {$database eq ""} {
        set spef [::relocate_names $spef [file join [setting MEASURE_WORK [pwd]] \
                                              ${mode}_relocated_[file tail $spef]]]
    }

    if {$flat} {
        set spef [eco::hierarchy::flat_spef $spef [file join [setting MEASURE_WORK [pwd]] \
                                                      ${mode}_${corner}_flat.spef]]
        # Flat names hold the hierarchy's slashes, so names are looked up
        # with a divider that none of them holds until the check is done.
        sta::set_path_divider |
    }

    # SPEF nets that the netlist lacks are looked for before the read,
    # because read_spef -keep_capacitive_coupling crashes on some of them.
    set unmatched [eco::parasitics::unmatched $spef]
    foreach net $unmatched {
        puts "unmatched: SPEF net $net is not in the netlist"
    }
    if {[llength $unmatched] > 0} {
        error "[llength $unmatched] SPEF nets of $corner match no net of the netlist"
    }

    # The plain read is only for showing the hierarchical coupling loss: it
    # grounds no coupling capacitor at a pin inside a submodule.
    # On the flat design the plain read grounds every coupling capacitor
    # on both of its nets, so no capacitance is lost; there the read that
    # keeps coupling crashes in OpenSTA's SPEF reader.
    if {$plain_read} {
        emit spef_read plain
        set read_ok [guarded "read_spef $spef" {} { read_spef $spef }]
    } elseif {$flat} {
        emit spef_read flat
        set read_ok [guarded "read_spef $spef" {} { read_spef $spef }]
    } else {
        emit spef_read keep_coupling
        set read_ok [guarded "read_spef $spef" {} { read_spef -keep_capacitive_coupling $spef }]
    }
    if {!$read_ok} {
        error "read_spef $spef failed"
    }

    # A hierarchical database loses the whole parasitic network of a net
    # that crosses a module boundary on read_spef; those nets get reduced
    # models from their own SPEF records, as in the tool's scenes.
    if {$database ne "" && !$plain_read && !$flat} {
        lassign [eco::parasitics::repair $spef 1.0e-4 0.0] lost reduced
        emit nets_reduced $reduced
    }

    # ------------------------------------------------------------------------
    # Parasitic check
    # ------------------------------------------------------------------------
    set result [check $spef $tol_ff $tol_pct]
    set checked [dict get $result checked]
    set faults 0
    foreach entry [dict get $result short] {
        lassign $entry net loaded total missing
        puts "short: net $net loaded $loaded fF, SPEF $total fF, missing $missing fF"
        incr faults
    }
    foreach net [dict get $result unannotated] {
        puts "unannotated: net $net has loads and no parasitics"
        incr faults
    }
    foreach net [dict get $result unmatched] {
        puts "unmatched: SPEF net $net is not in the netlist"
        incr faults
    }
    emit nets_checked $checked
    emit nets_short [llength [dict get $result short]]
    emit nets_worst_ff [format %.4f [lindex [dict get $result worst] 1]]
    if {$faults > 0} {
        error "parasitic check failed on $faults nets of $corner"
    }
    if {$checked == 0} {
        error "parasitic check compared no net"
    }
    sta::set_path_divider /
    if {$flat} {
        file delete $spef
    }

    # ------------------------------------------------------------------------
    # Setup and hold
    # ------------------------------------------------------------------------
    set setup_count 0
    set setup_sum 0.0
    set hold_count 0
    set hold_sum 0.0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0.0} {
            incr setup_count
            set setup_sum [expr {$setup_sum + $slack}]
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0.0} {
            incr hold_count
            set hold_sum [expr {$hold_sum + $slack}]
        }
    }
    set wns      [number [sta::time_sta_ui [sta::worst_slack_cmd max]] "worst setup slack"]
    set hold_wns [number [sta::time_sta_ui [sta::worst_slack_cmd min]] "worst hold slack"]
    set tns      [number [sta::time_sta_ui [sta::total_negative_slack_cmd max]] "setup TNS"]
    set hold_tns [number [sta::time_sta_ui [sta::total_negative_slack_cmd min]] "hold TNS"]

    # The endpoint sums must give the timer's own totals, or the counts
    # above missed endpoints.
    foreach {label own total count} [list setup $setup_sum $tns $setup_count \
                                          hold $hold_sum $hold_tns $hold_count] {
        if {abs($own - $total) > 0.01 * ($count + 1)} {
            error "$label endpoints sum to $own ps, the timer's TNS is $total ps"
        }
    }

    emit wns          [format %.3f $wns]
    emit tns          [format %.3f $tns]
    emit setup_count  $setup_count
    emit hold_wns     [format %.3f $hold_wns]
    emit hold_tns     [format %.3f $hold_tns]
    emit hold_count   $hold_count

    # ------------------------------------------------------------------------
    # Slew, capacitance and fanout
    # ------------------------------------------------------------------------
    set slew_count   [sta::max_slew_violation_count]
    set cap_count    [sta::max_capacitance_violation_count]
    set fanout_count [violators -max_fanout]
    foreach {label count slack} [list \
            slew   $slew_count   [sta::max_slew_check_slack] \
            cap    $cap_count    [sta::max_capacitance_check_slack] \
            fanout $fanout_count [sta::max_fanout_min_slack]] {
        if {![string is integer -strict $count]} {
            error "$label count is not a number: '$count'"
        }
        if {($count > 0) != ($slack < 0.0)} {
            error "$label count $count disagrees with the worst $label slack $slack"
        }
    }
    emit slew_count   $slew_count
    emit cap_count    $cap_count
    emit fanout_count $fanout_count

    # ------------------------------------------------------------------------
    # Electrical violators and dont-touch reasons
    # ------------------------------------------------------------------------
    # Every violating pin is written with the reasons that this scene can
    # see. Clock nets are listed on their own, because a net that carries a
    # clock in one mode only is dont-touch in every scene, and measure.sh
    # joins the modes.
    set clock_file [open [file join $work ${mode}_${corner}_clock_nets.txt] w]
    foreach name [clock_net_names] {
        puts $clock_file $name
    }
    close $clock_file

    set instance_patterns [dict get $config dont_touch instances]
    set net_patterns      [dict get $config dont_touch nets]
    set table [open [file join $work ${mode}_${corner}_electrical.tsv] w]
    puts $table [join {kind pin net value limit reason} \t]
    foreach {kind count} [list slew $slew_count cap $cap_count fanout $fanout_count] {
        set rows [violating_pins $kind]
        if {[llength $rows] != $count} {
            error "the $kind check report lists [llength $rows] pins, the timer counts $count"
        }
        foreach row $rows {
            lassign $row name value limit
            set pin [find_pin $name]
            set net [$pin net]
            if {$net eq "NULL" && [$pin is_top_level_port]} {
                set net [[$pin term] net]
            }
            # The tool cannot reach a pin without a net (a clock tree's
            # dummy load), so it counts as dont-touch, as in the tool.
            if {$net eq "NULL"} {
                set net_name -
                set reason "unconnected pin"
            } else {
                set net_name [plain_name [$net highest_connected_net]]
                set reasons [dont_touch_reasons $pin $net_name $macro_cells $instance_patterns $net_patterns]
                set reason [expr {[llength $reasons] ? [join $reasons ", "] : "-"}]
            }
            puts $table [join [list $kind $name $net_name $value $limit $reason] \t]
        }
    }
    close $table

    # Worst paths, for the run records
    set report [file join [setting MEASURE_WORK [pwd]] ${mode}_${corner}_paths.rpt]
    report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 2 > $report
    report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 2 >> $report

    # ------------------------------------------------------------------------
    # Standard-cell area
    # ------------------------------------------------------------------------
    set area 0.0
    set cells 0
    foreach instance [sta::network_leaf_instances] {
        set cell [get_property $instance liberty_cell]
        if {$cell eq "" || $cell eq "NULL"} {
            continue
        }
        if {[dict exists $macro_cells [get_name $cell]]} {
            continue
        }
        set area [expr {$area + [number [get_property $cell area] "area of [get_name $cell]"]}]
        incr cells
    }
    emit cells $cells
    emit area  [format %.4f $area]
}

if {[catch {measure::main} message]} {
    puts "measure.tcl: $message"
    measure::emit status fail
    exit 1
}
measure::emit status ok
exit 0
