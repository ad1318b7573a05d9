# ===========================================================================
# congestion_delta.tcl   change in demand, not usage, decides congestion
# ===========================================================================

set case_dir [unit::load_case minitile TT]
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]

set block [unit::block]
set tech [ord::get_db_tech]

# Net u_front/ra[3] runs about 22 um along one track between u_fr3 and
# u_ab3. Its routed path is read from the case DEF, so that a buffer can be
# put on it.
set def_text [unit::read_text $case_dir/routed.def]
if {![regexp {\n    - u_front/ra\[3\] [^;]*?\+ ROUTED ([^;]*);} $def_text -> route]} {
  error "no route of u_front/ra\[3\] in the case DEF"
}
set points {}
set x ""
set y ""
foreach {- px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $route] {
  if {$px ne "*"} { set x $px }
  if {$py ne "*"} { set y $py }
  lappend points [list $x $y]
}

# Longest horizontal run of the route, and its midpoint.
set best 0
foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
  if {[lindex $a 1] == [lindex $b 1] && abs([lindex $a 0] - [lindex $b 0]) > $best} {
    set best [expr {abs([lindex $a 0] - [lindex $b 0])}]
    set mid_x [expr {([lindex $a 0] + [lindex $b 0]) / 2}]
    set mid_y [lindex $a 1]
  }
}
if {$best < 10000} {
  error "no horizontal run of 10 um in the route of u_front/ra\[3\]"
}
set row [unit::row_at $mid_y]
set on_route [list $mid_x [[$row getBBox] yMin]]
set off_route [list $mid_x [expr {[[$row getBBox] yMin] + 5 * 270}]]

# Every routing layer from M2 to M7 gets wires of one fill net on 19 of
# every 20 tracks over a 12 um square around the route's midpoint, which
# takes each GCell inside it to about 95%.
set region [list [expr {$mid_x - 6000}] [expr {$mid_y - 4000}] [expr {$mid_x + 6000}] [expr {$mid_y + 8000}]]
lassign $region region_x1 region_y1 region_x2 region_y2
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block fill_net]]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set index 0
  foreach track $tracks {
    if {$horizontal ? ($track < $region_y1 || $track > $region_y2) : ($track < $region_x1 || $track > $region_x2)} {
      continue
    }
    if {[incr index] % 20 == 0} {
      continue
    }
    $encoder newPath $layer ROUTED
    if {$horizontal} {
      $encoder addPoint $region_x1 $track
      $encoder addPoint $region_x2 $track
    } else {
      $encoder addPoint $track $region_y1
      $encoder addPoint $track $region_y2
    }
  }
}
$encoder end

proc init_place {} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl
  unit::need eco::place::init eco::place::congestion_delta eco::dont_touch::init
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set config [eco::config::read [unit::write_text [file join [unit::work] config.tcl] $text]]
  eco::dont_touch::init $config
  eco::place::init -config $config
}

proc buffer_line {at} {
  return [list buffer -inst u_front/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/ra\[3\] \
    -new_net u_front/eco_1_1_n -loads [list u_front/u_ab3/A] -at $at]
}

# The fill must reach the usage the review case names.
unit::test gcell_at_route_is_congested {
  init_place
  unit::need eco::place::gcell_usage
  set usage [eco::place::gcell_usage {*}$on_route]
  set worst [expr {max([dict get $usage h], [dict get $usage v])}]
  unit::check {$worst >= 0.93} "GCell at $on_route used $worst"
}

# The map must index and size GCells as OpenROAD's own grid does. The
# global router stores each layer's track count as the GCell's capacity,
# which this GCell, clear of obstacles, must match layer by layer.
unit::test gcell_grid_follows_openroad {
  init_place
  unit::need eco::place::ix_of eco::place::iy_of eco::place::tracks_in eco::place::track_patterns
  set grid [$block getGCellGrid]
  unit::check {$grid ne "NULL"} "the case database has a GCell grid"
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set probes [concat $points [list $on_route $off_route [list [lindex $lines_x 1] [lindex $lines_y 1]] \
    [list [expr {[lindex $lines_x 1] - 1}] [expr {[lindex $lines_y 1] - 1}]] [list 39999 49999]]]
  foreach point $probes {
    lassign $point x y
    unit::equal [eco::place::ix_of $x] [$grid getXIdx $x] "column of x $x"
    unit::equal [eco::place::iy_of $y] [$grid getYIdx $y] "row of y $y"
  }
  set i [eco::place::ix_of $mid_x]
  set j [eco::place::iy_of $mid_y]
  foreach layer $eco::place::layers {
    set patterns [eco::place::track_patterns $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [eco::place::tracks_in $patterns [lindex $lines_y $j] [expr {[lindex $lines_y $j+1] - 1}]]
    } else {
      set tracks [eco::place::tracks_in $patterns [lindex $lines_x $i] [expr {[lindex $lines_x $i+1] - 1}]]
    }
    unit::near $tracks [$grid getCapacity $layer $i $j] 1e-9 "tracks of [$layer getName] in GCell $i $j"
  }
}

unit::test buffer_on_route_adds_no_demand {
  init_place
  set result [eco::place::congestion_delta [buffer_line $on_route]]
  unit::equal [dict get $result ok] 1 "accepted ($result)"
}

unit::test buffer_off_route_is_refused {
  init_place
  set result [eco::place::congestion_delta [buffer_line $off_route]]
  unit::equal [dict get $result ok] 0 "refused ($result)"
  unit::check {[dict get $result worst] > 0.90} "worst usage over the limit ($result)"
}
