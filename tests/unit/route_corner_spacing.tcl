# ===========================================================================
# route_corner_spacing.tcl   corner-spacing neighbours held as fixed wiring
# ===========================================================================
# timeout: 900

set case_dir [unit::case minitile]

# ---------------------------------------------------------------------------
# Attempts of a window
# ---------------------------------------------------------------------------
# The route runs on the case with one stand-in edit on an existing net.
# Its scratch route and rule check are replaced. Every scratch route
# comes back clean with the design as it was, and records what it was
# given. Each window check answers with the next entry of ::replies, so
# that only the treatment of the neighbours that its markers name is
# judged. The check of the spliced design finds nothing.

set routed_net u_front/u_mix/c9
set edits [dict create 7 [list $routed_net]]

proc init_router {} {
  if {[ord::get_db_block] in {"" NULL}} {
    unit::load_case minitile TT
    set ::clock_period 900
    read_sdc [unit::source_dir cases minitile func.sdc]
  }
  if {[namespace which -command ::eco::route::real_scratch_route] ne ""} {
    return
  }
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
  unit::need eco::dont_touch::init eco::route::route eco::route::route_window eco::route::scratch_route \
    eco::route::check eco::route::windows eco::route::net_inside eco::route::dont_touch_names
  set config [unit::case_config minitile corner {}]
  eco::dont_touch::init [eco::config::read $config]
  cd [unit::work]

  rename ::eco::route::scratch_route ::eco::route::real_scratch_route
  proc ::eco::route::scratch_route {folder attempt lefs def_in routed dont_touch mode area {fixed {}}} {
    lappend ::attempts [dict create tag $attempt routed [lsort $routed] fixed [lsort $fixed] mode $mode \
                          area $area def [file tail $def_in]]
    return [dict create status ok message "" markers {} neighbours {} def_out $def_in log "" ms {}]
  }
  rename ::eco::route::check ::eco::route::real_check
  proc ::eco::route::check {folder tag lefs def_file routed_def nets} {
    if {$tag eq "spliced"} {
      return {}
    }
    if {[llength $::replies] == 0} {
      return {}
    }
    set markers [lindex $::replies 0]
    if {!$::repeat} {
      set ::replies [lrange $::replies 1 end]
    }
    return $markers
  }
}

# Untouched signal nets with wires whose pins lie inside the window of
# the routed net, so that a marker may release them.
proc window_neighbours {count} {
  set margin [expr {round(5.0 * [unit::dbu])}]
  lassign [lindex [eco::route::windows [list $::routed_net] $margin] 0] box
  unit::check {$box ne ""} "the routed net has a window of its own"
  set dont_touch [eco::route::dont_touch_names]
  set found {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[unit::block] getNets]] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || $name eq $::routed_net
        || $name in $dont_touch || ![eco::route::net_inside $name $box]} {
      continue
    }
    lappend found $name
    if {[llength $found] == $count} {
      return $found
    }
  }
  error "fewer than $count untouched nets inside the window of $::routed_net"
}

proc marker {type neighbour} {
  return [list $type M2 {30000 30000 30100 30100} [lsort [list $::routed_net $neighbour]]]
}

# Runs the route of NETS with the check answers REPLIES, the last
# repeated when REPEAT is set, and returns the route result.
proc stubbed_route {label nets edits replies repeat args} {
  set ::attempts {}
  set ::replies $replies
  set ::repeat $repeat
  return [eco::route::route $nets -dir [unit::work $label] -edits $edits {*}$args]
}

proc forced_route {label replies {repeat 0}} {
  return [stubbed_route $label [list $::routed_net] $::edits $replies $repeat]
}

proc attempt_field {index key} {
  return [dict get [lindex $::attempts $index] $key]
}

set neighbours {}
unit::test case_has_window_neighbours {
  init_router
  set ::neighbours [window_neighbours 2]
  puts "routed net $::routed_net, neighbours $::neighbours"
}

unit::test corner_marker_holds_its_neighbour_fixed {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set held [lindex $::neighbours 0]
  set result [forced_route corner [list [list [marker "Corner Spacing" $held]]]]
  unit::check {[llength $::attempts] >= 2} "a second attempt follows the marker ([llength $::attempts] attempts)"
  unit::equal [attempt_field 0 fixed] {} "fixed wiring of the first attempt"
  unit::equal [attempt_field 1 routed] [attempt_field 0 routed] "nets routed by the second attempt"
  unit::check {$held ni [attempt_field 1 routed]} "the second attempt does not route $held"
  unit::equal [attempt_field 1 fixed] [list $held] "fixed wiring of the second attempt"
  unit::check {$held ni [dict get $result released]} "$held is not released ([dict get $result released])"
  unit::equal [dict get $result status] clean "status"
}

