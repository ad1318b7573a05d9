# ===========================================================================
# split_far_module.tcl   largest buffers also take the far module's loads
# ===========================================================================
# timeout: 600

# Five buffers of distinct area, so that the three largest are known.
set buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Candidates of one net
# ---------------------------------------------------------------------------

# Electrical candidates of a slew violation on NET of a built case, taken
# in a fresh session with the case's configuration and the five buffers.
# Returns moves (each {master loads} for a one-buffer candidate on NET),
# the driver and every load as {pin module x y} in um, the masters' areas
# and the site radius.
proc candidates_of {case net sdc_name {extra ""}} {
  set dir [unit::build_case $case]
  set text [unit::read_text [file join $dir config.tcl]]
  append text \n$extra\n
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $dir $file]"] $text]
  }
  if {![regsub {cells -buffer \{[^\}]*\}} $text "cells -buffer {$::buffers}" text]} {
    error "no buffer list in the configuration of $case"
  }
  if {![regexp {clock_period (\d+)} $text -> period]} {
    error "no clock period in the configuration of $case"
  }
  set config [unit::write_text [file join [unit::work config_$case] config.tcl] $text]
  set sdc [unit::source_dir cases $case $sdc_name]
  return [unit::in_child [string map [list @CASE@ $case @NET@ $net @CONFIG@ $config @SDC@ $sdc \
    @PERIOD@ $period @BUFFERS@ $::buffers] {
    unit::load_case @CASE@ SS
    set ::clock_period @PERIOD@
    read_sdc @SDC@
    unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl budget.tcl repair.tcl
    unit::need eco::config::read eco::dont_touch::init eco::repair::init eco::repair::electrical_candidates \
      eco::repair::option
    set config [eco::config::read @CONFIG@]
    eco::dont_touch::init $config
    eco::repair::init $config

    set violation [dict create net @NET@ kind slew value 200.0 limit 80.0 slack -120.0]
    set moves {}
    foreach candidate [eco::repair::electrical_candidates $violation] {
      set lines [dict get $candidate lines]
      if {[llength $lines] != 1 || [lindex $lines 0 0] ne "buffer"} {
        continue
      }
      set line [lindex $lines 0]
      set options [dict create {*}[lrange $line 1 end]]
      if {[dict get $options -net] eq "@NET@"} {
        lappend moves [list [dict get $options -master] [lsort [dict get $options -loads]]]
      }
    }

    set units [unit::dbu]
    set driver ""
    set loads {}
    foreach iterm [[[unit::block] findNet @NET@] getITerms] {
      lassign [$iterm getAvgXY] - x y
      set inst [[$iterm getInst] getName]
      set row [list $inst/[[$iterm getMTerm] getName] [file dirname $inst] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $row
      } else {
        lappend loads $row
      }
    }
    set areas {}
    foreach name {@BUFFERS@} {
      set master [[ord::get_db] findMaster $name]
      lappend areas $name [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    }
    dict create moves $moves driver $driver loads $loads areas $areas \
      radius [eco::repair::option site_radius_um]
  }] 600]
}

proc distance {a b} {
  return [expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}]
}

proc largest_three {data} {
  set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $data areas]]
  return [lmap {name area} [lrange $ranked 0 5] {set name}]
}

# Loads of the farthest load's module, as {farthest module rows}.
proc farthest_module {data} {
  set driver [dict get $data driver]
  set farthest ""
  foreach row [dict get $data loads] {
    if {$farthest eq "" || [distance $row $driver] > [distance $farthest $driver]} {
      set farthest $row
    }
  }
  set module [lindex $farthest 1]
  return [list [lindex $farthest 0] $module [lsearch -all -inline -index 1 -exact [dict get $data loads] $module]]
}

proc moves_of {data master} {
  return [lmap move [dict get $data moves] {
    expr {[lindex $move 0] eq $master ? [lindex $move 1] : [continue]}
  }]
}

