# ===========================================================================
#  estimate_check.tcl       net estimates against the extraction
# ===========================================================================
# Usage: openroad -exit scripts/estimate_check.tcl with CHECK_CONFIG (a tool
# configuration), CHECK_DB, CHECK_SPEF, CHECK_MODE, CHECK_CORNER and
# CHECK_OUT in the environment. Writes one line a sampled net: name,
# half-perimeter (um), loads, and the worst load slew (ps) as extracted,
# under a star estimate, under the trunk estimate, and restored.

rename ::exit ::real_exit
proc ::exit args {}
source [file join [file dirname [file normalize [info script]]] .. eco scene_server.tcl]
rename ::exit {}
rename ::real_exit ::exit

set config [eco::config::read $::env(CHECK_CONFIG)]
set mode [dict get $config modes $::env(CHECK_MODE)]
set corner [dict get $config corners $::env(CHECK_CORNER)]
set spef $::env(CHECK_SPEF)
cd [dict get $config dir]
eco::server::verb_load [list [dict create db $::env(CHECK_DB) liberty [dict get $corner liberty] \
    sdc [dict get $mode sdc] spef $spef mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER) \
    vars [dict get $mode vars]]]
eco::server::verb_check_parasitics {0.01 0.1}

proc worst_slew {net} {
    sta::find_timing
    set worst 0.0
    foreach row [eco::timing::check_table slew [eco::timing::find_net $net] 0] {
        lassign $row pin limit value
        set found [eco::timing::find_pin $pin]
        if {$found ne "NULL" && [$found is_load]} {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# sample
set out [open $::env(CHECK_OUT) w]
set names [dict keys [eco::parasitics::spef_totals $spef]]
set bus [eco::parasitics::spef_info $spef bus]
set step [expr {max(1, [llength $names] / 3000)}]
set count 0
for {set index 0} {$index < [llength $names] && $count < 400} {incr index $step} {
    set record [lindex $names $index]
    set name [eco::parasitics::sta_name $record $bus]
    set net [eco::estimate::db_net $name]
    if {$net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set topology [eco::estimate::topology $net]
    if {[llength [dict get $topology drivers]] != 1 || [llength [dict get $topology loads]] < 2} continue
    set length [eco::estimate::half_perimeter $topology]
    if {$length < 10.0} continue

    set extracted [worst_slew $name]
    eco::estimate::estimate_net $net star
    set star [worst_slew $name]
    eco::estimate::estimate_net $net trunk
    set trunk [worst_slew $name]
    eco::parasitics::annotate $spef [list $record]
    set restored [worst_slew $name]
    puts $out [format "%s %.1f %d %.2f %.2f %.2f %.2f" $name $length \
        [llength [dict get $topology loads]] $extracted $star $trunk $restored]
    incr count
}
close $out
if {$count == 0} {
    error "estimate_check.tcl: no net sampled"
}
