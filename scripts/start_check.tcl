# ===========================================================================
#  start_check.tcl          one scene's violations, with their dont-touch class
# ===========================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. eco config.tcl]
source [file join $script_dir .. eco timing.tcl]
source [file join $script_dir .. eco hierarchy.tcl]
source [file join $script_dir .. eco parasitics.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "start_check.tcl: $name is not set"
    }
    return $::env($name)
}

proc main {} {
    set work [setting CHECK_WORK]
    set config [eco::config::read [setting CHECK_CONFIG]]

    # ------------------------------------------------------------------------
    #  Scene
    # ------------------------------------------------------------------------
    foreach file [setting CHECK_LIBERTY] {
        read_liberty $file
    }
    set_cmd_units -time ps -capacitance fF
    read_db [setting CHECK_DB]
    # Timed flat, as the measurement times, because the module nets that the
    # flow leaves can cut loads off from their drivers.
    eco::hierarchy::flatten [file join $work flat_$::env(CHECK_MODE)_$::env(CHECK_CORNER)]
    foreach {name value} [setting CHECK_VARS] {
        set ::$name $value
        set ::env($name) $value
    }
    read_sdc [setting CHECK_SDC]

    # The SPEF is renamed to the flat names first, and every net's loaded
    # capacitance must match it, as in the measurement; a lost net would
    # make the figures optimistic.
    set spef [eco::hierarchy::flat_spef [setting CHECK_SPEF] \
                  [file join $work flat_$::env(CHECK_MODE)_$::env(CHECK_CORNER).spef]]
    sta::set_path_divider |
    set unmatched [eco::parasitics::unmatched $spef]
    if {[llength $unmatched]} {
        error "[llength $unmatched] SPEF nets match no net, first [lindex $unmatched 0]"
    }
    if {![read_spef $spef]} {
        error "read_spef $spef failed"
    }
    set result [eco::parasitics::check $spef 0.01 0.1]
    set faults [expr {[llength [dict get $result short]] + [llength [dict get $result unannotated]]
                      + [llength [dict get $result unmatched]]}]
    if {$faults || [dict get $result checked] == 0} {
        error "parasitic check failed on $faults nets, [dict get $result checked] checked"
    }
    sta::set_path_divider /
    file delete $spef
    sta::find_timing

    # ------------------------------------------------------------------------
    #  Dont-touch objects
    # ------------------------------------------------------------------------
    set block [ord::get_db_block]
    set touched [dict create]
    foreach pattern [dict get $config dont_touch instances] {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                dict set touched [$inst getName] 1
                set found 1
            }
        }
        if {!$found} {
            error "start_check.tcl: dont-touch pattern $pattern matches no instance"
        }
    }
    foreach net [sta::find_all_clk_nets] {
        puts "CLOCK [$net getName]"
    }

    # ------------------------------------------------------------------------
    #  Violations
    # ------------------------------------------------------------------------
    # A slew violation's net is given with the rules that keep it from the
    # tool (macro_pin, dont_touch_cell, port), or "-". Clock nets are
    # listed above, because the caller joins them over the modes.
    foreach violation [eco::timing::violations setup] {
        puts "SETUP [dict get $violation object] [dict get $violation slack]"
    }
    foreach violation [eco::timing::violations hold] {
        set endpoint [dict get $violation object]
        set inst [$block findInst [file dirname $endpoint]]
        set kind cell
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set kind macro
        }
        puts "HOLD $endpoint [dict get $violation slack] $kind"
    }
    foreach violation [eco::timing::violations slew] {
        set pin [eco::timing::find_pin [dict get $violation object]]
        set name [eco::timing::pin_net_name $pin]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "start_check.tcl: no net at [dict get $violation object]"
        }
        set classes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend classes macro_pin
            }
            if {[dict exists $touched [$inst getName]]} {
                lappend classes dont_touch_cell
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend classes port
        }
        set classes [lsort -unique $classes]
        puts "SLEW [dict get $violation object] $name [dict get $violation slack]\
              [expr {[llength $classes] ? [join $classes ,] : "-"}]"
    }
    puts "CHECK done"
}

if {[catch main message]} {
    puts "start_check.tcl: $message"
    puts $::errorInfo
    exit 1
}
