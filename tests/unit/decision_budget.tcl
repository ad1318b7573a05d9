# ===========================================================================
# decision_budget.tcl  a round's passes held to decision_seconds
# ===========================================================================
# timeout: 1500

set case_dir [unit::case minitile]
package require json

# Cumulative share of the round's decision time at which each pass stops.
# The hold pass after the proof may run to the round's whole time.
set shares {electrical 15 setup 40 hold 60 final_electrical 68 final_setup 76 final_hold 95
  after_proof 100}

# One repair round on the case and its written result, with OPTIONS set.
# Returns {round_figures notes report_notes}.
proc budget_round {label options} {
  set config [unit::case_config minitile $label [concat {threads 3 route_threads 3} $options]]
  set out [file join [unit::work] $label]
  set result [unit::in_child [string map [list @CONFIG@ $config @OUT@ $out] {
    unit::tool
    unit::need eco_load eco_repair eco_write eco_close
    eco_load -config @CONFIG@ -dir @OUT@/work
    set figures [eco_repair]
    dict set figures decide_seconds [dict get $::eco::state rounds 1 decide_seconds]
    set notes $::eco::repair::notes
    eco_write -dir @OUT@
    catch {eco_close}
    list $figures $notes
  }] 1200]
  set report [json::json2dict [unit::read_text [file join $out report.json]]]
  return [concat $result [list [dict get $report notes]]]
}

# Passes that a note says were stopped by the budget, as label -> percent.
proc budget_stops {notes} {
  set stops [dict create]
  foreach note $notes {
    if {[regexp {(\w+) pass stopped at (\d+)% of} $note -> label percent]} {
      dict set stops $label $percent
    }
  }
  return $stops
}

proc tight {} {
  if {![info exists ::tight]} {
    set ::tight [budget_round tight {decision_seconds 2}]
  }
  return $::tight
}

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
unit::test passes_stop_at_their_shares {
  lassign [tight] figures notes
  set stops [budget_stops $notes]
  unit::check {[dict exists $stops setup]} "the first setup pass is stopped by the budget ($notes)"
  dict for {label percent} $stops {
    unit::check {[dict exists $::shares $label]} "pass $label has a share ($notes)"
    unit::equal $percent [dict get $::shares $label] "share at which pass $label stopped"
  }
  foreach note $notes {
    if {[string match "*pass stopped at*" $note]} {
      unit::contains $note {"2 s"} "the note gives the round's decision time"
    }
  }
}

unit::test report_gives_the_stops {
  lassign [tight] figures notes report_notes
  set stops [budget_stops $notes]
  unit::check {[dict size $stops] > 0} "some pass was stopped by the budget"
  unit::equal [budget_stops $report_notes] $stops "passes stopped, as report.json's notes give them"
}

# A pass that runs past its share finishes only the batch in hand, so the
# round may exceed the budget by about its longest pass. The round's
# preparation before its first pass (the figures of every scene, the
# insertable cells' and Vt flavours' measurements and the area budget)
# counts against the budget but no share can stop it, so where it alone
# spends the budget, as on a loaded machine, every pass stops at once and
# the round ends one batch after its preparation. The hold proof, timed
# together with the hold pass after it, is part of the round's decisions
# but has no share of its own, so it sets no allowance.
unit::test round_stays_near_the_budget {
  lassign [tight] figures
  set longest 0.0
  set text {}
  dict for {label pass} [dict get $figures passes] {
    if {[dict exists $pass seconds]} {
      lappend text "$label [dict get $pass seconds] s"
      if {[dict exists $::shares $label]} {
        set longest [expr {max($longest, [dict get $pass seconds])}]
      }
    }
  }
  set prepare [dict get $figures passes prepare seconds]
  set seconds [dict get $figures decide_seconds]
  set limit [format %.2f [expr {max(2.0, $prepare) + $longest + 1.0}]]
  unit::check {$seconds <= $limit} \
    "round decided in $seconds s, at most $limit s (budget 2 s or the preparation's $prepare s, longest\
     pass $longest s, 1 s slack; [join $text {, }])"
}

