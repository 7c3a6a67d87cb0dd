# commands of the installed tools, used by the rest of the makefiles through these variables
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# the stock flow takes the router in place of OpenROAD by its full path
PNR_EXE ?= $(shell command -v $(PNR))

# the router's own settings of the top, which its floorplan step reads
export ACRUX_ROUTER_SETTINGS = $(abspath tools/layout/acrux_rsb.tcl)

# The slice's clock tree aims at a slew of 80 ps at SS on the register pins, an option of laypnr's tree builder
# (-max_slew) that OpenROAD's lacks. Its default aim of 37.5 ps took 239 buffers; at 80 ps the tree took 94
# and 1.535 mW on the virus against 1.632, with a clock slew of 49.4 ps at TT against sign-off's 60.
export ACRUX_SLICE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 80

# slice: synthesis script, and the equivalence run of a netlist against the RTL
SLICE_SYNTH = $(SYNTH) tools/synth/rsb_slice.tcl
SLICE_EQUIV = tools/equiv/rsb_slice.sh

# simulator command lines: the bench's four-state runs, and the own checks
SIM_BENCH ?= $(SIM) sim -f $(BENCH_DIR)/files.f --top acrux_rsb_tb --timescale 1ns/1ps --seed $(BENCH_SEED)
SIM_CHECK = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS)
SIM_CHECK_NETLIST = -nospecify
SIM_CHECK_DUMP = -vcd

# the router's crosstalk cure tried on a scratch copy of the routed top, counted by net and taken back; the
# layout is not changed (make crosstalk-trial)
.PHONY: crosstalk-trial
crosstalk-trial:
	mkdir -p $(BUILD)/checks/crosstalk
	cp $(TOP_RESULTS)/6_final.odb $(BUILD)/checks/crosstalk/scratch.odb
	TRIAL_BUILD=$(abspath $(BUILD)) TRIAL_DB=$(abspath $(BUILD)/checks/crosstalk/scratch.odb) \
		TRIAL_SDC=$(abspath constraints/acrux_rsb.func.sdc) TRIAL_OUT=$(abspath $(BUILD)/checks/crosstalk/cured_nets.tsv) \
		$(PNR) -threads $(THREADS) -exit tools/layout/crosstalk_trial.tcl > $(BUILD)/checks/crosstalk/trial.log 2>&1 \
		|| { tail -20 $(BUILD)/checks/crosstalk/trial.log; exit 1; }
	grep "^CURE" $(BUILD)/checks/crosstalk/trial.log
