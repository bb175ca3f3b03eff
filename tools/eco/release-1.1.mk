# Metal-only ECO of release 1.1 on release 1.0's routed block, run by laypnr: the strap script on the
# released database, then the flow's final report (extraction, timing, drop) and the GDS merge in a
# flow variant of its own, and timing of both modes at both corners

ECO_DIR := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/rxc/eco
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_DIR) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_TOOL)

.PHONY: eco eco-timing

eco: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_RESULTS)
	ECO_INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
		$(LAYOUT_TOOL) -exit -threads $(THREADS) eco/power_straps.tcl > $(ECO_DIR)/power_straps.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/power_straps.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/power_straps.log
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || { tail -40 $(ECO_DIR)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-timing

eco-timing:
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_TIMING_REPORT=$(ECO_DIR)/timing_$$mode.txt ECO_DB=$(ECO_RESULTS)/6_final.odb \
		ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_SLOW_LIBS="$(call handoff_libs,SS)" ECO_FAST_LIBS="$(call handoff_libs,FF)" \
		$(LAYOUT_TOOL) -exit -threads $(THREADS) eco/timing.tcl > $(ECO_DIR)/timing_$$mode.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/timing_$$mode.log; exit 1; }; \
		cat $(ECO_DIR)/timing_$$mode.txt; \
	done
