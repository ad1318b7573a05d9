# ===========================================================================
# repair_last_resort.tcl   last-resort electrical edits and their limits
# ===========================================================================
# timeout: 900

# ---------------------------------------------------------------------------
# Scenes on given figures
# ---------------------------------------------------------------------------
# Two slow scenes in two modes, one typical and one fast scene. The scene
# sessions are replaced by a table of setup figures, {wns tns ?count?} per
# scene, which the setup_slack verb answers from. Without a count a scene
# has one setup violator when its worst slack is negative.

set slow_scene    func:ss
set second_slow   test:ss
set typical_scene func:tt
set fast_scene    func:ff
set scene_roles   [dict create $slow_scene slow $second_slow slow $typical_scene typical $fast_scene fast]
set scene_timing  [dict create]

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
  lassign $figures wns tns count
  if {$count eq ""} {
    set count [expr {$wns < 0 ? 1 : 0}]
  }
  return [dict create wns $wns tns $tns setup_count $count]
}

# Summary as the repair keeps it for the run start and the round start
proc summary {figures} {
  set reply [timing_reply $figures]
  set wns [dict get $reply wns]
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

proc init_repair {options {setup_errors {}} {hold_errors {}}} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::judge eco::repair::batch_ok eco::repair::last_resort_floor \
    eco::repair::last_resort_done
  stub_scenes
  eco::repair::init [dict create options $options]
  dict set ::eco::repair::errors setup $setup_errors
  dict set ::eco::repair::errors hold $hold_errors
}

# Setup estimate errors of a previous round: 0.1 to 10.0 ps in steps of
# 0.1 ps. The 95th percentile is 9.5 ps, the median 5.05 ps and the
# largest 10.0 ps, so the floor tells the three apart.
proc spread_errors {} {
  set values {}
  for {set step 1} {$step <= 100} {incr step} {
    lappend values [expr {$step / 10.0}]
  }
  return $values
}

# ---------------------------------------------------------------------------
# Acceptance rule of one candidate
# ---------------------------------------------------------------------------
# The candidate's own net violates slew by 10 ps and is clean afterwards,
# so only the setup slack of the one path through its driver decides. The
# run started with the worst slack RUN at the slow scene, the round with
# ROUND there (-round). Unless -errors gives the previous round's setup
# errors there are none, so the floor lies 2 ps plus scene_tolerance_ps
# (1 ps by default) above the run start's worst slack.

