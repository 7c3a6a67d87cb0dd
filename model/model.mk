# protocol models, checked by rumur outside ci
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := rsb_messages rsb_pipeline
MODEL_TIMEOUT ?= 300
MODEL_SET_BYTES ?= 2000000000

# rule switches that restore a fault of the plan, one run each, every run must fail;
# the two-bit incarnation needs four opens while a node waits, which one nack lane
# reaches within the time limit
MODEL_FAULTS := \
  rsb_messages:SHARED_WINDOW_FIFO \
  rsb_messages:ACK_CLEARS \
  rsb_messages:DEQUEUE_WINDOW_CHECK \
  rsb_messages:STALE_FLAGS:LANES=1 \
  rsb_pipeline:RESERVE_AT_S0 \
  rsb_pipeline:CLEAR_AFTER_SET \
  rsb_pipeline:MASKED_FORWARDING \
  rsb_pipeline:DEQUEUE_STATE_FORWARDING

.PHONY: model model-faults model-tools model-rates

# cycle model of the dequeue against the NACK pipeline's holds: the stated rates must hold, and the model
# without each hold rule must fail them
HOLD_RULE_FAULTS := clear-hold state-hold pick-stop

model-rates:
	@mkdir -p $(MODEL_DIR)
	python3 model/hold_rules.py > $(MODEL_DIR)/hold_rules.log 2>&1; status=$$?; cat $(MODEL_DIR)/hold_rules.log; \
	[ $$status = 0 ] && [ "$$(tail -1 $(MODEL_DIR)/hold_rules.log)" = "hold_rules: PASS" ]
	@failed=0; \
	for fault in $(HOLD_RULE_FAULTS); do \
	  log=$(MODEL_DIR)/hold_rules-$$fault.log; \
	  python3 model/hold_rules.py --fault $$fault > $$log 2>&1; status=$$?; \
	  if [ $$status = 1 ] && [ "$$(tail -1 $$log)" = "hold_rules: FAIL" ]; then \
	    echo "model-rates: without the rule $$fault the model fails as expected: $$(grep -m1 '^FAIL' $$log)"; \
	  else \
	    echo "model-rates: without the rule $$fault the model did not fail its checks (status $$status)" >&2; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

# build and run one verifier: $(1) model source, $(2) name in the build folder,
# $(3) threads
define model_run
	$(RUMUR) --quiet --threads $(3) --deadlock-detection stuttering \
	  --set-capacity $(MODEL_SET_BYTES) --colour off --output $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_DIR)/$(2).status; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*/$(2): /' || true
endef

model: model-tools
	$(foreach name,$(MODEL_NAMES),$(call model_run,model/$(name).m,$(name),$(THREADS))$(newline))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  status=$$(cat $(MODEL_DIR)/$$name.status); \
	  if [ "$$status" = 124 ]; then \
	    echo "model: $$name ran past $(MODEL_TIMEOUT) s" >&2; failed=1; \
	  elif [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED, see $(MODEL_DIR)/$$name.log" >&2; \
	    grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log | tail -1 >&2; failed=1; \
	  else \
	    echo "model: $$name passed"; \
	  fi; \
	done; \
	exit $$failed

model-faults: model-tools
	$(foreach fault,$(MODEL_FAULTS),$(call model_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault))))$(newline))
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  model=$$(echo $$fault | cut -d: -f1); switch=$$(echo $$fault | cut -d: -f2); \
	  name=$$model-no-$$switch; \
	  status=$$(cat $(MODEL_DIR)/$$name.status); \
	  message=$$(grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ "$$status" = 1 ] && [ -n "$$message" ]; then \
	    echo "model: $$name fails as expected: $$message"; \
	  else \
	    echo "model: $$name did not fail (status $$status)" >&2; failed=1; \
	  fi; \
	done; \
	exit $$failed

# one switch set to false in a copy of the model, and a size if one is given;
# one thread gives the shortest trace and the same one on every run
define model_fault
	sed 's/^  $(2) : true;/  $(2) : false;/' model/$(1).m > $(MODEL_DIR)/$(1)-no-$(2).m
	grep -q '^  $(2) : false;' $(MODEL_DIR)/$(1)-no-$(2).m
	$(if $(3),sed -i 's/^  $(word 1,$(subst =, ,$(3))) : .*;/  $(word 1,$(subst =, ,$(3))) : $(word 2,$(subst =, ,$(3)));/' $(MODEL_DIR)/$(1)-no-$(2).m)
	$(if $(3),grep -q '^  $(word 1,$(subst =, ,$(3))) : $(word 2,$(subst =, ,$(3)));' $(MODEL_DIR)/$(1)-no-$(2).m)
	$(call model_run,$(MODEL_DIR)/$(1)-no-$(2).m,$(1)-no-$(2),1)
endef

define newline


endef
