# ===========================================================================
#  stock_eco.tcl            stock post-route repair and ECO route
# ===========================================================================
# Usage: openroad -exit scripts/stock_eco.tcl with the STOCK_* settings of
# scripts/stock_eco.sh in the environment. STOCK_REPAIR 0 runs the route
# and extraction alone, which gives the noise of a rerun with no edits.

set script_dir [file dirname [file normalize [info script]]]
set out        $::env(STOCK_OUT)
set name       $::env(STOCK_NAME)
set repair     $::env(STOCK_REPAIR)
set record     [open [file join $out $name.record] w]
set_thread_count $::env(STOCK_THREADS)

# ---------------------------------------------------------------------------
#  Record
# ---------------------------------------------------------------------------
# Every step is timed and leaves one "step" line in the record, followed by
# the session's own figures where the timer is loaded.
proc step {label body} {
    global record
    puts "stock_eco: $label"
    set start [clock milliseconds]
    uplevel 1 $body
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $record [format "step    %-22s %10.1f s" $label $seconds]
    flush $record
    puts [format "stock_eco: %s took %.1f s" $label $seconds]
}

proc note {key value} {
    global record
    puts $record [format "note    %-22s %s" $key $value]
    flush $record
    puts "stock_eco: $key $value"
}

proc figures {label} {
    global record
    set hold_count 0
    set setup_count 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0.0} { incr setup_count }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0.0} { incr hold_count }
    }
    foreach scene [sta::scenes] {
        set object [sta::find_scene $scene]
        set wns      [sta::time_sta_ui [sta::worst_slack_scene $object max]]
        set tns      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $object max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $object min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $object min]]
        if {abs($wns) >= 1.0e29 || abs($hold_wns) >= 1.0e29} {
            error "the $scene corner has no constrained path after $label"
        }
        puts $record [format "figure  %-22s %-5s wns %9.2f tns %11.2f hold_wns %9.2f hold_tns %10.2f" \
            $label $scene $wns $tns $hold_wns $hold_tns]
    }
    puts $record [format "figure  %-22s all   setup_count %d hold_count %d slew_count %d cap_count %d" \
        $label $setup_count $hold_count \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    flush $record
}

# Masters, places and pin lists of every instance and net, to find what the
# repairs and the legalizer changed.
proc snapshot {} {
    set instances [dict create]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $instances $nets]
}

# ---------------------------------------------------------------------------
#  Libraries, design and constraints
# ---------------------------------------------------------------------------
step read {
    define_corners slow fast
    foreach file $::env(STOCK_SLOW_LIBERTY) {
        read_liberty -corner slow $file
    }
    foreach file $::env(STOCK_FAST_LIBERTY) {
        read_liberty -corner fast $file
    }
    read_db -hier $::env(STOCK_DB)
    source $::env(STOCK_RC)

    # Port budgets follow the built tree, so the SDC must see it as built.
    set ::clock_tree_built 1
    set ::TILE_MODE func
    set ::env(TILE_MODE) func
    read_sdc $::env(STOCK_SDC)
}

# ---------------------------------------------------------------------------
#  Parasitics
# ---------------------------------------------------------------------------
# The hierarchical read drops the coupling of nets that cross module
# boundaries, and such nets time with no wire at all. Each corner's short
# nets get reduced models from their own SPEF records, and the check must
# then pass in both corners before anything is edited.
source [file join $script_dir .. eco parasitics.tcl]

step parasitics {
    foreach {corner spef} [list slow $::env(STOCK_SLOW_SPEF) fast $::env(STOCK_FAST_SPEF)] {
        read_spef -corner $corner -keep_capacitive_coupling $spef

        # reduced models, then the check
        sta::set_cmd_scene [sta::find_scene $corner]
        lassign [eco::parasitics::repair $spef 1.0e-4 0.0] lost reduced result
        note "short_nets_$corner" "$lost short after read_spef, $reduced given reduced models"
        set result [eco::parasitics::check $spef 0.01 0.1]
        if {[eco::parasitics::failed $result]} {
            foreach line [eco::parasitics::describe $result] {
                puts "stock_eco: $corner: $line"
            }
            error "parasitic check failed at the $corner corner"
        }
        note "checked_nets_$corner" [dict get $result checked]
    }
    sta::set_cmd_scene [sta::find_scene slow]
}
figures start

# ---------------------------------------------------------------------------
#  Repair
# ---------------------------------------------------------------------------
step remove_fillers {
    remove_fillers
}
lassign [snapshot] start_instances start_nets
note start_instances [dict size $start_instances]

