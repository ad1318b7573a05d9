# ============================================================================
# load.tcl              Netlist against database
# ============================================================================

namespace eval ::eco::load {}

# ----------------------------------------------------------------------------
# Agreement check
# ----------------------------------------------------------------------------

# The netlist is read and compared with the loaded database module by
# module: every instance's cell, and which port bits and instance pins
# share a net. A netlist that loses a feedthrough, as OpenROAD's own writer
# can, splits one module net and is refused. Where the modules agree, the
# netlist's nets are followed through the hierarchy and must give the
# database's flat nets. A difference there lies in the database's module
# nets and is reported as a cut (ECO-0206). Physical-only cells (taps,
# fill) are left out of both sides.
proc ::eco::load::check_netlist {netlist} {
    if {[catch {eco::netlist::problems $netlist} result]} {
        error "ECO-0102: netlist $netlist cannot be compared with the database: $result"
    }
    lassign $result modules flat
    if {[llength $modules]} {
        error "ECO-0102: netlist $netlist and the database disagree:\n  [eco::netlist::summary $modules]"
    }
    if {[llength $flat]} {
        error "ECO-0206: the module nets of the database do not join these flat nets,\
               so the netlist cannot either:\n  [eco::netlist::summary $flat]"
    }
}

# ----------------------------------------------------------------------------
# Hierarchy check
# ----------------------------------------------------------------------------

# Every load must reach its flat net's driver through the module nets,
# because the scenes time the hierarchy and would drop a cut load's paths.
proc ::eco::load::check_hierarchy {} {
    set cut [eco::hierarchy::cut_nets]
    if {[dict size $cut] == 0} {
        return
    }
    set lines {}
    set loads 0
    dict for {name pins} $cut {
        incr loads [llength $pins]
        if {[llength $lines] < 20} {
            lappend lines "$name: [lindex $pins 0][expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more" : ""}]"
        }
    }
    error "ECO-0206: $loads loads of [dict size $cut] nets are cut off from their driver in the\
           module hierarchy, although the flat nets join them:\n  [join $lines "\n  "]"
}
