# top: synthesis with the slices as black boxes, the stock flow through global placement on the slice's abstract,
# early sign-off and the layout picture
.PHONY: top-synth top-place top-early top-image top-bumps top-final top-views

TOP_BUILD ?= $(BUILD)/acrux_rsb
TOP_DESIGN ?= designs/acrux_rsb.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_SDC = constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/acrux_rsb.v
TOP_WORK = $(abspath $(TOP_BUILD)/flow)
TOP_RESULTS = $(TOP_WORK)/results/asap7/acrux_rsb/base
TOP_PLACED = $(TOP_BUILD)/placed

# the slice's abstract from the slice flow; a run may point these at other views
ACRUX_SLICE_LEF ?= $(abspath $(BUILD)/rsb_slice/views/rsb_slice.lef)
ACRUX_SLICE_LIB ?= $(abspath $(BUILD)/rsb_slice/views/rsb_slice_slow.lib)
ACRUX_SLICE_FAST_LIB ?= $(abspath $(BUILD)/rsb_slice/views/rsb_slice_fast.lib)
ACRUX_SLICE_GDS ?= $(abspath $(BUILD)/rsb_slice/views/rsb_slice.gds)

TOP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(TOP_LIB_DIR)/fakeregfile_128x64.lib $(ACRUX_SLICE_LIB)

