# ===========================================================================
#  dont_use.tcl             dont-use list and clock cells in every stage
# ===========================================================================
# Only some ORFS stages set the dont-use list, and the floorplan's timing
# repair runs before any of them, so each stage that repairs sets it here.
set_dont_use $::env(DONT_USE_CELLS)

# The clock mux and the divided-clock buffer carry the div mode's clock
# definitions; the floorplan's unbuffering would remove the buffer.
set_dont_touch [get_cells -hierarchical {*u_div_buf *u_sel_inv *u_mux}]
