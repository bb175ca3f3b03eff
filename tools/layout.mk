# Floorplan and placement on OpenROAD-flow-scripts, run by laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/rxc_synth.v
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/rxc/base
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/asap7/rxc/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/rxc/base
# Hooks of the clock tree and later stages, and the hand-off script, leave the placed block as it is.
LAYOUT_LATE_HOOKS := flow/pre_cts.tcl flow/post_cts.tcl flow/hold_budgets.tcl flow/hold_record.tcl flow/macro_clock.tcl flow/clock_trunk.tcl flow/trunk_nets.tcl flow/pre_route.tcl \
	flow/stage_timing.tcl flow/routed_timing.tcl flow/post_global_route.tcl flow/post_detail_route.tcl flow/pre_final_report.tcl flow/post_final_report.tcl \
	flow/handoff.tcl
LAYOUT_FILES := flow/config.mk $(filter-out $(LAYOUT_LATE_HOOKS),$(wildcard flow/*.tcl)) $(FLOW_SDC) constraints/rxc_func_mode.tcl \
	constraints/rxc_common.tcl constraints/rxc_ports.tcl scripts/macro_views.py

# The flow treats a ready netlist as its synthesis result. Marking both synthesis outputs as old (-o)
# keeps each call from running synthesis again.
# The tree builder spends skew on setup unless -max_skew (ps) bounds it. Without inverters every branch
# keeps the clock upright, so a macro leaf can hang on any of them.
LAYOUT_CTS_ARGS := -max_skew 40 -no_inverters
# the router's own per-net layer range for the clock trunks, sourced by the routing hooks
export RXC_TRUNK_LAYERS_TCL := $(CURDIR)/tools/trunk_layers.tcl
# the router's own repair on extracted wires, sourced by the hold ECO after detailed routing
export RXC_ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl
# the router's options for the hold repairs after the tree and on the global routes
export RXC_HOLD_REPAIR_TCL := $(CURDIR)/tools/hold_repair.tcl

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	-o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-import floorplan place place-stages layout-step placed-def layout-pictures layout-congestion floorplan-check floorplan-check-cases \
	cts global-route detail-route finish layout-gds final-files layout

# netlist and constraints into the flow
layout-import: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Each stage starts from the database that the stage before it saved, so a stage can be run again alone.
floorplan:
	$(ORFS) do-floorplan

place-stages:
	$(ORFS) do-place

# one step, such as make layout-step STEP=3_3_place_gp
layout-step:
	$(ORFS) do-$(STEP)

place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(LAYOUT_NETLIST) $(LAYOUT_FILES)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-import
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-stages
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) macro-inputs
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) placed-def

# SRAM inputs over the threshold on the placement estimate, repaired in a session of its own with the
# macro views that carry the input limit, every other net held; it writes the placed database that
# the tree starts from (specification, Release 3.0: the 1.1 GHz grade)
MACRO_INPUTS_THRESHOLD_PS := 170
# a stage fails if a macro input stays over the views' limit after its repair
MACRO_INPUTS_LIMIT_PS = $(shell expr $(MACRO_TABLE_END_PS) - $(MACRO_INPUT_MARGIN_PS))
macro_input_libs = $(filter-out %/fakeregfile_128x64.lib %/fakeram7_64x256.lib,$(call handoff_libs,$(1))) $(MACRO_VIEWS)

.PHONY: macro-inputs
macro-inputs: $(MACRO_VIEWS)
	MACRO_INPUTS_SLOW_LIBS="$(call macro_input_libs,SS)" MACRO_INPUTS_FAST_LIBS="$(call macro_input_libs,FF)" \
		MACRO_INPUTS_DB=$(LAYOUT_RESULTS)/3_5_place_dp.odb MACRO_INPUTS_OUTPUT_DB=$(LAYOUT_RESULTS)/3_place.odb \
		MACRO_INPUTS_OUTPUT_DEF=$(LAYOUT_RESULTS)/3_place.def MACRO_INPUTS_THRESHOLD_PS=$(MACRO_INPUTS_THRESHOLD_PS) \
		MACRO_INPUTS_LIMIT_PS=$(MACRO_INPUTS_LIMIT_PS) \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) RXC_SDC_FILE=$(FLOW_SDC) RXC_FLOW_DIR=flow \
		DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
		$(LAYOUT_TOOL) -exit -threads $(THREADS) flow/macro_inputs.tcl > $(LAYOUT_LOGS)/3_6_macro_inputs.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/3_6_macro_inputs.log; exit 1; }
	grep '^macro inputs:' $(LAYOUT_LOGS)/3_6_macro_inputs.log

# clock tree, routing and the final files, each stage from the database of the one before
cts:
	$(ORFS) do-cts

global-route:
	$(ORFS) do-grt

detail-route:
	$(ORFS) do-5_2_route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) macro-inputs-routed
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# SRAM inputs over the limit's threshold on the routed block's extraction, in a session of its own that
# routes the changed nets again; the routed database before it is kept
MACRO_INPUTS_ROUTED_THRESHOLD_PS := 200
.PHONY: macro-inputs-routed
macro-inputs-routed: $(MACRO_VIEWS)
	mv $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/5_2_route_before_macro_inputs.odb
	MACRO_INPUTS_SLOW_LIBS="$(call macro_input_libs,SS)" MACRO_INPUTS_FAST_LIBS="$(call macro_input_libs,FF)" \
		MACRO_INPUTS_DB=$(LAYOUT_RESULTS)/5_2_route_before_macro_inputs.odb MACRO_INPUTS_OUTPUT_DB=$(LAYOUT_RESULTS)/5_2_route.odb \
		MACRO_INPUTS_THRESHOLD_PS=$(MACRO_INPUTS_ROUTED_THRESHOLD_PS) MACRO_INPUTS_DRC_REPORT=$(LAYOUT_REPORTS)/5_macro_inputs_drc.rpt \
		MACRO_INPUTS_LIMIT_PS=$(MACRO_INPUTS_LIMIT_PS) \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) RXC_SDC_FILE=$(FLOW_SDC) RXC_FLOW_DIR=flow RXC_ROUTED_EXTRACT_TCL=tools/routed_extract.tcl \
		RXC_TRUNK_LAYERS_TCL=$(RXC_TRUNK_LAYERS_TCL) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
		$(LAYOUT_TOOL) -exit -threads $(THREADS) flow/macro_inputs_routed.tcl > $(LAYOUT_LOGS)/5_2_macro_inputs.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/5_2_macro_inputs.log; exit 1; }
	grep '^macro inputs:' $(LAYOUT_LOGS)/5_2_macro_inputs.log

finish:
	$(ORFS) do-finish

layout-gds:
	$(ORFS) do-gds

final-files:
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v

layout: place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) global-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) detail-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) final-files

# The detailed placement hook writes the placed DEF, which the early sign-off check and the floorplan
# check read.
placed-def:
	cp $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_DIR)/placed.def

# floorplan and scan targets on the placed block, and the bad cases that the check must reject
LAYOUT_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

# the placed block by default; make signoff names the release layout
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/placed.def

# The outline is fixed since release 2.0's freeze. The scan netlist at a later freeze is reported against
# the 45 % target and may take up to the specification's 13,710 um2 of cells, which with the macros'
# 11,583.8 um2 is 45.99 % of the fixed core.
FLOORPLAN_UTILIZATION_LIMIT := 45.99

floorplan-check: floorplan-check-cases
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config flow/config.mk \
		--outline $(LAYOUT_RESULTS)/rxc_outline.json --utilization-limit $(FLOORPLAN_UTILIZATION_LIMIT) $(LAYOUT_LEFS)

floorplan-check-cases:
	scripts/check_floorplan_cases.sh

# global-route estimate of the placed block
layout-congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=rxc_congestion

# pictures of the placed block and of its congestion
LAYOUT_PICTURES := $(LAYOUT_DIR)/pictures

layout-pictures: layout-congestion
	mkdir -p $(LAYOUT_PICTURES)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(CURDIR)/$(LAYOUT_DIR)/placed.def PICTURE=$(CURDIR)/$(LAYOUT_PICTURES)/placed.png \
		openroad -exit -no_init scripts/layout_picture.tcl
	python3 scripts/congestion_picture.py --def $(LAYOUT_DIR)/placed.def \
		--report $(LAYOUT_DIR)/reports/asap7/rxc/base/rxc_congestion.rpt \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --out $(LAYOUT_PICTURES)/congestion.png

# The floorplan's supply grid against a reference layout's: wires on M5 to M8 and the V5, V6 and V7 cuts
# with their landings. GRID_REFERENCE names the reference DEF, such as release 1.1's routed block built
# from its own commit. laypnr writes the floorplan's DEF. The comparison's cases run first.
GRID_DB ?= $(LAYOUT_RESULTS)/2_floorplan.odb
GRID_DEF ?= $(LAYOUT_DIR)/floorplan.def
GRID_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: grid-compare grid-compare-cases

grid-compare: grid-compare-cases
	@[ -n "$(GRID_REFERENCE)" ] || { echo "grid compare: set GRID_REFERENCE to a reference DEF"; exit 1; }
	GRID_DB=$(GRID_DB) GRID_DEF=$(GRID_DEF) $(LAYOUT_TOOL) -exit -threads $(THREADS) scripts/write_grid_def.tcl \
		> $(LAYOUT_DIR)/grid_def.log 2>&1 || { tail -20 $(LAYOUT_DIR)/grid_def.log; exit 1; }
	python3 scripts/compare_grid.py --reference $(GRID_REFERENCE) --candidate $(GRID_DEF) --lef $(GRID_TECH_LEF) \
		> $(LAYOUT_DIR)/grid_compare.rpt; status=$$?; cat $(LAYOUT_DIR)/grid_compare.rpt; exit $$status

grid-compare-cases:
	scripts/compare_grid_cases.sh

# clock, rule and drop reports on the layout
CLOCK_DEF ?= $(LAYOUT_RESULTS)/4_cts.def
CLOCK_EXTRACT ?= 0
RULE_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)

.PHONY: clock-report rule-check rule-check-cases ir-review

clock-report:
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT=$(LAYOUT_DIR)/clock_report.rpt CLOCK_EXTRACT=$(CLOCK_EXTRACT) \
		openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1; \
		status=$$?; cat $(LAYOUT_DIR)/clock_report.rpt; exit $$status

# Reports of the release layout
RULE_DEF ?= $(LAYOUT_DIR)/final.def

rule-check: rule-check-cases
	python3 scripts/rule_check.py --def $(RULE_DEF) $(RULE_LEFS) --report $(LAYOUT_DIR)/rule_check.rpt

rule-check-cases:
	scripts/rule_check_cases.sh

IR_DEF ?= $(LAYOUT_DIR)/final.def
IR_REPORT = $(dir $(IR_DEF))ir_review

ir-review:
	IR_DEF=$(IR_DEF) IR_REPORT=$(IR_REPORT).rpt \
		openroad -exit -no_init -threads $(THREADS) scripts/ir_review.tcl > $(IR_REPORT).log 2>&1; \
		status=$$?; cat $(IR_REPORT).rpt; exit $$status

# hand-off views of the routed block: GDS, netlist, LEF abstract, SPEF and Liberty at the slow and fast
# corners, pin order, the constraints and the rule check report, with the 1.1 GHz grade's Liberty and
# constraints in fast/; laypnr writes the views, one session a corner and grade
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LAYOUT = $(LAYOUT_DIR)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x256,$(HANDOFF_PLATFORM)/lef/$(lef).lef)
handoff_libs = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
	$(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# the 1.1 GHz grade's timing model at one corner, in a session of its own
handoff_grade_model = HANDOFF_CORNER=$(1) HANDOFF_MODEL_ONLY=1 HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SDC=constraints/fast/rxc_views.sdc HANDOFF_DIR=$(HANDOFF_DIR)/fast \
	PLATFORM_DIR=$(HANDOFF_PLATFORM) $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/handoff.tcl \
	> $(HANDOFF_DIR)/fast/handoff_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/fast/handoff_$(1).log; exit 1; }

# The tool's own abstract, with M6 and M7 solid, goes to a folder of its own as the case that the
# reserved track check must fail on.
ABSTRACT_CHECK_DIR := $(BUILD)/abstract_check
ABSTRACT_CHECK_ARGS = --tech-lef $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef --def $(HANDOFF_LAYOUT)/final.def

.PHONY: handoff

handoff:
	scripts/check_abstract_tracks_cases.sh
	rm -rf $(HANDOFF_DIR) $(ABSTRACT_CHECK_DIR) && mkdir -p $(HANDOFF_DIR) $(ABSTRACT_CHECK_DIR)
	HANDOFF_CORNER=slow HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SDC=constraints/rxc_views.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
		HANDOFF_BLOATED_LEF=$(ABSTRACT_CHECK_DIR)/rxc_bloated.lef \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/handoff.tcl \
		> $(HANDOFF_DIR)/handoff_slow.log 2>&1
	grep '^abstract:' $(HANDOFF_DIR)/handoff_slow.log
	python3 scripts/check_abstract_tracks.py --lef $(HANDOFF_DIR)/rxc.lef $(ABSTRACT_CHECK_ARGS) \
		> $(HANDOFF_DIR)/abstract_tracks.rpt; status=$$?; cat $(HANDOFF_DIR)/abstract_tracks.rpt; exit $$status
	python3 scripts/check_abstract_tracks.py --lef $(ABSTRACT_CHECK_DIR)/rxc_bloated.lef $(ABSTRACT_CHECK_ARGS) \
		> $(ABSTRACT_CHECK_DIR)/bloated_tracks.rpt; status=$$?; cat $(ABSTRACT_CHECK_DIR)/bloated_tracks.rpt; \
		if [ $$status -eq 1 ] && grep -q '^M6: 0 of [1-9]' $(ABSTRACT_CHECK_DIR)/bloated_tracks.rpt \
			&& grep -q '^M7: 0 of [1-9]' $(ABSTRACT_CHECK_DIR)/bloated_tracks.rpt; then \
			echo "bloated abstract: fails as expected"; \
		else echo "bloated abstract: exit $$status, expected 1 with no reserved track open"; exit 1; fi
	HANDOFF_CORNER=fast HANDOFF_LIBS="$(call handoff_libs,FF)" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SDC=constraints/rxc_views.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/handoff.tcl \
		> $(HANDOFF_DIR)/handoff_fast.log 2>&1
	mkdir -p $(HANDOFF_DIR)/fast
	$(call handoff_grade_model,slow,SS)
	$(call handoff_grade_model,fast,FF)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/rxc.gds
	set -e; for sdc in rxc_func rxc_shift rxc_views; do \
		python3 scripts/flatten_sdc.py constraints/$$sdc.sdc $(HANDOFF_DIR)/$$sdc.sdc; done; \
	for sdc in rxc_func rxc_views; do \
		python3 scripts/flatten_sdc.py constraints/fast/$$sdc.sdc $(HANDOFF_DIR)/fast/$$sdc.sdc; done
	python3 scripts/rule_check.py --def $(HANDOFF_LAYOUT)/final.def $(RULE_LEFS) --report $(HANDOFF_DIR)/rule_check.rpt
	ls -l $(HANDOFF_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) integration-trial TRIAL_VIEWS=$(HANDOFF_DIR)

# Setup and hold of the routed block in both modes at the slow and fast corners on its extracted
# wires, and hold at every input port at the fast corner against its floor (10 ps, so that the top can
# time the block from its Liberty model); laypnr reads the routed database. A floor above any port's
# hold is the case that must fail.
ROUTED_TIMING_DIR := $(LAYOUT_DIR)/routed_timing
PORT_HOLD_FLOOR_PS ?= 10

.PHONY: routed-timing routed-timing-case

routed-timing: routed-timing-case
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) routed-timing-run ROUTED_TIMING_OUT=$(ROUTED_TIMING_DIR)

routed-timing-case:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) routed-timing-run ROUTED_TIMING_OUT=$(ROUTED_TIMING_DIR)/case \
		PORT_HOLD_FLOOR_PS=1000 ROUTED_MODES=func > /dev/null 2>&1; then \
		echo "routed timing case: a 1000 ps floor passed"; exit 1; \
	elif grep -q '^FAIL: hold at an input port' $(ROUTED_TIMING_DIR)/case/timing_func.txt; then \
		echo "routed timing case: fails as expected"; \
	else echo "routed timing case: no report of the failure"; exit 1; fi

ROUTED_MODES ?= func shift
ROUTED_SDC_DIR ?= constraints

# the 1.1 GHz grade's functional mode on the same routed block; its shift mode is the block's own
.PHONY: routed-timing-fast
routed-timing-fast:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) routed-timing-run ROUTED_TIMING_OUT=$(ROUTED_TIMING_DIR)_fast \
		ROUTED_SDC_DIR=constraints/fast ROUTED_MODES=func

.PHONY: routed-timing-run

routed-timing-run:
	rm -rf $(ROUTED_TIMING_OUT) && mkdir -p $(ROUTED_TIMING_OUT)
	for mode in $(ROUTED_MODES); do \
		ROUTED_MODE=$$mode ROUTED_TIMING_REPORT=$(ROUTED_TIMING_OUT)/timing_$$mode.txt ROUTED_DB=$(LAYOUT_RESULTS)/6_final.odb \
		ROUTED_SPEF=$(LAYOUT_RESULTS)/6_final.spef ROUTED_SLOW_LIBS="$(call handoff_libs,SS)" \
		ROUTED_FAST_LIBS="$(call handoff_libs,FF)" PORT_HOLD_FLOOR_PS=$(PORT_HOLD_FLOOR_PS) \
		ROUTED_SDC_DIR=$(ROUTED_SDC_DIR) $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/routed_timing.tcl > $(ROUTED_TIMING_OUT)/timing_$$mode.log 2>&1 \
		|| { tail -20 $(ROUTED_TIMING_OUT)/timing_$$mode.log; exit 1; }; \
		cat $(ROUTED_TIMING_OUT)/timing_$$mode.txt; \
	done

# Hold record of the saved stages at the fast corner: each endpoint's hold slack with its path class,
# before any repair (the built tree, on the placement estimate), after the tree, at global route and
# on the routed block (placement and global-route estimates against extraction), and every hold cell
# with the stage that inserted it and its class; laypnr reads the stage databases. HOLD_POWER names
# the sign-off command's per-instance power table of the routed block, for the hold cells' power.
HOLD_RECORD_DIR := $(LAYOUT_DIR)/hold_record
HOLD_POWER ?= $(BUILD)/signoff/rxc/power/instances.tsv

.PHONY: hold-record hold-record-cases

hold-record: hold-record-cases
	rm -rf $(HOLD_RECORD_DIR) && mkdir -p $(HOLD_RECORD_DIR)
	set -e; run() { HOLD_DB=$$1 HOLD_MODE=$$2 HOLD_PARASITICS=$$3 HOLD_STAGE=$$4 \
		HOLD_OUT=$(HOLD_RECORD_DIR)/$$4_$$2_$$5 HOLD_LIBS="$(call handoff_libs,FF)" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
		$(LAYOUT_TOOL) -exit -threads 2 flow/hold_record.tcl > $(HOLD_RECORD_DIR)/$$4_$$2_$$5.log 2>&1 \
		|| { tail -20 $(HOLD_RECORD_DIR)/$$4_$$2_$$5.log; return 1; }; grep '^hold record' $(HOLD_RECORD_DIR)/$$4_$$2_$$5.log; }; \
	run $(LAYOUT_RESULTS)/4_1_cts_pre_repair.odb func placement pre_repair placement & p1=$$!; \
	run $(LAYOUT_RESULTS)/4_1_cts_pre_repair.odb shift placement pre_repair_shift placement & p2=$$!; \
	run $(LAYOUT_RESULTS)/4_cts.odb func placement cts placement & p3=$$!; \
	run $(LAYOUT_RESULTS)/5_1_grt.odb func placement grt placement & p4=$$!; \
	wait $$p1 && wait $$p2 && wait $$p3 && wait $$p4; \
	run $(LAYOUT_RESULTS)/6_final.odb func $(CURDIR)/$(LAYOUT_RESULTS)/6_final.spef final extracted & p1=$$!; \
	run $(LAYOUT_RESULTS)/6_final.odb shift $(CURDIR)/$(LAYOUT_RESULTS)/6_final.spef final_shift extracted & p2=$$!; \
	run $(LAYOUT_RESULTS)/6_final.odb func placement final placement & p3=$$!; \
	run $(LAYOUT_RESULTS)/6_final.odb func global_route final global_route & p4=$$!; \
	wait $$p1 && wait $$p2 && wait $$p3 && wait $$p4
	cd $(HOLD_RECORD_DIR) && python3 $(CURDIR)/scripts/hold_record.py \
		--cells "after the tree=cts_func_placement_hold_cells.tsv" \
		--cells "at global route=grt_func_placement_hold_cells.tsv" \
		--cells "after detailed routing=final_func_extracted_hold_cells.tsv" \
		$(if $(wildcard $(HOLD_POWER)),--power $(abspath $(HOLD_POWER))) \
		--slack "before repair, func, placement estimate=pre_repair_func_placement_endpoints.tsv" \
		--slack "before repair, shift, placement estimate=pre_repair_shift_shift_placement_endpoints.tsv" \
		--slack "routed, func, extracted=final_func_extracted_endpoints.tsv" \
		--slack "routed, shift, extracted=final_shift_shift_extracted_endpoints.tsv" \
		--compare "placement estimate=final_func_placement_endpoints.tsv,extraction=final_func_extracted_endpoints.tsv" \
		--compare "global-route estimate=final_func_global_route_endpoints.tsv,extraction=final_func_extracted_endpoints.tsv" \
		--near 30 > hold_record.rst
	cat $(HOLD_RECORD_DIR)/hold_record.rst

hold-record-cases:
	scripts/hold_record_cases.sh

# Slew at every SRAM macro input of a routed block (the release layout by default) at the slow and
# fast corners, on the flow's extraction and, where a sign-off run has left them, on sign-off's
# parasitics; laypnr reads the routed database with the macro views that carry the input limit. The
# summary judges nothing: sign-off's electrical check holds the pins to the views' limit.
MACRO_SLEW_DIR := $(BUILD)/macro_slew
MACRO_SLEW_RESULTS ?= $(LAYOUT_RESULTS)
MACRO_SLEW_SIGNOFF ?= $(BUILD)/signoff/rxc/parasitics
MACRO_TABLE_END_PS := 227

.PHONY: macro-slew

macro-slew: $(MACRO_VIEWS)
	rm -rf $(MACRO_SLEW_DIR) && mkdir -p $(MACRO_SLEW_DIR)
	set -e; run() { SLEW_CORNER=$$2 SLEW_REPORT=$(MACRO_SLEW_DIR)/$$1_$$2.tsv SLEW_DB=$(MACRO_SLEW_RESULTS)/6_final.odb \
		SLEW_SPEF=$$3 SLEW_LIBS="$(filter-out %/fakeregfile_128x64.lib %/fakeram7_64x256.lib,$(call handoff_libs,$$2)) $(MACRO_VIEWS)" \
		$(LAYOUT_TOOL) -exit -threads 2 flow/macro_slew.tcl > $(MACRO_SLEW_DIR)/$$1_$$2.log 2>&1 \
		|| { tail -20 $(MACRO_SLEW_DIR)/$$1_$$2.log; return 1; }; }; \
	run flow SS $(MACRO_SLEW_RESULTS)/6_final.spef & p1=$$!; run flow FF $(MACRO_SLEW_RESULTS)/6_final.spef & p2=$$!; \
	if [ -f $(MACRO_SLEW_SIGNOFF)/SS.spef ] && [ -f $(MACRO_SLEW_SIGNOFF)/FF.spef ]; then \
		run signoff SS $(MACRO_SLEW_SIGNOFF)/SS.spef & p3=$$!; run signoff FF $(MACRO_SLEW_SIGNOFF)/FF.spef & p4=$$!; \
		wait $$p3 && wait $$p4; else echo "macro slew: no sign-off parasitics in $(MACRO_SLEW_SIGNOFF), flow extraction only"; fi; \
	wait $$p1 && wait $$p2
	python3 scripts/macro_slew_summary.py --limit-ps $$(( $(MACRO_TABLE_END_PS) - $(MACRO_INPUT_MARGIN_PS) )) \
		--table-end-ps $(MACRO_TABLE_END_PS) $(MACRO_SLEW_DIR)/*.tsv | tee $(MACRO_SLEW_DIR)/summary.txt
