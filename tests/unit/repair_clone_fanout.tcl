# ===========================================================================
# repair_clone_fanout.tcl   a clone may not overload its input net
# ===========================================================================
# timeout: 1800

set launch_net launch
set critical_driver u_drv0
set reason_codes {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT DONT_TOUCH NO_SITE CONGESTION AREA_BUDGET
  REJECTED_IN_SCENE NO_IMPROVING_MOVE ROUTE_FAILED}

proc fanout_limit {sdc} {
  if {![regexp {set_max_fanout +(\d+)} [unit::read_text $sdc] -> limit]} {
    error "no set_max_fanout in $sdc"
  }
  return $limit
}

# Fanout figures of a database under one SDC, from plain OpenROAD: the
# violation count, the loads of the launch net and of the critical
# driver's net, and on the routed case the worst setup slack at that
# driver's loads.
proc fanout_figures {database sdc {spef ""}} {
  set script {
    read_db @DB@
    foreach file [unit::liberty SS] {
      read_liberty $file
    }
    set clock_period @PERIOD@
    read_sdc @SDC@
    set spef {@SPEF@}
    if {$spef ne ""} {
      read_spef -keep_capacitive_coupling $spef
    }
    proc load_pins {net} {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      return $pins
    }
    set block [ord::get_db_block]
    set launch [$block findNet @LAUNCH@]
    set driven [[[$block findInst @DRIVER@] findITerm Y] getNet]
    set worst ""
    if {$spef ne ""} {
      set worst 1e30
      foreach pin [load_pins $driven] {
        set worst [expr {min($worst, [get_property [get_pins $pin] slack_max])}]
      }
    }
    # The fanout count crashes unless the limit has been looked up first.
    sta::max_fanout_check_limit
    return [dict create violations [sta::max_fanout_violation_count] \
      launch [llength [load_pins $launch]] driver [llength [load_pins $driven]] worst $worst]
  }
  return [unit::in_child [string map [list @DB@ $database @SDC@ $sdc @PERIOD@ $::period \
    @SPEF@ $spef @LAUNCH@ $::launch_net @DRIVER@ $::critical_driver] $script] 600]
}

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------
set case_dir ""
unit::test case_builds {
  set ::case_dir [unit::build_case fanout]
}

set config [file join $case_dir config.tcl]
set sdc [unit::source_dir cases fanout fanout.sdc]
set period ""
set limit ""
catch {
  regexp {clock_period (\d+)} [unit::read_text $config] -> period
  set limit [fanout_limit $sdc]
}

unit::test case_has_launch_net_at_limit {
  unit::check {$::period ne "" && $::limit ne ""} "clock period and fanout limit read from the inputs"
  set figures [fanout_figures [file join $::case_dir routed.odb] $::sdc [file join $::case_dir routed.spef]]
  puts "start: limit $::limit, $figures"
  unit::equal [dict get $figures violations] 0 "fanout violations on the start"
  unit::equal [dict get $figures launch] $::limit "loads of net $::launch_net"
  unit::check {[dict get $figures driver] >= 4} "$::critical_driver drives at least four loads"
  unit::check {[dict get $figures worst] < 0} "setup slack at the loads of $::critical_driver is negative"
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# One repair round in a fresh session: the change list, the report and
# the scenes' summaries afterwards.
proc repair_round {config name} {
  set out [unit::work $name]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair
      set summary [eco::scene::broadcast summary]
      eco_write -dir @OUT@/written
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return [dict create summary $summary]
  }
  set result [unit::in_child [string map [list @CONFIG@ $config @OUT@ $out] $script] 900]
  dict set result written [file join $out written]
  dict set result changes [unit::read_text [file join $out written changes.tcl]]
  if {[catch {exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["violations"]:
    print(item["scene"], item["kind"], item["object"], item["reason"])
} [file join $out written report.json]} left]} {
    error "report.json of $name does not parse: [unit::one_line $left]"
  }
  dict set result left [split [string trim $left] \n]
  return $result
}

proc clone_lines {changes} {
  return [lsearch -all -inline -regexp [split $changes \n] {^eco::edit \d+ clone }]
}

set limited {}
unit::test repair_round_runs {
  set ::limited [repair_round $::config at_limit]
  puts "change list:\n[dict get $::limited changes]"
}

unit::test no_clone_survives {
  unit::check {$::limited ne ""} "result of the repair round"
  unit::equal [clone_lines [dict get $::limited changes]] "" "clone edits in the change list"
}

unit::test no_net_over_its_fanout_limit {
  unit::check {$::limited ne ""} "result of the repair round"
  dict for {scene figures} [dict get $::limited summary] {
    unit::equal [dict get $figures fanout_count] 0 "fanout violations in $scene"
  }
  set figures [fanout_figures [file join [dict get $::limited written] eco.odb] $::sdc]
  puts "after the round: $figures"
  unit::equal [dict get $figures violations] 0 "fanout violations of the written database"
  unit::check {[dict get $figures launch] <= $::limit} "loads of net $::launch_net within $::limit"
}

unit::test setup_left_has_reason {
  unit::check {$::limited ne ""} "result of the repair round"
  set rows [lsearch -all -inline [dict get $::limited left] "* setup u_cap0_*"]
  unit::check {[llength $rows] > 0} "setup violations at the loads of $::critical_driver are listed as left"
  foreach row [dict get $::limited left] {
    unit::check {[lindex $row end] in $::reason_codes} "reason of '$row' is a report code"
  }
  puts "reasons at the loads of $::critical_driver: [lsort -unique [lmap row $rows {lindex $row end}]]"
}

# With room on the launch net the same clone is legal, so it must be kept.
# This shows that the limit, and nothing else, stops it above.
set loose {}
unit::test clone_kept_below_a_higher_limit {
  set dir [unit::work loose_limit]
  set loose_sdc [unit::write_text [file join $dir fanout.sdc] \
    [regsub {set_max_fanout +\d+} [unit::read_text $::sdc] "set_max_fanout [expr {2 * $::limit}]"]]
  set text [string map [list $::sdc $loose_sdc] [unit::read_text $::config]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $::case_dir $file]"] $text]
  }
  set ::loose [repair_round [unit::write_text [file join $dir config.tcl] $text] loose_limit]
  set clones [clone_lines [dict get $::loose changes]]
  puts "clones: $clones"
  unit::check {[llength $clones] > 0} "a clone is kept when the launch net has room"
  set figures [fanout_figures [file join [dict get $::loose written] eco.odb] $loose_sdc]
  unit::equal [dict get $figures violations] 0 "fanout violations of the written database"
  unit::check {[dict get $figures launch] > $::limit} "a clone joined net $::launch_net"
}
