# ===========================================================================
# repair_last_resort.tcl   last-resort electrical edits and their limits
# ===========================================================================
# timeout: 900

# ---------------------------------------------------------------------------
# Scenes on given figures
# ---------------------------------------------------------------------------
# Two slow scenes in two modes and one fast scene. The scene sessions are
# replaced by a table of setup figures, {wns tns} per scene, which the
# setup_slack verb answers from.

set slow_scene   func:ss
set second_slow  test:ss
set fast_scene   func:ff
set scene_roles  [dict create $slow_scene slow $second_slow slow $fast_scene fast]
set scene_timing [dict create]

proc stub_scenes {} {
  namespace eval ::eco::scene {}
  proc ::eco::scene::names {} {
    return [dict keys $::scene_roles]
  }
  proc ::eco::scene::role {scene} {
    return [dict get $::scene_roles $scene]
  }
  proc ::eco::scene::exchange {requests} {
    set replies [dict create]
    foreach {scene verb arguments} $requests {
      if {$verb ne "setup_slack"} {
        error "the test scenes answer setup_slack only, not $verb"
      }
      dict set replies $scene [list ok [timing_reply [dict get $::scene_timing $scene]]]
    }
    return $replies
  }
  proc ::eco::scene::payloads {replies} {
    set result [dict create]
    dict for {scene reply} $replies {
      dict set result $scene [lindex $reply 1]
    }
    return $result
  }
}

proc timing_reply {figures} {
  lassign $figures wns tns
  return [dict create wns $wns tns $tns setup_count [expr {$wns < 0 ? 1 : 0}]]
}

# Summary as the repair keeps it for the run start and the round start
proc summary {figures} {
  lassign $figures wns tns
  set reply [timing_reply $figures]
  dict set reply negative_wns [expr {$wns < 0 ? $wns : 0.0}]
  return $reply
}

proc summaries {table} {
  set result [dict create]
  dict for {scene figures} $table {
    dict set result $scene [summary $figures]
  }
  return $result
}

proc init_repair {options} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::judge eco::repair::batch_ok eco::repair::last_resort_floor
  stub_scenes
  eco::repair::init [dict create options $options]
}

# ---------------------------------------------------------------------------
# Acceptance rule of one candidate
# ---------------------------------------------------------------------------
# The candidate's own net violates slew by 10 ps and is clean afterwards,
# so only the setup slack of the one path through its driver decides. The
# run started with the worst slack RUN at the slow scene, the round with
# ROUND there.

proc verdict {marked was now run {round ""} {options {}}} {
  if {$round eq ""} {
    set round $run
  }
  init_repair [dict merge {electrical_setup_cost_ps 5 electrical_tns_cost_pct 5} $options]
  set ::eco::repair::start [summaries [dict create $::slow_scene [list $run -100.0] \
    $::second_slow {-10.0 -50.0} $::fast_scene {50.0 0.0}]]
  set ::eco::repair::round_start [summaries [dict create $::slow_scene [list $round -100.0] \
    $::second_slow {-10.0 -50.0} $::fast_scene {50.0 0.0}]]

  set move split:BUFx2_ASAP7_75t_R
  if {$marked} {
    set move last_resort:$move
  }
  set candidate [dict create kind electrical move $move targets {{electrical n_slow}} lines {} sites {} \
    area 0.1 claims {} watch [dict create goal {net n_slow} nets {n_slow} setup {u_mid/A} hold {}]]
  if {$marked} {
    dict set candidate last_resort 1
  }

  set before [dict create]
  set after [dict create]
  set before_electrical [dict create]
  set after_electrical [dict create]
  foreach scene [list $::slow_scene $::second_slow $::fast_scene] {
    set path_was [expr {$scene eq $::slow_scene ? $was : 120.0}]
    set path_now [expr {$scene eq $::slow_scene ? $now : 120.0}]
    dict set before $scene [dict create u_mid/A [list $path_was 40.0]]
    dict set after $scene [dict create u_mid/A [list $path_now 40.0]]
    dict set before_electrical $scene [dict create n_slow {-10.0 3.0 2.0}]
    dict set after_electrical $scene [dict create n_slow {5.0 3.0 2.0}]
  }
  set result [eco::repair::judge $candidate $before $after $before_electrical $after_electrical]
  return [dict get $result code]
}