proc verdict {marked was now run args} {
  set settings [dict merge [dict create -round $run -options {} -errors {} -hold_errors {}] $args]
  set round [dict get $settings -round]
  set options [dict merge {electrical_setup_cost_ps 5 electrical_tns_cost_pct 5} [dict get $settings -options]]
  init_repair $options [dict get $settings -errors] [dict get $settings -hold_errors]
  set others [dict create $::second_slow {-10.0 -50.0} $::typical_scene {30.0 0.0} $::fast_scene {50.0 0.0}]
  set ::eco::repair::start [summaries [dict merge [dict create $::slow_scene [list $run -400.0]] $others]]
  set ::eco::repair::round_start [summaries [dict merge [dict create $::slow_scene [list $round -100.0]] $others]]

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
  foreach scene [dict keys $::scene_roles] {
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

unit::test last_resort_path_may_fall_to_the_raised_floor {
  unit::equal [verdict 1 -10.0 -16.0 -30.0] ok "path -10 to -16 ps, run start -30 ps, floor -27 ps"
  unit::equal [verdict 1 -10.0 -26.5 -30.0] ok "path -10 to -26.5 ps, floor -27 ps"
  unit::equal [verdict 1 -10.0 -27.0 -30.0] ok "path -10 to -27 ps, floor -27 ps"
  unit::equal [verdict 1 -25.0 -27.0 -30.0] ok "path -25 to -27 ps, floor -27 ps"
}

unit::test last_resort_path_may_not_end_below_the_raised_floor {
  unit::equal [verdict 1 -10.0 -27.5 -30.0] REJECTED_IN_SCENE "path -10 to -27.5 ps, floor -27 ps"
  unit::equal [verdict 1 -10.0 -30.0 -30.0] REJECTED_IN_SCENE "path -10 to the run start's -30 ps, floor -27 ps"
  unit::equal [verdict 1 -26.0 -28.0 -30.0] REJECTED_IN_SCENE "path -26 to -28 ps, floor -27 ps"
}

unit::test floor_is_raised_by_the_scene_tolerance {
  set options {scene_tolerance_ps 0}
  unit::equal [verdict 1 -10.0 -28.0 -30.0 -options $options] ok "tolerance 0 ps, path -10 to -28 ps, floor -28 ps"
  unit::equal [verdict 1 -10.0 -28.5 -30.0 -options $options] REJECTED_IN_SCENE \
    "tolerance 0 ps, path -10 to -28.5 ps, floor -28 ps"
  set options {scene_tolerance_ps 4}
  unit::equal [verdict 1 -10.0 -24.0 -30.0 -options $options] ok "tolerance 4 ps, path -10 to -24 ps, floor -24 ps"
  unit::equal [verdict 1 -10.0 -24.5 -30.0 -options $options] REJECTED_IN_SCENE \
    "tolerance 4 ps, path -10 to -24.5 ps, floor -24 ps"
}

# A floor of -19.5 ps (95th percentile) passes -19.4 ps and refuses -19.6
# ps. The largest error would give -19 ps and the median -23.95 ps.
unit::test floor_is_raised_by_the_95th_percentile_of_setup_errors {
  set errors [spread_errors]
  unit::equal [verdict 1 -10.0 -19.4 -30.0 -errors $errors] ok "errors 0.1 to 10 ps, path -10 to -19.4 ps, floor -19.5 ps"
  unit::equal [verdict 1 -10.0 -19.6 -30.0 -errors $errors] REJECTED_IN_SCENE \
    "errors 0.1 to 10 ps, path -10 to -19.6 ps, floor -19.5 ps"
  unit::equal [verdict 1 -10.0 -25.0 -30.0 -errors $errors] REJECTED_IN_SCENE \
    "errors 0.1 to 10 ps, path -10 to -25 ps, floor -19.5 ps"
}

# Setup errors of 0.5 ps still raise the floor by 2 ps, and hold errors of
# 8 ps do not raise it at all.
unit::test floor_takes_at_least_2ps_and_no_hold_error {
  set errors [lrepeat 20 0.5]
  unit::equal [verdict 1 -10.0 -27.0 -30.0 -errors $errors] ok "setup errors 0.5 ps, path -10 to -27 ps, floor -27 ps"
  unit::equal [verdict 1 -10.0 -27.5 -30.0 -errors $errors] REJECTED_IN_SCENE \
    "setup errors 0.5 ps, path -10 to -27.5 ps, floor -27 ps"
  set hold [lrepeat 20 8.0]
  unit::equal [verdict 1 -10.0 -27.0 -30.0 -errors $errors -hold_errors $hold] ok \
    "hold errors 8 ps, path -10 to -27 ps, floor -27 ps"
}

# The round started at -20 ps, above the run start. The floor is still
# raised from the run start's worst slack.
unit::test last_resort_floor_is_the_run_start_not_the_round_start {
  unit::equal [verdict 1 -10.0 -26.5 -30.0 -round -20.0] ok "path -10 to -26.5 ps, round start -20 ps, floor -27 ps"
  unit::equal [verdict 1 -10.0 -27.5 -30.0 -round -20.0] REJECTED_IN_SCENE \
    "path -10 to -27.5 ps, round start -20 ps, floor -27 ps"
}

# The round started at -35 ps, below the floor, so a path can lie below it
# already.
unit::test last_resort_path_below_the_floor_may_not_get_worse {
  unit::equal [verdict 1 -28.0 -28.0 -30.0 -round -35.0] ok "path stays at -28 ps, floor -27 ps"
  unit::equal [verdict 1 -28.0 -27.5 -30.0 -round -35.0] ok "path -28 to -27.5 ps, floor -27 ps"
  unit::equal [verdict 1 -28.0 -28.5 -30.0 -round -35.0] REJECTED_IN_SCENE "path -28 to -28.5 ps, floor -27 ps"
}

# A scene with no violation at the run start has a worst negative slack of
# zero, so its floor lies 3 ps above zero.
unit::test floor_of_a_clean_scene_lies_above_zero {
  unit::equal [verdict 1 8.0 4.0 5.0] ok "path 8 to 4 ps, run start worst +5 ps, floor +3 ps"
  unit::equal [verdict 1 8.0 2.0 5.0] REJECTED_IN_SCENE "path 8 to 2 ps, floor +3 ps"
  unit::equal [verdict 1 8.0 -1.0 5.0] REJECTED_IN_SCENE "path 8 to -1 ps, floor +3 ps"
}

unit::test last_resort_path_from_positive_slack_stops_at_the_floor {
  unit::equal [verdict 1 40.0 1.0 -30.0] ok "path 40 to 1 ps"
  unit::equal [verdict 1 20.0 -27.0 -30.0] ok "path 20 to -27 ps, floor -27 ps"
  unit::equal [verdict 1 20.0 -28.0 -30.0] REJECTED_IN_SCENE "path 20 to -28 ps, floor -27 ps"
}

unit::test last_resort_floor_does_not_follow_the_allowance {
  set options {electrical_setup_cost_ps 2}
  unit::equal [verdict 1 -10.0 -25.0 -30.0 -options $options] ok "path -10 to -25 ps with 2 ps allowed"
  unit::equal [verdict 1 -10.0 -28.0 -30.0 -options $options] REJECTED_IN_SCENE "path -10 to -28 ps with 2 ps allowed"
}

# The raised floor is not applied to ordinary electrical edits, which may
# still go down to the run start's worst slack.
unit::test unmarked_candidate_keeps_the_allowance {
  unit::equal [verdict 0 -10.0 -15.0 -30.0] ok "ordinary, path -10 to -15 ps"
  unit::equal [verdict 0 -10.0 -16.0 -30.0] REJECTED_IN_SCENE "ordinary, path -10 to -16 ps"
  unit::equal [verdict 0 -10.0 -29.0 -30.0] REJECTED_IN_SCENE "ordinary, path -10 to -29 ps"
  unit::equal [verdict 0 -26.0 -30.0 -30.0 -errors [spread_errors]] ok \
    "ordinary, path -26 to -30 ps with setup errors up to 10 ps"
}

# ---------------------------------------------------------------------------
# Batch rule
# ---------------------------------------------------------------------------
# The run started at -30 / -400 ps (wns / tns) in func:ss and -20 / -200 ps
# in test:ss, with func:tt and func:ff clean. The first last-resort batch
# is tried at -25 / -60 and -15 / -30 ps, cuts of 85% that leave the 75%
# line (-100 and -50 ps) out of reach of the default 5%. That share is
# 20 ps in func:ss and 10 ps in test:ss, so the batches may take the
# totals to -80 and -40 ps. The floors are -27 and -17 ps.
#
# Each batch is judged against the figures that the last kept batch left,
# and a refused batch leaves them as they were.

set run_figures   [dict create $slow_scene {-30.0 -400.0} $second_slow {-20.0 -200.0} \
  $typical_scene {4.0 0.0 0} $fast_scene {6.0 0.0 0}]
set first_figures [dict create $slow_scene {-25.0 -60.0} $second_slow {-15.0 -30.0} \
  $typical_scene {5.0 0.0 0} $fast_scene {7.0 0.0 0}]

# Sets the run start, the round start and the figures at which the first
# last-resort batch is tried, then takes the floor as the final electrical
# pass does before that batch.
proc last_resort_round {args} {
  set settings [dict merge [dict create -share 5 -run $::run_figures -round {} -first {} -errors {} -options {}] $args]
  set run [dict get $settings -run]
  set round [dict merge $run [dict get $settings -round]]
  set options [dict merge [dict create electrical_setup_cost_ps 5 electrical_tns_cost_pct [dict get $settings -share]] \
    [dict get $settings -options]]
  init_repair $options [dict get $settings -errors]
  set ::eco::repair::start [summaries $run]
  next_round $round [dict merge $::first_figures [dict get $settings -first]]
}

# Starts a later round of the same run at ROUND and takes the floor at the
# figures FIRST.
proc next_round {round first} {
  set ::eco::repair::round_start [summaries $round]
  set ::eco::repair::wns_reference [dict create]
  set ::scene_timing $first
  lassign [eco::repair::last_resort_floor] ::eco::repair::last_resort_base ::last_resort_then
}

# Ends the last-resort edits of a round that kept some, as the final
# electrical pass does.
proc last_resort_end {} {
  eco::repair::last_resort_done $::last_resort_then
  set ::eco::repair::last_resort_base [dict create]
}

# Figures that evaluate reads before a batch of PASS
proc before_batch {pass} {
  switch -- $pass {
    setup       { set scenes [eco::repair::scenes slow] }
    last_resort { set scenes [dict keys $::scene_roles] }
    default     { return [dict create] }
  }
  set result [dict create]
  foreach scene $scenes {
    dict set result $scene [summary [dict get $::scene_timing $scene]]
  }
  return $result
}

# Outcome of a batch of PASS that changes the scenes by CHANGES: "ok" or
# "refused SCENE". A refused batch is taken back.
proc batch {pass changes} {
  set before $::scene_timing
  set before_setup [before_batch $pass]
  set ::scene_timing [dict merge $before $changes]
  lassign [eco::repair::batch_ok $pass $before_setup] ok scene
  if {!$ok} {
    set ::scene_timing $before
  }
  return [expr {$ok ? "ok" : "refused $scene"}]
}

unit::test last_resort_batch_may_take_worst_slack_to_the_raised_floor {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-27.5 -61.0}]] "refused $slow_scene" "func:ss worst slack -25 to -27.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-30.0 -61.0}]] "refused $slow_scene" "func:ss worst slack -25 to -30 ps"
  unit::equal [batch last_resort [list $slow_scene {-27.0 -61.0}]] ok "func:ss worst slack -25 to -27 ps"
  unit::equal [batch last_resort [list $second_slow {-17.5 -31.0}]] "refused $second_slow" "test:ss worst slack -15 to -17.5 ps"
  unit::equal [batch last_resort [list $second_slow {-17.0 -31.0}]] ok "test:ss worst slack -15 to -17 ps"
}

