# ===========================================================================
# report_estimate_errors.tcl   estimated-to-extracted error of each round
# ===========================================================================
# timeout: 600

package require json

# ---------------------------------------------------------------------------
# Figures of one round
# ---------------------------------------------------------------------------
# The estimates that a round leaves and the figures after its extraction
# are given to the repair as the scenes would answer them. Slacks are
# {setup hold} in ps for each scene and load pin, electrical figures
# {slew cap fanout} slacks for each scene and net. The slew limit is
# 80 ps, so 8 ps of slew error is 10%.

proc measure {estimated extracted then now} {
  unit::units budget.tcl repair.tcl
  unit::need eco::repair::init eco::repair::measure_errors eco::repair::slacks eco::repair::electrical
  eco::repair::init {}
  set ::eco::repair::round 2
  set ::eco::repair::slew_limit 80.0
  set ::eco::repair::estimates [dict create pins $estimated electrical $then]
  set ::extracted $extracted
  set ::now $now
  proc ::eco::repair::slacks {pins {scenes ""}} {
    return [answer $::extracted $pins]
  }
  proc ::eco::repair::electrical {nets} {
    return [answer $::now $nets]
  }
  eco::repair::measure_errors
  return $::eco::repair::error_summary
}

proc answer {table names} {
  set result [dict create]
  dict for {scene rows} $table {
    dict set result $scene [dict filter $rows script {name -} {expr {$name in $names}}]
  }
  return $result
}

# The one figure of ENTRY for KIND (hold or slew) and STAT (count, median
# or p95), whatever its key is called.
proc stat {entry kind stat} {
  set pattern [dict get {count *count* median *median* p95 *95*} $stat]
  set keys [lsearch -all -inline -glob [lsearch -all -inline -glob [dict keys $entry] $kind*] $pattern]
  if {[llength $keys] != 1} {
    error "no single $kind $stat among the keys [dict keys $entry]"
  }
  return [dict get $entry [lindex $keys 0]]
}

# Five hold errors of 0.5, 1, 2, 8 and 8 ps at four pins in two scenes.
# The setup slacks move by 30 ps and more, and d/A has no hold check.
set estimated [dict create \
  func:ss [dict create a/A {-5.0 12.0} b/A {10.0 20.0} c/A {40.0 7.0} d/A {15.0 1e30}] \
  func:ff [dict create a/A {90.0 3.0} b/A {110.0 -1.0}]]
set extracted [dict create \
  func:ss [dict create a/A {-35.0 12.5} b/A {50.0 21.0} c/A {80.0 9.0} d/A {65.0 1e30}] \
  func:ff [dict create a/A {130.0 11.0} b/A {150.0 -9.0}]]

# Five slew errors of 2, 4, 5, 8 and 8 ps, so 2.5, 5, 6.25, 10 and 10%.
set then [dict create \
  func:ss [dict create n1 {-10.0 3.0 2.0} n2 {-20.0 3.0 2.0} n3 {6.0 3.0 2.0}] \
  func:ff [dict create n1 {5.0 3.0 2.0} n2 {-2.0 3.0 2.0}]]
set now [dict create \
  func:ss [dict create n1 {-6.0 3.0 2.0} n2 {-12.0 3.0 2.0} n3 {1.0 3.0 2.0}] \
  func:ff [dict create n1 {3.0 3.0 2.0} n2 {6.0 3.0 2.0}]]

proc numbers {list} {
  return [lmap value $list {expr {[string is double -strict $value] ? $value : 1e30}}]
}

set summary {}
unit::test round_gets_one_entry {
  set ::summary [measure $::estimated $::extracted $::then $::now]
  puts "entries: $::summary"
  unit::equal [llength $::summary] 1 "entries after one measurement"
  unit::equal [dict get [lindex $::summary 0] round] 1 "round of the entry, measured at the start of round 2"
}

