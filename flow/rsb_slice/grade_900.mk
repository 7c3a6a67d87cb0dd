# settings of the slice for the 900 MHz grade

# the 800 MHz part's outline (run final_5248c3b), held so that the grade's slice drops into its place
export ACRUX_SLICE_DIE_UM = 135.54 92.34
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/grade_900/floorplan.tcl
