# ===========================================================================
# repair_electrical_order.tcl   electrical move order, clone and repeater
# ===========================================================================
# timeout: 1800

set flavours {R L SL}

# Every buffer size in each flavour, except one size offered in two.
set buffers {}
foreach size {BUFx2 BUFx3 BUFx4} {
  foreach flavour $flavours {
    lappend buffers ${size}_ASAP7_75t_$flavour
  }
}
lappend buffers BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL

# Measured flavour order, as trials {from to setup_gain}: L is the fastest,
# then SL, then R. It is chosen against the order that the names suggest,
# so that a tool that went by the names would pick the wrong twin.
set votes {
  BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_L  4.0
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L  2.0
  BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_SL 3.0
}
set speed_rank [dict create L 2 SL 1 R 0]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc flavour_of {master} {
  if {![regexp {_(R|L|SL)$} $master -> flavour]} {
    error "no Vt flavour in the name of $master"
  }
  return $flavour
}

proc size_of {master} {
  return [lindex [split $master _] 0]
}

# Fastest flavour of one size among the offered buffers
proc fastest_of {size} {
  set best ""
  foreach master $::buffers {
    if {[size_of $master] ne $size} {
      continue
    }
    if {$best eq "" || [dict get $::speed_rank [flavour_of $master]] > [dict get $::speed_rank [flavour_of $best]]} {
      set best $master
    }
  }
  return $best
}

proc moves {rows} {
  return [lmap row $rows {dict get $row move}]
}

proc kind_of {move} {
  return [lindex [split $move :] 0]
}

proc master_of_move {move} {
  return [lindex [split $move :] 1]
}

proc row_of {rows pattern} {
  foreach row $rows {
    if {[string match $pattern [dict get $row move]]} {
      return $row
    }
  }
  error "no move matching $pattern among [moves $rows]"
}

proc mean_xy {pins places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [dict get $places $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc distance_um {a b dbu} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Configuration of a built case with its files named by full path, the
# buffer and dont-use lists replaced where given, and extra lines added.
proc case_config {case label buffers dont_use extra} {
  set dir [unit::build_case $case]
  set text [unit::read_text [file join $dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $dir $file]"] $text]
  }
  if {$buffers ne "" && ![regsub {cells -buffer \{[^\}]*\}} $text "cells -buffer {$buffers}" text]} {
    error "no buffer list in the configuration of $case"
  }
  if {$dont_use ne "" && ![regsub {cells -dont_use \{[^\}]*\}} $text "cells -dont_use {$dont_use}" text]} {
    error "no dont-use list in the configuration of $case"
  }
  append text \n$extra\n
  return [unit::write_text [file join [unit::work config_$label] config.tcl] $text]
}

