# ===========================================================================
# run_continues_after_route_failure.tcl   eco_run past a failed round
# ===========================================================================
# timeout: 1500

set case_dir [unit::case minitile]
package require json

# One routed round and then the Vt-only round, so that no route is real.
# STAND_IN is the body of the router of round 1, with nets and args.
# Returns {code message routes start after_failure out}, where start is
# the design before round 1 and after_failure the message, design and
# live edits straight after the failed route of round 1.
proc failed_round_run {label stand_in} {
  set config [unit::case_config minitile $label {threads 3 route_threads 3 routed_rounds 1}]
  set out [file join [unit::work] $label]
  set result [unit::in_child [string map [list @CONFIG@ $config @OUT@ $out @STAND_IN@ $stand_in] {
    unit::tool
    unit::need eco_run eco_repair eco_place_route eco::log::ids eco::route::route
    set ::routes 0
    set ::start {}
    set ::after_failure {}

    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      if {[eco::need round] != 1} {
        return [::eco::route::real_route $nets {*}$args]
      }
      incr ::routes
      @STAND_IN@
    }

    rename ::eco_repair ::real_eco_repair
    proc ::eco_repair {args} {
      if {[eco::need round] == 0} {
        set ::start [list [unit::snapshot] [unit::wires]]
      }
      return [::real_eco_repair {*}$args]
    }

    rename ::eco_place_route ::real_eco_place_route
    proc ::eco_place_route {args} {
      set code [catch {::real_eco_place_route {*}$args} message options]
      if {$code && [eco::need round] == 1} {
        set ::after_failure [list $message [unit::snapshot] [unit::wires] [eco::log::ids]]
      }
      return -options $options $message
    }

    set code [catch {eco_run -config @CONFIG@ -dir @OUT@} message]
    catch {eco_close}
    list $code $message $::routes $::start $::after_failure
  }] 1200]
  return [concat $result [list $out]]
}

# Round 1 as it stood before its route: design and wires.
proc check_undone {start after_failure} {
  unit::check {[llength $after_failure] == 4} "eco_place_route of round 1 failed"
  lassign $after_failure failure design wires ids
  lassign $start start_design start_wires
  unit::same_design $start_design $design "design after the failed round"
  unit::check {$wires eq $start_wires} "wires after the failed round equal those before it"
  unit::equal $ids {} "live edits after the failed round"
  return $failure
}

# ---------------------------------------------------------------------------
# Markers that no retry clears
# ---------------------------------------------------------------------------
# Every route of round 1 comes back with a marker on the nets of its
# newest edit that changed nets. Each retry undoes that edit, and after
# the third the markers remain, so round 1 must be undone whole and the
# run go on to write its result.
unit::test run_goes_on_after_markers_remain {
  set stand_in {
    set edits {}
    foreach {key value} $args {
      if {$key eq "-edits"} { set edits $value }
    }
    set newest ""
    dict for {id edit_nets} $edits {
      if {[llength $edit_nets]} { set newest $id }
    }
    set marker_nets [expr {$newest eq "" ? [lrange $nets 0 0] : [dict get $edits $newest]}]
    set marker [list short M2 {30000 30000 30100 30100} $marker_nets]
    return [dict create status markers markers [list $marker] failed_nets $marker_nets \
      failed_edits [expr {$newest eq "" ? {} : [list $newest]}] placed_edits {} def_in "" \
      released {} other_markers {} antenna_nets {} seconds 0.0]
  }
  lassign [failed_round_run markers $stand_in] code message routes start after_failure out
  unit::check {$code == 0} "eco_run ends normally ([unit::one_line $message])"
  unit::equal $routes 4 "routes of round 1 (the first and three retries)"
  set failure [check_undone $start $after_failure]
  unit::check {[string match "ECO-0402*" $failure]} "round 1 failed with ECO-0402 ([unit::one_line $failure])"

  foreach file {changes.tcl report.json report.txt eco.odb} {
    unit::check {[file exists [file join $out $file]]} "the result holds $file"
  }
  set report [json::json2dict [unit::read_text [file join $out report.json]]]
  unit::check {[dict exists $report rounds]} "report.json lists the rounds"
  set numbers [lmap round [dict get $report rounds] {dict get $round round}]
  unit::check {1 in $numbers && 2 in $numbers} "report.json gives rounds 1 and 2 ($numbers)"
}

# ---------------------------------------------------------------------------
# A check that cannot run
# ---------------------------------------------------------------------------
# The route of round 1 stops with ECO-0402 because its rule check cannot
# run. That round is restored, and the run must stop with the error
# rather than write a result without it.
unit::test check_that_cannot_run_stops_the_run {
  set stand_in {
    error "ECO-0402: rule check spliced of the route could not run: no result written (forced)" {} ECO-0402
  }
  lassign [failed_round_run no_check $stand_in] code message routes start after_failure out
  unit::check {$code != 0} "eco_run stops"
  unit::check {[string match "ECO-0402*could not run*" $message]} \
    "eco_run gives the check's error ([unit::one_line $message])"
  unit::equal $routes 1 "routes of round 1"
  check_undone $start $after_failure
  unit::check {![file exists [file join $out report.json]]} "no report is written"
}
