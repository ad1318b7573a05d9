# ===========================================================================
#  route_pre.tcl            dont-use cells, SRAM pin nets, joined module nets
# ===========================================================================
# Nets on SRAM pins are repaired once more with a margin (macro_nets.tcl).
# That repair and the one after global routing can split module nets as
# the tree builder does, so they are joined once more before detailed
# routing.

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] macro_nets.tcl]
source [file join [file dirname [info script]] hierarchy_join.tcl]
