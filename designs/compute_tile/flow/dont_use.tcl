# ===========================================================================
#  dont_use.tcl             dont-use list and clock cells in every stage
# ===========================================================================
# Only some ORFS stages set the dont-use list, and the floorplan's timing
# repair runs before any of them, so each stage that repairs sets it here.
set_dont_use $::env(DONT_USE_CELLS)

# The divided-clock buffer and the select inverter carry the div mode's
# clock definitions but are data cells in the func mode that the flow
# times, so its unbuffering would remove them. The mux itself stays free:
# it is on the func clock's tree, and a dont-touch cell there stops the
# tree builder (ODB-0370).
set_dont_touch [get_cells -hierarchical {*u_div_buf *u_sel_inv}]