# ---------------------------------------------------------------------------
# Candidates in a session on a built case
# ---------------------------------------------------------------------------
# Loads the case at SS with its mode's SDC, sets up the dont-touch list
# and the repair from CONFIG, enters the flavour votes, and lists the
# electrical candidates of a slew violation on each net of REQUESTS, items
# {label net failed}. Where FAILED names move patterns, the first move
# matching each is entered as failed in the round before, and the
# generator's order is listed as well. Returns per label: rows {move lines
# sites watch}, the generator's moves, the failed moves and the place of
# every pin of the net and of its driver's input nets, in DBU.
proc candidates {case label config requests {votes ""}} {
  set dir [unit::case $case]
  if {![regexp {clock_period (\d+)} [unit::read_text $config] -> period]} {
    error "no clock period in $config"
  }
  set sdc [unit::source_dir cases $case $case.sdc]
  set mapping [list @CASE@ $case @CONFIG@ $config @SDC@ $sdc @PERIOD@ $period \
    @REQUESTS@ $requests @VOTES@ $votes]
  return [unit::in_child [string map $mapping {
    unit::load_case @CASE@ SS
    set ::clock_period @PERIOD@
    read_sdc @SDC@
    unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl budget.tcl repair.tcl
    unit::need eco::config::read eco::dont_touch::init eco::repair::init eco::repair::option \
      eco::repair::electrical_candidates eco::repair::electrical_generator eco::repair::catalog::learn
    set config [eco::config::read @CONFIG@]
    eco::dont_touch::init $config
    eco::repair::init $config
    foreach {from to gain} {@VOTES@} {
      eco::repair::catalog::learn $from $to $gain
    }

    proc pin_places {net places} {
      foreach iterm [[[unit::block] findNet $net] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shapes"
        }
        dict set places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $x $y]
      }
      return $places
    }

    proc rows {candidates} {
      return [lmap candidate $candidates {
        dict create move [dict get $candidate move] lines [dict get $candidate lines] \
          sites [dict get $candidate sites] watch [dict get $candidate watch]
      }]
    }

    set result [dict create radius [eco::repair::option site_radius_um] dbu [unit::dbu]]
    foreach request {@REQUESTS@} {
      lassign $request label net failed
      set key [list electrical $net]
      set violation [dict create net $net kind slew value 200.0 limit 80.0 slack -120.0]
      set rows [rows [eco::repair::electrical_candidates $violation]]

      # pins of the net and of its driver's input nets
      set places [pin_places $net {}]
      foreach iterm [[[unit::block] findNet $net] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input getIoType] eq "INPUT" && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
            set places [pin_places [$input_net getName] $places]
          }
        }
      }

      # the round before, where it failed the named moves
      set previous {}
      foreach pattern $failed {
        foreach row $rows {
          if {[string match $pattern [dict get $row move]]} {
            lappend previous [list [dict get $row move] REJECTED_IN_SCENE func:ss]
            break
          }
        }
      }
      dict set ::eco::repair::targets $key [dict create attempts {} tried {}]
      if {$previous ne ""} {
        dict set ::eco::repair::targets $key previous $previous
      }
      set generated [rows [eco::repair::electrical_generator [list $key $violation -120.0]]]

      dict set result $label [dict create net $net rows $rows places $places \
        generated [lmap row $generated {dict get $row move}] failed [lmap entry $previous {lindex $entry 0}]]
    }
    set result
  }] 600]
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# fanout: u_drv0 (BUFx2, fed from the register u_launch) drives drive[0],
# and u_launch, whose clock pin is on a clock net, drives launch. Every
# size and flavour of the buffer may be chosen here.
set open_dont_use {SDF* ICG* DHL* DLL*}
set fanout ""
unit::test fanout_candidates {
  set config [case_config fanout open "$::buffers" $::open_dont_use ""]
  set ::fanout [candidates fanout open $config {
    {drive {drive[0]} {}}
    {launch launch {}}
    {later {drive[0]} {upsize:* clone:* split:*}}
  } $::votes]
  foreach label {drive launch later} {
    puts "$label: [moves [dict get $::fanout $label rows]]"
  }
  puts "later round: [dict get $::fanout later generated] (failed before: [dict get $::fanout later failed])"
}

# The same case with launch, the input net of u_drv0, held dont-touch by
# the configuration.
set guarded ""
unit::test fanout_candidates_with_dont_touch_input {
  set config [case_config fanout guarded "$::buffers" $::open_dont_use "dont_touch -nets {launch}"]
  set ::guarded [candidates fanout guarded $config {{drive {drive[0]} {}}} $::votes]
  puts "drive: [moves [dict get $::guarded drive rows]]"
}

# longnet: en_far has eight of its loads about 48 um from the driver and
# en_near has every load within a few um of its own.
set longnet ""
unit::test longnet_candidates {
  set config [case_config longnet plain "" "" ""]
  set ::longnet [candidates longnet plain $config {
    {far u_lane/en_far {}}
    {near u_lane/en_near {}}
  }]
  foreach label {far near} {
    puts "$label: [moves [dict get $::longnet $label rows]]"
  }
}

# single_load: far_one has its one load about 47 um from its driver,
# near_one has its one load beside its own, and pair has two loads beside
# theirs. Each driver is the weakest inverter, with no other size or
# flavour, and each net breaks the 80 ps slew limit at SS.
set single ""
unit::test single_load_candidates {
  set config [case_config single_load plain "" "" ""]
  set ::single [candidates single_load plain $config {
    {far far_one {}}
    {near near_one {}}
    {pair pair {}}
  }]
  foreach label {far near pair} {
    puts "$label: [moves [dict get $::single $label rows]]"
  }
}

