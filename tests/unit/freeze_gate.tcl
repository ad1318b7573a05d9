# ===========================================================================
# freeze_gate.tcl     dont-touch gate of scripts/freeze.tcl
# ===========================================================================

set scenes {func/SS func/FF test/SS test/FF}
set table_header {label variant mode corner status wns_ps slew_count cap_count fanout_count dont_touch_count}
set list_header {pin net kind value limit reason}
set clock_row "clk_root/A\tclk\tslew\t96.2\t80.0\tclock net (func test)"

# ---------------------------------------------------------------------------
# Synthetic measurements
# ---------------------------------------------------------------------------

# Stand-in configuration with the scenes above, on empty inputs.
proc write_config {dir} {
  foreach file {unit.odb unit.v SS.lib FF.lib SS.spef FF.spef unit.sdc} {
    unit::write_text [file join $dir $file] ""
  }
  set text "design   unit\ndatabase unit.odb\nnetlist  unit.v\n"
  append text "corner SS -role slow -spef SS.spef -liberty {SS.lib}\n"
  append text "corner FF -role fast -spef FF.spef -liberty {FF.lib}\n"
  append text "mode func -sdc unit.sdc\nmode test -sdc unit.sdc\n"
  return [unit::write_text [file join $dir config.tcl] $text]
}

# A measurement folder whose lists hold ROWS by scene (tab-separated
# lines). The table counts each list's rows unless COUNTS says otherwise.
proc write_measurement {dir {rows {}} {counts {}}} {
  set lines [list [join $::table_header \t]]
  foreach scene $::scenes {
    lassign [split $scene /] mode corner
    set listed [expr {[dict exists $rows $scene] ? [dict get $rows $scene] : {}}]
    set count [expr {[dict exists $counts $scene] ? [dict get $counts $scene] : [llength $listed]}]
    lappend lines [join [list start unit $mode $corner ok 10.0 [llength $listed] 0 0 $count] \t]
    set text [join [concat [list [join $::list_header \t]] $listed] \n]
    unit::write_text [file join $dir ${mode}_${corner}_dont_touch.tsv] "$text\n"
  }
  unit::write_text [file join $dir measure.tsv] "[join $lines \n]\n"
  return $dir
}

proc freeze {name {rows {}} {counts {}} {edit {}}} {
  set dir [unit::work $name]
  set config [write_config $dir]
  set measure [write_measurement [file join $dir measure] $rows $counts]
  if {$edit ne ""} {
    apply [list {measure config} $edit] $measure $config
  }
  return [run_freeze -check $config $measure]
}

proc run_freeze {args} {
  set script [file join $unit::repo scripts freeze.tcl]
  if {![file exists $script]} {
    error "scripts/freeze.tcl is missing"
  }
  set out [file join [unit::work output] stdout.txt]
  set err [file join [unit::work output] stderr.txt]
  set code 0
  if {[catch {exec tclsh $script {*}$args > $out 2> $err} message options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      error "freeze.tcl did not run: $message"
    }
    set code [lindex $status 2]
  }
  return [dict create code $code out [unit::read_text $out] err [unit::read_text $err]]
}

proc expect_refused {result what {parts {}}} {
  unit::equal [dict get $result code] 1 "exit code on $what"
  unit::contains [dict get $result out] {"FREEZE FAIL"} "the verdict on $what"
  unit::check {![string match "*FREEZE PASS*" [dict get $result out]]} "no pass on $what"
  unit::contains "[dict get $result out] [dict get $result err]" $parts "the message on $what"
}

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
unit::test empty_lists_pass_without_writing {
  set manifest [file join $unit::repo designs compute_tile MANIFEST]
  set before [expr {[file exists $manifest] ? [unit::sha256 $manifest] : ""}]
  set result [freeze empty]
  unit::equal [dict get $result code] 0 "exit code with empty lists ([unit::one_line [dict get $result err]])"
  unit::contains [dict get $result out] {"FREEZE PASS" "4 scenes"} "the verdict"
  set after [expr {[file exists $manifest] ? [unit::sha256 $manifest] : ""}]
  unit::equal $after $before "the manifest after a -check run"
}

unit::test one_listed_violator_fails {
  set result [freeze listed [dict create test/FF [list $clock_row]]]
  expect_refused $result "a clock-net violator" {test/FF clk_root/A "clock net (func test)" "1 slew"}
}

unit::test every_scene_is_read {
  foreach scene $scenes {
    set result [freeze in_[string map {/ _} $scene] [dict create $scene [list $clock_row]]]
    expect_refused $result "a violator in $scene" [list $scene]
  }
}

# ---------------------------------------------------------------------------
# Inputs that cannot be judged
# ---------------------------------------------------------------------------
unit::test missing_list_fails {
  set result [freeze missing_list {} {} {file delete [file join $measure test_SS_dont_touch.tsv]}]
  expect_refused $result "a missing list" {test_SS_dont_touch.tsv}
}

unit::test unparsed_rows_fail {
  foreach {name row} [list \
      short_row   "clk_root/A\tclk\tslew\t96.2\t80.0" \
      bad_value   "clk_root/A\tclk\tslew\tfast\t80.0" \
      bad_kind    "clk_root/A\tclk\thold\t96.2\t80.0\tclock net (func)" \
      no_reason   "clk_root/A\tclk\tslew\t96.2\t80.0\t-"] {
    set result [freeze $name [dict create func/FF [list $row]]]
    expect_refused $result "row $name" {unparsed}
  }
}

unit::test wrong_header_fails {
  set result [freeze header {} {} {
    unit::write_text [file join $measure func_SS_dont_touch.tsv] "pin\tkind\tvalue\n"
  }]
  expect_refused $result "a list with another header" {header}
}

unit::test count_mismatch_fails {
  set result [freeze fewer_rows {} [dict create func/SS 1]]
  expect_refused $result "a table that counts a row the list lacks" {func_SS_dont_touch.tsv}
  set result [freeze more_rows [dict create func/SS [list $clock_row]] [dict create func/SS 0]]
  expect_refused $result "a list with a row the table does not count" {func_SS_dont_touch.tsv}
}

unit::test unmeasured_scene_fails {
  set result [freeze failed_scene {} {} {
    set path [file join $measure measure.tsv]
    unit::write_text $path [string map {"\ttest\tFF\tok\t" "\ttest\tFF\tfail\t"} [unit::read_text $path]]
  }]
  expect_refused $result "a scene that did not measure" {test/FF}
  set result [freeze dropped_scene {} {} {
    set path [file join $measure measure.tsv]
    set lines [lsearch -all -inline -not [split [unit::read_text $path] \n] "*\tfunc\tFF\t*"]
    unit::write_text $path [join $lines \n]
  }]
  expect_refused $result "a table without func/FF" {func/FF}
}

unit::test older_table_fails {
  set result [freeze older {} {} {
    set path [file join $measure measure.tsv]
    set lines {}
    foreach line [split [string trimright [unit::read_text $path] \n] \n] {
      lappend lines [join [lrange [split $line \t] 0 end-1] \t]
    }
    unit::write_text $path "[join $lines \n]\n"
  }]
  expect_refused $result "a table without the dont-touch count" {dont_touch_count}
}

unit::test bad_configuration_fails {
  set result [freeze bad_config {} {} {
    unit::write_text $config "design unit\nread_verilog unit.v\n"
  }]
  expect_refused $result "an unknown configuration command" {configuration}
  set result [run_freeze -check]
  unit::check {[dict get $result code] != 0} "freeze.tcl fails without arguments"
}
