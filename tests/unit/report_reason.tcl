# ===========================================================================
# report_reason.tcl   every violation left carries a reason code
# ===========================================================================

proc figures {} {
  return [dict create setup_count 3 wns -12.5 tns -30.1 hold_count 1 hold_wns -4.0 \
    slew_count 0 slew_worst 15.0 cap_count 0 cap_worst 2.0 fanout_count 0 fanout_worst 4 area 95.2]
}

proc report_data {left} {
  set scenes [dict create func_ss [figures] func_ff [figures]]
  return [dict create design minitile before $scenes after $scenes left $left \
    rounds {{round 1 seconds 12.0}}]
}

proc hold_left {reason {detail ""}} {
  return [dict create scene func_ff kind hold object u_front/u_fr6/D value -4.0 limit 0.0 \
    slack -4.0 reason $reason detail $detail]
}

unit::test report_with_reasons_is_written {
  unit::units report.tcl
  unit::need eco::report::write
  set dir [unit::work good]
  eco::report::write $dir [report_data [list \
    [hold_left UNFIXABLE_HOLD "S 15.0 < r D 20.0"] \
    [dict create scene func_ss kind setup object u_fy0/D value -12.5 limit 0.0 slack -12.5 \
      reason NO_IMPROVING_MOVE detail ""]]]
  foreach file {report.txt report.json} {
    unit::check {[file exists [file join $dir $file]]} "$file written"
  }
  set text [unit::read_text [file join $dir report.txt]]
  unit::contains $text {u_front/u_fr6/D UNFIXABLE_HOLD u_fy0/D NO_IMPROVING_MOVE func_ss func_ff} "report.txt"
  if {[catch {exec python3 -c "import json,sys; d=json.load(open(sys.argv\[1\])); print(json.dumps(d))" \
        [file join $dir report.json]} json]} {
    error "report.json does not parse: [unit::one_line $json]"
  }
  unit::contains $json {u_front/u_fr6/D UNFIXABLE_HOLD NO_IMPROVING_MOVE} "report.json"
}

unit::test violation_without_reason_fails {
  unit::units report.tcl
  set dir [unit::work no_reason]
  unit::fails {eco::report::write $dir [report_data [list [hold_left ""]]]} "*" "writing a violation without reason"
  unit::check {![file exists [file join $dir report.json]]} "no report.json written"
  unit::check {![file exists [file join $dir report.txt]]} "no report.txt written"
}

unit::test unknown_reason_fails {
  unit::units report.tcl
  set dir [unit::work unknown_reason]
  unit::fails {eco::report::write $dir [report_data [list [hold_left TOO_HARD "x"]]]} "*" "writing an unknown reason"
}

unit::test every_reason_code_is_accepted {
  unit::units report.tcl
  set left {}
  foreach code {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT DONT_TOUCH NO_SITE CONGESTION AREA_BUDGET
                REJECTED_IN_SCENE NO_IMPROVING_MOVE ROUTE_FAILED} {
    lappend left [dict create scene func_ff kind hold object u_x_$code/D value -1.0 limit 0.0 \
      slack -1.0 reason $code detail "detail of $code"]
  }
  set dir [unit::work all_codes]
  eco::report::write $dir [report_data $left]
  unit::contains [unit::read_text [file join $dir report.txt]] {ROUTE_FAILED NO_SITE CONGESTION} "report.txt"
}
