# ===========================================================================
# undo_after_extraction.tcl   buffer of an extracted round undone
# ===========================================================================
# timeout: 900

# Round 1 on holdcost puts a hold buffer on x3, the net that feeds u_fs/D,
# and is routed and extracted, so the new SPEF record of the net it split
# names the buffer's input pin. The buffer is then undone, once by itself
# and once by the second round's review of the round before. Either way
# the split net must get parasitics again, although its record still
# names a pin that is gone from the netlist.

set case_dir ""
unit::test holdcost_builds {
  set ::case_dir [unit::build_case holdcost]
}

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------
set session {
  unit::tool
  unit::need eco_load eco_repair eco_place_route eco_extract eco_close eco::log::ids eco::log::line \
    eco::repair::undo eco::repair::db::net_pins eco::scene::broadcast eco::parasitics::records \
    eco::parasitics::spef_totals eco::parasitics::spef_info eco::parasitics::sta_name

  # replies of every edits request that restores parasitics
  set ::restores {}
  rename ::eco::scene::broadcast ::eco::scene::real_broadcast
  proc ::eco::scene::broadcast {verb args} {
    set replies [::eco::scene::real_broadcast $verb {*}$args]
    if {$verb eq "edits" && [lsearch -index 0 -exact [lindex $args 0] restore] >= 0} {
      lappend ::restores [list [lindex $args 0] $replies]
    }
    return $replies
  }

  # instances of the *CONN entries of a record, through its name map
  proc record_instances {text delimiter} {
    set names [dict create]
    foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $text] {
      dict set names $index $name
    }
    set instances {}
    foreach {- node} [regexp -all -inline -line {^\s*\*I\s+(\S+)} $text] {
      set instance [string range $node 0 [expr {[string last $delimiter $node] - 1}]]
      if {[regexp {^\*(\d+)$} $instance -> index] && [dict exists $names $index]} {
        set instance [dict get $names $index]
      }
      lappend instances $instance
    }
    return $instances
  }

  proc record_of {spef net} {
    set bus [eco::parasitics::spef_info $spef bus]
    foreach record [dict keys [eco::parasitics::spef_totals $spef]] {
      if {[eco::parasitics::sta_name $record $bus] eq $net} {
        return $record
      }
    }
    error "net $net has no record in $spef"
  }

  proc after_undo {net undone} {
    return [dict create undone $undone ids [eco::log::ids] restores $::restores \
      pins [eco::repair::db::net_pins $net] electrical [eco::scene::broadcast electrical [list $net]] \
      summary [eco::scene::broadcast summary]]
  }

  eco_load -config @CONFIG@ -dir @OUT@/work
  set code [catch {
    eco_repair
    set buffer ""
    foreach id [eco::log::ids] {
      set line [eco::log::line $id]
      if {[lindex $line 0] eq "buffer" && "u_fs/D" in [dict get [lrange $line 1 end] -loads]} {
        set buffer [dict create id $id line $line inst [dict get [lrange $line 1 end] -inst] \
          net [dict get [lrange $line 1 end] -net]]
      }
    }
    if {$buffer eq ""} {
      error "round 1 put no buffer before u_fs/D: [lmap id [eco::log::ids] {eco::log::line $id}]"
    }
    set routed [eco_place_route]
    set spefs [eco_extract]

    # the record of the split net names the buffer
    set named [dict create]
    dict for {corner spef} $spefs {
      set text [eco::parasitics::records $spef [list [record_of $spef [dict get $buffer net]]]]
      dict set named $corner [expr {[dict get $buffer inst] in
        [record_instances $text [eco::parasitics::spef_info $spef delimiter]]}]
    }

    set ::restores {}
    if {@REVIEW@} {
      # every target of round 1 reads worse than before its edit
      dict for {id info} $eco::repair::registry {
        if {[dict exists $info before]} {
          set raised {}
          foreach {scene was} [dict get $info before] {
            lappend raised $scene 1000.0
          }
          dict set eco::repair::registry $id before $raised
        }
      }

      # state straight after the review, before the passes edit again
      rename ::eco::repair::review_previous ::eco::repair::real_review_previous
      proc ::eco::repair::review_previous {} {
        set ::restores {}
        ::eco::repair::real_review_previous
        set ::after_review [after_undo $::split_net \
          [lmap entry [dict get $eco::repair::reviewed undone] {lindex $entry 0}]]
      }
      set ::split_net [dict get $buffer net]
      eco_repair
      set result $::after_review
    } else {
      set undone [dict keys [eco::repair::undo [dict get $buffer id]]]
      set result [after_undo [dict get $buffer net] $undone]
    }
    dict set result buffer $buffer
    dict set result routed [dict get $routed status]
    dict set result named $named
  } message options]
  catch {eco_close}
  if {$code} {
    return -options $options $message
  }
  set result
}

