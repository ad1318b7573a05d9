# ===========================================================================
#  route_pre.tcl            dont-use cells, SRAM pin and port nets, module nets
# ===========================================================================
# Nets on SRAM pins, then nets on signal ports, are repaired once more with
# a margin (macro_nets.tcl). Those repairs and the one after global routing
# can split module nets as the tree builder does, so they are joined once
# more before detailed routing. Both tiles use this step.

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] macro_nets.tcl]
tile_repair_nets "SRAM signal pins" [tile_sram_nets]
tile_repair_nets "signal ports" [tile_port_nets]
source [file join [file dirname [info script]] hierarchy_join.tcl]
