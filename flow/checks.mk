# the project's own checks beside sign-off: scan shift, unknown outputs after reset, flat timing, SLVT share,
# idle and full-load power, and IR drop at 1.25 times the power virus
.PHONY: checks check-scan-slice check-scan-top check-reset check-flat-timing check-vt check-power check-ir check-simulator

CHECK_BUILD = $(BUILD)/checks
CHECK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODEL = tb/models/fakeregfile_128x64.sv
CHECK_TIMEOUT ?= 3600

# each level's final netlist and layout once its flow writes the netlist, else the placed ones
CHECK_SLICE_DIR ?= $(if $(wildcard $(BUILD)/rsb_slice/final/rsb_slice.v),$(BUILD)/rsb_slice/final,$(BUILD)/rsb_slice/placed)
CHECK_TOP_DIR ?= $(if $(wildcard $(BUILD)/acrux_rsb/final/acrux_rsb.v),$(BUILD)/acrux_rsb/final,$(BUILD)/acrux_rsb/placed)
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_DIR)/rsb_slice.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/acrux_rsb.v
CHECK_SLICE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsb_slice.json"))["files"]))')
CHECK_TOP_RTL ?= rtl/rsb_pkg.sv $(filter-out rtl/rsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

checks: check-scan-slice check-scan-top check-reset check-flat-timing check-vt check-power check-ir check-spares

# the simulator's command lines are tool variables of tools/tools.mk
check-simulator:
	@test -n "$(SIM_CHECK)" -a -n "$(SIM_CHECK_NETLIST)" -a -n "$(SIM_CHECK_DUMP)" \
		|| { echo "tools/tools.mk sets no SIM_CHECK, SIM_CHECK_NETLIST or SIM_CHECK_DUMP"; exit 1; }

# scan shift through the eight slice chains and the seventeen top chains
check-scan-slice: check-simulator
	python3 scripts/scan_shift.py --netlist $(CHECK_SLICE_NETLIST) --top rsb_slice --chains 8 \
		--harness scripts/harness/scan_slice.sv --source $(CHECK_MACRO_MODEL) --source scripts/harness/scan_checker.sv \
		--models $(CHECK_MODELS) --simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --timeout $(CHECK_TIMEOUT) \
		--work $(CHECK_BUILD)/scan_slice --key scan_failing_chains_rsb_slice

check-scan-top: check-simulator
	python3 scripts/scan_shift.py --netlist $(CHECK_TOP_NETLIST) --top acrux_rsb --chains 17 \
		--block rsb_slice=$(CHECK_SLICE_NETLIST):8 \
		--harness scripts/harness/scan_top.sv --source $(CHECK_MACRO_MODEL) --source scripts/harness/scan_checker.sv \
		--models $(CHECK_MODELS) --simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --timeout $(CHECK_TIMEOUT) \
		--work $(CHECK_BUILD)/scan_top --key scan_failing_chains_acrux_rsb

# four-state runs through both resets, on the RTL and the netlists of each level; every run goes, then the
# target fails if one did
RESET_CHECK = python3 scripts/reset_xcheck.py --harness scripts/harness/reset_$(1).sv --source $(CHECK_MACRO_MODEL) \
	--models $(CHECK_MODELS) --timeout $(CHECK_TIMEOUT) --work $(CHECK_BUILD)/reset_$(1)_$(2) --key reset_unknown_$(3)_$(2)

check-reset: check-simulator
	@status=0; \
	$(call RESET_CHECK,slice,rtl,rsb_slice) --simulator "$(SIM_CHECK)" --design $(CHECK_SLICE_RTL) || status=1; \
	$(call RESET_CHECK,slice,netlist,rsb_slice) --simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --package rtl/rsb_pkg.sv \
		--design $(CHECK_SLICE_NETLIST) || status=1; \
	$(call RESET_CHECK,top,rtl,acrux_rsb) --simulator "$(SIM_CHECK)" --design $(CHECK_TOP_RTL) || status=1; \
	$(call RESET_CHECK,top,netlist,acrux_rsb) --simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --package rtl/rsb_pkg.sv \
		--design $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) || status=1; \
	exit $$status

