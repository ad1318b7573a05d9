# ===========================================================================
# result_figures.tcl  report figures after a run come from fresh scenes
# ===========================================================================
# timeout: 600

package require json

# The holdcost runs use a scene tolerance far below the default, because
# the case's nets are short and an estimate moves its slacks by about
# 0.1 ps only.
set scene_tolerance 0.01

# A fresh session and a plain timing of the same files agree to the
# report's rounding.
set match_ps 0.005
set slack_keys {wns tns hold_wns hold_tns}
set count_keys {setup_count hold_count slew_count cap_count}

# Copy of a case configuration with absolute input paths and the scene
# tolerance set, in the test's work folder.
proc config_copy {case_dir name tolerance} {
  set text [unit::read_text [file join $case_dir config.tcl]]
  foreach file {routed.odb routed.v routed.spef} {
    set text [string map [list " $file" " [file join $case_dir $file]"] $text]
  }
  append text "\noption scene_tolerance_ps $tolerance\n"
  return [unit::write_text [file join [unit::work $name] config.tcl] $text]
}

proc report {dir} {
  set path [file join $dir report.json]
  if {![file exists $path]} {
    error "no report.json in $dir"
  }
  return [json::json2dict [unit::read_text $path]]
}

proc notes {report} {
  if {![dict exists $report notes]} {
    error "report.json has no notes"
  }
  return [dict get $report notes]
}

# Edit verbs of a written change list, in order.
proc edit_verbs {dir} {
  set verbs {}
  foreach line [split [unit::read_text [file join $dir changes.tcl]] \n] {
    if {[regexp {^eco::edit \d+ (\S+)} $line -> verb]} {
      lappend verbs $verb
    }
  }
  return $verbs
}

# Compares the after figures of every scene of a report with a table of
# scene figures, and the setup and hold violations left where the table
# lists violating endpoints.
proc same_figures {report table what} {
  set scenes [lsort [dict keys [dict get $report scenes]]]
  unit::equal $scenes [lsort [dict keys $table]] "scenes of the report ($what)"
  foreach scene $scenes {
    if {![dict exists $report scenes $scene after]} {
      error "report has no after figures for $scene"
    }
    set after [dict get $report scenes $scene after]
    foreach key $::slack_keys {
      unit::near [dict get $after $key] [dict get $table $scene $key] $::match_ps "$scene $key, report against $what"
    }
    foreach key $::count_keys {
      unit::equal [dict get $after $key] [dict get $table $scene $key] "$scene $key, report against $what"
    }
    foreach kind {setup hold} {
      if {![dict exists $table $scene ${kind}_ends]} {
        continue
      }
      set left {}
      foreach violation [dict get $report violations] {
        if {[dict get $violation scene] eq $scene && [dict get $violation kind] eq $kind} {
          lappend left [list [dict get $violation object] [dict get $violation slack]]
        }
      }
      set ends [lsort -index 0 [dict get $table $scene ${kind}_ends]]
      set left [lsort -index 0 $left]
      unit::equal [lmap item $left {lindex $item 0}] [lmap item $ends {lindex $item 0}] \
        "$kind violations left in $scene, report against $what"
      foreach item $left end $ends {
        unit::near [lindex $item 1] [lindex $end 1] $::match_ps "slack of [lindex $item 0] in $scene, report against $what"
      }
    }
  }
}

proc notes_naming {report scene} {
  return [lsearch -all -inline -glob [notes $report] "*$scene*"]
}

# ---------------------------------------------------------------------------
# Plain timing of a written database
# ---------------------------------------------------------------------------

