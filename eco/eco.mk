# A functional ECO on the release's routed top (make top-final). The frozen design (rtl/, tb/, constraints/,
# flow/) stays as it is; each change is a folder eco/NAME with its patches and its targets, and these rules
# apply it to a copy:
#
#   make eco-src       patched copy of rtl/, tb/ and the design description under build/eco/NAME/src
#   make eco-synth     the patched RTL through the release's synthesis script
#   make eco-edit      the functional patch: the changed registers' new cones as an edit of the routed database
#   make eco-layout    the ECO on the release's routed top database, then fill check, GDS and
#                      the final reports by the stock flow's last steps
#   make eco-views     the top's hand-off views of the ECO layout, each read back
#   make eco-signoff   everything above, then the change's whole sign-off (signoff/acrux_rsb_eco.toml)
#   make eco-checks    the own checks that apply to the ECO layout
#
# The slice and its views are the release's and are not touched.
.PHONY: eco-src eco-synth eco-edit eco-layout eco-views eco-signoff eco-checks eco-check-layout eco-check-ir eco-bench \
	eco-bench-faults eco-image

ECO ?= saturating_counters
ECO_DIR = eco/$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
# a change made on top of another names that change in its file base; the base's patches apply first
ECO_BASE = $(if $(wildcard $(ECO_DIR)/base),$(strip $(shell cat $(ECO_DIR)/base)))
ECO_BASE_PATCHES = $(foreach base,$(ECO_BASE),$(sort $(wildcard eco/$(base)/*.patch)))
ECO_PATCHES = $(ECO_BASE_PATCHES) $(sort $(wildcard $(ECO_DIR)/*.patch))

# the frozen files that the patches apply to
ECO_FROZEN = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) designs/acrux_rsb.json

eco-src: $(ECO_SRC)/designs/acrux_rsb.json

# the design description of the copy names the patched files, relative to the project's root as sign-off reads it
$(ECO_SRC)/designs/acrux_rsb.json: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
		d["files"] = [root + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)

ECO_RTL = $(shell test -f $(ECO_SRC)/designs/acrux_rsb.json && python3 -c 'import json; \
	print(" ".join(json.load(open("$(ECO_SRC)/designs/acrux_rsb.json"))["files"]))')
ECO_NETLIST = $(ECO_BUILD)/synth/acrux_rsb.v

eco-synth: $(ECO_NETLIST)

# The views' sub-make runs the top's rules with the top's folder set to this change's, where the top's rules name
# this netlist and the ECO layout. These two rules stay out of it, so that each file has one recipe and the edit's
# inputs make no loop.
ifneq ($(TOP_BUILD),$(ECO_BUILD))

# the same script, constraints and slice view as the release's synthesis
$(ECO_NETLIST): $(ECO_SRC)/designs/acrux_rsb.json $(TOP_SDC) tools/synth/acrux_rsb.tcl $(ACRUX_SLICE_LIB)
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) tools/synth/acrux_rsb.tcl $(ECO_BUILD)/synth $(THREADS) $(TOP_SDC) $(ACRUX_SLICE_LIB) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/designs/acrux_rsb.json"))["files"]))') \
		> $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -A1 "^cells" $(ECO_BUILD)/synth/results.txt
endif

# the functional patch: the changed registers' cones from the new netlist, down to nets of the routed database
ECO_EDIT = $(ECO_BUILD)/edit/edit.tcl

eco-edit: $(ECO_EDIT)

ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(ECO_EDIT): $(ECO_NETLIST) $(TOP_NETLIST) $(TOP_FINAL)/acrux_rsb.def eco/cones.py $(ECO_DIR)/registers
	mkdir -p $(ECO_BUILD)/edit
	python3 eco/cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --routed $(TOP_FINAL)/acrux_rsb.v \
		--registers $(ECO_DIR)/registers --liberty $(ECO_LIBERTY) --macro-lef $(ACRUX_SLICE_LEF) \
		--edit $@ --summary $(ECO_BUILD)/edit/patch.txt

# the ECO on a copy of the release's routed database, then the stock flow's final report and GDS
ECO_WORK = $(abspath $(ECO_BUILD)/flow)
ECO_RESULTS = $(ECO_WORK)/results/asap7/acrux_rsb/base
ECO_FINAL = $(ECO_BUILD)/final
ECO_FLOW = $(MAKE) -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/acrux_rsb/config.mk) WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	ACRUX_NETLIST=$(abspath $(ECO_NETLIST)) \
	ACRUX_SLICE_LEF=$(ACRUX_SLICE_LEF) ACRUX_SLICE_LIB=$(ACRUX_SLICE_LIB) \
	ACRUX_SLICE_FAST_LIB=$(ACRUX_SLICE_FAST_LIB) ACRUX_SLICE_GDS=$(ACRUX_SLICE_GDS)

eco-layout: $(ECO_FINAL)/acrux_rsb.def

ifneq ($(TOP_BUILD),$(ECO_BUILD))
$(ECO_FINAL)/acrux_rsb.def: $(ECO_EDIT) eco/eco.tcl $(TOP_FINAL)/acrux_rsb.def
	rm -rf $(ECO_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	for sdc in 6_eco_start 6_1_fill 6_final; do cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$sdc.sdc; done
	start=$$(date +%s); \
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) ECO_EDIT=$(abspath $(ECO_EDIT)) ECO_OUT=$(abspath $(ECO_BUILD)/edit) \
		> $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/time.txt
	$(ECO_FLOW) do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 || (tail -30 $(ECO_BUILD)/final.log; exit 1)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/acrux_rsb.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/acrux_rsb.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/acrux_rsb.spef
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/acrux_rsb.def
	grep "^\[INFO ECO" $(ECO_BUILD)/eco.log
endif

# hand-off views of the ECO layout by the top's own rules, on the ECO's folders
eco-views: $(ECO_FINAL)/acrux_rsb.def
	$(MAKE) --no-print-directory top-views TOP_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/placed/acrux_rsb.def

# the change's whole sign-off; ECO_SIGNOFF_FLAGS=--record renews its figures in runs/signoff.csv
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
eco-signoff: eco-views
	signoff run signoff/acrux_rsb_eco.toml -j 8 $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/acrux_rsb_eco

# own checks on the ECO layout: scan shift, four-state reset, flat timing, idle power and IR at 1.25 times
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_BUILD=$(ECO_BUILD)/checks CHECK_TOP_DIR=$(ECO_FINAL) \
	CHECK_TOP_RTL="$(ECO_RTL)" CHECK_BENCH="$(addprefix $(ECO_SRC)/,rtl/rsb_pkg.sv tb/models/fakeregfile_128x64.sv \
	tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv)"

eco-checks: eco-check-layout eco-check-ir eco-check-spares

eco-check-layout: $(ECO_FINAL)/acrux_rsb.def
	@status=0; \
	for check in check-scan-top check-reset check-flat-timing check-power; do $(ECO_CHECKS) $$check || status=1; done; \
	exit $$status

# drop at 1.25 times the virus, from the slice's and the change's whole sign-off
eco-check-ir:
	python3 scripts/ir_scale.py --level signoff/rsb_slice.toml=$(CHECK_SLICE_SIGNOFF) \
		--level signoff/acrux_rsb_eco.toml=$(BUILD)/signoff/acrux_rsb_eco/report.json --scale 1.25 --limit-pct 3.0 \
		--sram fakeregfile_128x64=1.5

# the patched bench on the patched RTL, for continuous integration
eco-bench: eco-src
	signoff run signoff/acrux_rsb_eco.toml --only lock,design,bench --out $(BUILD)/ci/acrux_rsb_eco.bench

# the change's directed run on wrong designs, each of which it must fail: the release's RTL under the bench patch,
# and each fault patch of faults/ in place of the RTL patch; about 6 minutes, so it stays out of CI
ECO_FAULT_RUN ?= saturate

eco-bench-faults:
	ECO_BASE_PATCHES="$(ECO_BASE_PATCHES)" eco/bench_faults.sh $(ECO_BUILD)/faults $(THREADS) $(ECO_FAULT_RUN) \
		$(ECO_DIR)/tb.patch $(wildcard $(ECO_DIR)/faults/*.patch)

# picture of the ECO layout for the documents; generated here, committed as doc/images/acrux_rsb_eco_routed.png
eco-image: $(ECO_FINAL)/acrux_rsb.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_FINAL)/acrux_rsb.def SLICE_LEF=$(ACRUX_SLICE_LEF) \
		HIDDEN_LAYERS="M8 M9 V7 V8" IMAGE=$(abspath doc/images/acrux_rsb_eco_routed.png) \
		openroad -exit flow/acrux_rsb/image.tcl > $(ECO_BUILD)/image.log 2>&1 || (tail -20 $(ECO_BUILD)/image.log; exit 1)

# A metal-only change on the functional ECO's routed layout (make eco-layout), with the spare cells of the base
# layers: the change's RTL patch applies on top of its base change (eco/NAME/base), and its new logic is mapped onto
# spares and existing nets by eco/spare_map.py. No cell is added, removed, moved or resized.
#
#   make metal-edit     the new logic on spares, as an edit of connections, checked by simulation against the
#                       netlist of the doubly patched RTL
#   make metal-layout   the edit on the start's database, the changed nets routed on M2 to M5, every other wire
#                       and the base layers held; then GDS and the final reports by the stock flow's last steps
#   make metal-views    the top's hand-off views of the metal layout, each read back
#   make metal-signoff  everything above, then the change's whole sign-off (signoff/acrux_rsb_metal_eco.toml)
#   make metal-checks   the own checks that apply to the metal layout
.PHONY: metal-edit metal-layout metal-views metal-signoff metal-checks metal-check-layout metal-check-ir metal-check-flops metal-check-spares eco-check-spares \
	metal-bench metal-bench-faults metal-image metal-masks

METAL_ECO ?= bus_errors
METAL_BUILD = $(BUILD)/eco/$(METAL_ECO)
METAL_START = $(BUILD)/eco/$(ECO)/final
METAL_NETLIST = $(METAL_BUILD)/synth/acrux_rsb.v
METAL_EDIT = $(METAL_BUILD)/edit/edit.tcl
METAL_FINAL = $(METAL_BUILD)/final
METAL_RTL = $(shell test -f $(METAL_BUILD)/src/designs/acrux_rsb.json && python3 -c 'import json; \
	print(" ".join(json.load(open("$(METAL_BUILD)/src/designs/acrux_rsb.json"))["files"]))')

metal-edit: $(METAL_EDIT)

# the change's copy and synthesis by the rules above, run for that change; the views' sub-make, which runs the top's
# rules on the change's folders, leaves these rules out
ifneq ($(TOP_BUILD),$(METAL_BUILD))
ifneq ($(ECO),$(METAL_ECO))
$(METAL_NETLIST): $(wildcard eco/$(METAL_ECO)/*.patch) $(ECO_FROZEN) $(TOP_SDC) tools/synth/acrux_rsb.tcl $(ACRUX_SLICE_LIB)
	$(MAKE) --no-print-directory eco-synth ECO=$(METAL_ECO)
endif

METAL_MAP = python3 eco/spare_map.py --start $(METAL_START)/acrux_rsb.v --start-def $(METAL_START)/acrux_rsb.def \
	--new $(METAL_NETLIST) --registers eco/$(METAL_ECO)/registers --liberty $(ECO_LIBERTY) \
	--macro-lef $(ACRUX_SLICE_LEF) --constant scan_en=0 --constant test_mode=0 --clock hclk \
	--work $(METAL_BUILD)/edit/map --edit $(METAL_EDIT).new --summary $(METAL_BUILD)/edit/patch.txt \
	--frozen $(METAL_BUILD)/edit/frozen.toml --avoid $(METAL_BUILD)/edit/avoid.txt

$(METAL_EDIT): $(METAL_NETLIST) $(METAL_START)/acrux_rsb.def eco/spare_map.py eco/cones.py eco/$(METAL_ECO)/registers
	rm -rf $(METAL_BUILD)/edit
	mkdir -p $(METAL_BUILD)/edit
	$(METAL_MAP)
	mv $@.new $@
endif

-include eco/metal.mk

# hand-off views of the metal layout by the top's own rules, on the change's folders
metal-views: $(METAL_FINAL)/acrux_rsb.def
	$(MAKE) --no-print-directory top-views TOP_BUILD=$(METAL_BUILD) -o $(METAL_BUILD)/placed/acrux_rsb.def

# the change's whole sign-off; METAL_SIGNOFF_FLAGS=--record renews its figures in runs/signoff.csv
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
metal-signoff: metal-views
	signoff run signoff/acrux_rsb_metal_eco.toml -j 8 $(METAL_SIGNOFF_FLAGS) --out $(BUILD)/signoff/acrux_rsb_metal_eco

# own checks on the metal layout: scan shift, four-state reset, flat timing, idle power, the new flops' hold and
# clock slew, and IR at 1.25 times
METAL_CHECKS = $(MAKE) --no-print-directory CHECK_BUILD=$(METAL_BUILD)/checks CHECK_TOP_DIR=$(METAL_FINAL) \
	CHECK_TOP_RTL="$(METAL_RTL)" CHECK_BENCH="$(addprefix $(METAL_BUILD)/src/,rtl/rsb_pkg.sv \
	tb/models/fakeregfile_128x64.sv tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv)"

metal-checks: metal-check-layout metal-check-flops metal-check-ir metal-check-spares

metal-check-layout: $(METAL_FINAL)/acrux_rsb.def
	@status=0; \
	for check in check-scan-top check-reset check-flat-timing check-power; do $(METAL_CHECKS) $$check || status=1; done; \
	exit $$status

# hold at FF and clock slew at TT of the spare flops that the change put to use; both corners run, then the target
# fails if one did
METAL_MAX_CLOCK_SLEW_PS ?= 60
METAL_FLOPS = FLOPS_CORNER=$(1) FLOPS_LIBS="$(call CHECK_CORNER_LIBS,$(1))" FLOPS_SLICE_LIB=$(dir $(ACRUX_SLICE_LIB))rsb_slice_$(2).lib \
	FLOPS_NETLIST=$(METAL_FINAL)/acrux_rsb.v FLOPS_SPEF=$(METAL_FINAL)/acrux_rsb.spef FLOPS_SDC=constraints/acrux_rsb.func.sdc \
	FLOPS_NAMES="$$(python3 -c 'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]))' \
	$(METAL_BUILD)/edit/frozen.toml)" FLOPS_MAX_SLEW_PS=$(METAL_MAX_CLOCK_SLEW_PS) \
	timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/flop_check.tcl > $(METAL_BUILD)/checks/flops/$(1).log 2>&1

metal-check-flops: $(METAL_FINAL)/acrux_rsb.def
	@mkdir -p $(METAL_BUILD)/checks/flops
	@status=0; \
	$(call METAL_FLOPS,FF,fast) || status=1; \
	$(call METAL_FLOPS,TT,typical) || status=1; \
	for corner in FF TT; do \
		grep -h '^FLOPS\|^FIGURE' $(METAL_BUILD)/checks/flops/$$corner.log || { echo "FLOPS ERROR $$corner wrote no result"; status=1; }; \
	done; \
	exit $$status

# drop at 1.25 times the virus, from the slice's and the change's whole sign-off
metal-check-ir:
	python3 scripts/ir_scale.py --level signoff/rsb_slice.toml=$(CHECK_SLICE_SIGNOFF) \
		--level signoff/acrux_rsb_metal_eco.toml=$(BUILD)/signoff/acrux_rsb_metal_eco/report.json --scale 1.25 \
		--limit-pct 3.0 --sram fakeregfile_128x64=1.5

# the doubly patched bench on the doubly patched RTL, for continuous integration
metal-bench:
	$(MAKE) --no-print-directory eco-src ECO=$(METAL_ECO)
	signoff run signoff/acrux_rsb_metal_eco.toml --only lock,design,bench --out $(BUILD)/ci/acrux_rsb_metal_eco.bench

# the change's directed run on wrong designs, each of which it must fail: release 1.2's RTL (the base change)
# under the change's bench patch, and each fault patch of the change
METAL_FAULT_RUN ?= reset_ahb,bus_errors

metal-bench-faults:
	$(MAKE) --no-print-directory eco-bench-faults ECO=$(METAL_ECO) ECO_FAULT_RUN=$(METAL_FAULT_RUN)

# picture of the metal layout about the register block: spares in red, those the change used in blue, cells whose
# pins moved in green, the changed nets' wires in black; generated here, committed as
# doc/images/acrux_rsb_metal_eco.png
metal-image: metal-masks
	python3 scripts/spare_picture.py --def $(METAL_FINAL)/acrux_rsb.def --lef $(CHECK_KIT)/lef $(ACRUX_SLICE_LEF) \
		--used $(METAL_BUILD)/edit/map/used.txt --pins $(METAL_BUILD)/edit/map/pins.txt \
		--nets $(METAL_BUILD)/checks/changed_nets.txt --window 250 80 350 150 --width 1600 \
		--out doc/images/acrux_rsb_metal_eco.png

# the masks that the metal-only change touched, for its record: routing compared net by net with the start's
metal-masks: $(METAL_FINAL)/acrux_rsb.def
	mkdir -p $(METAL_BUILD)/checks
	python3 scripts/mask_diff.py $(METAL_START)/acrux_rsb.def $(METAL_FINAL)/acrux_rsb.def \
		--nets $(METAL_BUILD)/checks/changed_nets.txt

# the spares of the ECO layouts held to the plan: all unused in the functional ECO's, all but the metal-only
# change's own in its layout
eco-check-spares: $(ECO_FINAL)/acrux_rsb.def
	@$(call SPARES_CHECK,$(ECO_FINAL)/acrux_rsb.def,$(ACRUX_SLICE_LEF),,$(ECO_BUILD)/checks/spares.log)

metal-check-spares: $(METAL_FINAL)/acrux_rsb.def
	@$(call SPARES_CHECK,$(METAL_FINAL)/acrux_rsb.def,$(ACRUX_SLICE_LEF),$(METAL_BUILD)/edit/map/used.txt,$(METAL_BUILD)/checks/spares.log)