unit::test last_resort_path_may_fall_to_the_run_start_worst_slack {
  unit::equal [verdict 1 -10.0 -16.0 -30.0] ok "last resort, path -10 to -16 ps, run start worst -30 ps"
  unit::equal [verdict 1 -10.0 -29.0 -30.0] ok "last resort, path -10 to -29 ps, run start worst -30 ps"
  unit::equal [verdict 1 -10.0 -30.0 -30.0] ok "last resort, path -10 to -30 ps, run start worst -30 ps"
  unit::equal [verdict 1 -28.0 -30.0 -30.0] ok "last resort, path -28 to -30 ps, run start worst -30 ps"
}

unit::test last_resort_path_may_not_end_below_the_run_start_worst_slack {
  unit::equal [verdict 1 -10.0 -31.0 -30.0] REJECTED_IN_SCENE "last resort, path -10 to -31 ps, run start worst -30 ps"
  unit::equal [verdict 1 -28.0 -30.5 -30.0] REJECTED_IN_SCENE "last resort, path -28 to -30.5 ps, run start worst -30 ps"
}

# The round started at -20 ps, above the run start. The last-resort floor
# is still the run start's worst slack.
unit::test last_resort_floor_is_the_run_start_not_the_round_start {
  unit::equal [verdict 1 -10.0 -27.0 -30.0 -20.0] ok "last resort, path -10 to -27 ps, round start -20 ps, run start -30 ps"
  unit::equal [verdict 1 -10.0 -31.0 -30.0 -20.0] REJECTED_IN_SCENE \
    "last resort, path -10 to -31 ps, round start -20 ps, run start -30 ps"
}

# The round started at -35 ps, below the run start's -30 ps, so a path can
# lie below the floor already.
unit::test last_resort_path_below_the_floor_may_not_get_worse {
  unit::equal [verdict 1 -34.0 -34.0 -30.0 -35.0] ok "last resort, path -34 stays, run start worst -30 ps"
  unit::equal [verdict 1 -34.0 -33.0 -30.0 -35.0] ok "last resort, path -34 to -33 ps, run start worst -30 ps"
  unit::equal [verdict 1 -34.0 -34.5 -30.0 -35.0] REJECTED_IN_SCENE "last resort, path -34 to -34.5 ps, run start worst -30 ps"
}

unit::test last_resort_floor_is_zero_where_the_scene_had_no_violation {
  unit::equal [verdict 1 8.0 0.0 5.0] ok "last resort, path 8 to 0 ps, run start worst +5 ps"
  unit::equal [verdict 1 8.0 -1.0 5.0] REJECTED_IN_SCENE "last resort, path 8 to -1 ps, run start worst +5 ps"
}

unit::test last_resort_path_at_zero_or_above_is_not_limited {
  unit::equal [verdict 1 40.0 1.0 -30.0] ok "last resort, path 40 to 1 ps"
  unit::equal [verdict 1 20.0 -29.0 -30.0] ok "last resort, path 20 to -29 ps, run start worst -30 ps"
}

unit::test last_resort_floor_does_not_follow_the_allowance {
  set options {electrical_setup_cost_ps 2}
  unit::equal [verdict 1 -10.0 -25.0 -30.0 "" $options] ok "last resort, path -10 to -25 ps with 2 ps allowed"
  unit::equal [verdict 1 -10.0 -31.0 -30.0 "" $options] REJECTED_IN_SCENE "last resort, path -10 to -31 ps with 2 ps allowed"
}

unit::test unmarked_candidate_keeps_the_allowance {
  unit::equal [verdict 0 -10.0 -15.0 -30.0] ok "ordinary, path -10 to -15 ps"
  unit::equal [verdict 0 -10.0 -16.0 -30.0] REJECTED_IN_SCENE "ordinary, path -10 to -16 ps"
  unit::equal [verdict 0 -10.0 -29.0 -30.0] REJECTED_IN_SCENE "ordinary, path -10 to -29 ps"
}