unit::test hold_figures_count_only_hold_slack {
  unit::check {[llength $::summary] == 1} "the measurement ran"
  set entry [lindex $::summary 0]
  unit::equal [stat $entry hold count] 5 "hold errors"
  unit::near [stat $entry hold median] 2.0 1e-6 "median hold error"
  unit::near [stat $entry hold p95] 8.0 1e-6 "95th percentile of the hold error"
}

unit::test slew_figures_in_percent_of_the_limit {
  unit::check {[llength $::summary] == 1} "the measurement ran"
  set entry [lindex $::summary 0]
  unit::equal [stat $entry slew count] 5 "slew errors"
  unit::near [stat $entry slew median] 6.25 1e-6 "median slew error"
  unit::near [stat $entry slew p95] 10.0 1e-6 "95th percentile of the slew error"
}

# Slew errors of 2.5, 5, 10 and 20%: the median of an even count lies
# half-way between the middle two.
unit::test median_of_an_even_count {
  set then [dict create func:ss [dict create n1 {-10.0 3.0 2.0} n2 {-20.0 3.0 2.0} n3 {-30.0 3.0 2.0} \
    n4 {-40.0 3.0 2.0}]]
  set now [dict create func:ss [dict create n1 {-8.0 3.0 2.0} n2 {-16.0 3.0 2.0} n3 {-22.0 3.0 2.0} \
    n4 {-24.0 3.0 2.0}]]
  set entry [lindex [measure [dict create func:ss {}] [dict create func:ss {}] $then $now] 0]
  unit::equal [stat $entry slew count] 4 "slew errors"
  unit::near [stat $entry slew median] 7.5 1e-6 "median of 2.5, 5, 10 and 20%"
}

# A round with nothing measured keeps its count at zero and has no
# median or percentile.
unit::test nothing_measured_gives_no_figures {
  set entry [lindex [measure [dict create func:ss {}] [dict create func:ss {}] \
    [dict create func:ss {}] [dict create func:ss {}]] 0]
  foreach kind {hold slew} {
    unit::equal [stat $entry $kind count] 0 "$kind errors"
    foreach name [dict keys $entry] {
      unit::check {![string match $kind*median* $name] && ![string match $kind*95* $name]} \
        "no $kind figure beside a count of zero ($name)"
    }
  }
}

# ---------------------------------------------------------------------------
# Report sections
# ---------------------------------------------------------------------------

proc report_data {errors} {
  set figures [dict create setup_count 3 wns -12.5 tns -30.1 hold_count 1 hold_wns -4.0 \
    slew_count 0 slew_worst 15.0 cap_count 0 cap_worst 2.0 fanout_count 0 fanout_worst 4 area 95.2]
  set scenes [dict create func_ss $figures func_ff $figures]
  set data [dict create design minitile before $scenes after $scenes left {} \
    rounds {{round 1 seconds 12.0} {round 2 seconds 8.0}}]
  if {$errors ne "absent"} {
    dict set data estimate_errors $errors
  }
  return $data
}

proc written {label errors} {
  unit::units report.tcl
  unit::need eco::report::write
  set dir [unit::work $label]
  eco::report::write $dir [report_data $errors]
  set text [unit::read_text [file join $dir report.txt]]
  set json [json::json2dict [unit::read_text [file join $dir report.json]]]
  return [list $text $json]
}

# Lines of the section of report.txt titled TITLE, without the title.
proc section {text title} {
  set lines {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\d+ \S} $line]} {
      set inside [expr {$line eq $title}]
      continue
    }
    if {$inside && [string trim $line] ne ""} {
      lappend lines $line
    }
  }
  return $lines
}

