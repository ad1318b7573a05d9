# ===========================================================================
# bars_setup.tcl      setup bar of scripts/bars.tcl
# ===========================================================================

source [file join $unit::repo tests lib bars_inputs.tcl]

# Moves the measured figures and the tool's report together, so that only
# the setup bar and the other-violations bar see the change. START and ECO
# are lists of scene key delta.
proc setup {name start eco} {
  set changes {}
  foreach {scene key delta} $start {
    lappend changes start $scene $key $delta noise $scene $key $delta before $scene $key $delta
  }
  foreach {scene key delta} $eco {
    lappend changes eco $scene $key $delta after $scene $key $delta
  }
  return [bars $name 1.0 $changes]
}

# ---------------------------------------------------------------------------
# Met
# ---------------------------------------------------------------------------
unit::test cut_and_better_slack_meet_the_bar {
  set result [setup clean {} {}]
  set line [expect $result setup PASS]
  unit::contains $line {"func/SS TNS -100.0 -> -10.0 ps (90% cut)"} "the met bar's text"
  unit::equal [dict get $result code] 0 "exit code with every bar met ([unit::one_line [dict get $result out]])"
}

unit::test equal_worst_slack_is_met {
  set result [setup equal {} {func/SS wns -15.0}]
  expect $result setup PASS
  unit::equal [dict get $result code] 0 "exit code with the start's worst slack kept"
}

unit::test positive_slack_that_shrinks_misses {
  # test/SS starts with no setup violation at +10.0 ps and ends at +9.9 ps
  set result [setup positive {test/SS wns 30.0 test/SS tns 100.0 test/SS setup_count -8} \
    {test/SS wns 14.9 test/SS tns 10.0 test/SS setup_count -2}]
  expect $result setup MISS
  unit::equal [dict get $result code] 1 "exit code with a positive worst slack that shrinks"
}

# ---------------------------------------------------------------------------
# Missed
# ---------------------------------------------------------------------------
unit::test slack_worse_by_a_tenth_of_a_ps_misses {
  set result [setup tenth {} {func/SS wns -15.1}]
  set line [expect $result setup MISS]
  unit::contains $line {"WNS -20.000 -> -20.100 ps"} "the missed bar's text"
  unit::equal [dict get $result code] 1 "exit code with the setup bar missed"
}

unit::test cut_below_seventy_percent_misses {
  set result [setup small_cut {} {test/SS tns -25.0}]
  set line [expect $result setup MISS]
  unit::contains $line {"test/SS TNS -100.0 -> -35.0 ps (65% cut)"} "the missed bar's text"
  unit::equal [dict get $result code] 1 "exit code with the setup bar missed"
}

unit::test new_violation_in_a_clean_scene_misses {
  set result [setup new_violation {test/SS wns 30.0 test/SS tns 100.0 test/SS setup_count -8} \
    {test/SS wns 4.9 test/SS tns 9.9 test/SS setup_count -1}]
  set line [expect $result setup MISS]
  unit::contains $line {"test/SS TNS 0.0 -> -0.1 ps"} "the missed bar's text"
  unit::equal [dict get $result code] 1 "exit code with the setup bar missed"
}
