# ===========================================================================
# repair_electrical_setup_cost.tcl   setup slack an electrical edit may spend
# ===========================================================================
# timeout: 900

# ---------------------------------------------------------------------------
# Acceptance rule on given figures
# ---------------------------------------------------------------------------
# One slow and one fast scene. The edit's own net violates slew by 10 ps
# and is clean afterwards, so only the setup slack of the one path
# through the edit decides. The setup figures are those at the slow
# scene, and the fast scene keeps its slack.

set slow_scene func:ss
set fast_scene func:ff

proc init_judge {options} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::judge
  namespace eval ::eco::scene {}
  proc ::eco::scene::names {} {
    return [list $::slow_scene $::fast_scene]
  }
  proc ::eco::scene::role {scene} {
    return [expr {$scene eq $::slow_scene ? "slow" : "fast"}]
  }
  eco::repair::init [dict create options $options]
}

# Verdict code of an edit of KIND that moves the setup slack of its path
# at the slow scene from WAS to NOW, in a round that started with the
# worst slack WORST there.
proc verdict {kind was now worst {options {}}} {
  init_judge $options
  set negative [expr {min(0.0, $worst)}]
  set ::eco::repair::round_start [dict create \
    $::slow_scene [dict create wns $worst negative_wns $negative setup_count [expr {$worst < 0 ? 1 : 0}]] \
    $::fast_scene [dict create wns 50.0 negative_wns 0.0 setup_count 0]]
  # the first round: the run starts where the round does
  set ::eco::repair::start $::eco::repair::round_start
  set goal [expr {$kind eq "hold" ? [list pin u_end/D hold] : [list net n_slow]}]
  set candidate [dict create kind $kind move test targets [list [list $kind n_slow]] lines {} sites {} \
    area 0.1 claims {} watch [dict create goal $goal nets {n_slow} setup {u_mid/A} hold {}]]
  set before [dict create $::slow_scene [dict create u_mid/A [list $was 40.0] u_end/D {80.0 -3.0}] \
    $::fast_scene [dict create u_mid/A {120.0 40.0} u_end/D {150.0 -3.0}]]
  set after [dict create $::slow_scene [dict create u_mid/A [list $now 40.0] u_end/D {80.0 2.0}] \
    $::fast_scene [dict create u_mid/A {120.0 40.0} u_end/D {150.0 2.0}]]
  set before_electrical [dict create $::slow_scene [dict create n_slow {-10.0 3.0 2.0}] \
    $::fast_scene [dict create n_slow {-4.0 3.0 2.0}]]
  set after_electrical [dict create $::slow_scene [dict create n_slow {5.0 3.0 2.0}] \
    $::fast_scene [dict create n_slow {8.0 3.0 2.0}]]
  set result [eco::repair::judge $candidate $before $after $before_electrical $after_electrical]
  return [dict get $result code]
}

unit::test cost_within_the_allowance_is_kept {
  unit::equal [verdict electrical -10.0 -14.0 -30.0] ok "path -10 to -14 ps, worst slack -30 ps"
  unit::equal [verdict electrical -10.0 -15.0 -30.0] ok "path -10 to -15 ps, worst slack -30 ps"
}

unit::test cost_beyond_the_allowance_is_refused {
  unit::equal [verdict electrical -10.0 -16.0 -30.0] REJECTED_IN_SCENE "path -10 to -16 ps, worst slack -30 ps"
}

unit::test path_may_not_end_below_the_round_start_worst_slack {
  unit::equal [verdict electrical -28.0 -31.0 -30.0] REJECTED_IN_SCENE "path -28 to -31 ps, worst slack -30 ps"
  unit::equal [verdict electrical -28.0 -30.0 -30.0] ok "path -28 to -30 ps, worst slack -30 ps"
}

unit::test positive_path_may_lose_up_to_the_allowance {
  unit::equal [verdict electrical 3.0 -1.0 -30.0] ok "path 3 to -1 ps, worst slack -30 ps"
  unit::equal [verdict electrical 20.0 16.0 -30.0] ok "path 20 to 16 ps, worst slack -30 ps"
}

# A path that stays at zero or above is not limited, and one with positive
# slack may end up to the allowance below zero.
unit::test positive_path_is_limited_only_below_zero {
  unit::equal [verdict electrical 20.0 14.0 -30.0] ok "path 20 to 14 ps, worst slack -30 ps"
  unit::equal [verdict electrical 20.0 -4.0 -30.0] ok "path 20 to -4 ps, worst slack -30 ps"
  unit::equal [verdict electrical 20.0 -6.0 -30.0] REJECTED_IN_SCENE "path 20 to -6 ps, worst slack -30 ps"
}

# A scene with no negative slack at the start has zero as its floor.
unit::test path_may_not_end_below_zero_where_the_scene_had_no_violation {
  unit::equal [verdict electrical 8.0 4.0 5.0] ok "path 8 to 4 ps, worst slack 5 ps"
  unit::equal [verdict electrical 8.0 -1.0 5.0] REJECTED_IN_SCENE "path 8 to -1 ps, worst slack 5 ps"
}