unit::test report_gives_every_round_entry {
  unit::check {[llength $::summary] == 1} "the measurement ran"
  set first [lindex $::summary 0]
  set second [dict replace $first round 2]
  lassign [written two_rounds [list $first $second]] text json
  set lines [section $text "8 Estimate errors"]
  unit::check {[llength $lines] > 0} "report.txt has the section 8 Estimate errors"
  foreach round {1 2} {
    set rows [lsearch -all -inline -regexp $lines "^\\s*$round\\s"]
    unit::equal [llength $rows] 1 "rows of round $round in report.txt"
    set fields [regexp -all -inline {\S+} [lindex $rows 0]]
    foreach kind {hold slew} {
      foreach name {count median p95} {
        set value [stat $first $kind $name]
        set found 0
        foreach field $fields {
          if {[string is double -strict $field] && abs($field - $value) < 0.0005} {
            set found 1
          }
        }
        unit::check {$found} "row of round $round gives the $kind $name $value: [lindex $rows 0]"
      }
    }
  }
  unit::check {[dict exists $json estimate_errors]} "report.json has estimate_errors"
  set entries [dict get $json estimate_errors]
  unit::equal [lmap entry $entries {dict get $entry round}] {1 2} "rounds in estimate_errors"
  foreach kind {hold slew} {
    foreach name {count median p95} {
      unit::near [stat [lindex $entries 0] $kind $name] [stat $first $kind $name] 1e-6 "$kind $name in report.json"
    }
  }
}

unit::test report_without_extracted_round_gives_no_figures {
  foreach {label errors} {empty {} absent absent} {
    lassign [written no_round_$label $errors] text json
    unit::equal [section $text "8 Estimate errors"] {} "section 8 Estimate errors of report.txt ($label)"
    unit::check {[string first "Estimate errors" $text] < 0} "no estimate errors in report.txt ($label)"
    if {[dict exists $json estimate_errors]} {
      unit::equal [dict get $json estimate_errors] {} "estimate_errors in report.json ($label)"
    }
  }
}

# ---------------------------------------------------------------------------
# Runs on holdcost
# ---------------------------------------------------------------------------
# Three sessions run one after another. The first writes its result straight after
# its first round of repair, before anything is routed. In the second,
# every route of round 1 keeps a marker, so that round is undone whole
# and only the Vt-only round follows. The third is a full run of two
# routed rounds and the Vt-only round, which records the slacks at the
# loads of each round's edited nets after its repair and after its
# extraction. The loads of Vt swaps to footprint twins are kept apart from
# those of the other edits, and the pins at which the tool kept its own
# estimates are recorded too.

set case_dir ""
unit::test holdcost_builds {
  set ::case_dir [unit::build_case holdcost]
}

set session_prelude {
  unit::tool
  unit::need eco_load eco_repair eco_write eco_run eco_close eco_place_route eco_extract \
    eco::log::ids eco::log::line eco::repair::slacks eco::repair::db::net_pins eco::repair::db::inst_pins \
    eco::edits::find_net eco::route::route
}

set unrouted_script {
  eco_load -config @CONFIG@ -dir @OUT@/work
  set code [catch {
    eco_repair
    set edits [llength [eco::log::ids]]
    eco_write -dir @OUT@/result
  } message]
  catch {eco_close}
  if {$code} {
    error $message
  }
  set edits
}

set undone_script {
  rename ::eco::route::route ::eco::route::real_route
  proc ::eco::route::route {nets args} {
    if {[eco::need round] != 1} {
      return [::eco::route::real_route $nets {*}$args]
    }
    set edits {}
    foreach {key value} $args {
      if {$key eq "-edits"} { set edits $value }
    }
    set newest ""
    dict for {id edit_nets} $edits {
      if {[llength $edit_nets]} { set newest $id }
    }
    set marker_nets [expr {$newest eq "" ? [lrange $nets 0 0] : [dict get $edits $newest]}]
    return [dict create status markers markers [list [list short M2 {1000 1000 1100 1100} $marker_nets]] \
      failed_nets $marker_nets failed_edits [expr {$newest eq "" ? {} : [list $newest]}] placed_edits {} \
      def_in "" released {} other_markers {} antenna_nets {} seconds 0.0]
  }
  set ::edits 0
  set ::failure ""
  rename ::eco_repair ::real_eco_repair
  proc ::eco_repair {args} {
    set result [::real_eco_repair {*}$args]
    if {[eco::need round] == 1} {
      set ::edits [llength [eco::log::ids]]
    }
    return $result
  }
  rename ::eco_place_route ::real_eco_place_route
  proc ::eco_place_route {args} {
    set code [catch {::real_eco_place_route {*}$args} message options]
    if {$code} {
      set ::failure $message
    }
    return -options $options $message
  }
  set code [catch {eco_run -config @CONFIG@ -dir @OUT@/result} message]
  catch {eco_close}
  if {$code} {
    error $message
  }
  list $::edits $::failure
}

