# ===========================================================================
# parasitics_hier_coupling.tcl   coupling on a net crossing into a module
# ===========================================================================
# timeout: 600

set case_src [unit::source_dir cases hier_coupling]
set spef [file join $case_src hier_coupling.spef]

proc link_reference {} {
  global case_src
  foreach lef [lrange [unit::lefs] 0 1] {
    read_lef $lef
  }
  read_liberty [unit::liberty_file FF INVBUF_RVT]
  read_verilog [file join $case_src hier_coupling.v]
  link_design -hier hier_coupling
}

# ---------------------------------------------------------------------------
# Reference figures of the plain and kept reads
# ---------------------------------------------------------------------------

# Both reads happen in one session, so the plain read is measured in a child.
unit::test reference_plain_read_gives_2fF {
  set output [unit::openroad [string map [list @SPEF@ $spef @CASE@ $case_src] {
    foreach lef [lrange [unit::lefs] 0 1] { read_lef $lef }
    read_liberty [unit::liberty_file FF INVBUF_RVT]
    read_verilog @CASE@/hier_coupling.v
    link_design -hier hier_coupling
    read_spef @SPEF@
    puts "LOADED [unit::wire_cap n1]"
  }]]
  unit::check {[regexp {LOADED (\S+)} $output -> loaded]} "plain read figure printed"
  unit::near $loaded 2.0 0.01 "n1 wire capacitance after the plain hierarchical read"
}

unit::test reference_kept_read_gives_3fF {
  link_reference
  read_spef -keep_capacitive_coupling $spef
  unit::near [unit::wire_cap n1] 3.0 0.01 "n1 wire capacitance after read_spef -keep_capacitive_coupling"
}

# The measurement script runs in standalone sta, which links hierarchically too.
proc sta_wire_cap {keep} {
  global case_src spef
  set option [expr {$keep ? "-keep_capacitive_coupling" : ""}]
  set script [unit::write_text [file join [unit::work child] sta_$keep.tcl] [string map \
    [list @LIB@ [unit::liberty_file FF INVBUF_RVT] @CASE@ $case_src @SPEF@ $spef @OPTION@ $option] {
    read_liberty @LIB@
    read_verilog @CASE@/hier_coupling.v
    link_design hier_coupling
    read_spef @OPTION@ @SPEF@
    report_net -digits 4 n1
  }]]
  if {[catch {exec timeout 120 sta -no_init -no_splash -exit $script 2>@1} output]} {
    error "sta failed: [unit::one_line $output]"
  }
  if {![regexp {Wire capacitance: ([0-9.eE+]+)} $output -> value]} {
    error "no wire capacitance from sta: [unit::one_line $output]"
  }
  return $value
}

unit::test reference_sta_plain_read_gives_2p5fF {
  unit::near [sta_wire_cap 0] 2.5 0.01 "n1 wire capacitance after the plain read in sta"
}

unit::test reference_sta_kept_read_gives_3fF {
  unit::near [sta_wire_cap 1] 3.0 0.01 "n1 wire capacitance after the kept read in sta"
}

# ---------------------------------------------------------------------------
# SPEF totals
# ---------------------------------------------------------------------------
unit::test spef_totals_count_coupling_once {
  unit::units parasitics.tcl
  unit::need eco::parasitics::spef_totals
  set totals [eco::parasitics::spef_totals $spef]
  unit::near [dict get $totals n1] 3.0 1e-6 "total of n1"
  unit::near [dict get $totals out] 1.5 1e-6 "total of out"
  unit::near [dict get $totals in] 0.2 1e-6 "total of in"
}

# ---------------------------------------------------------------------------
# Check after each read
# ---------------------------------------------------------------------------

# The kept read of the session above stays loaded for this test.
unit::test check_passes_after_kept_read {
  unit::units parasitics.tcl
  unit::need eco::parasitics::check
  set result [eco::parasitics::check $spef 0.01 0.1]
  unit::equal [dict get $result short] {} "short nets"
  unit::equal [dict get $result unannotated] {} "unannotated nets"
  unit::equal [dict get $result unmatched] {} "unmatched SPEF nets"
  unit::check {[dict get $result checked] >= 2} "at least n1 and out checked"
}

unit::test check_stops_plain_read {
  set output [unit::openroad [string map [list @SPEF@ $spef @CASE@ $case_src] {
    unit::units parasitics.tcl
    foreach lef [lrange [unit::lefs] 0 1] { read_lef $lef }
    read_liberty [unit::liberty_file FF INVBUF_RVT]
    read_verilog @CASE@/hier_coupling.v
    link_design -hier hier_coupling
    read_spef @SPEF@
    set result [eco::parasitics::check @SPEF@ 0.01 0.1]
    puts "SHORT [list [dict get $result short]]"
    puts "UNANNOTATED [list [dict get $result unannotated]]"
  }]]
  unit::check {[regexp {SHORT ([^\n]*)} $output -> short]} "short list printed"
  set short [lindex $short 0]
  set entry [lsearch -inline -index 0 $short n1]
  unit::check {$entry ne ""} "n1 listed short after the plain read (short: $short)"
  lassign $entry net loaded total missing
  unit::near $total 3.0 0.01 "SPEF total of n1"
  unit::near $missing [expr {$total - $loaded}] 0.01 "missing figure of n1"
  unit::check {$missing >= 0.99} "at least the dropped 1.0 fF of coupling missing (got $missing)"
}

# ---------------------------------------------------------------------------
# The tool's own load
# ---------------------------------------------------------------------------
unit::test tool_load_passes_check {
  set out [unit::build_small_case hier_coupling]
  set config [unit::config_from [file join $case_src config.tcl.in] $out [list \
    @LIB_SS@ [unit::liberty_file SS INVBUF_RVT] @LIB_FF@ [unit::liberty_file FF INVBUF_RVT] \
    @SPEF@ $spef @SOURCE@ $case_src]]
  unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    unit::need eco_load eco_close
    eco_load -config @CONFIG@
    eco_close
  }]
}
