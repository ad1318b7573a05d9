# ===========================================================================
# report_macro_fixes.tcl   hold fixes next to the SRAM in the report
# ===========================================================================

set case_dir [unit::load_case minitile TT]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]
set block [unit::block]
set dbu [unit::dbu]

proc figures {} {
  return [dict create setup_count 0 wns 10.0 tns 0.0 hold_count 1 hold_wns -4.0 \
    slew_count 0 slew_worst 0.0 cap_count 0 cap_worst 0.0 fanout_count 0 fanout_worst 0 area 95.2]
}

proc report_data {} {
  set scenes [dict create func_ff [figures]]
  return [dict create design minitile before $scenes after $scenes left {} \
    rounds {{round 1 seconds 1.0}}]
}

proc start_tool {} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl log.tcl report.tcl
  unit::need eco::place::macro_fixes eco::report::write eco::log::push
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set config [eco::config::read [unit::write_text [file join [unit::work] config.tcl] $text]]
  eco::log::init
  eco::dont_touch::init $config
  eco::place::init -config $config
}

# Gap from an instance to the SRAM, in um.
proc ram_gap {name} {
  set box [[unit::inst $name] getBBox]
  set ram [[unit::inst u_ram] getBBox]
  set dx [expr {max(0, [$ram xMin] - [$box xMax], [$box xMin] - [$ram xMax])}]
  set dy [expr {max(0, [$ram yMin] - [$box yMax], [$box yMin] - [$ram yMax])}]
  return [expr {hypot($dx, $dy) / [unit::dbu]}]
}

# A standard cell with an L twin, no path to the SRAM's inputs and over
# 15 um from it.
proc far_cell {} {
  foreach inst [[unit::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master] || [string match TAP* $master]
        || [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]] eq "NULL"
        || [eco::place::macro_link $inst] ne "" || [ram_gap [$inst getName]] <= 15.0} {
      continue
    }
    return [$inst getName]
  }
  error "no standard cell over 15 um from the SRAM"
}

proc resize_line {name} {
  set from [unit::master_of $name]
  return [list resize -inst $name -from $from -to [string map {_75t_R _75t_L} $from]]
}

proc push {line kind endpoint} {
  set id [eco::log::push $line]
  eco::place::note_edit [eco::log::line $id]
  dict set ::eco::repair::registry $id [dict create kind $kind targets [list [list $kind $endpoint]] \
    line [eco::log::line $id]]
  return $id
}

proc read_json {path} {
  if {[catch {exec python3 -c "import json,sys; d=json.load(open(sys.argv\[1\])); \
      print(' '.join(str(f\['id'\]) for f in d\['macro_fixes'\]))" $path} ids]} {
    error "report.json has no readable macro_fixes: [unit::one_line $ids]"
  }
  return $ids
}

# Five edits. Listed: a hold buffer in front of u_ab4, which drives an
# SRAM address pin from over 10 um away, a hold buffer beside the SRAM on
# a net that never reaches it, and a hold swap of u_ab3, which drives the
# SRAM. Left out: a hold swap far from the SRAM and a setup swap of u_ab2.
unit::test hold_fixes_next_to_the_sram_are_listed {
  start_tool
  namespace eval ::eco::repair { variable registry [dict create] }

  lassign [unit::location u_front/u_ab4] x y
  lassign [eco::place::find_site BUFx2_ASAP7_75t_R [expr {$x + 1000}] [expr {$y + 135}]] site_x site_y
  set feeding [push [list buffer -inst u_front/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/ra\[4\] \
    -new_net u_front/eco_1_1_n -loads {u_front/u_ab4/A} -at [list $site_x $site_y]] hold u_ram/addr_in\[4\]]

  set ram [[unit::inst u_ram] getBBox]
  lassign [eco::place::find_site BUFx2_ASAP7_75t_R [expr {[$ram xMax] + 3000}] 25000] near_x near_y
  set beside [push [list buffer -inst u_front/u_mix/eco_1_2 -master BUFx2_ASAP7_75t_R \
    -net [unit::pin_net u_front/u_mix/u_m1f A] -new_net u_front/u_mix/eco_1_2_n \
    -loads {u_front/u_mix/u_m1f/A} -at [list $near_x $near_y]] hold mix\[1\]]
  set driving [push [resize_line u_front/u_ab3] hold u_ram/addr_in\[3\]]
  set far [far_cell]
  push [resize_line $far] hold $far/D
  push [resize_line u_front/u_ab2] setup u_ram/addr_in\[2\]

  set dir [unit::work listed]
  eco::report::write $dir [report_data]
  unit::equal [read_json [file join $dir report.json]] "$feeding $beside $driving" "hold fixes listed"
  set fixes [dict get [eco::report::add_macro_fixes [report_data]] macro_fixes]

  # an unrouted buffer takes its figure from the live map
  set first [lindex $fixes 0]
  unit::equal [dict get $first link] feeds "link of the buffer before u_ab4"
  unit::check {[dict get $first distance_um] > 10.0} "buffer before u_ab4 over 10 um from the SRAM"
  unit::equal [dict get $first now_from] estimate "figure of an unrouted buffer"
  unit::check {[dict get $first start_h_cap] > 0 && [dict get $first start_v_cap] > 0} "start capacity"
  set box [[unit::inst u_front/eco_1_1] getBBox]
  set usage [eco::place::gcell_usage [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  unit::near [dict get $first now_h_used] [dict get $usage use_h] 1e-9 "buffer's figure from the live map"
  unit::near [dict get $first now_v_used] [dict get $usage use_v] 1e-9 "buffer's figure from the live map"

  set second [lindex $fixes 1]
  unit::equal [dict get $second link] "" "link of the buffer beside the SRAM"
  unit::check {[dict get $second distance_um] <= 10.0} "buffer beside the SRAM within 10 um"

  # a swap changes no wire, so the routed map equals the start map there
  set third [lindex $fixes 2]
  unit::equal [dict get $third link] drives "link of u_ab3"
  unit::equal [dict get $third now_from] routed "figure of a swap"
  foreach key {h_used h_cap v_used v_cap} {
    unit::near [dict get $third now_$key] [dict get $third start_$key] 1e-9 "$key of the swap's GCell"
  }

  set text [unit::read_text [file join $dir report.txt]]
  unit::contains $text [list "5 Hold fixes next to macros" u_front/eco_1_1 u_front/u_mix/eco_1_2 u_front/u_ab3] \
    "report.txt"
  unit::check {[string first $far $text] < 0} "far swap left out of report.txt"
  unit::check {[string first u_front/u_ab2 $text] < 0} "setup swap left out of report.txt"
}

# Without the maps the section says so rather than listing nothing.
unit::test section_without_maps_says_not_measured {
  start_tool
  namespace eval ::eco::repair { variable registry [dict create] }
  set eco::place::ready 0
  set dir [unit::work unmapped]
  eco::report::write $dir [report_data]
  set eco::place::ready 1
  unit::contains [unit::read_text [file join $dir report.txt]] {Not measured} "report.txt"
}
