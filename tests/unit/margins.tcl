# ===========================================================================
# margins.tcl         auto hold and slew margins
# ===========================================================================
# timeout: 900

proc margins_from {options} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::set_noise eco::repair::set_margins
  eco::repair::init [dict create options $options]
  set eco::repair::errors [dict create hold {} slew_pct {}]
}

# ---------------------------------------------------------------------------
# Auto margins
# ---------------------------------------------------------------------------
unit::test floor_before_the_first_extraction {
  margins_from {hold_margin_ps auto slew_margin_pct auto}
  eco::repair::set_noise none none
  eco::repair::set_margins
  unit::near [dict get [eco::repair::margins] hold] 2.0 1e-9 "hold margin"
  unit::near [dict get [eco::repair::margins] slew_pct] 2.0 1e-9 "slew margin"
  unit::contains [join $eco::repair::notes "\n"] {rerun_hold_ps} "note that no rerun shift was given"
}

unit::test rerun_shift_raises_the_floor {
  margins_from {hold_margin_ps auto slew_margin_pct auto}
  eco::repair::set_noise 3.5 2.5
  eco::repair::set_margins
  unit::near [dict get [eco::repair::margins] hold] 3.5 1e-9 "hold margin"
  unit::near [dict get [eco::repair::margins] slew_pct] 2.5 1e-9 "slew margin"
}

unit::test larger_of_rerun_shift_and_estimate_error {
  margins_from {hold_margin_ps auto slew_margin_pct auto}
  eco::repair::set_noise 1.5 0.5
  set errors {}
  for {set i 1} {$i <= 20} {incr i} {
    lappend errors [expr {$i * 0.1}]
  }
  set eco::repair::errors [dict create hold $errors slew_pct $errors]
  eco::repair::set_margins
  unit::near [dict get [eco::repair::margins] hold] 1.9 1e-9 "hold margin, the 95th percentile"
  unit::near [dict get [eco::repair::margins] slew_pct] 1.9 1e-9 "slew margin, the 95th percentile"
  eco::repair::set_noise 2.4 none
  eco::repair::set_margins
  unit::near [dict get [eco::repair::margins] hold] 2.4 1e-9 "hold margin, the rerun shift"
}

unit::test fixed_margins_ignore_the_rerun {
  margins_from {hold_margin_ps 5 slew_margin_pct 3}
  eco::repair::set_noise 7.0 4.0
  eco::repair::set_margins
  unit::near [dict get [eco::repair::margins] hold] 5.0 1e-9 "hold margin"
  unit::near [dict get [eco::repair::margins] slew_pct] 3.0 1e-9 "slew margin"
}

# ---------------------------------------------------------------------------
# Configuration to the repair
# ---------------------------------------------------------------------------
unit::test eco_load_passes_the_rerun_shift {
  set case_dir [unit::case minitile]
  set config [unit::write_text [file join [unit::work] rerun.tcl] \
    "[unit::read_text $case_dir/config.tcl]\noption rerun_hold_ps 3.5\n"]
  set text [unit::read_text $config]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  unit::write_text $config $text
  set margins [unit::in_child [string map [list @CONFIG@ $config @DIR@ [file join [unit::work] load]] {
    unit::tool
    eco_load -config @CONFIG@ -dir @DIR@
    eco::repair::set_margins
    set margins [eco::repair::margins]
    eco_close
    set margins
  }]]
  unit::near [dict get $margins hold] 3.5 1e-9 "hold margin after eco_load"
  unit::near [dict get $margins slew_pct] 2.0 1e-9 "slew margin after eco_load"
}
