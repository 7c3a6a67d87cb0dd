# slice: synthesis, the stock flow through global placement, equivalence, early sign-off and the floorplan check
.PHONY: slice-synth slice-place slice-equiv slice-early slice-floorplan-check slice-image slice-ci slice-final

SLICE_BUILD = $(BUILD)/rsb_slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsb_slice.json"))["files"]))')
SLICE_SDC = constraints/rsb_slice.func.sdc
SLICE_NETLIST = $(SLICE_BUILD)/synth/rsb_slice.v
SLICE_WORK = $(abspath $(SLICE_BUILD)/flow)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rsb_slice/base
SLICE_PLACED = $(SLICE_BUILD)/placed
SLICE_ENV = SLICE_FLOW_DIR=$(abspath flow/rsb_slice) SLICE_RESULTS=$(SLICE_RESULTS) SLICE_PLACED=$(abspath $(SLICE_PLACED)) \
	SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
	SLICE_SDC=$(abspath $(SLICE_SDC))

# the stock flow, on the router, from the synthesized netlist
SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rsb_slice/config.mk) \
	WORK_HOME=$(SLICE_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST))

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth/rsb_slice.tcl
	mkdir -p $(SLICE_BUILD)/synth
	$(SLICE_SYNTH) $(SLICE_BUILD)/synth $(THREADS) $(SLICE_SDC) $(SLICE_RTL) > $(SLICE_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1)
	grep -A1 "^cells" $(SLICE_BUILD)/synth/results.txt

# placed layout as DEF and netlist, held to the constraints, the macros' legality and the supplies
slice-place: $(SLICE_PLACED)/rsb_slice.def

$(SLICE_PLACED)/rsb_slice.def: $(SLICE_NETLIST) flow/rsb_slice/config.mk flow/rsb_slice/*.tcl
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) place > $(SLICE_BUILD)/flow.log 2>&1 || (tail -30 $(SLICE_BUILD)/flow.log; exit 1)
	mkdir -p $(SLICE_PLACED)
	$(SLICE_ENV) $(PNR) -exit flow/rsb_slice/export_placed.tcl > $(SLICE_PLACED)/export.log 2>&1 \
		|| (tail -30 $(SLICE_PLACED)/export.log; exit 1)
	tail -12 $(SLICE_PLACED)/export.log

slice-equiv: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_EQUIV) $(SLICE_PLACED)/rsb_slice.v $(SLICE_BUILD)/equiv $(THREADS) $(SLICE_RTL)

slice-early: $(SLICE_PLACED)/rsb_slice.def
	signoff run signoff/rsb_slice.toml --early $(SLICE_PLACED)/rsb_slice.def --out $(SLICE_BUILD)/early

slice-floorplan-check: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_ENV) $(PNR) -exit scripts/check_floorplan.tcl

slice-image: $(SLICE_PLACED)/rsb_slice.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(SLICE_ENV) SLICE_IMAGE=$(abspath doc/images/rsb_slice_placed.png) openroad -exit flow/rsb_slice/image.tcl

# clock tree, routing and the final layout, from the placement of slice-place
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_KEEP = -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

slice-final: $(SLICE_FINAL)/rsb_slice.def

$(SLICE_FINAL)/rsb_slice.def: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_FLOW) $(SLICE_KEEP) finish > $(SLICE_BUILD)/final.log 2>&1 || (tail -30 $(SLICE_BUILD)/final.log; exit 1)
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/rsb_slice.gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/rsb_slice.def

# what CI runs for the slice, each step timed; a step that fails fails the target
slice-ci:
	scripts/ci.sh slice-synth slice-place slice-equiv slice-early slice-floorplan-check