unit::test other_marker_releases_its_neighbour {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set released [lindex $::neighbours 0]
  set result [forced_route metal [list [list [marker "Metal Spacing" $released]]]]
  unit::check {[llength $::attempts] >= 2} "a second attempt follows the marker ([llength $::attempts] attempts)"
  unit::check {$released in [attempt_field 1 routed]} "the second attempt routes $released ([attempt_field 1 routed])"
  unit::equal [attempt_field 1 fixed] {} "fixed wiring of the second attempt"
  unit::check {$released in [dict get $result released]} "$released is released ([dict get $result released])"
}

unit::test both_kinds_in_one_check {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  lassign $::neighbours held released
  set result [forced_route mixed [list [list [marker "Corner Spacing" $held] [marker "Short" $released]]]]
  unit::check {[llength $::attempts] >= 2} "a second attempt follows the markers ([llength $::attempts] attempts)"
  unit::equal [attempt_field 1 routed] [lsort [list $::routed_net $released]] "nets routed by the second attempt"
  unit::equal [attempt_field 1 fixed] [list $held] "fixed wiring of the second attempt"
  unit::check {$held ni [dict get $result released]} "$held is not released ([dict get $result released])"
}

unit::test fixed_neighbours_gather_over_the_attempts {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  lassign $::neighbours first second
  set result [forced_route gather [list [list [marker "Corner Spacing" $first]] \
    [list [marker "Corner Spacing" $second]]]]
  unit::equal [llength $::attempts] 3 "attempts"
  unit::equal [attempt_field 1 fixed] [list $first] "fixed wiring of the second attempt"
  unit::equal [attempt_field 2 fixed] [lsort [list $first $second]] "fixed wiring of the third attempt"
  foreach index {1 2} {
    unit::equal [attempt_field $index routed] [list $::routed_net] "nets routed by attempt [expr {$index + 1}]"
  }
  unit::equal [dict get $result released] {} "released nets"
  unit::equal [dict get $result status] clean "status"
}

unit::test corner_marker_left_after_the_last_attempt_fails {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set held [lindex $::neighbours 0]
  set result [forced_route stays [list [list [marker "Corner Spacing" $held]]] 1]
  unit::equal [llength $::attempts] 3 "attempts"
  foreach attempt [lrange $::attempts 1 end] {
    unit::equal [dict get $attempt fixed] [list $held] "fixed wiring of [dict get $attempt tag]"
    unit::equal [dict get $attempt routed] [list $::routed_net] "nets routed by [dict get $attempt tag]"
  }
  unit::equal [dict get $result status] markers "status"
  unit::equal [dict get $result failed_edits] 7 "failed edits"
  unit::check {$held ni [dict get $result released]} "$held is not released ([dict get $result released])"
}

# A held neighbour stays held when a later check names it in a marker of
# another kind, because its wires are never spliced.
unit::test held_neighbour_stays_held_after_another_marker {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set held [lindex $::neighbours 0]
  set result [forced_route held_then_metal [list [list [marker "Corner Spacing" $held]] \
    [list [marker "Metal Spacing" $held]]]]
  unit::check {[llength $::attempts] >= 2} "a second attempt follows the marker ([llength $::attempts] attempts)"
  foreach attempt [lrange $::attempts 1 end] {
    unit::check {$held ni [dict get $attempt routed]} \
      "attempt [dict get $attempt tag] does not route $held ([dict get $attempt routed])"
    unit::equal [dict get $attempt fixed] [list $held] "fixed wiring of [dict get $attempt tag]"
  }
  unit::check {$held ni [dict get $result released]} "$held is not released ([dict get $result released])"
}

# ---------------------------------------------------------------------------
# Attempts on the whole die
# ---------------------------------------------------------------------------
# An attempt with held neighbours sees the whole die, from a design
# written for it, and is not the fallback (mode sources). Attempts
# without held neighbours keep their window until the fallback, and the
# held neighbours of one window never reach another.

