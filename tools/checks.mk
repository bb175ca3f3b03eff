# Own checks in the simulator (poppy): scan shift through every chain, control outputs known after
# reset, and the reset synchronizer's unit bench on its RTL. The netlist of the layout, the cell
# models and the chain lengths come from the Makefile's checks-layout-netlist and
# checks-synth-models, which never rebuild synthesis or the layout.

CHECKS_SIM := poppy sim --timescale 1ns/1ps --seed 1

.PHONY: scan-shift scan-shift-cases reset-xcheck reset-xcheck-cases reset-sync-check reset-sync-check-cases

# the RTL of the four-state reset check: the files of rtl/ unless a caller names another copy
CHECKS_RTL_FILES ?= $(RTL_FILES)

# scan shift on the netlist of the layout
scan-shift: scan-shift-cases
	$(CHECKS_SIM) -nospecify -f $(CHECKS_DIR)/scan_chains.f $(CHECKS_DIR)/layout_cells.v $(MODEL_FILES) \
		$(CHECKS_DIR)/layout.v scripts/scan_shift_tb.sv --top scan_shift_tb > $(CHECKS_DIR)/scan_shift.log 2>&1; \
		status=$$?; grep -E "^chain|SCAN SHIFT" $(CHECKS_DIR)/scan_shift.log; \
		[ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan_shift.log

# Each bad case breaks a copy of the netlist or of the chain report and must fail with its message.
scan-shift-cases: checks-layout-netlist
	@count=0; missed=0; \
	for case in tests/cases/scan_shift/*.json; do \
	  name=$$(basename $$case .json); dir=$(CHECKS_DIR)/cases/$$name; mkdir -p $$dir; count=$$((count + 1)); \
	  expect=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['expect'])" $$case); \
	  { python3 scripts/netlist_edit.py --case $$case --netlist $(CHECKS_DIR)/layout.v --chains $(SCAN_CHAINS) \
	      --out-netlist $$dir/netlist.v --out-chains $$dir/chains.json \
	    && if python3 scripts/scan_chain_args.py --chains $$dir/chains.json --netlist $$dir/netlist.v --out $$dir/chains.f; then \
	      $(CHECKS_SIM) -nospecify -f $$dir/chains.f $(CHECKS_DIR)/layout_cells.v $(MODEL_FILES) $$dir/netlist.v \
	        scripts/scan_shift_tb.sv --top scan_shift_tb; \
	    else false; fi; } > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF -- "$$expect" $$dir/run.log && ! grep -q "^netlist edit: .* found nothing" $$dir/run.log; then \
	    echo "bad case $$name: fails as expected"; \
	  else \
	    echo "bad case $$name: exit $$status, expected a failure with: $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "scan shift cases: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]

# known control outputs after reset, on the RTL and on the synthesized netlist
reset-xcheck: checks-synth-models reset-xcheck-cases
	@failed=0; \
	$(CHECKS_SIM) $(MODEL_FILES) $(CHECKS_RTL_FILES) scripts/reset_xcheck_tb.sv --top reset_xcheck_tb \
		> $(CHECKS_DIR)/reset_xcheck_rtl.log 2>&1 && grep -q "RESET XCHECK PASS" $(CHECKS_DIR)/reset_xcheck_rtl.log || failed=1; \
	echo "RTL:"; grep -E "unknown in|checked|RESET XCHECK" $(CHECKS_DIR)/reset_xcheck_rtl.log; \
	$(CHECKS_SIM) -nospecify $(CHECKS_DIR)/synth_cells.v $(MODEL_FILES) $(CHECKS_SYNTH_NETLIST) scripts/reset_xcheck_tb.sv \
		--top reset_xcheck_tb > $(CHECKS_DIR)/reset_xcheck_netlist.log 2>&1 \
		&& grep -q "RESET XCHECK PASS" $(CHECKS_DIR)/reset_xcheck_netlist.log || failed=1; \
	echo "netlist $(CHECKS_SYNTH_NETLIST):"; grep -E "unknown in|checked|RESET XCHECK" $(CHECKS_DIR)/reset_xcheck_netlist.log; \
	[ $$failed -eq 0 ]

# Each bad case patches a copy of the RTL and must fail with its message.
reset-xcheck-cases:
	@count=0; missed=0; \
	for patch in tests/cases/reset_xcheck/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(CHECKS_DIR)/cases/$$name; count=$$((count + 1)); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; expect=$$(head -1 tests/cases/reset_xcheck/$$name.expect); \
	  { patch -p1 -d $$dir < $$patch \
	    && $(CHECKS_SIM) $(MODEL_FILES) $(addprefix $$dir/,$(RTL_FILES)) scripts/reset_xcheck_tb.sv --top reset_xcheck_tb; \
	  } > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF -- "$$expect" $$dir/run.log && ! grep -q "^patch: \|FAILED" $$dir/run.log; then \
	    echo "bad case $$name: fails as expected"; \
	  else \
	    echo "bad case $$name: exit $$status, expected a failure with: $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "reset xcheck cases: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]

# reset synchronizer unit bench; RESET_SYNC_RTL may name another copy of the module
RESET_SYNC_RTL ?= rtl/rxc_reset_sync.sv

reset-sync-check: reset-sync-check-cases
	@mkdir -p $(BUILD)/reset_sync
	@$(CHECKS_SIM) $(RESET_SYNC_RTL) tb/rxc_reset_sync_tb.sv --top rxc_reset_sync_tb > $(BUILD)/reset_sync/run.log 2>&1; \
		status=$$?; grep -E "^reset sync|^RESET SYNC" $(BUILD)/reset_sync/run.log | tail -8; \
		[ $$status -eq 0 ] && grep -q "^RESET SYNC PASS" $(BUILD)/reset_sync/run.log

# Each bad case is a whole module that must fail the unit bench.
reset-sync-check-cases:
	@count=0; missed=0; \
	for case in tests/cases/reset_sync/*.sv; do \
	  name=$$(basename $$case .sv); mkdir -p $(BUILD)/reset_sync/$$name; count=$$((count + 1)); \
	  $(CHECKS_SIM) $$case tb/rxc_reset_sync_tb.sv --top rxc_reset_sync_tb > $(BUILD)/reset_sync/$$name/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^RESET SYNC FAIL" $(BUILD)/reset_sync/$$name/run.log; then \
	    echo "bad case $$name: fails as expected"; \
	  else \
	    echo "bad case $$name: exit $$status, expected RESET SYNC FAIL"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "reset sync cases: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]

# Port arcs of the routed block against the hand-off Liberty models, one laypnr run per side and
# corner, from scripts/compare_views.tcl. Both corners read the hand-off SPEF, because the platform
# has one set of extraction rules.
VIEW_HANDOFF ?= $(BUILD)/handoff
VIEW_DEF ?= $(LAYOUT_DIR)/final.def
VIEW_DIR := $(BUILD)/view_check
VIEW_LIB_slow := SS
VIEW_LIB_fast := FF
view_timer = VIEW_SIDE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) VIEW_MODEL=$(4) \
	VIEW_LIBS="$(call handoff_libs,$(VIEW_LIB_$(2)))" VIEW_LEFS="$(HANDOFF_LEFS)" \
	VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_HANDOFF)/rxc.spef \
	$(LAYOUT_TOOL) -exit -threads $(THREADS) scripts/compare_views.tcl

.PHONY: view-check view-check-cases

view-check: view-check-cases
	@for input in $(VIEW_DEF) $(VIEW_HANDOFF)/rxc.spef $(VIEW_HANDOFF)/rxc_slow.lib $(VIEW_HANDOFF)/rxc_fast.lib; do \
	  [ -f $$input ] || { echo "view check: no $$input"; exit 1; }; done
	@mkdir -p $(VIEW_DIR)
	@failed=0; \
	$(foreach corner,slow fast, \
	  rm -f $(VIEW_DIR)/block_$(corner).txt $(VIEW_DIR)/table_$(corner).rst; \
	  if $(call view_timer,block,$(corner),$(VIEW_DIR),) > $(VIEW_DIR)/block_$(corner).log 2>&1; then \
	    $(call view_timer,model,$(corner),$(VIEW_DIR),$(VIEW_HANDOFF)/rxc_$(corner).lib) \
	      > $(VIEW_DIR)/model_$(corner).log 2>&1 || failed=1; \
	    grep -E "^(==|corner|$(corner) |compare views)" $(VIEW_DIR)/model_$(corner).log; \
	  else \
	    tail -5 $(VIEW_DIR)/block_$(corner).log; failed=1; \
	  fi;) \
	[ $$failed -eq 0 ] && echo "VIEW CHECK PASS" || { echo "VIEW CHECK FAIL"; exit 1; }

# A fast model written by flow/handoff.tcl from the functional constraints must fail the comparison.
# Those leave the clocks ideal until the tree is built, so the model loses the clock insertion.
view-check-cases:
	@[ -f $(VIEW_DEF) ] && [ -f $(VIEW_HANDOFF)/rxc.spef ] || { echo "view check: no $(VIEW_DEF) or $(VIEW_HANDOFF)/rxc.spef"; exit 1; }
	@dir=$(VIEW_DIR)/cases/func_sdc; rm -rf $$dir; mkdir -p $$dir; \
	$(call view_timer,block,fast,$$dir,) > $$dir/block_fast.log 2>&1 || { tail -5 $$dir/block_fast.log; exit 1; }; \
	HANDOFF_CORNER=fast HANDOFF_LIBS="$(call handoff_libs,FF)" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_DEF=$(VIEW_DEF) HANDOFF_SDC=constraints/rxc_func.sdc HANDOFF_DIR=$$dir \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/handoff.tcl \
		> $$dir/handoff_fast.log 2>&1 || { tail -5 $$dir/handoff_fast.log; exit 1; }; \
	VIEW_LABEL=func_sdc $(call view_timer,model,fast,$$dir,$$dir/rxc_fast.lib) > $$dir/model_fast.log 2>&1; status=$$?; \
	grep -E "^(==|corner|fast |compare views)" $$dir/model_fast.log; \
	if [ $$status -ne 0 ] && grep -q "^compare views: func_sdc: [0-9]* arcs, [1-9][0-9]* beyond" $$dir/model_fast.log; then \
	  echo "bad case func_sdc: fails as expected"; \
	else \
	  echo "bad case func_sdc: exit $$status, expected arcs beyond the tolerance"; exit 1; \
	fi
