# ===========================================================================
# split_halfway.tcl   half-way buffers and trunk estimates on a long net
# ===========================================================================
# timeout: 900

set far_net u_lane/en_far
set near_net u_lane/en_near
set far_driver u_lane/u_far_drv/Y
set far_cluster {}
foreach index {4 5 6 7 8 9 10 11} {
  lappend far_cluster u_lane/u_far_g$index/A
}

# Place of a pin in database units.
proc pin_xy {pin} {
  set split [string last / $pin]
  set inst [unit::inst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "pin $pin not found"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin $pin has no shapes"
  }
  return [list $x $y]
}

proc mean_xy {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([unit::dbu])}]
}

proc rounded {xy} {
  return [lmap value $xy {expr {round($value)}}]
}

# ---------------------------------------------------------------------------
# SPEF path capacitance
# ---------------------------------------------------------------------------

# Capacitance in fF on the extracted path of a net from one of its pins to
# another: every ground and coupling capacitor on the nodes of that path,
# each coupling capacitor counted once as grounded.
proc spef_path_cap {spef net from_pin to_pin} {
  set names [dict create]
  set record ""
  set scale ""
  set section ""
  set caps [dict create]
  set adjacent [dict create]
  foreach line [split [unit::read_text $spef] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    set first [lindex $fields 0]
    switch -- $first {
      *C_UNIT {
        if {![dict exists {PF 1000.0 FF 1.0} [lindex $fields 2]]} {
          error "unparsed capacitance unit '$line' in $spef"
        }
        set scale [expr {[lindex $fields 1] * [dict get {PF 1000.0 FF 1.0} [lindex $fields 2]]}]
        continue
      }
      *NAME_MAP {
        set section names
        continue
      }
      *D_NET {
        set mapped [expr {[dict exists $names [lindex $fields 1]] ? [dict get $names [lindex $fields 1]] : ""}]
        set section other
        if {$mapped eq $net || [lindex $fields 1] eq $net} {
          set record [lindex $fields 1]
          set section conn
        }
        continue
      }
    }
    if {$section eq "names" && [llength $fields] == 2 && [regexp {^\*\d+$} $first]} {
      dict set names $first [lindex $fields 1]
      continue
    }
    if {$section in {"" names other}} {
      continue
    }
    switch -- $first {
      *CONN { set section conn; continue }
      *CAP  { set section cap; continue }
      *RES  { set section res; continue }
      *END  { set section other; continue }
    }
    switch -- $section {
      conn {
        if {$first ni {*I *P}} {
          error "unparsed *CONN line '$line' in $spef"
        }
        dict set caps [lindex $fields 1] 0.0
      }
      cap {
        set nodes [lrange $fields 1 end-1]
        set value [lindex $fields end]
        if {[llength $nodes] ni {1 2} || ![string is double -strict $value]} {
          error "unparsed *CAP line '$line' in $spef"
        }
        set node [lindex $nodes 0]
        if {[llength $nodes] == 2 && ![string match $record:* $node] && ![dict exists $caps $node]} {
          set node [lindex $nodes 1]
        }
        set previous [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
        dict set caps $node [expr {$previous + $value}]
      }
      res {
        if {[llength $fields] != 4} {
          error "unparsed *RES line '$line' in $spef"
        }
        lassign $fields - from to
        dict lappend adjacent $from $to
        dict lappend adjacent $to $from
      }
    }
  }
  if {$record eq "" || $scale eq ""} {
    error "no record of $net or no capacitance unit in $spef"
  }

  # pin names to nodes
  set ends {}
  foreach pin [list $from_pin $to_pin] {
    set split [string last / $pin]
    set inst [string range $pin 0 [expr {$split - 1}]]
    set key [lindex [dict keys [dict filter $names value $inst]] 0]
    if {$key eq ""} {
      error "pin $pin is not in the name map of $spef"
    }
    lappend ends "$key:[string range $pin [expr {$split + 1}] end]"
  }
  lassign $ends from to

  # path, breadth first
  set parent($from) ""
  set queue [list $from]
  while {[llength $queue] > 0 && ![info exists parent($to)]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach other [expr {[dict exists $adjacent $node] ? [dict get $adjacent $node] : {}}] {
      if {![info exists parent($other)]} {
        set parent($other) $node
        lappend queue $other
      }
    }
  }
  if {![info exists parent($to)]} {
    error "no resistor path from $from_pin to $to_pin in the record of $net"
  }
  set total 0.0
  for {set node $to} {$node ne ""} {set node $parent($node)} {
    set total [expr {$total + [dict get $caps $node]}]
  }
  return [expr {$total * $scale}]
}

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------
set case_dir ""
set at_loads {}
set at_driver {}
unit::test case_builds {
  set ::case_dir [unit::build_case longnet]
  unit::load_case longnet SS
  set ::at_loads [rounded [mean_xy $::far_cluster]]
  lassign [pin_xy $::far_driver] x y
  set ::at_driver [list [expr {$x + [unit::dbu]}] $y]
}

# ---------------------------------------------------------------------------
# Candidates and scene estimates
# ---------------------------------------------------------------------------

# One tool session on the case. It takes the electrical candidates of both
# enables from the scenes' own violations, then splits the far cluster of
# en_far in the scenes with the buffer at the cluster and beside the
# driver, and reads the net's capacitance slack in each scene.
set session {}
unit::test scenes_list_both_enables {
  unit::check {$::case_dir ne ""} "case built"
  set out [unit::work session]
  set mapping [list @CONFIG@ $::case_dir/config.tcl @OUT@ $out @NETS@ [list $::far_net $::near_net] \
    @FAR_NET@ $::far_net @LOADS@ $::far_cluster @AT_LOADS@ $::at_loads @AT_DRIVER@ $::at_driver]
  set ::session [unit::in_child [string map $mapping {
    unit::tool
    unit::need eco_load eco_close eco::repair::electrical_order eco::repair::electrical_candidates \
      eco::scene::broadcast eco::edits::inverse
    eco_load -config @CONFIG@ -dir @OUT@/eco_work
    catch {
      set order [eco::repair::electrical_order]
      set result [dict create]
      foreach net {@NETS@} {
        set item [lsearch -inline -exact -index 0 $order [list electrical $net]]
        if {$item eq ""} {
          error "no electrical violation of $net among [llength $order]"
        }
        set violation [lindex $item 1]
        set moves {}
        foreach candidate [eco::repair::electrical_candidates $violation] {
          lappend moves [list [dict get $candidate move] [dict get $candidate lines] \
            [dict get $candidate sites]]
        }
        dict set result candidates $net [dict create kind [dict get $violation kind] moves $moves \
          radius [eco::repair::option site_radius_um]]
      }

      set net @FAR_NET@
      set index 0
      foreach {place at} {loads {@AT_LOADS@} driver {@AT_DRIVER@}} {
        incr index
        set line [list buffer -inst u_lane/eco_0_$index -master BUFx2_ASAP7_75t_R -net $net \
          -new_net u_lane/eco_0_${index}_n -loads {@LOADS@} -at $at]
        set inverse [eco::edits::inverse $line]
        eco::scene::broadcast save_parasitics [list $net]
        eco::scene::broadcast edit $line
        dict for {scene reply} [eco::scene::broadcast electrical [list $net]] {
          set rows [expr {[llength [lindex $reply 0]] == 4 ? $reply : [list $reply]}]
          set row [lsearch -inline -index 0 $rows $net]
          if {$row eq ""} {
            error "scene $scene gave no figures for $net: $reply"
          }
          dict set result cap_slack $place $scene [lindex $row 2]
        }
        eco::scene::broadcast edit $inverse
        eco::scene::broadcast restore_parasitics [list $net]
      }
      set result
    } message options
    eco_close
    return -options $options $message
  }] 600]
  dict for {net figures} [dict get $::session candidates] {
    puts "$net: [dict get $figures kind], [lmap move [dict get $figures moves] {lindex $move 0}]"
    unit::equal [dict get $figures kind] slew "worst violation kind of $net"
  }
}

unit::test far_loads_get_halfway_first {
  unit::check {[dict exists $::session candidates $::far_net]} "candidates of $::far_net"
  set moves [dict get $::session candidates $::far_net moves]
  set radius [dict get $::session candidates $::far_net radius]

  # a clone of the driver comes before any buffer (tool specification, 8.2)
  if {[string match clone:* [lindex $moves 0 0]]} {
    set moves [lrange $moves 1 end]
  }
  lassign [lindex $moves 0] move lines sites
  unit::check {[string match halfway:* $move]} "first buffer candidate of $::far_net is a half-way buffer, got $move"
  set master [string range $move [string length halfway:] end]
  unit::equal [lindex $moves 1 0] split:$master "candidate after $move"

  unit::equal [llength $lines] 1 "edits of $move"
  set line [lindex $lines 0]
  unit::equal [lindex $line 0] buffer "verb of $move"
  unit::equal [unit::edit_option $line -net] $::far_net "net split by $move"
  set moved [unit::edit_option $line -loads]
  unit::check {[llength $moved] > 0 && [llength [unit::minus $moved $::far_cluster]] == 0} \
    "$move moves only loads of the far cluster: $moved"

  set driver_xy [pin_xy $::far_driver]
  set centre [mean_xy $moved]
  set reach [distance_um $driver_xy $centre]
  unit::check {$reach > 4.0 * $radius} \
    "moved loads' centre lies well beyond twice the site radius ($reach um, radius $radius um)"

  lassign [lindex $sites 0] site_master site_x site_y along
  unit::equal $site_master $master "master of the site request"
  unit::equal $along $::far_net "routed net the site request follows"
  set midpoint [list [expr {([lindex $driver_xy 0] + [lindex $centre 0]) / 2.0}] \
                     [expr {([lindex $driver_xy 1] + [lindex $centre 1]) / 2.0}]]
  set offset [distance_um [list $site_x $site_y] $midpoint]
  puts [format "driver to centre %.1f um, site request %.2f um from the midpoint" $reach $offset]
  unit::check {$offset < 1.0} "site request within 1 um of the midpoint (off by $offset um)"
}

unit::test near_loads_get_no_halfway {
  unit::check {[dict exists $::session candidates $::near_net]} "candidates of $::near_net"
  set moves [dict get $::session candidates $::near_net moves]
  set radius [dict get $::session candidates $::near_net radius]
  set splits [lsearch -all -inline -index 0 -glob $moves split:*]
  unit::check {[llength $splits] > 0} "$::near_net gets plain splits"

  set driver_xy [pin_xy u_lane/u_near_drv/Y]
  foreach split $splits {
    set moved [unit::edit_option [lindex $split 1 0] -loads]
    set reach [distance_um $driver_xy [mean_xy $moved]]
    unit::check {$reach < 2.0 * $radius} \
      "moved loads of [lindex $split 0] lie within twice the site radius ($reach um)"
  }
  set halfway [lsearch -all -inline -index 0 -glob $moves halfway:*]
  unit::equal $halfway "" "half-way candidates of $::near_net"
}

# ---------------------------------------------------------------------------
# Estimates after a split
# ---------------------------------------------------------------------------

# Moves the far cluster of en_far behind a buffer placed at AT in a fresh
# session on the SS extraction, refills both nets, and returns the wire
# capacitance of en_far and the Elmore delays of the new net under either
# shape.
proc split_figures {at} {
  set script {
    set case_dir [unit::load_case longnet SS]
    set clock_period 1000
    read_sdc [unit::source_dir cases longnet longnet.sdc]
    read_spef -keep_capacitive_coupling $case_dir/routed.spef
    unit::units config.tcl checksum.tcl edits.tcl parasitics.tcl estimate.tcl
    unit::need eco::edits::apply eco::estimate::calibrate eco::estimate::refill \
      eco::estimate::estimate_net eco::estimate::loaded
    set ::eco::estimate::spef $case_dir/routed.spef
    set ::eco::estimate::classes [eco::estimate::calibrate]
    set before [unit::wire_cap @NET@]

    set line [list buffer -inst u_lane/eco_1_1 -master BUFx2_ASAP7_75t_R -net @NET@ \
      -new_net u_lane/eco_1_1_n -loads {@LOADS@} -at {@AT@}]
    eco::edits::apply $line
    foreach name {@NET@ u_lane/eco_1_1_n} {
      eco::estimate::refill $name
    }
    set after [unit::wire_cap @NET@]
    set loaded [eco::estimate::loaded @NET@]
    lassign [[[unit::inst u_lane/eco_1_1] findITerm A] getAvgXY] - input_x input_y

    # Elmore delay to each far load
    set driver [sta::find_pin u_lane/eco_1_1/Y]
    set new_net [eco::estimate::db_net u_lane/eco_1_1_n]
    set elmores [dict create]
    foreach shape {trunk star} {
      eco::estimate::estimate_net $new_net $shape
      foreach load {@LOADS@} {
        set elmore [sta::find_elmore $driver [sta::find_pin $load] rise max]
        if {$elmore eq ""} {
          error "no Elmore delay to $load on the $shape estimate"
        }
        dict set elmores $shape $load [expr {$elmore * 1.0e12}]
      }
    }
    return [dict create before $before after $after loaded $loaded \
      input [list $input_x $input_y] elmores $elmores]
  }
  return [unit::in_child [string map [list @NET@ $::far_net @LOADS@ $::far_cluster @AT@ $at] $script] 300]
}

# Extracted capacitance from the driver of en_far to its far-cluster pin
# nearest a place.
proc trunk_to {xy} {
  set nearest ""
  foreach pin $::far_cluster {
    set reach [distance_um $xy [pin_xy $pin]]
    if {$nearest eq "" || $reach < $best} {
      set nearest $pin
      set best $reach
    }
  }
  return [list $nearest [spef_path_cap $::case_dir/routed.spef $::far_net $::far_driver $nearest]]
}

unit::test buffer_at_far_loads_keeps_the_trunk {
  unit::check {$::case_dir ne ""} "case built"
  set figures [split_figures $::at_loads]
  lassign [trunk_to [dict get $figures input]] nearest trunk
  set before [dict get $figures before]
  set after [dict get $figures after]
  puts [format "%s: %.3f fF extracted, %.3f fF up to %s, %.3f fF after the split (loaded %.3f fF)" \
    $::far_net $before $trunk $nearest $after [dict get $figures loaded]]
  unit::check {$trunk > 0.5 * $before} "the trunk carries most of the extracted wire ($trunk of $before fF)"
  unit::check {$after >= $trunk - 0.01 - 0.001 * $trunk} \
    "wire capacitance of $::far_net after the split ($after fF) keeps the extracted trunk ($trunk fF)"
}

set near_split {}
unit::test buffer_at_driver_drops_the_trunk {
  unit::check {$::case_dir ne ""} "case built"
  set ::near_split [split_figures $::at_driver]
  set before [dict get $::near_split before]
  set after [dict get $::near_split after]
  puts [format "%s: %.3f fF extracted, %.3f fF after a split beside its driver (loaded %.3f fF)" \
    $::far_net $before $after [dict get $::near_split loaded]]
  unit::check {$after < 0.3 * $before} \
    "wire capacitance of $::far_net after the split ($after fF) is well below its extraction ($before fF)"
}

# The buffer beside the driver leaves a new net whose eight loads form one
# cluster about 48 um away.
unit::test new_net_is_a_trunk {
  unit::check {$::near_split ne ""} "figures of the split beside the driver"
  set trunk [dict get $::near_split elmores trunk]
  set star [dict get $::near_split elmores star]
  foreach load $::far_cluster {
    puts [format "%s: Elmore %.2f ps as a trunk, %.2f ps as a star" $load \
      [dict get $trunk $load] [dict get $star $load]]
    unit::check {[dict get $trunk $load] > 2.0 * [dict get $star $load]
                 && [dict get $trunk $load] - [dict get $star $load] > 5.0} \
      "Elmore delay to $load as a trunk is at least twice and 5 ps above the star's"
  }
}

# The same two splits made in the scenes. Both leave en_far with the same
# pins, so its capacitance slacks differ only by the wire that each estimate
# keeps, which is the trunk for the buffer at the cluster and the near
# branches for the one beside the driver.
unit::test scenes_cut_back_the_edited_net {
  unit::check {[dict exists $::session cap_slack]} "capacitance slacks from the scenes"
  lassign [trunk_to $::at_loads] nearest trunk
  unit::check {[dict size [dict get $::session cap_slack loads]] > 0} "scenes that answered"
  dict for {scene slack} [dict get $::session cap_slack loads] {
    set beside [dict get $::session cap_slack driver $scene]
    puts [format "%s: cap slack of %s %.3f fF with the buffer at the cluster, %.3f fF beside the driver" \
      $scene $::far_net $slack $beside]
    unit::check {$beside - $slack > 0.5 * $trunk} \
      "scene $scene: a buffer beside the driver gains more than half the extracted trunk\
       ($trunk fF) of cap slack over one at the cluster, got [expr {$beside - $slack}] fF"
  }
}
