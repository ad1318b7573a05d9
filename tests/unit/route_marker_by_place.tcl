# ===========================================================================
# route_marker_by_place.tcl   markers between neighbours go to edits by place
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

# ---------------------------------------------------------------------------
# Router's own assignment
# ---------------------------------------------------------------------------
# The router runs on the case with two stand-in edits on existing nets.
# Its scratch route and rule check are replaced: every window comes back
# with the design as it was, a forced marker and one released neighbour,
# so that only the assignment of the marker to the edits is judged.

proc init_router {} {
  if {[ord::get_db_block] in {"" NULL}} {
    unit::load_case minitile TT
    set ::clock_period 900
    read_sdc [unit::source_dir cases minitile func.sdc]
  }
  if {[namespace which -command ::eco::route::real_route_window] ne ""} {
    return
  }
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
  unit::need eco::dont_touch::init eco::route::route eco::route::route_window eco::route::check \
    eco::route::pin_box eco::route::def_routing
  set config [unit::case_config minitile router {}]
  eco::dont_touch::init [eco::config::read $config]
  cd [unit::work]

  rename ::eco::route::route_window ::eco::route::real_route_window
  proc ::eco::route::route_window {folder index lefs def_in area members limit dont_touch} {
    lassign $::forced marker neighbours
    set markers [expr {$index == 1 ? [list $marker] : {}}]
    set result [dict create status ok message "" markers $markers neighbours {} def_out $def_in \
      log "" ms {}]
    return [list $result $neighbours 1]
  }
  rename ::eco::route::check ::eco::route::real_check
  proc ::eco::route::check {args} {
    return {}
  }
}

# Stand-in edits 4 and 9, on a net below and one above, and a neighbour
# that neither edit touched. Every marker is placed from their pin boxes.
set lower_net u_front/u_mix/m2b
set upper_net u_front/u_mix/c9
set neighbour u_front/u_mix/c11
set edits [dict create 4 [list $lower_net] 9 [list $upper_net]]

proc gap {box net} {
  lassign $box mx0 my0 mx1 my1
  lassign [eco::route::pin_box $net] x0 y0 x1 y1
  return [expr {max(0, $x0 - $mx1, $mx0 - $x1, $y0 - $my1, $my0 - $y1)}]
}

proc box_at {x y} {
  return [list $x $y [expr {$x + 100}] [expr {$y + 100}]]
}

proc forced_route {label box names} {
  set ::forced [list [list short M2 $box $names] [list $::neighbour]]
  return [eco::route::route [list $::lower_net $::upper_net] -dir [unit::work $label] -edits $::edits]
}

unit::test marker_between_neighbours_goes_to_the_edit_near_it {
  init_router
  lassign [eco::route::pin_box $upper_net] x0 y0 x1 y1
  set box [box_at $x0 [expr {$y1 + 3000}]]
  unit::check {[gap $box $upper_net] <= 5000 && [gap $box $lower_net] > 5000} \
    "the marker lies within 5 um of edit 9 alone ([gap $box $upper_net], [gap $box $lower_net] nm)"
  set result [forced_route near_one $box [list $neighbour]]
  unit::equal [dict get $result status] markers "status"
  unit::equal [dict get $result failed_edits] 9 "failed edits"
  unit::equal [dict get $result placed_edits] 9 "edits found by place"
  unit::check {$neighbour in [dict get $result released]} "the neighbour is released ([dict get $result released])"

  # the design before routing, which the neighbour's wires come back from
  set def_in [dict get $result def_in]
  unit::check {[file readable $def_in]} "def_in names a written design ($def_in)"
  set before [eco::route::def_routing [file join $::case_dir routed.def] [list $neighbour]]
  set given [eco::route::def_routing $def_in [list $neighbour]]
  unit::check {[dict exists $given $neighbour] && [dict get $given $neighbour] ne ""} \
    "def_in holds the neighbour's wires"
  unit::equal [dict get $given $neighbour] [dict get $before $neighbour] "the neighbour's wires in def_in"
}