# ---------------------------------------------------------------------------
# Order of the moves
# ---------------------------------------------------------------------------
unit::test upsizes_then_one_clone_then_buffers {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set order [moves [dict get $::fanout drive rows]]
  set upsizes [lsearch -all -glob $order upsize:*]
  set clones [lsearch -all -glob $order clone:*]
  set splits [lsearch -all -regexp $order {^(split|halfway|split_all):}]
  unit::check {[llength $upsizes] > 0} "u_drv0 is offered an upsize: $order"
  unit::equal [kind_of [lindex $order 0]] upsize "first move of drive\[0\]"
  unit::equal [llength $clones] 1 "clone moves of drive\[0\]"
  unit::check {[llength $splits] > 0} "drive\[0\] is offered a split: $order"
  set clone [lindex $clones 0]
  unit::check {[lindex $upsizes end] < $clone} "every upsize comes before the clone: $order"
  unit::check {$clone < [lindex $splits 0]} "the clone comes before every buffer: $order"
}

unit::test split_takes_one_size_each_smallest_first {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set masters [lmap move [moves [dict get $::fanout drive rows]] {
    expr {[kind_of $move] eq "split" ? [master_of_move $move] : [continue]}
  }]
  set sizes [lmap master $masters {size_of $master}]
  unit::equal $sizes {BUFx2 BUFx3 BUFx4 BUFx6f} "buffer sizes of the splits of drive\[0\], in order"
}

unit::test split_takes_the_fastest_flavour_by_the_votes {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  foreach move [moves [dict get $::fanout drive rows]] {
    if {[kind_of $move] ni {split halfway split_all}} {
      continue
    }
    set master [master_of_move $move]
    unit::equal $master [fastest_of [size_of $master]] "buffer of $move"
  }
}

unit::test no_slower_twin_is_tried {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set slower {}
  foreach move [moves [dict get $::fanout drive rows]] {
    if {[kind_of $move] in {split halfway split_all}
        && [master_of_move $move] ne [fastest_of [size_of [master_of_move $move]]]} {
      lappend slower $move
    }
  }
  unit::equal $slower "" "buffer moves of drive\[0\] in a slower flavour"
}

# ---------------------------------------------------------------------------
# Clone guard
# ---------------------------------------------------------------------------
unit::test no_clone_of_a_register_on_a_clock_net {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set order [moves [dict get $::fanout launch rows]]
  unit::equal [lsearch -all -inline -glob $order clone:*] "" "clone moves of u_launch on net launch"
  unit::check {[llength [lsearch -all -glob $order split:*]] > 0} "launch is still offered a split: $order"
}

unit::test no_clone_of_a_driver_fed_from_a_dont_touch_net {
  unit::check {$::guarded ne ""} "candidates with launch dont-touch"
  set order [moves [dict get $::guarded drive rows]]
  unit::equal [lsearch -all -inline -glob $order clone:*] "" "clone moves of u_drv0 with launch dont-touch"
  unit::check {[llength [lsearch -all -glob $order split:*]] > 0} "drive\[0\] is still offered a split: $order"
}

# A load of a dont-touch net may change only to a Vt twin.
unit::test no_upsize_of_a_load_of_a_dont_touch_net {
  unit::check {$::guarded ne ""} "candidates with launch dont-touch"
  set order [moves [dict get $::guarded drive rows]]
  unit::equal [lsearch -all -inline -glob $order upsize:*] "" "upsizes of u_drv0 with launch dont-touch"
}

# ---------------------------------------------------------------------------
# Clone place
# ---------------------------------------------------------------------------
# Returns {reach offset_midpoint offset_centre} in um for the clone of one
# net: the distance from the driver pin to the moved loads' centre, and
# the distance of the clone's site request from the half-way point and
# from that centre.
proc clone_place {data label driver} {
  set entry [dict get $data $label]
  set row [row_of [dict get $entry rows] clone:*]
  set line [lindex [dict get $row lines] 0]
  unit::equal [lindex $line 0] clone "verb of [dict get $row move]"
  unit::equal [unit::edit_option $line -of] [file dirname $driver] "instance copied by [dict get $row move]"
  set moved [unit::edit_option $line -loads]
  unit::check {[llength $moved] > 0} "the clone of [dict get $entry net] takes loads"
  set places [dict get $entry places]
  set centre [mean_xy $moved $places]
  set driver_xy [dict get $places $driver]
  set midpoint [list [expr {([lindex $driver_xy 0] + [lindex $centre 0]) / 2.0}] \
                     [expr {([lindex $driver_xy 1] + [lindex $centre 1]) / 2.0}]]
  lassign [lindex [dict get $row sites] 0] master x y
  set dbu [dict get $data dbu]
  set reach [distance_um $driver_xy $centre $dbu]
  set to_midpoint [distance_um [list $x $y] $midpoint $dbu]
  set to_centre [distance_um [list $x $y] $centre $dbu]
  puts [format "%s: %d loads moved, centre %.1f um from the driver, site request %.2f um from the\
    half-way point and %.2f um from the centre" [dict get $entry net] [llength $moved] $reach \
    $to_midpoint $to_centre]
  return [list $reach $to_midpoint $to_centre]
}

