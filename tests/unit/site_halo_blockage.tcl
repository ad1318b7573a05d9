# ===========================================================================
# site_halo_blockage.tcl   site search around halos and blockages
# ===========================================================================

set case_dir [unit::load_case minitile TT]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]

set block [unit::block]
set dbu [unit::dbu]

# Placement blockage of 6 um square in the core, and a 6 um halo on the
# SRAM, made before the occupancy map is built.
set blockage {20000 20000 26000 26000}
odb::dbBlockage_create $block {*}$blockage
set ram [unit::inst u_ram]
odb::dbBox_create $ram 6000 6000 6000 6000
set ram_box [unit::inst_box $ram]
set halo_box [list [expr {[lindex $ram_box 0] - 6000}] [expr {[lindex $ram_box 1] - 6000}] \
                   [expr {[lindex $ram_box 2] + 6000}] [expr {[lindex $ram_box 3] + 6000}]]

proc init_place {} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl
  unit::need eco::place::init eco::place::find_site eco::dont_touch::init
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set config [eco::config::read [unit::write_text [file join [unit::work] config.tcl] $text]]
  eco::dont_touch::init $config
  eco::place::init
}

proc within_radius {site x y} {
  lassign $site site_x site_y
  set distance [expr {hypot($site_x - $x, $site_y - $y) / double($::dbu)}]
  # The radius counts from the pin, so allow one cell width on top.
  return [expr {$distance <= 10.0 + 1.0}]
}

unit::test site_outside_blockage {
  init_place
  set x 23000
  set y 23085
  set site [eco::place::find_site BUFx2_ASAP7_75t_R $x $y]
  set box [unit::check_legal_site BUFx2_ASAP7_75t_R $site]
  unit::check {![unit::boxes_overlap $box $blockage]} "site $site outside the blockage"
  unit::check {[within_radius $site $x $y]} "site $site within the radius"
}

unit::test site_outside_halo {
  init_place
  set x [expr {[lindex $ram_box 2] + 1000}]
  set y 20085
  set site [eco::place::find_site BUFx2_ASAP7_75t_R $x $y]
  set box [unit::check_legal_site BUFx2_ASAP7_75t_R $site]
  unit::check {![unit::boxes_overlap $box $halo_box]} "site $site outside the SRAM halo $halo_box"
  unit::check {[within_radius $site $x $y]} "site $site within the radius"
}

# Nothing is free within 10 um of the centre of a 30 um blockage.
unit::test no_site_within_radius {
  odb::dbBlockage_create $block 8000 10000 38000 40000
  init_place
  unit::fails {eco::place::find_site BUFx2_ASAP7_75t_R 23000 25085} "*NO_SITE*" "site search in a blocked area"
}