# the stock flow, on the router, from the synthesized netlist
TOP_FLOW = $(MAKE) -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/acrux_rsb/config.mk) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	ACRUX_NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
	ACRUX_SLICE_LEF=$(ACRUX_SLICE_LEF) ACRUX_SLICE_LIB=$(ACRUX_SLICE_LIB) \
	ACRUX_SLICE_FAST_LIB=$(ACRUX_SLICE_FAST_LIB) ACRUX_SLICE_GDS=$(ACRUX_SLICE_GDS)

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth/acrux_rsb.tcl $(wildcard $(ACRUX_SLICE_LIB))
	mkdir -p $(TOP_BUILD)/synth
	$(SYNTH) tools/synth/acrux_rsb.tcl $(TOP_BUILD)/synth $(THREADS) $(TOP_SDC) \
		$(if $(wildcard $(ACRUX_SLICE_LIB)),$(ACRUX_SLICE_LIB),-) $(TOP_RTL) > $(TOP_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -A1 "^cells" $(TOP_BUILD)/synth/results.txt

# placed and timing-repaired layout as DEF and netlist, held to the constraints, the slices' places and the
# supplies
top-place: $(TOP_PLACED)/acrux_rsb.def

# the scripts of the later stages and of the pictures do not move the placement
TOP_PLACE_HOOKS = $(filter-out flow/acrux_rsb/cts_pre.tcl flow/acrux_rsb/cts_post.tcl flow/acrux_rsb/final_rc.tcl \
	flow/acrux_rsb/image.tcl flow/acrux_rsb/views.tcl flow/acrux_rsb/views_sdc.tcl,$(wildcard flow/acrux_rsb/*.tcl))

$(TOP_PLACED)/acrux_rsb.def: $(TOP_NETLIST) $(ACRUX_SLICE_LEF) flow/common.mk flow/spares.mk flow/acrux_rsb/config.mk $(TOP_PLACE_HOOKS) flow/spares.tcl \
		$(ACRUX_ROUTER_SETTINGS)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_WORK)
	$(TOP_FLOW) place place_repair_timing > $(TOP_BUILD)/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/flow.log; exit 1)
	mkdir -p $(TOP_PLACED)
	TOP_RESULTS=$(TOP_RESULTS) TOP_PLACED=$(abspath $(TOP_PLACED)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_LIBS="$(TOP_LIBS)" FLOW_DIR=$(abspath flow/acrux_rsb) \
		$(PNR) -threads $(THREADS) -exit flow/acrux_rsb/export_placed.tcl > $(TOP_PLACED)/export.log 2>&1 \
		|| (tail -30 $(TOP_PLACED)/export.log; exit 1)
	tail -14 $(TOP_PLACED)/export.log

# early sign-off on the placed DEF once the slice's abstract exists, else on the synthesized netlist
top-early:
	@start=$$(date +%s); \
	if [ -f $(ACRUX_SLICE_LEF) ]; then \
		$(MAKE) --no-print-directory top-place && \
		signoff run signoff/acrux_rsb$(GRADE_SUFFIX).toml -j $(THREADS) --early $(TOP_PLACED)/acrux_rsb.def \
			-D slice=$(patsubst %/,%,$(dir $(ACRUX_SLICE_LEF))) --out $(TOP_BUILD)/early; \
	else \
		$(MAKE) --no-print-directory top-synth && \
		signoff run signoff/acrux_rsb$(GRADE_SUFFIX).toml -j $(THREADS) --early $(TOP_NETLIST) --out $(TOP_BUILD)/early; \
	fi; \
	status=$$?; echo "top-early: $$(( $$(date +%s) - start )) s"; exit $$status

# layout picture for the documents; generated here, committed as doc/images/acrux_rsb_placed.png
top-image: $(TOP_PLACED)/acrux_rsb.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(TOP_PLACED)/acrux_rsb.def SLICE_LEF=$(ACRUX_SLICE_LEF) \
		HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
		IMAGE=$(abspath doc/images/acrux_rsb$(GRADE_SUFFIX)_placed.png) openroad -exit flow/acrux_rsb/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/image.log; exit 1)

# bump source points for the drop analysis, from the power grid of the placed top
top-bumps: $(TOP_PLACED)/acrux_rsb.def
	cp $(TOP_WORK)/bumps.toml signoff/acrux_rsb.bumps.toml

# clock tree, routing, fill and the GDS with the slices merged, from the placement of top-place; the picture
# shows the signal wires without the M8 and M9 straps
TOP_FINAL = $(TOP_BUILD)/final
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

top-final: $(TOP_FINAL)/acrux_rsb.def

$(TOP_FINAL)/acrux_rsb.def: $(TOP_PLACED)/acrux_rsb.def flow/acrux_rsb/cts_pre.tcl flow/acrux_rsb/cts_post.tcl \
		flow/acrux_rsb/final_rc.tcl $(ACRUX_SLICE_GDS)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_KEEP) finish > $(TOP_BUILD)/final.log 2>&1 || (tail -30 $(TOP_BUILD)/final.log; exit 1)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/acrux_rsb.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/acrux_rsb.v
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/acrux_rsb.def
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/acrux_rsb.spef
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(TOP_FINAL)/acrux_rsb.def SLICE_LEF=$(ACRUX_SLICE_LEF) \
		HIDDEN_LAYERS="M8 M9 V7 V8" IMAGE=$(abspath doc/images/acrux_rsb$(GRADE_SUFFIX)_routed.png) \
		openroad -exit flow/acrux_rsb/image.tcl > $(TOP_FINAL)/image.log 2>&1 || (tail -20 $(TOP_FINAL)/image.log; exit 1)

# hand-off views of the top for the chip: GDS with the slices merged, abstract, a timing model of each corner
# written in a session with its corner alone, netlist, SPEF and the constraints of both modes, each read back by
# the tool that consumes it; the functional constraints of the models leave out the boundary's driving cell
.PHONY: views
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_WORK = $(TOP_VIEWS)/work
TOP_SLICE_VIEWS ?= $(patsubst %/,%,$(dir $(ACRUX_SLICE_LEF)))
TOP_VIEW_SPEF = $(TOP_VIEWS)/acrux_rsb.spef
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/acrux_rsb,.gds .lef .v .spef _slow.lib _typical.lib _fast.lib .func.sdc .shift.sdc)
TOP_VIEW_ENV = TOP_RESULTS=$(TOP_RESULTS) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_VIEW_SPEF=$(abspath $(TOP_VIEW_SPEF)) \
	FLOW_HOME=$(FLOW_HOME)
TOP_CORNER_slow = SS
TOP_CORNER_typical = TT
TOP_CORNER_fast = FF
TOP_SESSION_VIEWS_slow = acrux_rsb_slow.lib acrux_rsb.lef acrux_rsb.v
TOP_SESSION_VIEWS_typical = acrux_rsb_typical.lib
TOP_SESSION_VIEWS_fast = acrux_rsb_fast.lib

views: slice-views top-views

top-views: $(TOP_VIEW_WORK)/read_back.log

$(TOP_VIEWS)/acrux_rsb.gds $(TOP_VIEW_SPEF): $(TOP_FINAL)/acrux_rsb.def
	mkdir -p $(TOP_VIEWS)
	$(call VIEW_UPDATE,$(TOP_FINAL),$@)

$(TOP_VIEW_WORK)/acrux_rsb.model.sdc: $(TOP_SDC) $(TOP_FINAL)/acrux_rsb.def
	mkdir -p $(TOP_VIEW_WORK)
	grep -v set_driving_cell $(TOP_SDC) > $@

$(foreach corner,slow typical fast,$(TOP_VIEW_WORK)/$(corner).log): $(TOP_VIEW_WORK)/%.log: \
		$(TOP_VIEW_WORK)/acrux_rsb.model.sdc $(TOP_VIEW_SPEF) $(TOP_SLICE_VIEWS)/rsb_slice_%.lib flow/acrux_rsb/views.tcl
	rm -rf $(TOP_VIEW_WORK)/$* && mkdir -p $(TOP_VIEW_WORK)/$*
	$(TOP_VIEW_ENV) TOP_VIEW_NAME=$* TOP_CORNER=$(TOP_CORNER_$*) TOP_VIEW_OUT=$(abspath $(TOP_VIEW_WORK)/$*) \
		TOP_VIEW_MODEL_SDC=$(abspath $<) $(PNR) -threads $(THREADS) -exit flow/acrux_rsb/views.tcl > $@.new 2>&1 \
		|| (tail -20 $@.new; exit 1)
	$(call VIEW_UPDATE,$(TOP_VIEW_WORK)/$*,$(addprefix $(TOP_VIEWS)/,$(TOP_SESSION_VIEWS_$*)))
	mv $@.new $@

$(TOP_VIEWS)/acrux_rsb_typical.lib: $(TOP_VIEW_WORK)/typical.log ;
$(TOP_VIEWS)/acrux_rsb_fast.lib: $(TOP_VIEW_WORK)/fast.log ;
$(TOP_VIEWS)/acrux_rsb_slow.lib $(TOP_VIEWS)/acrux_rsb.lef $(TOP_VIEWS)/acrux_rsb.v: $(TOP_VIEW_WORK)/slow.log ;

# constraints of each mode with the port budgets against the routed tree, as the slice's are written
$(foreach mode,func shift,$(TOP_VIEW_WORK)/sdc_$(mode).log): $(TOP_VIEW_WORK)/sdc_%.log: constraints/acrux_rsb$(GRADE_SUFFIX).%.sdc \
		$(TOP_FINAL)/acrux_rsb.def $(TOP_VIEW_SPEF) $(TOP_SLICE_VIEWS)/rsb_slice_slow.lib flow/acrux_rsb/views_sdc.tcl
	rm -rf $(TOP_VIEW_WORK)/$* && mkdir -p $(TOP_VIEW_WORK)/$*
	$(TOP_VIEW_ENV) TOP_VIEW_MODE=$* TOP_VIEW_SDC=$(abspath $<) TOP_VIEW_OUT=$(abspath $(TOP_VIEW_WORK)/$*) \
		$(PNR) -threads $(THREADS) -exit flow/acrux_rsb/views_sdc.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	$(call VIEW_UPDATE,$(TOP_VIEW_WORK)/$*,$(TOP_VIEWS)/acrux_rsb.$*.sdc)
	mv $@.new $@

$(TOP_VIEWS)/acrux_rsb.func.sdc: $(TOP_VIEW_WORK)/sdc_func.log ;
$(TOP_VIEWS)/acrux_rsb.shift.sdc: $(TOP_VIEW_WORK)/sdc_shift.log ;

# the top's timing reads each corner's slice view in place of the slices, and its GDS must hold their layout
$(TOP_VIEW_WORK)/read_back.log: $(TOP_VIEW_FILES) $(foreach corner,slow typical fast,$(TOP_SLICE_VIEWS)/rsb_slice_$(corner).lib) \
		$(VIEW_READ_BACK)
	$(VIEW_READ) --level acrux_rsb --views $(TOP_VIEWS) --macro-views $(TOP_SLICE_VIEWS) --layout-cell rsb_slice \
		--work $(TOP_VIEW_WORK)/read_back > $@.new 2>&1; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@