# Setup errors with a 95th percentile of 6 ps and a tolerance of 2 ps put
# the func:ss floor at -22 ps.
unit::test batch_floor_is_raised_by_setup_errors_and_tolerance {
  set errors [concat [lrepeat 18 1.0] {6.0 6.0}]
  last_resort_round -errors $errors -options {scene_tolerance_ps 2} -first [list $slow_scene {-20.0 -60.0}]
  unit::equal [batch last_resort [list $slow_scene {-22.5 -61.0}]] "refused $slow_scene" "func:ss worst slack -20 to -22.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-22.0 -61.0}]] ok "func:ss worst slack -20 to -22 ps"
}

# The round started at -20 ps, so an ordinary electrical batch may go to
# -25 ps only, while a last-resort batch may go to the floor at -27 ps.
unit::test last_resort_batch_is_not_held_to_the_round_allowance {
  last_resort_round -round [list $slow_scene {-20.0 -70.0}] -first [list $slow_scene {-20.0 -60.0}]
  unit::equal [batch electrical [list $slow_scene {-26.5 -61.0}]] "refused $slow_scene" \
    "ordinary electrical batch, func:ss -20 to -26.5 ps"
  unit::equal [batch electrical [list $slow_scene {-25.0 -61.0}]] ok "ordinary electrical batch, func:ss -20 to -25 ps"
  unit::equal [batch last_resort [list $slow_scene {-26.5 -62.0}]] ok "last-resort batch, func:ss -25 to -26.5 ps"
}

unit::test last_resort_batch_below_the_floor_may_not_get_worse {
  last_resort_round -round [list $slow_scene {-35.0 -90.0}] -first [list $slow_scene {-35.0 -60.0}]
  unit::equal [batch last_resort [list $slow_scene {-35.5 -61.0}]] "refused $slow_scene" "func:ss -35 to -35.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-35.0 -61.0}]] ok "func:ss stays at -35 ps"
}