# flat timing of the top with the slices' routed netlists and parasitics, one corner a session; both corners run,
# then the target fails if one did. Setup keeps the guard band that later ECOs need.
CHECK_MIN_SETUP_PS ?= 25
CHECK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(CHECK_NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
	$(CHECK_NLDM)/fakeregfile_128x64.lib
FLAT_TIMING = FLAT_CORNER=$(1) FLAT_MIN_SETUP_PS=$(CHECK_MIN_SETUP_PS) FLAT_LIBS="$(call CHECK_CORNER_LIBS,$(1))" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	FLAT_SDC=constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc FLAT_REPORT=$(CHECK_BUILD)/flat_timing/$(1).txt \
	timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_BUILD)/flat_timing/$(1).log 2>&1

check-flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@status=0; \
	for corner in SS FF; do rm -f $(CHECK_BUILD)/flat_timing/$$corner.txt; done; \
	$(call FLAT_TIMING,SS) || status=1; \
	$(call FLAT_TIMING,FF) || status=1; \
	for corner in SS FF; do \
		grep -h '^FIGURE\|^FLAT [A-Z]' $(CHECK_BUILD)/flat_timing/$$corner.log || echo "FLAT ERROR $$corner wrote no result"; \
	done; \
	exit $$status

# SLVT share of each level's cells and of the whole design
check-vt:
	python3 scripts/vt_share.py $(CHECK_TOP_NETLIST) --block $(CHECK_SLICE_NETLIST)

# idle and full-load standard-cell power from the testbench's idle and workload runs on the netlists; with no
# SPEF of both levels, the wires are estimated from the placed DEFs and the figures say so
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_TYPICAL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) $(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib
CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeregfile_128x64.lef
# the slice's abstract that the top's layout was made with
CHECK_SLICE_LEF ?= $(ACRUX_SLICE_LEF)
CHECK_SLICE_DEF ?= $(CHECK_SLICE_DIR)/rsb_slice.def
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/acrux_rsb.def
CHECK_SLICE_SPEF ?= $(CHECK_SLICE_DIR)/rsb_slice.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/acrux_rsb.spef
CHECK_BENCH ?= rtl/rsb_pkg.sv $(CHECK_MACRO_MODEL) tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv

# Release 1.2's bounds: full load 5% under release 1.0's 71.7 mW, and idle no higher than its 3.74 mW. The
# figures of each level are also given by group of cells.
CHECK_MAX_FULL_MW ?= 68.1
CHECK_MAX_IDLE_MW ?= 3.74
CHECK_PERIOD_NS ?= 1.25

check-power: check-simulator
	python3 scripts/power.py --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
		--top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) $(if $(CHECK_TOP_DEF),--top-def $(CHECK_TOP_DEF)) --slice-def $(CHECK_SLICE_DEF) \
		--lef $(CHECK_LEFS) $(if $(CHECK_TOP_DEF),$(CHECK_SLICE_LEF)) --rc $(CHECK_KIT)/setRC.tcl --liberty $(CHECK_TYPICAL_LIBS) \
		--sdc constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc --period-ns $(CHECK_PERIOD_NS) --bench $(CHECK_BENCH) --models $(CHECK_MODELS) \
		--simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --dump-option="$(SIM_CHECK_DUMP)" --timeout $(CHECK_TIMEOUT) \
		--work $(CHECK_BUILD)/power --groups $(if $(CHECK_MAX_FULL_MW),--max-full-mw $(CHECK_MAX_FULL_MW)) \
		$(if $(CHECK_MAX_IDLE_MW),--max-idle-mw $(CHECK_MAX_IDLE_MW))

# IR drop of both levels at 1.25 times the power virus, from each level's whole sign-off run
CHECK_SLICE_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/rsb_slice$(GRADE_SUFFIX)/report.json $(BUILD)/rsb_slice/signoff/report.json) \
	$(BUILD)/signoff/rsb_slice$(GRADE_SUFFIX)/report.json)
CHECK_TOP_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/acrux_rsb$(GRADE_SUFFIX)/report.json $(BUILD)/acrux_rsb/signoff/report.json) \
	$(BUILD)/signoff/acrux_rsb$(GRADE_SUFFIX)/report.json)

check-ir:
	python3 scripts/ir_scale.py --level signoff/rsb_slice$(GRADE_SUFFIX).toml=$(CHECK_SLICE_SIGNOFF) \
		--level signoff/acrux_rsb$(GRADE_SUFFIX).toml=$(CHECK_TOP_SIGNOFF) --scale 1.25 --limit-pct 3.0 \
		--sram fakeregfile_128x64=1.5

