# the project's own checks beside sign-off: scan shift, unknown outputs after reset, SLVT share, idle and
# full-load power, and IR drop at 1.25 times the power virus
.PHONY: checks check-scan-slice check-scan-top check-reset check-vt check-power check-ir check-simulator

CHECK_BUILD = $(BUILD)/checks
CHECK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODEL = tb/models/fakeregfile_128x64.sv
CHECK_TIMEOUT ?= 3600

# the final netlists once the flows write them, else the placed ones
CHECK_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/rsb_slice/final/rsb_slice.v) $(BUILD)/rsb_slice/placed/rsb_slice.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/acrux_rsb/final/acrux_rsb.v) $(BUILD)/acrux_rsb/placed/acrux_rsb.v)
CHECK_SLICE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsb_slice.json"))["files"]))')
CHECK_TOP_RTL = rtl/rsb_pkg.sv $(filter-out rtl/rsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

checks: check-scan-slice check-scan-top check-reset check-vt check-power check-ir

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

# SLVT share of each level's cells and of the whole design
check-vt:
	python3 scripts/vt_share.py $(CHECK_TOP_NETLIST) --block $(CHECK_SLICE_NETLIST)
