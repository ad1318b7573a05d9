# ===========================================================================
# holdproof_no_point.tcl   hold path without an admissible point
# ===========================================================================

# Every net is dont-touch and every cell already at its slowest twin.
unit::test no_point_gets_its_own_reason {
  unit::units holdproof.tcl
  unit::need eco::holdproof::prove
  set case [dict create \
    endpoint u_ram/addr_in[3] \
    ratio 2.0 \
    paths [dict create \
      violating {type hold scene func_ff deficit 12.0 points {} stages {1} own_setup_slack 200.0}] \
    points {} \
    options {} \
    dont_touch {{addr[3] {SRAM pin net}} {clk {clock net}}}]
  set result [eco::holdproof::prove $case]
  unit::equal [dict get $result verdict] no_point "verdict"
  unit::equal [dict get $result reason] NO_ADMISSIBLE_POINT "reason"
  unit::contains [dict get $result figures] {addr[3] clk} "figures name the dont-touch objects"
}

# A point that exists must not be reported as missing.
unit::test one_point_is_not_no_point {
  unit::units holdproof.tcl
  set case [dict create \
    endpoint u_ram/addr_in[3] \
    ratio 2.0 \
    paths [dict create \
      violating {type hold scene func_ff deficit 12.0 points {p1} stages {1} own_setup_slack 200.0} \
      own       {type setup scene func_ss slack 200.0 points {p1} stages {1}}] \
    points [dict create p1 {pin u_ab3/A upper 40.0 gain {func_ff 1.0} cost {func_ss 2.0}}] \
    options {} \
    dont_touch {}]
  set result [eco::holdproof::prove $case]
  unit::equal [dict get $result verdict] fixable "verdict"
}
