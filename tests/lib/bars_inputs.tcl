# ===========================================================================
# bars_inputs.tcl     synthetic inputs and runs of scripts/bars.tcl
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

# Figures by report key. Every bar is met by the eco figures against these
# start and noise figures.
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
    \"violations\": \[\], \"unfixable\": \[\], \"unfixable_limit\": 10, \"notes\": \[\],\
    \"rounds\": \[{\"round\": 1, \"mode\": \"normal\", \"seconds\": 12.5}\]}\n"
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

# ---------------------------------------------------------------------------
# Sign-off reports
# ---------------------------------------------------------------------------

# Sign-off's report.json of --only routing,placement,antenna on DATABASE,
# clean unless SETTINGS says otherwise: markers, opens, shorts and inside
# counts, routing and antenna status, a failing placement item, or
# drop_CHECK to leave a check out.
proc write_signoff {path database settings} {
  set value [dict merge [dict create markers 0 opens 0 shorts 0 inside 0 routing pass \
    placement "" antenna n/a] $settings]
  set item {{"name": "%s", "status": "%s", "text": "%s"}}
  set routing_items [list \
    [format $item inside pass "[dict get $value inside] signal nets have a wire or pin wholly outside the die"] \
    [format $item opens pass "[dict get $value opens] of 250 signal nets open"] \
    [format $item rules pass "[dict get $value markers] violations"] \
    [format $item shorts pass "[dict get $value shorts] shorts"]]
  set markers [dict get $value markers]
  set routing [format {{"status": "%s", "seconds": 1.0, "items": [%s], "figures": {"router_violations": {"value": %s, "recorded": false, "scale": null}}, "notes": []}} \
    [dict get $value routing] [join $routing_items {, }] $markers]

  set placement_items {}
  foreach name {placed inside legal taps} {
    set status [expr {$name eq [dict get $value placement] ? "fail" : "pass"}]
    lappend placement_items [format $item $name $status "$name: $status"]
  }
  set placement_status [expr {[dict get $value placement] eq "" ? "pass" : "fail"}]
  set placement [format {{"status": "%s", "seconds": 1.0, "items": [%s], "figures": {}, "notes": []}} \
    $placement_status [join $placement_items {, }]]

  set antenna_note [expr {[dict get $value antenna] eq "n/a" ? {"the kit has no antenna rules"} : ""}]
  set antenna [format {{"status": "%s", "seconds": 1.0, "items": [], "figures": {}, "notes": [%s]}} \
    [dict get $value antenna] $antenna_note]

  set checks {}
  foreach name {routing placement antenna} {
    if {![dict exists $settings drop_$name]} {
      lappend checks "\"$name\": [set $name]"
    }
  }
  unit::write_text $path "{\"version\": \"1.6d\", \"name\": \"unit\", \"verdict\": \"PARTIAL\",\
    \"figures\": {}, \"checks\": {[join $checks {, }]}, \"inputs\": {\"$database\": \"0\", \"unit.json\": \"1\"}}\n"
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Writes one run's inputs into its own folder. CHANGES is a list of side
# scene key delta, side being before or after in the report, or start, eco
# or noise in the measured tables. ECO_SIGNOFF and NOISE_SIGNOFF are
# settings of write_signoff.
proc inputs {name tolerance {changes {}} {without_after {}} {eco_signoff {}} {noise_signoff {}}} {
  set dir [unit::work $name]
  set start [figures_of start]
  set eco [figures_of eco]
  set noise $start
  set before $start
  set after $eco
  foreach {side scene key delta} $changes {
    dict set $side $scene $key [expr {[dict get [set $side] $scene $key] + $delta}]
  }
  write_table [file join $dir start.tsv] start $start
  write_table [file join $dir eco.tsv] eco $eco
  write_table [file join $dir noise.tsv] noise $noise
  write_report [file join $dir report.json] $before $after $without_after
  set config [write_config $dir $tolerance]
  write_signoff [file join $dir eco_signoff.json] eco.odb $eco_signoff
  write_signoff [file join $dir noise_signoff.json] noise.odb $noise_signoff
  return [list [file join $dir start.tsv] [file join $dir eco.tsv] [file join $dir report.json] \
    [file join $dir noise.tsv] $config [file join $dir eco_signoff.json] [file join $dir noise_signoff.json]]
}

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

proc bars {name tolerance {changes {}} {without_after {}} {eco_signoff {}} {noise_signoff {}}} {
  return [run_bars [concat $::variant [inputs $name $tolerance $changes $without_after $eco_signoff $noise_signoff]]]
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