# The repairs take net topologies from the global router, which in this
# build rebuilds them from the database's guides with pins left unjoined,
# and repair_timing then stops (RSZ-0074). The routes are instead taken
# from a fresh global route of a copy with every signal wire removed.
step global_route_start {
    set scratch [file join $out $name.groute.tcl]
    set segments [file join $out $name.segments]
    set channel [open $scratch w]
    puts $channel [list read_db -hier $::env(STOCK_DB)]
    puts $channel [list set_thread_count $::env(STOCK_THREADS)]
    puts $channel {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        }
    }
    puts $channel "remove_fillers"
    puts $channel "global_route -congestion_iterations 30 -verbose"
    puts $channel [list write_global_route_segments $segments]
    close $channel

    # scratch route, then the incremental start
    exec [info nameofexecutable] -no_init -no_splash -exit $scratch \
        > [file join $out $name.groute.log] 2>@1
    read_global_route_segments $segments
    global_route -start_incremental
}

if {$repair} {
    set_dont_use $::env(STOCK_DONT_USE)

    # The divided-clock buffer and the select inverter carry the div mode's
    # clocks, so the flow keeps them from the func mode's repairs.
    set clock_cells [get_cells -quiet -hierarchical {*u_div_buf *u_sel_inv}]
    if {[llength $clock_cells] > 0} {
        set_dont_touch $clock_cells
    }

    step repair_design {
        repair_design -verbose
    }
    figures repair_design

    step repair_setup {
        repair_timing -setup -setup_margin $::env(STOCK_SETUP_MARGIN) -verbose
    }
    figures repair_setup

    step repair_hold {
        repair_timing -hold -setup_margin $::env(STOCK_SETUP_MARGIN) \
            -hold_margin $::env(STOCK_HOLD_MARGIN) -verbose
    }
    figures repair_hold
}

# ---------------------------------------------------------------------------
#  Legalization
# ---------------------------------------------------------------------------
# Unchanged cells are locked around the legalizer, so only new and resized
# cells move, then given back their own status.
# lock unchanged cells
lassign [snapshot] repaired_instances repaired_nets
set added 0
set resized 0
set locked {}
dict for {inst state} $repaired_instances {
    if {![dict exists $start_instances $inst]} {
        incr added
        continue
    }
    set before [dict get $start_instances $inst]
    if {[lindex $before 0] ne [lindex $state 0]} {
        incr resized
        continue
    }
    set object [[ord::get_db_block] findInst $inst]
    if {[lindex $state 3] eq "PLACED"} {
        $object setPlacementStatus LOCKED
        lappend locked $object
    }
}
# repair counts
set removed 0
dict for {inst state} $start_instances {
    if {![dict exists $repaired_instances $inst]} { incr removed }
}
note cells_added   $added
note cells_resized $resized
note cells_removed $removed

step detailed_placement {
    detailed_placement
}
foreach object $locked {
    $object setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
#  Wires of changed nets
# ---------------------------------------------------------------------------
# A net is rerouted when its pin list changed, or when one of its cells is
# new, moved, flipped or resized, since a new master has new pin shapes.
lassign [snapshot] placed_instances placed_nets
set moved 0
set touched [dict create]
dict for {inst state} $placed_instances {
    if {[dict exists $start_instances $inst]} {
        set before [dict get $start_instances $inst]
        if {[lrange $before 0 2] eq [lrange $state 0 2]} continue
        if {[lindex $before 0] eq [lindex $state 0]} { incr moved }
    }
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {net pins} $placed_nets {
    if {![dict exists $start_nets $net] || [dict get $start_nets $net] ne $pins} {
        dict set touched $net 1
    }
}
# wires off, counts
set destroyed 0
foreach net [dict keys $touched] {
    set wire [[[ord::get_db_block] findNet $net] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} { incr unrouted }
}
note cells_moved      $moved
note nets_changed     [dict size $touched]
note wires_destroyed  $destroyed
note nets_unrouted    $unrouted

# ---------------------------------------------------------------------------
#  Route
# ---------------------------------------------------------------------------
step global_route_end {
    global_route -end_incremental
}

set route_args [list -output_drc [file join $out $name.drc.rpt] \
    -output_maze [file join $out $name.maze.log] \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

step detailed_route {
    detailed_route {*}$route_args
}

# Rerouted long nets can break the antenna rule again, so the flow's own
# repair and reroute loop is kept.
step antennas {
    set iterations 1
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    while {[check_antennas] && $iterations < 5} {
        repair_antennas
        detailed_route {*}$route_args
        incr iterations
    }
}
check_antennas -report_file [file join $out $name.antenna.log]
if {![design_is_routed]} {
    error "the design has unrouted nets after detailed routing"
}

step fill {
    filler_placement $::env(STOCK_FILL_CELLS)
    check_placement
    global_connect
}

# ---------------------------------------------------------------------------
#  Outputs
# ---------------------------------------------------------------------------
step write {
    write_db  [file join $out $name.odb]
    write_def [file join $out $name.def]
    write_verilog [file join $out $name.v]
}

# Extraction reads a copy of the written database in a session of its own,
# because it rewrites the wires that it reads.
source [file join $script_dir .. eco extract.tcl]
step extract {
    set rules [list rcx_rules $::env(STOCK_RCX_RULES)]
    eco::extract::all $out -db [file join $out $name.odb] \
        -corners [dict create SS $rules TT $rules FF $rules]
}

close $record
puts "stock_eco: $name written to $out"
