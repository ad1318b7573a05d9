# ===========================================================================
# log_dependants.tcl  undo order of dependent edits
# ===========================================================================

unit::load_case minitile TT

proc start_log {} {
  unit::units checksum.tcl edits.tcl log.tcl changelist.tcl
  unit::need eco::log::push eco::log::undo eco::log::surviving
  if {[info commands eco::log::init] ne ""} {
    eco::log::init
  }
}

proc near_inst {name {dx 1080}} {
  lassign [unit::location $name] x y
  return [list [expr {$x + $dx}] $y]
}

# A clone of u_fan takes four loads, then a delay cell goes on the clone's
# net. Undoing the clone must undo the delay cell first.
unit::test undo_clone_undoes_delay_cell_first {
  start_log
  set before [unit::snapshot]
  set clone [list clone -inst u_back/eco_1_1 -of u_back/u_fan -master INVx2_ASAP7_75t_R \
    -new_net u_back/eco_1_1_n -loads {u_back/u_g0/A u_back/u_g1/A u_back/u_g2/A u_back/u_g3/A} \
    -at [near_inst u_back/u_fan]]
  set delay [list buffer -inst u_back/eco_1_2 -master HB1xp67_ASAP7_75t_R -net u_back/eco_1_1_n \
    -new_net u_back/eco_1_2_n -loads {u_back/u_g0/A} -at [near_inst u_back/u_g0]]
  set first [eco::log::push $clone]
  set second [eco::log::push $delay]
  unit::equal [llength [eco::log::surviving]] 2 "surviving edits after two pushes"

  set undone [eco::log::undo $first]
  unit::equal [llength $undone] 2 "inverse lines applied"
  unit::contains [lindex $undone 0] {u_back/eco_1_2} "first inverse removes the delay cell"
  unit::contains [lindex $undone 1] {u_back/eco_1_1} "second inverse removes the clone"
  unit::equal [eco::log::surviving] {} "surviving edits after the undo"
  unit::same_design $before [unit::snapshot] "design after undoing the clone"
}

# Undoing the dependant alone leaves the clone in place.
unit::test undo_dependant_keeps_its_base {
  start_log
  set clone [list clone -inst u_back/eco_1_3 -of u_back/u_fan -master INVx2_ASAP7_75t_R \
    -new_net u_back/eco_1_3_n -loads {u_back/u_g4/A u_back/u_g5/A} -at [near_inst u_back/u_fan]]
  set first [eco::log::push $clone]
  set with_clone [unit::snapshot]
  set delay [list buffer -inst u_back/eco_1_4 -master HB1xp67_ASAP7_75t_R -net u_back/eco_1_3_n \
    -new_net u_back/eco_1_4_n -loads {u_back/u_g4/A} -at [near_inst u_back/u_g4]]
  set second [eco::log::push $delay]
  set undone [eco::log::undo $second]
  unit::equal [llength $undone] 1 "inverse lines applied"
  unit::equal [llength [eco::log::surviving]] 1 "surviving edits"
  unit::same_design $with_clone [unit::snapshot] "design after undoing the delay cell"
  eco::log::undo $first
}

# Independent edits do not drag each other along.
unit::test independent_edit_survives {
  start_log
  set resize "resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2xp5_ASAP7_75t_L"
  set buffer [list buffer -inst u_front/u_mix/eco_1_5 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c11 \
    -new_net u_front/u_mix/eco_1_5_n -loads {u_front/u_mix/u_c12/A} -at [near_inst u_front/u_mix/u_c12]]
  set first [eco::log::push $resize]
  set second [eco::log::push $buffer]
  set undone [eco::log::undo $first]
  unit::equal [llength $undone] 1 "inverse lines applied"
  set left [eco::log::surviving]
  unit::equal [llength $left] 1 "surviving edits"
  unit::contains [lindex $left 0] {eco_1_5} "the buffer survives"
  unit::equal [unit::master_of u_front/u_mix/u_c5] XNOR2xp5_ASAP7_75t_R "u_c5 back to RVT"
}
