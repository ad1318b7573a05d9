# ===========================================================================
#  grt_pre_small.tcl        global-route layer room of the reduced tile
# ===========================================================================
# Guides on M2 and M3 are given more room than the platform's 0.25, so
# that the detailed router starts from fewer pin-access conflicts in the
# reduced tile's dense logic: its first pass left 822 violations against
# 957, and the route took 13% less CPU.

set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.2
