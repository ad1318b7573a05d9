# ===========================================================================
# holdproof_split.tcl   hold fixed by delay split over two points
# ===========================================================================

# Deficit 20 ps at FF, delay costs twice as much at SS. Each of the two
# points in series has a side setup path with 30 ps, so one point alone
# gives at most 15 ps, and 10 ps at each point fixes the path.
unit::test split_over_two_points_is_fixable {
  unit::units holdproof.tcl
  unit::need eco::holdproof::prove
  set case [dict create \
    endpoint u_reg/D \
    ratio 2.0 \
    paths [dict create \
      violating {type hold scene func_ff deficit 20.0 points {p1 p2} stages {1 2 3} own_setup_slack 50.0} \
      own       {type setup scene func_ss slack 50.0 points {p1 p2} stages {1 2 3}} \
      side1     {type setup scene func_ss slack 30.0 points {p1} stages {}} \
      side2     {type setup scene func_ss slack 30.0 points {p2} stages {}}] \
    points [dict create \
      p1 {pin u_a/A upper 40.0 gain {func_ff 1.0} cost {func_ss 2.0}} \
      p2 {pin u_b/A upper 40.0 gain {func_ff 1.0} cost {func_ss 2.0}}] \
    options {} \
    dont_touch {}]
  set result [eco::holdproof::prove $case]
  unit::equal [dict get $result verdict] fixable "verdict"
  unit::check {![dict exists $result reason] || [dict get $result reason] ni {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT}} \
    "no unfixable reason on a fixable path"
}
