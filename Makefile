# rxc block: RTL to GDS and sign-off

BUILD := build
THREADS ?= 8
# the layout is built at the 1.1 GHz grade's period; the 1.0 GHz sign-off reads the same layout
FLOW_SDC := constraints/fast/rxc_func.sdc
RTL_FILES = $(shell cat rtl/rxc.f)
MODEL_FILES = models/fakeregfile_128x64.v models/fakeram7_64x256.v models/ICGx2_ASAP7_75t_L.v
# Runs of the project's own on the bench, beside the twelve of the design file, which the sign-off
# command runs: link drops at the edges around a flit boundary (design review, row 93)
OWN_BENCH_RUNS := dropedges

.PHONY: all ci bench model synth equiv place early floorplan-check signoff clean

all: place

# content stamps
$(BUILD)/stamps/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) rtl/rxc.f
$(BUILD)/stamps/sdc.sha: FORCE
	@scripts/stamp.sh $@ constraints/*.sdc constraints/*.tcl constraints/fast/*.sdc
FORCE:

# SRAM macro views with a transition limit on every input: the last index of their input transition
# tables (227 ps) less 10 ps, because sign-off's extraction reads these pins up to 9 ps slower than
# the flow's (specification, Macro input slew). SDC sets no limit on a cell's pin, so the limit goes
# into run-time copies of the views, which the flow and sign-off read.
MACRO_INPUT_MARGIN_PS := 10
MACRO_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeram7_64x256.lib
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: FORCE
	python3 scripts/macro_views.py --margin-ps $(MACRO_INPUT_MARGIN_PS) --out $(BUILD)/views \
		$(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
-include tools/layout.mk
include tools/trial.mk

# The kit's DRC deck on the windows that no sign-off drc run read, mostly those over the SRAM
# macros, which the command's draws skip (run signoff-08, DRC draws). The deck judges more rules than
# the command's, so 16 windows that the command read and passed calibrate it: the rules it reports
# there count as stock. The 30 um latch-up rule reaches past a window's halo, so it is counted and not
# judged on a clip; the placement check of sign-off holds the taps. The bad case, a narrow M5 shape
# in an unread window, runs first.
DRC_DECK := /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc
DRC_FOLDERS ?= $(BUILD)/signoff/rxc/drc $(sort $(wildcard $(BUILD)/signoff-drc-seed*/drc))
DRC_BASELINE := 0,2 1,3 2,0 2,28 3,25 4,23 5,22 6,19 7,18 8,29 10,2 11,2 12,1 13,0 13,25 14,21
.PHONY: drc-unread
drc-unread:
	DRC_DECK=$(DRC_DECK) scripts/drc_unread_windows_cases.sh $(LAYOUT_DIR)/final.gds $(BUILD)/drc_unread/case $(DRC_FOLDERS)
	$(PYTHON_EXE) scripts/drc_unread_windows.py --gds $(LAYOUT_DIR)/final.gds --deck $(DRC_DECK) --out $(BUILD)/drc_unread/windows \
		--jobs 5 --context-rule ACTIVE.LUP.1 --baseline "$(DRC_BASELINE)" $(DRC_FOLDERS)

# design file of the 1.1 GHz grade, with the core clock's period from its functional constraints
.PHONY: grade-design
grade-design:
	python3 scripts/grade_design.py --design design.json --sdc $(FLOW_SDC) --out $(BUILD)/design_fast.json

# Release 2.2's routed block, built from its own commit in a work tree of its own, whose ports, pins,
# pin order and outline the sign-off of release 3.0 holds release 3.0 to
RELEASE_2_2_COMMIT := 79fbf71
RELEASE_2_2_DIR := $(BUILD)/release-2.2
.PHONY: release-2.2
release-2.2:
	rm -rf $(RELEASE_2_2_DIR) && git worktree prune
	git worktree add --detach $(RELEASE_2_2_DIR) $(RELEASE_2_2_COMMIT)
	$(MAKE) -C $(RELEASE_2_2_DIR) layout eco > $(BUILD)/release-2.2.log 2>&1 || { tail -20 $(BUILD)/release-2.2.log; exit 1; }
	md5sum $(RELEASE_2_2_DIR)/build/eco/final.def