unit::test marker_far_from_every_edit_goes_to_the_nearest {
  init_router
  lassign [eco::route::pin_box $upper_net] x0 y0 x1 y1
  set box [box_at $x0 [expr {$y1 + 8000}]]
  set far [gap $box $upper_net]
  set near [gap $box $lower_net]
  unit::check {$far > 5000 && $near > $far} "the marker lies beyond 5 um of both, nearer edit 9 ($far, $near nm)"
  set result [forced_route far_from_both $box [list $neighbour]]
  unit::equal [dict get $result failed_edits] 9 "failed edits"
  unit::equal [dict get $result placed_edits] 9 "edits found by place"
}

unit::test marker_near_both_goes_to_both {
  init_router
  lassign [eco::route::pin_box $lower_net] ax0 ay0 ax1 ay1
  lassign [eco::route::pin_box $upper_net] bx0 by0 bx1 by1
  set box [box_at [expr {($ax1 + $bx0) / 2}] [expr {($ay1 + $by0) / 2}]]
  unit::check {[gap $box $upper_net] <= 5000 && [gap $box $lower_net] <= 5000} \
    "the marker lies within 5 um of both ([gap $box $upper_net], [gap $box $lower_net] nm)"
  set result [forced_route near_both $box [list $neighbour]]
  unit::equal [dict get $result failed_edits] {4 9} "failed edits"
  unit::equal [dict get $result placed_edits] {4 9} "edits found by place"
}

unit::test marker_naming_an_edit_net_goes_by_name {
  init_router
  lassign [eco::route::pin_box $lower_net] x0 y0 x1 y1
  set box [box_at $x0 [expr {$y0 - 3100}]]
  unit::check {[gap $box $lower_net] <= 5000 && [gap $box $upper_net] > 5000} \
    "the marker lies within 5 um of edit 4 alone ([gap $box $lower_net], [gap $box $upper_net] nm)"
  set result [forced_route named $box [list $upper_net $neighbour]]
  unit::equal [dict get $result failed_edits] 9 "failed edits"
  unit::equal [dict get $result placed_edits] {} "edits found by place"
}

# A retry after every edit of a round was undone routes the undone nets
# with no edit left, and a marker there must come back as a marker.
unit::test marker_with_no_edit_left_is_returned {
  init_router
  lassign [eco::route::pin_box $upper_net] x0 y0 x1 y1
  set ::forced [list [list short M2 [box_at $x0 [expr {$y1 + 3000}]] [list $neighbour]] [list $neighbour]]
  set result [eco::route::route [list $lower_net $upper_net] -dir [unit::work no_edit] -edits {}]
  unit::equal [dict get $result status] markers "status"
  unit::equal [dict get $result failed_edits] {} "failed edits"
  unit::equal [dict get $result placed_edits] {} "edits found by place"
  unit::equal [llength [dict get $result markers]] 1 "markers returned"
}

# ---------------------------------------------------------------------------
# Round after such a failure
# ---------------------------------------------------------------------------
# After the round's repair, two buffers are pushed. The router is
# replaced by one that, on its first call, wipes the wires of two nets
# near the second buffer that no edit touched, as a reroute of released
# neighbours would, and reports a marker that names only them, at the
# second buffer and given to it alone. Later calls route clean. The case's
# logic lies within a few microns, so both buffers have pins within 5 um
# of that marker and the stand-in, not the rule of the tests above,
# decides which edit it goes to.

