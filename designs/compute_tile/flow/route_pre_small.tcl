# ===========================================================================
#  route_pre_small.tcl      reduced tile's pre-route step with port nets
# ===========================================================================
# The full tile's step (route_pre.tcl), with the nets on the ports repaired
# as the nets on SRAM pins are, before the module nets are joined. Port
# nets are dont-touch for the tool too. In the reduced core the port
# buffers stand up to 13 um from their pins, and on the start of commit
# 10d0d48 the cfg_ready net was 3.9 ps over the slew limit at SS after
# extraction, having passed on the estimates.

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] macro_nets.tcl]

set tile_block [ord::get_db_block]
set tile_margin 20

set tile_port_nets [dict create]
foreach bterm [$tile_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set tile_port_nets [$net getName] 1
}
if {[dict size $tile_port_nets] == 0} {
    error "route_pre_small.tcl: no net on a signal port"
}

estimate_parasitics -global_routing

# Every other net is held for the step, and its own mark restored after.
set tile_held {}
foreach net [$tile_block getNets] {
    if {[dict exists $tile_port_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend tile_held $net
}

set tile_before [llength [$tile_block getInsts]]
global_route -start_incremental
set tile_status [catch {
    repair_design -slew_margin $tile_margin -cap_margin $tile_margin -verbose
    detailed_placement
} tile_message tile_options]
foreach net $tile_held {
    $net setDoNotTouch 0
}
if {$tile_status} {
    return -options $tile_options $tile_message
}
global_route -end_incremental
check_placement -verbose

puts "route_pre_small.tcl: [dict size $tile_port_nets] nets on signal ports repaired\
      at a margin of ${tile_margin}%, [expr {[llength [$tile_block getInsts]] - $tile_before}] cells added"

source [file join [file dirname [info script]] hierarchy_join.tcl]