proc run_session {label review} {
  set config [unit::case_config holdcost $label {threads 1 route_threads 1}]
  set mapping [list @CONFIG@ $config @OUT@ [unit::work $label] @REVIEW@ $review]
  return [unit::in_child [string map $mapping $::session] 600]
}

# ---------------------------------------------------------------------------
# Checks on a session's result
# ---------------------------------------------------------------------------

proc check_record_names_buffer {result} {
  set buffer [dict get $result buffer]
  unit::check {[dict size [dict get $result named]] > 0} "round 1 was extracted in some corner"
  dict for {corner named} [dict get $result named] {
    unit::check {$named} "the $corner record of [dict get $buffer net] names [dict get $buffer inst]"
  }
}

# The buffer is gone and its net carries u_fs/D again.
proc check_buffer_undone {result} {
  set buffer [dict get $result buffer]
  unit::check {[dict get $buffer id] in [dict get $result undone]} \
    "edit [dict get $buffer id] ([dict get $buffer line]) is undone ([dict get $result undone])"
  unit::check {[dict get $buffer id] ni [dict get $result ids]} "the buffer left the edit log"
  unit::check {"u_fs/D" in [lindex [dict get $result pins] 1]} \
    "u_fs/D is back on [dict get $buffer net] ([dict get $result pins])"
}

# Every scene restored the split net with wire capacitance and times it.
proc check_net_restored {result} {
  set net [dict get $result buffer net]
  set found 0
  foreach entry [dict get $result restores] {
    lassign $entry steps replies
    set restore [lsearch -inline -index 0 -exact $steps restore]
    if {$net ni [lindex $restore 1]} {
      continue
    }
    set found 1
    dict for {scene reply} $replies {
      set totals [concat {*}[lindex $reply end]]
      set index [lsearch -exact $totals $net]
      unit::check {$index >= 0} "scene $scene restored a figure for $net ($reply)"
      set total [lindex $totals [expr {$index + 1}]]
      puts "$scene: $net restored to $total fF"
      unit::check {[string is double -strict $total] && $total > 0.0} "scene $scene restored $net to $total fF"
    }
    break
  }
  unit::check {$found} "an undo restored $net"
  dict for {scene reply} [dict get $result electrical] {
    unit::check {[lsearch -index 0 -exact $reply $net] >= 0} "electrical figures of $net in $scene ($reply)"
  }
  dict for {scene reply} [dict get $result summary] {
    unit::check {[string is double -strict [dict get $reply hold_wns]]} "hold figures of $scene ($reply)"
  }
}

# ---------------------------------------------------------------------------
# Undo by itself
# ---------------------------------------------------------------------------
set alone {}
unit::test buffer_undone_after_extraction {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::alone [run_session alone 0]
  puts "alone: [dict get $::alone buffer], route [dict get $::alone routed], undone [dict get $::alone undone]"
  check_record_names_buffer $::alone
  check_buffer_undone $::alone
}

unit::test split_net_restored_after_undo {
  unit::check {$::alone ne ""} "result of the undo session"
  check_net_restored $::alone
}

# ---------------------------------------------------------------------------
# Undo by the review of round 2
# ---------------------------------------------------------------------------
set review {}
unit::test review_undoes_extracted_buffer {
  unit::check {$::case_dir ne ""} "holdcost is built"
  set ::review [run_session review 1]
  puts "review: [dict get $::review buffer], route [dict get $::review routed], undone [dict get $::review undone]"
  check_record_names_buffer $::review
  check_buffer_undone $::review
  check_net_restored $::review
}
