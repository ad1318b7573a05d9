# ===========================================================================
# bars_agreement.tcl  agreement bars of scripts/bars.tcl
# ===========================================================================

# The variant is one that tests/known_misses.txt never lists, so that no
# bar of these runs counts as a known miss.
set variant unit
set scenes {func/SS func/FF test/SS test/FF}
set header {label variant mode corner status wns_ps tns_ps setup_count hold_wns_ps hold_tns_ps
  hold_count slew_count cap_count fanout_count area_um2 nets_checked}
set slack_keys {wns tns hold_wns hold_tns}
set count_keys {setup_count hold_count slew_count cap_count}

# ---------------------------------------------------------------------------
# Synthetic figures
# ---------------------------------------------------------------------------

# Figures by report key. Every bar other than the agreement bars is met by
# the eco figures against these start and noise figures.
proc start_figures {corner} {
  if {$corner eq "SS"} {
    return [dict create wns -20.0 tns -100.0 setup_count 8 hold_wns 15.0 hold_tns 0.0 hold_count 0 \
      slew_count 0 cap_count 0 fanout_count 0 area 1000.0]
  }
  return [dict create wns 50.0 tns 0.0 setup_count 0 hold_wns -5.0 hold_tns -12.0 hold_count 3 \
    slew_count 0 cap_count 0 fanout_count 0 area 1000.0]
}

proc eco_figures {corner} {
  if {$corner eq "SS"} {
    return [dict create wns -5.0 tns -10.0 setup_count 2 hold_wns 10.0 hold_tns 0.0 hold_count 0 \
      slew_count 0 cap_count 0 fanout_count 0 area 1020.0]
  }
  return [dict create wns 55.0 tns 0.0 setup_count 0 hold_wns 2.0 hold_tns 0.0 hold_count 0 \
    slew_count 0 cap_count 0 fanout_count 0 area 1020.0]
}

proc figures_of {kind} {
  set table [dict create]
  foreach scene $::scenes {
    lassign [split $scene /] mode corner
    dict set table $scene [${kind}_figures $corner]
  }
  return $table
}

proc write_table {path label table} {
  set lines [list [join $::header \t]]
  dict for {scene figures} $table {
    lassign [split $scene /] mode corner
    set row [list $label $::variant $mode $corner ok]
    foreach key {wns tns setup_count hold_wns hold_tns hold_count slew_count cap_count fanout_count area} {
      lappend row [dict get $figures $key]
    }
    lappend row 250
    lappend lines [join $row \t]
  }
  unit::write_text $path "[join $lines \n]\n"
}

proc json_object {figures} {
  set members {}
  dict for {key value} $figures {
    lappend members "\"$key\": $value"
  }
  return "{[join $members {, }]}"
}

# Report with scenes named mode:corner. A scene listed in WITHOUT_AFTER
# gets no after figures.
proc write_report {path before after {without_after {}}} {
  set members {}
  foreach scene $::scenes {
    set sides [list "\"before\": [json_object [dict get $before $scene]]"]
    if {$scene ni $without_after} {
      lappend sides "\"after\": [json_object [dict get $after $scene]]"
    }
    lappend members "\"[string map {/ :} $scene]\": {[join $sides {, }]}"
  }
  unit::write_text $path "{\"design\": \"unit\", \"scenes\": {[join $members {, }]},\
    \"violations\": \[\], \"unfixable\": \[\], \"unfixable_limit\": 10, \"notes\": \[\]}\n"
}

# Configuration in the form of the tile's, on empty stand-in inputs,
# because the reader only checks that its files exist.
proc write_config {dir tolerance} {
  foreach file {unit.odb unit.v SS.lib FF.lib SS.spef FF.spef unit.sdc} {
    unit::write_text [file join $dir $file] ""
  }
  set text "design   unit\ndatabase unit.odb\nnetlist  unit.v\n\n"
  append text "corner SS -role slow -spef SS.spef -liberty {SS.lib}\n"
  append text "corner FF -role fast -spef FF.spef -liberty {FF.lib}\n\n"
  append text "mode func -sdc unit.sdc\nmode test -sdc unit.sdc\n\n"
  append text "option threads             2\n"
  if {$tolerance ne ""} {
    append text "option scene_tolerance_ps $tolerance\n"
  }
  return [unit::write_text [file join $dir config.tcl] $text]
}

