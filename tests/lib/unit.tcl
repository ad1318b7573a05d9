# ===========================================================================
# unit.tcl            framing, checks and queries of the unit tests
# ===========================================================================

namespace eval unit {
  variable repo [file normalize [file join [file dirname [info script]] .. ..]]
  variable file_name ""
  variable work ""
  variable tool_error ""
  variable tool_loaded 0
  variable count 0
}

source [file join $unit::repo tests cases liberty.tcl]

# ---------------------------------------------------------------------------
# Test framing
# ---------------------------------------------------------------------------
proc unit::begin {file} {
  variable file_name [file rootname [file tail $file]]
  variable repo
  variable work [file join $repo build tests run $file_name]
  file delete -force $work
  file mkdir $work
}

# Joins the work folder of a running test from a child process.
proc unit::attach {name} {
  variable file_name $name
  variable repo
  variable work [file join $repo build tests run $file_name]
  file mkdir $work
}

proc unit::one_line {text} {
  set text [string trim [regsub -all {\s*\n\s*} $text { | }]]
  if {[string length $text] > 300} {
    set text "[string range $text 0 296]..."
  }
  return $text
}

proc unit::test {name body} {
  variable count
  incr count
  puts "@@TEST RUN $name"
  set code [catch {uplevel #0 $body} message options]
  if {$code == 0 || $code == 2} {
    puts "@@TEST PASS $name"
  } else {
    puts "--- $name failed ---"
    puts [dict get $options -errorinfo]
    puts "@@TEST FAIL $name: [one_line $message]"
  }
  flush stdout
}

proc unit::abort {message info} {
  variable file_name
  puts $info
  puts "@@TEST FAIL $file_name: error outside a test: [one_line $message]"
}

proc unit::end {} {
  variable count
  puts "@@END $count"
  flush stdout
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
proc unit::check {condition what} {
  if {![uplevel 1 [list expr $condition]]} {
    error "check failed: $what"
  }
}

proc unit::equal {actual expected what} {
  if {$actual ne $expected} {
    error "$what: expected '[string range $expected 0 200]', got '[string range $actual 0 200]'"
  }
}

proc unit::near {actual expected tolerance what} {
  if {![string is double -strict $actual]} {
    error "$what: expected a number near $expected, got '$actual'"
  }
  if {abs($actual - $expected) > $tolerance} {
    error "$what: expected $expected within $tolerance, got $actual"
  }
}

# Runs script, which must fail with a message matching pattern (glob).
proc unit::fails {script pattern what} {
  if {![catch {uplevel 1 $script} message]} {
    error "$what: expected an error matching '$pattern', but it succeeded"
  }
  if {![string match $pattern $message]} {
    error "$what: expected an error matching '$pattern', got '[one_line $message]'"
  }
  return $message
}

proc unit::contains {text parts what} {
  foreach part $parts {
    if {[string first $part $text] < 0} {
      error "$what: '$part' not found in '[one_line $text]'"
    }
  }
}

# ---------------------------------------------------------------------------
# Tool loading
# ---------------------------------------------------------------------------

# Sources the entry point. A missing or broken tool fails every test that
# asks for it, with the same message.
proc unit::tool {} {
  variable repo
  variable tool_loaded
  variable tool_error
  if {$tool_loaded} {
    if {$tool_error ne ""} { error $tool_error }
    return
  }
  set tool_loaded 1
  set entry [file join $repo eco dingwall_eco.tcl]
  if {![file exists $entry]} {
    set tool_error "eco/dingwall_eco.tcl is missing"
    error $tool_error
  }
  if {[catch {uplevel #0 [list source $entry]} message]} {
    set tool_error "sourcing eco/dingwall_eco.tcl failed: [one_line $message]"
    error $tool_error
  }
}

# Sources single tool files for tests of one unit.
proc unit::units {args} {
  variable repo
  namespace eval ::eco {}
  set ::eco::home [file join $repo eco]
  foreach name $args {
    set path [file join $repo eco $name]
    if {![file exists $path]} {
      error "eco/$name is missing"
    }
    if {[catch {uplevel #0 [list source $path]} message]} {
      error "sourcing eco/$name failed: [one_line $message]"
    }
  }
}

proc unit::need {args} {
  foreach name $args {
    if {[namespace which -command $name] eq "" && [info commands $name] eq ""} {
      error "tool proc $name is not defined"
    }
  }
}

# ---------------------------------------------------------------------------
# Files and cases
# ---------------------------------------------------------------------------
proc unit::work {args} {
  variable work
  set path [file join $work {*}$args]
  file mkdir $path
  return $path
}

proc unit::source_dir {args} {
  variable repo
  return [file join $repo tests {*}$args]
}

proc unit::platform {} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  return [file join $::env(FLOW_HOME) platforms asap7]
}

proc unit::case {name} {
  variable repo
  set dir [file join $repo build tests cases $name]
  foreach file {routed.odb routed.v routed.def routed.spef config.tcl} {
    if {![file exists [file join $dir $file]]} {
      error "case $name is not built ($file missing); run tests/cases/build_case.sh $name"
    }
  }
  return $dir
}

# Builds a case through tests/cases/build_case.sh, which redoes it only
# when its inputs changed, and returns its folder.
proc unit::build_case {name} {
  variable repo
  set script [file join $repo tests cases build_case.sh]
  set ::env(CASE_THREADS) 2
  if {[catch {exec bash $script $name 2>@1} output]} {
    error "building case $name failed: [one_line [join [lrange [split $output \n] end-3 end] \n]]"
  }
  return [case $name]
}

# Cases' Liberty of one corner
proc unit::liberty {corner} {
  return [case_liberty::files $corner]
}

# One cell library, such as INVBUF_RVT
proc unit::liberty_file {corner library} {
  return [case_liberty::library $corner $library]
}

proc unit::lefs {} {
  set dir [file join [platform] lef]
  return [list $dir/asap7_tech_1x_201209.lef $dir/asap7sc7p5t_28_R_1x_220121a.lef \
              $dir/asap7sc7p5t_28_L_1x_220121a.lef $dir/asap7sc7p5t_28_SL_1x_220121a.lef \
              $dir/fakeram7_256x32.lef]
}

proc unit::sha256 {path} {
  set digest [lindex [exec sha256sum $path] 0]
  return $digest
}

proc unit::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc unit::write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# ---------------------------------------------------------------------------
# Design loading
# ---------------------------------------------------------------------------

# Reads a case database with its hierarchy and one corner's Liberty.
proc unit::load_case {name {corner TT}} {
  set dir [case $name]
  read_db -hier [file join $dir routed.odb]
  foreach file [liberty $corner] {
    read_liberty $file
  }
  return $dir
}

proc unit::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "no design is loaded"
  }
  return $block
}

proc unit::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc unit::inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "instance $name not found"
  }
  return $inst
}

proc unit::inst_exists {name} {
  set inst [[block] findInst $name]
  return [expr {$inst ne "NULL" && $inst ne ""}]
}

proc unit::location {name} {
  return [[inst $name] getLocation]
}

proc unit::master_of {name} {
  return [[[inst $name] getMaster] getName]
}

# Net connected to pin INST/TERM, by the flat database net.
proc unit::pin_net {inst_name term} {
  set iterm [[inst $inst_name] findITerm $term]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "pin $inst_name/$term not found"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return [$net getName]
}

# Flat net of a pin (INST/TERM) or a block port.
proc unit::object_net {object} {
  set cut [string last / $object]
  if {$cut < 0} {
    set bterm [[unit::block] findBTerm $object]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "no pin or port $object"
    }
    return [[$bterm getNet] getName]
  }
  return [unit::pin_net [string range $object 0 [expr {$cut - 1}]] [string range $object [expr {$cut + 1}] end]]
}

# Value that follows NAME (such as -loads) in an edit line, "" if absent.
proc unit::edit_option {line name} {
  set index [lsearch -exact $line $name]
  return [expr {$index < 0 ? "" : [lindex $line [expr {$index + 1}]]}]
}

# ---------------------------------------------------------------------------
# Netlist and placement snapshots
# ---------------------------------------------------------------------------

# Canonical hierarchical netlist: every statement of every module, blanks
# squeezed and sorted, so that only content counts.
proc unit::netlist {} {
  set path [file join [work snapshots] netlist_[clock clicks].v]
  write_verilog $path
  set text [regsub -all {//[^\n]*} [read_text $path] {}]
  file delete $path
  set modules {}
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)} $chunk -> name]} {
      error "unparsed module in the written netlist"
    }
    set statements {}
    foreach statement [split $chunk ";"] {
      set statement [string trim [regsub -all {\s+} $statement { }]]
      if {$statement ne ""} {
        lappend statements $statement
      }
    }
    lappend modules [list $name [lsort $statements]]
  }
  return [lsort -index 0 $modules]
}

