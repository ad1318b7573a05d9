# ===========================================================================
# report_moves_tried.tcl   reason and moves tried of violations left
# ===========================================================================
# timeout: 600

# A 10 ps slew limit on every pin of the functional mode makes every net
# violate, and also the new net of any buffer, which the acceptance rule
# then refuses in a scene.
set slew_limit_ps 10
set first_net     en_n
set table_codes   {UNFIXABLE_HOLD NO_ADMISSIBLE_POINT DONT_TOUCH NO_SITE CONGESTION AREA_BUDGET
                   REJECTED_IN_SCENE NO_IMPROVING_MOVE ROUTE_FAILED}

# ---------------------------------------------------------------------------
# Hold outcomes
# ---------------------------------------------------------------------------
# Given outcomes per hold endpoint, in the order recorded: move, code and
# detail. The long list repeats its first entry three times and then has
# ten entries more, so that eight are given and three are left over.
set long_moves [list [list delay:u_front/u_fr5/D REJECTED_IN_SCENE func:ff]]
lappend long_moves {*}[lrepeat 2 [lindex $long_moves 0]]
foreach index {0 1 2 3 4 5 6 7 8 9} {
  lappend long_moves [list vt:u_front/u_stage$index:DFFHQNx1_ASAP7_75t_SL NO_SITE ""]
}
set hold_outcomes [dict create \
  u_front/u_fr5/D $long_moves \
  u_front/u_fr7/D {
    {delay:u_front/u_fr7/D NO_SITE ""}
    {vt:u_front/u_fb3:DFFHQNx1_ASAP7_75t_SL REJECTED_IN_SCENE func:ff}
    {none DONT_TOUCH "clk (clock net)"}
  } \
  u_front/u_fr6/D {
    {delay:u_front/u_fr6/D AREA_BUDGET ""}
    {delay:u_front/u_fr6/CLK NO_SITE ""}
    {vt:u_front/u_fb2:DFFHQNx1_ASAP7_75t_SL REJECTED_IN_SCENE func:ff}
  } \
  u_front/u_fr4/D {
    {delay:u_front/u_fr4/D CONGESTION ""}
    {delay:u_front/u_fb0/D CONGESTION ""}
  } \
  {u_ram/addr_in[2]} {
    {delay:u_ram/addr_in[2] AREA_BUDGET ""}
    {none DONT_TOUCH "u_ram (macro)"}
  } \
  {u_ram/addr_in[6]} {
    {delay:u_ram/addr_in[6] NO_SITE ""}
    {delay:u_front/u_fr6/D CONGESTION ""}
  }]

