# ===========================================================================
# config_errors.tcl   configuration file errors and defaults
# ===========================================================================

set case_dir [unit::case minitile]
set case_src [unit::source_dir cases minitile]

# A complete configuration with absolute paths, one line per item, so that
# each test can drop or change exactly one line.
proc base_lines {} {
  global case_dir case_src
  set ss [unit::liberty SS]
  set ff [unit::liberty FF]
  set rules [file join [unit::platform] rcx_patterns.rules]
  return [list \
    "design minitile" \
    "database $case_dir/routed.odb" \
    "netlist $case_dir/routed.v" \
    "corner ss -role slow -liberty {$ss} -spef $case_dir/routed.spef -rcx_rules $rules" \
    "corner ff -role fast -liberty {$ff} -spef $case_dir/routed.spef -rcx_rules $rules" \
    "mode func -sdc $case_src/func.sdc -vars {clock_period 900}" \
    "cells -buffer {BUFx2_ASAP7_75t_R} -delay {HB1xp67_ASAP7_75t_R}" \
    "option threads 2"]
}

proc write_config {name lines} {
  return [unit::write_text [file join [unit::work configs] $name.tcl] "[join $lines \n]\n"]
}

proc replace_line {lines pattern new} {
  set index [lsearch -glob $lines $pattern]
  if {$index < 0} {
    error "no line matches $pattern"
  }
  if {$new eq ""} {
    return [lreplace $lines $index $index]
  }
  return [lreplace $lines $index $index $new]
}

proc read_fails {name lines pattern} {
  unit::units config.tcl
  unit::need eco::config::read
  set file [write_config $name $lines]
  return [unit::fails {eco::config::read $file} $pattern "config $name"]
}

# ---------------------------------------------------------------------------
# A good configuration
# ---------------------------------------------------------------------------
unit::test good_config_reads {
  unit::units config.tcl
  unit::need eco::config::read
  set config [eco::config::read [write_config good [base_lines]]]
  unit::equal [dict get $config design] minitile "design"
  unit::equal [lsort [dict keys [dict get $config corners]]] {ff ss} "corners"
  unit::equal [dict get $config corners ss role] slow "role of ss"
  unit::equal [dict get $config corners ff role] fast "role of ff"
  unit::equal [file normalize [dict get $config corners ss spef]] [file normalize $case_dir/routed.spef] "SPEF of ss"
  unit::equal [llength [dict get $config corners ss liberty]] [llength [unit::liberty SS]] "Liberty files of ss"
  unit::equal [dict keys [dict get $config modes]] {func} "modes"
  unit::equal [dict get $config modes func vars] {clock_period 900} "vars of func"
}

unit::test defaults_follow_the_option_table {
  unit::units config.tcl
  set options [dict get [eco::config::read [write_config good [base_lines]]] options]
  foreach {name value} {area_budget_pct 3.0 setup_hold_cost_ps 10 site_radius_um 10
                        congestion_limit 0.90 routed_rounds 2 extra_rounds 3
                        parasitic_tol_ff 0.01 parasitic_tol_pct 0.1 scene_tolerance_ps 1.0
                        max_unfixable 10 route_threads 15} {
    unit::check {[dict exists $options $name]} "option $name present"
    unit::near [dict get $options $name] $value 1e-9 "default of $name"
  }
  unit::equal [dict get $options threads] 2 "threads as set"
  unit::equal [dict get $options hold_margin_ps] auto "default of hold_margin_ps"
  unit::equal [dict get $options slew_margin_pct] auto "default of slew_margin_pct"
}

# The case configuration names its files relative to its own folder.
unit::test relative_paths_count_from_the_file {
  unit::units config.tcl
  set config [eco::config::read [file join $case_dir config.tcl]]
  unit::equal [file normalize [dict get $config database]] [file normalize $case_dir/routed.odb] "database"
  unit::equal [file normalize [dict get $config netlist]] [file normalize $case_dir/routed.v] "netlist"
  unit::equal [file normalize [dict get $config corners ss spef]] [file normalize $case_dir/routed.spef] "SPEF"
}

# ---------------------------------------------------------------------------
# Errors
# ---------------------------------------------------------------------------
unit::test unknown_command {
  read_fails unknown_command [linsert [base_lines] 1 "floorplan_utilization 65"] "ECO-0101*"
}

unit::test unknown_option {
  read_fails unknown_option [linsert [base_lines] end "option no_such_option 1"] "ECO-0101*"
}

unit::test bad_option_value {
  read_fails bad_option_value [linsert [base_lines] end "option area_budget_pct lots"] "ECO-0101*"
}

unit::test bad_role {
  read_fails bad_role [replace_line [base_lines] "corner ff *" \
    "corner ff -role fastest -liberty {[unit::liberty FF]} -spef $case_dir/routed.spef"] "ECO-0101*"
}

unit::test missing_database_file {
  read_fails missing_database [replace_line [base_lines] "database *" "database $case_dir/absent.odb"] "ECO-0101*"
}

