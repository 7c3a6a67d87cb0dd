# slice: synthesis, the stock flow through global placement, equivalence, early sign-off and the floorplan check
.PHONY: slice-synth slice-place slice-equiv slice-early slice-floorplan-check slice-spare-fault slice-image slice-ci slice-final slice-views

SLICE_BUILD = $(BUILD)/rsb_slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsb_slice.json"))["files"]))')
SLICE_SDC = constraints/rsb_slice$(GRADE_SUFFIX).func.sdc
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
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) SDC_FILE=$(abspath $(SLICE_SDC))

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

$(SLICE_PLACED)/rsb_slice.def: $(SLICE_NETLIST) flow/common.mk flow/spares.mk flow/rsb_slice/config.mk $(SLICE_HOOKS) flow/spares.tcl
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) place > $(SLICE_BUILD)/flow.log 2>&1 || (tail -30 $(SLICE_BUILD)/flow.log; exit 1)
	mkdir -p $(SLICE_PLACED)
	$(SLICE_ENV) $(PNR) -exit flow/rsb_slice/export_placed.tcl > $(SLICE_PLACED)/export.log 2>&1 \
		|| (tail -30 $(SLICE_PLACED)/export.log; exit 1)
	tail -12 $(SLICE_PLACED)/export.log

slice-equiv: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_EQUIV) $(SLICE_PLACED)/rsb_slice.v $(SLICE_BUILD)/equiv $(THREADS) $(SLICE_RTL)

slice-early: $(SLICE_PLACED)/rsb_slice.def
	signoff run signoff/rsb_slice$(GRADE_SUFFIX).toml --early $(SLICE_PLACED)/rsb_slice.def --out $(SLICE_BUILD)/early

slice-floorplan-check: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_ENV) $(PNR) -exit scripts/check_floorplan.tcl

# the floorplan check on the placed slice with one spare input untied, which it must fail
SLICE_SPARE_FAULT = $(SLICE_BUILD)/spare_fault

slice-spare-fault: $(SLICE_PLACED)/rsb_slice.def
	$(SLICE_ENV) SPARE_FAULT_DIR=$(abspath $(SLICE_SPARE_FAULT)) $(PNR) -exit scripts/untie_spare.tcl > $(SLICE_BUILD)/spare_fault.log 2>&1 \
		|| (tail -20 $(SLICE_BUILD)/spare_fault.log; exit 1)
	@if $(SLICE_ENV) SLICE_PLACED=$(abspath $(SLICE_SPARE_FAULT)) $(PNR) -exit scripts/check_floorplan.tcl > $(SLICE_SPARE_FAULT)/check.log 2>&1; then \
		echo "the floorplan check passed a spare with an untied input"; exit 1; \
	fi
	@grep "FAULT: .*untied" $(SLICE_SPARE_FAULT)/check.log || { tail -5 $(SLICE_SPARE_FAULT)/check.log; exit 1; }
	@echo "the floorplan check fails on the untied spare, as it must"

slice-image: $(SLICE_PLACED)/rsb_slice.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(SLICE_ENV) SLICE_IMAGE=$(abspath doc/images/rsb_slice$(GRADE_SUFFIX)_placed.png) openroad -exit flow/rsb_slice/image.tcl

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
		SLICE_IMAGE=$(abspath doc/images/rsb_slice$(GRADE_SUFFIX)_routed.png) openroad -exit flow/rsb_slice/image.tcl > $(SLICE_FINAL)/image.log 2>&1

# hand-off views for the top and the chip: GDS, abstract, a timing model of each corner written in a session
# with its corner alone, netlist, SPEF and the constraints of both modes, each read back by the tool that
# consumes it
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_WORK = $(SLICE_VIEWS)/work
SLICE_VIEW_LEF = $(SLICE_VIEWS)/rsb_slice.lef
SLICE_VIEW_GDS = $(SLICE_VIEWS)/rsb_slice.gds
SLICE_VIEW_NETLIST = $(SLICE_VIEWS)/rsb_slice.v
SLICE_VIEW_SPEF = $(SLICE_VIEWS)/rsb_slice.spef
SLICE_VIEW_LIBS = $(foreach corner,slow typical fast,$(SLICE_VIEWS)/rsb_slice_$(corner).lib)
SLICE_VIEW_SDCS = $(SLICE_VIEWS)/rsb_slice.func.sdc $(SLICE_VIEWS)/rsb_slice.shift.sdc
SLICE_VIEW_FILES = $(SLICE_VIEW_GDS) $(SLICE_VIEW_LEF) $(SLICE_VIEW_NETLIST) $(SLICE_VIEW_SPEF) $(SLICE_VIEW_LIBS) \
	$(SLICE_VIEW_SDCS)
SLICE_VIEW_ENV = $(SLICE_ENV) SLICE_VIEW_SPEF=$(abspath $(SLICE_VIEW_SPEF))

# A view is replaced only when its content changes, so that a slice whose views stay the same does not lay out
# the top again. Each session writes into its own folder, and its log marks the stage as done.
VIEW_UPDATE = for view in $(notdir $(2)); do cmp -s $(1)/$$view $(dir $(firstword $(2)))$$view \
	|| cp $(1)/$$view $(dir $(firstword $(2)))$$view || exit 1; done

