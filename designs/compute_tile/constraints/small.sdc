# ===========================================================================
#  small.sdc                reduced compute tile's settings for tile.sdc
# ===========================================================================
# The one array cell's multiplier paths miss this period by about 7% after
# routing, inside the full tile's window.
set default_period 560
