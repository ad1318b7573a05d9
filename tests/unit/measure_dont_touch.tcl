# ===========================================================================
# measure_dont_touch.tcl  dont-touch violators of the measurement
# ===========================================================================
# timeout: 600

set case_dir [unit::case minitile]
set source [unit::source_dir cases minitile]

# A 1 ps slew limit makes every pin a violator, so that each kind of
# dont-touch net shows up. The test mode adds a clock at u_back/u_fan/Y,
# which makes en_n a clock net in that mode only.
proc write_sdc {dir} {
  set text "set clock_period 900\n"
  append text "if {\$TILE_MODE eq \"test\"} {\n"
  append text "    source $::source/test.sdc\n"
  append text "    create_clock -name side -period 900 \[get_pins u_back/u_fan/Y\]\n"
  append text "} else {\n"
  append text "    source $::source/func.sdc\n"
  append text "}\n"
  append text "set_max_transition 1 \[current_design\]\n"
  return [unit::write_text [file join $dir tight.sdc] $text]
}

# Runs scripts/measure.sh on the case in both modes, at SS and FF on the
# case's one SPEF. Returns the exit code and the output folder.
proc measure {name {config ""}} {
  set dir [unit::work $name]
  file mkdir [file join $dir spef]
  foreach corner {SS FF} {
    file delete [file join $dir spef $corner.spef]
    file link -symbolic [file join $dir spef $corner.spef] [file join $::case_dir routed.spef]
  }
  if {$config eq ""} {
    set config [file join $::case_dir config.tcl]
  }
  set out [file join $dir out]
  set environment [list MEASURE_TOP=minitile MEASURE_SDC=[write_sdc $dir] MEASURE_CONFIG=$config \
    "MEASURE_MODES=func test" "MEASURE_CORNERS=SS FF" MEASURE_DB=[file join $::case_dir routed.odb] \
    MEASURE_SPEF_DIR=[file join $dir spef] MEASURE_TIMEOUT=240]
  set code 0
  if {[catch {exec env {*}$environment bash [file join $unit::repo scripts measure.sh] -j 2 small unit \
                $dir $out > [file join $dir measure.log] 2>@1} message options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      error "measure.sh did not run: $message"
    }
    set code [lindex $status 2]
  }
  return [list $code $out]
}

proc read_rows {path} {
  set rows {}
  set lines [split [string trimright [unit::read_text $path] \n] \n]
  set header [split [lindex $lines 0] \t]
  foreach line [lrange $lines 1 end] {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc rows_on {rows net} {
  set found {}
  foreach row $rows {
    if {[dict get $row net] eq $net} {
      lappend found $row
    }
  }
  return $found
}

lassign [measure tight] measured out

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
unit::test every_violator_is_listed {
  unit::equal $measured 0 "measure.sh exit code (see [file join [file dirname $out] measure.log])"
  foreach row [read_rows [file join $out measure.tsv]] {
    set scene [dict get $row mode]_[dict get $row corner]
    set listed [read_rows [file join $out ${scene}_electrical.tsv]]
    set total [expr {[dict get $row slew_count] + [dict get $row cap_count] + [dict get $row fanout_count]}]
    unit::check {$total > 100} "$scene has the violators that the 1 ps limit makes ($total)"
    unit::equal [llength $listed] $total "violators listed in $scene"
    set dont_touch [read_rows [file join $out ${scene}_dont_touch.tsv]]
    unit::equal [llength $dont_touch] [dict get $row dont_touch_count] "dont-touch count of $scene"
  }
}

unit::test reasons_follow_the_tool {
  set rows [read_rows [file join $out func_SS_dont_touch.tsv]]
  foreach {net reason} {clk "clock net (func test)*" tie_lo "pin of macro u_ram*" en_n "clock net (test)*"} {
    set found [rows_on $rows $net]
    unit::check {[llength $found] > 0} "a func/SS violator on $net is dont-touch"
    foreach row $found {
      unit::check {[string match $reason [dict get $row reason]]} "reason on $net: [dict get $row reason]"
    }
  }
  set instance 0
  foreach row $rows {
    if {[string match "*dont-touch instance u_back/u_fp*" [dict get $row reason]]} {
      incr instance
    }
  }
  unit::check {$instance > 0} "a violator on a net of the configured instance u_back/u_fp is listed"
}

unit::test ordinary_nets_are_left_out {
  set all [read_rows [file join $out func_SS_electrical.tsv]]
  set listed [read_rows [file join $out func_SS_dont_touch.tsv]]
  set clocks {}
  foreach file [glob [file join $out *_clock_nets.txt]] {
    lappend clocks {*}[split [unit::read_text $file] \n]
  }
  set plain {}
  foreach row $all {
    if {[dict get $row reason] eq "-" && [dict get $row net] ni $clocks} {
      lappend plain [dict get $row net]
    }
  }
  unit::check {[llength $plain] > 0} "func/SS has violators on ordinary nets"
  foreach net [lsort -unique $plain] {
    unit::equal [llength [rows_on $listed $net]] 0 "dont-touch rows on the ordinary net $net"
  }
}

unit::test freeze_refuses_the_measurement {
  set dir [unit::work freeze]
  foreach file {unit.odb unit.v SS.lib FF.lib SS.spef FF.spef unit.sdc} {
    unit::write_text [file join $dir $file] ""
  }
  set text "design unit\ndatabase unit.odb\nnetlist unit.v\n"
  append text "corner SS -role slow -spef SS.spef -liberty {SS.lib}\n"
  append text "corner FF -role fast -spef FF.spef -liberty {FF.lib}\n"
  append text "mode func -sdc unit.sdc\nmode test -sdc unit.sdc\n"
  set config [unit::write_text [file join $dir config.tcl] $text]
  set failed [catch {exec tclsh [file join $unit::repo scripts freeze.tcl] -check $config $out 2>@1} result]
  unit::check {$failed} "freeze.tcl fails on the measurement"
  unit::contains $result {"FREEZE FAIL" "clock net (test)" "pin of macro u_ram" "test/FF"} "the refusal"
}

unit::test missing_configuration_fails {
  lassign [measure no_config [file join [unit::work no_config] absent.tcl]] code no_config_out
  unit::check {$code != 0} "measure.sh fails without its configuration"
  unit::check {![file exists [file join $no_config_out func_SS_dont_touch.tsv]]} "no dont-touch list is written"
}
