# commands of the installed tools, used by the rest of the makefiles through these variables
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# the stock flow takes the router in place of OpenROAD by its full path
PNR_EXE ?= $(shell command -v $(PNR))

# slice: synthesis script, and the equivalence run of a netlist against the RTL
SLICE_SYNTH = $(SYNTH) tools/synth/rsb_slice.tcl
SLICE_EQUIV = tools/equiv/rsb_slice.sh
