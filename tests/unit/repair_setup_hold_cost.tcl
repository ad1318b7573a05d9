# ===========================================================================
# repair_setup_hold_cost.tcl   a setup swap may spend hold slack
# ===========================================================================
# timeout: 1800

set shared_cells {u_x1 u_x2 u_x3}
set flavours {R L SL}
set long_end u_fl/D
set short_end u_fs/D

proc config_value {config pattern what} {
  if {![regexp $pattern [unit::read_text $config] -> value]} {
    error "no $what in $config"
  }
  return $value
}

# Copy of a case configuration with absolute input paths and one option
# changed, written into the test's work folder.
proc config_variant {case_dir name option value} {
  set text [unit::read_text [file join $case_dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $case_dir $file]"] $text]
  }
  if {![regsub "option +$option +\[^\n\]+" $text "option $option $value" text]} {
    error "no option $option in the configuration of [file tail $case_dir]"
  }
  return [unit::write_text [file join [unit::work $name] config.tcl] $text]
}

proc scene_of {figures corner} {
  set names [lsearch -all -inline -regexp [dict keys $figures] "(^|\\W)$corner\$"]
  if {[llength $names] != 1} {
    error "no single $corner scene among [dict keys $figures]"
  }
  return [lindex $names 0]
}

proc pin_slack {slacks pin kind} {
  set row [lsearch -inline -index 0 $slacks $pin]
  if {$row eq ""} {
    error "no slacks of $pin in '$slacks'"
  }
  return [lindex $row [expr {$kind eq "setup" ? 1 : 2}]]
}

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------
set case_dir ""
unit::test case_builds {
  set ::case_dir [unit::build_case holdcost]
}

set config [file join $case_dir config.tcl]
set period ""
set hold_cost ""
catch {
  set period [config_value $config {clock_period (\d+)} "clock period"]
  set hold_cost [config_value $config {option +setup_hold_cost_ps +(\S+)} "setup_hold_cost_ps"]
}

# Slacks of the long endpoint at SS and the short one at FF for every Vt
# mix of the shared cells, timed by plain OpenROAD on the routed case.
proc vt_table {corner} {
  set script {
    read_db @DIR@/routed.odb
    foreach file [unit::liberty @CORNER@] {
      read_liberty $file
    }
    set clock_period @PERIOD@
    read_sdc @SDC@
    read_spef -keep_capacitive_coupling @DIR@/routed.spef
    set table {}
    foreach v1 {R L SL} {
      foreach v2 {R L SL} {
        foreach v3 {R L SL} {
          foreach cell {u_x1 u_x2 u_x3} vt [list $v1 $v2 $v3] {
            replace_cell $cell BUFx2_ASAP7_75t_$vt
          }
          lappend table [list $v1 $v2 $v3] \
            [get_property [get_pins @LONG@] slack_max] [get_property [get_pins @SHORT@] slack_min]
        }
      }
    }
    return $table
  }
  return [unit::in_child [string map [list @DIR@ $::case_dir @CORNER@ $corner @PERIOD@ $::period \
    @SDC@ [unit::source_dir cases holdcost holdcost.sdc] @LONG@ $::long_end @SHORT@ $::short_end] $script] 600]
}

set vt_setup {}
set vt_hold {}
unit::test case_has_shared_stages {
  unit::check {$::period ne "" && $::hold_cost ne ""} "clock period and setup_hold_cost_ps read from the configuration"
  foreach {mix setup hold} [vt_table SS] {
    dict set ::vt_setup $mix $setup
  }
  foreach {mix setup hold} [vt_table FF] {
    dict set ::vt_hold $mix $hold
  }
  puts [format "%-10s %12s %12s" "Vt mix" "setup SS" "hold FF"]
  dict for {mix setup} $::vt_setup {
    puts [format "%-10s %12.2f %12.2f" [join $mix /] $setup [dict get $::vt_hold $mix]]
  }

  set start {R R R}
  unit::check {[dict get $::vt_setup $start] < 0} "the long path fails setup at SS on the start"
  unit::check {[dict get $::vt_hold $start] > 0} "the short path meets hold at FF on the start"
  set fixes 0
  dict for {mix setup} $::vt_setup {
    if {$setup < 0} continue
    incr fixes
    set hold [dict get $::vt_hold $mix]
    unit::check {$hold < 0} "the setup fix [join $mix /] creates a hold violation (hold $hold ps)"
    unit::check {$hold >= -$::hold_cost} "the hold violation of [join $mix /] ($hold ps) is within $::hold_cost ps"
  }
  unit::check {$fixes > 0} "some Vt mix of the shared cells fixes setup"
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# One repair round in a fresh session: the change list, the report, the
# scenes' figures afterwards and the final masters of the shared cells.
proc repair_round {config name} {
  set out [unit::work $name]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair
      set summary [eco::scene::broadcast summary]
      set slacks [eco::scene::broadcast slacks [list @LONG@ @SHORT@]]
      set masters {}
      foreach cell {@CELLS@} {
        lappend masters [unit::master_of $cell]
      }
      eco_write -dir @OUT@/written
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return [dict create summary $summary slacks $slacks masters $masters]
  }
  set result [unit::in_child [string map [list @CONFIG@ $config @OUT@ $out @LONG@ $::long_end \
    @SHORT@ $::short_end @CELLS@ $::shared_cells] $script] 900]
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

proc vt_mix {masters} {
  set mix {}
  foreach master $masters {
    if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      error "shared cell became $master, not a Vt twin of BUFx2_ASAP7_75t_R"
    }
    lappend mix $vt
  }
  return $mix
}

