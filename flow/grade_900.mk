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

# any rule of the part, made for the grade
%-900: % ;

# design descriptions of the grade: the copy's, with the core clock's period and target at the grade's
grade-designs: $(BUILD)/designs/rsb_slice$(GRADE_SUFFIX).json $(BUILD)/designs/acrux_rsb$(GRADE_SUFFIX).json

$(BUILD)/designs/%$(GRADE_SUFFIX).json: $(GRADE_SOURCE)/designs/acrux_rsb.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(GRADE_SOURCE)/designs/$*.json $@ --root $(GRADE_SOURCE) --period-ns $(GRADE_PERIOD_NS)

# both levels from a clean checkout to GDS and their views, each level's whole sign-off, then the own checks
signoff-900:
	$(MAKE) slice-final slice-views
	signoff run signoff/rsb_slice_900.toml -j 8 --out $(BUILD)/signoff/rsb_slice_900
	$(MAKE) top-final top-views
	signoff run signoff/acrux_rsb_900.toml -j 8 --out $(BUILD)/signoff/acrux_rsb_900
	$(MAKE) checks
	$(MAKE) figures

# lock, design descriptions and the bench of each level at the grade's period, for continuous integration
ci-bench-900:
	signoff run signoff/rsb_slice_900.toml --only lock,design,bench --out $(BUILD)/ci/rsb_slice_900.bench
	signoff run signoff/acrux_rsb_900.toml --only lock,design,bench --out $(BUILD)/ci/acrux_rsb_900.bench

# the grade's own settings and hooks of each level start its layout again
$(BUILD)/rsb_slice/placed/rsb_slice.def: flow/grade_900.mk flow/rsb_slice/grade_900.mk $(wildcard flow/rsb_slice/grade_900/*.tcl)
$(BUILD)/acrux_rsb/placed/acrux_rsb.def: flow/grade_900.mk flow/acrux_rsb/grade_900.mk $(wildcard flow/acrux_rsb/grade_900/*.tcl)
