# ===========================================================================
#  small.sdc                reduced compute tile's settings for tile.sdc
# ===========================================================================
# Derived in the tile specification (reduced tile): the start must carry
# setup violations at the slow corner.
set default_period 475