proc window_box {net margin_um} {
  set entry [lindex [eco::route::windows [list $net] [expr {round($margin_um * [unit::dbu])}]] 0]
  unit::equal [lindex $entry 1] [list $net] "nets of the window of $net"
  unit::check {[lindex $entry 0] ne ""} "$net has a window smaller than the die"
  return [lindex $entry 0]
}

unit::test corner_marker_attempt_sees_the_whole_die {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set held [lindex $::neighbours 0]
  set window [window_box $::routed_net 5.0]
  set result [forced_route whole [list [list [marker "Corner Spacing" $held]]]]
  unit::equal [llength $::attempts] 2 "attempts"
  unit::equal [attempt_field 0 area] $window "area of the first attempt"
  unit::equal [attempt_field 1 area] "" "area of the second attempt"
  unit::equal [attempt_field 1 mode] sources "mode of the second attempt"
  unit::equal [attempt_field 1 fixed] [list $held] "fixed wiring of the second attempt"
  unit::check {[attempt_field 1 def] ne [attempt_field 0 def]} \
    "the second attempt reads a design written for it ([attempt_field 1 def])"
  unit::equal [dict get $result status] clean "status"
}

unit::test held_attempts_before_the_fallback_see_the_whole_die {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  lassign $::neighbours first second
  set window [window_box $::routed_net 5.0]
  set result [stubbed_route gather_whole [list $::routed_net] $::edits \
    [list [list [marker "Corner Spacing" $first]] [list [marker "Corner Spacing" $second]]] 0 -attempts 4]
  unit::equal [llength $::attempts] 3 "attempts"
  unit::equal [attempt_field 0 area] $window "area of the first attempt"
  foreach index {1 2} {
    unit::equal [attempt_field $index area] "" "area of attempt [expr {$index + 1}]"
    unit::equal [attempt_field $index mode] sources "mode of attempt [expr {$index + 1}]"
  }
  unit::equal [attempt_field 2 fixed] [lsort [list $first $second]] "fixed wiring of the third attempt"
  unit::equal [dict get $result status] clean "status"
}

unit::test attempts_without_held_neighbours_keep_their_window {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  lassign $::neighbours first second
  set window [window_box $::routed_net 5.0]

  # clean at once
  forced_route alone {}
  unit::equal [llength $::attempts] 1 "attempts of a clean route"
  unit::equal [attempt_field 0 area] $window "area of the clean attempt"

  # released neighbours, then the fallback
  set result [forced_route released [list [list [marker "Metal Spacing" $first]] \
    [list [marker "Metal Spacing" $second]]]]
  unit::equal [llength $::attempts] 3 "attempts"
  foreach index {0 1} {
    unit::equal [attempt_field $index area] $window "area of attempt [expr {$index + 1}]"
    unit::equal [attempt_field $index fixed] {} "fixed wiring of attempt [expr {$index + 1}]"
  }
  unit::equal [attempt_field 1 routed] [lsort [list $::routed_net $first]] "nets routed by the second attempt"
  unit::equal [attempt_field 2 area] "" "area of the fallback"
  unit::equal [attempt_field 2 mode] window "mode of the fallback"
  unit::equal [attempt_field 2 fixed] {} "fixed wiring of the fallback"
}

# With a margin of 1 um the routed net and another net of the case get
# windows of their own. The held neighbour of the first window must not
# take the second window's attempt to the whole die.
unit::test held_neighbours_stay_with_their_window {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set held [lindex $::neighbours 0]
  set margin [expr {round(1.0 * [unit::dbu])}]
  set dont_touch [eco::route::dont_touch_names]
  set windows {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[unit::block] getNets]] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || $name in [concat $::routed_net $held]
        || $name in $dont_touch} {
      continue
    }
    set windows [eco::route::windows [lsort [list $::routed_net $name]] $margin]
    if {[llength $windows] == 2 && "" ni [lmap entry $windows {lindex $entry 0}]} {
      break
    }
    set windows {}
  }
  unit::check {[llength $windows] == 2} "a net of the case has a window apart from $::routed_net"
  lassign [lindex $windows 0] first_box first_nets
  lassign [lindex $windows 1] second_box second_nets
  puts "windows $first_nets $first_box and $second_nets $second_box, held $held"

  set corner [list "Corner Spacing" M2 {30000 30000 30100 30100} [lsort [concat $first_nets $held]]]
  set result [stubbed_route two_windows [lsort [concat $first_nets $second_nets]] \
    [dict create 7 $first_nets 8 $second_nets] [list [list $corner]] 0 -margin 1.0]
  unit::equal [lmap attempt $::attempts {dict get $attempt tag}] {1_1 1_2 2_1} "attempts"
  unit::equal [attempt_field 0 area] $first_box "area of the first window's first attempt"
  unit::equal [attempt_field 1 area] "" "area of the first window's second attempt"
  unit::equal [attempt_field 1 fixed] [list $held] "fixed wiring of the first window's second attempt"
  unit::equal [attempt_field 2 area] $second_box "area of the second window's attempt"
  unit::equal [attempt_field 2 fixed] {} "fixed wiring of the second window's attempt"
  unit::equal [dict get $result status] clean "status"
}

