# ===========================================================================
# bars_runtime.tcl    runtime bar of scripts/bars.tcl
# ===========================================================================

source [file join $unit::repo tests lib bars_inputs.tcl]

# Inputs with every other bar met, whose report gives ROUNDS as its rounds
# member, as JSON text. "none" leaves the member out.
proc runtime_inputs {name rounds} {
  set arguments [inputs $name 1.0]
  set report [lindex $arguments 2]
  set text [unit::read_text $report]
  set member [expr {$rounds eq "none" ? "" : ", \"rounds\": $rounds"}]
  if {[regsub {, *"rounds": \[[^\]]*\]} $text $member text] != 1} {
    error "no rounds member in the written report"
  }
  unit::write_text $report $text
  return $arguments
}

proc round_list {seconds} {
  set entries {}
  set number 0
  foreach value $seconds {
    incr number
    lappend entries "{\"round\": $number, \"mode\": \"normal\", \"seconds\": $value}"
  }
  return "\[[join $entries {, }]\]"
}

proc runtime {name seconds} {
  return [run_bars [concat $::variant [runtime_inputs $name [round_list $seconds]]]]
}

proc expect_failure {result what} {
  unit::check {[dict get $result code] != 0} "bars.tcl fails on $what"
  unit::check {![regexp -line {^PASS bar runtime:} [dict get $result out]]} \
    "no runtime pass on $what: [unit::one_line [dict get $result out]]"
}

# ---------------------------------------------------------------------------
# Met and missed
# ---------------------------------------------------------------------------
unit::test rounds_within_ten_minutes_pass {
  set result [runtime within {412.3 598.0 35.5}]
  set line [expect $result runtime PASS]
  unit::contains $line {"round 1" "round 2" "round 3"} "the met bar names every round"
  unit::equal [dict get $result code] 0 "exit code with every bar met ([unit::one_line [dict get $result out]])"
}

unit::test exactly_six_hundred_seconds_passes {
  set result [runtime at_limit {600.0}]
  expect $result runtime PASS
  unit::equal [dict get $result code] 0 "exit code at the limit"
}

unit::test just_above_the_limit_misses {
  set result [runtime above_limit {600.4}]
  expect $result runtime MISS
  unit::equal [dict get $result code] 1 "exit code with the runtime bar missed"
}

unit::test one_slow_round_misses {
  set result [runtime one_slow {120.0 751.0 80.0}]
  set line [expect $result runtime MISS]
  unit::contains $line {"round 2 751.0 s"} "the missed bar names the slow round"
  unit::equal [dict get $result code] 1 "exit code with the runtime bar missed"
}

# ---------------------------------------------------------------------------
# Checks that cannot run
# ---------------------------------------------------------------------------
unit::test report_without_rounds_fails {
  set result [run_bars [concat $::variant [runtime_inputs no_member none]]]
  expect_failure $result "a report without rounds"
  unit::contains [dict get $result err] {round} "the message names the rounds"
  set result [run_bars [concat $::variant [runtime_inputs empty_list {[]}]]]
  expect_failure $result "a report with an empty round list"
  unit::contains [dict get $result err] {round} "the message names the rounds"
}

unit::test unread_round_time_fails {
  set result [runtime not_a_number {120.0 null}]
  expect_failure $result "a round time that is not a number"
  set result [run_bars [concat $::variant [runtime_inputs no_seconds {[{"round": 1, "mode": "normal"}]}]]]
  expect_failure $result "a round without its time"
}
