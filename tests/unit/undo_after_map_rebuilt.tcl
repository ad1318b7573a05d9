# ===========================================================================
# undo_after_map_rebuilt.tcl   undo of buffers after the maps were rebuilt
# ===========================================================================
# timeout: 900

set case_dir [unit::case minitile]

# The occupancy and congestion maps are built again after every routed
# round, so an edit of an earlier round is undone with no demand of its
# own in the cache. Each session pushes buffers through the repair
# registry, records their places as legalization does, builds the maps
# again as a restore does, and undoes the first buffer with its
# dependants. The first buffer splits u_front/ra[3] 3 um above u_ab3, and
# the second, where asked, splits the first one's output net again 3 um
# below it.
#
# The buffers are never routed, so the rebuilt map would hold none of
# their wires. Each GCell that a push added demand to is therefore
# raised by that demand after the rebuild, which stands in for the
# routed wires and keeps the undo clear of the clamp at zero.
set session {
  unit::tool
  unit::need eco_load eco_close eco::repair::push eco::repair::undo eco::record_places \
    eco::place::init eco::place::find_site eco::place::set_usage eco::place::site_state \
    eco::checksum::design
  eco_load -config @CONFIG@ -dir @OUT@/eco_work

  proc push_buffer {name net load rise} {
    set master BUFx2_ASAP7_75t_R
    lassign [eco::place::pin_xy $load] x y
    lassign [eco::place::find_site $master $x [expr {$y + $rise}]] site_x site_y
    set line [list buffer -inst $name -master $master -net $net -new_net ${name}_n \
      -loads [list $load] -at [list $site_x $site_y]]
    set info [dict create kind hold move buffer targets {} round 1 area 0.0 gain 0.0]
    set id [eco::repair::push $line $info]
    set line [eco::log::line $id]
    unit::check {[dict exists $::eco::place::demand $line]} "the push of $name noted its demand"
    set inst [[ord::get_db_block] findInst $name]
    eco::record_places [dict create $name [concat [$inst getLocation] [$inst getOrient]]]
    return [dict create name $name id $id line $line demand [dict get $::eco::place::demand $line] \
      at [$inst getLocation]]
  }

  set checksum [eco::checksum::design]

  # pushes
  set buffers [list [push_buffer u_front/eco_1_1 u_front/ra\[3\] u_front/u_ab3/A 3000]]
  if {@SECOND@} {
    lappend buffers [push_buffer u_front/eco_1_2 u_front/eco_1_1_n u_front/u_ab3/A -3000]
  }
  set first [lindex $buffers 0]
  set dependants [eco::log::dependants [dict get $first id]]
  unit::equal [llength $dependants] [expr {2 * [llength $buffers] - 1}] "dependants of the first buffer"

  set added [dict create]
  foreach buffer $buffers {
    dict for {key value} [dict get $buffer demand] {
      set before [expr {[dict exists $added $key] ? [dict get $added $key] : 0.0}]
      dict set added $key [expr {$before + $value}]
    }
  }
  unit::check {[dict size $added] > 0} "the pushes added demand"

  # maps built again
  eco::place::init {*}$::eco::place::init_options
  unit::equal [dict size $::eco::place::demand] 0 "demands cached after the rebuild"
  set rebuilt [list $::eco::place::use_h $::eco::place::use_v]

  # stand-in for the routed wires
  dict for {key value} $added {
    lassign $key k direction
    set i [expr {$k % $::eco::place::nx}]
    set j [expr {$k / $::eco::place::nx}]
    set x [expr {([lindex $::eco::place::grid_x $i] + [lindex $::eco::place::grid_x $i+1]) / 2}]
    set y [expr {([lindex $::eco::place::grid_y $j] + [lindex $::eco::place::grid_y $j+1]) / 2}]
    set used [lindex [set ::eco::place::use_$direction] $k]
    set capacity [lindex [set ::eco::place::cap_$direction] $k]
    eco::place::set_usage $x $y $direction [expr {($used + $value) / double($capacity)}]
  }
  set staged [list $::eco::place::use_h $::eco::place::use_v]

  # undo
  set undone [dict keys [eco::repair::undo [dict get $first id]]]
  foreach buffer $buffers {
    set name [dict get $buffer name]
    unit::check {[dict get $buffer id] in $undone} "edit [dict get $buffer id] ($name) is undone ($undone)"
    unit::check {![dict exists $::eco::repair::registry [dict get $buffer id]]} "$name left the registry"
    unit::check {[eco::edits::find_inst $name] eq ""} "$name is gone from the master"
    unit::equal [eco::place::site_state {*}[dict get $buffer at]] . "site of $name after the undo"
    unit::check {![dict exists $::eco::place::demand [dict get $buffer line]]} "demand of $name left the cache"
  }
  unit::equal [eco::log::ids] {} "edits left in the log"
  unit::equal [eco::checksum::design] $checksum "master checksum after the undo"

  set after [list $::eco::place::use_h $::eco::place::use_v]
  eco_close
  return [dict create added $added rebuilt $rebuilt staged $staged after $after]
}