# Writes one run's inputs into its own folder. CHANGES is a list of
# side scene key delta, side being before or after in the report.
proc inputs {name tolerance {changes {}} {without_after {}}} {
  set dir [unit::work $name]
  set start [figures_of start]
  set eco [figures_of eco]
  set before $start
  set after $eco
  foreach {side scene key delta} $changes {
    dict set $side $scene $key [expr {[dict get [set $side] $scene $key] + $delta}]
  }
  write_table [file join $dir start.tsv] start $start
  write_table [file join $dir eco.tsv] eco $eco
  write_table [file join $dir noise.tsv] noise $start
  write_report [file join $dir report.json] $before $after $without_after
  set config [write_config $dir $tolerance]
  return [list [file join $dir start.tsv] [file join $dir eco.tsv] [file join $dir report.json] \
    [file join $dir noise.tsv] $config]
}

# ---------------------------------------------------------------------------
# Running bars.tcl
# ---------------------------------------------------------------------------
proc run_bars {arguments} {
  if {[auto_execok tclsh] eq ""} {
    error "tclsh is not on PATH"
  }
  set script [file join $unit::repo scripts bars.tcl]
  if {![file exists $script]} {
    error "scripts/bars.tcl is missing"
  }
  set dir [unit::work output]
  set out [file join $dir stdout.txt]
  set err [file join $dir stderr.txt]
  set code 0
  if {[catch {exec tclsh $script {*}$arguments > $out 2> $err} message options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      error "bars.tcl did not run: $message"
    }
    set code [lindex $status 2]
  }
  return [dict create code $code out [unit::read_text $out] err [unit::read_text $err]]
}

proc bars {name tolerance {changes {}} {without_after {}}} {
  return [run_bars [concat $::variant [inputs $name $tolerance $changes $without_after]]]
}

# The line of one bar: its verdict and text.
proc bar {result name} {
  set lines [lsearch -all -inline -regexp [split [dict get $result out] \n] "^(PASS|MISS) bar $name:"]
  if {[llength $lines] != 1} {
    error "no single line for bar $name in: [unit::one_line [dict get $result out]] [unit::one_line [dict get $result err]]"
  }
  set line [lindex $lines 0]
  if {[string match "*known miss*" $line]} {
    error "bar $name counts as a known miss: $line"
  }
  return $line
}

proc expect {result name verdict} {
  set line [bar $result $name]
  unit::check {[string match "$verdict bar $name:*" $line]} "bar $name gives $verdict: $line"
  return $line
}

# A missed bar names its scene, in either of the two spellings.
proc names_scene {line scene} {
  return [expr {[string first $scene $line] >= 0 || [string first [string map {/ :} $scene] $line] >= 0}]
}

proc expect_named {result name scene} {
  set line [expect $result $name MISS]
  unit::check {[names_scene $line $scene]} "bar $name names $scene: $line"
  foreach other $::scenes {
    if {$other ne $scene} {
      unit::check {![names_scene $line $other]} "bar $name does not name $other: $line"
    }
  }
  unit::equal [dict get $result code] 1 "exit code with a missed bar"
}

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
  set dir [file dirname [lindex $arguments end]]
  set broken [unit::write_text [file join $dir broken.tcl] "design unit\nread_verilog unit.v\n"]
  set lost [unit::write_text [file join $dir lost.tcl] \
    [string map {"database unit.odb" "database gone.odb"} [unit::read_text [lindex $arguments end]]]]
  foreach {config what} [list [file join $dir absent.tcl] "a missing file" $dir "a folder" \
                           $broken "an unknown command" $lost "a missing database"] {
    set result [run_bars [concat $::variant [lrange $arguments 0 end-1] [list $config]]]
    unit::check {[dict get $result code] != 0} "bars.tcl fails on $what as configuration"
    unit::check {[string match "*configuration*" [dict get $result err]]} \
      "the message on $what names the configuration: [unit::one_line [dict get $result err]]"
  }
  set result [run_bars [concat $::variant [lrange $arguments 0 end-1]]]
  unit::check {[dict get $result code] != 0} "bars.tcl fails without a configuration argument"
}
