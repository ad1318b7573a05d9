# ===========================================================================
# bad_inputs.tcl      bad inputs give a clear error and change nothing
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]
set case_src [unit::source_dir cases minitile]
set odb_sum [unit::sha256 $case_dir/routed.odb]

# The case configuration with one corner line replaced, and absolute paths.
proc config_with {name corner_line {netlist ""}} {
  global case_dir
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  [expr {$netlist eq "" ? "$case_dir/routed.v" : $netlist}]" \
    "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set lines [split $text \n]
  set index [lsearch -glob $lines "corner ff *"]
  if {$corner_line ne ""} {
    set lines [lreplace $lines $index $index $corner_line]
  }
  return [unit::write_text [file join [unit::work configs] $name.tcl] [join $lines \n]]
}

proc load_fails {config pattern what} {
  set message [unit::fails {unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    unit::need eco_load eco_close
    set code [catch {eco_load -config @CONFIG@} message]
    catch {eco_close}
    if {$code} { error $message }
  }]} $pattern $what]
  unit::equal [unit::sha256 $::case_dir/routed.odb] $::odb_sum "routed.odb after $what"
  return $message
}

# ---------------------------------------------------------------------------
# Load
# ---------------------------------------------------------------------------
unit::test missing_corner_file {
  set config [config_with missing_spef \
    "corner ff -role fast -liberty {[unit::liberty FF]} -spef $case_dir/absent.spef"]
  set message [load_fails $config "ECO-0101*" "a missing SPEF"]
  unit::contains $message {absent.spef} "error names the file"
}

unit::test spef_of_another_design {
  set other [unit::source_dir cases hier_coupling hier_coupling.spef]
  set config [config_with other_spef "corner ff -role fast -liberty {[unit::liberty FF]} -spef $other\
    -rcx_rules [file join [unit::platform] rcx_patterns.rules]"]
  set message [load_fails $config "ECO-0201*" "a SPEF of another design"]
  unit::contains $message {ff} "error names the corner"
}

unit::test netlist_disagrees_with_database {
  set text [unit::read_text $case_dir/routed.v]
  set changed [string map {"XNOR2xp5_ASAP7_75t_R u_c5 " "XOR2xp5_ASAP7_75t_R u_c5 "} $text]
  unit::check {$changed ne $text} "the netlist copy differs in u_c5"
  set netlist [unit::write_text [file join [unit::work] changed.v] $changed]
  set message [load_fails [config_with changed_netlist "" $netlist] "ECO-0102*" "a netlist that disagrees"]
  unit::contains $message {u_c5} "error names the instance"
}

# ---------------------------------------------------------------------------
# Replay
# ---------------------------------------------------------------------------
unit::ensure_case minitile TT

proc replay_fails {name text pattern} {
  unit::units checksum.tcl edits.tcl log.tcl changelist.tcl
  unit::need eco::changelist::replay eco::checksum::design
  set file [unit::write_text [file join [unit::work] $name.tcl] $text]
  set before [unit::snapshot]
  set sum [eco::checksum::design]
  set message [unit::fails {eco::changelist::replay $file} $pattern "replay of $name"]
  unit::equal [eco::checksum::design] $sum "checksum after the failed replay"
  unit::same_design $before [unit::snapshot] "design after the failed replay"
  return $message
}

proc good_line {} {
  return "eco::edit 1 resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2xp5_ASAP7_75t_SL"
}

unit::test change_list_of_another_database {
  set other [string repeat 0f 32]
  replay_fails other_database \
    "eco::begin -design minitile -checksum $other -version 1\n[good_line]\neco::end -edits 1\n" "ECO-0301*"
}

unit::test change_list_line_does_not_parse {
  unit::units checksum.tcl
  set sum [eco::checksum::design]
  replay_fails bad_line \
    "eco::begin -design minitile -checksum $sum -version 1\n[good_line]\neco::edit 2 resize -inst\neco::end -edits 2\n" "ECO-0302*"
}

unit::test change_list_names_missing_object {
  unit::units checksum.tcl
  set sum [eco::checksum::design]
  replay_fails missing_object \
    "eco::begin -design minitile -checksum $sum -version 1\n[good_line]\neco::edit 2 resize -inst u_front/u_nothing -from BUFx2_ASAP7_75t_R -to BUFx4_ASAP7_75t_R\neco::end -edits 2\n" "ECO-0302*"
}

unit::test change_list_with_wrong_count {
  unit::units checksum.tcl
  set sum [eco::checksum::design]
  replay_fails wrong_count \
    "eco::begin -design minitile -checksum $sum -version 1\n[good_line]\neco::end -edits 3\n" "ECO-030\[12\]*"
}

