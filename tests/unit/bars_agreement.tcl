# ===========================================================================
# bars_agreement.tcl  agreement bars of scripts/bars.tcl
# ===========================================================================

source [file join $unit::repo tests lib bars_inputs.tcl]

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
unit::test variant_is_not_listed {
  set path [file join $unit::repo tests known_misses.txt]
  if {[file exists $path]} {
    foreach line [split [unit::read_text $path] \n] {
      unit::check {![string match "bar/$::variant/*" $line]} "tests/known_misses.txt lists no bar/$::variant key: $line"
    }
  }
}

unit::test all_agree_passes {
  set result [bars all_agree 1.0]
  expect $result agree PASS
  expect $result agree_after PASS
  unit::equal [dict get $result code] 0 "exit code with every bar met ([unit::one_line [dict get $result out]])"
}

unit::test after_beyond_tolerance_misses {
  foreach key $::slack_keys {
    set result [bars after_$key 1.0 [list after test/FF $key 1.5]]
    expect $result agree PASS
    expect_named $result agree_after test/FF
  }
}

unit::test before_beyond_tolerance_misses {
  foreach key $::slack_keys {
    set result [bars before_$key 1.0 [list before func/SS $key -1.5]]
    expect $result agree_after PASS
    expect_named $result agree func/SS
  }
}

unit::test within_tolerance_passes {
  set changes {}
  foreach key $::slack_keys {
    lappend changes after test/SS $key 0.5 before func/FF $key -0.5
  }
  set result [bars within 1.0 $changes]
  expect $result agree PASS
  expect $result agree_after PASS
  unit::equal [dict get $result code] 0 "exit code within the tolerance"
}

unit::test count_off_by_one_misses {
  foreach key $::count_keys {
    set result [bars after_$key 1.0 [list after func/FF $key 1]]
    expect $result agree PASS
    expect_named $result agree_after func/FF
    set result [bars before_$key 1.0 [list before test/SS $key 1]]
    expect $result agree_after PASS
    expect_named $result agree test/SS
  }
}

unit::test tolerance_read_from_configuration {
  set changes [list after func/SS wns 2.0 before test/FF hold_wns -2.0]
  set result [bars tolerance_3 3 $changes]
  expect $result agree PASS
  expect $result agree_after PASS
  unit::equal [dict get $result code] 0 "exit code with tolerance 3"
  set result [bars tolerance_1 1 $changes]
  expect_named $result agree_after func/SS
  expect_named $result agree test/FF
  # the default tolerance of 1.0 ps applies without the option
  set result [bars tolerance_default "" $changes]
  expect $result agree_after MISS
}

unit::test missing_after_fails {
  set result [bars no_after 1.0 {} {func/FF}]
  unit::check {[dict get $result code] != 0} "bars.tcl fails without after figures"
  set message [dict get $result err]
  unit::check {[string match "*after*" $message] && [names_scene $message func/FF]} \
    "the message names the missing after figures of func/FF: [unit::one_line $message]"
}

unit::test bad_configuration_fails {
  set arguments [inputs bad_config 1.0]
  set given [lindex $arguments 4]
  set dir [file dirname $given]
  set broken [unit::write_text [file join $dir broken.tcl] "design unit\nread_verilog unit.v\n"]
  set lost [unit::write_text [file join $dir lost.tcl] \
    [string map {"database unit.odb" "database gone.odb"} [unit::read_text $given]]]
  foreach {config what} [list [file join $dir absent.tcl] "a missing file" $dir "a folder" \
                           $broken "an unknown command" $lost "a missing database"] {
    set result [run_bars [concat $::variant [lreplace $arguments 4 4 $config]]]
    unit::check {[dict get $result code] != 0} "bars.tcl fails on $what as configuration"
    unit::check {[string match "*configuration*" [dict get $result err]]} \
      "the message on $what names the configuration: [unit::one_line [dict get $result err]]"
  }
  set result [run_bars [concat $::variant [lreplace $arguments 4 4]]]
  unit::check {[dict get $result code] != 0} "bars.tcl fails without a configuration argument"
}
