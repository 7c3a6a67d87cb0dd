# top-level testbench: every run in Verilator (bench) and in the four-state simulator (bench-$(SIM))

BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := random dup_stale reopen exhaust bank_stream idle ahb reset_core reset_ahb reset_both workload virus
BENCH_PERIOD ?= 1.25
BENCH_SEED ?= 1
BENCH_TIMEOUT ?= 300
BENCH_RTL := rtl/rsb_pkg.sv $(filter-out rtl/rsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) tb/rsb_ref_model.sv tb/acrux_rsb_tb.sv
BENCH_BINARY := $(BENCH_DIR)/verilator/acrux_rsb_tb

.PHONY: bench bench-build bench-$(SIM)

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module acrux_rsb_tb \
	  -j $(THREADS) --Mdir $(BENCH_DIR)/verilator -o acrux_rsb_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last own line is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|Error\|error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log | sort -u; \
	if [ $$failed -ne 0 ]; then echo "$$failed bench runs failed"; exit 1; fi

bench-$(SIM): $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.$(SIM).log; \
	  timeout $(BENCH_TIMEOUT) $(SIM_BENCH) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s pass\n' $$run; \
	  else \
	    printf '%-12s FAIL  %s\n' $$run "$$(grep -m1 'BENCH FAIL\|rror' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed bench runs failed"; exit 1; fi
