# ===========================================================================
# report_refusal_rule.tcl   rule token of a refused edit
# ===========================================================================
# timeout: 900

set rule_tokens {new_electrical no_gain setup_floor last_resort_floor hold_cost hold_charge batch_wns
                 batch_tns tns_budget new_violator extraction plan chain_limit database no_candidate}

# ---------------------------------------------------------------------------
# Scenes on given figures
# ---------------------------------------------------------------------------
# Two slow scenes in two modes, one typical and one fast scene. The scene
# sessions are replaced by tables: setup figures {wns tns ?count?} per
# scene for setup_slack, and violations per scene and kind for the report.

set slow_scene    func:ss
set second_slow   test:ss
set typical_scene func:tt
set fast_scene    func:ff
set scene_roles   [dict create $slow_scene slow $second_slow slow $typical_scene typical $fast_scene fast]
set scene_timing  [dict create]
set scene_violations [dict create]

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
  proc ::eco::scene::broadcast {verb args} {
    if {$verb ne "violations"} {
      error "the test scenes answer violations only, not $verb"
    }
    set kind [lindex $args 0]
    set replies [dict create]
    foreach scene [dict keys $::scene_roles] {
      set found {}
      if {[dict exists $::scene_violations $scene $kind]} {
        set found [dict get $::scene_violations $scene $kind]
      }
      dict set replies $scene $found
    }
    return $replies
  }

  # Electrical violations name their net, which the stub database knows
  # by name.
  namespace eval ::eco::edits {}
  proc ::eco::edits::find_net {name} {
    return $name
  }
  proc ::eco::edits::net_name {net} {
    return $net
  }
}

proc timing_reply {figures} {
  lassign $figures wns tns count
  if {$count eq ""} {
    set count [expr {$wns < 0 ? 1 : 0}]
  }
  return [dict create wns $wns tns $tns setup_count $count]
}

proc summaries {table} {
  set result [dict create]
  dict for {scene figures} $table {
    set reply [timing_reply $figures]
    set wns [dict get $reply wns]
    dict set reply negative_wns [expr {$wns < 0 ? $wns : 0.0}]
    dict set result $scene $reply
  }
  return $result
}

# The run and the round start at -30 / -400 ps (wns / tns) in func:ss and
# -20 / -200 ps in test:ss, with func:tt and func:ff clean.
set run_figures [dict create $slow_scene {-30.0 -400.0} $second_slow {-20.0 -200.0} \
  $typical_scene {4.0 0.0 0} $fast_scene {6.0 0.0 0}]

proc init_repair {{options {}}} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::judge eco::repair::batch_ok eco::repair::last_resort_floor \
    eco::repair::attempt eco::repair::target_key eco::repair::reason eco::repair::left
  stub_scenes
  set options [dict merge {electrical_setup_cost_ps 5 electrical_tns_cost_pct 5 setup_hold_cost_ps 10} $options]
  eco::repair::init [dict create options $options]
  eco::budget::init 1000.0 3.0 0.0 0.0
  set ::eco::repair::start [summaries $::run_figures]
  set ::eco::repair::round_start [summaries $::run_figures]
  set ::eco::repair::wns_reference [dict create]
  set ::scene_timing $::run_figures
  set ::scene_violations [dict create]
}

# ---------------------------------------------------------------------------
# One candidate
# ---------------------------------------------------------------------------
# A candidate watches its goal, the nets it touches and the setup and hold
# pins through it. Figures are given as changes from a clean table:
# "net NET SCENE {slew cap fanout}" and "pin PIN SCENE {setup hold}",
# before and after the edit.

proc candidate {kind goal args} {
  set settings [dict merge [dict create -nets {} -setup {} -hold {} -last_resort 0] $args]
  switch -- $kind {
    hold    { set move delay:[lindex $goal 1] }
    setup   { set move vt:u_stage:BUFx2_ASAP7_75t_L }
    default { set move split:BUFx2_ASAP7_75t_R }
  }
  if {[dict get $settings -last_resort]} {
    set move last_resort:$move
  }
  set key [expr {[lindex $goal 0] eq "net" ? [list electrical [lindex $goal 1]] : [list $kind [lindex $goal 1]]}]
  set candidate [dict create kind $kind move $move targets [list $key] lines {} sites {} area 0.1 claims {} \
    watch [dict create goal $goal nets [dict get $settings -nets] setup [dict get $settings -setup] \
      hold [dict get $settings -hold]]]
  if {[dict get $settings -last_resort]} {
    dict set candidate last_resort 1
  }
  return $candidate
}