# ---------------------------------------------------------------------------
# Batch rule
# ---------------------------------------------------------------------------
# The run started at -30 / -200 ps (wns / tns) in func:ss and -20 / -100 ps
# in test:ss, with func:ff clean. The first last-resort batch of the round
# is tried at -25 / -180 and -18 / -90. With the default 5% the batches
# may therefore take func:ss down to -190 ps and test:ss to -95 ps.

set run_figures   [dict create $slow_scene {-30.0 -200.0} $second_slow {-20.0 -100.0} $fast_scene {5.0 0.0}]
set first_figures [dict create $slow_scene {-25.0 -180.0} $second_slow {-18.0 -90.0} $fast_scene {6.0 0.0}]

# Sets the run start, the round start and the figures at which the first
# last-resort batch is tried, as the electrical pass does before it.
proc last_resort_round {args} {
  set settings [dict merge [dict create -share 5 -run $::run_figures -round {} -first $::first_figures] $args]
  set run [dict get $settings -run]
  set round [dict merge $run [dict get $settings -round]]
  init_repair [dict create electrical_setup_cost_ps 5 electrical_tns_cost_pct [dict get $settings -share]]
  set ::eco::repair::start [summaries $run]
  set ::eco::repair::round_start [summaries $round]
  set ::round_first [dict get $settings -first]
  set ::scene_timing $::round_first
  set ::eco::repair::last_resort_base [eco::repair::last_resort_floor]
}

# Outcome of a batch of PASS that leaves the scenes at the first figures
# with CHANGES applied: "ok" or "refused SCENE".
proc batch {pass changes} {
  set ::scene_timing [dict merge $::round_first $changes]
  lassign [eco::repair::batch_ok $pass {}] ok scene
  return [expr {$ok ? "ok" : "refused $scene"}]
}

unit::test last_resort_batch_may_take_worst_slack_to_the_run_start {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-30.0 -185.0}]] ok "func:ss worst slack -25 to -30 ps"
  unit::equal [batch last_resort [list $slow_scene {-30.5 -185.0}]] "refused $slow_scene" "func:ss worst slack -25 to -30.5 ps"
  unit::equal [batch last_resort [list $second_slow {-20.5 -92.0}]] "refused $second_slow" "test:ss worst slack -18 to -20.5 ps"
}

# The round started at -20 ps, so an ordinary electrical batch may go to
# -25 ps only, while a last-resort batch may go to the run start's -30 ps.
unit::test last_resort_batch_is_not_held_to_the_round_allowance {
  last_resort_round -round [list $slow_scene {-20.0 -170.0}]
  unit::equal [batch last_resort [list $slow_scene {-28.0 -185.0}]] ok "last-resort batch, func:ss at -28 ps"
  unit::equal [batch final_electrical [list $slow_scene {-28.0 -185.0}]] "refused $slow_scene" \
    "ordinary electrical batch, func:ss at -28 ps"
  unit::equal [batch final_electrical [list $slow_scene {-25.0 -185.0}]] ok "ordinary electrical batch, func:ss at -25 ps"
}

unit::test last_resort_batch_below_the_run_start_may_not_get_worse {
  last_resort_round -round [list $slow_scene {-35.0 -210.0}] -first [dict merge $first_figures [list $slow_scene {-35.0 -180.0}]]
  unit::equal [batch last_resort [list $slow_scene {-35.0 -182.0}]] ok "func:ss stays at -35 ps"
  unit::equal [batch last_resort [list $slow_scene {-35.5 -182.0}]] "refused $slow_scene" "func:ss -35 to -35.5 ps"
}

unit::test last_resort_batch_may_not_make_a_clean_scene_fail {
  last_resort_round
  unit::equal [batch last_resort [list $fast_scene {0.5 0.0}]] ok "func:ff from 6 to 0.5 ps"
  unit::equal [batch last_resort [list $fast_scene {-0.5 -0.5}]] "refused $fast_scene" "func:ff from 6 to -0.5 ps"
}

