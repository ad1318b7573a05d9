# ===========================================================================
# parasitics_check.tcl   SPEF against netlist: names, gaps and the load
# ===========================================================================
# timeout: 900

set names_src [unit::source_dir cases names]
set spef [file join $names_src names.spef]

proc link_names {} {
  global names_src
  foreach lef [lrange [unit::lefs] 0 1] {
    read_lef $lef
  }
  read_liberty [unit::liberty_file FF INVBUF_RVT]
  read_verilog [file join $names_src names.v]
  link_design -hier names
}

# SPEF variants are checked in child sessions, one read each.
proc check_in_child {spef_file} {
  set output [unit::openroad [string map [list @SRC@ $::names_src @SPEF@ $spef_file] {
    unit::units parasitics.tcl
    foreach lef [lrange [unit::lefs] 0 1] { read_lef $lef }
    read_liberty [unit::liberty_file FF INVBUF_RVT]
    read_verilog @SRC@/names.v
    link_design -hier names
    read_spef -keep_capacitive_coupling @SPEF@
    set result [eco::parasitics::check @SPEF@ 0.01 0.1]
    puts "RESULT [list $result]"
  }]]
  if {![regexp {RESULT ([^\n]*)} $output -> result]} {
    error "no check result from the child"
  }
  return [lindex $result 0]
}

proc spef_variant {name map} {
  return [unit::write_text [file join [unit::work] $name.spef] [string map $map [unit::read_text $::spef]]]
}

proc listed {entries net} {
  foreach entry $entries {
    if {[lindex $entry 0] eq $net} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
unit::test totals_resolve_name_map_and_escapes {
  unit::units parasitics.tcl
  unit::need eco::parasitics::spef_totals
  set totals [eco::parasitics::spef_totals $spef]
  unit::equal [dict size $totals] 7 "records in the SPEF"
  unit::near [dict get $totals d\[0\]] 1.2 1e-6 "total of d\[0\] (name map)"
  unit::near [dict get $totals d\[1\]] 1.5 1e-6 "total of d\[1\]"
  set escaped [lsearch -inline -glob [dict keys $totals] "m/x*y"]
  unit::check {$escaped ne ""} "escaped net m/x\$y present ([dict keys $totals])"
  unit::near [dict get $totals $escaped] 0.8 1e-6 "total of the escaped net"
}

# Only nets inside one module are asserted, because nets crossing module
# ports are the subject of parasitics_hier_coupling.
unit::test escaped_and_bus_names_match {
  set result [check_in_child $spef]
  unit::equal [dict get $result unmatched] {} "unmatched SPEF nets"
  foreach net {d[0] q[0] q[1]} {
    unit::check {![listed [dict get $result short] $net]} "$net not short"
    unit::check {![listed [dict get $result unannotated] $net]} "$net annotated"
  }
  foreach kind {short unannotated} {
    foreach entry [dict get $result $kind] {
      unit::check {![string match "m/x*y" [lindex $entry 0]]} "escaped net m/x\$y not $kind"
    }
  }
}

# ---------------------------------------------------------------------------
# Gaps
# ---------------------------------------------------------------------------
unit::test spef_net_matching_nothing {
  set extra "\n*D_NET ghost 0.7\n*CONN\n*I u1:Y O\n*CAP\n1 ghost:1 0.7\n*END\n"
  set variant [unit::write_text [file join [unit::work] ghost.spef] "[unit::read_text $spef]$extra"]
  set result [check_in_child $variant]
  set unmatched [dict get $result unmatched]
  unit::check {[lsearch -glob $unmatched *ghost*] >= 0} "ghost listed unmatched ($unmatched)"
}

unit::test loaded_net_without_parasitics {
  set text [unit::read_text $spef]
  unit::check {[regexp {\n\*D_NET \*1 .*?\*END\n} $text record]} "record of d\[0\] found"
  set variant [unit::write_text [file join [unit::work] no_d0.spef] [string map [list $record "\n"] $text]]
  set result [check_in_child $variant]
  set unannotated [dict get $result unannotated]
  unit::check {[lsearch -glob $unannotated {d\[0\]*}] >= 0 || [listed $unannotated d\[0\]]} \
    "d\[0\] listed unannotated ($unannotated)"
}

# ---------------------------------------------------------------------------
# The tool's load
# ---------------------------------------------------------------------------
proc names_config {spef_file} {
  set out [unit::build_small_case names]
  return [unit::config_from [file join $::names_src config.tcl.in] $out [list \
    @LIB_SS@ [unit::liberty_file SS INVBUF_RVT] @LIB_FF@ [unit::liberty_file FF INVBUF_RVT] \
    @SPEF@ $spef_file @SOURCE@ $::names_src]]
}

unit::test load_stops_on_unmatched_net {
  set extra "\n*D_NET ghost 0.7\n*CONN\n*I u1:Y O\n*CAP\n1 ghost:1 0.7\n*END\n"
  set variant [unit::write_text [file join [unit::work] ghost_load.spef] "[unit::read_text $spef]$extra"]
  set config [names_config $variant]
  set message [unit::fails {unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    unit::need eco_load eco_close
    set code [catch {eco_load -config @CONFIG@} message]
    catch {eco_close}
    if {$code} { error $message }
  }]} "ECO-0201*" "eco_load with an unmatched SPEF net"]
  unit::contains $message {ghost} "error names the net"
  unit::check {[string match "*ss*" $message] || [string match "*ff*" $message]} "error names the corner"
}

unit::test minitile_load_passes_check {
  set case_dir [unit::case minitile]
  unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl] {
    unit::tool
    unit::need eco_load eco_close
    eco_load -config @CONFIG@
    eco_close
  }]
}
