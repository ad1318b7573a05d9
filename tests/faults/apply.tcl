#!/usr/bin/env tclsh
# ===========================================================================
# apply.tcl           plant one fault of the table in a copy
# ===========================================================================
#
# Usage: tclsh tests/faults/apply.tcl COPY ID

source [file join [file dirname [file normalize [info script]]] faults.tcl]

if {[llength $argv] != 2} {
    puts stderr "usage: apply.tcl COPY ID"
    exit 2
}
lassign $argv root id

if {[catch {
    set row [faults::find_row [faults::read_table] $id]
    puts [faults::plant [file normalize $root] $row]
} message]} {
    puts stderr "apply.tcl: $message"
    exit 1
}