# Placement as the DEF COMPONENTS section gives it, one sorted line each.
proc unit::components {} {
  set path [file join [work snapshots] place_[clock clicks].def]
  write_def $path
  set text [read_text $path]
  file delete $path
  if {![regexp {COMPONENTS \d+ ;(.*?)END COMPONENTS} $text -> body]} {
    error "no COMPONENTS section in the written DEF"
  }
  set lines {}
  foreach entry [split $body ";"] {
    set entry [string trim [regsub -all {\s+} $entry { }]]
    if {$entry ne ""} {
      lappend lines $entry
    }
  }
  return [lsort $lines]
}

# Wires of every net, as the DEF NETS section gives them.
proc unit::wires {} {
  set path [file join [work snapshots] wires_[clock clicks].def]
  write_def $path
  set text [read_text $path]
  file delete $path
  if {![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets]} {
    error "no NETS section in the written DEF"
  }
  return $nets
}

proc unit::snapshot {} {
  return [dict create netlist [netlist] components [components]]
}

proc unit::minus {list other} {
  set result {}
  foreach item $list {
    if {$item ni $other} {
      lappend result $item
    }
  }
  return $result
}

# Explains the first difference of two snapshots, or returns "".
proc unit::difference {before after} {
  set old [dict get $before netlist]
  set new [dict get $after netlist]
  if {$old ne $new} {
    foreach module [concat $old $new] {
      set name [lindex $module 0]
      set left [lindex [lsearch -inline -index 0 $old $name] 1]
      set right [lindex [lsearch -inline -index 0 $new $name] 1]
      set gone [minus $left $right]
      set added [minus $right $left]
      if {$gone ne "" || $added ne ""} {
        return "netlist of $name: removed {[lrange $gone 0 2]} added {[lrange $added 0 2]}"
      }
    }
    return "netlists differ"
  }
  set old [dict get $before components]
  set new [dict get $after components]
  if {$old ne $new} {
    return "components: removed {[lrange [minus $old $new] 0 2]} added {[lrange [minus $new $old] 0 2]}"
  }
  return ""
}

