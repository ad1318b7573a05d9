# ===========================================================================
# edits_inverse.tcl   every primitive edit undone by its inverse
# ===========================================================================
# timeout: 600

unit::load_case minitile TT

proc edit_and_back {line} {
  unit::units checksum.tcl edits.tcl
  unit::need eco::edits::apply eco::edits::inverse
  set before [unit::snapshot]
  set inverse [eco::edits::inverse $line]
  unit::check {[string trim $inverse] ne ""} "an inverse line is given"
  eco::edits::apply $line
  set edited [unit::snapshot]
  unit::check {[unit::difference $before $edited] ne ""} "the edit changes the design"
  eco::edits::apply $inverse
  unit::same_design $before [unit::snapshot] "after the inverse of '$line'"
  return $edited
}

proc near_inst {name {dx 1080} {dy 0}} {
  lassign [unit::location $name] x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# ---------------------------------------------------------------------------
# One test for each edit
# ---------------------------------------------------------------------------

# New instances and nets carry the full name in the module of their first
# load pin.
unit::test resize_to_vt_twin {
  edit_and_back "resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2xp5_ASAP7_75t_SL"
}

unit::test resize_to_larger_size {
  edit_and_back "resize -inst u_back/u_fan -from INVxp33_ASAP7_75t_R -to INVx2_ASAP7_75t_R"
}

unit::test buffer_inside_a_module {
  edit_and_back [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
    -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [near_inst u_front/u_mix/u_c6]]
}

# The loads of en_n sit in module back while the net reaches front too.
unit::test buffer_on_a_net_crossing_modules {
  edit_and_back [list buffer -inst u_back/eco_1_2 -master BUFx4_ASAP7_75t_R -net u_back/en_n \
    -new_net u_back/eco_1_2_n -loads {u_back/u_g0/A u_back/u_g1/A u_back/u_g2/A u_back/u_g3/A} \
    -at [near_inst u_back/u_g0]]
}

unit::test clone_of_a_driver {
  edit_and_back [list clone -inst u_back/eco_1_3 -of u_back/u_fan -master INVx2_ASAP7_75t_R \
    -new_net u_back/eco_1_3_n -loads {u_back/u_g4/A u_back/u_g5/A u_back/u_g6/A u_back/u_g7/A} \
    -at [near_inst u_back/u_fan]]
}

unit::test swap_pins_of_xor {
  edit_and_back "swap_pins -inst u_front/u_mix/u_c0 -pins {A B}"
}

unit::test place_at_a_free_site {
  lassign [unit::location u_front/u_mix/u_c5] x y
  lassign [unit::free_site XNOR2xp5_ASAP7_75t_R $x $y u_front/u_mix/u_c5] free_x free_y orient
  set edited [edit_and_back [list place -inst u_front/u_mix/u_c5 -at [list $free_x $free_y] -orient $orient]]
  unit::check {[lsearch -glob [dict get $edited components] "- u_front/u_mix/u_c5 * ( $free_x $free_y ) *"] >= 0} \
    "u_c5 placed at $free_x $free_y by the edit"
}

# ---------------------------------------------------------------------------
# Edits in sequence undone newest first
# ---------------------------------------------------------------------------
unit::test chain_of_edits_undone_in_reverse {
  unit::units checksum.tcl edits.tcl
  set before [unit::snapshot]
  set lines [list \
    "resize -inst u_front/u_mix/u_c7 -from NAND2xp33_ASAP7_75t_R -to NAND2xp33_ASAP7_75t_L" \
    [list buffer -inst u_front/u_mix/eco_1_4 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c7 \
      -new_net u_front/u_mix/eco_1_4_n -loads {u_front/u_mix/u_c8/A} -at [near_inst u_front/u_mix/u_c8]] \
    "swap_pins -inst u_front/u_mix/u_c8 -pins {A B}"]
  set inverses {}
  foreach line $lines {
    set inverses [linsert $inverses 0 [eco::edits::inverse $line]]
    eco::edits::apply $line
  }
  foreach inverse $inverses {
    eco::edits::apply $inverse
  }
  unit::same_design $before [unit::snapshot] "after three inverses"
}

# ---------------------------------------------------------------------------
# Not covered here
# ---------------------------------------------------------------------------
# The diode edit needs an antenna cell, which the ASAP7 library lacks.