# Times each database at a corner with a SPEF, each job in its own
# openroad process and all at once: Liberty, the database, the mode's SDC
# and a plain read of the SPEF, which loses nothing on a flat design.
# Returns database -> scene -> figures, with the violating endpoints and
# their slacks. The scenes are those of holdcost, whose one mode is func.
proc plain_timing {jobs sdc period} {
  set script_text {
    source @UNIT@
    foreach file [unit::liberty @CORNER@] {
      read_liberty $file
    }
    read_db @DB@
    set clock_period @PERIOD@
    read_sdc @SDC@
    read_spef @SPEF@
    proc violators {min_max} {
      set ends {}
      foreach path [find_timing_paths -path_delay $min_max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          lappend ends [list [get_full_name [get_property $path endpoint]] $slack]
        }
      }
      return $ends
    }
    set setup_ends [violators max]
    set hold_ends [violators min]
    puts "FIGURES [list wns [worst_slack -max] tns [total_negative_slack -max] \
      hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] \
      setup_count [llength $setup_ends] hold_count [llength $hold_ends] \
      slew_count [sta::max_slew_violation_count] cap_count [sta::max_capacitance_violation_count] \
      setup_ends $setup_ends hold_ends $hold_ends]"
  }
  set running {}
  foreach {database corner spef} $jobs {
    set text [string map [list @UNIT@ [unit::source_dir lib unit.tcl] @CORNER@ [string toupper $corner] \
      @DB@ $database @PERIOD@ $period @SDC@ $sdc @SPEF@ $spef] $script_text]
    set script [unit::write_text [file join [unit::work timing] [file tail [file dirname $database]]_$corner.tcl] $text]
    set channel [open |[list timeout 300 openroad -no_init -no_splash -exit $script 2>@1] r]
    lappend running [list $database $corner $channel]
  }
  set result [dict create]
  set failures {}
  foreach job $running {
    lassign $job database corner channel
    set output [read $channel]
    if {[catch {close $channel} message]} {
      lappend failures "timing of $database at $corner failed: [unit::one_line [join [lrange [split $output \n] end-3 end] \n]]"
      continue
    }
    if {![regexp {\nFIGURES ([^\n]*)} "\n$output" -> figures]} {
      lappend failures "timing of $database at $corner printed no figures"
      continue
    }
    dict set result $database func:$corner $figures
  }
  if {[llength $failures]} {
    error [join $failures "; "]
  }
  return $result
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
set holdcost ""
set minitile ""
unit::test cases_build {
  set ::holdcost [unit::build_case holdcost]
  set ::minitile [unit::build_case minitile]
}

set sdc ""
set period ""
catch {
  set text [unit::read_text [file join $holdcost config.tcl]]
  regexp {mode func -sdc (\S+) -vars \{clock_period (\d+)\}} $text -> sdc period
}

# ---------------------------------------------------------------------------
# Runs on holdcost
# ---------------------------------------------------------------------------

# One session writes the result four times: unedited, after a Vt-only
# round, after the scenes' parasitics were replaced by estimates, and after
# a full round whose hold buffer is routed and extracted. The first write
# is caught so that the later ones still run when it fails.
set runs [unit::work holdcost_runs]
set run ""
unit::test holdcost_session_runs {
  set config [config_copy $::holdcost holdcost_runs $::scene_tolerance]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      set unedited ""
      catch {eco_write -dir @OUT@/unedited} unedited
      eco_repair -mode vt_only
      eco_write -dir @OUT@/resized
      set settled [eco::repair::summaries]

      # drift the scenes away from the SPEF
      set nets {}
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
          lappend nets [$net getName]
        }
      }
      eco::scene::broadcast estimate $nets
      set drifted [eco::repair::summaries]
      eco_write -dir @OUT@/drifted

      eco_repair
      eco_place_route
      set spefs [eco_extract]
      eco_write -dir @OUT@/extracted
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return [dict create unedited $unedited settled $settled drifted $drifted spefs $spefs]
  }
  set ::run [unit::in_child [string map [list @CONFIG@ $config @OUT@ $::runs] $script] 600]
  foreach key {unedited settled drifted spefs} {
    puts "$key: [dict get $::run $key]"
  }
}

set timing ""
unit::test written_results_are_timed {
  unit::check {$::run ne ""} "the holdcost session ran"
  unit::check {$::sdc ne "" && $::period ne ""} "SDC and clock period read from the holdcost configuration"
  set routed [file join $::holdcost routed.spef]
  set jobs {}
  foreach name {unedited resized drifted} {
    lappend jobs [file join $::runs $name eco.odb] ss $routed [file join $::runs $name eco.odb] ff $routed
  }
  dict for {corner spef} [dict get $::run spefs] {
    lappend jobs [file join $::runs extracted eco.odb] $corner $spef
  }
  set ::timing [plain_timing $jobs $::sdc $::period]
}

unit::test unedited_result_matches_fresh_timing {
  unit::check {$::run ne ""} "the holdcost session ran"
  unit::check {[string match */unedited [dict get $::run unedited]]} \
    "eco_write straight after eco_load succeeds: [dict get $::run unedited]"
  set dir [file join $::runs unedited]
  unit::equal [edit_verbs $dir] "" "edits before the first write"
  set report [report $dir]
  same_figures $report [dict get $::timing [file join $dir eco.odb]] "plain timing of unedited/eco.odb"
  unit::equal [lsearch -all -inline -nocase [notes $report] "*live*session*"] "" "notes on live sessions"
}

