# ===========================================================================
# hierarchy_cut.tcl   loads cut off from their driver by module nets
# ===========================================================================
# timeout: 900

set case_dir [unit::case minitile]
set sdc [unit::source_dir cases minitile func.sdc]
set clock_period 900

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# Queries that every child session defines
set child_procs {
  proc module_net {pin} {
    set modnet [[[ord::get_db_block] findITerm $pin] getModNet]
    if {$modnet eq "NULL"} {
      return ""
    }
    return "[$modnet getName] in [[$modnet getParent] getName]"
  }

  proc clocks_at {pin} {
    return [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
  }

  proc arrival_at {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }

  proc setup_wns {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
  }

  proc paths_through {from pin} {
    return [llength [find_timing_paths -path_delay max -through [get_pins $from] -through [get_pins $pin]]]
  }

  proc driver_of {net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getName]
      }
    }
    error "net $net_name has no driving pin"
  }

  proc loads_of {net_name} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getName]
      }
    }
    return $loads
  }
}

proc child {script {limit 600}} {
  return [unit::in_child "$::child_procs\n$script" $limit]
}

# Reads a database hierarchically with TT Liberty and the func mode.
proc timed_read {database} {
  return [string map [list @DB@ $database @SDC@ $::sdc @PERIOD@ $::clock_period] {
    read_db @DB@
    foreach file [unit::liberty TT] {
      read_liberty $file
    }
    set clock_period @PERIOD@
    read_sdc @SDC@
    unit::units hierarchy.tcl
    unit::need eco::hierarchy::cut_nets eco::hierarchy::repair

    # A pin property read before the timing graph exists crashes OpenROAD.
    sta::worst_slack_cmd max
  }]
}

# Tcl takes INF and -INF as doubles, so they are ruled out by size.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Worst setup slack of a flat copy. The flat copy must be made before the
# SDC is read, because read_sdc crashes on the timing graph of a block
# that flatten has replaced.
proc flat_wns {database} {
  set dir [unit::work flat_[file rootname [file tail $database]]]
  return [child [string map [list @DB@ $database @DIR@ $dir @SDC@ $::sdc @PERIOD@ $::clock_period] {
    read_db @DB@
    unit::units hierarchy.tcl
    unit::need eco::hierarchy::flatten
    if {[eco::hierarchy::flatten @DIR@] != 1} {
      error "flatten found no hierarchy in @DB@"
    }
    foreach file [unit::liberty TT] {
      read_liberty $file
    }
    set clock_period @PERIOD@
    read_sdc @SDC@
    setup_wns
  }]]
}

# ---------------------------------------------------------------------------
# Cut copies
# ---------------------------------------------------------------------------

# Copy of the case database with one edit, and a netlist written from it.
proc cut_copy {name edit} {
  set base [file join [unit::work copies] $name]
  if {![file exists $base.odb]} {
    child [string map [list @DB@ [list [file join $::case_dir routed.odb]] @BASE@ [list $base] @EDIT@ $edit] {
      read_db @DB@
      set block [ord::get_db_block]
      @EDIT@
      write_db @BASE@.odb
      write_verilog @BASE@.v
    }]
  }
  return $base
}

# The pin leaves its net and joins it again, which leaves its module net
# NULL.
proc alone_copy {name pin} {
  return [cut_copy $name [string map [list @PIN@ [list $pin]] {
    set pin @PIN@
    set iterm [$block findITerm $pin]
    if {[[$iterm getInst] getModule] eq [$block getTopModule]} {
      error "$pin is not inside a submodule"
    }
    if {[$iterm getModNet] eq "NULL"} {
      error "$pin has no module net to lose"
    }
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {[$iterm getModNet] ne "NULL"} {
      error "$pin kept its module net"
    }
  }]]
}

# The pin moves to another flat net and keeps its old module net.
proc moved_copy {name pin target} {
  return [cut_copy $name [string map [list @PIN@ [list $pin] @TARGET@ [list $target]] {
    set pin @PIN@
    set target @TARGET@
    set iterm [$block findITerm $pin]
    set modnet [$iterm getModNet]
    if {$modnet eq "NULL"} {
      error "$pin has no module net to keep"
    }
    $iterm connect [$block findNet $target]
    if {[[$iterm getNet] getName] ne $target || [$iterm getModNet] ne $modnet} {
      error "$pin did not move to $target with its module net"
    }
  }]]
}