# ---------------------------------------------------------------------------
# Tool session
# ---------------------------------------------------------------------------
# One round on minitile with its passes replaced. The electrical pass
# evaluates chosen candidates of two violations through the tool's own
# site search and acceptance, and the hold pass records the outcomes
# above. eco_write then gives the report that the tests read.
set child_script {
  proc first_move {candidates pattern} {
    foreach candidate $candidates {
      if {[string match $pattern [dict get $candidate move]] && [dict get $candidate area] > 0} {
        return $candidate
      }
    }
    error "no candidate $pattern with an area gain"
  }

  proc recorded {key} {
    if {![dict exists $::eco::repair::targets $key]} {
      return {}
    }
    return [dict get $::eco::repair::targets $key attempts]
  }

  # Upsize of the driver of en_n with no site beside it, then a split
  # buffer, which lands on a free site and adds a violating net.
  proc first_violation {} {
    set item [lsearch -inline -exact -index 0 [eco::repair::electrical_order] {electrical @FIRST@}]
    if {$item eq ""} {
      error "@FIRST@ is not among the electrical violations"
    }
    set candidates [eco::repair::electrical_candidates [lindex $item 1]]
    set upsize [first_move $candidates upsize:*]
    set split [first_move $candidates split:*]

    lassign [lindex [dict get $upsize sites] 0] master - - - driver
    set box [[unit::inst $driver] getBBox]
    set reach [expr {3 * [unit::dbu]}]
    eco::place::refuse [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]
    set grow [catch {eco::place::find_site $master 0 0 -inst $driver} message]
    lassign [lindex [dict get $split sites] 0] buffer x y along
    set place [catch {eco::place::find_site $buffer $x $y -along $along} site]

    eco::repair::evaluate [list $upsize] electrical
    eco::repair::evaluate [list $split] electrical
    set ::result_first [dict create net @FIRST@ moves [list [dict get $upsize move] [dict get $split move]] \
      grow [list $grow $message] place [list $place $site] attempts [recorded {electrical @FIRST@}] \
      master [unit::master_of $driver]]
  }

  # Two moves that need a site, on another violating net, with every
  # site of the core refused.
  proc second_violation {} {
    foreach item [eco::repair::electrical_order] {
      set key [lindex $item 0]
      if {$key eq {electrical @FIRST@}} {
        continue
      }
      set chosen {}
      foreach candidate [eco::repair::electrical_candidates [lindex $item 1]] {
        if {[dict get $candidate area] > 0 && [llength $chosen] < 2} {
          lappend chosen $candidate
        }
      }
      if {[llength $chosen] < 2} {
        continue
      }
      set core [[unit::block] getCoreArea]
      eco::place::refuse [$core xMin] [$core yMin] [$core xMax] [$core yMax]
      foreach candidate $chosen {
        eco::repair::evaluate [list $candidate] electrical
      }
      set ::result_second [dict create net [lindex $key 1] moves [lmap candidate $chosen {dict get $candidate move}] \
        attempts [recorded $key]]
      return
    }
    error "no second violating net with two moves that need a site"
  }

  proc given_hold_outcomes {} {
    dict for {endpoint outcomes} @HOLD@ {
      set key [eco::repair::target_key hold $endpoint]
      foreach outcome $outcomes {
        lassign $outcome move code detail
        eco::repair::mark_tried $key $move
        eco::repair::attempt $key $move $code $detail
      }
    }
  }

  unit::tool
  unit::need eco_load eco_repair eco_write eco_close eco::repair::evaluate eco::repair::electrical_order \
    eco::repair::electrical_candidates eco::repair::attempt eco::repair::mark_tried eco::repair::target_key \
    eco::place::refuse eco::place::find_site
  eco_load -config @CONFIG@ -dir @OUT@/eco_work
  if {[catch {
    set ::result_first ""
    set ::result_second ""
    proc ::eco::repair::electrical_pass {label} {
      if {$label eq "electrical"} {
        first_violation
        second_violation
      }
    }
    proc ::eco::repair::setup_pass {args} {}
    proc ::eco::repair::hold_pass {label} {
      if {$label eq "hold"} {
        given_hold_outcomes
      }
    }
    proc ::eco::repair::clear_charged_hold {} { return 0 }

    # No proof runs, so that no hold endpoint takes UNFIXABLE_HOLD over
    # the outcomes given.
    proc ::eco::repair::prove_left {} { return 0 }
    eco_repair
    eco_write -dir @OUT@/result

    # violations left, electrical ones with their net
    set rows {}
    set text [exec python3 -c {
import json, sys
for item in json.load(open(sys.argv[1]))["violations"]:
    print("\t".join(str(item.get(field, "")) for field in ("scene", "kind", "object", "reason", "detail")))
} @OUT@/result/report.json]
    foreach line [split [string trim $text] \n] {
      lassign [split $line \t] scene kind object reason detail
      set net [expr {$kind in {slew cap fanout} ? [unit::object_net $object] : ""}]
      lappend rows [dict create scene $scene kind $kind object $object net $net reason $reason detail $detail]
    }
    set outcome [dict create rows $rows first $::result_first second $::result_second scenes [eco::scene::names]]
  } message options]} {
    catch {eco_close}
    return -options $options $message
  }
  eco_close
  set outcome
}

proc run_round {} {
  set text [unit::read_text [unit::source_dir cases minitile func.sdc]]
  append text "\nset_max_transition $::slew_limit_ps \[current_design\]\n"
  set sdc [unit::write_text [file join [unit::work sdc] func.sdc] $text]
  set config [unit::case_config minitile round {threads 3 route_threads 3}]
  set text [regsub {mode func -sdc \S+} [unit::read_text $config] "mode func -sdc $sdc"]
  unit::write_text $config $text
  set script [string map [list @CONFIG@ $config @OUT@ [unit::work round] @FIRST@ $::first_net \
    @HOLD@ [list $::hold_outcomes]] $::child_script]
  return [unit::in_child $script 540]
}

