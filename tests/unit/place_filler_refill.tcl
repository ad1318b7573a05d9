# ===========================================================================
# place_filler_refill.tcl   filler refill around legalized new cells
# ===========================================================================

unit::load_case minitile TT
unit::tool
unit::need eco::place::legalize

set block [unit::block]
set database [ord::get_db]

# The rows near 12 um hold only tap cells and the SRAM edge, so every gap
# in them has an even number of sites. The window spans five rows either
# side of the row at the target.
set target_x 25000
set target_y 12000
set window_reach 5

# ---------------------------------------------------------------------------
# Rows and sites
# ---------------------------------------------------------------------------
proc sorted_rows {} {
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} [$::block getRows]]
}

proc window_rows {y reach} {
  set rows [sorted_rows]
  set index -1
  foreach row $rows {
    incr index
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [lrange $rows [expr {max(0, $index - $reach)}] [expr {$index + $reach}]]
    }
  }
  error "no row at y $y"
}

proc site_width {row} {
  return [[$row getSite] getWidth]
}

proc filler_master {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc sites_of {master row} {
  return [expr {[$master getWidth] / [site_width $row]}]
}

# Instances over a row as {x_min x_max name}, sorted by x.
proc row_occupants {row {fillers 1}} {
  set box [$row getBBox]
  set found {}
  foreach inst [$::block getInsts] {
    if {!$fillers && [filler_master [$inst getMaster]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]
        && [$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin]} {
      lappend found [list [$bbox xMin] [$bbox xMax] [$inst getName]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Empty stretches of a row, {x_min x_max}, with fillers counted as empty.
proc row_gaps {row} {
  set box [$row getBBox]
  set x [$box xMin]
  set gaps {}
  foreach occupant [row_occupants $row 0] {
    lassign $occupant low high
    if {$low > $x} {
      lappend gaps [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {[$box xMax] > $x} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

# Sites of a row covered by no instance and by more than one, as two lists
# of site x, the first five of each.
proc row_cover {row} {
  set box [$row getBBox]
  set origin [$box xMin]
  set width [site_width $row]
  set count [expr {([$box xMax] - $origin) / $width}]
  set cover [lrepeat $count 0]
  foreach occupant [row_occupants $row] {
    lassign $occupant low high
    set first [expr {max(0, ($low - $origin) / $width)}]
    set last [expr {min($count, ($high - $origin + $width - 1) / $width)}]
    for {set site $first} {$site < $last} {incr site} {
      lset cover $site [expr {[lindex $cover $site] + 1}]
    }
  }
  set empty {}
  set doubled {}
  for {set site 0} {$site < $count} {incr site} {
    set x [expr {$origin + $site * $width}]
    switch -- [lindex $cover $site] {
      0 { if {[llength $empty] < 5} { lappend empty $x } }
      1 {}
      default { if {[llength $doubled] < 5} { lappend doubled $x } }
    }
  }
  return [list $empty $doubled]
}

# ---------------------------------------------------------------------------
# Supplies and fillers
# ---------------------------------------------------------------------------
proc supply_net {name type} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    $net setSpecial
  }
  return $net
}

proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch -- [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [supply_net VDD POWER] }
      GROUND { $iterm connect [supply_net VSS GROUND] }
    }
  }
}

# Fills every gap of a row with DECAPx4, DECAPx2 and two-site FILLER
# masters, widest first. A gap of an odd number of sites stops the test,
# because these masters cannot fill it.
proc fill_even {row} {
  set widths {DECAPx4_ASAP7_75t_R 10 DECAPx2_ASAP7_75t_R 6 FILLER_ASAP7_75t_R 2}
  set site [site_width $row]
  set y [[$row getBBox] yMin]
  foreach gap [row_gaps $row] {
    lassign $gap x high
    set left [expr {($high - $x) / $site}]
    if {$left % 2} {
      error "the row at y $y has a gap of $left sites at x $x"
    }
    foreach {name sites} $widths {
      while {$left >= $sites} {
        set inst [odb::dbInst_create $::block [$::database findMaster $name] WINDOW_FILL_${y}_$x]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        connect_supplies $inst
        incr x [expr {$sites * $site}]
        incr left -$sites
      }
    }
  }
}

# Fillers as name -> {master sites supplies}, supplies as pin -> net.
proc fillers {} {
  set row [lindex [$::block getRows] 0]
  set result [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![filler_master $master]} {
      continue
    }
    set supplies [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set supplies [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set result [$inst getName] [list [$master getName] [sites_of $master $row] $supplies]
  }
  return $result
}

# Every cell but fillers and EXCEPT, as name -> {x y orient status}.
proc cell_places {except} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {[filler_master [$inst getMaster]] || [$inst getName] eq $except} {
      continue
    }
    dict set result [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}

proc moved_cells {before after} {
  set moved {}
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# New inverter (three sites) over the fillers at the target, in the row's
# orient, as the edit leaves it before legalization.
proc add_new_cell {name x y} {
  set row [lindex [window_rows $y 0] 0]
  set box [$row getBBox]
  set site [site_width $row]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set inst [odb::dbInst_create $::block [$::database findMaster INVx1_ASAP7_75t_R] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------------------
# Filled block with a one-site filler only far from the window
# ---------------------------------------------------------------------------
# The window is filled by the test with even masters first, and the rest of
# the block then gets every master as the flow places them, so that the
# odd gaps of the rows with logic hold FILLERxp5.
set rows [window_rows $target_y $window_reach]
foreach row $rows {
  fill_even $row
}
filler_placement {DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
foreach inst [$block getInsts] {
  if {[filler_master [$inst getMaster]]} {
    connect_supplies $inst
  }
}

set fillers_before [fillers]
set places_before [cell_places new_inverter]
set legalized ""

unit::test start_has_one_site_filler_only_outside_the_window {
  set one_site 0
  dict for {name filler} $::fillers_before {
    if {[lindex $filler 1] == 1} {
      incr one_site
    }
  }
  unit::check {$one_site > 0} "FILLERxp5 instances in the block ($one_site)"
  foreach row $::rows {
    foreach occupant [row_occupants $row] {
      set name [lindex $occupant 2]
      if {[dict exists $::fillers_before $name]} {
        unit::check {[lindex [dict get $::fillers_before $name] 1] % 2 == 0} \
          "filler $name in the window is of even width"
      }
    }
    lassign [row_cover $row] empty doubled
    unit::equal $empty {} "empty sites of the row at y [[$row getBBox] yMin]"
  }
}

# ---------------------------------------------------------------------------
# Odd gap filled from the block's masters
# ---------------------------------------------------------------------------
unit::test odd_gap_beside_new_cell_is_filled {
  add_new_cell new_inverter $::target_x $::target_y
  set ::legalized [eco::place::legalize {new_inverter}]
  unit::check {[dict exists $::legalized new_inverter]} "legalize returns the place of new_inverter"

  foreach row $::rows {
    lassign [row_cover $row] empty doubled
    set y [[$row getBBox] yMin]
    unit::equal $empty {} "empty sites of the row at y $y after legalization"
    unit::equal $doubled {} "sites covered twice in the row at y $y after legalization"
  }
  set failed [catch {check_placement} message]
  unit::equal $failed 0 "check_placement ([unit::one_line $message])"
  unit::equal [moved_cells $::places_before [cell_places new_inverter]] {} "unchanged cells that moved"

  # Only a one-site master can close what the three-site cell leaves in a
  # run of even fillers.
  set after [fillers]
  set removed [unit::minus [dict keys $::fillers_before] [dict keys $after]]
  set added [unit::minus [dict keys $after] [dict keys $::fillers_before]]
  unit::check {[llength $removed] > 0} "fillers removed around new_inverter"
  foreach name $removed {
    unit::check {[lindex [dict get $::fillers_before $name] 1] % 2 == 0} "removed filler $name is of even width"
  }
  set one_site [lmap name $added {
    expr {[lindex [dict get $after $name] 1] == 1 ? $name : [continue]}
  }]
  unit::check {[llength $one_site] > 0} "a one-site filler among the [llength $added] new fillers"
}

unit::test refilled_fillers_keep_the_supplies_of_the_removed {
  unit::check {$::legalized ne ""} "new_inverter was legalized by the test before"
  set after [fillers]
  set removed [unit::minus [dict keys $::fillers_before] [dict keys $after]]
  set added [unit::minus [dict keys $after] [dict keys $::fillers_before]]
  unit::check {[llength $added] > 0} "new fillers placed"
  set supplies [dict create]
  foreach name $removed {
    dict for {pin net} [lindex [dict get $::fillers_before $name] 2] {
      dict set supplies $pin $net
    }
  }
  unit::equal [lsort [dict keys $supplies]] {VDD VSS} "supply pins of the removed fillers"
  foreach name $added {
    dict for {pin net} [lindex [dict get $after $name] 2] {
      unit::equal $net [dict get $supplies $pin] "net of $name/$pin"
    }
  }
}

# ---------------------------------------------------------------------------
# No master fits the gap
# ---------------------------------------------------------------------------
# Every filler and the cell of the tests above are taken out, and only the
# window is filled again, with even masters. The block then holds no filler
# master that fits the odd gap beside a new cell. The rows below the window
# hold only even gaps, so a refill of the whole block meets the window's
# gap first.
set no_fit_before ""
set no_fit_error ""

unit::test no_fitting_master_fails_with_DPL_0002 {
  foreach inst [$block getInsts] {
    if {[filler_master [$inst getMaster]] || [$inst getName] eq "new_inverter"} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row $::rows {
    fill_even $row
  }
  set ::no_fit_before [cell_places second_inverter]
  add_new_cell second_inverter $::target_x $::target_y
  # The logger text is kept because the Tcl error carries only the code.
  set ::no_fit_error [unit::fails {tee -variable ::no_fit_log {eco::place::legalize {second_inverter}}} \
                        "*DPL-0002*" "legalization with no fitting filler"]
}

unit::test no_fit_gap_reported_in_the_window {
  unit::check {$::no_fit_error ne ""} "the legalization before failed"
  set text [expr {[info exists ::no_fit_log] ? $::no_fit_log : ""}]
  unit::check {[regexp {DPL-0002\][^\n]* gap of (\d+) sites [^\n]* at \(([0-9.]+), *([0-9.]+)\) um} $text -> sites x y]} \
    "the DPL-0002 message gives the gap ([unit::one_line $text])"
  unit::check {$sites % 2 == 1} "the gap has an odd number of sites ($sites)"
  set y [expr {round($y * [unit::dbu])}]
  set window_y [lmap row $::rows {expr {[[$row getBBox] yMin]}}]
  unit::check {$y in $window_y} "the gap at y $y lies in the window rows"
}

unit::test cells_put_back_after_DPL_0002 {
  unit::check {$::no_fit_error ne ""} "the legalization before failed"
  unit::equal [moved_cells $::no_fit_before [cell_places second_inverter]] {} \
    "unchanged cells not where they were, or with another status"
}