# Verdict of judge on a candidate, given the changed figures before and
# after as lists of {net|pin NAME SCENE VALUES}. Every watched net and pin
# not named reads clean in every scene.
proc verdict {candidate before_changes after_changes} {
  set watch [dict get $candidate watch]
  set nets [dict get $watch nets]
  set pins [concat [dict get $watch setup] [dict get $watch hold]]
  if {[lindex [dict get $watch goal] 0] eq "pin"} {
    lappend pins [lindex [dict get $watch goal] 1]
  }
  set tables {}
  foreach changes [list $before_changes $after_changes] {
    set slack_table [dict create]
    set electrical_table [dict create]
    foreach scene [dict keys $::scene_roles] {
      foreach net $nets {
        dict set electrical_table $scene $net {20.0 2.0 3.0}
      }
      foreach pin $pins {
        dict set slack_table $scene $pin {100.0 100.0}
      }
    }
    foreach change $changes {
      lassign $change what name scene values
      if {$what eq "net"} {
        dict set electrical_table $scene $name $values
      } else {
        dict set slack_table $scene $name $values
      }
    }
    lappend tables $slack_table $electrical_table
  }
  lassign $tables before before_electrical after after_electrical
  return [eco::repair::judge $candidate $before $after $before_electrical $after_electrical]
}

# Code and detail of a verdict
proc outcome {result} {
  return [list [dict get $result code] [dict get $result detail]]
}

# The goal net n_goal violates slew by 10 ps in every scene and is clean
# after the edit, unless a test says otherwise.
proc goal_fixed {} {
  set before {}
  set after {}
  foreach scene [dict keys $::scene_roles] {
    lappend before [list net n_goal $scene {-10.0 2.0 3.0}]
    lappend after [list net n_goal $scene {5.0 2.0 3.0}]
  }
  return [list $before $after]
}

# Hold endpoint u_end/D violates by 8 ps in func:ff and func:tt and meets
# 2 ps above the margin after the edit.
proc hold_fixed {} {
  set before {}
  set after {}
  foreach scene [list $::typical_scene $::fast_scene] {
    lappend before [list pin u_end/D $scene {100.0 -8.0}]
    lappend after [list pin u_end/D $scene {100.0 4.0}]
  }
  return [list $before $after]
}

# Scene and token of a detail "SCENE TOKEN ?TEXT?"
proc scene_and_token {detail} {
  return [lrange [split $detail " "] 0 1]
}

proc check_token {detail scene token what} {
  lassign [scene_and_token $detail] found_scene found_token
  unit::check {$found_token in $::rule_tokens} "$what: '$found_token' after the scene is a token of the table (detail '$detail')"
  unit::equal [list $found_scene $found_token] [list $scene $token] "$what: scene and token"
}

# ---------------------------------------------------------------------------
# New slew, capacitance or fanout violation
# ---------------------------------------------------------------------------