unit::test resized_result_matches_fresh_timing {
  unit::check {$::timing ne ""} "plain timing of the written databases"
  set dir [file join $::runs resized]
  set verbs [edit_verbs $dir]
  unit::check {[llength $verbs] > 0} "the Vt-only round made edits"
  unit::equal [lsort -unique $verbs] resize "edit verbs of the Vt-only round"
  set report [report $dir]
  same_figures $report [dict get $::timing [file join $dir eco.odb]] "plain timing of resized/eco.odb"
  unit::equal [lsearch -all -inline -nocase [notes $report] "*live*session*"] "" "notes on live sessions"
  foreach scene [dict keys [dict get $report scenes]] {
    unit::equal [notes_naming $report $scene] "" "notes naming $scene, whose session matched a fresh one"
  }
}

# The buffer's nets are only in the extraction's SPEF, so the fresh
# sessions must have read that one.
unit::test extracted_result_matches_fresh_timing {
  unit::check {$::timing ne ""} "plain timing of the written databases"
  set dir [file join $::runs extracted]
  set verbs [edit_verbs $dir]
  unit::check {"buffer" in $verbs} "the full round inserted a buffer ($verbs)"
  set report [report $dir]
  same_figures $report [dict get $::timing [file join $dir eco.odb]] "plain timing of extracted/eco.odb"
  unit::equal [lsearch -all -inline -nocase [notes $report] "*live*session*"] "" "notes on live sessions"
}

# Without the estimate in the session above, no scene drifts and this test
# fails on its first check.
unit::test drifted_sessions_are_noted {
  unit::check {$::timing ne ""} "plain timing of the written databases"
  set dir [file join $::runs drifted]
  set fresh [dict get $::timing [file join $dir eco.odb]]
  set drifted [dict get $::run drifted]

  set moved {}
  dict for {scene figures} $fresh {
    foreach key [concat $::slack_keys $::count_keys] {
      set limit [expr {$key in $::count_keys ? 0 : $::scene_tolerance}]
      if {abs([dict get $drifted $scene $key] - [dict get $figures $key]) > $limit} {
        lappend moved $scene $key
      }
    }
  }
  unit::check {[llength $moved] > 0} "the estimate moves some scene beyond $::scene_tolerance ps"

  set report [report $dir]
  same_figures $report $fresh "plain timing of drifted/eco.odb"
  foreach {scene key} $moved {
    set lines [notes_naming $report $scene]
    unit::check {[llength $lines] > 0} "a note names $scene, whose $key drifted"
    set session [dict get $drifted $scene $key]
    set written [dict get $fresh $scene $key]
    foreach value [list $session $written] {
      set found 0
      foreach line $lines {
        foreach number [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?} $line] {
          if {abs($number - $value) <= 0.001} {
            set found 1
          }
        }
      }
      unit::check {$found} "the note on $scene gives $key $value (session $session, fresh $written): $lines"
    }
  }
}

# ---------------------------------------------------------------------------
# Edit after the last extraction
# ---------------------------------------------------------------------------

# The default round on holdcost inserts a hold buffer at the short
# branch, which the last extraction's SPEF cannot describe.
unit::test buffer_after_extraction_keeps_live_figures {
  set out [unit::work holdcost_buffer]
  set config [config_copy $::holdcost holdcost_buffer $::scene_tolerance]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair
      set live [eco::repair::summaries]
      eco_write -dir @OUT@/buffered
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return $live
  }
  set live [unit::in_child [string map [list @CONFIG@ $config @OUT@ $out] $script] 600]
  set dir [file join $out buffered]
  set verbs [edit_verbs $dir]
  unit::check {[lsearch -not -exact $verbs resize] >= 0} "the round made an edit other than a resize ($verbs)"
  set report [report $dir]
  set lines [lsearch -all -inline -nocase [notes $report] "*live*session*"]
  unit::check {[llength $lines] > 0} "a note says the figures come from the live sessions: [notes $report]"
  same_figures $report $live "the live sessions"
}

# ---------------------------------------------------------------------------
# Last round of a run
# ---------------------------------------------------------------------------

# A run ends with the Vt-only round and eco_write. Vt swaps keep every net
# of the last extraction, so the result must be timed afresh.
unit::test last_round_result_is_fresh {
  set out [unit::work minitile_last]
  set config [config_copy $::minitile minitile_last 1.0]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair -mode vt_only
      eco_write -dir @OUT@/written
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
  }
  unit::in_child [string map [list @CONFIG@ $config @OUT@ $out] $script] 600
  set dir [file join $out written]
  set verbs [edit_verbs $dir]
  puts "edits of the Vt-only round: $verbs"
  unit::equal [lsearch -all -inline -not -exact $verbs resize] "" "edits other than resizes in the Vt-only round"
  set report [report $dir]
  unit::equal [lsearch -all -inline -nocase [notes $report] "*live*session*"] "" "notes on live sessions"
}