proc covers {loads pins} {
  foreach pin $pins {
    if {$pin ni $loads} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# One module, far cluster
# ---------------------------------------------------------------------------
# The far enable of longnet has four loads beside its driver and eight
# about 45 um away, all in one module. Far means more than twice the site
# radius from the driver, the distance at which a split goes half-way.

set longnet ""
unit::test longnet_candidates {
  set ::longnet [candidates_of longnet u_lane/en_far longnet.sdc]
  foreach move [dict get $::longnet moves] {
    puts "[lindex $move 0]: [llength [lindex $move 1]] loads"
  }
}

proc far_pins {data} {
  lassign [farthest_module $data] farthest module rows
  set limit [expr {2.0 * [dict get $data radius]}]
  return [lmap row $rows {expr {[distance $row [dict get $data driver]] > $limit ? [lindex $row 0] : [continue]}}]
}

unit::test three_largest_buffers_move_every_far_load {
  unit::check {$::longnet ne ""} "candidates of longnet"
  set far [far_pins $::longnet]
  unit::equal [llength $far] 8 "far loads of u_lane/en_far"
  foreach master [largest_three $::longnet] {
    set found 0
    foreach loads [moves_of $::longnet $master] {
      if {[covers $loads $far]} {
        set found 1
      }
    }
    unit::check {$found} "a candidate with $master moves all eight far loads"
  }
}

unit::test smaller_buffers_move_only_some {
  unit::check {$::longnet ne ""} "candidates of longnet"
  set far [far_pins $::longnet]
  set largest [largest_three $::longnet]
  foreach master $::buffers {
    if {$master in $largest} {
      continue
    }
    set moves [moves_of $::longnet $master]
    unit::check {[llength $moves] > 0} "$master is offered"
    foreach loads $moves {
      unit::check {![covers $loads $far]} "no candidate with $master moves every far load ($loads)"
    }
  }
}

unit::test loads_beside_the_driver_stay {
  unit::check {$::longnet ne ""} "candidates of longnet"
  set far [far_pins $::longnet]
  set driver [dict get $::longnet driver]
  set near {}
  foreach row [dict get $::longnet loads] {
    if {[distance $row $driver] < [dict get $::longnet radius]} {
      lappend near [lindex $row 0]
    }
  }
  unit::equal [llength $near] 4 "loads within the site radius of the driver"
  foreach master [largest_three $::longnet] {
    foreach loads [moves_of $::longnet $master] {
      if {![covers $loads $far]} {
        continue
      }
      foreach pin $near {
        unit::check {$pin ni $loads} "the move of every far load with $master leaves $pin, beside the driver"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Loads in two modules
# ---------------------------------------------------------------------------
# The enable en_n of minitile has 16 loads in u_back and 4 in
# u_front/u_mix, whose load u_m1b lies farthest from the driver. The move
# of the largest buffers takes loads of that module alone, and more of
# them than the plain split.

set minitile ""
unit::test minitile_candidates {
  # Every load of minitile lies within 6 um of the driver, so the site
  # radius is cut to 1 um to put some beyond twice the radius.
  set ::minitile [candidates_of minitile en_n func.sdc "option site_radius_um 1"]
  lassign [farthest_module $::minitile] farthest module rows
  puts "farthest load $farthest in $module, [llength $rows] loads there"
  foreach move [dict get $::minitile moves] {
    puts "[lindex $move 0]: [lindex $move 1]"
  }
}

unit::test farthest_module_alone_is_moved {
  unit::check {$::minitile ne ""} "candidates of minitile"
  lassign [farthest_module $::minitile] farthest module rows
  unit::equal $module u_front/u_mix "module of the farthest load"
  set pins [lmap row $rows {lindex $row 0}]
  foreach master [largest_three $::minitile] {
    set moves [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [moves_of $::minitile $master]]
    unit::check {[llength $moves] >= 2} "$master gives a split and a larger move ([llength $moves] moves)"
    set largest [lindex $moves end]
    unit::check {[llength $largest] > [llength [lindex $moves 0]]} \
      "the larger move with $master takes more loads than the split ($largest)"
    unit::check {$farthest in $largest} "the larger move with $master takes the farthest load"
    foreach pin $largest {
      unit::check {$pin in $pins} "$pin, moved with $master, lies in $module"
    }
  }
}
