# The 900 MHz speed grade: the rules of both levels with the grade's constraints, design descriptions and sign-off
# configurations, into a build folder of its own beside the 800 MHz part's. The grade has release 1.2's function,
# so its top is synthesized from the copy with eco/saturating_counters applied, and both levels are judged by that
# change's bench at the grade's period.
.PHONY: grade-designs signoff-900 checks-900 figures-900 views-900 image-900 ci-bench-900

GRADE_PERIOD_NS = 1.111
GRADE_FOLDER = build/grade_900

ifneq ($(GRADE),)
GRADE_SUFFIX = _$(GRADE)
GRADE_SOURCE = $(BUILD)/eco/saturating_counters/src
TOP_DESIGN = $(BUILD)/designs/acrux_rsb$(GRADE_SUFFIX).json
CHECK_TOP_RTL = $(shell test -f $(TOP_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
CHECK_BENCH = $(addprefix $(GRADE_SOURCE)/,rtl/rsb_pkg.sv tb/models/fakeregfile_128x64.sv tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv)
CHECK_PERIOD_NS = $(GRADE_PERIOD_NS)
CHECK_MIN_SETUP_PS = 0
CHECK_MAX_FULL_MW =
CHECK_MAX_IDLE_MW =

# design descriptions of the grade: the copy's, with the core clock's period and target at the grade's
grade-designs: $(BUILD)/designs/rsb_slice$(GRADE_SUFFIX).json $(BUILD)/designs/acrux_rsb$(GRADE_SUFFIX).json

$(BUILD)/designs/%$(GRADE_SUFFIX).json: $(BUILD)/eco/saturating_counters/src/designs/acrux_rsb.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(GRADE_SOURCE)/designs/$*.json $@ --root $(GRADE_SOURCE) --period-ns $(GRADE_PERIOD_NS)
endif

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_FOLDER) GRADE=900

# both levels from a clean checkout to GDS and their views, each level's whole sign-off, then the own checks
signoff-900:
	$(GRADE_MAKE) grade-designs
	$(GRADE_MAKE) slice-final slice-views
	signoff run signoff/rsb_slice_900.toml -j 8 --out $(GRADE_FOLDER)/signoff/rsb_slice_900
	$(GRADE_MAKE) top-final top-views
	signoff run signoff/acrux_rsb_900.toml -j 8 --out $(GRADE_FOLDER)/signoff/acrux_rsb_900
	$(GRADE_MAKE) checks
	$(GRADE_MAKE) figures

checks-900 figures-900 views-900: %-900:
	$(GRADE_MAKE) grade-designs
	$(GRADE_MAKE) $*

image-900:
	$(GRADE_MAKE) grade-designs
	$(GRADE_MAKE) slice-final top-final

# lock, design descriptions and the bench of each level at the grade's period, for continuous integration
ci-bench-900:
	$(GRADE_MAKE) grade-designs
	signoff run signoff/rsb_slice_900.toml --only lock,design,bench --out $(GRADE_FOLDER)/ci/rsb_slice_900.bench
	signoff run signoff/acrux_rsb_900.toml --only lock,design,bench --out $(GRADE_FOLDER)/ci/acrux_rsb_900.bench