# The preparation is timed from the round's start to its first pass, and
# the report gives it beside the round's decision time.
unit::test preparation_is_reported {
  lassign [tight] figures
  set prepare [dict get $figures passes prepare seconds]
  unit::check {$prepare > 0 && $prepare <= [dict get $figures decide_seconds]} \
    "preparation $prepare s lies within the round's [dict get $figures decide_seconds] s"
  set report [json::json2dict [unit::read_text [file join [unit::work] tight report.json]]]
  set round [lindex [dict get $report rounds] 0]
  unit::check {[dict exists $round prepare_seconds]} "report.json gives round 1's preparation ($round)"
  unit::equal [dict get $round prepare_seconds] $prepare "round 1's preparation in report.json"
  set text [unit::read_text [file join [unit::work] tight report.txt]]
  unit::check {[regexp {Round\s+Mode\s+Seconds\s+Preparation} $text]} \
    "report.txt's decision time table has a preparation column"
}

unit::test ample_budget_stops_no_pass {
  lassign [budget_round ample {}] figures notes
  unit::equal [budget_stops $notes] {} "passes stopped by the default budget"
  lassign [tight] tight_figures
  unit::check {[dict get $tight_figures evaluated] < [dict get $figures evaluated]} \
    "the 2 s round evaluates fewer candidates ([dict get $tight_figures evaluated]) than the default\
     one ([dict get $figures evaluated])"
}

# ---------------------------------------------------------------------------
# Shares without a round
# ---------------------------------------------------------------------------

# Asks whether step LABEL is out of time ELAPSED seconds into a round with
# a 100 s budget whose preparation took PREPARE seconds, or is still under
# way where PREPARE is empty. The round's figures are put back afterwards.
proc share_spent_at {label elapsed prepare} {
  set saved [list $::eco::repair::options $::eco::repair::round_started_ms \
    $::eco::repair::passes_started_ms]
  set started [expr {[clock milliseconds] - round($elapsed * 1000)}]
  set ::eco::repair::options [dict create decision_seconds 100]
  set ::eco::repair::round_started_ms $started
  set ::eco::repair::passes_started_ms [expr {$prepare eq "" ? 0 : $started + round($prepare * 1000)}]
  set code [catch {eco::repair::share_spent $label} spent]
  lassign $saved ::eco::repair::options ::eco::repair::round_started_ms ::eco::repair::passes_started_ms
  return -code $code $spent
}

# Every case below lies 3 s or more from the share's end, so the clock's
# progress during a call cannot change its answer.

# After 60 s of preparation, 15% of the 40 s left ends the electrical pass
# at 66 s. A share of the whole would have stopped it at 15 s, while the
# preparation was still running.
unit::test electrical_share_counts_from_the_preparation {
  unit::units repair.tcl
  unit::need eco::repair::share_spent
  unit::check {![share_spent_at electrical 63 60]} \
    "electrical is not spent at 63 s, 3 s after a 60 s preparation of the 100 s"
  unit::check {[share_spent_at electrical 69 60]} \
    "electrical is spent at 69 s, past 60 s + 15% of the 40 s left"
}

unit::test later_shares_divide_what_the_preparation_left {
  unit::units repair.tcl
  unit::need eco::repair::share_spent
  foreach {label percent} [concat $::shares {proof 100}] {
    set end [expr {60 + $percent / 100.0 * 40}]
    unit::check {![share_spent_at $label [expr {$end - 3}] 60]} \
      "$label is not spent 3 s before 60 s + $percent% of the 40 s left ($end s)"
    unit::check {[share_spent_at $label [expr {$end + 3}] 60]} \
      "$label is spent 3 s after 60 s + $percent% of the 40 s left ($end s)"
  }
}

unit::test proof_ends_with_the_whole_budget {
  unit::units repair.tcl
  unit::need eco::repair::share_spent
  foreach prepare {10 50 90} {
    foreach label {proof after_proof} {
      unit::check {![share_spent_at $label 97 $prepare]} \
        "$label is not spent at 97 s of the 100 s after a $prepare s preparation"
      unit::check {[share_spent_at $label 103 $prepare]} \
        "$label is spent at 103 s of the 100 s after a $prepare s preparation"
    }
  }
}

unit::test long_preparation_spends_every_share {
  unit::units repair.tcl
  unit::need eco::repair::share_spent
  foreach label [concat [dict keys $::shares] proof] {
    unit::check {[share_spent_at $label 153 150]} \
      "$label is spent 3 s after a 150 s preparation of the 100 s"
  }
}

unit::test shares_count_from_the_round_start_while_preparing {
  unit::units repair.tcl
  unit::need eco::repair::share_spent
  unit::check {![share_spent_at electrical 12 {}]} \
    "electrical is not spent 12 s into the preparation, before 15% of the 100 s"
  unit::check {[share_spent_at electrical 18 {}]} \
    "electrical is spent 18 s into the preparation, past 15% of the 100 s"
}