unit::test eco_replay_of_another_database {
  unit::tool
  unit::need eco_replay
  set other [string repeat 0f 32]
  set file [unit::write_text [file join [unit::work] other_command.tcl] \
    "eco::begin -design minitile -checksum $other -version 1\n[good_line]\neco::end -edits 1\n"]
  set before [unit::snapshot]
  unit::fails {eco_replay $file} "ECO-0301*" "eco_replay of another database"
  unit::same_design $before [unit::snapshot] "design after the failed eco_replay"
}

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
unit::test eco_write_before_eco_load {
  set dir [file join [unit::work] write_early]
  set result [unit::in_child [string map [list @DIR@ $dir] {
    unit::tool
    set code [catch {eco_write -dir @DIR@} message]
    list $code $message [glob -nocomplain -directory @DIR@ *]
  }]]
  lassign $result code message written
  unit::check {$code != 0} "eco_write before eco_load fails"
  unit::check {[string match "ECO-0103*" $message]} "error code ECO-0103 ([unit::one_line $message])"
  unit::equal $written {} "files written"
}

unit::test dont_touch_pattern_matching_nothing_starts_no_session {
  set config [unit::write_text [file join [unit::work configs] dont_touch_nothing.tcl] \
    "[unit::read_text [config_with dont_touch_base {}]]\ndont_touch -instances {u_front/u_nothing_here}\n"]
  set result [unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    set code [catch {eco_load -config @CONFIG@} message]
    set children {}
    catch {set children [exec pgrep -P [pid] -f scene_server]}
    catch {eco_close}
    list $code $message $children
  }]]
  lassign $result code message children
  unit::check {$code != 0} "eco_load fails"
  unit::check {[string match "ECO-0101*" $message]} "error code ECO-0101 ([unit::one_line $message])"
  unit::contains $message {u_nothing_here} "error names the pattern"
  unit::equal $children {} "scene sessions left running"
  unit::equal [unit::sha256 $case_dir/routed.odb] $odb_sum "routed.odb after the failed load"
}

unit::test unknown_repair_mode_changes_nothing {
  set dir [file join [unit::work] bogus_mode]
  file delete -force $dir
  set result [unit::in_child [string map [list @CONFIG@ [config_with bogus_mode {}] @DIR@ $dir] {
    unit::tool
    eco_load -config @CONFIG@ -dir @DIR@
    set sum [eco::checksum::design]
    set code [catch {eco_repair -mode bogus} message]
    set round [dict get $::eco::state round]
    set after [eco::checksum::design]
    set checkpoints [glob -nocomplain -directory @DIR@ round*.odb]
    eco_close
    list $code $message $round [expr {$after eq $sum}] $checkpoints
  }]]
  lassign $result code message round same checkpoints
  unit::check {$code != 0} "eco_repair -mode bogus fails"
  unit::check {[string match "ECO-0101*" $message]} "error code ECO-0101 ([unit::one_line $message])"
  unit::equal $round 0 "round counter after the failed command"
  unit::check {$same} "design unchanged"
  unit::equal $checkpoints {} "checkpoints written"
}

# Extraction that fails after a routed round restores the round's
# checkpoint and restarts the scenes, so that the run can still be written.
unit::test extraction_failure_restores_the_round {
  set dir [file join [unit::work] extract_failure]
  file delete -force $dir
  set result [unit::in_child [string map [list @CONFIG@ [config_with extract_failure {}] @DIR@ $dir] {
    unit::tool
    eco_load -config @CONFIG@ -dir @DIR@/work
    set before [unit::snapshot]
    eco_repair
    lassign [unit::location u_front/u_mix/u_c6] x y
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
      -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x + 1080}] $y]]
    eco_place_route
    rename ::eco::extract::all ::eco::extract::real_all
    proc ::eco::extract::all {dir args} {
      error "ECO-0404: extraction failed (forced by the test)" {} ECO-0404
    }
    set code [catch {eco_extract} message]
    set difference [unit::difference $before [unit::snapshot]]
    set scenes [llength [eco::scene::names]]
    set written [catch {eco_write -dir @DIR@/out} write_message]
    catch {eco_close}
    list $code $message $difference $scenes $written $write_message [file exists @DIR@/out/report.txt]
  }] 1500]
  lassign $result code message difference scenes written write_message report
  unit::check {$code != 0} "eco_extract fails"
  unit::check {[string match "ECO-0404*" $message]} "error code ECO-0404 ([unit::one_line $message])"
  unit::equal $difference "" "difference of the design from the round's start"
  unit::check {$scenes > 0} "scene sessions running again"
  unit::equal $written 0 "eco_write after the failure ([unit::one_line $write_message])"
  unit::check {$report} "report written"
}