# 5% of the run start's -400 ps is 20 ps. Taken of the -60 ps at the first
# batch it would be 3 ps, so -79.5 ps tells the two apart.
unit::test total_may_fall_by_the_share_of_the_run_start_total {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-25.0 -80.5}]] "refused $slow_scene" "func:ss total -60 to -80.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -79.5}]] ok "func:ss total -60 to -79.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -80.0}]] ok "func:ss total -79.5 to -80 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -80.5}]] "refused $slow_scene" "func:ss total -80 to -80.5 ps"
}

# Counted from the round start (-90 ps) the limit would be -110 ps, and
# counted from the run start -420 ps. Both would pass -85 ps.
unit::test total_is_counted_from_the_first_last_resort_batch {
  last_resort_round -round [list $slow_scene {-30.0 -90.0}]
  unit::equal [batch last_resort [list $slow_scene {-25.0 -85.0}]] "refused $slow_scene" "func:ss total -60 to -85 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -78.0}]] ok "func:ss total -60 to -78 ps"
}

# A first batch kept at -66 ps leaves 14 ps for the later batches.
unit::test batches_of_a_round_share_one_budget {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-25.0 -66.0}]] ok "first batch, func:ss total -60 to -66 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -81.0}]] "refused $slow_scene" "second batch, func:ss total -66 to -81 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -79.0}]] ok "second batch, func:ss total -66 to -79 ps"
}

unit::test each_slow_scene_has_its_own_budget {
  last_resort_round
  unit::equal [batch last_resort [list $second_slow {-15.0 -40.5}]] "refused $second_slow" "test:ss total -30 to -40.5 ps"
  unit::equal [batch last_resort [list $second_slow {-15.0 -39.5}]] ok "test:ss total -30 to -39.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -79.5}]] ok "func:ss total -60 to -79.5 ps"
}

# 8% of -400 ps is 32 ps, so func:ss may go to -92 ps, short of the line.
unit::test option_sets_the_share {
  last_resort_round -share 0
  unit::equal [batch last_resort [list $slow_scene {-25.0 -60.5}]] "refused $slow_scene" "0%, func:ss total -60 to -60.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -60.0}]] ok "0%, func:ss total stays at -60 ps"
  last_resort_round -share 8
  unit::equal [batch last_resort [list $slow_scene {-25.0 -92.5}]] "refused $slow_scene" "8%, func:ss total -60 to -92.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -91.5}]] ok "8%, func:ss total -60 to -91.5 ps"
}

# The first round's batches spend 12 of the 20 ps. The second round
# starts at -65 ps after its extraction and may spend the 8 ps left, to
# -73 ps. A budget given afresh would allow -85 ps, and one held at the
# first round's level -80 ps.
unit::test budget_is_spent_over_the_whole_run {
  last_resort_round
  unit::equal [batch last_resort [list $slow_scene {-25.0 -72.0}]] ok "round 1, func:ss total -60 to -72 ps"
  last_resort_end

  set second [dict merge $first_figures [list $slow_scene {-24.0 -65.0}]]
  next_round $second $second
  unit::equal [batch last_resort [list $slow_scene {-24.0 -73.5}]] "refused $slow_scene" "round 2, func:ss total -65 to -73.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-24.0 -72.5}]] ok "round 2, func:ss total -65 to -72.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-24.0 -73.5}]] "refused $slow_scene" "round 2, func:ss total -72.5 to -73.5 ps"
}

# At 20% the share would allow -140 ps in func:ss and -70 ps in test:ss,
# but a quarter of the run start's totals is -100 and -50 ps.
unit::test quarter_of_the_run_start_total_binds_before_a_large_share {
  last_resort_round -share 20
  unit::equal [batch last_resort [list $slow_scene {-25.0 -100.5}]] "refused $slow_scene" "20%, func:ss total -60 to -100.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -99.5}]] ok "20%, func:ss total -60 to -99.5 ps"
  unit::equal [batch last_resort [list $second_slow {-15.0 -50.5}]] "refused $second_slow" "20%, test:ss total -30 to -50.5 ps"
  unit::equal [batch last_resort [list $second_slow {-15.0 -49.5}]] ok "20%, test:ss total -30 to -49.5 ps"
}

# At -380 ps the total has been cut by 5% only, so any loss takes it
# further below the line, though the share alone would allow -400 ps. A
# batch that loses nothing does not lower the total and is kept.
unit::test quarter_line_refuses_any_loss_where_the_total_was_not_cut {
  last_resort_round -first [list $slow_scene {-25.0 -380.0}]
  unit::equal [batch last_resort [list $slow_scene {-25.0 -380.5}]] "refused $slow_scene" "func:ss total -380 to -380.5 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -390.0}]] "refused $slow_scene" "func:ss total -380 to -390 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -379.0}]] ok "func:ss total -380 to -379 ps"
  unit::equal [batch last_resort [list $slow_scene {-25.0 -379.0}]] ok "func:ss total stays at -379 ps"
}

# ---------------------------------------------------------------------------
# Typical and fast scenes
# ---------------------------------------------------------------------------
# In func:tt and func:ff a last-resort batch may add no setup violator and
# lose no total negative slack. Where a scene violates, it does so from the
# round start on, so that only these two figures decide.