# 5% of the run start's -200 ps is 10 ps. Taken of the -180 ps at the
# first batch it would be 9 ps, so -189.5 ps tells the two apart.
unit::test total_may_fall_by_the_share_of_the_run_start_total {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-25.0 -189.5}]] ok "func:ss total -180 to -189.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -190.0}]] ok "func:ss total -180 to -190 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -190.5}]] "refused $slow_scene" "func:ss total -180 to -190.5 ps"
}

# Counted from the round start (-220 ps) the floor would be -230 ps, and
# counted from the run start -210 ps. Both would pass -195 ps.
unit::test total_is_counted_from_the_first_last_resort_batch {
  last_resort_round -round [list $slow_scene {-30.0 -220.0}]
  unit::equal [batch last_resort [list $slow_scene {-25.0 -195.0}]] "refused $slow_scene" "func:ss total -180 to -195 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -188.0}]] ok "func:ss total -180 to -188 ps"
}

# A first batch kept at -186 ps leaves 4 ps for the rest of the round.
unit::test batches_of_a_round_share_one_allowance {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-25.0 -186.0}]] ok "first batch, func:ss total -180 to -186 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -191.0}]] "refused $slow_scene" "second batch, func:ss total -186 to -191 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -189.0}]] ok "second batch, func:ss total -186 to -189 ps"
}

unit::test each_slow_scene_has_its_own_share {
  last_resort_round
  unit::equal [batch last_resort [list $second_slow {-18.0 -94.5}]] ok "test:ss total -90 to -94.5 ps"
  unit::equal [batch last_resort [list $second_slow {-18.0 -95.5}]] "refused $second_slow" "test:ss total -90 to -95.5 ps"
}

unit::test fast_scene_total_is_not_limited {
  set run [dict merge $run_figures [list $fast_scene {-10.0 -50.0}]]
  set first [dict merge $first_figures [list $fast_scene {-10.0 -40.0}]]
  last_resort_round -run $run -first $first
  unit::equal [batch last_resort [list $fast_scene {-10.0 -48.0}]] ok "func:ff total -40 to -48 ps"
}

unit::test option_sets_the_share {
  last_resort_round -share 0
  unit::equal [batch last_resort [list $slow_scene {-25.0 -180.0}]] ok "0%, func:ss total stays at -180 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -180.5}]] "refused $slow_scene" "0%, func:ss total -180 to -180.5 ps"
  last_resort_round -share 20
  unit::equal [batch last_resort [list $slow_scene {-25.0 -215.0}]] ok "20%, func:ss total -180 to -215 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -221.0}]] "refused $slow_scene" "20%, func:ss total -180 to -221 ps"
}

# ---------------------------------------------------------------------------
# Repair round on the fanout case
# ---------------------------------------------------------------------------
# The case and constraints are those of the electrical setup cost test:
# the fanout limit is 5, the launch net is dont-touch, and the output path
# is the worst of the block, 60 ps below the capture paths. With the
# default 5 ps allowance no ordinary buffer is kept there, so the buffers
# that survive come from the last-resort moves. Only the electrical
# passes run.

set case_dir ""
set period ""
unit::test fanout_case_builds {
  set ::case_dir [unit::build_case fanout]
  regexp {clock_period (\d+)} [unit::read_text [file join $::case_dir config.tcl]] -> ::period
  unit::check {$::period ne ""} "clock period in the configuration"
}

proc capture_pins {} {
  set pins {}
  foreach {driver count} {0 8 1 6 2 6 3 6 4 6 5 6 6 6 7 6} {
    for {set index 0} {$index < $count} {incr index} {
      lappend pins u_cap${driver}_$index/D
    }
  }
  return $pins
}