# ---------------------------------------------------------------------------
# Wiring written back as fixed
# ---------------------------------------------------------------------------
# Every routed signal net of the case is given its own DEF routing again
# through the scratch session's helper. The routing that write_def gives
# afterwards must be the original with each ROUTED keyword turned into
# FIXED. A net whose statements lose their last path must come out
# different, or the comparison could not see a lost wire.

set fixed_outcome ""
unit::test fixed_wiring_is_written_back_unchanged {
  set ::fixed_outcome [unit::in_child {
    unit::load_case minitile TT
    unit::units route.tcl
    unit::need eco::route::fix_net eco::route::parse_routing eco::route::def_routing
    proc routing_records {} {
      set path [file join [unit::work fixed] design_[clock clicks].def]
      write_def $path
      return [eco::route::def_routing $path *]
    }
    set block [unit::block]
    set before [routing_records]
    set nets {}
    dict for {name text} $before {
      set net [$block findNet $name]
      if {$text eq "" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      lappend nets $name
    }

    # the planted loss goes to the first net of several paths
    set cut ""
    foreach name $nets {
      if {[llength [eco::route::parse_routing [dict get $before $name]]] > 2} {
        set cut $name
        break
      }
    }
    foreach name $nets {
      set statements [eco::route::parse_routing [dict get $before $name]]
      if {$name eq $cut} {
        set statements [lrange $statements 0 end-1]
      }
      eco::route::fix_net [$block findNet $name] $statements
    }
    set after [routing_records]
    set results {}
    foreach name $nets {
      lappend results $name [dict get $before $name] [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    }
    list $cut $results
  } 600]
  lassign $::fixed_outcome cut results
  set count 0
  set differing {}
  foreach {name before after} $results {
    if {$name eq $cut} {
      continue
    }
    incr count
    set expected [string map {"+ ROUTED " "+ FIXED "} $before]
    if {$after ne $expected} {
      lappend differing $name
      if {[llength $differing] == 1} {
        puts "first difference, $name:\n  expected $expected\n  written  $after"
      }
    }
  }
  puts "$count nets written back as fixed wiring, [llength $differing] differ"
  unit::check {$count > 50} "routed nets of the case ($count)"
  unit::equal [llength $differing] 0 "nets whose fixed wiring differs from their routing ([lrange $differing 0 4])"
}

unit::test comparison_sees_a_lost_path {
  unit::check {$::fixed_outcome ne ""} "the write-back ran"
  lassign $::fixed_outcome cut results
  unit::check {$cut ne ""} "a net of more than two paths was cut"
  set index [lsearch -exact $results $cut]
  lassign [lrange $results $index [expr {$index + 2}]] name before after
  unit::check {$after ne [string map {"+ ROUTED " "+ FIXED "} $before]} \
    "the net $cut that lost its last path differs from its routing"
  unit::check {[string first "FIXED" $after] >= 0} "the cut net is written as FIXED ($after)"
}

# ---------------------------------------------------------------------------
# Scratch route against a held neighbour
# ---------------------------------------------------------------------------
# One scratch route of the routed net in its own window, with a window
# neighbour named as fixed wiring, as the attempt after a corner-spacing
# marker gives it. The neighbour is one whose wires lie wholly inside the
# window, and it must come out of the routed DEF as ordinary wiring
# marked FIXED, its wires as they were.

unit::test window_attempt_keeps_the_held_neighbour_fixed {
  unit::check {[llength $::neighbours] == 2} "neighbours found"
  set mapping [list @NET@ [list $::routed_net] @CANDIDATES@ [list $::neighbours]]
  set outcome [unit::in_child [string map $mapping {
    unit::load_case minitile TT
    set ::clock_period 900
    read_sdc [unit::source_dir cases minitile func.sdc]
    unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
    unit::need eco::dont_touch::init eco::route::scratch_route eco::route::write_libraries \
      eco::route::windows eco::route::def_routing eco::route::dont_touch_names
    eco::dont_touch::init [eco::config::read [unit::case_config minitile scratch {}]]
    set ::eco::place::bottom_layer M2
    set ::eco::place::top_layer M7
    set ::eco::route::threads 1

    set folder [unit::work scratch]
    set lefs [eco::route::write_libraries $folder]
    set def_in [file join $folder design.def]
    write_def $def_in
    lassign [lindex [eco::route::windows [list @NET@] [expr {round(5.0 * [unit::dbu])}]] 0] area
    lassign $area x0 y0 x1 y1

    # a neighbour whose every routing point lies in the window
    set held ""
    dict for {name text} [eco::route::def_routing $def_in @CANDIDATES@] {
      set inside [expr {$text ne ""}]
      foreach {- x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)} $text] {
        if {($x ne "*" && ($x < $x0 || $x > $x1)) || ($y ne "*" && ($y < $y0 || $y > $y1))} {
          set inside 0
        }
      }
      if {$inside} {
        set held $name
        set before $text
        break
      }
    }
    if {$held eq ""} {
      error "no neighbour of @CANDIDATES@ is routed wholly inside the window $area"
    }

    set result [eco::route::scratch_route $folder 1 $lefs $def_in [list @NET@] \
      [eco::route::dont_touch_names] sources $area [list $held]]
    set after ""
    if {[dict get $result status] eq "ok"} {
      set after [dict get [eco::route::def_routing [dict get $result def_out] [list $held]] $held]
    }
    list $held [dict get $result status] [dict get $result message] $before $after
  }] 600]
  lassign $outcome held status message before after
  puts "held $held, scratch route $status $message"
  unit::equal $status ok "status of the scratch route ($message)"
  unit::equal $after [string map {"+ ROUTED " "+ FIXED "} $before] "routing of $held in the routed DEF"
}