proc unit::same_design {before after what} {
  set difference [difference $before $after]
  if {$difference ne ""} {
    error "$what: $difference"
  }
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# Runs a Tcl script in a fresh openroad process and returns its output.
# The script starts with this file loaded and the test's work folder.
proc unit::openroad {script_text {limit 600}} {
  variable file_name
  set prelude "source [list [file join [source_dir lib] unit.tcl]]\nunit::attach [list $file_name]\n"
  set script [write_text [file join [work child] script_[clock clicks].tcl] "$prelude$script_text"]
  set command [list timeout $limit openroad -no_init -no_splash -exit $script]
  if {[catch {exec {*}$command 2>@1} output options]} {
    set lines [lsearch -all -inline -regexp [split $output \n] {(?i)error|ECO-[0-9]|missing|not defined}]
    if {$lines eq ""} {
      set lines [lrange [split $output \n] end-3 end]
    }
    error "child openroad failed: [one_line [join [lrange $lines 0 3] \n]]"
  }
  return $output
}

# ---------------------------------------------------------------------------
# Timer queries
# ---------------------------------------------------------------------------

# Wire capacitance in fF that the timer has loaded for a net, the larger
# figure where report_net gives a range.
proc unit::wire_cap {net} {
  sta::redirect_string_begin
  set code [catch {report_net -digits 4 $net} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error "report_net $net failed: $message"
  }
  if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    error "no wire capacitance in report_net $net: [one_line $text]"
  }
  set value [expr {$high ne "" ? max($low, $high) : $low}]
  # report_net prints in the user unit, which is fF for ASAP7 Liberty.
  return $value
}

proc unit::unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "unparsed report_parasitic_annotation: [one_line $text]"
  }
  return $count
}

# Builds a small case from tests/cases/NAME/build.tcl into the work folder.
proc unit::build_small_case {name} {
  set out [work case_$name]
  set script [source_dir cases $name build.tcl]
  set previous [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : ""}]
  set ::env(CASE_OUT) $out
  set code [catch {openroad "source $script"} message]
  set ::env(CASE_OUT) $previous
  if {$code} {
    error "building case $name failed: $message"
  }
  return $out
}

# Writes a copy of a built case's configuration into the work folder, with
# its files named by full path and each option of OPTIONS set (name value
# pairs), and returns its path.
proc unit::case_config {case label options} {
  set dir [case $case]
  set text [string map [list "database routed.odb" "database $dir/routed.odb" \
    "netlist  routed.v" "netlist  $dir/routed.v" "-spef routed.spef" "-spef $dir/routed.spef"] \
    [read_text [file join $dir config.tcl]]]
  foreach {name value} $options {
    set line "option $name $value"
    if {[regsub -line "^option +$name +.*\$" $text $line text] == 0} {
      append text "$line\n"
    }
  }
  return [write_text [file join [work config_$label] config.tcl] $text]
}

