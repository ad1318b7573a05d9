# ===========================================================================
#  small.sdc                reduced compute tile's settings for tile.sdc
# ===========================================================================
# The reduced tile's short wires close the full tile's period with margin,
# so its array clock is tighter.
set default_period 560
