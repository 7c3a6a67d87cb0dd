export SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = rsb_slice
export DESIGN_NICKNAME = rsb_slice
export PLATFORM = asap7
include $(PROJECT_DIR)/flow/common.mk

# netlist from synthesis, given by the make target
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rsb_slice/synth/rsb_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rsb_slice.func.sdc

# corners and cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# the platform sets this list after the design, so it is overridden; DFFHQx4 has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN*

# floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/taps.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW_DIR)/clock_root.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export CORE_UTILIZATION_TARGET = 0.54
export MACRO_CHANNEL_UM = 9.72
export MACRO_BACK_GAP_UM = 0.27
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# routing layers, signals up to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
# Placement is not driven by timing, as at the top. In trial slices with the 80 ps tree, the timing-driven
# placer's buffering kept 666 cells; without it design repair added 521, hold repair took 1,400 buffers against
# 1,450, setup stood at +59.2 ps and the virus's standard-cell power fell from 4.777 to 4.731 mW (runs
# slice_r12_slew80 and slice_r12_untimed).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS = 8

# spare modules, denser over the NACK pipeline's S1 and S2 stages and the scheduler
export SPARE_PITCH_UM = 24
export SPARE_DENSE_PITCH_UM = 10
export SPARE_DENSE_UNITS = u_pipe u_scheduler

# clock tree, then the constraints again and timing repair at both corners
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
# The tree's options come from the tools' settings: a slew aim of 80 ps at SS in place of the libraries' 37.5
# ps, for a tree of fewer buffers (run slice_r12_slew80).
export CTS_ARGS = $(ACRUX_SLICE_CTS_ARGS)
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_post.tcl

# a speed grade's settings come after the part's
ifneq ($(GRADE),)
include $(SLICE_FLOW_DIR)/grade_$(GRADE).mk
endif