set outcome ""
unit::test round_and_report_run {
  set ::outcome [run_round]
  puts "[llength [dict get $::outcome rows]] violations left"
  foreach which {first second} {
    puts "$which: [dict get $::outcome $which]"
  }
}

proc need_outcome {} {
  if {$::outcome eq ""} {
    error "the round did not run"
  }
}

# Rows whose fields have the values given, as name value pairs.
proc rows_where {args} {
  set rows {}
  foreach row [dict get $::outcome rows] {
    set match 1
    foreach {field value} $args {
      if {[dict get $row $field] ne $value} {
        set match 0
      }
    }
    if {$match} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "no violation left with $args"
  }
  return $rows
}

# Moves tried as the detail gives them, or "" where it gives none.
proc tried_part {detail} {
  if {![regexp {(?:^|\s)tried: (.*)$} $detail -> moves]} {
    return ""
  }
  return $moves
}

proc has_tried {detail} {
  return [regexp {(?:^|\s)tried:} $detail]
}

# pattern matching text as given
proc literal {text} {
  return [regsub -all {[][{}()*+?.\\^$|]} $text {\\&}]
}

proc scene_pattern {} {
  return "(?:[join [lmap scene [dict get $::outcome scenes] {literal $scene}] |])"
}

# ---------------------------------------------------------------------------
# Mixed outcomes of one violation
# ---------------------------------------------------------------------------
unit::test slew_upsize_without_site_and_buffer_refused_is_rejected_in_scene {
  need_outcome
  set first [dict get $::outcome first]
  lassign [dict get $first moves] upsize split
  unit::check {[lindex [dict get $first grow] 0] && [string match *NO_SITE* [lindex [dict get $first grow] 1]]} \
    "the driver cannot grow in place once its neighbour sites are refused"
  unit::check {![lindex [dict get $first place] 0]} "the split buffer has a free site: [dict get $first place]"
  unit::check {[dict get $first master] ni [list "" [string range $upsize 7 end]]} "driver not upsized"
  set codes [lmap attempt [dict get $first attempts] {lindex $attempt 1}]
  unit::equal $codes {NO_SITE REJECTED_IN_SCENE} "outcomes recorded for $upsize and $split"

  set pattern "^[literal $upsize] NO_SITE, [literal $split] REJECTED_IN_SCENE [scene_pattern] \[a-z_\]+\$"
  foreach row [rows_where net [dict get $first net]] {
    set where "[dict get $row scene] [dict get $row kind] [dict get $row object]"
    unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of $where"
    set moves [tried_part [dict get $row detail]]
    unit::check {[regexp $pattern $moves]} "moves tried of $where in the order tried, got '[dict get $row detail]'"
  }
}

unit::test every_move_without_site_is_no_site {
  need_outcome
  set second [dict get $::outcome second]
  set codes [lmap attempt [dict get $second attempts] {lindex $attempt 1}]
  unit::equal $codes {NO_SITE NO_SITE} "outcomes recorded for [dict get $second moves]"
  set expected [join [lmap move [dict get $second moves] {string cat $move " NO_SITE"}] ", "]
  foreach row [rows_where net [dict get $second net]] {
    set where "[dict get $row scene] [dict get $row kind] [dict get $row object]"
    unit::equal [dict get $row reason] NO_SITE "reason of $where"
    unit::equal [tried_part [dict get $row detail]] $expected "moves tried of $where"
  }
}

# ---------------------------------------------------------------------------
# Hold violations
# ---------------------------------------------------------------------------
unit::test hold_detail_counts_repeats_and_gives_eight_entries {
  need_outcome
  set moves [dict get $::hold_outcomes u_front/u_fr5/D]
  set entries [list "[join [lindex $moves 0] { }] (x3)"]
  foreach given [lrange $moves 3 9] {
    lappend entries [string trim [join $given { }]]
  }
  set pattern "^[literal [join $entries {, }]],? and 3 more\$"
  foreach row [rows_where kind hold object u_front/u_fr5/D] {
    set where "[dict get $row scene] [dict get $row object]"
    unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of $where"
    set tried [tried_part [dict get $row detail]]
    unit::check {[regexp $pattern $tried]} "moves tried of $where: expected '[join $entries {, }], and 3 more', got '$tried'"
  }
}

