export DESIGN_NAME = acrux_rsb
export DESIGN_NICKNAME = acrux_rsb
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPOSITORY := $(abspath $(FLOW_DIR)/../..)
include $(REPOSITORY)/flow/common.mk

# synthesis runs before the flow, which takes its netlist and the slice's abstract from flow/acrux_rsb.mk
export VERILOG_FILES = $(ACRUX_NETLIST)
export SYNTH_NETLIST_FILES = $(ACRUX_NETLIST)
export SDC_FILE = $(REPOSITORY)/constraints/acrux_rsb.func.sdc
export ADDITIONAL_LEFS = $(ACRUX_SLICE_LEF)
export ADDITIONAL_LIBS = $(ACRUX_SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# libraries: LVT first as in synthesis; the flow times the slow and the fast corner, each with its own slice view
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ACRUX_SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ACRUX_SLICE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the platform sets this list after the design, so it is overridden; DFFHQx4 has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN*

# floorplan: outline, pins, slices and the units' placement regions, then the scan flops
# columns start on a common multiple of the site width (0.054 um) and the M5 track pitch (0.048 um), where the
# slices' pins are
export ACRUX_CHANNEL_UM = 10
export ACRUX_SIDE_UM = 15
export ACRUX_EDGE_UM = 2.16
export ACRUX_COLUMN_GRID_UM = 0.432
export ACRUX_SPINE_MIN_UM = 40
export ACRUX_SPINE_UTILIZATION = 0.5
export ACRUX_END_UNIT_UM = 20
export ACRUX_PORT_BAND_UM = 10.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/slices.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl

# Only the register block and the reset synchronizers are held in a region. Held at the ends of the spine, the
# ingress and the fetch merge were pressed against their regions' inner edges, and global routing overflowed there
# by 10,000 tracks.
export ACRUX_REGION_UNITS = u_regs u_reset

# the slice ports' registers sit right at the slices' pin edges, so the macro step keeps only the row halo
export MACRO_PLACE_HALO = 1.08 1.08

# signal routing up to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# taps and power grid
export ACRUX_TAP_DISTANCE_UM = 25
export ACRUX_SLICE_HALO_UM = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/power.tcl

# placement; the scan chains are stitched once the flops have places
export PLACE_DENSITY = 0.60
# Placement is not driven by timing. The timing-driven placer kept 991 buffers of its own repair on the lanes and
# hold repair then added 4,387 buffers; without it the repair after the tree met setup by +104.7 ps in sign-off
# and hold took 2,404 buffers (runs top_r12_margin50 and top_r12_untimed).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Spare modules, denser over the register block and the fetch merge. The register block's region is 6 um wide, so
# its dense grid reaches 10 um beyond its cells: with two modules in it, release 1.4's first metal fix there needed
# modules up to 60 um away and missed setup by 529 ps through ten spare stages.
export SPARE_PITCH_UM = 40
export SPARE_DENSE_PITCH_UM = 10
export SPARE_DENSE_UNITS = u_regs:9:10 u_fetch_merge
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair.tcl

# bumps
export ACRUX_BUMP_PITCH_UM = 50
export ACRUX_BUMP_PAD_UM = 16
export ACRUX_BUMPS_TOML ?= $(abspath $(WORK_HOME))/bumps.toml
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl

# clock tree: the register trees by the tree builder, then the trunk and its slice taps; the constraints are
# read again once the tree is built, and timing is repaired at both corners
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACRUX_SDC_FILE = $(SDC_FILE)
# The inputs' hold is padded by 40 ps. The flow takes the port budgets from the register that carries the mean
# clock arrival before routing, and sign-off, on the routed and extracted tree, saw scan_in[6] miss hold by
# 4.8 ps at FF where the flow had +15 ps.
export ACRUX_INPUT_HOLD_PAD_PS = 40
# Elsewhere hold is repaired to 15 ps. At 10 ps one register-to-register path missed hold by 0.25 ps at FF in
# sign-off, and at 15 ps the worst was +9.2 ps (runs top_hold_10 and top_hold_15).
export HOLD_SLACK_MARGIN = 15
# Setup is repaired to 50 ps, for the 25 ps kept for later ECOs and the estimate's spread. Without a margin, the
# input paths of the NACK lanes ended at +26 ps in sign-off once the crosstalk buffers were gone (run
# top_r12_nocure), and at 50 ps sign-off read +80.7 ps (run top_r12_margin50).
export SETUP_SLACK_MARGIN = 50

# final layout: the slice's GDS is merged, and its register files stay empty cells, as the kit has no layout
# for them
export ADDITIONAL_GDS = $(ACRUX_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export SKIP_REPORT_METRICS = 1

# a speed grade's settings come after the part's
ifneq ($(GRADE),)
include $(FLOW_DIR)/grade_$(GRADE).mk
endif