slice-views: $(SLICE_VIEW_WORK)/read_back.log

$(SLICE_VIEW_GDS) $(SLICE_VIEW_SPEF): $(SLICE_FINAL)/rsb_slice.def
	mkdir -p $(SLICE_VIEWS)
	$(call VIEW_UPDATE,$(SLICE_FINAL),$@)

# the timing models are written from the functional constraints without the boundary's driving cell
$(SLICE_VIEW_WORK)/rsb_slice.model.sdc: $(SLICE_SDC) $(SLICE_FINAL)/rsb_slice.def
	mkdir -p $(SLICE_VIEW_WORK)
	grep -v set_driving_cell $(SLICE_SDC) > $@

SLICE_CORNER_slow = SS
SLICE_CORNER_typical = TT
SLICE_CORNER_fast = FF
SLICE_SESSION_VIEWS_slow = rsb_slice_slow.lib rsb_slice.lef rsb_slice.v
SLICE_SESSION_VIEWS_typical = rsb_slice_typical.lib
SLICE_SESSION_VIEWS_fast = rsb_slice_fast.lib

$(foreach corner,slow typical fast,$(SLICE_VIEW_WORK)/$(corner).log): $(SLICE_VIEW_WORK)/%.log: \
		$(SLICE_VIEW_WORK)/rsb_slice.model.sdc $(SLICE_VIEW_SPEF) flow/rsb_slice/views.tcl
	rm -rf $(SLICE_VIEW_WORK)/$* && mkdir -p $(SLICE_VIEW_WORK)/$*
	$(SLICE_VIEW_ENV) SLICE_VIEW_NAME=$* SLICE_CORNER=$(SLICE_CORNER_$*) SLICE_VIEW_OUT=$(abspath $(SLICE_VIEW_WORK)/$*) \
		SLICE_VIEW_MODEL_SDC=$(abspath $<) $(PNR) -exit flow/rsb_slice/views.tcl > $@.new 2>&1 \
		|| (tail -20 $@.new; exit 1)
	$(call VIEW_UPDATE,$(SLICE_VIEW_WORK)/$*,$(addprefix $(SLICE_VIEWS)/,$(SLICE_SESSION_VIEWS_$*)))
	mv $@.new $@

$(SLICE_VIEWS)/rsb_slice_typical.lib: $(SLICE_VIEW_WORK)/typical.log ;
$(SLICE_VIEWS)/rsb_slice_fast.lib: $(SLICE_VIEW_WORK)/fast.log ;
$(SLICE_VIEWS)/rsb_slice_slow.lib $(SLICE_VIEW_LEF) $(SLICE_VIEW_NETLIST): $(SLICE_VIEW_WORK)/slow.log ;

$(foreach mode,func shift,$(SLICE_VIEW_WORK)/sdc_$(mode).log): $(SLICE_VIEW_WORK)/sdc_%.log: constraints/rsb_slice$(GRADE_SUFFIX).%.sdc \
		$(SLICE_FINAL)/rsb_slice.def $(SLICE_VIEW_SPEF) flow/rsb_slice/views_sdc.tcl
	rm -rf $(SLICE_VIEW_WORK)/$* && mkdir -p $(SLICE_VIEW_WORK)/$*
	$(SLICE_VIEW_ENV) SLICE_VIEW_MODE=$* SLICE_VIEW_SDC=$(abspath $<) SLICE_VIEW_OUT=$(abspath $(SLICE_VIEW_WORK)/$*) \
		$(PNR) -exit flow/rsb_slice/views_sdc.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	$(call VIEW_UPDATE,$(SLICE_VIEW_WORK)/$*,$(SLICE_VIEWS)/rsb_slice.$*.sdc)
	mv $@.new $@

$(SLICE_VIEWS)/rsb_slice.func.sdc: $(SLICE_VIEW_WORK)/sdc_func.log ;
$(SLICE_VIEWS)/rsb_slice.shift.sdc: $(SLICE_VIEW_WORK)/sdc_shift.log ;

# every view read back: the abstract by the placer, the timing models, netlist, SPEF and constraints by static
# timing at each corner and mode, the GDS by the layout reader; every read runs, then the target fails if one did
VIEW_READ_BACK = scripts/read_views.py scripts/read_views.tcl
VIEW_READ = $(PYTHON_EXE) scripts/read_views.py --router "$(PNR)" --kit $(FLOW_HOME)/platforms/asap7 --threads $(THREADS)

$(SLICE_VIEW_WORK)/read_back.log: $(SLICE_VIEW_FILES) $(VIEW_READ_BACK)
	$(VIEW_READ) --level rsb_slice --views $(SLICE_VIEWS) --work $(SLICE_VIEW_WORK)/read_back > $@.new 2>&1; \
		status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# what CI runs for the slice, each step timed; a step that fails fails the target
slice-ci:
	scripts/ci.sh slice-synth slice-place slice-equiv slice-early slice-floorplan-check slice-spare-fault
