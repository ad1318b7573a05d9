# ===========================================================================
# bad_inputs.tcl      bad inputs give a clear error and change nothing
# ===========================================================================
# timeout: 900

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
  set config [config_with other_spef "corner ff -role fast -liberty {[unit::liberty FF]} -spef $other"]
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