unit::test option_sets_the_allowance {
  set options {electrical_setup_cost_ps 2}
  unit::equal [verdict electrical -10.0 -11.5 -30.0 $options] ok "path -10 to -11.5 ps with 2 ps allowed"
  unit::equal [verdict electrical -10.0 -12.5 -30.0 $options] REJECTED_IN_SCENE "path -10 to -12.5 ps with 2 ps allowed"
  set options {electrical_setup_cost_ps 12}
  unit::equal [verdict electrical -10.0 -21.0 -30.0 $options] ok "path -10 to -21 ps with 12 ps allowed"
}

unit::test hold_edit_gets_no_allowance {
  unit::equal [verdict hold -10.0 -11.0 -30.0] REJECTED_IN_SCENE "hold edit, path -10 to -11 ps"
  unit::equal [verdict hold 6.0 1.0 -30.0] ok "hold edit, path 6 to 1 ps"
}

# ---------------------------------------------------------------------------
# Repair round on the fanout case
# ---------------------------------------------------------------------------
# The case's fanout limit is lowered to 5, so that each driver's capture
# net violates it and its fix is a buffer in front of some of the
# capture registers. The launch net is held dont-touch, so that every fix
# lies on the paths of one driver alone. The output path is made the
# worst of the block, 60 ps below the capture paths, so that the round
# start's worst slack does not decide. Only the electrical passes run.
# With the default allowance no capture path may lose more than 5 ps at
# the slow corner. With 100 ps allowed the same round must keep a buffer
# that costs more, which shows that the fix exists and what it costs.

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

# Setup slacks at SS of the capture pins and the output under an SDC.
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

proc config_with {label allowance} {
  set text [unit::read_text [file join $::case_dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $::case_dir $file]"] $text]
  }
  set text [regsub {mode func -sdc \S+} $text "mode func -sdc $::sdc"]
  append text "\ndont_touch -nets {launch}\n"
  append text "option electrical_setup_cost_ps $allowance\n"
  return [unit::write_text [file join [unit::work $label] config.tcl] $text]
}

# One round of electrical passes. Returns the capture slacks at the slow
# scene before and after, the round start's worst slack there, the fanout
# violations before and the surviving edits.
proc electrical_round {label allowance} {
  set config [config_with $label $allowance]
  return [unit::in_child [string map [list @CONFIG@ $config @OUT@ [unit::work $label] @PINS@ [capture_pins]] {
    unit::tool
    unit::need eco_load eco_repair eco_close eco::repair::slacks eco::repair::scenes eco::log::surviving \
      eco::repair::setup_pass eco::repair::hold_pass
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      proc ::eco::repair::setup_pass {args} {}
      proc ::eco::repair::hold_pass {args} {}
      set slow [lindex [eco::repair::scenes slow] 0]
      set fanout [llength [eco::scene::request $slow violations fanout 1000]]
      set before [dict get [eco::repair::slacks {@PINS@}] $slow]
      eco_repair
      set after [dict get [eco::repair::slacks {@PINS@}] $slow]
      set worst [dict get $::eco::repair::round_start $slow negative_wns]
      set lines [eco::log::surviving]
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    dict create before $before after $after worst $worst fanout $fanout lines $lines
  }] 600]
}

# Largest loss of setup slack over the capture pins, as {loss pin}.
proc largest_loss {run} {
  set largest {-1e30 ""}
  dict for {pin figures} [dict get $run before] {
    set loss [expr {[lindex $figures 0] - [lindex [dict get $run after $pin] 0]}]
    if {$loss > [lindex $largest 0]} {
      set largest [list $loss $pin]
    }
  }
  return $largest
}

proc buffers {run} {
  return [lsearch -all -inline -index 0 [dict get $run lines] buffer]
}

set generous ""
unit::test generous_allowance_keeps_a_costly_fix {
  unit::check {$::sdc ne ""} "constraints written"
  set ::generous [electrical_round generous 100]
  lassign [largest_loss $::generous] loss pin
  puts [format "100 ps allowed: %d buffers kept, largest loss %.2f ps at %s, round start worst slack %.2f ps" \
    [llength [buffers $::generous]] $loss $pin [dict get $::generous worst]]
  unit::check {[dict get $::generous fanout] > 0} "the slow scene starts with fanout violations"
  unit::check {[llength [buffers $::generous]] > 0} "a buffer is kept"
  unit::check {$loss > 5.0} "a kept buffer costs a capture path more than 5 ps ($loss ps at $pin)"
}

unit::test default_allowance_refuses_it {
  unit::check {$::generous ne ""} "the round with 100 ps allowed ran"
  set run [electrical_round default 5]
  lassign [largest_loss $run] loss pin
  puts [format "5 ps allowed: %d buffers kept, largest loss %.2f ps at %s" [llength [buffers $run]] $loss $pin]
  unit::check {$loss <= 5.0 + 0.01} "no capture path loses more than 5 ps ($loss ps at $pin)"
  set worst [dict get $run worst]
  dict for {pin figures} [dict get $run after] {
    set now [lindex $figures 0]
    set was [lindex [dict get $run before $pin] 0]
    unit::check {$now >= min($was, $worst) - 0.01} "$pin ends at $now ps, not below the worst slack $worst ps"
  }
}