# ---------------------------------------------------------------------------
# Whole-die attempt against held neighbours
# ---------------------------------------------------------------------------
# The routed net is routed with real scratch sessions. The check of its
# first attempt names two neighbours whose wires cross the window's edge
# in corner-spacing markers, one of them dont-touch, and every other check
# finds nothing. The second attempt must see the whole die and give both
# neighbours back as ordinary wiring marked FIXED, their wires as they
# were. Neither may be spliced, so the database keeps their wires exactly.

set held_outcome ""
unit::test crossing_neighbours_held_on_the_whole_die {
  set ::held_outcome [unit::in_child [string map [list @NET@ [list $::routed_net]] {
    unit::load_case minitile TT
    set ::clock_period 900
    read_sdc [unit::source_dir cases minitile func.sdc]
    unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
    unit::need eco::dont_touch::init eco::route::route eco::route::scratch_route eco::route::check \
      eco::route::splice eco::route::windows eco::route::def_routing eco::route::text_meets \
      eco::route::text_inside eco::route::dont_touch_names eco::route::dont_touch_snapshot
    eco::dont_touch::init [eco::config::read [unit::case_config minitile held {}]]
    set ::eco::place::bottom_layer M2
    set ::eco::place::top_layer M7
    set ::eco::route::threads 1

    set start [file join [unit::work held] start.def]
    write_def $start
    set records [eco::route::def_routing $start *]
    lassign [lindex [eco::route::windows [list @NET@] [expr {round(5.0 * [unit::dbu])}]] 0] window
    if {$window eq ""} {
      error "@NET@ has no window of its own"
    }

    # first ordinary and first dont-touch net whose wires cross the edge
    set dont_touch [eco::route::dont_touch_names]
    set plain ""
    set kept ""
    dict for {name text} $records {
      set net [[unit::block] findNet $name]
      if {$text eq "" || $name eq "@NET@" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
          || [$net isSpecial] || ![eco::route::text_meets $text $window]
          || [eco::route::text_inside $text $window]} {
        continue
      }
      if {$name in $dont_touch} {
        if {$kept eq ""} {
          set kept $name
        }
      } elseif {$plain eq ""} {
        set plain $name
      }
    }
    if {$plain eq "" || $kept eq ""} {
      error "no ordinary and dont-touch pair crosses the window $window (found '$plain' '$kept')"
    }
    set ::held [lsort [list $plain $kept]]
    eco::route::dont_touch_snapshot -def $start

    # record each attempt and splice, answer the first check only
    rename ::eco::route::scratch_route ::eco::route::real_scratch_route
    proc ::eco::route::scratch_route {folder attempt lefs def_in routed dont_touch mode area {fixed {}}} {
      set result [::eco::route::real_scratch_route $folder $attempt $lefs $def_in $routed $dont_touch \
                      $mode $area $fixed]
      lappend ::attempts [dict create tag $attempt area $area fixed [lsort $fixed] \
                              status [dict get $result status] message [dict get $result message] \
                              def_out [dict get $result def_out]]
      return $result
    }
    rename ::eco::route::check ::eco::route::real_check
    proc ::eco::route::check {folder tag lefs def_file routed_def nets} {
      if {$tag ne "1_1"} {
        return {}
      }
      return [lmap name $::held {list "Corner Spacing" M2 {30000 30000 30100 30100} [lsort [list @NET@ $name]]}]
    }
    rename ::eco::route::splice ::eco::route::real_splice
    proc ::eco::route::splice {def_file nets} {
      lappend ::spliced $nets
      return [::eco::route::real_splice $def_file $nets]
    }
    set ::attempts {}
    set ::spliced {}
    set result [eco::route::route [list @NET@] -dir [unit::work held route] -edits [dict create 7 [list @NET@]]]

    # held wiring in the second attempt's design and in the database after
    set written {}
    set special {}
    if {[llength $::attempts] >= 2 && [file exists [dict get [lindex $::attempts 1] def_out]]} {
      set def_out [dict get [lindex $::attempts 1] def_out]
      set written [eco::route::def_routing $def_out $::held]
      set text [eco::route::read_text $def_out]
      set first [string first "\nSPECIALNETS " $text]
      set last [string first "\nEND SPECIALNETS" $text]
      if {$first < 0 || $last < 0} {
        error "$def_out has no SPECIALNETS section"
      }
      foreach {- name} [regexp -all -inline -line {^\s*- (\S+)} [string range $text $first $last]] {
        if {$name in $::held} {
          lappend special $name
        }
      }
    }
    set after [file join [unit::work held] after.def]
    write_def $after
    list $window $::held [eco::route::def_routing $start $::held] $::attempts $::spliced \
      [dict get $result status] [dict get $result released] $written $special \
      [eco::route::def_routing $after $::held]
  }] 900]
  lassign $::held_outcome window held before attempts spliced status released
  puts "window $window, held $held"
  foreach attempt $attempts {
    puts "attempt [dict get $attempt tag]: area {[dict get $attempt area]} fixed {[dict get $attempt fixed]}\
          [dict get $attempt status] [dict get $attempt message]"
  }
  unit::check {[llength $attempts] >= 2} "a second attempt follows the markers ([llength $attempts] attempts)"
  unit::equal [dict get [lindex $attempts 0] area] $window "area of the first attempt"
  unit::equal [dict get [lindex $attempts 1] area] "" "area of the second attempt"
  unit::equal [dict get [lindex $attempts 1] fixed] $held "fixed wiring of the second attempt"
  unit::equal [dict get [lindex $attempts 1] status] ok "status of the second attempt"
  unit::equal $status clean "status of the route"
  unit::equal $released {} "released nets"
}

unit::test held_neighbours_come_back_fixed_and_unchanged {
  unit::check {$::held_outcome ne ""} "the route ran"
  lassign $::held_outcome window held before attempts spliced status released written special
  foreach name $held {
    unit::check {[dict exists $written $name]} "$name is in the second attempt's NETS section"
    unit::equal [dict get $written $name] [string map {"+ ROUTED " "+ FIXED "} [dict get $before $name]] \
      "routing of $name written by the second attempt"
  }
  unit::equal $special {} "held neighbours among the special nets of the second attempt"
}

unit::test held_neighbours_are_not_spliced {
  unit::check {$::held_outcome ne ""} "the route ran"
  lassign $::held_outcome window held before attempts spliced status released written special after
  unit::check {[llength $spliced] >= 1} "the route spliced"
  foreach nets $spliced {
    foreach name $held {
      unit::check {$name ni $nets} "$name is not spliced ($nets)"
    }
  }
  foreach name $held {
    unit::equal [dict get $after $name] [dict get $before $name] "routing of $name in the database after the route"
  }
}
