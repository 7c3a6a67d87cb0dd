# the metal-only change's layout (make metal-layout): the edit moves pins of existing cells, spares included, between
# nets and lists the nets that it changed in ::metal_nets; only those are routed again, on M2 to M5, with every
# other net held as a special net. The start is the functional ECO's routed layout.
METAL_WORK = $(abspath $(METAL_BUILD)/flow)
METAL_RESULTS = $(METAL_WORK)/results/asap7/acrux_rsb/base
METAL_START_RESULTS = $(abspath $(BUILD)/eco/$(ECO)/flow)/results/asap7/acrux_rsb/base
METAL_FLOW = $(MAKE) -C $(METAL_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/acrux_rsb/config.mk) WORK_HOME=$(METAL_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	ACRUX_NETLIST=$(abspath $(METAL_START)/acrux_rsb.v) \
	ACRUX_SLICE_LEF=$(ACRUX_SLICE_LEF) ACRUX_SLICE_LIB=$(ACRUX_SLICE_LIB) \
	ACRUX_SLICE_FAST_LIB=$(ACRUX_SLICE_FAST_LIB) ACRUX_SLICE_GDS=$(ACRUX_SLICE_GDS)

metal-layout: $(METAL_FINAL)/acrux_rsb.def

# the route writes the patched DEF and, read back from it, the database of the final report
ifneq ($(TOP_BUILD),$(METAL_BUILD))
$(METAL_FINAL)/acrux_rsb.def: $(METAL_EDIT) $(METAL_START)/acrux_rsb.def eco/metal.tcl tools/layout/metal_route.tcl
	rm -rf $(METAL_WORK) $(METAL_FINAL) $(METAL_BUILD)/layout
	mkdir -p $(METAL_RESULTS) $(METAL_FINAL) $(METAL_BUILD)/layout
	for sdc in 6_1_fill 6_final; do cp $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/$$sdc.sdc; done
	@# A route that leaves violations at spares' pins names those spares, and the edit is made again without them,
	@# up to three times.
	start=$$(date +%s); \
	for attempt in 1 2 3 4; do \
		rm -f $(METAL_BUILD)/layout/avoid.txt; \
		ECO_START_DEF=$(abspath $(METAL_START)/acrux_rsb.def) ECO_EDIT=$(abspath $(METAL_EDIT)) \
			ECO_SLICE_LEF=$(ACRUX_SLICE_LEF) ECO_OUT=$(abspath $(METAL_BUILD)/layout) ECO_DB=$(METAL_RESULTS)/6_1_fill.odb \
			ECO_ROUTER_TCL=$(abspath tools/layout/metal_route.tcl) \
			$(PNR) -threads $(THREADS) -exit eco/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 && break; \
		if [ $$attempt = 4 ] || [ ! -s $(METAL_BUILD)/layout/avoid.txt ]; then tail -30 $(METAL_BUILD)/metal.log; exit 1; fi; \
		cat $(METAL_BUILD)/layout/avoid.txt >> $(METAL_BUILD)/edit/avoid.txt; \
		echo "metal: route attempt $$attempt left violations at $$(tr '\n' ' ' < $(METAL_BUILD)/layout/avoid.txt); edit again"; \
		$(METAL_MAP) > $(METAL_BUILD)/edit/map.log 2>&1 || { tail -20 $(METAL_BUILD)/edit/map.log; exit 1; }; \
		mv $(METAL_EDIT).new $(METAL_EDIT); \
	done; \
	echo "metal: $$(( $$(date +%s) - start )) s" | tee $(METAL_BUILD)/time.txt
	cp $(METAL_BUILD)/layout/acrux_rsb.v $(METAL_BUILD)/edit/acrux_rsb.v
	$(METAL_FLOW) do-6_report do-gds > $(METAL_BUILD)/final.log 2>&1 || (tail -30 $(METAL_BUILD)/final.log; exit 1)
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/acrux_rsb.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/acrux_rsb.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL_FINAL)/acrux_rsb.spef
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/acrux_rsb.def
	grep "^\[INFO ECO" $(METAL_BUILD)/metal.log
endif
