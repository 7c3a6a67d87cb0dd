TOP_BUILD ?= $(BUILD)/acrux_rsb
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/acrux_rsb.json"))["files"]))')
TOP_FLOW = $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_FLOW)/results/asap7/acrux_rsb/base

# the slice's abstract from the slice flow; a run may point these at other views
ACRUX_SLICE_LEF ?= $(abspath $(BUILD)/rsb_slice/rsb_slice.lef)
ACRUX_SLICE_LIB ?= $(abspath $(BUILD)/rsb_slice/rsb_slice_slow.lib)

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* DFFASRHQN* ICG*
TOP_ORFS = $(MAKE) -C $(TOP_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/acrux_rsb/config.mk) WORK_HOME=. \
	OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	ACRUX_NETLIST=$(abspath $(TOP_BUILD)/synth/acrux_rsb.v) \
	ACRUX_SLICE_LEF=$(ACRUX_SLICE_LEF) ACRUX_SLICE_LIB=$(ACRUX_SLICE_LIB) \
	-o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-def top-image top-early

top-synth: $(TOP_BUILD)/synth/acrux_rsb.v

$(TOP_BUILD)/synth/acrux_rsb.v: $(TOP_RTL) constraints/acrux_rsb.func.sdc tools/synth/acrux_rsb.tcl
	$(SYNTH) tools/synth/acrux_rsb.tcl $(TOP_BUILD)/synth $(THREADS) constraints/acrux_rsb.func.sdc \
		$(if $(wildcard $(ACRUX_SLICE_LIB)),$(ACRUX_SLICE_LIB),-) $(TOP_RTL) > $(TOP_BUILD)/synth.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/synth.log; exit 1)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/acrux_rsb.v constraints/acrux_rsb.func.sdc
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/acrux_rsb.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/acrux_rsb.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) place

# the router's database is read by nothing else, so the placed layout goes on as DEF
top-def: top-place
	PLACED_DB=$(TOP_RESULTS)/3_place.odb PLACED_DEF=$(TOP_BUILD)/acrux_rsb_placed.def \
		$(PNR) -exit flow/acrux_rsb/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

top-image: top-def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(TOP_BUILD)/acrux_rsb_placed.def SLICE_LEF=$(ACRUX_SLICE_LEF) \
		IMAGE=doc/images/acrux_rsb_placed.png openroad -exit flow/acrux_rsb/image.tcl > $(TOP_BUILD)/image.log 2>&1