unit::test neighbours_get_their_wires_back {
  set config [unit::case_config minitile place_route {threads 3 route_threads 3}]
  set result [unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    unit::need eco_load eco_repair eco_place_route eco_close eco::log::push eco::log::surviving \
      eco::route::route eco::route::def_routing eco::route::pin_box eco::route::dont_touch_names
    eco_load -config @CONFIG@ -dir [unit::work tool]
    eco_repair
    set ::calls {}
    set ::neighbours {}
    set ::before {}
    set ::at_retry {}

    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      set edits {}
      set dir [unit::work stand_in]
      set prefix ""
      foreach {key value} $args {
        switch -- $key {
          -edits { set edits $value }
          -dir   { set dir $value }
          -write { set prefix $value }
        }
      }
      file mkdir $dir
      lappend ::calls [list $nets $edits]
      set def_in [file join $dir design_[llength $::calls].def]
      write_def $def_in
      set block [ord::get_db_block]

      if {[llength $::calls] > 1} {
        set ::at_retry [eco::route::def_routing $def_in $::neighbours]
        if {$prefix ne ""} {
          write_db $prefix.odb
          write_def $prefix.def
        }
        return [dict create status clean markers {} failed_nets {} failed_edits {} placed_edits {} \
          def_in $def_in released {} other_markers {} antenna_nets {} seconds 0.0]
      }

      # two routed nets within 3 um of the second buffer that no edit touched
      set touched {}
      foreach name [concat $nets {*}[dict values $edits]] {
        set net [eco::edits::find_net $name]
        lappend touched [expr {$net eq "" ? $name : [$net getName]}]
      }
      set dont_touch [eco::route::dont_touch_names]
      set buffer [[$block findInst u_front/u_mix/eco_1_2] getBBox]
      set marker_box [list [$buffer xMin] [$buffer yMin] [$buffer xMax] [$buffer yMax]]
      foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || $name in $touched
            || $name in $dont_touch} {
          continue
        }
        lassign [eco::route::pin_box $name] x0 y0 x1 y1
        if {[expr {max(0, $x0 - [lindex $marker_box 2], [lindex $marker_box 0] - $x1,
                       $y0 - [lindex $marker_box 3], [lindex $marker_box 1] - $y1)}] <= 3000} {
          lappend ::neighbours $name
        }
        if {[llength $::neighbours] == 2} break
      }
      if {[llength $::neighbours] < 2} {
        error "fewer than two untouched nets near the second buffer"
      }
      set ::before [eco::route::def_routing $def_in $::neighbours]
      foreach name $::neighbours {
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
      if {$prefix ne ""} {
        file mkdir [file dirname $prefix]
        write_db $prefix.odb
        write_def $prefix.def
      }
      set failed {}
      dict for {id edit_nets} $edits {
        if {"u_front/u_mix/eco_1_2_n" in $edit_nets} { lappend failed $id }
      }
      set marker [list short M2 $marker_box $::neighbours]
      return [dict create status markers markers [list $marker] failed_nets $::neighbours \
        failed_edits $failed placed_edits $failed def_in $def_in released $::neighbours \
        other_markers {} antenna_nets {} seconds 0.0]
    }

    lassign [unit::location u_front/u_mix/u_c6] x6 y6
    lassign [unit::location u_front/u_mix/u_c10] x10 y10
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
      -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x6 + 1080}] $y6]]
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_2 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c9 \
      -new_net u_front/u_mix/eco_1_2_n -loads {u_front/u_mix/u_c10/A} -at [list [expr {$x10 + 1080}] $y10]]
    set code [catch {eco_place_route} message]
    set lines [eco::log::surviving]
    catch {eco_close}
    list $code $message $lines $::calls $::neighbours $::before $::at_retry
  }] 1700]
  lassign $result code message lines calls neighbours before at_retry
  unit::check {$code == 0} "eco_place_route recovers from the failure ([unit::one_line $message])"
  unit::check {[llength $calls] >= 2} "the round is routed again ([llength $calls] routes)"
  set text [join $lines \n]
  unit::contains $text {u_front/u_mix/eco_1_1} "the other buffer survives"
  unit::check {[string first u_front/u_mix/eco_1_2 $text] < 0} "the buffer at the marker is undone"

  # the undone buffer's old net is routed with the rest
  set again [lindex $calls 1 0]
  unit::check {"u_front/u_mix/c9" in $again} "the second route takes the undone edit's net c9 ($again)"
  unit::check {"u_front/u_mix/eco_1_2_n" ni $again} "the second route leaves the removed net out"

  # the neighbours' wires at the second route equal those before the first
  foreach name $neighbours {
    unit::check {[dict exists $before $name] && [dict get $before $name] ne ""} "$name had wires before"
    unit::check {[dict exists $at_retry $name]} "$name is in the design at the second route"
    unit::equal [dict get $at_retry $name] [dict get $before $name] "wires of neighbour $name at the second route"
  }
}
