# ===========================================================================
# check.tcl           confirm the violations single_load must carry
# ===========================================================================

set case_dir $::env(CASE_OUT)
set corner $::env(CASE_CORNER)
set mode $::env(CASE_MODE)
set clock_period $::env(CASE_PERIOD)
set source_dir [file dirname [file normalize [info script]]]

read_db -hier $case_dir/routed.odb
source [file join $source_dir .. liberty.tcl]
foreach file [case_liberty::cells $corner] {
  read_liberty $file
}

# The case has one mode, so every mode reads the same constraints.
read_sdc $source_dir/single_load.sdc
read_spef -keep_capacitive_coupling $case_dir/routed.spef

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]

puts [format "CASE %s %s setup_wns %.1f hold_wns %.1f slew %d cap %d" \
  $corner $mode $setup_wns $hold_wns $slew_count $cap_count]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators
