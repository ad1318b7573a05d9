# ===========================================================================
# scene_threshold.tcl  violations threshold and repair to the margins
# ===========================================================================
# timeout: 900

# Thresholds in ps for hold, setup and slew, in fF for capacitance. Each
# splits the minitile start's figures in some scene, which the tests check
# before they rely on it.
set thresholds {hold 30.0 setup 500.0 slew 180.0 cap 30.0}
set tolerances {hold 0.001 setup 0.001 slew 0.011 cap 0.011}
set hold_margin 15.0
set bad_thresholds {-5 -0.001 abc {} 12ps nan}

# Thresholds below every slack of 0 or more in the case, so that each list
# holds the true violations only, and none at all in a scene without them.
set small_thresholds {hold 0.01 setup 0.01 slew 0.01 cap 0.001}

# ---------------------------------------------------------------------------
# Child session helpers
# ---------------------------------------------------------------------------
# Sourced into every child session before its own script. Endpoints are
# the data pins of registers and macros and the output ports, taken from
# the database, so that the tests do not take them from the verb under
# test.
set child_helpers {
  proc endpoints {} {
    set block [unit::block]
    set pins {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend pins [$bterm getName]
      }
    }
    return $pins
  }

  proc signal_nets {} {
    set nets {}
    foreach net [[unit::block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    return $nets
  }


  proc parse_report {path} {
    if {[catch {exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["violations"]:
    print(item["scene"], item["kind"], item["object"], item["reason"])
} $path} rows]} {
      error "report.json does not parse: [unit::one_line $rows]"
    }
    return [split [string trim $rows] \n]
  }
}

proc in_scenes {label options script {limit 600}} {
  set config [unit::case_config minitile $label [concat {threads 3 route_threads 3} $options]]
  set body [string map [list @CONFIG@ $config @OUT@ [unit::work $label]] {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {@SCRIPT@} result options]} {
      catch {eco_close}
      return -options $options $result
    }
    eco_close
    set result
  }]
  return [unit::in_child "$::child_helpers\n[string map [list @SCRIPT@ $script] $body]" $limit]
}

# ---------------------------------------------------------------------------
# Queries on the start
# ---------------------------------------------------------------------------
set queries ""
unit::test queries_on_the_start_run {
  set script [string map [list @THRESHOLDS@ $::thresholds @SMALL@ $::small_thresholds \
    @BAD@ [list $::bad_thresholds]] {
    set lists [dict create]
    foreach {kind threshold} {@THRESHOLDS@} {
      dict set lists $kind given [eco::scene::broadcast violations $kind 100000 $threshold]
      dict set lists $kind zero [eco::scene::broadcast violations $kind 100000 0]
      dict set lists $kind default [eco::scene::broadcast violations $kind 100000]
    }
    set capped [eco::scene::broadcast violations hold 3 [dict get {@THRESHOLDS@} hold]]

    # small thresholds, kept apart so that a failure leaves the rest
    set small [dict create]
    foreach {kind threshold} {@SMALL@} {
      set code [catch {eco::scene::broadcast violations $kind 100000 $threshold} reply]
      dict set small $kind [list $code $reply]
      if {$code == 0} {
        dict set lists $kind small $reply
      }
    }

    # timer figures of every endpoint and listed object
    set objects [endpoints]
    set nets [dict create]
    dict for {kind cases} $lists {
      dict for {which replies} $cases {
        dict for {scene rows} $replies {
          foreach row $rows {
            set object [dict get $row object]
            if {$kind in {hold setup}} {
              if {$object ni $objects} {
                lappend objects $object
              }
            } else {
              dict set nets $object [unit::object_net $object]
            }
          }
        }
      }
    }
    set slacks [eco::scene::broadcast slacks $objects]
    set electrical [eco::scene::broadcast electrical [signal_nets]]

    # refused thresholds
    set bad [dict create]
    foreach kind {hold setup slew cap} {
      foreach value @BAD@ {
        set code [catch {eco::scene::broadcast violations $kind 100000 $value} message]
        dict set bad "$kind {$value}" [list $code $message]
      }
    }
    set scene [lindex [eco::scene::names] 0]
    set code [catch {eco::scene::request $scene violations hold 100000 -1} message]
    dict set bad "request to $scene" [list $code $message]
    set after_bad [eco::scene::broadcast violations hold 100000 0]

    dict create scenes [eco::scene::names] endpoints [endpoints] lists $lists capped $capped \
      small $small slacks $slacks electrical $electrical nets $nets bad $bad after_bad $after_bad
  }]
  set ::queries [in_scenes queries {} $script 900]
  puts "scenes [dict get $::queries scenes], [llength [dict get $::queries endpoints]] endpoints"
  foreach kind {hold setup slew cap} {
    set counts {}
    dict for {scene rows} [dict get $::queries lists $kind given] {
      lappend counts "$scene [llength $rows]/[llength [dict get $::queries lists $kind zero $scene]]"
    }
    puts "$kind below [dict get $::thresholds $kind] / below 0: [join $counts {, }]"
  }
}

proc need_queries {} {
  if {$::queries eq ""} {
    error "the queries on the start did not run"
  }
}

# Setup or hold slack of one object in one scene, by the slacks verb.
proc timer_slack {scene object kind} {
  set row [lsearch -exact -inline -index 0 [dict get $::queries slacks $scene] $object]
  if {$row eq ""} {
    error "no slacks of $object in $scene"
  }
  return [lindex $row [expr {$kind eq "setup" ? 1 : 2}]]
}

# Finite figures only, since the timer gives inf where nothing is checked.
proc is_number {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *n* $value]}]
}

proc numbers_where {values condition} {
  set result {}
  foreach value $values {
    if {[is_number $value] && [expr $condition]} {
      lappend result $value
    }
  }
  return $result
}

proc check_worst_first {rows what} {
  set previous -1e30
  foreach row $rows {
    set slack [dict get $row slack]
    unit::check {$slack >= $previous} "$what: [dict get $row object] ($slack) after a worse slack ($previous)"
    set previous $slack
  }
}

# ---------------------------------------------------------------------------
# Hold and setup lists against the timer
# ---------------------------------------------------------------------------
# Checks one list of every scene against the slacks verb: every object
# listed lies below the threshold with the timer's slack, every endpoint
# below it is listed, and the list runs worst first. Returns, over all
# scenes, the count of listed objects with a slack of 0 or more and the
# count of endpoints at or above the threshold.
proc check_timing_list {kind which threshold} {
  need_queries
  set tolerance [dict get $::tolerances $kind]
  set within 0
  set above 0
  foreach scene [dict get $::queries scenes] {
    set rows [dict get $::queries lists $kind $which $scene]
    set what "$kind list at threshold $threshold in $scene"
    check_worst_first $rows $what

    set listed {}
    foreach row $rows {
      set object [dict get $row object]
      set slack [dict get $row slack]
      set timer [timer_slack $scene $object $kind]
      unit::check {[is_number $timer]} "$what: $object is listed, but the timer gives it no slack ($timer)"
      unit::near $slack $timer $tolerance "$what: slack of $object against the slacks verb"
      unit::check {$timer < $threshold + $tolerance} "$what: $object is listed with slack $timer ps"
      if {$timer >= 0} {
        incr within
      }
      lappend listed $object
    }

    foreach endpoint [dict get $::queries endpoints] {
      set timer [timer_slack $scene $endpoint $kind]
      if {![is_number $timer]} {
        continue
      }
      if {$timer < $threshold - $tolerance} {
        unit::check {$endpoint in $listed} "$what: $endpoint with slack $timer ps is not listed"
      } elseif {$timer >= $threshold} {
        incr above
      }
    }
  }
  return [list $within $above]
}

unit::test hold_threshold_zero_lists_only_violations {
  lassign [check_timing_list hold zero 0.0] within above
  unit::equal $within 0 "listed hold endpoints with a slack of 0 or more"
  unit::check {$above > 0} "some hold endpoint meets its check"
}

unit::test hold_threshold_adds_endpoints_within_it {
  set threshold [dict get $::thresholds hold]
  lassign [check_timing_list hold given $threshold] within above
  unit::check {$within > 0} "some hold endpoint lies between 0 and $threshold ps in some scene"
  unit::check {$above > 0} "some hold endpoint lies at or above $threshold ps"
}

unit::test setup_threshold_zero_lists_only_violations {
  lassign [check_timing_list setup zero 0.0] within above
  unit::equal $within 0 "listed setup endpoints with a slack of 0 or more"
  unit::check {$above > 0} "some setup endpoint meets its check"
}

unit::test setup_threshold_adds_endpoints_within_it {
  set threshold [dict get $::thresholds setup]
  lassign [check_timing_list setup given $threshold] within above
  unit::check {$within > 0} "some setup endpoint lies between 0 and $threshold ps in some scene"
  unit::check {$above > 0} "some setup endpoint lies at or above $threshold ps"
}

unit::test count_keeps_the_worst {
  need_queries
  dict for {scene rows} [dict get $::queries capped] {
    set full [dict get $::queries lists hold given $scene]
    unit::equal $rows [lrange $full 0 2] "three worst hold endpoints in $scene"
  }
}

unit::test missing_threshold_is_zero {
  need_queries
  foreach kind {hold setup slew cap} {
    foreach scene [dict get $::queries scenes] {
      unit::equal [dict get $::queries lists $kind default $scene] [dict get $::queries lists $kind zero $scene] \
        "$kind list without a threshold and at 0 in $scene"
    }
  }
}

# ---------------------------------------------------------------------------
# Slew and capacitance lists against the timer
# ---------------------------------------------------------------------------
# The electrical verb gives the worst slew and the capacitance slack of
# each net. A listed pin must lie at or above its net's worst slew slack,
# and every net whose worst pin is below the threshold must have that pin
# listed. The capacitance object is the net's driver, so there the nets
# listed must be exactly the nets below the threshold.
proc electrical_slack {scene net kind} {
  set row [lsearch -exact -inline -index 0 [dict get $::queries electrical $scene] $net]
  if {$row eq ""} {
    error "no electrical figures of $net in $scene"
  }
  return [lindex $row [expr {$kind eq "slew" ? 1 : 2}]]
}

proc check_electrical_list {kind which threshold} {
  need_queries
  set tolerance [dict get $::tolerances $kind]
  set within 0
  set above 0
  foreach scene [dict get $::queries scenes] {
    set rows [dict get $::queries lists $kind $which $scene]
    set what "$kind list at threshold $threshold in $scene"
    check_worst_first $rows $what

    set worst [dict create]
    foreach row $rows {
      set object [dict get $row object]
      set slack [dict get $row slack]
      unit::near $slack [expr {[dict get $row limit] - [dict get $row value]}] $tolerance \
        "$what: slack of $object against its limit and value"
      unit::check {$slack < $threshold} "$what: $object is listed with slack $slack"
      set net [dict get $::queries nets $object]
      set timer [electrical_slack $scene $net $kind]
      unit::check {$slack >= $timer - $tolerance} "$what: $object at $slack lies below the worst of $net ($timer)"
      if {$slack >= 0} {
        incr within
      }
      if {![dict exists $worst $net] || $slack < [dict get $worst $net]} {
        dict set worst $net $slack
      }
    }

    foreach row [dict get $::queries electrical $scene] {
      set net [lindex $row 0]
      set timer [electrical_slack $scene $net $kind]
      if {![is_number $timer]} {
        continue
      }
      if {$timer < $threshold - $tolerance} {
        unit::check {[dict exists $worst $net]} "$what: net $net with $kind slack $timer is not listed"
        unit::near [dict get $worst $net] $timer $tolerance "$what: worst listed pin of $net"
      } elseif {$timer >= $threshold} {
        incr above
      }
    }
    if {$kind eq "cap"} {
      foreach net [dict keys $worst] {
        set count [llength [lsearch -all -exact [lmap row $rows {dict get $::queries nets [dict get $row object]}] $net]]
        unit::equal $count 1 "$what: listed drivers of $net"
      }
    }
  }
  return [list $within $above]
}

unit::test slew_threshold_zero_lists_only_violations {
  lassign [check_electrical_list slew zero 0.0] within above
  unit::equal $within 0 "listed slew pins with a slack of 0 or more"
  unit::check {$above > 0} "some net meets its slew limit"
}

unit::test slew_threshold_adds_pins_within_it {
  set threshold [dict get $::thresholds slew]
  lassign [check_electrical_list slew given $threshold] within above
  unit::check {$within > 0} "some slew pin lies between 0 and $threshold ps of its limit in some scene"
  unit::check {$above > 0} "some net lies at or above $threshold ps of its limit"
}

unit::test cap_threshold_zero_lists_only_violations {
  lassign [check_electrical_list cap zero 0.0] within above
  unit::equal $within 0 "listed capacitance pins with a slack of 0 or more"
  unit::check {$above > 0} "some net meets its capacitance limit"
}

unit::test cap_threshold_adds_pins_within_it {
  set threshold [dict get $::thresholds cap]
  lassign [check_electrical_list cap given $threshold] within above
  unit::check {$within > 0} "some driver lies between 0 and $threshold fF of its limit in some scene"
  unit::check {$above > 0} "some net lies at or above $threshold fF of its limit"
}

# ---------------------------------------------------------------------------
# Thresholds below every met slack
# ---------------------------------------------------------------------------
# Checks the list of one kind at its small threshold against the timer and
# returns the scenes where it is empty.
proc check_small_list {kind} {
  need_queries
  set threshold [dict get $::small_thresholds $kind]
  lassign [dict get $::queries small $kind] code reply
  unit::check {$code == 0} "$kind list at threshold $threshold failed: [unit::one_line $reply]"
  if {$kind in {hold setup}} {
    lassign [check_timing_list $kind small $threshold] within above
  } else {
    lassign [check_electrical_list $kind small $threshold] within above
  }
  unit::equal $within 0 "listed $kind objects with a slack of 0 or more at threshold $threshold"
  set empty {}
  foreach scene [dict get $::queries scenes] {
    if {[llength [dict get $::queries lists $kind small $scene]] == 0} {
      lappend empty $scene
    }
  }
  puts "$kind below $threshold: empty in [expr {[llength $empty] ? [join $empty {, }] : {no scene}}]"
  return $empty
}

unit::test small_timing_threshold_lists_only_violations {
  foreach kind {hold setup} {
    set empty [check_small_list $kind]
    unit::check {[llength $empty] > 0} "some scene lists no $kind endpoint at the small threshold"
  }
}

unit::test small_electrical_threshold_lists_only_violations {
  check_small_list slew
  set empty [check_small_list cap]
  unit::check {[llength $empty] > 0} "some scene lists no capacitance pin at the small threshold"
}

# ---------------------------------------------------------------------------
# Refused thresholds
# ---------------------------------------------------------------------------
unit::test bad_threshold_is_refused {
  need_queries
  set accepted {}
  dict for {label outcome} [dict get $::queries bad] {
    lassign $outcome code message
    if {$code != 1} {
      lappend accepted $label
    } elseif {![string match ECO-* $message]} {
      lappend accepted "$label (not an ECO error: [string range $message 0 80])"
    }
  }
  unit::equal $accepted {} "thresholds that were not refused with an ECO error"
  unit::equal [dict get $::queries after_bad] [dict get $::queries lists hold zero] "hold lists after the refusals"
}

unit::test bad_margin_option_is_refused {
  unit::units config.tcl
  unit::need eco::config::read
  eco::config::read [unit::case_config minitile margin_good {hold_margin_ps 15 slew_margin_pct 5}]
  foreach {option value} {hold_margin_ps -5 hold_margin_ps abc slew_margin_pct -2 slew_margin_pct x} {
    set config [unit::case_config minitile margin_[string map {- minus} $value] [list $option $value]]
    unit::fails {eco::config::read $config} ECO-0101* "option $option $value"
  }
}

# ---------------------------------------------------------------------------
# Repair to the margin
# ---------------------------------------------------------------------------
# One round without the setup passes, with a fixed hold margin and room
# in the area budget. The requests to the scenes are logged, so that the
# thresholds that repair sends can be checked.
set repair_script {
  set ::sent {}
  rename ::eco::scene::exchange ::eco::scene::exchange_logged
  proc ::eco::scene::exchange {requests} {
    foreach {scene verb arguments} $requests {
      if {$verb eq "violations"} {
        lappend ::sent $arguments
      }
    }
    return [::eco::scene::exchange_logged $requests]
  }
  proc ::eco::repair::setup_pass {args} {}

  set pins [endpoints]
  set before [eco::scene::broadcast slacks $pins]
  eco_repair
  set after [eco::scene::broadcast slacks $pins]
  set lines [eco::log::surviving]

  # reasons, only where an endpoint stays short of the margin
  set left {}
  set short 0
  dict for {scene rows} $before {
    foreach row $rows {
      lassign $row pin setup hold
      set now [lindex [lsearch -exact -inline -index 0 [dict get $after $scene] $pin] 2]
      if {[string is double -strict $hold] && $hold >= 0 && $hold < @MARGIN@ && $now < @MARGIN@ - 0.01} {
        set short 1
      }
    }
  }
  if {$short} {
    eco_write -dir @OUT@/written
    set left [parse_report @OUT@/written/report.json]
  }
  dict create before $before after $after lines $lines sent [lsort -unique $::sent] left $left
}

proc repair_round {label margin} {
  set script [string map [list @MARGIN@ $margin @OUT@ [unit::work $label]] $::repair_script]
  return [in_scenes $label [list hold_margin_ps $margin slew_margin_pct 5 area_budget_pct 50] $script]
}

# Endpoints with a hold slack of 0 or more and below the margin at the
# start, as scene pin slack.
proc within_margin {round margin} {
  set band {}
  dict for {scene rows} [dict get $round before] {
    foreach row $rows {
      lassign $row pin setup hold
      if {[is_number $hold] && $hold >= 0 && $hold < $margin} {
        lappend band [list $scene $pin $hold]
      }
    }
  }
  return $band
}

proc hold_after {round scene pin} {
  return [lindex [lsearch -exact -inline -index 0 [dict get $round after $scene] $pin] 2]
}

proc sent_thresholds {round kind} {
  set values {}
  foreach arguments [dict get $round sent] {
    if {[lindex $arguments 0] eq $kind} {
      lappend values [expr {[llength $arguments] > 2 ? [lindex $arguments 2] : "none"}]
    }
  }
  return [lsort -unique $values]
}

set margin_round ""
unit::test repair_round_with_a_margin_runs {
  set ::margin_round [repair_round margin $::hold_margin]
  puts "surviving edits:"
  foreach line [dict get $::margin_round lines] {
    puts "  $line"
  }
  foreach kind {hold slew cap} {
    puts "$kind thresholds sent: [sent_thresholds $::margin_round $kind]"
  }
}

unit::test repair_lists_hold_within_the_margin {
  unit::check {$::margin_round ne ""} "the round with a margin ran"
  set values [sent_thresholds $::margin_round hold]
  set matching [numbers_where $values {abs($value - $::hold_margin) < 1e-6}]
  unit::check {[llength $matching] > 0} "a hold list was asked with the $::hold_margin ps margin (sent: $values)"
}

unit::test repair_lists_slew_and_cap_within_the_margin {
  unit::check {$::margin_round ne ""} "the round with a margin ran"
  foreach kind {slew cap} {
    set values [sent_thresholds $::margin_round $kind]
    set positive [numbers_where $values {$value > 0}]
    unit::check {[llength $positive] > 0} "a $kind list was asked with a positive threshold at 5% (sent: $values)"
  }
}

unit::test endpoints_within_the_margin_reach_it {
  unit::check {$::margin_round ne ""} "the round with a margin ran"
  set band [within_margin $::margin_round $::hold_margin]
  unit::check {[llength $band] > 0} "some endpoint starts between 0 and $::hold_margin ps"
  set short {}
  foreach entry $band {
    lassign $entry scene pin was
    set now [hold_after $::margin_round $scene $pin]
    puts [format "%-10s %-20s %8.2f -> %8.2f ps" $scene $pin $was $now]
    if {$now >= $::hold_margin - 0.01} {
      continue
    }
    set reason ""
    foreach row [dict get $::margin_round left] {
      lassign [split $row " "] left_scene kind object code
      if {$left_scene eq $scene && $kind eq "hold" && $object eq $pin} {
        set reason $code
      }
    }
    if {$reason eq ""} {
      lappend short "$pin in $scene ($was to $now ps)"
    }
  }
  unit::equal $short {} "endpoints below the $::hold_margin ps margin with no reason in the report"
}

unit::test margin_makes_no_new_hold_violation {
  unit::check {$::margin_round ne ""} "the round with a margin ran"
  dict for {scene rows} [dict get $::margin_round before] {
    foreach row $rows {
      lassign $row pin setup hold
      if {[is_number $hold] && $hold >= 0} {
        set now [hold_after $::margin_round $scene $pin]
        unit::check {$now >= -0.01} "$pin in $scene went from $hold to $now ps"
      }
    }
  }
}

# The same round with no margin must leave some of those endpoints below
# it, or the case would not show what the margin does.
unit::test zero_margin_leaves_them_short {
  unit::check {$::margin_round ne ""} "the round with a margin ran"
  set round [repair_round no_margin 0]
  set values [sent_thresholds $round hold]
  set positive [numbers_where $values {$value > 0}]
  unit::equal $positive {} "hold thresholds above 0 with a zero margin"
  set short 0
  foreach entry [within_margin $::margin_round $::hold_margin] {
    lassign $entry scene pin was
    if {[hold_after $round $scene $pin] < $::hold_margin - 0.01} {
      incr short
    }
  }
  unit::check {$short > 0} "some endpoint stays below $::hold_margin ps with no margin"
}

# ---------------------------------------------------------------------------
# Refused threshold during repair
# ---------------------------------------------------------------------------
# Every positive threshold is turned into -1 on its way to the scenes, as
# a scene that refuses the margin would. The round must stop with an ECO
# error and leave the design as it was, not go on with violations only.
unit::test refused_threshold_stops_the_repair {
  set script {
    rename ::eco::scene::exchange ::eco::scene::exchange_plain
    proc ::eco::scene::exchange {requests} {
      set changed {}
      foreach {scene verb arguments} $requests {
        if {$verb eq "violations" && [llength $arguments] > 2
            && [string is double -strict [lindex $arguments 2]] && [lindex $arguments 2] > 0} {
          lset arguments 2 -1
        }
        lappend changed $scene $verb $arguments
      }
      return [::eco::scene::exchange_plain $changed]
    }
    set before [unit::snapshot]
    set code [catch {eco_repair} message]
    list $code $message [unit::difference $before [unit::snapshot]]
  }
  lassign [in_scenes refused {hold_margin_ps 15 slew_margin_pct 5} $script] code message difference
  unit::equal $code 1 "eco_repair with refused thresholds gave no error"
  unit::check {[string match ECO-* $message]} "not an ECO error: [unit::one_line $message]"
  unit::equal $difference "" "design after the refused round"
}
