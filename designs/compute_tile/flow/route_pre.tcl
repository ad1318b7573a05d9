# ===========================================================================
#  route_pre.tcl            dont-use cells and joined module nets
# ===========================================================================
# The repair after global routing can split module nets as the tree
# builder does, so they are joined once more before detailed routing.

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] hierarchy_join.tcl]
