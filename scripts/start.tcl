# ===========================================================================
#  start.tcl                netlist and corner SPEFs of a routed database
# ===========================================================================
# Usage: openroad -exit scripts/start.tcl with START_DB, START_DIR and
# RCX_RULES in the environment.

set eco_dir [file join [file dirname [file normalize [info script]]] .. eco]
source [file join $eco_dir hierarchy.tcl]
source [file join $eco_dir netlist.tcl]
read_db $::env(START_DB)

# ---------------------------------------------------------------------------
#  Hierarchy
# ---------------------------------------------------------------------------
# Module nets that the flow left cut are repaired, and the database written
# back, so that the netlist and every later reader see each load reach its
# driver. A tool result (START_HIERARCHY check) must have none to repair.
if {[info exists ::env(START_HIERARCHY)] && $::env(START_HIERARCHY) eq "check"} {
    set cut [eco::hierarchy::cut_nets]
    if {[dict size $cut]} {
        error "start.tcl: [dict size $cut] nets have loads cut off from their driver, first [lindex [dict keys $cut] 0]"
    }
}
lassign [eco::hierarchy::repair] clock_nets merged moved left
puts "start.tcl: $clock_nets clock nets joined ($merged module nets merged), $moved loads moved,\
      [dict size $left] nets still cut"
dict for {name loads} $left {
    puts "start.tcl: still cut: $name, [llength $loads] loads, first [lindex $loads 0]"
}
set clock_left [eco::hierarchy::cut_clock_loads $left]
if {[llength $clock_left]} {
    error "start.tcl: [expr {[llength $clock_left] / 2}] clock loads still cut, first [lrange $clock_left 0 1]"
}

# The tree builder's dummy loads at the top can sit on a clock net that has
# no module net at all. The timer reaches them through the flat net, but no
# module port carries that net, so the netlist would leave them undriven.
# They are moved into their driver's module, as the repair above moves the
# dummy loads of nets that have module nets.
if {[info exists ::env(START_HIERARCHY)] && $::env(START_HIERARCHY) eq "check"} {
    set stray [eco::netlist::stray_loads]
    if {[llength $stray]} {
        error "start.tcl: [llength $stray] loads lie outside their driver's module on nets without\
               module nets, first [[lindex $stray 0 0] getName]"
    }
}
lassign [eco::netlist::adopt_stray_loads] adopted unmoved
puts "start.tcl: $adopted loads moved into their driver's module, [llength $unmoved] left"
if {[llength $unmoved]} {
    error "start.tcl: loads outside their driver's module that cannot be moved: [lrange $unmoved 0 4]"
}
if {$merged + $moved + $adopted > 0} {
    write_db $::env(START_DB)
}

# ---------------------------------------------------------------------------
#  Netlist
# ---------------------------------------------------------------------------
set joined [eco::netlist::write $::env(START_DIR)/start.v]
puts "start.tcl: netlist written and checked against the database, $joined feedthrough assigns added"

# ---------------------------------------------------------------------------
#  Extraction
# ---------------------------------------------------------------------------
# ASAP7 has one rule set, so each corner's SPEF comes from the same rules,
# written once for each corner that the tool and the measurement read.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
    write_spef $::env(START_DIR)/$corner.spef
}