# replay protocol models (outside CI)
model:
	$(MAKE) -C formal model

# front-end sign-off groups that CI runs on every landing
signoff-ci:
	signoff run signoff/rxc.toml --only lock,design,bench

# Baseline of the 1.1 GHz grade on release 2.2's routed block: every failing endpoint's worst path at
# SS on sign-off's extraction, hold at FF and each port group's slack, read from the sign-off
# command's own run of the grade's timing (signoff run signoff/rxc_fast.toml --only timing, with
# --out $(SPEED_SIGNOFF)), then grouped by unit and by path class.
SPEED_DIR := $(BUILD)/speed
SPEED_SIGNOFF ?= $(BUILD)/signoff-fast-timing
SPEED_WORST_PATHS := 20
# The interface's landing cycles hold for a toggle that reaches the first synchronizer flop within
# this range of the core clock there (ps): cycles 12 to 13 at 909 ps and 11 to 12 at 1.0 ns with the
# ring at 2.5 ns (design review, row 76).
CROSSING_OFFSET_RANGE := -176,464
speed_libs = $(foreach vt,L SL R,$(addprefix $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(MACRO_VIEWS)
.PHONY: speed-baseline
speed-baseline:
	@for input in $(MACRO_VIEWS) $(SPEED_SIGNOFF)/layout/final.odb $(SPEED_SIGNOFF)/parasitics/SS.spef $(SPEED_SIGNOFF)/parasitics/FF.spef; do \
	  [ -f $$input ] || { echo "speed baseline: no $$input"; exit 1; }; done
	rm -rf $(SPEED_DIR) && mkdir -p $(SPEED_DIR)
	run() { PATHS_CORNER=$$1 PATHS_LIBS="$$2" PATHS_SPEF=$(SPEED_SIGNOFF)/parasitics/$$3.spef \
		PATHS_DB=$(SPEED_SIGNOFF)/layout/final.odb PATHS_SDC=$(FLOW_SDC) PATHS_OUT=$(SPEED_DIR) \
		PATHS_WORST=$(SPEED_WORST_PATHS) openroad -exit -no_init -threads 2 scripts/timing_paths.tcl \
		> $(SPEED_DIR)/timing_paths_$$1.log 2>&1 || { tail -20 $(SPEED_DIR)/timing_paths_$$1.log; return 1; }; }; \
	run slow "$(call speed_libs,SS)" SS & slow=$$!; run fast "$(call speed_libs,FF)" FF & fast=$$!; \
	wait $$slow && wait $$fast
	@if python3 scripts/speed_baseline.py --paths $(SPEED_DIR) --period-ps 909 --offset-range 0,1 > $(SPEED_DIR)/case.rst 2>&1; then \
	  echo "crossing offset case: a range of 0 to 1 ps passed"; exit 1; \
	elif grep -q '^FAIL: crossing offset outside' $(SPEED_DIR)/case.rst; then echo "crossing offset case: fails as expected"; \
	else tail -3 $(SPEED_DIR)/case.rst; exit 1; fi
	python3 scripts/speed_baseline.py --paths $(SPEED_DIR) --period-ps 909 --offset-range=$(CROSSING_OFFSET_RANGE) \
		> $(SPEED_DIR)/baseline.rst; status=$$?; cat $(SPEED_DIR)/baseline.rst; exit $$status

# the README's block picture: macros named, cells shaded by unit
.PHONY: readme-picture
readme-picture:
	python3 scripts/readme_picture.py --def $(LAYOUT_DIR)/final.def --out runs/pictures/block.png \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
		fakeregfile_128x64 fakeram7_64x256,--lef $(CHECKS_PLATFORM)/lef/$(lef).lef)

clean:
	rm -rf $(BUILD)/*

# landing checks (the README's test command)
ci:
	scripts/ci.sh

# placed-block checks: unconstrained endpoints, constraints that match nothing, macros, supplies
place-check: $(BUILD)/layout/placed.def
	PLACED_DEF=$(BUILD)/layout/placed.def REPORT=$(BUILD)/layout/place_checks.txt \
		openroad -exit -no_init -threads $(THREADS) scripts/place_checks.tcl > $(BUILD)/layout/place_checks.log 2>&1; \
		status=$$?; tail -3 $(BUILD)/layout/place_checks.log; exit $$status

# the sign-off command's early checks on the placed layout
early: $(BUILD)/layout/placed.def
	signoff run signoff/rxc.toml --early $(BUILD)/layout/placed.def --out $(BUILD)/signoff-early

# Netlist checks that the sign-off command does not make. The simulator runs are in tools/checks.mk.
# They read the synthesized netlist and the placed (or routed) DEF as they are and never rebuild them,
# so the rules below name those files in their recipes only, not as prerequisites.
CHECKS_DIR := $(BUILD)/checks
CHECKS_PLATFORM := /opt/orfs/flow/platforms/asap7
CHECKS_DEF ?= $(BUILD)/layout/placed.def
SCAN_CHAINS ?= $(BUILD)/layout/results/asap7/rxc/base/rxc_scan_chains.json
OUTLINE ?= $(BUILD)/layout/results/asap7/rxc/base/rxc_outline.json
CHECKS_SYNTH_NETLIST ?= $(BUILD)/synth/rxc_synth.v
CHECKS_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
CHECKS_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	asap7sc7p5t_28_SRAM_1x_220121a fakeregfile_128x64 fakeram7_64x256,--lef $(CHECKS_PLATFORM)/lef/$(lef).lef)

.PHONY: checks-layout-netlist checks-synth-models area-vt-check area-vt-check-cases header-log-inputs-check header-log-inputs-cases

# netlist of the DEF, its cell models and the chain lengths for the scan shift bench
checks-layout-netlist:
	@for input in $(CHECKS_DEF) $(SCAN_CHAINS); do [ -f $$input ] || { echo "checks: no $$input"; exit 1; }; done
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(CHECKS_DEF) NETLIST=$(CHECKS_DIR)/layout.v openroad -exit -no_init scripts/def_to_verilog.tcl \
		> $(CHECKS_DIR)/layout_netlist.log 2>&1 || (tail -20 $(CHECKS_DIR)/layout_netlist.log; exit 1)
	grep "^def to verilog" $(CHECKS_DIR)/layout_netlist.log || true
	python3 scripts/liberty_models.py --netlist $(CHECKS_DIR)/layout.v $(addprefix --liberty ,$(CHECKS_LIBS)) \
		$(addprefix --model ,$(MODEL_FILES)) --out $(CHECKS_DIR)/layout_cells.v
	python3 scripts/scan_chain_args.py --chains $(SCAN_CHAINS) --netlist $(CHECKS_DIR)/layout.v --out $(CHECKS_DIR)/scan_chains.f

# cell models of the synthesized netlist
checks-synth-models:
	@[ -f $(CHECKS_SYNTH_NETLIST) ] || { echo "checks: no $(CHECKS_SYNTH_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	python3 scripts/liberty_models.py --netlist $(CHECKS_SYNTH_NETLIST) $(addprefix --liberty ,$(CHECKS_LIBS)) \
		$(addprefix --model ,$(MODEL_FILES)) --out $(CHECKS_DIR)/synth_cells.v

# utilization and SLVT share of the synthesized netlist and of the layout, and the scan netlist's cell
# area at RTL freeze against release 2.0's target (10 % under release 1.1's 15,233 um2), reported
# against 45 % of the fixed outline
FREEZE_AREA_LIMIT := 13710
# release 3.0's SLVT budget for the layout, inside the specification's 35 % (specification, Release 3.0)
SLVT_BUDGET_PCT := 20
area-vt-check: area-vt-check-cases
	python3 scripts/check_area_vt.py --netlist $(CHECKS_SYNTH_NETLIST) $(CHECKS_LEFS) --outline $(OUTLINE) \
		--freeze-area-limit $(FREEZE_AREA_LIMIT)
	python3 scripts/check_area_vt.py --def $(CHECKS_DEF) $(CHECKS_LEFS) --outline $(OUTLINE) --slvt-limit $(SLVT_BUDGET_PCT)

area-vt-check-cases:
	scripts/check_area_vt_cases.sh

# hold cells of the layout, as scripts/unit_breakdown.py counts them, against release 2.1's target of
# at most half of release 2.0's 23,730, and no hold buffer outside hold repair; the checks' bad cases
# run on the same breakdown
HOLD_CELL_LIMIT := 11865
.PHONY: hold-cell-check
hold-cell-check:
	@[ -f $(CHECKS_DEF) ] || { echo "checks: no $(CHECKS_DEF)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	python3 scripts/unit_breakdown.py --def $(CHECKS_DEF) $(CHECKS_LEFS) > $(CHECKS_DIR)/unit_breakdown.tsv
	scripts/check_hold_cells_cases.sh $(CHECKS_DIR)/unit_breakdown.tsv
	scripts/check_hold_cells.sh $(CHECKS_DIR)/unit_breakdown.tsv $(HOLD_CELL_LIMIT)
	python3 scripts/check_hold_cell_use.py --def $(CHECKS_DEF) \
		$(foreach stage,cts grt,--resized $(BUILD)/layout/results/asap7/rxc/base/rxc_hold_resized_$(stage).txt)

# the constraints that the layout's stages wrote carry the sign-off budgets alone, after the hold
# repairs tightened them for their own use
STAGE_SDC_DIR ?= $(BUILD)/layout/results/asap7/rxc/base
.PHONY: stage-constraints-check
stage-constraints-check:
	scripts/check_stage_constraints_cases.sh
	python3 scripts/check_stage_constraints.py $(foreach stage,4_cts 5_1_grt 5_route 6_final,$(STAGE_SDC_DIR)/$(stage).sdc)

# everything from the checkout to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

# the netlist of the placed layout, for the equivalence check
$(BUILD)/layout/placed.v: $(BUILD)/layout/placed.def
	LAYOUT_DEF=$< NETLIST=$@ openroad -exit -no_init scripts/def_to_verilog.tcl > $(BUILD)/layout/placed_netlist.log 2>&1

# No input port reaches the header log's inputs without a register (design review, mutant 16)
# on the RTL in rtl/ unless a caller names another copy
HEADER_LOG_RTL ?= rtl
header-log-inputs-check: header-log-inputs-cases
	mkdir -p $(CHECKS_DIR)
	scripts/header_log_inputs.sh $(HEADER_LOG_RTL) $(CHECKS_DIR)/header_log_inputs.log

# Each bad case patches a copy of the RTL and must fail with its message.
header-log-inputs-cases:
	@count=0; missed=0; \
	for patch in tests/cases/header_log_inputs/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(CHECKS_DIR)/cases/$$name; count=$$((count + 1)); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; expect=$$(head -1 tests/cases/header_log_inputs/$$name.expect); \
	  { patch -p1 -d $$dir < $$patch && scripts/header_log_inputs.sh $$dir/rtl $$dir/yosys.log; } > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF -- "$$expect" $$dir/run.log; then \
	    echo "bad case $$name: fails as expected"; \
	  else \
	    echo "bad case $$name: exit $$status, expected a failure with: $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "header log input cases: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]
