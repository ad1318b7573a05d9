# ===========================================================================
# budget_displace.tcl   a hold fix displaces the weakest setup edit
# ===========================================================================

# Start area 1000 um2 at 3% gives 30 um2. Hold and electrical repair
# reserve 5 um2 each, so setup may spend 20 um2.
proc start_budget {} {
  unit::units budget.tcl
  unit::need eco::budget::init eco::budget::charge eco::budget::fits eco::budget::victims \
    eco::budget::release eco::budget::room
  eco::budget::init 1000.0 3.0 5.0 5.0
}

unit::test setup_spends_only_what_is_left {
  start_budget
  unit::near [eco::budget::room setup] 20.0 1e-6 "room of setup"
  unit::check {[eco::budget::fits setup 20.0]} "20 um2 of setup fits"
  unit::check {![eco::budget::fits setup 21.0]} "21 um2 of setup does not fit"
}

unit::test hold_fix_displaces_weakest_setup_edit {
  start_budget
  eco::budget::charge setup_weak setup 10.0 2.0
  eco::budget::charge setup_strong setup 10.0 40.0
  unit::check {![eco::budget::fits setup 1.0]} "setup share spent"
  unit::check {[eco::budget::fits hold 5.0]} "the hold reserve is kept"
  unit::check {![eco::budget::fits hold 12.0]} "12 um2 of hold does not fit in a full budget"
  set victims [eco::budget::victims 12.0]
  unit::check {"setup_weak" in $victims} "the weakest setup edit is displaced ($victims)"
  unit::check {"setup_strong" ni $victims} "the strong setup edit stays ($victims)"
  eco::budget::release setup_weak
  unit::check {[eco::budget::fits hold 12.0]} "12 um2 of hold fits after the displacement"
}
