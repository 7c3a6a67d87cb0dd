# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 4

.PHONY: all lint bench model signoff clean ci ci-bench-slice ci-bench-top

all: bench

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/rsb_slice.mk
-include flow/acrux_rsb.mk
-include flow/checks.mk

# continuous integration
CI_STEPS = ci-bench-slice ci-bench-top slice-synth slice-place slice-equiv slice-early slice-floorplan-check top-early

ci:
	scripts/ci.sh $(CI_STEPS)

ci-bench-slice:
	signoff run signoff/rsb_slice.toml --only lock,design,bench,mutants --out $(BUILD)/ci/rsb_slice.bench

ci-bench-top:
	signoff run signoff/acrux_rsb.toml --only lock,design,bench,mutants --out $(BUILD)/ci/acrux_rsb.bench

clean:
	rm -rf $(BUILD)/*