unit::test typical_scene_may_add_no_setup_violator {
  last_resort_round
  unit::equal [batch last_resort [list $typical_scene {-0.5 -0.5 1}]] "refused $typical_scene" \
    "func:tt from +5 ps to one violator at -0.5 ps"
  unit::equal [batch last_resort [list $typical_scene {1.0 0.0 0}]] ok "func:tt from +5 to +1 ps"
  set violating [list $typical_scene {-3.0 -10.0 4}]
  last_resort_round -round $violating -first $violating
  unit::equal [batch last_resort [list $typical_scene {-3.0 -10.0 5}]] "refused $typical_scene" \
    "func:tt from 4 to 5 violators, total kept"
}

unit::test typical_scene_may_lose_no_total_negative_slack {
  set violating [list $typical_scene {-3.0 -10.0 4}]
  last_resort_round -round $violating -first $violating
  unit::equal [batch last_resort [list $typical_scene {-3.0 -10.5 4}]] "refused $typical_scene" "func:tt total -10 to -10.5 ps"
  unit::equal [batch last_resort [list $typical_scene {-2.0 -9.0 3}]] ok "func:tt total -10 to -9 ps"
}

unit::test fast_scene_may_add_no_setup_violator {
  last_resort_round
  unit::equal [batch last_resort [list $fast_scene {-0.5 -0.5 1}]] "refused $fast_scene" \
    "func:ff from +7 ps to one violator at -0.5 ps"
  unit::equal [batch last_resort [list $fast_scene {0.5 0.0 0}]] ok "func:ff from +7 to +0.5 ps"
  set violating [list $fast_scene {-10.0 -40.0 5}]
  last_resort_round -round $violating -first $violating
  unit::equal [batch last_resort [list $fast_scene {-10.0 -40.0 6}]] "refused $fast_scene" \
    "func:ff from 5 to 6 violators, total kept"
}

unit::test fast_scene_may_lose_no_total_negative_slack {
  set violating [list $fast_scene {-10.0 -40.0 5}]
  last_resort_round -round $violating -first $violating
  unit::equal [batch last_resort [list $fast_scene {-10.0 -40.5 5}]] "refused $fast_scene" "func:ff total -40 to -40.5 ps"
  unit::equal [batch last_resort [list $fast_scene {-10.0 -48.0 5}]] "refused $fast_scene" "func:ff total -40 to -48 ps"
  unit::equal [batch last_resort [list $fast_scene {-10.0 -40.0 5}]] ok "func:ff total stays at -40 ps"
}

# ---------------------------------------------------------------------------
# Later batches after last-resort edits
# ---------------------------------------------------------------------------
# The run started at -50 / -1000 ps in func:ss (floor -47 ps, line -250
# ps) and the round at -30 / -200 ps. The last-resort pass keeps a batch
# that takes func:ss to -45 / -210 ps. The final setup and hold batches
# that follow are held to -45 ps, not to the round start's -30 ps. They
# lose no total negative slack, so only the worst slack decides.

proc lowered_round {} {
  set run [dict merge $::run_figures [list $::slow_scene {-50.0 -1000.0}]]
  set round [dict merge $::first_figures [list $::slow_scene {-30.0 -200.0}]]
  last_resort_round -run $run -round $round -first $round
}

unit::test later_batches_are_held_to_the_slack_last_resort_edits_left {
  lowered_round
  unit::equal [batch last_resort [list $slow_scene {-45.0 -210.0}]] ok "last-resort batch, func:ss -30 to -45 ps"
  last_resort_end
  unit::equal [batch setup [list $slow_scene {-38.0 -205.0}]] ok "setup batch, func:ss -45 to -38 ps"
  unit::equal [batch hold [list $slow_scene {-40.0 -205.0}]] ok "hold batch, func:ss -38 to -40 ps"
  unit::equal [batch setup [list $slow_scene {-45.0 -204.0}]] ok "setup batch, func:ss -40 to -45 ps"
}

unit::test later_batches_may_not_go_below_the_slack_last_resort_edits_left {
  lowered_round
  unit::equal [batch last_resort [list $slow_scene {-45.0 -210.0}]] ok "last-resort batch, func:ss -30 to -45 ps"
  last_resort_end
  unit::equal [batch setup [list $slow_scene {-45.5 -209.0}]] "refused $slow_scene" "setup batch, func:ss -45 to -45.5 ps"
  unit::equal [batch hold [list $slow_scene {-46.0 -210.0}]] "refused $slow_scene" "hold batch, func:ss -45 to -46 ps"
}

# Without a kept last-resort batch the round start's -30 ps holds.
unit::test later_batches_keep_the_round_start_without_last_resort_edits {
  lowered_round
  set ::scene_timing [dict merge $::scene_timing [list $slow_scene {-30.0 -200.0}]]
  unit::equal [batch setup [list $slow_scene {-38.0 -195.0}]] "refused $slow_scene" "setup batch, func:ss -30 to -38 ps"
  unit::equal [batch hold [list $slow_scene {-31.0 -200.0}]] "refused $slow_scene" "hold batch, func:ss -30 to -31 ps"
  unit::equal [batch setup [list $slow_scene {-30.0 -195.0}]] ok "setup batch, func:ss stays at -30 ps"
}

# ---------------------------------------------------------------------------
# Last-resort candidates of one net
# ---------------------------------------------------------------------------
# The final electrical pass runs on two nets that stay in violation all
# round. n_four has four moves and n_five five. The scenes are replaced by
# verdicts: every move of n_four and four moves of n_five are refused by
# the setup part of the rule, n_five's vt move finds no site, and no
# candidate is kept. Each net may take at most 6 ordinary candidates and 3
# last-resort ones in the round, the last-resort ones being moves of its
# own that the setup part refused.

