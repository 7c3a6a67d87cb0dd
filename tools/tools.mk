# commands of the installed tools, used by the rest of the makefiles through these variables
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# the stock flow takes the router in place of OpenROAD by its full path
PNR_EXE ?= $(shell command -v $(PNR))

# the router's own settings of the top, which its floorplan step reads
export ACRUX_ROUTER_SETTINGS = $(abspath tools/layout/acrux_rsb.tcl)

# slice: synthesis script, and the equivalence run of a netlist against the RTL
SLICE_SYNTH = $(SYNTH) tools/synth/rsb_slice.tcl
SLICE_EQUIV = tools/equiv/rsb_slice.sh

# simulator command lines: the bench's four-state runs, and the own checks
SIM_BENCH ?= $(SIM) sim -f $(BENCH_DIR)/files.f --top acrux_rsb_tb --timescale 1ns/1ps --seed $(BENCH_SEED)
SIM_CHECK = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS)
SIM_CHECK_NETLIST = -nospecify
SIM_CHECK_DUMP = -vcd