proc plain_slacks {sdc} {
  return [unit::in_child [string map [list @DIR@ $::case_dir @SDC@ $sdc @PERIOD@ $::period \
    @PINS@ [capture_pins]] {
    read_db @DIR@/routed.odb
    foreach file [unit::liberty SS] {
      read_liberty $file
    }
    set clock_period @PERIOD@
    read_sdc @SDC@
    read_spef -keep_capacitive_coupling @DIR@/routed.spef
    set capture 1e30
    foreach pin {@PINS@} {
      set capture [expr {min($capture, [get_property [get_pins $pin] slack_max])}]
    }
    list $capture [get_property [get_ports out_q] slack_max]
  }] 300]
}

set sdc ""
unit::test constraints_put_the_worst_path_elsewhere {
  unit::check {$::case_dir ne ""} "case built"
  set text [unit::read_text [unit::source_dir cases fanout fanout.sdc]]
  unit::check {[regsub {set_max_fanout +\d+} $text {set_max_fanout 5} text]} "fanout limit in the SDC"
  set first [unit::write_text [file join [unit::work sdc] first.sdc] $text]
  lassign [plain_slacks $first] capture output
  set delay [format %.1f [expr {20.0 + $output - $capture + 60.0}]]
  unit::check {[regsub {set_output_delay -clock clk -max 20 } $text "set_output_delay -clock clk -max $delay " text]} \
    "output delay in the SDC"
  set ::sdc [unit::write_text [file join [unit::work sdc] fanout_5.sdc] $text]
  lassign [plain_slacks $::sdc] capture output
  puts [format "capture paths %.2f ps, output path %.2f ps at SS" $capture $output]
  unit::check {$output < $capture - 55.0} "the output path lies 60 ps below the capture paths"
}

proc config_with {label lines} {
  set text [unit::read_text [file join $::case_dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $::case_dir $file]"] $text]
  }
  set text [regsub {mode func -sdc \S+} $text "mode func -sdc $::sdc"]
  append text "\ndont_touch -nets {launch}\n"
  append text "[join $lines \n]\n"
  return [unit::write_text [file join [unit::work $label] config.tcl] $text]
}

# ---------------------------------------------------------------------------
# Option value
# ---------------------------------------------------------------------------
unit::test option_defaults_to_5_percent {
  unit::check {$::sdc ne ""} "constraints written"
  unit::units config.tcl
  unit::need eco::config::read
  set options [dict get [eco::config::read [config_with config_default {}]] options]
  unit::check {[dict exists $options electrical_tns_cost_pct]} "option electrical_tns_cost_pct present"
  unit::near [dict get $options electrical_tns_cost_pct] 5 1e-9 "default of electrical_tns_cost_pct"
  set options [dict get [eco::config::read [config_with config_set {{option electrical_tns_cost_pct 12.5}}]] options]
  unit::near [dict get $options electrical_tns_cost_pct] 12.5 1e-9 "electrical_tns_cost_pct as set"
}

unit::test bad_option_value_is_a_configuration_error {
  unit::check {$::sdc ne ""} "constraints written"
  unit::units config.tcl
  unit::need eco::config::read
  foreach value {lots 5%} {
    set config [config_with config_bad [list "option electrical_tns_cost_pct $value"]]
    unit::fails {eco::config::read $config} "ECO-0101*" "electrical_tns_cost_pct $value"
  }
}

unit::test bad_option_value_stops_eco_load {
  unit::check {$::sdc ne ""} "constraints written"
  set config [config_with config_load {{option electrical_tns_cost_pct lots}}]
  set outcome [unit::in_child [string map [list @CONFIG@ $config @OUT@ [unit::work config_load]] {
    unit::tool
    unit::need eco_load eco::scene::names
    set code [catch {eco_load -config @CONFIG@ -dir @OUT@/eco_work} message]
    list $code $message [llength [eco::scene::names]]
  }] 300]
  lassign $outcome code message scenes
  unit::equal $code 1 "eco_load with electrical_tns_cost_pct lots fails"
  unit::check {[string match ECO-0101* $message]} "error code ECO-0101 ([unit::one_line $message])"
  unit::equal $scenes 0 "scene sessions started"
}

