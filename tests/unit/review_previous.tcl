# ===========================================================================
# review_previous.tcl  every round undoes edits whose targets got worse
# ===========================================================================
# timeout: 600

set setup_end    u_fl/D
set hold_end     u_fs/D
set slow_stage   u_long_3
set stage_master BUFx2_ASAP7_75t_R
set slow_master  HB4xp67_ASAP7_75t_R
set review_note  "extraction worse after extraction"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# Round 1 on holdcost, then a second round with the given eco_repair
# options, in a fresh session. Before the second round the setup target is
# made worse in the scene sessions only: the dont-touch stage u_long_3 of
# the long branch is swapped there to a slow hold buffer, which stands in
# for an extraction that came out worse. The master never sees that swap,
# so its netlist and the edit log stay as round 1 left them. With RAISE
# the 'before' figures of round 1's hold edits are raised far above any
# slack in the master's registry, so that their target reads worse too.
proc two_rounds {name options {raise 0}} {
  set out [unit::work $name]
  set script {
    unit::tool
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    if {[catch {
      eco_repair
      if {@RAISE@} {
        dict for {id info} $eco::repair::registry {
          if {[dict get $info kind] eq "hold" && [dict exists $info before]} {
            set raised {}
            foreach {scene was} [dict get $info before] {
              lappend raised $scene 1000.0
            }
            dict set eco::repair::registry $id before $raised
          }
        }
      }
      set first [dict create]
      dict for {id info} $eco::repair::registry {
        dict set first $id [dict filter $info key kind targets round before line]
      }
      set ids [eco::log::ids]
      set checksum [eco::checksum::design]

      eco::scene::broadcast edit [list resize -inst @STAGE@ -from @FROM@ -to @TO@]
      set slacks [eco::repair::slacks [list @SETUP@ @HOLD@]]
      set master_view [dict create ids [eco::log::ids] checksum [eco::checksum::design] \
                         stage [unit::master_of @STAGE@]]

      set second [eco_repair {*}@OPTIONS@]
      set result [dict create first $first ids_first $ids checksum_first $checksum \
                    slacks $slacks master_view $master_view mode [dict get $second mode] \
                    ids_second [eco::log::ids] targets $eco::repair::targets notes $eco::repair::notes]
    } message options]} {
      catch {eco_close}
      return -options $options $message
    }
    eco_close
    return $result
  }
  set mapping [list @CONFIG@ [file join $::case_dir config.tcl] @OUT@ $out @STAGE@ $::slow_stage \
                 @FROM@ $::stage_master @TO@ $::slow_master @SETUP@ $::setup_end @HOLD@ $::hold_end \
                 @OPTIONS@ [list $options] @RAISE@ $raise]
  return [unit::in_child [string map $mapping $script] 300]
}

# ---------------------------------------------------------------------------
# Queries on a session's result
# ---------------------------------------------------------------------------

# Round 1 edits with 'before' figures whose target is the given key.
proc reviewed_edits {result key} {
  set ids {}
  dict for {id info} [dict get $result first] {
    if {[dict get $info round] == 1 && [dict exists $info before] && [llength [dict get $info before]]
        && [lindex [dict get $info targets] 0] eq $key} {
      lappend ids $id
    }
  }
  return $ids
}

# True where the edit's target is below its 'before' figure in any scene
# after the slow-down.
proc target_worse {result id} {
  set info [dict get $result first $id]
  lassign [lindex [dict get $info targets] 0] kind pin
  set worse 0
  foreach {scene was} [dict get $info before] {
    if {![dict exists $result slacks $scene $pin]} {
      error "no $kind slack of $pin in $scene after the slow-down"
    }
    set now [lindex [dict get $result slacks $scene $pin] [expr {$kind eq "setup" ? 0 : 1}]]
    if {$now < $was} {
      set worse 1
    }
  }
  return $worse
}

proc review_attempts {result key} {
  if {![dict exists $result targets $key attempts]} {
    return {}
  }
  return [lsearch -all -inline -index 2 -exact [dict get $result targets $key attempts] $::review_note]
}

proc master_untouched {result} {
  set view [dict get $result master_view]
  unit::equal [dict get $view ids] [dict get $result ids_first] "edit log after the scene-only slow-down"
  unit::equal [dict get $view checksum] [dict get $result checksum_first] "master checksum after the slow-down"
  unit::equal [dict get $view stage] $::stage_master "master of $::slow_stage in the master database"
}

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------
set case_dir ""
unit::test case_builds {
  set ::case_dir [unit::build_case holdcost]
}

# ---------------------------------------------------------------------------
# Extra round
# ---------------------------------------------------------------------------
set extra {}
unit::test extra_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::extra [two_rounds extra {-mode extra}]
  dict for {id info} [dict get $::extra first] {
    puts "round 1 edit $id: [dict get $info line] (target [dict get $info targets],\
      before {[expr {[dict exists $info before] ? [dict get $info before] : ""}]})"
  }
  puts "slacks after the slow-down: [dict get $::extra slacks]"
  puts "edits after round 2: [dict get $::extra ids_second]"
  unit::equal [dict get $::extra mode] extra "mode of round 2"
  master_untouched $::extra
}