unit::test clone_goes_half_way_to_far_loads {
  unit::check {$::longnet ne ""} "candidates of the longnet case"
  lassign [clone_place $::longnet far u_lane/u_far_drv/Y] reach to_midpoint to_centre
  set radius [dict get $::longnet radius]
  unit::check {$reach > 2.0 * $radius} "moved loads lie beyond twice the site radius ($reach um, radius $radius um)"
  unit::check {$to_midpoint < 1.0} "site request within 1 um of the half-way point ($to_midpoint um)"
}

unit::test clone_goes_among_near_loads {
  unit::check {$::longnet ne ""} "candidates of the longnet case"
  lassign [clone_place $::longnet near u_lane/u_near_drv/Y] reach to_midpoint to_centre
  set radius [dict get $::longnet radius]
  unit::check {$reach < 2.0 * $radius} "moved loads lie within twice the site radius ($reach um, radius $radius um)"
  unit::check {$to_centre < 1.0} "site request within 1 um of the moved loads' centre ($to_centre um)"
}

# ---------------------------------------------------------------------------
# Single load
# ---------------------------------------------------------------------------
unit::test single_load_nets_violate_at_ss {
  set log [file join [unit::case single_load] check_SS_func.log]
  unit::check {[file exists $log]} "check log of the single_load case at SS"
  set text [unit::read_text $log]
  foreach pin {u_far_drv/Y u_near_drv/Y u_pair_drv/Y} {
    unit::check {[regexp -line "^$pin\\s+80\\.00\\s+\\S+\\s+-\\S+ \\(VIOLATED\\)" $text]} \
      "$pin breaks the 80 ps slew limit at SS"
  }
}

# Checks that every buffer move of a single-load net takes its one load.
proc check_repeaters {entry load} {
  set buffers 0
  foreach row [dict get $entry rows] {
    if {[kind_of [dict get $row move]] ni {split halfway split_all}} {
      continue
    }
    incr buffers
    set line [lindex [dict get $row lines] 0]
    unit::equal [lindex $line 0] buffer "verb of [dict get $row move]"
    unit::equal [unit::edit_option $line -net] [dict get $entry net] "net split by [dict get $row move]"
    unit::equal [unit::edit_option $line -loads] [list $load] "loads moved by [dict get $row move]"
  }
  unit::check {$buffers > 0} "[dict get $entry net] is offered a buffer: [moves [dict get $entry rows]]"
}

unit::test no_clone_of_a_far_single_load_driver {
  unit::check {$::single ne ""} "candidates of the single_load case"
  set order [moves [dict get $::single far rows]]
  unit::equal [lsearch -all -inline -glob $order clone:*] "" "clone moves of u_far_drv on far_one"
}

unit::test far_single_load_gets_a_halfway_repeater {
  unit::check {$::single ne ""} "candidates of the single_load case"
  set entry [dict get $::single far]
  check_repeaters $entry u_far_g/A
  set row [row_of [dict get $entry rows] halfway:*]

  set places [dict get $entry places]
  set driver_xy [dict get $places u_far_drv/Y]
  set load_xy [dict get $places u_far_g/A]
  set dbu [dict get $::single dbu]
  set radius [dict get $::single radius]
  set reach [distance_um $driver_xy $load_xy $dbu]
  unit::check {$reach > 2.0 * $radius} "the load lies beyond twice the site radius ($reach um, radius $radius um)"

  lassign [lindex [dict get $row sites] 0] master x y along
  unit::equal $master [master_of_move [dict get $row move]] "master of the site request"
  unit::equal $along far_one "routed net the site request follows"
  set midpoint [mean_xy {u_far_drv/Y u_far_g/A} $places]
  set to_midpoint [distance_um [list $x $y] $midpoint $dbu]
  puts [format "far_one: load %.1f um from the driver, site request of %s %.2f um from the half-way point" \
    $reach [dict get $row move] $to_midpoint]
  unit::check {$to_midpoint < 1.0} "site request within 1 um of the half-way point ($to_midpoint um)"
}