set full_script {
  # nets of one change-list line, and the load pins on them
  proc line_nets {line} {
    set nets {}
    set options [dict create {*}[lrange $line 1 end]]
    foreach key {-net -new_net} {
      if {[dict exists $options $key]} {
        lappend nets [dict get $options $key]
      }
    }
    if {[lindex $line 0] in {resize swap_pins clone} && [dict exists $options -inst]} {
      foreach entry [eco::repair::db::inst_pins [dict get $options -inst]] {
        lappend nets [lindex $entry 2]
      }
    }
    return $nets
  }

  # resize between masters that differ only in their Vt suffix
  proc vt_swap {line} {
    if {[lindex $line 0] ne "resize"} {
      return 0
    }
    set options [dict create {*}[lrange $line 1 end]]
    set suffix {_ASAP7_75t_(R|L|SL)$}
    set from [dict get $options -from]
    set to [dict get $options -to]
    return [expr {$from ne $to && [regexp $suffix $from] && [regexp $suffix $to]
                  && [regsub $suffix $from ""] eq [regsub $suffix $to ""]}]
  }

  set ::captured [dict create]
  rename ::eco_repair ::real_eco_repair
  proc ::eco_repair {args} {
    set ids [eco::log::ids]
    set result [::real_eco_repair {*}$args]
    set round [eco::need round]
    set lines {}
    set pins {}
    set swap_pins {}
    foreach id [eco::log::ids] {
      if {$id in $ids} {
        continue
      }
      set line [eco::log::line $id]
      lappend lines $line
      set into [expr {[vt_swap $line] ? "swap_pins" : "pins"}]
      foreach name [line_nets $line] {
        if {[eco::edits::find_net $name] ne ""} {
          lappend $into {*}[lindex [eco::repair::db::net_pins $name] 1]
        }
      }
    }
    set pins [lsort -unique $pins]
    set swap_pins [lsort -unique $swap_pins]

    # pins of the tool's own estimates, which the next round measures
    set measured {}
    if {[dict exists $eco::repair::estimates pins]} {
      dict for {scene table} [dict get $eco::repair::estimates pins] {
        lappend measured {*}[dict keys $table]
      }
    }

    set timed [lsort -unique [concat $pins $swap_pins]]
    dict set ::captured $round [dict create lines $lines pins $pins swap_pins $swap_pins \
      measured [lsort -unique $measured] timed $timed estimated [eco::repair::slacks $timed]]
    return $result
  }
  rename ::eco_extract ::real_eco_extract
  proc ::eco_extract {args} {
    set result [::real_eco_extract {*}$args]
    set round [eco::need round]
    dict set ::captured $round extracted [eco::repair::slacks [dict get $::captured $round timed]]
    return $result
  }
  set code [catch {eco_run -config @CONFIG@ -dir @OUT@/result} message]
  catch {eco_close}
  if {$code} {
    error $message
  }
  set ::captured
}

# Runs every script in its own openroad process and returns label ->
# {code result}.
proc sessions {scripts} {
  set results [dict create]
  foreach {label config script} $scripts {
    set out [unit::work $label]
    set outcome [file join $out outcome.tcl]
    file delete $outcome
    set text "source [list [unit::source_dir lib unit.tcl]]\nunit::attach [list $unit::file_name]\n"
    append text "set child_code \[catch {$::session_prelude\n[string map [list @CONFIG@ $config @OUT@ $out] $script]}\
      child_result\]\nunit::write_text [list $outcome] \[list \$child_code \$child_result\]\n"
    set path [unit::write_text [file join $out session.tcl] $text]
    set channel [open |[list timeout 400 openroad -no_init -no_splash -exit $path 2>@1] r]
    set output [read $channel]
    catch {close $channel}
    unit::write_text [file join [unit::work $label] session.log] $output
    if {![file exists $outcome]} {
      dict set results $label [list 1 "no result: [unit::one_line [join [lrange [split $output \n] end-3 end] \n]]"]
      continue
    }
    dict set results $label [unit::read_text $outcome]
  }
  return $results
}

proc run_config {label options} {
  return [unit::case_config holdcost $label $options]
}

set runs {}
unit::test holdcost_sessions_run {
  unit::check {$::case_dir ne ""} "case built"
  set ::runs [sessions [list \
    unrouted [run_config unrouted {threads 2 route_threads 1}] $::unrouted_script \
    undone [run_config undone {threads 2 route_threads 1 routed_rounds 1}] $::undone_script \
    full [run_config full {threads 2 route_threads 1}] $::full_script]]
  set failed {}
  dict for {label outcome} $::runs {
    puts "$label: [unit::one_line [lindex $outcome 1]]"
    if {[lindex $outcome 0] != 0} {
      lappend failed $label
    }
  }
  unit::equal $failed {} "sessions that failed"
}

proc run_report {label} {
  unit::check {[dict exists $::runs $label] && [lindex [dict get $::runs $label] 0] == 0} "the $label session ran"
  set dir [file join [unit::work $label] result]
  return [list [unit::read_text [file join $dir report.txt]] \
    [json::json2dict [unit::read_text [file join $dir report.json]]] [lindex [dict get $::runs $label] 1]]
}

proc entry_of {entries round} {
  foreach entry $entries {
    if {[dict get $entry round] == $round} {
      return $entry
    }
  }
  return ""
}

proc counted {json} {
  if {![dict exists $json estimate_errors]} {
    return {}
  }
  set rounds {}
  foreach entry [dict get $json estimate_errors] {
    if {[stat $entry hold count] > 0 || [stat $entry slew count] > 0} {
      lappend rounds [dict get $entry round]
    }
  }
  return $rounds
}

unit::test unrouted_round_gives_no_figures {
  lassign [run_report unrouted] text json edits
  unit::check {$edits > 0} "the round made edits ($edits)"
  unit::equal [counted $json] {} "rounds with estimate errors in report.json"
  unit::equal [section $text "8 Estimate errors"] {} "section 8 Estimate errors of report.txt"
}

unit::test undone_round_gives_no_figures {
  lassign [run_report undone] text json outcome
  lassign $outcome edits failure
  unit::check {$edits > 0} "round 1 made edits ($edits)"
  unit::check {[string match "ECO-0402*markers remain*" $failure]} "round 1 was undone ([unit::one_line $failure])"
  unit::equal [counted $json] {} "rounds with estimate errors in report.json"
  unit::equal [section $text "8 Estimate errors"] {} "section 8 Estimate errors of report.txt"
}

unit::test routed_rounds_give_their_figures {
  lassign [run_report full] text json captured
  set numbers [lmap round [dict get $json rounds] {dict get $round round}]
  puts "rounds $numbers, estimate errors [dict get $json estimate_errors]"
  unit::check {[dict exists $captured 1 extracted]} "round 1 was extracted"
  unit::check {[llength [dict get $captured 1 lines]] > 0} "round 1 made edits"
  set entries [dict get $json estimate_errors]
  set first [entry_of $entries 1]
  unit::check {$first ne ""} "report.json has an entry for round 1"
  foreach kind {hold slew} {
    set count [stat $first $kind count]
    if {$count > 0} {
      unit::check {0 <= [stat $first $kind median] && [stat $first $kind median] <= [stat $first $kind p95]} \
        "$kind figures of round 1 are ordered"
    }
  }
  unit::check {[stat $first hold count] > 0} "round 1 has hold errors"
  dict for {round record} $captured {
    if {![dict exists $record extracted]} {
      set entry [entry_of $entries $round]
      unit::check {$entry eq "" || ([stat $entry hold count] == 0 && [stat $entry slew count] == 0)} \
        "no figures for round $round, which was not extracted"
    }
  }
  set lines [section $text "8 Estimate errors"]
  unit::check {[llength [lsearch -all -regexp $lines {^\s*1\s}]] == 1} "report.txt gives round 1 in section 8"
}

# Hold errors of the given pins in a round, one for each scene in which
# the pin has a hold figure both before and after the extraction.
proc hold_errors {record pins} {
  set errors {}
  dict for {scene rows} [dict get $record estimated] {
    dict for {pin figures} $rows {
      if {$pin ni $pins || ![dict exists $record extracted $scene $pin]} {
        continue
      }
      set was [lindex [numbers $figures] 1]
      set is [lindex [numbers [dict get $record extracted $scene $pin]] 1]
      if {$was < 1e29 && $is < 1e29} {
        lappend errors [expr {abs($is - $was)}]
      }
    }
  }
  return [lsort -real $errors]
}

# The hold figures of round 1 against those recorded in the run, at the
# loads of every net that its edits other than Vt swaps name or touch.
unit::test round_figures_match_the_recorded_slacks {
  lassign [run_report full] text json captured
  unit::check {[dict exists $captured 1 extracted]} "round 1 was extracted"
  set record [dict get $captured 1]
  set errors [hold_errors $record [dict get $record pins]]
  set count [llength $errors]
  puts "round 1 edits: [dict get $record lines]"
  puts "round 1 pins: [dict get $record pins], of Vt swaps: [dict get $record swap_pins]"
  puts "hold errors recorded: $errors"
  unit::check {$count > 0} "hold errors recorded"
  set entry [entry_of [dict get $json estimate_errors] 1]
  unit::check {$entry ne ""} "report.json has an entry for round 1"
  unit::equal [stat $entry hold count] $count "hold errors of round 1"
  set low [lindex $errors [expr {($count - 1) / 2}]]
  set high [lindex $errors [expr {$count / 2}]]
  set median [stat $entry hold median]
  unit::check {$median >= $low - 0.001 && $median <= $high + 0.001} "median $median between $low and $high"
  set rank [lindex $errors [expr {max(0, int(ceil(0.95 * $count)) - 1)}]]
  set position [expr {0.95 * ($count - 1)}]
  set below [lindex $errors [expr {int(floor($position))}]]
  set above [lindex $errors [expr {int(ceil($position))}]]
  set linear [expr {$below + ($position - floor($position)) * ($above - $below)}]
  set p95 [stat $entry hold p95]
  unit::check {$p95 >= min($rank, $linear) - 0.001 && $p95 <= max($rank, $linear) + 0.001} \
    "95th percentile $p95 between $linear and $rank"
}

# Round 1 swaps the shared stages u_x1 to u_x3 to faster twins. The loads
# that only those swaps reach carry hold figures, and no estimate of the
# tool is kept at them, so the count above leaves them out.
unit::test vt_swap_nets_give_no_figures {
  lassign [run_report full] text json captured
  unit::check {[dict exists $captured 1 extracted]} "round 1 was extracted"
  set record [dict get $captured 1]
  set swap_only [unit::minus [dict get $record swap_pins] [dict get $record pins]]
  puts "loads that only Vt swaps reach: $swap_only"
  unit::check {[llength $swap_only] > 0} "round 1 has a Vt swap whose nets reach a load of no other edit"
  foreach pin $swap_only {
    unit::check {[llength [hold_errors $record [list $pin]]] > 0} "$pin has a hold figure before and after the extraction"
    unit::check {$pin ni [dict get $record measured]} "no estimate is kept at $pin ([dict get $record measured])"
  }
}
