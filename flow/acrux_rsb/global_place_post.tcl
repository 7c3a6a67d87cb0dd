source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cells, outside the chains just stitched
source $::env(FLOW_DIR)/../spares.tcl
insert_spares
