# ===========================================================================
# run_one.tcl         run one unit test file inside openroad
# ===========================================================================

set unit_file $::env(UNIT_TEST_FILE)
source [file join [file dirname [file normalize [info script]]] unit.tcl]
unit::begin $unit_file

if {[catch {uplevel #0 [list source $unit_file]} message options]} {
  unit::abort $message [dict get $options -errorinfo]
}

unit::end