set net_moves [dict create \
  n_four {upsize:BUFx3_ASAP7_75t_R upsize:BUFx4_ASAP7_75t_R split:BUFx2_ASAP7_75t_R split:BUFx4_ASAP7_75t_R} \
  n_five {upsize:BUFx3_ASAP7_75t_R vt:BUFx2_ASAP7_75t_L split:BUFx2_ASAP7_75t_R split:BUFx3_ASAP7_75t_R \
          split:BUFx4_ASAP7_75t_R}]
set setup_refused [dict create \
  n_four [dict get $net_moves n_four] \
  n_five {upsize:BUFx3_ASAP7_75t_R split:BUFx2_ASAP7_75t_R split:BUFx3_ASAP7_75t_R split:BUFx4_ASAP7_75t_R}]

proc stub_electrical_nets {} {
  unit::need eco::repair::electrical_pass eco::repair::target_key eco::repair::mark_tried \
    eco::repair::attempt eco::repair::floor_refused
  set ::candidates_tried {}

  proc ::eco::repair::electrical_order {} {
    set order {}
    foreach net [dict keys $::net_moves] {
      set violation [dict create kind slew object $net net $net slack -10.0]
      lappend order [list [eco::repair::target_key electrical $net] $violation -10.0]
    }
    return $order
  }

  proc ::eco::repair::electrical_candidates {violation} {
    set net [dict get $violation net]
    set key [eco::repair::target_key electrical $net]
    set result {}
    foreach move [dict get $::net_moves $net] {
      lappend result [dict create kind electrical move $move targets [list $key] lines {} sites {} \
        area 0.1 claims [list net:$net] watch [dict create goal [list net $net] nets [list $net] setup {} hold {}]]
    }
    return $result
  }

  # Verdicts stand in for the scenes. Every candidate is marked tried and
  # refused the way evaluate records it, and none is kept.
  proc ::eco::repair::evaluate {candidates pass} {
    foreach candidate $candidates {
      set move [dict get $candidate move]
      foreach key [dict get $candidate targets] {
        set net [lindex $key 1]
        lappend ::candidates_tried [list $pass $net $move]
        eco::repair::mark_tried $key $move
        if {$pass eq "last_resort" || $move in [dict get $::setup_refused $net]} {
          eco::repair::attempt $key $move REJECTED_IN_SCENE "setup slack below the floor"
          if {$pass ne "last_resort"} {
            eco::repair::floor_refused $key $move
          }
        } else {
          eco::repair::attempt $key $move NO_SITE ""
        }
      }
    }
    return {}
  }
}

# Moves that the pass tried on NET in PASS, in order
proc moves_tried {net pass} {
  set moves {}
  foreach entry $::candidates_tried {
    lassign $entry entry_pass entry_net move
    if {$entry_pass eq $pass && $entry_net eq $net} {
      lappend moves $move
    }
  }
  return $moves
}

unit::test net_with_four_setup_refusals_gets_three_last_resort_candidates {
  last_resort_round
  stub_electrical_nets
  eco::repair::electrical_pass final_electrical

  dict for {net moves} $net_moves {
    set ordinary [moves_tried $net electrical]
    set last [moves_tried $net last_resort]
    puts "$net: ordinary $ordinary, last resort $last"
    unit::equal [lsort $ordinary] [lsort $moves] "$net tries each of its [llength $moves] moves once"
    unit::equal [llength $last] 3 "last-resort candidates on $net, with 4 setup refusals"
    unit::equal [llength [lsort -unique $last]] [llength $last] "$net repeats no last-resort move"
    foreach move $last {
      set plain [string range $move [string length last_resort:] end]
      unit::check {[string match last_resort:* $move] && $plain in [dict get $setup_refused $net]} \
        "$move on $net repeats a move refused there for its setup cost"
    }
  }
}

# Both nets come to the final electrical pass with every move tried and 3
# last-resort moves already spent on each, so n_four has 7 candidates this
# round and n_five 8. One setup refusal is left untried on each net, and
# neither may be tried again.
unit::test net_with_three_last_resort_moves_gets_no_more {
  last_resort_round
  stub_electrical_nets
  dict for {net moves} $net_moves {
    set key [eco::repair::target_key electrical $net]
    foreach move $moves {
      eco::repair::mark_tried $key $move
      if {$move in [dict get $setup_refused $net]} {
        eco::repair::floor_refused $key $move
      }
    }
    foreach move [lrange [dict get $setup_refused $net] 0 2] {
      eco::repair::mark_tried $key last_resort:$move
    }
  }
  eco::repair::electrical_pass final_electrical

  dict for {net moves} $net_moves {
    unit::equal [moves_tried $net electrical] {} "ordinary candidates on $net with every move tried"
    unit::equal [moves_tried $net last_resort] {} "last-resort candidates on $net after 3 were tried"
  }
}

# ---------------------------------------------------------------------------
# Repair round on the fanout case
# ---------------------------------------------------------------------------
# The case and constraints are those of the electrical setup cost test:
# the fanout limit is 5, the launch net is dont-touch, and the output path
# is the worst of the block, 60 ps below the capture paths. With the
# default 5 ps allowance no ordinary buffer is kept there, so the buffers
# that survive come from the last-resort moves.
#
# The case's own cell lists leave the setup passes no move, so the slow
# total is never cut and the 75% line refuses every last-resort edit.
# Most rounds therefore run in the open variant, which allows the LVT and
# SLVT flavours and runs every pass, so that the setup pass cuts the total
# by far more than 75% before the last-resort moves come. The closed
# variant keeps the case's cell lists and runs the electrical passes only.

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