# ---------------------------------------------------------------------------
# Electrical round with a last-resort share
# ---------------------------------------------------------------------------
# The electrical passes, evaluate and judge are wrapped so that every
# candidate is logged with the pass that proposed it, its verdict, whether
# its setup paths at the slow scene broke the ordinary allowance, and
# whether its batch kept it. The slow scene's setup figures are read
# before the first last-resort batch and after the round.

proc electrical_round {label share} {
  set config [config_with $label [list "option electrical_tns_cost_pct $share"]]
  return [unit::in_child [string map [list @CONFIG@ $config @OUT@ [unit::work $label] @PINS@ [capture_pins]] {
    unit::tool
    unit::need eco_load eco_repair eco_close eco::repair::slacks eco::repair::scenes eco::repair::setup_slacks \
      eco::repair::evaluate eco::repair::judge eco::repair::electrical_pass eco::repair::option \
      eco::repair::left eco::log::ids eco::log::line eco::repair::setup_pass eco::repair::hold_pass
    eco_load -config @CONFIG@ -dir @OUT@/eco_work

    proc marked {candidate} {
      return [expr {[string match last_resort:* [dict get $candidate move]]
                    || ([dict exists $candidate last_resort] && [dict get $candidate last_resort])}]
    }

    # Whether a path through the candidate ends below what the ordinary
    # allowance lets an electrical edit leave at a slow scene.
    proc setup_breach {candidate before after} {
      set allowance [eco::repair::option electrical_setup_cost_ps]
      foreach scene [eco::repair::scenes slow] {
        set floor [expr {min(0.0, [dict get $::eco::repair::start $scene negative_wns])}]
        foreach pin [dict get $candidate watch setup] {
          if {![dict exists $before $scene $pin] || ![dict exists $after $scene $pin]} {
            continue
          }
          set was [lindex [dict get $before $scene $pin] 0]
          set now [lindex [dict get $after $scene $pin] 0]
          if {![string is double -strict $was] || ![string is double -strict $now]} {
            continue
          }
          set limit [expr {$was < $floor ? $was : max(min($was, 0.0) - $allowance, $floor)}]
          if {$now < 0.0 && $now < $limit - 0.001} {
            return 1
          }
        }
      }
      return 0
    }

    if {[catch {
      proc ::eco::repair::setup_pass {args} {}
      proc ::eco::repair::hold_pass {args} {}
      set ::pass_label ""
      set ::judged [dict create]
      set ::log {}
      set ::base ""
      set slow [lindex [eco::repair::scenes slow] 0]

      rename ::eco::repair::electrical_pass ::eco::repair::electrical_pass_logged
      proc ::eco::repair::electrical_pass {label} {
        set ::pass_label $label
        catch {::eco::repair::electrical_pass_logged $label} result options
        set ::pass_label ""
        return -options $options $result
      }

      rename ::eco::repair::judge ::eco::repair::judge_logged
      proc ::eco::repair::judge {candidate before after before_electrical after_electrical} {
        set verdict [::eco::repair::judge_logged $candidate $before $after $before_electrical $after_electrical]
        dict set ::judged [dict get $candidate move]|[dict get $candidate targets] \
          [list [dict get $verdict code] [setup_breach $candidate $before $after]]
        return $verdict
      }

      rename ::eco::repair::evaluate ::eco::repair::evaluate_logged
      proc ::eco::repair::evaluate {candidates pass} {
        set any 0
        foreach candidate $candidates {
          set any [expr {$any || [marked $candidate]}]
        }
        if {$any && $::base eq ""} {
          set slow [lindex [eco::repair::scenes slow] 0]
          set ::base [dict get [eco::repair::setup_slacks [list $slow]] $slow]
        }
        set ::judged [dict create]
        set kept [::eco::repair::evaluate_logged $candidates $pass]
        set kept_keys {}
        foreach candidate $kept {
          lappend kept_keys [dict get $candidate move]|[dict get $candidate targets]
        }
        foreach candidate $candidates {
          set key [dict get $candidate move]|[dict get $candidate targets]
          lassign {not_judged 0} code breach
          if {[dict exists $::judged $key]} {
            lassign [dict get $::judged $key] code breach
          }
          lappend ::log [dict create label $::pass_label pass $pass marked [marked $candidate] \
            move [dict get $candidate move] targets [dict get $candidate targets] \
            code $code breach $breach kept [expr {$key in $kept_keys}]]
        }
        return $kept
      }

      set fanout [llength [eco::scene::request $slow violations fanout 1000]]
      set before [dict get [eco::repair::slacks {@PINS@}] $slow]
      eco_repair
      set after [dict get [eco::repair::slacks {@PINS@}] $slow]
      set after_figures [dict get [eco::repair::setup_slacks [list $slow]] $slow]
      set start [dict get $::eco::repair::start $slow]

      set edits {}
      foreach id [eco::log::ids] {
        if {[dict exists $::eco::repair::registry $id move]} {
          lappend edits [list [dict get $::eco::repair::registry $id move] [eco::log::line $id]]
        }
      }
      set left {}
      foreach violation [eco::repair::left] {
        if {[dict get $violation kind] in {slew cap fanout}} {
          lappend left [list [dict get $violation kind] [dict get $violation object] [dict get $violation detail]]
        }
      }
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    dict create before $before after $after fanout $fanout start $start base $::base \
      after_figures $after_figures log $::log edits $edits left $left
  }] 900]
}

proc last_resort_entries {run} {
  set entries {}
  foreach entry [dict get $run log] {
    if {[dict get $entry marked]} {
      lappend entries $entry
    }
  }
  return $entries
}

proc kept_last_resort_edits {run} {
  return [lsearch -all -inline -glob -index 0 [dict get $run edits] last_resort:*]
}

# Fall of the slow scene's total negative slack from the first last-resort
# batch to the end of the round, in ps.
proc tns_fall {run} {
  return [expr {[dict get $run base tns] - [dict get $run after_figures tns]}]
}

proc show_run {label run} {
  set kept [kept_last_resort_edits $run]
  set base [expr {[dict get $run base] eq "" ? "none" : [format %.2f [dict get $run base tns]]}]
  puts [format "%s: %d last-resort candidates, %d kept; start wns %.2f tns %.2f, tns at the first last-resort batch %s, after %.2f" \
    $label [llength [last_resort_entries $run]] [llength $kept] [dict get $run start negative_wns] \
    [dict get $run start tns] $base [dict get $run after_figures tns]]
  foreach edit $kept {
    puts "  kept [lindex $edit 0]: [lindex $edit 1]"
  }
}

set generous ""
unit::test large_share_keeps_a_last_resort_buffer {
  unit::check {$::sdc ne ""} "constraints written"
  set ::generous [electrical_round generous 100]
  show_run "100%" $::generous
  unit::check {[dict get $::generous fanout] > 0} "the slow scene starts with fanout violations"
  set kept [kept_last_resort_edits $::generous]
  unit::check {[llength $kept] > 0} "a last-resort edit is kept"
  set buffers 0
  foreach edit $kept {
    if {[lindex [lindex $edit 1] 0] eq "buffer"} {
      incr buffers
    }
  }
  unit::check {$buffers > 0} "a kept last-resort edit inserts a buffer"
}

# Every last-resort candidate must carry its name, come in the final
# electrical pass, repeat a move of its own net that the setup part of the
# rule refused earlier in the round, and be one of at most 3 for its net.
proc check_last_resort_candidates {run} {
  unit::check {[llength [last_resort_entries $run]] > 0} "last-resort candidates were tried"
  set refused [dict create]
  set count [dict create]
  foreach entry [dict get $run log] {
    if {![dict get $entry marked]} {
      set judged_out [expr {[dict get $entry code] ni {ok not_judged} && [dict get $entry breach]}]
      set batch_out [expr {[dict get $entry code] eq "ok" && ![dict get $entry kept]}]
      if {$judged_out || $batch_out} {
        foreach target [dict get $entry targets] {
          dict lappend refused $target [dict get $entry move]
        }
      }
      continue
    }
    set move [dict get $entry move]
    unit::check {[string match last_resort:* $move]} "last-resort candidate named $move"
    unit::equal [dict get $entry label] final_electrical "pass of $move"
    set plain [string range $move [string length last_resort:] end]
    set found 0
    foreach target [dict get $entry targets] {
      dict incr count $target
      if {[dict exists $refused $target] && $plain in [dict get $refused $target]} {
        set found 1
      }
    }
    unit::check {$found} "$move on [dict get $entry targets] repeats a move refused there for its setup cost"
  }
  dict for {target number} $count {
    unit::check {$number <= 3} "$number last-resort candidates on $target"
  }
}

unit::test last_resort_moves_only_repeat_setup_refusals_in_the_final_pass {
  unit::check {$::generous ne ""} "the round with 100% ran"
  check_last_resort_candidates $::generous
}

proc check_worst_slack {run} {
  set worst [dict get $run start negative_wns]
  dict for {pin figures} [dict get $run after] {
    set now [lindex $figures 0]
    set was [lindex [dict get $run before $pin] 0]
    unit::check {$now >= min($was, $worst) - 0.01} "$pin ends at $now ps, below the run start worst slack $worst ps"
  }
  set wns [dict get $run after_figures wns]
  unit::check {$wns >= $worst - 0.01} "worst slack $wns ps at the end, run start $worst ps"
}

proc check_tns_fall {run share} {
  unit::check {[dict get $run base] ne ""} "a last-resort batch was tried"
  set fall [tns_fall $run]
  set allowed [expr {$share / 100.0 * abs([dict get $run start tns])}]
  puts [format "tns fell by %.2f ps from the first last-resort batch, %.2f ps allowed" $fall $allowed]
  unit::check {$fall <= $allowed + 0.01} "tns fell by $fall ps, more than $allowed ps"
}

unit::test large_share_holds_the_worst_slack_and_total {
  unit::check {$::generous ne ""} "the round with 100% ran"
  check_worst_slack $::generous
  check_tns_fall $::generous 100
}

# The share is set to half what the kept last-resort edits cost at 100%,
# so that it binds.
unit::test binding_share_holds_the_total {
  unit::check {$::generous ne ""} "the round with 100% ran"
  unit::check {[dict get $::generous base] ne ""} "a last-resort batch was tried at 100%"
  set cost [tns_fall $::generous]
  unit::check {$cost > 0.1} "the last-resort edits at 100% cost total negative slack ($cost ps)"
  set share [format %.3f [expr {50.0 * $cost / abs([dict get $::generous start tns])}]]
  set run [electrical_round binding $share]
  show_run "$share%" $run
  check_worst_slack $run
  check_tns_fall $run $share
  check_last_resort_candidates $run
}

set none ""
unit::test zero_share_keeps_no_last_resort_edit {
  unit::check {$::sdc ne ""} "constraints written"
  set ::none [electrical_round none 0]
  show_run "0%" $::none
  unit::check {[dict get $::none fanout] > 0} "the slow scene starts with fanout violations"
  set kept [kept_last_resort_edits $::none]
  unit::check {[llength $kept] == 0} "no last-resort edit is kept ([lrange $kept 0 2])"
  check_worst_slack $::none
}

# The last-resort moves are still tried at 0%, and their batches may not
# lower the total at all.
unit::test zero_share_tries_and_refuses_last_resort_moves {
  unit::check {$::none ne ""} "the round with 0% ran"
  check_last_resort_candidates $::none
  check_tns_fall $::none 0
}

# The refused last-resort moves are named in the report of the violations
# left.
unit::test report_names_last_resort_moves {
  unit::check {$::none ne ""} "the round with 0% ran"
  set named 0
  foreach violation [dict get $::none left] {
    lassign $violation kind object detail
    foreach {match move} [regexp -all -inline {last_resort:(\S+)} $detail] {
      puts "$kind $object: $detail"
      unit::check {[string first "tried: $move " $detail] >= 0 || [string first ", $move " $detail] >= 0} \
        "$kind $object names $match next to the move $move itself"
      incr named
    }
  }
  unit::check {$named > 0} "a violation left names a last-resort move in its detail"
}