# Writes a tool configuration from a case template.
proc unit::config_from {template out_dir mapping} {
  set text [string map $mapping [read_text $template]]
  return [write_text [file join $out_dir config.tcl] $text]
}

# ---------------------------------------------------------------------------
# Placement queries
# ---------------------------------------------------------------------------
proc unit::row_at {y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y $y"
}

proc unit::boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc unit::inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Instances whose boxes overlap a box, the named one excepted.
proc unit::overlapping {box {except ""}} {
  set result {}
  foreach inst [[block] getInsts] {
    if {[$inst getName] eq $except} {
      continue
    }
    if {[boxes_overlap $box [inst_box $inst]]} {
      lappend result [$inst getName]
    }
  }
  return $result
}

# First free site run to the right of x in the row at y, wide enough for
# master; returns {x y orient}.
proc unit::free_site {master_name x y {except ""}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "master $master_name not found"
  }
  set width [$master getWidth]
  set row [row_at $y]
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {$origin + (($x - $origin) / $site_width + 1) * $site_width}]
  for {set left $start} {$left + $width <= [$row_box xMax]} {incr left $site_width} {
    set box [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
    if {[overlapping $box $except] eq ""} {
      return [list $left [$row_box yMin] [$row getOrient]]
    }
  }
  error "no free site for $master_name right of $x in the row at $y"
}

# Box of a master placed at x y with orient, in DBU.
proc unit::placed_box {master_name x y orient} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Shapes of one pin of a master placed at x y with a row orient, as
# {layer x1 y1 x2 y2} in DBU.
proc unit::pin_shapes {master_name term x y orient} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set mterm [$master findMTerm $term]
  if {$mterm eq "NULL" || $mterm eq ""} {
    error "no pin $term on $master_name"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch -- $orient {
        R0 - N {}
        MX - FS { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY - FN { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 - S {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default { error "orient $orient not handled" }
      }
      lappend shapes [list [[$box getTechLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                        [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# Checks that a site found for a master is on a row site and overlaps no
# instance.
proc unit::check_legal_site {master_name site} {
  lassign $site x y orient
  set row [row_at $y]
  set row_box [$row getBBox]
  if {$y != [$row_box yMin]} {
    error "site $site is not on the row origin [$row_box yMin]"
  }
  set site_width [[$row getSite] getWidth]
  if {($x - [lindex [$row getOrigin] 0]) % $site_width != 0} {
    error "site $site is not on the site grid of its row"
  }
  set box [placed_box $master_name $x $y $orient]
  if {[$row_box xMin] > [lindex $box 0] || [$row_box xMax] < [lindex $box 2]} {
    error "site $site leaves its row"
  }
  set others [overlapping $box]
  if {$others ne ""} {
    error "site $site overlaps [lrange $others 0 3]"
  }
  return $box
}

# Runs script in a fresh openroad process with this file loaded and
# returns its result, or raises its error. Scripts that load a design use
# this, so that every load starts from an empty session. The outcome goes
# through a file because messages can span lines.
proc unit::in_child {script {limit 900}} {
  set outcome [file join [work child] outcome_[clock clicks].tcl]
  file delete $outcome
  set wrapped "set child_code \[catch {$script} child_result\]\nunit::write_text [list $outcome] \[list \$child_code \$child_result\]\n"
  openroad $wrapped $limit
  if {![file exists $outcome]} {
    error "the child session gave no result"
  }
  lassign [read_text $outcome] code result
  if {$code == 1} {
    error $result
  }
  return $result
}

# Loads a case unless a design is loaded already.
proc unit::ensure_case {name {corner TT}} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    return [load_case $name $corner]
  }
  return [case $name]
}

# Options of a stand-in for eco::route::route, taken as the real router
# takes them: the folders are made and the routed files written. Returns
# the -edits dict.
proc unit::stub_route_options {options} {
  set edits {}
  set prefix ""
  foreach {key value} $options {
    switch -- $key {
      -edits { set edits $value }
      -dir   { file mkdir $value }
      -write { set prefix $value }
    }
  }
  if {$prefix ne ""} {
    file mkdir [file dirname $prefix]
    write_db $prefix.odb
    write_def $prefix.def
  }
  return $edits
}
