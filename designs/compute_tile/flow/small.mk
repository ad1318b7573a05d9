# ===========================================================================
#  small.mk                 ORFS settings of the reduced compute tile
# ===========================================================================

# ---------------------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------------------
# Synthesis reads a copy of tile.sdc in the results folder, and tile.sdc
# sources small.sdc from its own folder, so small.sdc is copied beside it.
.PHONY: tile-small-sdc
tile-small-sdc:
	mkdir -p $(RESULTS_DIR)
	cp $(TILE_DIR)/constraints/small.sdc $(RESULTS_DIR)/small.sdc

do-yosys do-1_synth: tile-small-sdc

# ---------------------------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------------------------
export CORE_AREA             = 2.16 2.16 52.704 50.22
export DIE_AREA              = 0 0 54.864 52.38

# ---------------------------------------------------------------------------
#  Clock tree and repair
# ---------------------------------------------------------------------------
export POST_CTS_TCL          = $(TILE_DIR)/flow/cts_post_small.tcl

# ---------------------------------------------------------------------------
#  Route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_DIR)/flow/grt_pre_small.tcl
