# Release 2.2: functional ECO on release 2.1's routed block. The RTL patch in eco/ is applied to a copy
# of the RTL, which gatesyn synthesizes for the equivalence check; laypnr runs the ECO session on the
# routed database and then the flow's final report and GDS merge in a flow variant of its own.

ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RESULTS := $(ECO_DIR)/results/asap7/rxc/eco
ECO_REPORTS := $(ECO_DIR)/reports/asap7/rxc/eco
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_DIR) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_TOOL)
# The ECO's results repeat exactly at a fixed thread count.
ECO_THREADS := 4
# macro inputs over this slew (ps) at either corner on the flow's extraction are repaired
ECO_MACRO_SLEW_THRESHOLD_PS := 200
ECO_FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
eco_libs = $(filter-out %/fakeregfile_128x64.lib %/fakeram7_64x256.lib,$(call handoff_libs,$(1))) $(MACRO_VIEWS)

.PHONY: eco-rtl eco-synth eco eco-layout eco-finish

# the patched RTL and a design file that names it, for the sign-off of the ECO
eco-rtl:
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -p1 -d $(ECO_DIR) < eco/rtl.patch
	python3 scripts/eco_design.py --design design.json --rtl-dir $(ECO_RTL_DIR) --out $(ECO_DIR)/design.json

eco-synth: eco-rtl
	mkdir -p $(ECO_SYNTH_DIR)
	TMPDIR=/tmp gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-0|cells|WNS|slack" $(ECO_SYNTH_DIR)/synth.log | tail -5

eco: eco-synth $(MACRO_VIEWS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-finish

eco-layout:
	@[ -f $(LAYOUT_RESULTS)/6_final.odb ] || { echo "eco: no routed block of release 2.1 in $(LAYOUT_RESULTS)"; exit 1; }
	rm -rf $(ECO_DIR)/results $(ECO_DIR)/reports $(ECO_DIR)/logs $(ECO_DIR)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
		ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS) ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS) \
		ECO_SLOW_LIBS="$(call eco_libs,SS)" ECO_FAST_LIBS="$(call eco_libs,FF)" \
		ECO_MACRO_SLEW_THRESHOLD_PS=$(ECO_MACRO_SLEW_THRESHOLD_PS) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_CHAIN_EDITS=$(ECO_DIR)/scan_chain_edits.tsv RXC_ECO_EXTRACT_TCL=$(CURDIR)/tools/eco_extract.tcl \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) RXC_FLOW_DIR=$(CURDIR)/flow RXC_SDC_FILE=$(CURDIR)/constraints/rxc_func.sdc \
		RXC_ROUTED_HOLD_MARGIN=6 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
		$(LAYOUT_TOOL) -exit -threads $(ECO_THREADS) eco/layout.tcl > $(ECO_DIR)/eco_layout.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/eco_layout.log; exit 1; }
	grep -E '^(eco|hold eco|clock trunk):' $(ECO_DIR)/eco_layout.log
	python3 scripts/eco_scan_chains.py --chains $(LAYOUT_RESULTS)/rxc_scan_chains.json \
		--edits $(ECO_DIR)/scan_chain_edits.tsv --out $(ECO_RESULTS)/rxc_scan_chains.json

# the flow's final report, extraction and GDS merge on the ECO's database
eco-finish:
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || { tail -40 $(ECO_DIR)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
