# ===========================================================================
# backout_restore_record.tcl   restore after a kept resize meets the SPEF
# ===========================================================================
# timeout: 600

set case_dir [unit::case minitile]

# Every scene keeps a resize of u_c5, is timed, takes a second edit on the
# same nets and backs it out, then backs out the resize. Each restore must
# give every net on its record's pins the SPEF total, and the last one must
# bring back the start's figures exactly.
#
# Note that this sequence also passes with the earlier restore, which put
# back the saved reduced models of a net on its record's pins. That restore
# read a zero wire total on the compute tile only, so the test covers the
# edits requests around the fix and does not guard the fix itself.
set sequence {
  unit::tool
  unit::need eco_load eco_close eco::scene::broadcast eco::edits::inverse eco::repair::edit_nets \
    eco::parasitics::spef_totals eco::parasitics::spef_info eco::parasitics::sta_name
  eco_load -config @CONFIG@

  # SPEF totals by database name
  set bus [eco::parasitics::spef_info @SPEF@ bus]
  set totals [dict create]
  dict for {record total} [eco::parasitics::spef_totals @SPEF@] {
    dict set totals [eco::parasitics::sta_name $record $bus] $total
  }

  set first "resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2xp5_ASAP7_75t_SL"
  set nets [eco::repair::edit_nets $first]
  foreach net $nets {
    if {![dict exists $totals $net]} {
      error "net $net of u_c5 has no SPEF record"
    }
  }

  proc on_record {label restored nets totals} {
    dict for {scene reply} $restored {
      set figures [concat {*}[lindex $reply end]]
      foreach net $nets {
        set index [lsearch -exact $figures $net]
        set total [dict get $totals $net]
        if {$index < 0} {
          error "$label: scene $scene restored no figure for $net: $reply"
        }
        set value [lindex $figures [expr {$index + 1}]]
        if {abs($value - $total) > 0.01 + 0.001 * $total} {
          error "$label: scene $scene restored $net to $value fF, SPEF $total fF"
        }
      }
    }
  }

  # start figures
  set start_summary [eco::scene::broadcast summary]
  set start_electrical [eco::scene::broadcast electrical $nets]

  # kept resize and timing queries
  eco::scene::broadcast edits [list [list save $nets] [list edit $first]]
  set kept_summary [eco::scene::broadcast summary]
  eco::scene::broadcast electrical $nets
  eco::scene::broadcast violations setup 10

  # second edit on the same nets, backed out
  set second_nets [eco::repair::edit_nets $second]
  unit::check {[llength [unit::minus $second_nets $nets]] == 0} "second edit stays on the nets of u_c5"
  eco::scene::broadcast edits [list [list save $second_nets] [list edit $second]]
  eco::scene::broadcast summary
  set restored [eco::scene::broadcast edits [list [list edit [eco::edits::inverse $second]] \
    [list restore $second_nets]]]
  on_record "back-out of '$second'" $restored $second_nets $totals
  set back_summary [eco::scene::broadcast summary]
  dict for {scene reply} $kept_summary {
    unit::near [dict get $back_summary $scene wns] [dict get $reply wns] 0.01 \
      "scene $scene worst setup slack after the second back-out"
  }

  # back-out of the kept resize
  set restored [eco::scene::broadcast edits [list [list edit [eco::edits::inverse $first]] \
    [list restore $nets]]]
  on_record "back-out of '$first'" $restored $nets $totals
  unit::equal [eco::scene::broadcast electrical $nets] $start_electrical "electrical figures after both back-outs"
  unit::equal [eco::scene::broadcast summary] $start_summary "summary after both back-outs"
  eco_close
}

set mapping [list @CONFIG@ $case_dir/config.tcl @SPEF@ $case_dir/routed.spef]

unit::test resize_then_resize_backed_out {
  unit::in_child "set second {resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_SL\
    -to XNOR2xp5_ASAP7_75t_L}\n[string map $::mapping $::sequence]" 600
}

unit::test resize_then_pin_swap_backed_out {
  unit::in_child "set second {swap_pins -inst u_front/u_mix/u_c5 -pins {A B}}\n[string map $::mapping $::sequence]" 600
}
