# ===========================================================================
# backout_parasitics.tcl   a backed-out edit restores extracted parasitics
# ===========================================================================
# timeout: 1200

set case_dir [unit::load_case minitile SS]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]
read_spef -keep_capacitive_coupling $case_dir/routed.spef

set net u_front/u_mix/c5
set line ""

proc tolerance {total} {
  return [expr {0.01 + 0.001 * $total}]
}

unit::test net_starts_on_its_extraction {
  unit::units parasitics.tcl
  set total [dict get [eco::parasitics::spef_totals $case_dir/routed.spef] $net]
  unit::near [unit::wire_cap $net] $total [tolerance $total] "loaded capacitance of $net"
}

unit::test inverse_restores_the_spef_total {
  unit::units config.tcl checksum.tcl edits.tcl parasitics.tcl estimate.tcl
  unit::need eco::estimate::save eco::estimate::restore eco::estimate::nets eco::estimate::calibrate
  set total [dict get [eco::parasitics::spef_totals $case_dir/routed.spef] $net]
  # The scene session names its SPEF to the estimator when it loads.
  set ::eco::estimate::spef $case_dir/routed.spef
  eco::estimate::calibrate
  lassign [unit::location u_front/u_mix/u_c6] x y
  set ::line [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net $net \
    -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x + 4320}] [expr {$y + 2700}]]]
  set inverse [eco::edits::inverse $::line]
  eco::estimate::save [list $net]
  eco::edits::apply $::line
  eco::estimate::nets [list $net u_front/u_mix/eco_1_1_n]
  set estimated [unit::wire_cap $net]
  unit::check {abs($estimated - $total) > [tolerance $total]} \
    "the split net is on an estimate ($estimated fF) that differs from its extraction ($total fF)"
  eco::edits::apply $inverse
  set restored [eco::estimate::restore [list $net]]
  # Accept a flat list of net and total, or a list of such pairs.
  if {[llength [lindex $restored 0]] == 2} {
    set restored [lindex $restored 0]
  }
  unit::equal [lindex $restored 0] $net "net restored"
  unit::near [lindex $restored 1] $total [tolerance $total] "restored total reported"
  unit::near [unit::wire_cap $net] $total [tolerance $total] "loaded capacitance of $net after the back-out"
}

# Through the tool: the edit and its undo go to every scene, and the
# scenes' parasitic check passes again.
unit::test scenes_pass_check_after_undo {
  unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl] {
    unit::tool
    unit::need eco_load eco_close eco::log::push eco::log::undo eco::scene::broadcast
    eco_load -config @CONFIG@
    lassign [unit::location u_front/u_mix/u_c6] x y
    set id [eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R \
      -net u_front/u_mix/c5 -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} \
      -at [list [expr {$x + 4320}] [expr {$y + 2700}]]]]
    eco::log::undo $id
    set replies [eco::scene::broadcast check_parasitics 0.01 0.1]
    eco_close
    dict for {scene reply} $replies {
      if {[dict get $reply short] ne "" || [dict get $reply unannotated] ne ""} {
        error "scene $scene fails the parasitic check after the undo: $reply"
      }
    }
  }] 1200
}