proc run_session {label second} {
  set config [unit::case_config minitile $label {threads 1 route_threads 1}]
  set mapping [list @CONFIG@ $config @OUT@ [unit::work $label] @SECOND@ $second]
  return [unit::in_child [string map $mapping $::session] 600]
}

# ---------------------------------------------------------------------------
# Usage checks
# ---------------------------------------------------------------------------

proc usage_of {result name direction} {
  return [lindex [dict get $result $name] [expr {$direction eq "h" ? 0 : 1}]]
}

proc check_not_negative {result} {
  foreach direction {h v} {
    set k 0
    foreach used [usage_of $result after $direction] {
      unit::check {$used >= 0.0} "GCell $k $direction usage after the undo is $used"
      incr k
    }
  }
}

# Every GCell that a push added demand to must read less after the undo
# than after the staging.
proc check_not_raised {result} {
  dict for {key value} [dict get $result added] {
    if {$value <= 0.0} {
      continue
    }
    lassign $key k direction
    set staged [lindex [usage_of $result staged $direction] $k]
    set now [lindex [usage_of $result after $direction] $k]
    unit::check {$now < $staged - 1e-9} "GCell $k $direction reads $now after the undo, $staged before it"
  }
}

# Every GCell must read its staged usage less the demand that the pushes
# added, which is the rebuilt usage.
proc check_demand_taken_off {result} {
  set wrong {}
  foreach direction {h v} {
    set k 0
    foreach now [usage_of $result after $direction] was [usage_of $result rebuilt $direction] {
      if {abs($now - $was) > 1e-6} {
        lappend wrong "$k $direction $now (rebuilt $was)"
      }
      incr k
    }
  }
  unit::equal $wrong {} "GCells whose usage after the undo is not the rebuilt usage"
}

# ---------------------------------------------------------------------------
# One buffer
# ---------------------------------------------------------------------------
set buffer_result {}
unit::test undo_buffer_after_rebuild {
  set ::buffer_result [run_session buffer 0]
  puts "buffer: demand added [dict get $::buffer_result added]"
}

unit::test buffer_usage_after_undo {
  unit::check {$::buffer_result ne ""} "result of the buffer session"
  check_not_negative $::buffer_result
  check_not_raised $::buffer_result
  check_demand_taken_off $::buffer_result
}

# ---------------------------------------------------------------------------
# Buffer as a dependant
# ---------------------------------------------------------------------------
set chain_result {}
unit::test undo_edit_with_buffer_dependant_after_rebuild {
  set ::chain_result [run_session chain 1]
  puts "chain: demand added [dict get $::chain_result added]"
}

unit::test chain_usage_not_negative_or_raised {
  unit::check {$::chain_result ne ""} "result of the chain session"
  check_not_negative $::chain_result
  check_not_raised $::chain_result
}

# The undo reads the first buffer's demand while the second still splits
# its output net, so it counts a route to the second buffer that its push
# never added.
unit::test chain_usage_loses_exactly_pushed_demand {
  unit::check {$::chain_result ne ""} "result of the chain session"
  check_demand_taken_off $::chain_result
}
