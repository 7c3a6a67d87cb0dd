# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 4

# installed flow and the Python that has the layout module, unless the environment names others
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

.PHONY: all lint bench model signoff clean ci ci-bench-slice ci-bench-top

all: bench

include tools/tools.mk
-include flow/spares.mk
-include flow/grade.mk
-include tb/bench.mk
-include model/model.mk
-include flow/rsb_slice.mk
-include flow/acrux_rsb.mk
-include flow/checks.mk
-include scripts/diagnosis.mk
-include eco/eco.mk

# continuous integration
CI_STEPS = model-rates ci-bench-slice ci-bench-top+ci-bench-900 eco-bench+metal-bench slice-synth slice-place slice-equiv slice-early slice-floorplan-check slice-spare-fault top-early

ci:
	scripts/ci.sh $(CI_STEPS)

ci-bench-slice:
	signoff run signoff/rsb_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/rsb_slice.bench

ci-bench-top:
	signoff run signoff/acrux_rsb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/acrux_rsb.bench

# every level from a clean checkout to GDS and its hand-off views read back, each level's whole sign-off and the
# own checks; then the functional ECO on the routed top and the metal-only ECO on that, each with its whole
# sign-off and own checks
# SIGNOFF_FLAGS=--record renews every level's figures in runs/signoff.csv, for a release whose layouts changed.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

signoff:
	$(MAKE) slice-final slice-views
	signoff run signoff/rsb_slice.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rsb_slice
	$(MAKE) top-final top-views
	signoff run signoff/acrux_rsb.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/acrux_rsb
	$(MAKE) checks
	$(MAKE) figures
	$(MAKE) eco-signoff
	$(MAKE) eco-checks
	$(MAKE) metal-signoff
	$(MAKE) metal-checks

clean:
	rm -rf $(BUILD)/*
