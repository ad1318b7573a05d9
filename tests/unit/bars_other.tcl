# ===========================================================================
# bars_other.tcl      other-violations bar of scripts/bars.tcl
# ===========================================================================

source [file join $unit::repo tests lib bars_inputs.tcl]

# Noise of the synthetic rerun: its figures differ from the start's by
# these amounts in test/FF, and equal them elsewhere.
set rerun_shift {noise test/FF hold_wns 0.5 noise test/FF hold_count 1}

proc other {name {changes {}} {eco_signoff {}} {noise_signoff {}}} {
  return [bars $name 1.0 [concat $::rerun_shift $changes] {} $eco_signoff $noise_signoff]
}

proc expect_other_miss {result parts} {
  set line [expect $result other MISS]
  unit::contains $line $parts "the missed bar's text"
  unit::equal [dict get $result code] 1 "exit code with the other bar missed"
}

# ---------------------------------------------------------------------------
# Met
# ---------------------------------------------------------------------------
unit::test clean_result_meets_the_bar {
  set result [other clean]
  set line [expect $result other PASS]
  unit::contains $line {"routing markers 0 -> 0" "placement legal" "antenna not applicable (the kit has no antenna rules)"} \
    "the met bar's text"
  unit::equal [dict get $result code] 0 "exit code with every bar met ([unit::one_line [dict get $result out]])"
}

unit::test shifts_within_the_rerun_noise_are_met {
  # hold worst slack 0.5 ps and one hold violator worse than the rerun's
  # (-5.0 against -4.5 ps, 5 against 4), which moved as much from the start
  set result [other within_noise {eco test/FF hold_wns -7.0 eco test/FF hold_count 5}]
  expect $result other PASS
}

unit::test positive_slack_that_shrinks_is_met {
  set result [other shrinking {eco func/FF wns -40.0 eco test/SS hold_wns -9.0}]
  expect $result other PASS
}

# ---------------------------------------------------------------------------
# Slack and violators
# ---------------------------------------------------------------------------
unit::test worse_setup_slack_misses {
  set result [other worse_wns {eco func/SS wns -16.0}]
  expect_other_miss $result {func/SS wns_ps}
}

unit::test new_violators_miss_in_any_scene {
  foreach {scene key} {test/FF setup_count func/SS hold_count func/FF fanout_count test/SS fanout_count} {
    set result [other new_$key [list eco $scene $key 1]]
    expect_other_miss $result [list "$scene $key"]
  }
}

unit::test hold_beyond_the_rerun_noise_misses {
  set result [other hold_beyond {eco test/FF hold_wns -7.1}]
  expect_other_miss $result {test/FF hold_wns_ps}
  set result [other hold_count_beyond {eco test/FF hold_count 6}]
  expect_other_miss $result {test/FF hold_count}
}

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
unit::test new_routing_markers_miss {
  set result [other markers {} {markers 11 routing fail} {}]
  expect_other_miss $result {"routing markers 0 -> 11"}
  set result [other markers_as_rerun {} {markers 3 routing fail} {markers 3 routing fail}]
  expect $result other PASS
}

unit::test opens_shorts_and_outside_wires_miss {
  foreach key {opens shorts inside} {
    set result [other $key {} [list $key 1 routing fail] {}]
    expect_other_miss $result [list "routing $key 0 -> 1"]
  }
}

unit::test illegal_placement_misses {
  set result [other placement {} {placement legal} {}]
  expect_other_miss $result {"placement legal (legal: fail)"}
}

unit::test antenna_not_applicable_is_no_pass {
  set result [other antenna_missing {} {drop_antenna 1} {}]
  expect_other_miss $result {antenna}
  set result [other antenna_new {} {antenna fail} {antenna pass}]
  expect_other_miss $result {"antenna pass -> fail"}
  set result [other antenna_clean {} {antenna pass} {antenna pass}]
  unit::contains [expect $result other PASS] {"antenna clean"} "the met bar's text"
}

unit::test unjudged_routing_or_placement_misses {
  foreach {side settings what} {eco {routing error} "eco routing not judged"
                                noise {drop_routing 1} "noise routing not judged"
                                eco {drop_placement 1} "eco placement not judged"} {
    set eco_settings [expr {$side eq "eco" ? $settings : {}}]
    set noise_settings [expr {$side eq "noise" ? $settings : {}}]
    set result [other unjudged_[string map {" " _} $what] {} $eco_settings $noise_settings]
    expect_other_miss $result [list $what]
  }
}

unit::test bad_signoff_reports_fail {
  set arguments [inputs bad_signoff 1.0 $rerun_shift]
  set dir [file dirname [lindex $arguments 5]]
  set broken [unit::write_text [file join $dir broken.json] "\{\"checks\": "]
  foreach {index file what} [list 5 [file join $dir absent.json] "a missing result report" \
                               6 $broken "a report that does not parse" \
                               6 [lindex $arguments 5] "the result's report as the rerun's"] {
    set result [run_bars [concat $::variant [lreplace $arguments $index $index $file]]]
    unit::check {[dict get $result code] != 0} "bars.tcl fails on $what"
    unit::check {[string match "*sign-off*" [dict get $result err]]} \
      "the message on $what names sign-off: [unit::one_line [dict get $result err]]"
  }
  set result [run_bars [concat $::variant [lrange $arguments 0 end-1]]]
  unit::check {[dict get $result code] != 0} "bars.tcl fails without the rerun's sign-off report"
}

unit::test unread_measured_figure_fails {
  set arguments [inputs unread_figure 1.0 $rerun_shift]
  set table [lindex $arguments 3]
  set text [unit::read_text $table]
  set lines [split [string trimright $text \n] \n]
  set row [split [lindex $lines 1] \t]
  lset row [lsearch $::header hold_count] -
  lset lines 1 [join $row \t]
  unit::write_text $table "[join $lines \n]\n"
  set result [run_bars [concat $::variant $arguments]]
  unit::check {[dict get $result code] != 0} "bars.tcl fails on a figure that is no number"
  unit::check {[string match "*not a number*" [dict get $result err]]} \
    "the message names the figure: [unit::one_line [dict get $result err]]"
}
