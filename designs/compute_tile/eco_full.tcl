# ===========================================================================
#  eco_full.tcl          dingwall-eco configuration, full tile
# ===========================================================================

design   compute_tile
database ../../build/compute_tile/full/start/start.odb
netlist  ../../build/compute_tile/full/start/start.v

# ---------------------------------------------------------------------------
#  Corners
# ---------------------------------------------------------------------------
# ASAP7 has one extraction rule set, used for every corner.

corner SS -role slow -spef ../../build/compute_tile/full/start/SS.spef \
    -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
    -liberty {
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
    }

corner TT -role typical -spef ../../build/compute_tile/full/start/TT.spef \
    -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
    -liberty {
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
    }

corner FF -role fast -spef ../../build/compute_tile/full/start/FF.spef \
    -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
    -liberty {
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
    }

# ---------------------------------------------------------------------------
#  Modes
# ---------------------------------------------------------------------------
mode func -sdc constraints/tile.sdc -vars {TILE_MODE func clock_tree_built 1}
mode div  -sdc constraints/tile.sdc -vars {TILE_MODE div clock_tree_built 1}

# ---------------------------------------------------------------------------
#  Cells
# ---------------------------------------------------------------------------
# The flow and the tool share one dont-use list.
cells -dont_use_file flow/dont_use.txt
cells -buffer {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
}
cells -delay {
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}

# ---------------------------------------------------------------------------
#  Dont-touch
# ---------------------------------------------------------------------------
# The clock mux and divider carry the div mode's clock definitions.
dont_touch -instances {*u_clk/u_div_buf *u_clk/u_sel_inv *u_clk/u_mux}

# ---------------------------------------------------------------------------
#  Options
# ---------------------------------------------------------------------------
option threads         6
option route_threads   14
option site_radius_um  10

# Fast-corner hold slack moved by 0.44 ps in the no-edit rerun of the start
# (run record of the full tile's new start), so every round keeps at least
# that much hold margin.
option rerun_hold_ps   0.44