unit::test no_clone_of_a_near_single_load_driver {
  unit::check {$::single ne ""} "candidates of the single_load case"
  set order [moves [dict get $::single near rows]]
  unit::equal [lsearch -all -inline -glob $order clone:*] "" "clone moves of u_near_drv on near_one"
}

# The load lies about 2 um from its driver, so a site request within 0.5 um
# of the load is nearer to it than to the half-way point.
unit::test near_single_load_gets_a_split_at_its_load {
  unit::check {$::single ne ""} "candidates of the single_load case"
  set entry [dict get $::single near]
  check_repeaters $entry u_near_g/A
  set order [moves [dict get $entry rows]]
  unit::check {[llength [lsearch -all -glob $order split:*]] > 0} "near_one is offered a split: $order"
  unit::equal [lsearch -all -inline -glob $order halfway:*] "" "half-way moves of near_one"

  set places [dict get $entry places]
  set dbu [dict get $::single dbu]
  set radius [dict get $::single radius]
  set load_xy [dict get $places u_near_g/A]
  set reach [distance_um [dict get $places u_near_drv/Y] $load_xy $dbu]
  unit::check {$reach < 2.0 * $radius} "the load lies within twice the site radius ($reach um, radius $radius um)"
  foreach row [dict get $entry rows] {
    if {[kind_of [dict get $row move]] ne "split"} {
      continue
    }
    lassign [lindex [dict get $row sites] 0] master x y
    set to_load [distance_um [list $x $y] $load_xy $dbu]
    puts [format "near_one: site request of %s %.2f um from the load, which is %.1f um from the driver" \
      [dict get $row move] $to_load $reach]
    unit::check {$to_load < 0.5} "site request of [dict get $row move] within 0.5 um of the load ($to_load um)"
  }
}

unit::test nets_of_several_loads_keep_their_clone {
  unit::check {$::single ne "" && $::longnet ne "" && $::fanout ne ""} "candidates of the single_load, longnet and fanout cases"
  foreach {data label driver} {
    single  pair  u_pair_drv
    longnet far   u_lane/u_far_drv
    longnet near  u_lane/u_near_drv
    fanout  drive u_drv0
  } {
    set entry [dict get [set ::$data] $label]
    set clones [lsearch -all -inline -glob [moves [dict get $entry rows]] clone:*]
    unit::equal [llength $clones] 1 "clone moves of $driver on [dict get $entry net]"
    set line [lindex [dict get [row_of [dict get $entry rows] clone:*] lines] 0]
    unit::equal [unit::edit_option $line -of] $driver "instance copied on [dict get $entry net]"
  }
}

# ---------------------------------------------------------------------------
# Clone watch
# ---------------------------------------------------------------------------
unit::test clone_watches_paths_through_its_input_drivers {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set watch [dict get [row_of [dict get $::fanout drive rows] clone:*] watch]
  set setup [dict get $watch setup]
  puts "setup pins watched by the clone of u_drv0: $setup"
  unit::check {"u_drv0/Y" in $setup} "the clone watches the paths through u_drv0/Y"
  unit::check {"u_launch/QN" in $setup} "the clone watches the paths through u_launch/QN, driver of its input net"
}

unit::test clone_watches_its_input_nets {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set watch [dict get [row_of [dict get $::fanout drive rows] clone:*] watch]
  unit::check {"launch" in [dict get $watch nets]} "the clone watches net launch for new violations"
  unit::equal [dict get $watch goal] [list net {drive[0]}] "goal of the clone"
}

# ---------------------------------------------------------------------------
# Later round
# ---------------------------------------------------------------------------
unit::test first_round_keeps_the_order_of_preference {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set entry [dict get $::fanout drive]
  unit::equal [dict get $entry generated] [moves [dict get $entry rows]] "generator order of drive\[0\] in the first round"
}

unit::test moves_failed_before_come_last {
  unit::check {$::fanout ne ""} "candidates of the fanout case"
  set entry [dict get $::fanout later]
  set failed [dict get $entry failed]
  unit::equal [llength $failed] 3 "moves entered as failed in the round before"
  set preferred [moves [dict get $entry rows]]
  set generated [dict get $entry generated]
  unit::equal [lsort $generated] [lsort $preferred] "moves given in the later round"
  set others [unit::minus $preferred $failed]
  unit::equal [lrange $generated 0 [expr {[llength $others] - 1}]] $others \
    "the other moves first, in their order of preference"
  unit::equal [lsort [lrange $generated [llength $others] end]] [lsort $failed] "the failed moves after them"
}

