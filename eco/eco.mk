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
ECO_PATCHES = $(wildcard $(ECO_DIR)/*.patch)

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
ECO_SIGNOFF_FLAGS ?=
eco-signoff: eco-views
	signoff run signoff/acrux_rsb_eco.toml -j 8 $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/acrux_rsb_eco

# own checks on the ECO layout: scan shift, four-state reset, flat timing, idle power and IR at 1.25 times
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_BUILD=$(ECO_BUILD)/checks CHECK_TOP_DIR=$(ECO_FINAL) \
	CHECK_TOP_RTL="$(ECO_RTL)" CHECK_BENCH="$(addprefix $(ECO_SRC)/,rtl/rsb_pkg.sv tb/models/fakeregfile_128x64.sv \
	tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv)"

eco-checks: eco-check-layout eco-check-ir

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
	eco/bench_faults.sh $(ECO_BUILD)/faults $(THREADS) $(ECO_FAULT_RUN) $(ECO_DIR)/tb.patch \
		$(wildcard $(ECO_DIR)/faults/*.patch)

# picture of the ECO layout for the documents; generated here, committed as doc/images/acrux_rsb_eco_routed.png
eco-image: $(ECO_FINAL)/acrux_rsb.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_FINAL)/acrux_rsb.def SLICE_LEF=$(ACRUX_SLICE_LEF) \
		HIDDEN_LAYERS="M8 M9 V7 V8" IMAGE=$(abspath doc/images/acrux_rsb_eco_routed.png) \
		openroad -exit flow/acrux_rsb/image.tcl > $(ECO_BUILD)/image.log 2>&1 || (tail -20 $(ECO_BUILD)/image.log; exit 1)
