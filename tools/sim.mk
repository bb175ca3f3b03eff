# Bench runs in the simulator (poppy), one per test of design.json.

BENCH_DIR := $(BUILD)/bench
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TESTS ?= $(shell python3 -c "import json; print(' '.join(p.split()[0].split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

# The bench runs on release 2.2's RTL, which is release 2.1's with the ECO's patch.
bench: eco-rtl
	mkdir -p $(BENCH_DIR)
	@for test in $(BENCH_TESTS); do \
	  poppy sim $(MODEL_FILES) $(ECO_RTL_FILES) $(BENCH_FILES) --top rxc_tb +test=$$test +period_ns=1.0 --seed 1 > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; tail -1 $(BENCH_DIR)/$$test.log; [ $$status -eq 0 ] || exit 1; \
	done

# Each planted fault patches a copy of release 2.2's RTL (release 2.1's with the ECO's patch) and must
# add a failure to its bench run that the run on the clean copy does not show. A fault's .expect file
# names the run, then a part of the new failure.
BENCH_FAULT_DIR := $(BUILD)/bench_faults

.PHONY: bench-faults
bench-faults:
	@mkdir -p $(BENCH_FAULT_DIR)
	@count=0; missed=0; \
	for patch in tests/cases/bench_faults/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_FAULT_DIR)/$$name; count=$$((count + 1)); \
	  test=$$(sed -n 1p tests/cases/bench_faults/$$name.expect); expect=$$(sed -n 2p tests/cases/bench_faults/$$name.expect); \
	  clean=$(BENCH_FAULT_DIR)/clean_$$test.fails; \
	  if [ ! -f $$clean ]; then \
	    rm -rf $(BENCH_FAULT_DIR)/clean; mkdir -p $(BENCH_FAULT_DIR)/clean; cp -r rtl $(BENCH_FAULT_DIR)/clean/rtl; \
	    { patch -p1 -d $(BENCH_FAULT_DIR)/clean < eco/rtl.patch \
	      && poppy sim $(MODEL_FILES) $(addprefix $(BENCH_FAULT_DIR)/clean/,$(RTL_FILES)) $(BENCH_FILES) --top rxc_tb \
	        +test=$$test +period_ns=1.0 --seed 1; } > $(BENCH_FAULT_DIR)/clean_$$test.log 2>&1; \
	    grep "^BENCH FAIL phase" $(BENCH_FAULT_DIR)/clean_$$test.log | sed 's/ cycle [0-9]*:/:/' > $$clean; \
	    grep -q "^BENCH PASS" $(BENCH_FAULT_DIR)/clean_$$test.log \
	      || { echo "bench faults: run $$test fails on the clean copy of release 2.2's RTL"; missed=$$((missed + 1)); }; \
	  fi; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  { patch -p1 -d $$dir < eco/rtl.patch && patch -p1 -d $$dir < $$patch \
	    && poppy sim $(MODEL_FILES) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) --top rxc_tb +test=$$test \
	      +period_ns=1.0 --seed 1; } > $$dir/run.log 2>&1; status=$$?; \
	  grep "^BENCH FAIL phase" $$dir/run.log | sed 's/ cycle [0-9]*:/:/' | grep -vxFf $$clean > $$dir/new.fails; \
	  if [ $$status -ne 0 ] && grep -qF -- "$$expect" $$dir/new.fails && ! grep -q "^patch: \|FAILED" $$dir/run.log; then \
	    echo "planted fault $$name: run $$test fails as expected: $$(grep -F -- "$$expect" $$dir/new.fails | head -1)"; \
	  else \
	    echo "planted fault $$name: exit $$status, expected a new failure of run $$test with: $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "bench faults: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]