proc config_with {label lines {variant closed}} {
  set text [unit::read_text [file join $::case_dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $::case_dir $file]"] $text]
  }
  set text [regsub {mode func -sdc \S+} $text "mode func -sdc $::sdc"]
  if {$variant eq "open"} {
    set flavours {*_ASAP7_75t_L *_ASAP7_75t_SL}
    if {[string first $flavours $text] < 0} {
      error "no dont_use entry for the LVT and SLVT flavours in the case configuration"
    }
    set text [string map [list $flavours ""] $text]
  }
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
# Repair round with a last-resort share
# ---------------------------------------------------------------------------
# One eco_repair round in a child session. The passes, evaluate and judge
# are wrapped so that every candidate is logged with the pass that
# proposed it, its verdict, whether its setup paths at the slow scene
# broke the ordinary allowance, and whether its batch kept it. The setup
# figures of every scene are read before and after each last-resort batch.

proc electrical_round {label share variant} {
  set config [config_with $label [list "option electrical_tns_cost_pct $share"] $variant]
  set passes [expr {$variant eq "open" ? "all" : "electrical"}]
  return [unit::in_child [string map [list @CONFIG@ $config @OUT@ [unit::work $label] @PINS@ [capture_pins] \
    @PASSES@ $passes] {
    unit::tool
    unit::need eco_load eco_repair eco_close eco::repair::slacks eco::repair::scenes eco::repair::setup_slacks \
      eco::repair::evaluate eco::repair::judge eco::repair::electrical_pass eco::repair::option \
      eco::repair::left eco::log::ids eco::log::line eco::repair::setup_pass eco::repair::hold_pass \
      eco::scene::names eco::scene::role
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
      if {"@PASSES@" eq "electrical"} {
        proc ::eco::repair::setup_pass {args} {}
        proc ::eco::repair::hold_pass {args} {}
      }
      set ::pass_label ""
      set ::judged [dict create]
      set ::log {}
      set ::batches {}
      set slow [lindex [eco::repair::scenes slow] 0]
      set roles [dict create]
      foreach scene [eco::scene::names] {
        dict set roles $scene [eco::scene::role $scene]
      }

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
        set ::judged [dict create]
        set figures_before ""
        if {$pass eq "last_resort"} {
          set figures_before [eco::repair::setup_slacks]
        }
        set kept [::eco::repair::evaluate_logged $candidates $pass]
        if {$pass eq "last_resort"} {
          lappend ::batches [dict create before $figures_before after [eco::repair::setup_slacks] \
            tried [llength $candidates] kept [llength $kept]]
        }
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
      set tolerance [eco::repair::option scene_tolerance_ps]
      set setup_errors [dict get $::eco::repair::errors setup]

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
    dict create slow $slow roles $roles before $before after $after fanout $fanout start $start \
      tolerance $tolerance setup_errors $setup_errors after_figures $after_figures log $::log \
      batches $::batches edits $edits left $left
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

# Slow scene's total before the first and after the last last-resort batch
proc last_resort_totals {run} {
  set batches [dict get $run batches]
  set slow [dict get $run slow]
  if {[llength $batches] == 0} {
    error "no last-resort batch was tried"
  }
  return [list [dict get [lindex $batches 0] before $slow tns] [dict get [lindex $batches end] after $slow tns]]
}

proc tns_fall {run} {
  lassign [last_resort_totals $run] first last
  return [expr {$first - $last}]
}

# Floor of the slow scene: the run start's worst negative slack raised by
# the setup error (nearest-rank 95th percentile, at least 2 ps) and the
# scene tolerance.
proc run_floor {run} {
  set errors [lsort -real [dict get $run setup_errors]]
  set error 2.0
  if {[llength $errors]} {
    set index [expr {max(0, int(ceil(0.95 * [llength $errors])) - 1)}]
    set error [expr {max($error, [lindex $errors $index])}]
  }
  return [expr {[dict get $run start negative_wns] + $error + [dict get $run tolerance]}]
}

proc show_run {label run} {
  set kept [kept_last_resort_edits $run]
  set totals none
  if {[llength [dict get $run batches]]} {
    set totals [format "%.2f to %.2f" {*}[last_resort_totals $run]]
  }
  puts [format "%s: %d last-resort candidates, %d kept; start wns %.2f tns %.2f, floor %.2f, tns over the last-resort batches %s, after the round %.2f" \
    $label [llength [last_resort_entries $run]] [llength $kept] [dict get $run start negative_wns] \
    [dict get $run start tns] [run_floor $run] $totals [dict get $run after_figures tns]]
  foreach edit $kept {
    puts "  kept [lindex $edit 0]: [lindex $edit 1]"
  }
}

set generous ""
unit::test large_share_keeps_a_last_resort_buffer {
  unit::check {$::sdc ne ""} "constraints written"
  set ::generous [electrical_round generous 100 open]
  show_run "100%, open" $::generous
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

# No capture path ends below both its start and the raised floor, no
# last-resort batch takes the slow worst slack below the floor or lower
# where it lay below already, and the round ends no lower than the run
# start.
proc check_worst_slack {run} {
  set floor [run_floor $run]
  set slow [dict get $run slow]
  dict for {pin figures} [dict get $run after] {
    set now [lindex $figures 0]
    set was [lindex [dict get $run before $pin] 0]
    unit::check {$now >= min($was, $floor) - 0.01} "$pin ends at $now ps, below $was ps and the floor $floor ps"
  }
  foreach batch [dict get $run batches] {
    set was [dict get $batch before $slow wns]
    set now [dict get $batch after $slow wns]
    unit::check {$now >= min($was, $floor) - 0.01} "a last-resort batch took worst slack from $was to $now ps, floor $floor ps"
  }
  set wns [dict get $run after_figures wns]
  set worst [dict get $run start negative_wns]
  unit::check {$wns >= $worst - 0.01} "worst slack $wns ps at the end, run start $worst ps"
}

# The batches together lose at most the share of the run start's total,
# and no batch takes the total lower where it lies below a quarter of the
# run start's total.
proc check_tns_fall {run share} {
  set start [dict get $run start tns]
  set line [expr {0.25 * $start}]
  set slow [dict get $run slow]
  lassign [last_resort_totals $run] first last
  set allowed [expr {max(0.0, min($share / 100.0 * abs($start), $first - $line))}]
  set fall [expr {$first - $last}]
  puts [format "tns fell by %.2f ps over the last-resort batches, %.2f ps allowed (line %.2f ps)" $fall $allowed $line]
  unit::check {$fall <= $allowed + 0.01} "tns fell by $fall ps, more than $allowed ps"
  foreach batch [dict get $run batches] {
    set was [dict get $batch before $slow tns]
    set now [dict get $batch after $slow tns]
    unit::check {$now >= min($was, $line) - 0.01} "a last-resort batch took the total from $was to $now ps, line $line ps"
  }
}

unit::test large_share_holds_the_raised_floor_and_total {
  unit::check {$::generous ne ""} "the round with 100% ran"
  unit::check {[llength [dict get $::generous batches]] > 0} "a last-resort batch was tried"
  check_worst_slack $::generous
  check_tns_fall $::generous 100
}

# func:ff is the case's fast scene. No last-resort batch adds a setup
# violator there or loses total negative slack.
proc check_other_scenes {run} {
  set checked 0
  foreach batch [dict get $run batches] {
    dict for {scene role} [dict get $run roles] {
      if {$role eq "slow"} {
        continue
      }
      set was [dict get $batch before $scene]
      set now [dict get $batch after $scene]
      unit::check {[dict get $now setup_count] <= [dict get $was setup_count]} \
        "a last-resort batch took $scene from [dict get $was setup_count] to [dict get $now setup_count] setup violators"
      unit::check {[dict get $now tns] >= [dict get $was tns] - 0.01} \
        "a last-resort batch took the total of $scene from [dict get $was tns] to [dict get $now tns] ps"
      incr checked
    }
  }
  unit::check {$checked > 0} "a typical or fast scene was checked after a last-resort batch"
}

unit::test last_resort_batches_keep_the_fast_scene {
  unit::check {$::generous ne ""} "the round with 100% ran"
  check_other_scenes $::generous
}

# The share is set to half what the kept last-resort edits cost at 100%,
# so that it binds.
unit::test binding_share_holds_the_total {
  unit::check {$::generous ne ""} "the round with 100% ran"
  unit::check {[llength [dict get $::generous batches]] > 0} "a last-resort batch was tried at 100%"
  set cost [tns_fall $::generous]
  unit::check {$cost > 0.1} "the last-resort edits at 100% cost total negative slack ($cost ps)"
  set share [format %.3f [expr {50.0 * $cost / abs([dict get $::generous start tns])}]]
  set run [electrical_round binding $share open]
  show_run "$share%, open" $run
  check_worst_slack $run
  check_tns_fall $run $share
  check_last_resort_candidates $run
  check_other_scenes $run
}

set none ""
unit::test zero_share_keeps_no_last_resort_edit {
  unit::check {$::sdc ne ""} "constraints written"
  set ::none [electrical_round none 0 open]
  show_run "0%, open" $::none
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

# In the closed variant only the electrical passes run, so the slow total
# is still near the run start's when the last-resort moves come, far below
# a quarter of it. At 100% the share does not bind, and the line refuses
# every batch that would cost total negative slack. At least one of the
# candidates passes the path rule and is then dropped by its batch.
unit::test quarter_line_refuses_last_resort_edits_without_a_setup_cut {
  unit::check {$::sdc ne ""} "constraints written"
  set run [electrical_round closed 100 closed]
  show_run "100%, closed" $run
  unit::check {[llength [dict get $run batches]] > 0} "a last-resort batch was tried"
  lassign [last_resort_totals $run] first last
  set line [expr {0.25 * [dict get $run start tns]}]
  unit::check {$first < $line} "the total at the first last-resort batch ($first ps) lies below the line ($line ps)"
  set dropped 0
  foreach entry [last_resort_entries $run] {
    if {[dict get $entry code] eq "ok" && ![dict get $entry kept]} {
      incr dropped
    }
  }
  unit::check {$dropped > 0} "a last-resort candidate passed the path rule and was dropped by its batch"
  set kept [kept_last_resort_edits $run]
  unit::check {[llength $kept] == 0} "no last-resort edit is kept ([lrange $kept 0 2])"
  check_tns_fall $run 100
  check_worst_slack $run
}
