# ===========================================================================
# review_previous.tcl  every round undoes edits whose targets got worse
# ===========================================================================
# timeout: 600

set setup_end    u_fl/D
set hold_end     u_fs/D
set swap_inst    u_x1
set slow_stage   u_long_3
set stage_master BUFx2_ASAP7_75t_R
set slow_master  HB4xp67_ASAP7_75t_R
set review_note  "extraction worse after extraction"

# ---------------------------------------------------------------------------
# Configurations
# ---------------------------------------------------------------------------
# With the case's own cells the setup fix for u_fl/D is a Vt swap of the
# shared stages u_x1 to u_x3. The resize configuration bars the L and SL
# twins of BUFx2 and admits BUFx3_ASAP7_75t_R, so the same fix has to be
# an upsize, which changes the footprint and is reviewed.
set swap_config   ""
set resize_config ""

proc write_resize_config {} {
  set path [unit::case_config holdcost resize {}]
  set text [unit::read_text $path]
  if {[string first "BUFx3* " $text] < 0} {
    error "the holdcost configuration no longer bars BUFx3*"
  }
  set text [string map {"BUFx3* " "BUFx3*_L BUFx3*_SL "} $text]
  append text "\ncells -dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}\n"
  return [unit::write_text $path $text]
}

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
proc two_rounds {name config options {raise 0}} {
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
  set mapping [list @CONFIG@ $config @OUT@ $out @STAGE@ $::slow_stage \
                 @FROM@ $::stage_master @TO@ $::slow_master @SETUP@ $::setup_end @HOLD@ $::hold_end \
                 @OPTIONS@ [list $options] @RAISE@ $raise]
  return [unit::in_child [string map $mapping $script] 300]
}

proc print_session {result} {
  dict for {id info} [dict get $result first] {
    puts "round 1 edit $id: [dict get $info line] (target [dict get $info targets],\
      before {[expr {[dict exists $info before] ? [dict get $info before] : ""}]})"
  }
  puts "slacks after the slow-down: [dict get $result slacks]"
  puts "edits after round 2: [dict get $result ids_second]"
  puts "notes: [dict get $result notes]"
}

# ---------------------------------------------------------------------------
# Queries on a session's result
# ---------------------------------------------------------------------------

# Round 1 edits with 'before' figures whose target is the given key.
proc target_edits {result key} {
  set ids {}
  dict for {id info} [dict get $result first] {
    if {[dict get $info round] == 1 && [dict exists $info before] && [llength [dict get $info before]]
        && [lindex [dict get $info targets] 0] eq $key} {
      lappend ids $id
    }
  }
  return $ids
}

# A resize between two masters that differ only in their Vt suffix
proc vt_swap {line} {
  if {[lindex $line 0] ne "resize"} {
    return 0
  }
  set from [unit::edit_option $line -from]
  set to [unit::edit_option $line -to]
  set suffix {_ASAP7_75t_(R|L|SL)$}
  return [expr {$from ne $to && [regexp $suffix $from] && [regexp $suffix $to]
                && [regsub $suffix $from ""] eq [regsub $suffix $to ""]}]
}

