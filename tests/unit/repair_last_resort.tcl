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
