# slice: synthesis, the stock flow through global placement, equivalence, early sign-off and the floorplan check
.PHONY: slice-synth slice-place slice-equiv slice-early slice-floorplan-check slice-image slice-ci slice-final slice-views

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

# the netlist is rebuilt whenever the list or content of its sources changes, not only when a file is newer
SLICE_SOURCES = $(SLICE_BUILD)/synth/sources.txt
$(SLICE_SOURCES): slice-sources
	mkdir -p $(dir $@)
	sha1sum $(SLICE_RTL) $(SLICE_SDC) tools/synth/rsb_slice.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: slice-sources
slice-sources:

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth/rsb_slice.tcl $(SLICE_SOURCES)
	mkdir -p $(SLICE_BUILD)/synth
	$(SLICE_SYNTH) $(SLICE_BUILD)/synth $(THREADS) $(SLICE_SDC) $(SLICE_RTL) > $(SLICE_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1)
	grep -A1 "^cells" $(SLICE_BUILD)/synth/results.txt

# placed layout as DEF and netlist, held to the constraints, the macros' legality and the supplies
slice-place: $(SLICE_PLACED)/rsb_slice.def

# the layout's hooks, not the scripts that only read the result
SLICE_HOOKS = $(filter-out flow/rsb_slice/views.tcl flow/rsb_slice/views_sdc.tcl flow/rsb_slice/image.tcl,$(wildcard flow/rsb_slice/*.tcl))

$(SLICE_PLACED)/rsb_slice.def: $(SLICE_NETLIST) flow/rsb_slice/config.mk $(SLICE_HOOKS)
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
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/rsb_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/rsb_slice.spef
	QT_QPA_PLATFORM=offscreen $(SLICE_ENV) SLICE_IMAGE_DEF=$(abspath $(SLICE_FINAL)/rsb_slice.def) \
		SLICE_IMAGE=$(abspath doc/images/rsb_slice_routed.png) openroad -exit flow/rsb_slice/image.tcl > $(SLICE_FINAL)/image.log 2>&1

# hand-off views for the top, each timing view written in a session with its corner alone
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_LEF = $(SLICE_VIEWS)/rsb_slice.lef
SLICE_VIEW_GDS = $(SLICE_VIEWS)/rsb_slice.gds
SLICE_VIEW_NETLIST = $(SLICE_VIEWS)/rsb_slice.v
SLICE_VIEW_LIBS = $(foreach corner,slow typical fast,$(SLICE_VIEWS)/rsb_slice_$(corner).lib)
SLICE_VIEW_SPEFS = $(foreach corner,slow typical fast,$(SLICE_VIEWS)/rsb_slice_$(corner).spef)
SLICE_VIEW_SDCS = $(SLICE_VIEWS)/rsb_slice.func.sdc $(SLICE_VIEWS)/rsb_slice.shift.sdc
SLICE_VIEW_ENV = $(SLICE_ENV) SLICE_VIEWS_DIR=$(abspath $(SLICE_VIEWS))

slice-views: $(SLICE_VIEW_LEF) $(SLICE_VIEW_GDS) $(SLICE_VIEW_NETLIST) $(SLICE_VIEW_LIBS) $(SLICE_VIEW_SPEFS) $(SLICE_VIEW_SDCS)

$(SLICE_VIEW_GDS): $(SLICE_FINAL)/rsb_slice.def
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_FINAL)/rsb_slice.gds $@

# the timing models are written from the functional constraints without the boundary's driving cell
$(SLICE_VIEWS)/rsb_slice.model.sdc: $(SLICE_SDC) $(SLICE_FINAL)/rsb_slice.def
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $@

$(SLICE_VIEWS)/rsb_slice_%.lib: $(SLICE_VIEWS)/rsb_slice.model.sdc flow/rsb_slice/views.tcl
	$(SLICE_VIEW_ENV) SLICE_VIEW_NAME=$* SLICE_CORNER=$(SLICE_CORNER_$*) $(PNR) -exit flow/rsb_slice/views.tcl \
		> $(SLICE_VIEWS)/$*.log 2>&1 || (tail -20 $(SLICE_VIEWS)/$*.log; exit 1)

SLICE_CORNER_slow = SS
SLICE_CORNER_typical = TT
SLICE_CORNER_fast = FF
$(SLICE_VIEW_LEF) $(SLICE_VIEW_NETLIST) $(SLICE_VIEWS)/rsb_slice_slow.spef: $(SLICE_VIEWS)/rsb_slice_slow.lib
$(SLICE_VIEWS)/rsb_slice_typical.spef: $(SLICE_VIEWS)/rsb_slice_typical.lib
$(SLICE_VIEWS)/rsb_slice_fast.spef: $(SLICE_VIEWS)/rsb_slice_fast.lib

$(SLICE_VIEWS)/rsb_slice.%.sdc: constraints/rsb_slice.%.sdc $(SLICE_FINAL)/rsb_slice.def flow/rsb_slice/views_sdc.tcl
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_VIEW_ENV) SLICE_VIEW_MODE=$* SLICE_VIEW_SDC=$(abspath $<) $(PNR) -exit flow/rsb_slice/views_sdc.tcl \
		> $(SLICE_VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(SLICE_VIEWS)/sdc_$*.log; exit 1)

# what CI runs for the slice, each step timed; a step that fails fails the target
slice-ci:
	scripts/ci.sh slice-synth slice-place slice-equiv slice-early slice-floorplan-check