proc edit_line {result id} {
  return [dict get $result first $id line]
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

# Count K of the note "PREFIX ...: K", or "" where no note matches.
proc note_count {result prefix} {
  set found [lsearch -all -inline -glob [dict get $result notes] "$prefix*"]
  if {[llength $found] != 1 || ![regexp {: (\d+)$} [lindex $found 0] -> count]} {
    return ""
  }
  return $count
}

proc master_untouched {result} {
  set view [dict get $result master_view]
  unit::equal [dict get $view ids] [dict get $result ids_first] "edit log after the scene-only slow-down"
  unit::equal [dict get $view checksum] [dict get $result checksum_first] "master checksum after the slow-down"
  unit::equal [dict get $view stage] $::stage_master "master of $::slow_stage in the master database"
}

# Two rounds in a fresh session, checked for the mode of round 2 and an
# untouched master.
proc session {name config options mode {raise 0}} {
  set result [two_rounds $name $config $options $raise]
  print_session $result
  unit::equal [dict get $result mode] $mode "mode of round 2"
  master_untouched $result
  return $result
}

# ---------------------------------------------------------------------------
# Shared checks
# ---------------------------------------------------------------------------

# Round 1's setup edits for u_fl/D are Vt swaps, u_x1 among them, and all
# read worse after the slow-down. None is reviewed, so each stays and no
# review attempt is recorded for u_fl/D.
proc check_swaps_kept {result} {
  set key [list setup $::setup_end]
  set ids [target_edits $result $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  set swapped {}
  foreach id $ids {
    set line [edit_line $result $id]
    unit::check {[vt_swap $line]} "edit $id ($line) is a Vt swap"
    unit::check {[target_worse $result $id]} "the slow-down took $::setup_end below the 'before' figure of edit $id"
    unit::check {$id in [dict get $result ids_second]} "edit $id ($line) stays"
    if {[vt_swap $line]} {
      lappend swapped [unit::edit_option $line -inst]
    }
  }
  unit::check {$::swap_inst in $swapped} "a Vt swap of $::swap_inst is among the edits ($swapped)"
  unit::equal [review_attempts $result $key] {} "attempts '$::review_note' for $key"
}

# Round 1's setup edits for u_fl/D are upsizes that read worse after the
# slow-down. Each is undone and recorded as refused after extraction.
proc check_resizes_undone {result} {
  set key [list setup $::setup_end]
  set ids [target_edits $result $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  foreach id $ids {
    set line [edit_line $result $id]
    unit::check {[lindex $line 0] eq "resize" && ![vt_swap $line]} "edit $id ($line) is a resize to another size"
    unit::check {[target_worse $result $id]} "the slow-down took $::setup_end below the 'before' figure of edit $id"
    unit::check {$id ni [dict get $result ids_second]} "edit $id ($line) is undone"
  }
  set found [review_attempts $result $key]
  unit::check {[llength $found] > 0} "attempt '$::review_note' recorded for $key"
  foreach attempt $found {
    unit::equal [lindex $attempt 1] REJECTED_IN_SCENE "reason of attempt '$attempt'"
  }
  set count [note_count $result "edits of round 1 undone in round 2"]
  unit::check {$count ne "" && $count >= [llength $ids]} "a note counts at least [llength $ids] undone edits"
}

proc check_edit_not_worse_kept {result} {
  set key [list hold $::hold_end]
  set ids [target_edits $result $key]
  unit::check {[llength $ids] > 0} "round 1 kept a hold edit for $::hold_end with 'before' figures"
  foreach id $ids {
    unit::check {![target_worse $result $id]} "$::hold_end is no worse than before edit $id"
    unit::check {$id in [dict get $result ids_second]} "edit $id ([edit_line $result $id]) stays"
  }
  unit::equal [review_attempts $result $key] {} "attempts '$::review_note' for $key"
}

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------
set case_dir ""
unit::test case_builds {
  set ::case_dir [unit::build_case holdcost]
  set ::swap_config [file join $::case_dir config.tcl]
  set ::resize_config [write_resize_config]
}

# ---------------------------------------------------------------------------
# Extra round
# ---------------------------------------------------------------------------
set extra {}
unit::test extra_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::extra [session extra $::swap_config {-mode extra} extra]
}

unit::test extra_round_keeps_worse_vt_swap {
  unit::check {$::extra ne ""} "result of the extra session"
  check_swaps_kept $::extra
}

unit::test extra_round_keeps_edit_not_worse {
  unit::check {$::extra ne ""} "result of the extra session"
  check_edit_not_worse_kept $::extra
}

set extra_resize {}
unit::test extra_resize_session_runs {
  unit::check {$::resize_config ne ""} "resize configuration written"
  set ::extra_resize [session extra_resize $::resize_config {-mode extra} extra]
}

unit::test extra_round_undoes_worse_resize {
  unit::check {$::extra_resize ne ""} "result of the extra resize session"
  check_resizes_undone $::extra_resize
}

# ---------------------------------------------------------------------------
# Normal round
# ---------------------------------------------------------------------------

# Every round after an extraction reviews the round before, so a normal
# round treats the edits as an extra round does.
set normal {}
unit::test normal_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::normal [session normal $::swap_config {} normal]
}

unit::test normal_round_keeps_worse_vt_swap {
  unit::check {$::normal ne ""} "result of the normal session"
  check_swaps_kept $::normal
}

unit::test normal_round_keeps_edit_not_worse {
  unit::check {$::normal ne ""} "result of the normal session"
  check_edit_not_worse_kept $::normal
}

set normal_resize {}
unit::test normal_resize_session_runs {
  unit::check {$::resize_config ne ""} "resize configuration written"
  set ::normal_resize [session normal_resize $::resize_config {} normal]
}

unit::test normal_round_undoes_worse_resize {
  unit::check {$::normal_resize ne ""} "result of the normal resize session"
  check_resizes_undone $::normal_resize
}

# ---------------------------------------------------------------------------
# Vt-only round
# ---------------------------------------------------------------------------

# The Vt-only round is not routed, so it undoes nothing. It keeps the
# worsened hold buffer and upsizes, whose removal would need a reroute,
# and counts them in a note. The worsened Vt swaps are not reviewed and
# stay out of that count.
set vt_only {}
unit::test vt_only_session_runs {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::vt_only [session vt_only $::swap_config {-mode vt_only} vt_only 1]
}

unit::test vt_only_round_keeps_worse_vt_swap {
  unit::check {$::vt_only ne ""} "result of the Vt-only session"
  check_swaps_kept $::vt_only
}

unit::test vt_only_round_keeps_worse_buffer {
  unit::check {$::vt_only ne ""} "result of the Vt-only session"
  set key [list hold $::hold_end]
  set ids [target_edits $::vt_only $key]
  unit::check {[llength $ids] > 0} "round 1 kept a hold edit for $::hold_end with 'before' figures"
  foreach id $ids {
    set line [edit_line $::vt_only $id]
    unit::check {[target_worse $::vt_only $id]} "$::hold_end reads below the raised 'before' figure of edit $id"
    unit::check {[string match "buffer *" $line]} "edit $id ($line) inserts a cell"
    unit::check {$id in [dict get $::vt_only ids_second]} "edit $id ($line) stays"
  }
  unit::equal [review_attempts $::vt_only $key] {} "attempts '$::review_note' for $key"
  unit::equal [note_count $::vt_only "edits of round 1 kept in round 2"] [llength $ids] \
    "worsened edits that the note counts as kept"
}

set vt_only_resize {}
unit::test vt_only_resize_session_runs {
  unit::check {$::resize_config ne ""} "resize configuration written"
  set ::vt_only_resize [session vt_only_resize $::resize_config {-mode vt_only} vt_only]
}

unit::test vt_only_round_keeps_worse_resize {
  unit::check {$::vt_only_resize ne ""} "result of the Vt-only resize session"
  set key [list setup $::setup_end]
  set ids [target_edits $::vt_only_resize $key]
  unit::check {[llength $ids] > 0} "round 1 kept a setup edit for $::setup_end with 'before' figures"
  foreach id $ids {
    set line [edit_line $::vt_only_resize $id]
    unit::check {[lindex $line 0] eq "resize" && ![vt_swap $line]} "edit $id ($line) is a resize to another size"
    unit::check {[target_worse $::vt_only_resize $id]} "the slow-down took $::setup_end below the 'before' figure of edit $id"
    unit::check {$id in [dict get $::vt_only_resize ids_second]} "edit $id ($line) stays"
  }
  unit::equal [review_attempts $::vt_only_resize $key] {} "attempts '$::review_note' for $key"
  unit::equal [note_count $::vt_only_resize "edits of round 1 kept in round 2"] [llength $ids] \
    "worsened edits that the note counts as kept"
}
