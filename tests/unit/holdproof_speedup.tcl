# ===========================================================================
# holdproof_speedup.tcl   speed-up of one stage makes room for delay
# ===========================================================================

# Deficit 10 ps, setup slack 15 ps, ratio 2. An SLVT swap on stage 2 takes
# it from 50 to 28 ps slow and from 20 to 14 ps fast. With it, 16 ps of fast
# delay (32 ps slow) fixes the hold and leaves 15 + 22 - 32 = 5 ps of setup.
# The first test gives 15 < 2 * 10 - max(0, 22 - 2 * 6) = 10, which is
# false, so the path must not be listed.
proc speedup_case {} {
  return [dict create \
    endpoint u_reg/D \
    ratio 2.0 \
    paths [dict create \
      violating {type hold scene func_ff deficit 10.0 points {p1} stages {1 2 3} own_setup_slack 15.0} \
      own       {type setup scene func_ss slack 15.0 points {p1} stages {1 2 3}}] \
    points [dict create p1 {pin u_reg/D upper 60.0 gain {func_ff 1.0} cost {func_ss 2.0}}] \
    options [dict create \
      o1 {stage 2 master NAND2xp5_ASAP7_75t_SL kind fast delta {func_ss -22.0 func_ff -6.0}}] \
    dont_touch {}]
}

unit::test speedup_case_is_not_listed {
  unit::units holdproof.tcl
  unit::need eco::holdproof::prove
  set result [eco::holdproof::prove [speedup_case]]
  unit::equal [dict get $result verdict] fixable "verdict"
}

# Without the speed-up option the same path is unfixable (15 < 20).
unit::test without_speedup_it_is_listed {
  unit::units holdproof.tcl
  set case [speedup_case]
  dict set case options {}
  set result [eco::holdproof::prove $case]
  unit::equal [dict get $result verdict] unfixable "verdict"
}
