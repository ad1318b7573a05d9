# ===========================================================================
# route_failure_one_edit.tcl   a route failure drops only the failed edit
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

# After the round's repair, two buffers are pushed. The router is replaced
# by one that reports a marker on the second buffer's nets on its first
# call and routes clean after that, so the round must undo the second
# buffer alone.
unit::test only_the_edit_at_the_marker_is_dropped {
  set result [unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl] {
    unit::tool
    unit::need eco_load eco_repair eco_place_route eco_close eco::log::push eco::log::surviving eco::route::route
    eco_load -config @CONFIG@
    eco_repair
    set ::route_calls {}
    set ::bad_nets {u_front/u_mix/c9 u_front/u_mix/eco_1_2_n}
    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      lappend ::route_calls $nets
      set edits [unit::stub_route_options $args]
      set failed_nets {}
      foreach net $nets {
        if {$net in $::bad_nets} { lappend failed_nets $net }
      }
      set failed_edits {}
      dict for {id edit_nets} $edits {
        foreach net $edit_nets {
          if {$net in $::bad_nets} { lappend failed_edits $id; break }
        }
      }
      if {[llength $::route_calls] == 1 && $failed_nets ne ""} {
        set marker [list short M2 {30000 30000 30100 30100} $failed_nets]
        return [dict create status markers markers [list $marker] failed_nets $failed_nets \
          failed_edits $failed_edits released {} other_markers {} attempts 1 seconds 0.0]
      }
      return [dict create status clean markers {} failed_nets {} failed_edits {} released {} \
        other_markers {} attempts 1 seconds 0.0]
    }
    lassign [unit::location u_front/u_mix/u_c6] x6 y6
    lassign [unit::location u_front/u_mix/u_c10] x10 y10
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
      -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x6 + 1080}] $y6]]
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_2 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c9 \
      -new_net u_front/u_mix/eco_1_2_n -loads {u_front/u_mix/u_c10/A} -at [list [expr {$x10 + 1080}] $y10]]
    set code [catch {eco_place_route} message]
    set lines [eco::log::surviving]
    set calls $::route_calls
    catch {eco_close}
    list $code $message $lines $calls
  }] 1700]
  lassign $result code message lines calls
  unit::check {$code == 0} "eco_place_route recovers from the failure ([unit::one_line $message])"
  unit::check {[llength $calls] >= 2} "the remaining edits are routed again ($calls)"
  set text [join $lines \n]
  unit::contains $text {u_front/u_mix/eco_1_1} "the first buffer survives"
  unit::check {[string first u_front/u_mix/eco_1_2 $text] < 0} "the second buffer is dropped"
  unit::check {"u_front/u_mix/eco_1_2_n" ni [lindex $calls end]} "the last route leaves the dropped buffer's net out"
}