# ---------------------------------------------------------------------------
# Goal rule on given figures
# ---------------------------------------------------------------------------
# One slow and one fast scene. The edit's net n_slow has its electrical
# slacks {slew cap fanout} in ps and fF before and after, and the one
# setup path through the edit keeps its slack, so only the goal decides.

set slow_scene func:ss
set fast_scene func:ff

proc goal_verdict {slow_before slow_after fast_before fast_after} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::judge
  namespace eval ::eco::scene {}
  proc ::eco::scene::names {} {
    return [list $::slow_scene $::fast_scene]
  }
  proc ::eco::scene::role {scene} {
    return [expr {$scene eq $::slow_scene ? "slow" : "fast"}]
  }
  eco::repair::init [dict create options {}]
  set ::eco::repair::round_start [dict create \
    $::slow_scene [dict create wns -30.0 negative_wns -30.0 setup_count 1] \
    $::fast_scene [dict create wns 50.0 negative_wns 0.0 setup_count 0]]
  set ::eco::repair::start $::eco::repair::round_start

  set candidate [dict create kind electrical move split:BUFx2_ASAP7_75t_R targets {{electrical n_slow}} \
    lines {} sites {} area 0.1 claims {} \
    watch [dict create goal {net n_slow} nets {n_slow} setup {u_mid/A} hold {}]]
  set slacks [dict create $::slow_scene [dict create u_mid/A {-10.0 40.0}] \
    $::fast_scene [dict create u_mid/A {120.0 40.0}]]
  set before [dict create $::slow_scene [dict create n_slow $slow_before] $::fast_scene [dict create n_slow $fast_before]]
  set after [dict create $::slow_scene [dict create n_slow $slow_after] $::fast_scene [dict create n_slow $fast_after]]
  return [dict get [eco::repair::judge $candidate $slacks $slacks $before $after] code]
}

unit::test edit_that_improves_its_net_is_kept {
  unit::equal [goal_verdict {-10.0 3.0 2.0} {-4.0 3.0 2.0} {-2.0 3.0 2.0} {1.0 3.0 2.0}] ok \
    "slew slack -10 to -4 ps at SS and -2 to +1 ps at FF"
}

unit::test edit_that_leaves_its_net_as_it_was_is_refused {
  unit::equal [goal_verdict {-10.0 3.0 2.0} {-10.0 3.0 2.0} {4.0 3.0 2.0} {4.0 3.0 2.0}] REJECTED_IN_SCENE \
    "slew slack -10 ps at SS before and after"
}

unit::test edit_that_worsens_its_net_is_refused {
  unit::equal [goal_verdict {-10.0 3.0 2.0} {-12.0 3.0 2.0} {4.0 3.0 2.0} {4.0 3.0 2.0}] REJECTED_IN_SCENE \
    "slew slack -10 to -12 ps at SS"
}

# A gain at SS does not pay for a scene where the net still violates and
# gains nothing.
unit::test edit_must_improve_every_violating_scene {
  unit::equal [goal_verdict {-10.0 3.0 2.0} {-4.0 3.0 2.0} {-2.0 3.0 2.0} {-2.0 3.0 2.0}] REJECTED_IN_SCENE \
    "slew slack -10 to -4 ps at SS, -2 ps at FF before and after"
}

# The target is the net's worst slack of any kind, so a gain on a lesser
# violation of the same net does not count.
unit::test target_is_the_worst_slack_of_the_net {
  unit::equal [goal_verdict {-10.0 -6.0 2.0} {-10.0 -2.0 2.0} {4.0 3.0 2.0} {4.0 3.0 2.0}] REJECTED_IN_SCENE \
    "slew -10 ps kept and capacitance -6 to -2 fF at SS"
  unit::equal [goal_verdict {-10.0 -6.0 2.0} {-3.0 -5.0 2.0} {4.0 3.0 2.0} {4.0 3.0 2.0}] ok \
    "slew -10 to -3 ps and capacitance -6 to -5 fF at SS"
}

# A scene where the net does not violate need not gain.
unit::test scene_without_violation_need_not_gain {
  unit::equal [goal_verdict {-10.0 3.0 2.0} {-4.0 3.0 2.0} {6.0 3.0 2.0} {5.0 3.0 2.0}] ok \
    "slew slack -10 to -4 ps at SS, +6 to +5 ps at FF"
}
