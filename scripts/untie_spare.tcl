# a bad input for the floorplan check: the placed slice with one input of its first spare gate taken off its tie
source $::env(SLICE_FLOW_DIR)/lefs.tcl
read_def $::env(SLICE_PLACED)/rsb_slice.def
set block [ord::get_db_block]
set inst [$block findInst "$::env(SPARE_PREFIX)0_nand2_0"]
if {$inst eq "NULL"} { utl::error FLW 995 "no spare $::env(SPARE_PREFIX)0_nand2_0" }
[$inst findITerm A] disconnect
file mkdir $::env(SPARE_FAULT_DIR)
write_def $::env(SPARE_FAULT_DIR)/rsb_slice.def
utl::report "untied [$inst getName]/A"