unit::test missing_liberty_file {
  read_fails missing_liberty [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -liberty {$case_dir/absent.lib} -spef $case_dir/routed.spef"] "ECO-0101*"
}

unit::test missing_spef_file {
  read_fails missing_spef [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -liberty {[unit::liberty FF]} -spef $case_dir/absent.spef"] "ECO-0101*"
}

unit::test missing_sdc_file {
  read_fails missing_sdc [replace_line [base_lines] "mode func *" "mode func -sdc $case_src/absent.sdc"] "ECO-0101*"
}

unit::test corner_without_spef {
  read_fails corner_without_spef [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -liberty {[unit::liberty FF]}"] "ECO-0103*"
}

unit::test corner_without_liberty {
  read_fails corner_without_liberty [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -spef $case_dir/routed.spef"] "ECO-0103*"
}

unit::test mode_without_sdc {
  read_fails mode_without_sdc [replace_line [base_lines] "mode func *" "mode func -vars {clock_period 900}"] "ECO-0103*"
}

unit::test no_fast_corner {
  read_fails no_fast_corner [replace_line [base_lines] "corner ff *" ""] "ECO-010\[13\]*"
}

unit::test no_slow_corner {
  read_fails no_slow_corner [replace_line [base_lines] "corner ss *" ""] "ECO-010\[13\]*"
}

unit::test no_mode {
  read_fails no_mode [replace_line [base_lines] "mode func *" ""] "ECO-010\[13\]*"
}

# The configuration runs in a safe interpreter, so a command outside the
# table is refused and has no effect.
unit::test safe_interpreter_refuses_exec {
  set marker [file join [unit::work configs] exec_ran]
  file delete $marker
  read_fails safe_exec [linsert [base_lines] end "exec touch $marker"] "ECO-0101*"
  unit::check {![file exists $marker]} "exec in the configuration did not run"
}

unit::test safe_interpreter_refuses_file {
  set victim [unit::write_text [file join [unit::work configs] victim.txt] keep]
  read_fails safe_file [linsert [base_lines] end "file delete $victim"] "ECO-0101*"
  unit::check {[file exists $victim]} "file delete in the configuration did not run"
}

# ---------------------------------------------------------------------------
# eco_load stops before any session starts
# ---------------------------------------------------------------------------
unit::test eco_load_stops_before_sessions {
  unit::tool
  unit::need eco_load
  set file [write_config load_unknown [linsert [base_lines] 1 "floorplan_utilization 65"]]
  unit::fails {eco_load -config $file} "ECO-0101*" "eco_load with an unknown command"
  set children {}
  catch {set children [exec pgrep -P [pid] -f scene_server]}
  unit::equal $children {} "scene sessions started"
}

# Every routed round extracts each corner, so a corner without extraction
# rules is refused at load, not after the first route.
unit::test eco_load_refuses_corner_without_rules {
  unit::tool
  unit::need eco_load
  set lines [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -liberty {[unit::liberty FF]} -spef $case_dir/routed.spef"]
  set file [write_config load_no_rules $lines]
  set code [catch {eco_load -config $file} message]
  set children {}
  catch {set children [exec pgrep -P [pid] -f scene_server]}
  catch {eco_close}
  unit::check {$code != 0} "eco_load with a corner without -rcx_rules fails"
  unit::check {[string match "ECO-0103*" $message]} "error code ECO-0103 ([unit::one_line $message])"
  unit::contains $message {ff rcx_rules} "error names the corner and the option"
  unit::equal $children {} "scene sessions started"
}

unit::test rules_not_needed_without_routed_rounds {
  unit::units config.tcl
  unit::need eco::config::check_rules
  set lines [replace_line [base_lines] "corner ff *" \
    "corner ff -role fast -liberty {[unit::liberty FF]} -spef $case_dir/routed.spef"]
  set config [eco::config::read [write_config no_rounds \
    [concat $lines [list "option routed_rounds 0" "option extra_rounds 0"]]]]
  eco::config::check_rules $config
  set config [eco::config::read [write_config one_round [concat $lines [list "option routed_rounds 1"]]]]
  unit::fails {eco::config::check_rules $config} "ECO-0103*" "one routed round without rules"
}

# ---------------------------------------------------------------------------
# Shift of a rerun with no edits
# ---------------------------------------------------------------------------
unit::test rerun_shift_options {
  unit::units config.tcl
  set options [dict get [eco::config::read [write_config good [base_lines]]] options]
  unit::equal [dict get $options rerun_hold_ps] none "default of rerun_hold_ps"
  unit::equal [dict get $options rerun_slew_pct] none "default of rerun_slew_pct"
  set options [dict get [eco::config::read [write_config rerun \
    [concat [base_lines] [list "option rerun_hold_ps 0.67" "option rerun_slew_pct 1.5"]]]] options]
  unit::near [dict get $options rerun_hold_ps] 0.67 1e-9 "rerun_hold_ps as set"
  unit::near [dict get $options rerun_slew_pct] 1.5 1e-9 "rerun_slew_pct as set"
  read_fails rerun_negative [concat [base_lines] [list "option rerun_hold_ps -1"]] "ECO-0101*"
  read_fails rerun_auto [concat [base_lines] [list "option rerun_slew_pct auto"]] "ECO-0101*"
}