unit::test extra_round_undoes_worse_edit {
  unit::check {$::extra ne ""} "result of the extra session"
  set key [list setup $::setup_end]
  set ids [reviewed_edits $::extra $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  foreach id $ids {
    unit::check {[target_worse $::extra $id]} "the slow-down took $::setup_end below the 'before' figure of edit $id"
    unit::check {$id ni [dict get $::extra ids_second]} "edit $id ([dict get $::extra first $id line]) is undone"
  }
  set found [review_attempts $::extra $key]
  unit::check {[llength $found] > 0} "attempt '$::review_note' recorded for $key"
  foreach attempt $found {
    unit::equal [lindex $attempt 1] REJECTED_IN_SCENE "reason of attempt '$attempt'"
  }
}

unit::test extra_round_keeps_edit_not_worse {
  unit::check {$::extra ne ""} "result of the extra session"
  set key [list hold $::hold_end]
  set ids [reviewed_edits $::extra $key]
  unit::check {[llength $ids] > 0} "round 1 kept a hold edit for $::hold_end with 'before' figures"
  foreach id $ids {
    unit::check {![target_worse $::extra $id]} "$::hold_end is no worse than before edit $id"
    unit::check {$id in [dict get $::extra ids_second]} "edit $id ([dict get $::extra first $id line]) stays"
  }
  unit::equal [review_attempts $::extra $key] {} "attempts '$::review_note' for $key"
}

# ---------------------------------------------------------------------------
# Normal round
# ---------------------------------------------------------------------------

# Every round after an extraction reviews the round before, so a normal
# round undoes the worsened edit as an extra round does.
set normal {}
unit::test normal_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::normal [two_rounds normal {}]
  puts "edits after round 2: [dict get $::normal ids_second]"
  unit::equal [dict get $::normal mode] normal "mode of round 2"
  master_untouched $::normal
}

unit::test normal_round_undoes_worse_edit {
  unit::check {$::normal ne ""} "result of the normal session"
  set key [list setup $::setup_end]
  set ids [reviewed_edits $::normal $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  foreach id $ids {
    unit::check {[target_worse $::normal $id]} "the slow-down took $::setup_end below the 'before' figure of edit $id"
    unit::check {$id ni [dict get $::normal ids_second]} "edit $id ([dict get $::normal first $id line]) is undone"
  }
  unit::check {[llength [review_attempts $::normal $key]] > 0} "attempt '$::review_note' recorded for $key"
}

unit::test normal_round_keeps_edit_not_worse {
  unit::check {$::normal ne ""} "result of the normal session"
  set key [list hold $::hold_end]
  set ids [reviewed_edits $::normal $key]
  unit::check {[llength $ids] > 0} "round 1 kept a hold edit for $::hold_end with 'before' figures"
  foreach id $ids {
    unit::check {![target_worse $::normal $id]} "$::hold_end is no worse than before edit $id"
    unit::check {$id in [dict get $::normal ids_second]} "edit $id ([dict get $::normal first $id line]) stays"
  }
  unit::equal [review_attempts $::normal $key] {} "attempts '$::review_note' for $key"
}

# ---------------------------------------------------------------------------
# Vt-only round
# ---------------------------------------------------------------------------

# The Vt-only round is not routed, so it undoes the worsened Vt swaps but
# keeps the worsened hold buffer, whose removal would need a reroute, and
# says so in a note.
set vt_only {}
unit::test vt_only_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::vt_only [two_rounds vt_only {-mode vt_only} 1]
  puts "edits after round 2: [dict get $::vt_only ids_second]"
  unit::equal [dict get $::vt_only mode] vt_only "mode of round 2"
  master_untouched $::vt_only
}

unit::test vt_only_round_undoes_worse_vt_swap {
  unit::check {$::vt_only ne ""} "result of the Vt-only session"
  set key [list setup $::setup_end]
  set ids [reviewed_edits $::vt_only $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  foreach id $ids {
    set line [dict get $::vt_only first $id line]
    unit::check {[regexp {^resize .* -to BUFx2_ASAP7_75t_(L|SL)$} $line]} "edit $id ($line) is a Vt swap"
    unit::check {$id ni [dict get $::vt_only ids_second]} "edit $id ($line) is undone"
  }
  unit::check {[llength [review_attempts $::vt_only $key]] > 0} "attempt '$::review_note' recorded for $key"
}

unit::test vt_only_round_keeps_worse_buffer {
  unit::check {$::vt_only ne ""} "result of the Vt-only session"
  set key [list hold $::hold_end]
  set ids [reviewed_edits $::vt_only $key]
  unit::check {[llength $ids] > 0} "round 1 kept a hold edit for $::hold_end with 'before' figures"
  foreach id $ids {
    set line [dict get $::vt_only first $id line]
    unit::check {[target_worse $::vt_only $id]} "$::hold_end reads below the raised 'before' figure of edit $id"
    unit::check {[string match "buffer *" $line]} "edit $id ($line) inserts a cell"
    unit::check {$id in [dict get $::vt_only ids_second]} "edit $id ($line) stays"
  }
  unit::equal [review_attempts $::vt_only $key] {} "attempts '$::review_note' for $key"
  set kept [lsearch -all -inline -glob [dict get $::vt_only notes] "*would need a reroute*"]
  unit::check {[llength $kept] == 1} "a note counts the worsened edits kept ([dict get $::vt_only notes])"
}