# ---------------------------------------------------------------------------
# Built case
# ---------------------------------------------------------------------------
unit::test built_case_has_no_cut_load {
  set cut [child [string map [list @DB@ [file join $case_dir routed.odb]] {
    read_db @DB@
    unit::units hierarchy.tcl
    unit::need eco::hierarchy::cut_nets
    eco::hierarchy::cut_nets
  }]]
  unit::equal $cut "" "cut loads of the built minitile"
}

# ---------------------------------------------------------------------------
# Load that joined its flat net alone
# ---------------------------------------------------------------------------

# Cuts one pin, times the copy, repairs it, and compares the repaired
# design with its flat copy. The repaired copy is timed in a fresh session,
# because the timer of the repairing session keeps the old module nets.
proc check_alone {name pin net kind} {
  set base [alone_copy $name $pin]
  set before [child "[timed_read $base.odb]\n[string map [list @PIN@ [list $pin] @OUT@ [list ${base}_repaired.odb]] {
    set pin @PIN@
    set cut [eco::hierarchy::cut_nets]
    set clocks [clocks_at $pin]
    set arrival [arrival_at $pin]
    set repair [eco::hierarchy::repair]
    write_db @OUT@
    list $cut $clocks $arrival $repair
  }]"]
  lassign $before cut clocks arrival repair
  puts "$name: cut {$cut}, clocks at $pin {$clocks}, arrival $arrival, repair {$repair}"

  unit::check {[dict exists $cut $net] && $pin in [dict get $cut $net]} "cut_nets lists $pin under $net"
  if {$kind eq "clock"} {
    unit::equal $clocks "" "clocks that the timer sees at $pin"
  } else {
    unit::check {![finite $arrival]} "timer sees no arrival at $pin (got $arrival)"
  }
  unit::check {[llength $repair] == 4} "repair returns four fields"
  unit::equal [lindex $repair 3] "" "nets that repair leaves cut"

  set after [child "[timed_read ${base}_repaired.odb]\n[string map [list @PIN@ [list $pin]] {
    set pin @PIN@
    list [eco::hierarchy::cut_nets] [setup_wns] [clocks_at $pin] [arrival_at $pin]
  }]"]
  lassign $after cut wns clocks arrival
  set flat [flat_wns ${base}_repaired.odb]
  puts "$name repaired: cut {$cut}, clocks at $pin {$clocks}, arrival $arrival, WNS $wns, flat WNS $flat"
  unit::equal $cut "" "cut loads of the repaired copy read back"
  if {$kind eq "clock"} {
    unit::equal $clocks clk "clocks at $pin after the repair"
  } else {
    unit::check {[finite $arrival]} "arrival at $pin after the repair (got $arrival)"
  }
  unit::near $wns $flat 0.01 "worst setup slack (ps) of the repaired copy against its flat copy"
}

unit::test register_clock_pin_alone {
  check_alone clock_alone u_back/u_fd0/CLK clknet_1_0__leaf_clk_regs_1 clock
}

unit::test data_load_alone {
  check_alone data_alone u_back/u_g0/B qa\[0\] data
}

# ---------------------------------------------------------------------------
# Load moved to another net with its old module net
# ---------------------------------------------------------------------------

