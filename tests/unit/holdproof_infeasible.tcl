# ===========================================================================
# holdproof_infeasible.tcl   hold proved unfixable, with its figures
# ===========================================================================

# As the split case, but each side setup path has only 10 ps, so the two
# points give at most 5 + 5 ps of the 20 ps deficit.
proc infeasible_case {} {
  return [dict create \
    endpoint u_reg/D \
    ratio 2.0 \
    paths [dict create \
      violating {type hold scene func_ff deficit 20.0 points {p1 p2} stages {1 2 3} own_setup_slack 50.0} \
      own       {type setup scene func_ss slack 50.0 points {p1 p2} stages {1 2 3}} \
      side1     {type setup scene func_ss slack 10.0 points {p1} stages {}} \
      side2     {type setup scene func_ss slack 10.0 points {p2} stages {}}] \
    points [dict create \
      p1 {pin u_a/A upper 40.0 gain {func_ff 1.0} cost {func_ss 2.0}} \
      p2 {pin u_b/A upper 40.0 gain {func_ff 1.0} cost {func_ss 2.0}}] \
    options {} \
    dont_touch {}]
}

unit::test infeasible_program_is_listed {
  unit::units holdproof.tcl
  unit::need eco::holdproof::prove
  set result [eco::holdproof::prove [infeasible_case]]
  unit::equal [dict get $result verdict] unfixable "verdict"
  unit::equal [dict get $result reason] UNFIXABLE_HOLD "reason"
  set figures [dict get $result figures]
  unit::check {[string trim $figures] ne ""} "figures printed"
  unit::contains $figures {u_reg/D} "figures name the endpoint"
}

# The own path has 50 ps of setup slack, which passes the first test
# (50 >= 2 * 20), so the verdict must come from the program.
unit::test verdict_comes_from_the_program {
  unit::units holdproof.tcl
  set result [eco::holdproof::prove [infeasible_case]]
  unit::check {[dict exists $result certificate]} "an infeasibility certificate is given"
}

# First test: S = 15 < r * D = 40 with no speed-up lists the path at once.
unit::test first_test_lists_short_setup_slack {
  unit::units holdproof.tcl
  set case [infeasible_case]
  dict set case paths violating own_setup_slack 15.0
  dict set case paths own slack 15.0
  set result [eco::holdproof::prove $case]
  unit::equal [dict get $result verdict] unfixable "verdict"
  unit::equal [dict get $result reason] UNFIXABLE_HOLD "reason"
  unit::check {[string trim [dict get $result figures]] ne ""} "figures printed"
}