# The split fixes n_goal, but its new net n_new goes from 2 ps of slew
# slack to 3 ps of violation in func:tt alone.
unit::test new_slew_violation_on_touched_net_is_new_electrical {
  init_repair
  lassign [goal_fixed] before after
  set edit [candidate electrical {net n_goal} -nets {n_goal n_new}]
  lappend before [list net n_new $typical_scene {2.0 2.0 3.0}]
  lappend after [list net n_new $typical_scene {-3.0 2.0 3.0}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code REJECTED_IN_SCENE "code of a split whose new net violates slew in func:tt"
  unit::equal $detail "$typical_scene new_electrical" "detail of a split whose new net violates slew in func:tt"
}

# The input net of a cloned driver counts as touched.
unit::test new_capacitance_violation_on_clone_input_is_new_electrical {
  init_repair
  lassign [goal_fixed] before after
  set edit [candidate electrical {net n_goal} -nets {n_goal n_in}]
  lappend after [list net n_in $slow_scene {20.0 -0.5 3.0}]
  check_token [dict get [verdict $edit $before $after] detail] $slow_scene new_electrical \
    "clone whose input net n_in violates capacitance in func:ss"
}

unit::test new_fanout_violation_is_new_electrical {
  init_repair
  lassign [goal_fixed] before after
  set edit [candidate electrical {net n_goal} -nets {n_goal n_new}]
  lappend after [list net n_new $fast_scene {20.0 2.0 -1.0}]
  check_token [dict get [verdict $edit $before $after] detail] $fast_scene new_electrical \
    "split whose new net violates fanout in func:ff"
}

unit::test touched_net_left_clean_is_kept {
  init_repair
  lassign [goal_fixed] before after
  set edit [candidate electrical {net n_goal} -nets {n_goal n_new}]
  lappend after [list net n_new $typical_scene {0.5 0.2 1.0}]
  unit::equal [outcome [verdict $edit $before $after]] {ok {}} "split whose new net keeps 0.5 ps of slew slack"
}

# ---------------------------------------------------------------------------
# No gain at the goal
# ---------------------------------------------------------------------------

# n_goal is fixed everywhere but func:ss, where it stays at -10 ps.
unit::test electrical_edit_without_gain_is_no_gain {
  init_repair
  lassign [goal_fixed] before after
  lappend after [list net n_goal $slow_scene {-10.0 2.0 3.0}]
  set edit [candidate electrical {net n_goal} -nets {n_goal}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code REJECTED_IN_SCENE "code of a split that leaves n_goal at -10 ps in func:ss"
  unit::equal $detail "$slow_scene no_gain" "detail of a split that leaves n_goal at -10 ps in func:ss"
}

unit::test hold_edit_without_gain_is_no_gain {
  init_repair
  lassign [hold_fixed] before after
  lappend after [list pin u_end/D $fast_scene {100.0 -9.0}]
  set edit [candidate hold {pin u_end/D hold}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code REJECTED_IN_SCENE "code of a delay cell that takes u_end/D from -8 to -9 ps in func:ff"
  unit::equal $detail "$fast_scene no_gain" "detail of a delay cell that takes u_end/D from -8 to -9 ps in func:ff"
}

# ---------------------------------------------------------------------------
# Setup floor
# ---------------------------------------------------------------------------

# The path through the delay cell goes from +3 to -1 ps in test:ss.
unit::test hold_edit_taking_setup_negative_is_setup_floor {
  init_repair
  lassign [hold_fixed] before after
  lappend before [list pin u_mid/A $second_slow {3.0 40.0}]
  lappend after [list pin u_mid/A $second_slow {-1.0 40.0}]
  set edit [candidate hold {pin u_end/D hold} -setup {u_mid/A}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code REJECTED_IN_SCENE "code of a delay cell that takes a setup path from +3 to -1 ps in test:ss"
  unit::equal $detail "$second_slow setup_floor" "detail of a delay cell that takes a setup path to -1 ps in test:ss"
}

unit::test hold_edit_deepening_a_negative_path_is_setup_floor {
  init_repair
  lassign [hold_fixed] before after
  lappend before [list pin u_mid/A $slow_scene {-4.0 40.0}]
  lappend after [list pin u_mid/A $slow_scene {-5.0 40.0}]
  set edit [candidate hold {pin u_end/D hold} -setup {u_mid/A}]
  check_token [dict get [verdict $edit $before $after] detail] $slow_scene setup_floor \
    "delay cell that takes a setup path from -4 to -5 ps in func:ss"
}

# The floor holds at the slow corners only.
unit::test hold_edit_costing_setup_at_a_fast_corner_is_kept {
  init_repair
  lassign [hold_fixed] before after
  lappend before [list pin u_mid/A $fast_scene {3.0 40.0}]
  lappend after [list pin u_mid/A $fast_scene {-1.0 40.0}]
  set edit [candidate hold {pin u_end/D hold} -setup {u_mid/A}]
  unit::equal [outcome [verdict $edit $before $after]] {ok {}} "delay cell that takes a setup path to -1 ps in func:ff"
}

# With the 5 ps allowance a path at -10 ps may go to -15 ps, not -16 ps.
unit::test electrical_edit_past_its_allowance_is_setup_floor {
  init_repair
  lassign [goal_fixed] before after
  lappend before [list pin u_mid/A $slow_scene {-10.0 40.0}]
  set edit [candidate electrical {net n_goal} -nets {n_goal} -setup {u_mid/A}]
  set kept [verdict $edit $before [concat $after [list [list pin u_mid/A $slow_scene {-15.0 40.0}]]]]
  unit::equal [outcome $kept] {ok {}} "split that takes a setup path from -10 to -15 ps in func:ss"
  set refused [verdict $edit $before [concat $after [list [list pin u_mid/A $slow_scene {-16.0 40.0}]]]]
  unit::equal [outcome $refused] [list REJECTED_IN_SCENE "$slow_scene setup_floor"] \
    "split that takes a setup path from -10 to -16 ps in func:ss"
}

# The run started at -30 ps in func:ss, so the floor is -27 ps.
unit::test last_resort_edit_below_its_floor_is_last_resort_floor {
  init_repair
  lassign [goal_fixed] before after
  lappend before [list pin u_mid/A $slow_scene {-10.0 40.0}]
  lappend after [list pin u_mid/A $slow_scene {-28.0 40.0}]
  set edit [candidate electrical {net n_goal} -nets {n_goal} -setup {u_mid/A} -last_resort 1]
  check_token [dict get [verdict $edit $before $after] detail] $slow_scene last_resort_floor \
    "last-resort split that takes a setup path from -10 to -28 ps in func:ss"
}

# ---------------------------------------------------------------------------
# Setup edits
# ---------------------------------------------------------------------------

# The setup endpoint u_cap/D improves from -12 to -6 ps in func:ss, and
# the hold pin u_hold/D goes from +5 to -12 ps in func:ff, 2 ps past the
# 10 ps allowed.
unit::test setup_edit_past_the_hold_cost_is_hold_cost {
  init_repair
  set before [list [list pin u_cap/D $slow_scene {-12.0 40.0}] [list pin u_hold/D $fast_scene {100.0 5.0}]]
  set after [list [list pin u_cap/D $slow_scene {-6.0 40.0}] [list pin u_hold/D $fast_scene {100.0 -12.0}]]
  set edit [candidate setup {pin u_cap/D setup} -hold {u_hold/D}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code REJECTED_IN_SCENE "code of a setup edit that takes a hold path to -12 ps"
  unit::equal $detail "$fast_scene hold_cost" "detail of a setup edit that takes a hold path to -12 ps in func:ff"
}

# A setup edit that gains nothing keeps NO_IMPROVING_MOVE, with the scene
# alone.
unit::test setup_edit_without_gain_names_the_scene_alone {
  init_repair
  set before [list [list pin u_cap/D $slow_scene {-12.0 40.0}]]
  set after [list [list pin u_cap/D $slow_scene {-12.5 40.0}]]
  set edit [candidate setup {pin u_cap/D setup}]
  lassign [outcome [verdict $edit $before $after]] code detail
  unit::equal $code NO_IMPROVING_MOVE "code of a setup edit that takes u_cap/D from -12 to -12.5 ps"
  unit::equal $detail $slow_scene "detail of a setup edit without gain"
}

# ---------------------------------------------------------------------------
# Batch rules
# ---------------------------------------------------------------------------
# Each batch starts from the run figures above. A refused batch gives its
# scene and the token of the rule.

proc batch {pass changes} {
  set before [dict create]
  set scenes [expr {$pass eq "setup" ? [eco::repair::scenes slow] : [dict keys $::scene_roles]}]
  foreach scene $scenes {
    dict set before $scene [dict get [summaries $::scene_timing] $scene]
  }
  set ::scene_timing [dict merge $::scene_timing $changes]
  return [eco::repair::batch_ok $pass $before]
}

# The first last-resort batch is tried at -25 / -60 ps in func:ss and
# -15 / -30 ps in test:ss. 5% of the run start's total is 20 ps there, and
# the floor of func:ss lies at -27 ps.
proc last_resort_start {} {
  init_repair
  set ::scene_timing [dict merge $::run_figures [list $::slow_scene {-25.0 -60.0} $::second_slow {-15.0 -30.0}]]
  lassign [eco::repair::last_resort_floor] ::eco::repair::last_resort_base
}

unit::test setup_batch_below_the_round_start_is_batch_wns {
  init_repair
  unit::equal [batch setup [list $second_slow {-21.0 -190.0}]] [list 0 $second_slow batch_wns] \
    "setup batch that takes test:ss from -20 to -21 ps"
}

unit::test hold_batch_below_the_round_start_is_batch_wns {
  init_repair
  unit::equal [batch hold [list $slow_scene {-31.0 -400.0}]] [list 0 $slow_scene batch_wns] \
    "hold batch that takes func:ss from -30 to -31 ps"
}

unit::test setup_batch_losing_total_is_batch_tns {
  init_repair
  unit::equal [batch setup [list $slow_scene {-30.0 -410.0}]] [list 0 $slow_scene batch_tns] \
    "setup batch that takes the func:ss total from -400 to -410 ps"
}

unit::test last_resort_batch_past_the_share_is_tns_budget {
  last_resort_start
  unit::equal [batch last_resort [list $slow_scene {-25.0 -81.0}]] [list 0 $slow_scene tns_budget] \
    "last-resort batch that takes the func:ss total from -60 to -81 ps"
}

unit::test last_resort_batch_adding_a_violator_is_new_violator {
  last_resort_start
  unit::equal [batch last_resort [list $typical_scene {-0.5 -0.5 1}]] [list 0 $typical_scene new_violator] \
    "last-resort batch that adds a setup violator in func:tt"
}

unit::test last_resort_batch_losing_fast_total_is_new_violator {
  last_resort_start
  set ::scene_timing [dict merge $::scene_timing [list $fast_scene {-2.0 -4.0 2}]]
  unit::equal [batch last_resort [list $fast_scene {-2.0 -5.0 2}]] [list 0 $fast_scene new_violator] \
    "last-resort batch that takes the func:ff total from -4 to -5 ps"
}

unit::test last_resort_batch_below_the_floor_is_last_resort_floor {
  last_resort_start
  unit::equal [batch last_resort [list $slow_scene {-27.5 -61.0}]] [list 0 $slow_scene last_resort_floor] \
    "last-resort batch that takes func:ss from -25 to -27.5 ps"
}

unit::test batch_within_every_rule_is_kept {
  init_repair
  unit::equal [batch setup [list $slow_scene {-28.0 -380.0}]] {1 {} {}} "setup batch that improves func:ss"
}

# ---------------------------------------------------------------------------
# Violations left
# ---------------------------------------------------------------------------
# Outcomes are recorded for the violations as a pass records them: the
# move, its code and the verdict's detail. The report then gives the
# detail of each violation left and, except for setup, the moves tried.

proc record {key move verdict} {
  eco::repair::mark_tried $key $move
  eco::repair::attempt $key $move [dict get $verdict code] [dict get $verdict detail]
}

proc left_row {scene kind object} {
  foreach row [eco::repair::left] {
    if {[dict get $row scene] eq $scene && [dict get $row kind] eq $kind && [dict get $row object] eq $object} {
      return $row
    }
  }
  error "no $kind violation of $object left in $scene"
}

# Detail before the moves tried, and the moves tried, of a report row
proc detail_parts {detail} {
  if {[regexp {^(.*?);?\s*tried: (.*)$} $detail -> head moves]} {
    return [list [string trim $head] $moves]
  }
  return [list $detail ""]
}

proc violation {scene kind object slack} {
  dict set ::scene_violations $scene $kind [list [dict create object $object slack $slack]]
}

# The split's new net violates in func:tt, so the split is refused there.
unit::test refused_split_gives_scene_and_token_in_detail_and_tried {
  init_repair
  lassign [goal_fixed] before after
  set edit [candidate electrical {net n_goal} -nets {n_goal n_new}]
  lappend after [list net n_new $typical_scene {-3.0 2.0 3.0}]
  set key [list electrical n_goal]
  record $key upsize:BUFx4_ASAP7_75t_R [dict create code NO_SITE detail ""]
  record $key [dict get $edit move] [verdict $edit $before $after]
  violation $slow_scene slew n_goal -10.0

  set row [left_row $slow_scene slew n_goal]
  unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of the slew violation of n_goal"
  lassign [detail_parts [dict get $row detail]] head moves
  unit::equal $head "$typical_scene new_electrical" "detail of the slew violation of n_goal, got '[dict get $row detail]'"
  unit::equal $moves "upsize:BUFx4_ASAP7_75t_R NO_SITE, [dict get $edit move] REJECTED_IN_SCENE $typical_scene new_electrical" \
    "moves tried of n_goal"
}

unit::test refused_delay_cell_gives_scene_and_token_in_detail_and_tried {
  init_repair
  lassign [hold_fixed] before after
  lappend before [list pin u_mid/A $slow_scene {3.0 40.0}]
  lappend after [list pin u_mid/A $slow_scene {-1.0 40.0}]
  set edit [candidate hold {pin u_end/D hold} -setup {u_mid/A}]
  record [list hold u_end/D] [dict get $edit move] [verdict $edit $before $after]
  violation $fast_scene hold u_end/D -8.0

  set row [left_row $fast_scene hold u_end/D]
  unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of the hold violation of u_end/D"
  lassign [detail_parts [dict get $row detail]] head moves
  unit::equal $head "$slow_scene setup_floor" "detail of the hold violation of u_end/D"
  unit::equal $moves "delay:u_end/D REJECTED_IN_SCENE $slow_scene setup_floor" "moves tried of u_end/D"
}

# The review of the next round refuses for no one scene, so the report
# puts the violation's own scene in front of the token and its text.
unit::test extraction_refusal_gives_scene_token_and_text {
  init_repair
  set key [list electrical n_late]
  eco::repair::mark_tried $key extracted
  eco::repair::attempt $key extracted REJECTED_IN_SCENE "extraction worse after extraction"
  violation $fast_scene slew n_late -4.0

  set row [left_row $fast_scene slew n_late]
  unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of the slew violation of n_late"
  lassign [detail_parts [dict get $row detail]] head moves
  unit::equal $head "$fast_scene extraction worse after extraction" "detail of n_late, got '[dict get $row detail]'"
  unit::equal $moves "extracted REJECTED_IN_SCENE" "moves tried of n_late, without a detail that has no scene"
}

unit::test violation_with_no_candidate_gives_no_candidate {
  init_repair
  violation $typical_scene hold u_lone/D -3.0
  set row [left_row $typical_scene hold u_lone/D]
  unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of a hold violation that no candidate reached"
  check_token [dict get $row detail] $typical_scene no_candidate "detail of a hold violation that no candidate reached"
}

# ---------------------------------------------------------------------------
# Setup violations left
# ---------------------------------------------------------------------------

unit::test setup_violation_refused_in_a_scene_keeps_the_scene_alone {
  init_repair
  set before [list [list pin u_cap/D $slow_scene {-12.0 40.0}] [list pin u_hold/D $fast_scene {100.0 5.0}]]
  set after [list [list pin u_cap/D $slow_scene {-6.0 40.0}] [list pin u_hold/D $fast_scene {100.0 -12.0}]]
  set edit [candidate setup {pin u_cap/D setup} -hold {u_hold/D}]
  record [list setup u_cap/D] [dict get $edit move] [verdict $edit $before $after]
  violation $slow_scene setup u_cap/D -12.0

  set row [left_row $slow_scene setup u_cap/D]
  unit::equal [dict get $row reason] NO_IMPROVING_MOVE "reason of the setup violation of u_cap/D"
  unit::equal [dict get $row detail] $fast_scene "detail of the setup violation of u_cap/D"
}

unit::test setup_violation_refused_by_a_batch_keeps_the_scene_alone {
  init_repair
  set key [list setup u_cap/D]
  lassign [batch setup [list $slow_scene {-30.0 -410.0}]] ok scene rule
  eco::repair::mark_tried $key vt:u_stage:BUFx2_ASAP7_75t_L
  eco::repair::attempt $key vt:u_stage:BUFx2_ASAP7_75t_L REJECTED_IN_SCENE "$scene $rule"
  violation $slow_scene setup u_cap/D -12.0

  set row [left_row $slow_scene setup u_cap/D]
  unit::equal [dict get $row reason] NO_IMPROVING_MOVE "reason of the setup violation of u_cap/D"
  unit::equal [dict get $row detail] $slow_scene "detail after a batch refused for '$scene $rule'"
}

unit::test setup_violation_undone_after_extraction_keeps_the_text_alone {
  init_repair
  set key [list setup u_cap/D]
  eco::repair::mark_tried $key extracted
  eco::repair::attempt $key extracted REJECTED_IN_SCENE "extraction worse after extraction"
  violation $slow_scene setup u_cap/D -12.0

  set row [left_row $slow_scene setup u_cap/D]
  unit::equal [dict get $row reason] NO_IMPROVING_MOVE "reason of the setup violation of u_cap/D"
  unit::equal [dict get $row detail] "worse after extraction" "detail of the setup violation of u_cap/D"
}

# ---------------------------------------------------------------------------
# Extraction review on the holdcost case
# ---------------------------------------------------------------------------
# The review leaves Vt swaps alone, so here the L and SL twins of BUFx2
# are barred and BUFx3_ASAP7_75t_R is admitted, and round 1 on holdcost
# fixes u_fl/D by upsizing the shared stages. The dont-touch stage
# u_long_3 is then swapped to a slow hold buffer in the scene sessions
# only, which stands in for an extraction that came out worse at the setup
# endpoint u_fl/D. Round 2 reviews round 1 and undoes its setup edits for
# u_fl/D.

set case_dir ""
unit::test holdcost_case_builds {
  set ::case_dir [unit::build_case holdcost]
}

set review ""
unit::test review_round_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set config [unit::case_config holdcost review {}]
  set text [unit::read_text $config]
  unit::check {[string first "BUFx3* " $text] >= 0} "the holdcost configuration bars BUFx3*"
  set text [string map {"BUFx3* " "BUFx3*_L BUFx3*_SL "} $text]
  append text "\ncells -dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}\n"
  unit::write_text $config $text
  set script {
    unit::tool
    unit::need eco_load eco_repair eco_close eco::repair::left eco::scene::broadcast
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair
      set edits {}
      dict for {id info} $eco::repair::registry {
        if {[lindex [dict get $info targets] 0] eq {setup u_fl/D}} {
          lappend edits [dict get $info line]
        }
      }
      eco::scene::broadcast edit [list resize -inst u_long_3 -from BUFx2_ASAP7_75t_R -to HB4xp67_ASAP7_75t_R]
      eco_repair
      set attempts {}
      if {[dict exists $eco::repair::targets {setup u_fl/D} attempts]} {
        set attempts [dict get $eco::repair::targets {setup u_fl/D} attempts]
      }
      set result [dict create edits $edits attempts $attempts left [eco::repair::left] scenes [eco::scene::names]]
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return $result
  }
  set mapping [list @CONFIG@ $config @OUT@ [unit::work review]]
  set ::review [unit::in_child [string map $mapping $script] 420]
  puts "round 1 edits for setup u_fl/D: [dict get $::review edits]"
  puts "attempts for setup u_fl/D in round 2: [dict get $::review attempts]"
}

unit::test review_refusal_puts_extraction_in_front_of_its_text {
  unit::check {$::review ne ""} "the review round ran"
  set edits [dict get $::review edits]
  unit::check {[llength $edits] > 0} "round 1 made a setup edit for u_fl/D"
  foreach line $edits {
    set from [unit::edit_option $line -from]
    set to [unit::edit_option $line -to]
    unit::check {[lindex $line 0] eq "resize" && [regsub {_ASAP7_75t_\w+$} $from ""] ne [regsub {_ASAP7_75t_\w+$} $to ""]} \
      "round 1 edit '$line' is a resize to another size, not a Vt swap"
  }
  set found 0
  foreach attempt [dict get $::review attempts] {
    lassign $attempt move code detail
    if {$code ne "REJECTED_IN_SCENE" || [lindex [split $detail " "] 0] ne "extraction"} {
      continue
    }
    incr found
    set text [string trim [string range $detail [string length extraction] end]]
    unit::check {$text ne ""} "a text follows the token extraction, got '$detail'"
  }
  unit::check {$found > 0} "the review recorded a refusal 'extraction TEXT' for u_fl/D: [dict get $::review attempts]"
}

# Every refused violation left names a scene and a token of the table, and
# no setup violation carries a token.
unit::test review_report_rows_follow_the_token_rules {
  unit::check {$::review ne ""} "the review round ran"
  set scenes [dict get $::review scenes]
  set checked 0
  foreach row [dict get $::review left] {
    set where "[dict get $row scene] [dict get $row kind] [dict get $row object]"
    lassign [detail_parts [dict get $row detail]] head moves
    puts "$where: [dict get $row reason] [dict get $row detail]"
    if {[dict get $row kind] eq "setup"} {
      unit::check {$moves eq ""} "no moves tried for $where"
      lassign [split $head " "] first second
      unit::check {$first ni $::rule_tokens && !($first in $scenes && $second in $::rule_tokens)} \
        "the detail of $where carries no token, got '$head'"
    } elseif {[dict get $row reason] eq "REJECTED_IN_SCENE"} {
      lassign [scene_and_token $head] scene token
      unit::check {$scene in $scenes && $token in $::rule_tokens} "the detail of $where is a scene and a token, got '$head'"
    }
    incr checked
  }
  unit::check {$checked > 0} "a violation is left after the review round"
}

# ---------------------------------------------------------------------------
# Refused split in a round on minitile
# ---------------------------------------------------------------------------
# A 10 ps slew limit in the functional mode makes every net violate, and
# so the new net of any split buffer. The split of en_n is evaluated
# through the tool's own acceptance and the report is written.

set minitile ""
unit::test minitile_round_runs {
  set text [unit::read_text [unit::source_dir cases minitile func.sdc]]
  append text "\nset_max_transition 10 \[current_design\]\n"
  set sdc [unit::write_text [file join [unit::work sdc] func.sdc] $text]
  set config [unit::case_config minitile round {threads 3 route_threads 3}]
  unit::write_text $config [regsub {mode func -sdc \S+} [unit::read_text $config] "mode func -sdc $sdc"]
  set script {
    unit::tool
    unit::need eco_load eco_repair eco_write eco_close eco::repair::evaluate eco::repair::electrical_order \
      eco::repair::electrical_candidates
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      set ::split_move ""
      proc ::eco::repair::electrical_pass {label} {
        if {$label ne "electrical"} {
          return
        }
        set item [lsearch -inline -exact -index 0 [eco::repair::electrical_order] {electrical en_n}]
        if {$item eq ""} {
          error "en_n is not among the electrical violations"
        }
        foreach candidate [eco::repair::electrical_candidates [lindex $item 1]] {
          if {[string match split:* [dict get $candidate move]]} {
            set ::split_move [dict get $candidate move]
            eco::repair::evaluate [list $candidate] electrical
            return
          }
        }
        error "no split candidate for en_n"
      }
      proc ::eco::repair::setup_pass {args} {}
      proc ::eco::repair::hold_pass {label} {}
      proc ::eco::repair::clear_charged_hold {} { return 0 }
      proc ::eco::repair::prove_left {} { return 0 }
      eco_repair
      eco_write -dir @OUT@/result
      set rows {}
      set text [exec python3 -c {
import json, sys
for item in json.load(open(sys.argv[1]))["violations"]:
    print("\t".join(str(item.get(field, "")) for field in ("scene", "kind", "object", "reason", "detail")))
} @OUT@/result/report.json]
      foreach line [split [string trim $text] \n] {
        lassign [split $line \t] scene kind object reason detail
        set net [expr {$kind in {slew cap fanout} ? [unit::object_net $object] : ""}]
        lappend rows [dict create scene $scene kind $kind object $object net $net reason $reason detail $detail]
      }
      set outcome [dict create rows $rows move $::split_move scenes [eco::scene::names]]
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    set outcome
  }
  set ::minitile [unit::in_child [string map [list @CONFIG@ $config @OUT@ [unit::work minitile]] $script] 540]
  puts "split of en_n: [dict get $::minitile move]"
}

unit::test report_gives_scene_and_token_of_the_refused_split {
  unit::check {$::minitile ne ""} "the minitile round ran"
  set move [dict get $::minitile move]
  set scenes [dict get $::minitile scenes]
  set checked 0
  foreach row [dict get $::minitile rows] {
    if {[dict get $row net] ne "en_n"} {
      continue
    }
    set where "[dict get $row scene] [dict get $row kind] [dict get $row object]"
    puts "$where: [dict get $row reason] [dict get $row detail]"
    unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of $where"
    lassign [detail_parts [dict get $row detail]] head moves
    lassign [scene_and_token $head] scene token
    unit::check {$scene in $scenes && $token in $::rule_tokens && [llength [split $head " "]] == 2} \
      "the detail of $where is a scene and a token of the table, got '[dict get $row detail]'"
    unit::equal $moves "$move REJECTED_IN_SCENE $scene $token" "moves tried of $where"
    incr checked
  }
  unit::check {$checked > 0} "a violation of en_n is left"
}
