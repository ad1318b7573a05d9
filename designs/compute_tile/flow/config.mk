# ===========================================================================
#  config.mk                ORFS settings of the compute tile
# ===========================================================================
# TILE_VARIANT is full (compute_tile) or small (compute_tile_small).

TILE_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_VARIANT        ?= full

# ---------------------------------------------------------------------------
#  Design
# ---------------------------------------------------------------------------
export PLATFORM      = asap7
ifeq ($(TILE_VARIANT),small)
export DESIGN_NAME   = compute_tile_small
else
export DESIGN_NAME   = compute_tile
endif
export DESIGN_NICKNAME = $(DESIGN_NAME)

export VERILOG_FILES = $(sort $(wildcard $(TILE_DIR)/rtl/*.sv))
export SDC_FILE      = $(TILE_DIR)/constraints/tile.sdc
export TILE_SDC      = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------------------------
# RVT comes first, so registers and clock buffers are RVT. Synthesis maps
# to RVT alone (flow.sh bars the other flavours for that step), and the
# repair steps may use all three.
export ASAP7_USE_VT            = RVT LVT SLVT
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ---------------------------------------------------------------------------
#  Corners
# ---------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------------------------
# The core is sized in the tile's specification from 65% standard-cell
# utilization of the core less the SRAMs and their halos.
export OPENROAD_HIERARCHICAL = 1
export MACRO_PLACE_HALO      = 3 3
export MACRO_PLACEMENT_TCL   = $(TILE_DIR)/flow/macros.tcl
export CORE_AREA             = 2.16 2.16 131.22 152.82
export DIE_AREA              = 0 0 133.38 154.98
export PLACE_DENSITY         = 0.68

# ---------------------------------------------------------------------------
#  Clock tree and repair
# ---------------------------------------------------------------------------
export LAYER_PARASITICS_FILE  = $(TILE_DIR)/flow/rc.tcl
export PRE_FLOORPLAN_TCL      = $(TILE_DIR)/flow/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_DIR)/flow/dont_use.tcl
export PRE_DETAIL_PLACE_TCL   = $(TILE_DIR)/flow/dont_use.tcl
export PRE_DETAIL_ROUTE_TCL   = $(TILE_DIR)/flow/route_pre.tcl
export PRE_CTS_TCL            = $(TILE_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(TILE_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0
export SETUP_SLACK_MARGIN     = 0
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------------------
#  Route and extraction
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M7
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------------------
#  Reduced tile
# ---------------------------------------------------------------------------
# The reduced tile's own settings override the ones above. They are kept
# out of the full tile's freeze manifest and flow stamp.
ifeq ($(TILE_VARIANT),small)
include $(TILE_DIR)/flow/small.mk
endif