# Moves one pin, repairs the copy and reads the repaired copy back. The
# copies are timed without parasitics, so a load that reaches its driver
# has the driver's arrival.
proc check_moved {name pin old new} {
  set base [moved_copy $name $pin $new]
  set before [child "[timed_read $base.odb]\n[string map [list @PIN@ [list $pin] @OLD@ [list $old] @NEW@ [list $new] \
      @OUT@ [list ${base}_repaired.odb]] {
    set pin @PIN@
    set old @OLD@
    set new @NEW@
    set old_loads {}
    foreach load [loads_of $old] {
      lappend old_loads $load [module_net $load]
    }
    set cut [eco::hierarchy::cut_nets]
    set old_paths [paths_through [driver_of $old] $pin]
    set kept [module_net $pin]
    set repair [eco::hierarchy::repair]
    set new_module_net [module_net $pin]
    set old_after {}
    foreach load [loads_of $old] {
      lappend old_after $load [module_net $load]
    }
    write_db @OUT@
    list $cut $old_paths $kept $repair $new_module_net $old_loads $old_after
  }]"]
  lassign $before cut old_paths kept repair new_module_net old_loads old_after
  puts "$name: $old_paths paths from the driver of $old through $pin, module net $kept"
  puts "$name: cut {$cut}, repair {$repair}, then $new_module_net"

  unit::check {$old_paths > 0} "timer still joins $pin to the driver of $old"
  unit::check {[dict exists $cut $new] && $pin in [dict get $cut $new]} "cut_nets lists $pin under $new"
  unit::check {[llength $repair] == 4} "repair returns four fields"
  unit::check {[lindex $repair 2] >= 1} "repair moves at least one load"
  unit::equal [lindex $repair 3] "" "nets that repair leaves cut"
  unit::check {$new_module_net ne $kept} "$pin left the module net $kept"
  unit::equal $old_after $old_loads "module nets of the loads of $old after the repair"
  foreach {load modnet} $old_loads {
    unit::check {$modnet eq "" || $modnet ne $new_module_net} "$load shares no module net with $pin"
  }

  set after [child "[timed_read ${base}_repaired.odb]\n[string map [list @PIN@ [list $pin] @OLD@ [list $old] @NEW@ [list $new]] {
    set pin @PIN@
    set old @OLD@
    set new @NEW@
    set old_arrivals {}
    foreach load [loads_of $old] {
      lappend old_arrivals $load [arrival_at $load]
    }
    list [eco::hierarchy::cut_nets] [arrival_at $pin] [arrival_at [driver_of $new]] \
      [arrival_at [driver_of $old]] $old_arrivals [paths_through [driver_of $old] $pin]
  }]"]
  lassign $after cut arrival new_arrival old_arrival old_arrivals old_paths
  puts "$name repaired: arrival at $pin $arrival, at the driver of $new $new_arrival"
  unit::equal $cut "" "cut loads of the repaired copy read back"
  unit::equal $old_paths 0 "paths from the driver of $old through $pin"
  unit::near $arrival $new_arrival 0.01 "arrival (ps) at $pin against the driver of $new"
  foreach {load value} $old_arrivals {
    unit::near $value $old_arrival 0.01 "arrival (ps) at $load against the driver of $old"
  }
}

unit::test load_moved_to_boundary_net {
  check_moved moved_boundary u_back/u_g0/B qa\[0\] qa\[1\]
}

# A net that lies inside one module has no module nets at all, so the
# moved load keeps the only module net of the flat net.
unit::test load_moved_to_net_inside_module {
  check_moved moved_inside u_front/u_mix/u_c1/B qa\[1\] u_front/u_mix/m2a
}

# ---------------------------------------------------------------------------
# eco_load
# ---------------------------------------------------------------------------
unit::test eco_load_stops_on_cut_load {
  set base [alone_copy clock_alone u_back/u_fd0/CLK]
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $base.odb" "netlist  routed.v" "netlist  $base.v" \
    "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  unit::contains $text [list "database $base.odb" "netlist  $base.v"] "configuration of the cut copy"
  set config [unit::write_text [file join [unit::work configs] clock_alone.tcl] $text]
  set sum [unit::sha256 $base.odb]
  set dir [unit::work eco_load]

  set result [unit::in_child [string map [list @CONFIG@ $config @DIR@ $dir] {
    unit::tool
    unit::need eco_load eco_close eco::scene::names
    set code [catch {eco_load -config @CONFIG@ -dir @DIR@} message]
    set scenes [llength [eco::scene::names]]
    catch {eco_close}
    list $code $message $scenes [file exists @DIR@/scenes]
  }]]
  lassign $result code message scenes scene_dir
  puts "eco_load: [unit::one_line $message]"
  unit::check {$code == 1} "eco_load fails on the cut copy"
  unit::check {[string match "ECO-0206*" $message]} "error code ECO-0206 ([unit::one_line $message])"
  unit::contains $message {clknet_1_0__leaf_clk_regs_1} "error names the net"
  unit::equal $scenes 0 "scenes started"
  unit::equal $scene_dir 0 "scene folder exists"
  unit::equal [unit::sha256 $base.odb] $sum "database after the failed load"
}
