# The 900 MHz speed grade on the outlines of the 800 MHz part. It has release 1.2's function, so its top is
# synthesized from the copy with eco/saturating_counters applied, and both levels are judged by that change's bench
# at the grade's period.
.PHONY: grade-designs signoff-900 ci-bench-900

GRADE_SUFFIX = _$(GRADE)
GRADE_PERIOD_NS = 1.111
GRADE_SOURCE = $(BUILD)/eco/saturating_counters/src
TOP_DESIGN = $(BUILD)/designs/acrux_rsb$(GRADE_SUFFIX).json
CHECK_TOP_RTL = $(shell test -f $(TOP_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
CHECK_BENCH = $(addprefix $(GRADE_SOURCE)/,rtl/rsb_pkg.sv tb/models/fakeregfile_128x64.sv tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv)
CHECK_PERIOD_NS = $(GRADE_PERIOD_NS)
CHECK_MIN_SETUP_PS = 0
CHECK_MAX_FULL_MW =
CHECK_MAX_IDLE_MW =

# The part's top rules read the top's design description when make starts, before grade-designs writes the
# grade's, so they read it only once it exists.
override TOP_RTL = $(shell test -f $(TOP_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')

# any rule of the part, made for the grade
%-900: % ;

# design descriptions of the grade: the copy's, with the core clock's period and target at the grade's
grade-designs: $(BUILD)/designs/rsb_slice$(GRADE_SUFFIX).json $(BUILD)/designs/acrux_rsb$(GRADE_SUFFIX).json

$(BUILD)/designs/%$(GRADE_SUFFIX).json: $(GRADE_SOURCE)/designs/acrux_rsb.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(GRADE_SOURCE)/designs/$*.json $@ --root $(GRADE_SOURCE) --period-ns $(GRADE_PERIOD_NS) \
		--sdc-suffix $(GRADE_SUFFIX)

# both levels from a clean checkout to GDS and their views, each level's whole sign-off, then the own checks
signoff-900:
	$(MAKE) slice-final slice-views
	signoff run signoff/rsb_slice_900.toml -j 8 --out $(BUILD)/signoff/rsb_slice_900
	$(MAKE) top-final top-views
	signoff run signoff/acrux_rsb_900.toml -j 8 --out $(BUILD)/signoff/acrux_rsb_900
	$(MAKE) checks
	$(MAKE) figures-900

# lock, design descriptions and the bench of each level at the grade's period, for continuous integration
ci-bench-900:
	signoff run signoff/rsb_slice_900.toml --only lock,design,bench --out $(BUILD)/ci/rsb_slice_900.bench
	signoff run signoff/acrux_rsb_900.toml --only lock,design,bench --out $(BUILD)/ci/acrux_rsb_900.bench

# the grade's own settings and hooks of each level start its layout again
$(BUILD)/rsb_slice/placed/rsb_slice.def: flow/grade_900.mk flow/rsb_slice/grade_900.mk $(wildcard flow/rsb_slice/grade_900/*.tcl)
$(BUILD)/acrux_rsb/placed/acrux_rsb.def: flow/grade_900.mk flow/acrux_rsb/grade_900.mk $(wildcard flow/acrux_rsb/grade_900/*.tcl)

# endpoints within 150 ps of failing at each view (slice, top on the slice's view, flat), classed by function, at
# SS for setup and FF for hold; GRADE_PATHS_FROM times another build's layouts, such as release 1.2's
GRADE_PATHS_FROM ?= $(BUILD)
GRADE_PATHS_OUT = $(BUILD)/checks/grade_paths

grade-paths:
	@mkdir -p $(GRADE_PATHS_OUT)
	@status=0; \
	for run in slice:SS:setup slice:FF:hold top:SS:setup top:FF:hold flat:SS:setup flat:FF:hold; do \
		view=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); check=$${run##*:}; \
		sdc=constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc; skip=wake_q; \
		if [ $$view = slice ]; then sdc=constraints/rsb_slice$(GRADE_SUFFIX).func.sdc; skip='^$$'; fi; \
		if [ $$corner = SS ]; then libs="$(call CHECK_CORNER_LIBS,SS)"; model=slow; else libs="$(call CHECK_CORNER_LIBS,FF)"; model=fast; fi; \
		SIGNOFF_MODE=1 GRADE_VIEW=$$view GRADE_CORNER=$$corner GRADE_CHECK=$$check GRADE_LIBS="$$libs" GRADE_SDC=$$sdc \
		GRADE_SLICE_NETLIST=$(GRADE_PATHS_FROM)/rsb_slice/final/rsb_slice.v GRADE_SLICE_SPEF=$(GRADE_PATHS_FROM)/rsb_slice/final/rsb_slice.spef \
		GRADE_SLICE_VIEW=$(GRADE_PATHS_FROM)/rsb_slice/views/rsb_slice_$$model.lib \
		GRADE_TOP_NETLIST=$(GRADE_PATHS_FROM)/acrux_rsb/final/acrux_rsb.v GRADE_TOP_SPEF=$(GRADE_PATHS_FROM)/acrux_rsb/final/acrux_rsb.spef \
		GRADE_REPORT=$(GRADE_PATHS_OUT)/$${view}_$${corner}_$${check}.txt GRADE_CLOCK_SKIP=$$skip GRADE_SLACK_MAX_PS=150 \
		GRADE_THREADS=$(THREADS) timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/grade_paths.tcl \
		> $(GRADE_PATHS_OUT)/$${view}_$${corner}_$${check}.log 2>&1 || status=1; \
		grep -v "^Warning" $(GRADE_PATHS_OUT)/$${view}_$${corner}_$${check}.txt | head -30; \
	done; exit $$status

# drop maps of both levels on the grade's virus, from each level's whole sign-off; red is the level's share of
# the limit at 1x (0.3% and 2.1% of 0.7 V)
.PHONY: ir-maps
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py --ir $(BUILD)/signoff/rsb_slice$(GRADE_SUFFIX)/ir --def $(BUILD)/rsb_slice/final/rsb_slice.def \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --full-scale-mv 2.1 \
		--out doc/images/rsb_slice$(GRADE_SUFFIX)_ir.png
	$(PYTHON_EXE) scripts/ir_map.py --ir $(BUILD)/signoff/acrux_rsb$(GRADE_SUFFIX)/ir --def $(BUILD)/acrux_rsb/final/acrux_rsb.def \
		--lef $(BUILD)/rsb_slice/views/rsb_slice.lef --full-scale-mv 14.7 --out doc/images/acrux_rsb$(GRADE_SUFFIX)_ir.png

# leakage of each level's cells by threshold voltage at TT, the sign-off power corner, on the grade's netlists or,
# with LEAKAGE_FROM, on another build's
LEAKAGE_FROM ?= $(BUILD)
.PHONY: vt-leakage
vt-leakage:
	LEAKAGE_LIBERTY="$(call CHECK_CORNER_LIBS,TT)" \
		LEAKAGE_NETLISTS="$(LEAKAGE_FROM)/rsb_slice/final/rsb_slice.v $(LEAKAGE_FROM)/acrux_rsb/final/acrux_rsb.v" \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/vt_leakage.tcl 2>&1 | grep "^LEAKAGE"

# The part's figures read the slice's views and the constraints at the part's paths, so the grade names its own.
# The same figures: placed cells of both levels and the whole block, the top's clock arrivals with the wake flops
# apart, and the hold at its scan inputs, at both corners.
figures-900:
	@mkdir -p $(CHECK_BUILD)/figures
	python3 scripts/cell_counts.py --slice $(CHECK_SLICE_DEF) --top $(CHECK_TOP_DEF) --netlist $(BUILD)/acrux_rsb/synth/acrux_rsb.v \
		--slice-lef $(BUILD)/rsb_slice/views/rsb_slice.lef | tee $(CHECK_BUILD)/figures/cells.txt
	@for corner in SS FF; do \
		view=$(BUILD)/rsb_slice/views/rsb_slice_$$(test $$corner = SS && echo slow || echo fast).lib; \
		CLOCK_CORNER=$$corner CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CHECK_TOP_SPEF) \
		CLOCK_SLICE_VIEW=$$view CLOCK_SDC=constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/clock_figures.tcl > $(CHECK_BUILD)/figures/clock_$$corner.txt 2>&1 \
		|| { tail -5 $(CHECK_BUILD)/figures/clock_$$corner.txt; exit 1; }; \
		grep -v '^CLOCK read' $(CHECK_BUILD)/figures/clock_$$corner.txt; \
		SCAN_CORNER=$$corner SCAN_TOP_NETLIST=$(CHECK_TOP_NETLIST) SCAN_TOP_SPEF=$(CHECK_TOP_SPEF) \
		SCAN_SLICE_VIEW=$$view SCAN_SDC=constraints/acrux_rsb$(GRADE_SUFFIX).func.sdc \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/scan_input_hold.tcl > $(CHECK_BUILD)/figures/scan_hold_$$corner.txt 2>&1 \
		|| { tail -5 $(CHECK_BUILD)/figures/scan_hold_$$corner.txt; exit 1; }; \
		grep '^SCAN\|^FIGURE' $(CHECK_BUILD)/figures/scan_hold_$$corner.txt; \
	done
