# ===========================================================================
# route_failure_replay.tcl   change list replays after an undone resize
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

# Resizes that widen a cell, as {instance from to}. One whose wider master
# would overlap a neighbour where it stands is taken, so that the
# legalizer has to move it.
set candidates {
  {u_front/u_mix/u_c3 XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
  {u_back/u_p1_3 XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
  {u_back/u_p1_5 XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
  {u_back/u_p3_0 XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
  {u_front/u_mix/u_c8 XNOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R}
}

set changes [file join [unit::work] changes.tcl]
set outcome ""

# ---------------------------------------------------------------------------
# Round with the resize undone
# ---------------------------------------------------------------------------
# After the round's repair the chosen cell is resized. The router is
# replaced by one that puts a marker on that resize on its first call and
# routes clean after that, so the resize and the place edit that
# legalization logged for it are undone. The change list is then written
# as eco_write writes it.
unit::test resize_moved_by_legalization_is_undone {
  set config [unit::case_config minitile replay {threads 3 route_threads 3}]
  set result [unit::in_child [string map [list @CONFIG@ $config @CANDIDATES@ [list $::candidates] \
                                              @CHANGES@ $::changes] {
    unit::tool
    unit::need eco_load eco_repair eco_place_route eco_close eco::log::push eco::log::surviving \
      eco::round_changes eco::route::route eco::record_places eco::changelist::write \
      eco::changelist::filler_changes eco::checksum::design
    eco_load -config @CONFIG@ -dir [unit::work tool]
    eco_repair

    # A neighbour that the round changed is legalized too and may be the
    # one that moves, so only locked neighbours count.
    set changed [dict get [eco::round_changes [eco::need first_edit]] insts]
    set ::cell ""
    foreach candidate @CANDIDATES@ {
      lassign $candidate name from to
      if {![unit::inst_exists $name] || [unit::master_of $name] ne $from || $name in $changed} continue
      set box [unit::placed_box $to {*}[unit::location $name] R0]
      set neighbours [unit::overlapping $box $name]
      if {[llength $neighbours] && [llength [unit::minus $neighbours $changed]] == [llength $neighbours]} {
        set ::cell $name
        break
      }
    }
    if {$::cell eq ""} {
      error "no candidate cell whose wider master overlaps an unchanged neighbour"
    }

    set ::placed {}
    rename ::eco::record_places ::eco::real_record_places
    proc ::eco::record_places {places args} {
      lappend ::placed $places
      return [::eco::real_record_places $places {*}$args]
    }

    set ::route_calls {}
    set ::failed_first {}
    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      lappend ::route_calls $nets
      set edits [unit::stub_route_options $args]
      if {[llength $::route_calls] == 1 && [dict exists $edits $::resize_id]} {
        set marker_nets [dict get $edits $::resize_id]
        set ::failed_first [list $::resize_id]
        set marker [list short M2 [unit::inst_box [unit::inst $::cell]] $marker_nets]
        return [dict create status markers markers [list $marker] failed_nets $marker_nets \
          failed_edits $::failed_first placed_edits {} def_in "" released {} other_markers {} \
          antenna_nets {} attempts 1 seconds 0.0]
      }
      return [dict create status clean markers {} failed_nets {} failed_edits {} placed_edits {} \
        def_in "" released {} other_markers {} antenna_nets {} attempts 1 seconds 0.0]
    }

    set start_place [list {*}[unit::location $::cell] [[unit::inst $::cell] getOrient]]
    set ::resize_id [eco::log::push [list resize -inst $::cell -from $from -to $to]]
    set code [catch {eco_place_route} message]

    set inst [unit::inst $::cell]
    set result_place [list {*}[$inst getLocation] [$inst getOrient]]
    set result_master [[$inst getMaster] getName]
    eco::changelist::write @CHANGES@ -fillers [eco::changelist::filler_changes]
    set checksum [eco::checksum::design]
    set lines [eco::log::surviving]
    catch {eco_close}
    list $code $message $::cell $from $start_place $::placed $::route_calls $::failed_first \
      $lines $result_place $result_master $checksum
  }] 1700]
  lassign $result code message cell from start_place placed calls failed_first \
    lines result_place result_master checksum
  unit::check {$code == 0} "eco_place_route recovers from the failure ([unit::one_line $message])"

  # the path under test was taken
  set first [lindex $placed 0]
  unit::check {[dict exists $first $cell]} "the first legalization placed $cell"
  unit::check {[lrange [dict get $first $cell] 0 1] ne [lrange $start_place 0 1]} \
    "legalization moved $cell from $start_place to [dict get $first $cell]"
  unit::check {[llength $failed_first] == 1} "the first route failed at the resize of $cell"
  unit::check {[llength $calls] >= 2} "the remaining edits are routed again ([llength $calls] routes)"
  foreach line $lines {
    unit::check {!([lindex $line 0] eq "resize" && [unit::edit_option $line -inst] eq $cell)} \
      "no resize of $cell survives ($line)"
  }
  unit::equal $result_master $from "master of $cell in the result"
  set ::outcome [list $cell $result_place $checksum]
}

# ---------------------------------------------------------------------------
# Replay on a fresh copy
# ---------------------------------------------------------------------------
# When the replay is refused, a copy of the change list without the
# result checksum is replayed as well, so that a wrong place shows as the
# cell's location and not only as ECO-0301.
unit::test change_list_replays_to_the_result {
  unit::check {$::outcome ne ""} "the round was run by the test before"
  lassign $::outcome cell result_place checksum
  set text [unit::read_text $::changes]
  set count [regsub -line {^(eco::end .* -result )[0-9a-f]{64}$} $text {\1{}} unchecked]
  unit::equal $count 1 "result checksums in the change list"
  set copy [unit::write_text [file join [unit::work] unchecked.tcl] $unchecked]
  set result [unit::in_child [string map [list @CHANGES@ $::changes @COPY@ $copy @CELL@ $cell] {
    unit::load_case minitile TT
    unit::tool
    set code [catch {eco_replay @CHANGES@} message]
    set reached [eco::checksum::design]
    if {$code} {
      eco_replay @COPY@
    }
    set inst [unit::inst @CELL@]
    list $code $message $reached [list {*}[$inst getLocation] [$inst getOrient]]
  }] 600]
  lassign $result code message reached ::replayed_place
  unit::check {$code == 0} "eco_replay accepts the change list ([unit::one_line $message])"
  unit::equal $reached $checksum "checksum after the replay"
}

unit::test undone_cell_is_where_the_replay_puts_it {
  unit::check {[info exists ::replayed_place]} "the change list was replayed by the test before"
  lassign $::outcome cell result_place
  unit::equal $::replayed_place $result_place "location of $cell after the replay"
}
