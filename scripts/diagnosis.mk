# figures behind the area and power of the top's repeaters, read from a routed layout; not checks
.PHONY: diagnosis diagnosis-power

DIAGNOSIS_BUILD = $(CHECK_BUILD)/diagnosis
DIAGNOSIS_SLICE_FAST_LIB ?= $(ACRUX_SLICE_FAST_LIB)

# repeaters by repair and net class with their picture, then the clock skew behind the hold buffers at FF
diagnosis:
	@mkdir -p $(DIAGNOSIS_BUILD)
	BUFFERS_SLICE_LEF=$(CHECK_SLICE_LEF) BUFFERS_TOP_DEF=$(CHECK_TOP_DEF) BUFFERS_LIST=$(DIAGNOSIS_BUILD)/buffers.tsv \
		timeout $(CHECK_TIMEOUT) openroad -no_init -exit scripts/buffer_classes.tcl > $(DIAGNOSIS_BUILD)/buffers.log 2>&1 \
		|| { tail -5 $(DIAGNOSIS_BUILD)/buffers.log; exit 1; }
	grep '^HEADER\|^CLASS\|^PLACE\|^OTHER' $(DIAGNOSIS_BUILD)/buffers.log > $(DIAGNOSIS_BUILD)/buffers.txt
	grep '^HEADER CLASS\|^CLASS' $(DIAGNOSIS_BUILD)/buffers.txt
	$(PYTHON_EXE) scripts/buffer_image.py $(DIAGNOSIS_BUILD)/buffers.tsv $(DIAGNOSIS_BUILD)/acrux_rsb_buffers.png
	HOLD_CORNER=FF HOLD_TOP_NETLIST=$(CHECK_TOP_NETLIST) HOLD_TOP_SPEF=$(CHECK_TOP_SPEF) \
		HOLD_SLICE_VIEW=$(DIAGNOSIS_SLICE_FAST_LIB) HOLD_BUFFERS=$(DIAGNOSIS_BUILD)/buffers.tsv \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/hold_skew.tcl > $(DIAGNOSIS_BUILD)/hold_FF.log 2>&1 \
		|| { tail -5 $(DIAGNOSIS_BUILD)/hold_FF.log; exit 1; }
	grep '^HEADER\|^HOLD' $(DIAGNOSIS_BUILD)/hold_FF.log | tee $(DIAGNOSIS_BUILD)/hold_FF.txt
	@echo "power by level and group of cells comes from make diagnosis-power (simulation and power of each run)"

# the power check's runs and the virus run, with every run's power by level and group; options such as
# --reuse-dumps, --max-full-mw or --max-idle-mw go in DIAGNOSIS_POWER_OPTIONS
DIAGNOSIS_POWER_WORK ?= $(DIAGNOSIS_BUILD)/power
DIAGNOSIS_POWER_OPTIONS ?= --keep-dumps

diagnosis-power: check-simulator
	@mkdir -p $(DIAGNOSIS_BUILD)
	@status=0; \
	python3 scripts/power.py --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
		--top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) --top-def $(CHECK_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) \
		--lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) --rc $(CHECK_KIT)/setRC.tcl --liberty $(CHECK_TYPICAL_LIBS) \
		--sdc constraints/acrux_rsb.func.sdc --bench $(CHECK_BENCH) --models $(CHECK_MODELS) \
		--simulator "$(SIM_CHECK) $(SIM_CHECK_NETLIST)" --dump-option="$(SIM_CHECK_DUMP)" --timeout $(CHECK_TIMEOUT) \
		--work $(DIAGNOSIS_POWER_WORK) --groups --also-runs virus $(DIAGNOSIS_POWER_OPTIONS) \
		> $(DIAGNOSIS_BUILD)/power.txt 2>&1 || status=$$?; \
	cat $(DIAGNOSIS_BUILD)/power.txt; \
	exit $$status