unit::test dont_touch_stands_if_any_move_met_it {
  need_outcome
  foreach row [rows_where kind hold object u_front/u_fr7/D] {
    unit::equal [dict get $row reason] DONT_TOUCH "reason of [dict get $row scene] u_front/u_fr7/D"
    set tried [tried_part [dict get $row detail]]
    unit::check {[regexp {^delay:u_front/u_fr7/D NO_SITE, vt:\S+ REJECTED_IN_SCENE func:ff, none DONT_TOUCH} $tried]} \
      "moves tried of u_front/u_fr7/D, got '[dict get $row detail]'"
  }
}

unit::test rejected_in_scene_stands_over_budget_and_site {
  need_outcome
  foreach row [rows_where kind hold object u_front/u_fr6/D] {
    unit::equal [dict get $row reason] REJECTED_IN_SCENE "reason of [dict get $row scene] u_front/u_fr6/D"
    unit::equal [tried_part [dict get $row detail]] \
      "delay:u_front/u_fr6/D AREA_BUDGET, delay:u_front/u_fr6/CLK NO_SITE, vt:u_front/u_fb2:DFFHQNx1_ASAP7_75t_SL REJECTED_IN_SCENE func:ff" \
      "moves tried of [dict get $row scene] u_front/u_fr6/D"
  }
}

unit::test congestion_where_every_move_met_it {
  need_outcome
  foreach row [rows_where kind hold object u_front/u_fr4/D] {
    unit::equal [dict get $row reason] CONGESTION "reason of [dict get $row scene] u_front/u_fr4/D"
    unit::equal [tried_part [dict get $row detail]] \
      "delay:u_front/u_fr4/D CONGESTION, delay:u_front/u_fb0/D CONGESTION" "moves tried of [dict get $row scene] u_front/u_fr4/D"
  }
}

unit::test dont_touch_stands_over_budget {
  need_outcome
  foreach row [rows_where kind hold object u_ram/addr_in\[2\]] {
    unit::equal [dict get $row reason] DONT_TOUCH "reason of [dict get $row scene] u_ram/addr_in\[2\]"
  }
}

# A pin whose moves found no site and pushed congestion gets neither code.
unit::test site_and_congestion_mixed_give_neither {
  need_outcome
  foreach row [rows_where kind hold object u_ram/addr_in\[6\]] {
    set where "[dict get $row scene] u_ram/addr_in\[6\]"
    unit::check {[dict get $row reason] ni {NO_SITE CONGESTION}} "reason of $where is neither NO_SITE nor CONGESTION, got [dict get $row reason]"
    unit::equal [tried_part [dict get $row detail]] \
      "delay:u_ram/addr_in\[6\] NO_SITE, delay:u_front/u_fr6/D CONGESTION" "moves tried of $where"
  }
}

# ---------------------------------------------------------------------------
# Violations with no attempt
# ---------------------------------------------------------------------------
unit::test violation_without_attempt_keeps_its_code {
  need_outcome
  foreach row [rows_where kind setup] {
    set where "[dict get $row scene] setup [dict get $row object]"
    unit::equal [dict get $row reason] NO_IMPROVING_MOVE "reason of $where"
    unit::check {![has_tried [dict get $row detail]]} "no moves tried in the detail of $where, got '[dict get $row detail]'"
  }
  set nets [list [dict get $::outcome first net] [dict get $::outcome second net]]
  set untried 0
  foreach row [dict get $::outcome rows] {
    set kind [dict get $row kind]
    if {$kind eq "setup" || ($kind eq "hold" && [dict exists $::hold_outcomes [dict get $row object]])
        || [dict get $row net] in $nets} {
      continue
    }
    incr untried
    set where "[dict get $row scene] [dict get $row kind] [dict get $row object]"
    unit::check {[dict get $row reason] in $::table_codes} "reason of $where is a code of the table, got '[dict get $row reason]'"
    unit::check {![has_tried [dict get $row detail]]} "no moves tried in the detail of $where, got '[dict get $row detail]'"
  }
  unit::check {$untried > 0} "violations of other kinds than setup left with no attempt"
}