set kept {}
unit::test repair_round_runs {
  set ::kept [repair_round $::config default_cost]
  puts "change list:\n[dict get $::kept changes]"
}

unit::test setup_swap_is_kept {
  unit::check {$::kept ne ""} "result of the repair round"
  set swaps 0
  foreach line [split [dict get $::kept changes] \n] {
    if {[regexp {resize -inst (\S+) -from BUFx2_ASAP7_75t_R -to BUFx2_ASAP7_75t_(L|SL)} $line -> cell]
        && $cell in $::shared_cells} {
      incr swaps
    }
  }
  unit::check {$swaps > 0} "the change list holds a Vt swap of a shared cell"
  set mix [vt_mix [dict get $::kept masters]]
  unit::check {$mix ne {R R R}} "a shared cell is faster than RVT after the round ([join $mix /])"
  # The mix that was kept must be one that breaks hold on its own, or the
  # round never had to spend hold slack.
  set hold [dict get $::vt_hold $mix]
  unit::check {$hold < 0} "the kept mix [join $mix /] alone violates hold at FF ($hold ps)"
}

unit::test setup_met_at_slow_corner {
  unit::check {$::kept ne ""} "result of the repair round"
  set scene [scene_of [dict get $::kept summary] ss]
  set figures [dict get $::kept summary $scene]
  unit::equal [dict get $figures setup_count] 0 "setup violations in $scene"
  set slack [pin_slack [dict get $::kept slacks $scene] $::long_end setup]
  unit::check {$slack >= 0} "setup slack of $::long_end in $scene ($slack ps)"
}

unit::test hold_met_at_fast_corner {
  unit::check {$::kept ne ""} "result of the repair round"
  set scene [scene_of [dict get $::kept summary] ff]
  set figures [dict get $::kept summary $scene]
  unit::equal [dict get $figures hold_count] 0 "hold violations in $scene"
  set slack [pin_slack [dict get $::kept slacks $scene] $::short_end hold]
  unit::check {$slack >= 0} "hold slack of $::short_end in $scene ($slack ps)"
}

unit::test no_violation_left {
  unit::check {$::kept ne ""} "result of the repair round"
  unit::equal [dict get $::kept left] "" "violations left in the report"
}

# With no hold slack to spend, every swap that fixes setup breaks hold, so
# the round must leave the setup violation and keep hold clean.
set barred {}
unit::test zero_cost_leaves_setup {
  set ::barred [repair_round [config_variant $::case_dir zero_cost setup_hold_cost_ps 0] zero_cost]
  set summary [dict get $::barred summary]
  set slow [scene_of $summary ss]
  set fast [scene_of $summary ff]
  unit::equal [dict get $summary $fast hold_count] 0 "hold violations in $fast"
  set slack [pin_slack [dict get $::barred slacks $fast] $::short_end hold]
  unit::check {$slack >= 0} "hold slack of $::short_end in $fast ($slack ps)"
  set mix [vt_mix [dict get $::barred masters]]
  unit::check {[dict get $::vt_setup $mix] < 0} "the kept mix [join $mix /] does not fix setup"
  set slack [pin_slack [dict get $::barred slacks $slow] $::long_end setup]
  unit::check {$slack < 0} "setup slack of $::long_end in $slow stays negative ($slack ps)"
  set row [lsearch -inline [dict get $::barred left] "* setup $::long_end *"]
  unit::check {$row ne ""} "the setup violation at $::long_end is listed as left"
  unit::check {[lindex $row end] in {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT DONT_TOUCH NO_SITE CONGESTION
    AREA_BUDGET REJECTED_IN_SCENE NO_IMPROVING_MOVE ROUTE_FAILED}} "reason of '$row' is a report code"
}
