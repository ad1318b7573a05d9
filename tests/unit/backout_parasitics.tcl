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

# Through the scene protocol: each scene saves the net, takes the edit and
# its estimate, then the inverse and the restore. The net's slew and
# capacitance slacks must come back to their figures on the extraction,
# which an estimate would not give.
unit::test scenes_restore_extracted_figures {
  unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl @SPEF@ $case_dir/routed.spef] {
    unit::tool
    unit::need eco_load eco_close eco::scene::broadcast eco::edits::inverse eco::parasitics::spef_totals
    eco_load -config @CONFIG@
    set net u_front/u_mix/c5
    set total [dict get [eco::parasitics::spef_totals @SPEF@] $net]
    lassign [unit::location u_front/u_mix/u_c6] x y
    set line [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R \
      -net $net -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} \
      -at [list [expr {$x + 4320}] [expr {$y + 2700}]]]
    set inverse [eco::edits::inverse $line]
    set before [eco::scene::broadcast electrical [list $net]]
    eco::scene::broadcast save_parasitics [list $net]
    eco::scene::broadcast edit $line
    eco::scene::broadcast estimate [list $net u_front/u_mix/eco_1_1_n]
    set during [eco::scene::broadcast electrical [list $net]]
    eco::scene::broadcast edit $inverse
    set restored [eco::scene::broadcast restore_parasitics [list $net]]
    set after [eco::scene::broadcast electrical [list $net]]
    eco_close
    set changed 0
    dict for {scene reply} $before {
      set figures [concat {*}[dict get $restored $scene]]
      set index [lsearch -exact $figures $net]
      if {$index < 0 || abs([lindex $figures [expr {$index + 1}]] - $total) > 0.01 + 0.001 * $total} {
        error "scene $scene restored $net to '[dict get $restored $scene]', SPEF total $total"
      }
      set row [lsearch -inline -index 0 $reply $net]
      set edited [lsearch -inline -index 0 [dict get $during $scene] $net]
      set back [lsearch -inline -index 0 [dict get $after $scene] $net]
      if {$row eq "" || $back eq ""} {
        error "scene $scene gave no figures for $net: $reply"
      }
      lassign $row - slew cap
      lassign $back - slew_back cap_back
      if {abs($cap_back - $cap) > 0.01 + 0.001 * abs($cap) || abs($slew_back - $slew) > 0.1} {
        error "scene $scene: $net at slew slack $slew_back, cap slack $cap_back after the restore,\
               $slew and $cap on the extraction"
      }
      if {[lindex $edited 2] != $cap} {
        incr changed
      }
    }
    if {!$changed} {
      error "the edit changed the capacitance slack of $net in no scene"
    }
  }] 1200
}
