# ===========================================================================
# liberty.tcl         Liberty files of the test cases
# ===========================================================================

namespace eval case_liberty {}

proc case_liberty::folder {} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  return [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
}

# No case holds an AO or OA cell, and those two libraries take about nine
# tenths of the read time of a corner, so the cases and the tool runs on
# them leave them out.
proc case_liberty::cells {corner} {
  set folder [folder]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files [file join $folder asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend files [file join $folder asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $folder asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

proc case_liberty::sram {} {
  return [file join [folder] fakeram7_256x32.lib]
}

# Cells and SRAM, as the tool configurations of the cases list them
proc case_liberty::files {corner} {
  return [concat [cells $corner] [list [sram]]]
}

# One cell library by name, such as INVBUF_RVT
proc case_liberty::library {corner name} {
  set file [lsearch -inline -glob [cells $corner] *_${name}_${corner}_*]
  if {$file eq ""} {
    error "no Liberty $name at $corner among the cases' libraries"
  }
  return $file
}

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
# tclsh liberty.tcl CORNER prints the files of that corner, one a line.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 1} {
    error "usage: tclsh liberty.tcl CORNER"
  }
  puts [join [case_liberty::files [lindex $::argv 0]] \n]
}
