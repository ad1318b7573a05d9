# ===========================================================================
# route_dont_touch_moved.tcl   a changed dont-touch wire is caught
# ===========================================================================

set case_dir [unit::load_case minitile TT]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]
set block [unit::block]

proc init_route {} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
  unit::need eco::dont_touch::init eco::route::dont_touch_snapshot eco::route::compare
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  eco::dont_touch::init [eco::config::read [unit::write_text [file join [unit::work] config.tcl] $text]]
  cd [unit::work]
}

# Replaces a net's wire by one straight segment on M5 between two of its
# pins, which moves every wire of the net.
proc reroute_straight {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "net $name not found"
  }
  set iterms [$net getITerms]
  lassign [[[lindex $iterms 0] getInst] getLocation] x1 y1
  lassign [[[lindex $iterms end] getInst] getLocation] x2 y2
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x1 $y2
  $encoder end
}

unit::test unchanged_wires_compare_equal {
  init_route
  eco::route::dont_touch_snapshot
  set count [eco::route::compare]
  unit::check {$count > 0} "dont-touch nets compared ($count)"
}

unit::test free_net_change_is_not_flagged {
  init_route
  eco::route::dont_touch_snapshot
  reroute_straight u_front/u_mix/c5
  eco::route::compare
}

unit::test moved_clock_wire_is_caught {
  init_route
  eco::route::dont_touch_snapshot
  reroute_straight clknet_1_0__leaf_clk
  set message [unit::fails {eco::route::compare} "ECO-0403*" "compare after moving a clock wire"]
  unit::contains $message {clknet_1_0__leaf_clk} "error names the net"
}

unit::test moved_sram_pin_net_wire_is_caught {
  init_route
  eco::route::dont_touch_snapshot
  reroute_straight addr\[3\]
  set message [unit::fails {eco::route::compare} "ECO-0403*" "compare after moving an SRAM pin net wire"]
  unit::contains $message {addr[3]} "error names the net"
}
