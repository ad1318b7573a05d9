# ===========================================================================
# site_pin_access.tcl   no input pin under a fixed dont-touch wire
# ===========================================================================

set case_dir [unit::load_case minitile TT]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]

set block [unit::block]
set request {20034 22950}

proc init_place {{extra ""}} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl
  unit::need eco::place::init eco::place::find_site eco::dont_touch::init
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set config [eco::config::read [unit::write_text [file join [unit::work] config.tcl] "$text\n$extra\n"]]
  eco::dont_touch::init $config
  eco::place::init
}

proc pin_m1_boxes {site} {
  lassign $site x y orient
  set boxes {}
  foreach shape [unit::pin_shapes HB1xp67_ASAP7_75t_R A $x $y $orient] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "M1"} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

proc pin_under {site box} {
  foreach pin [pin_m1_boxes $site] {
    if {[unit::boxes_overlap $pin $box]} {
      return 1
    }
  }
  return 0
}

# The site the search picks with nothing in the way. A fixed M1 wire of a
# new net is then drawn through that site's input pin for 8 um, so that
# the site is refused only by the pin access rule.
set first_site ""
set wire_box ""
unit::test first_site_without_wire {
  init_place
  set ::first_site [eco::place::find_site HB1xp67_ASAP7_75t_R {*}$::request]
  unit::check_legal_site HB1xp67_ASAP7_75t_R $::first_site
  lassign [lindex [pin_m1_boxes $::first_site] 0] x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  set x [expr {($x1 + $x2) / 2}]
  set layer [[ord::get_db_tech] findLayer M1]
  set half [expr {[$layer getWidth] / 2}]
  set wire [odb::dbWire_create [odb::dbNet_create $::block dt_wire]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer FIXED
  $encoder addPoint [expr {$x - 4000}] $y
  $encoder addPoint [expr {$x + 4000}] $y
  $encoder end
  set ::wire_box [list [expr {$x - 4000}] [expr {$y - $half}] [expr {$x + 4000}] [expr {$y + $half}]]
  unit::check {[pin_under $::first_site $::wire_box]} "the wire crosses the first site's pin"
}

unit::test delay_cell_pin_clear_of_dont_touch_wire {
  unit::check {$::wire_box ne ""} "wire drawn by the test before"
  init_place "dont_touch -nets {dt_wire}"
  set site [eco::place::find_site HB1xp67_ASAP7_75t_R {*}$::request]
  unit::check_legal_site HB1xp67_ASAP7_75t_R $site
  unit::check {![pin_under $site $::wire_box]} "input pin A at $site clear of the dont-touch wire"
}