# figures for the documents, not checks: placed cells of both levels and the whole block, the top's clock
# arrivals with the wake flops apart, and the hold at its scan inputs, at both corners
.PHONY: figures
figures:
	@mkdir -p $(CHECK_BUILD)/figures
	python3 scripts/cell_counts.py --slice $(CHECK_SLICE_DEF) --top $(CHECK_TOP_DEF) --netlist $(BUILD)/acrux_rsb/synth/acrux_rsb.v \
		| tee $(CHECK_BUILD)/figures/cells.txt
	@for corner in SS FF; do \
		CLOCK_CORNER=$$corner CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CHECK_TOP_SPEF) \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/clock_figures.tcl > $(CHECK_BUILD)/figures/clock_$$corner.txt 2>&1 \
		|| { tail -5 $(CHECK_BUILD)/figures/clock_$$corner.txt; exit 1; }; \
		grep -v '^CLOCK read' $(CHECK_BUILD)/figures/clock_$$corner.txt; \
		SCAN_CORNER=$$corner SCAN_TOP_NETLIST=$(CHECK_TOP_NETLIST) SCAN_TOP_SPEF=$(CHECK_TOP_SPEF) \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/scan_input_hold.tcl > $(CHECK_BUILD)/figures/scan_hold_$$corner.txt 2>&1 \
		|| { tail -5 $(CHECK_BUILD)/figures/scan_hold_$$corner.txt; exit 1; }; \
		grep '^SCAN\|^FIGURE' $(CHECK_BUILD)/figures/scan_hold_$$corner.txt; \
	done

# the spare plan's reach table (design specification, section Spare cells) on the final layouts: x1 gates at SS
# take about 25 ps at light load and 1.12 ps for each um of wire (6.5 ps/fF on 0.173 fF/um), and the guard band
# is the 25 ps that flat timing keeps for ECOs
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(CHECK_BUILD)/spare_reach
	REACH_LIBS="$(call CHECK_CORNER_LIBS,SS)" REACH_TOP_NETLIST=$(CHECK_TOP_NETLIST) REACH_TOP_SPEF=$(CHECK_TOP_SPEF) \
		REACH_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) REACH_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
		REACH_SDC=constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc REACH_REPORT=$(CHECK_BUILD)/spare_reach/endpoints_SS.txt \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/spare_reach.tcl > $(CHECK_BUILD)/spare_reach/sta.log 2>&1 \
		|| { tail -5 $(CHECK_BUILD)/spare_reach/sta.log; exit 1; }
	python3 scripts/spare_reach.py $(CHECK_BUILD)/spare_reach/endpoints_SS.txt --gate-ps 25 --wire-ps-per-um 1.12 \
		--guard-ps $(CHECK_MIN_SETUP_PS) --grid 'slice:*:24' --grid slice:u_pipe:10 --grid slice:u_scheduler:10 \
		--grid 'top:*:40' --grid top:u_regs:9 --grid top:u_fetch_merge:10

# pictures of both levels with their spares marked; generated here, committed as doc/images/*_spares.png
.PHONY: spare-images
spare-images:
	python3 scripts/spare_picture.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_KIT)/lef --width 1400 \
		--out doc/images/rsb_slice_spares.png
	python3 scripts/spare_picture.py --def $(CHECK_TOP_DEF) --lef $(CHECK_KIT)/lef $(CHECK_SLICE_LEF) --width 2400 \
		--out doc/images/acrux_rsb_spares.png

# every spare module of both routed levels held to the plan: ties, open outputs, nothing else on the tie nets
.PHONY: check-spares
SPARES_CHECK = mkdir -p $(dir $(4)); SPARES_DEF=$(1) SPARES_LEFS="$(2)" SPARES_USED=$(3) $(PNR) -exit scripts/check_spares.tcl \
	> $(4) 2>&1; status=$$?; grep '^SPARES\|^FIGURE' $(4) || echo "SPARES ERROR no result in $(4)"; exit $$status

check-spares:
	@$(call SPARES_CHECK,$(CHECK_SLICE_DEF),,,$(CHECK_BUILD)/spares/rsb_slice.log)
	@$(call SPARES_CHECK,$(CHECK_TOP_DEF),$(CHECK_SLICE_LEF),,$(CHECK_BUILD)/spares/acrux_rsb.log)
