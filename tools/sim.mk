# Bench runs in the simulator (poppy), one per test of design.json and one per run of the project's own
# (OWN_BENCH_RUNS, which the sign-off command's bench does not run). The simulator exits 1 on a failed
# assertion of the RTL as on a failed check of the bench.

BENCH_DIR := $(BUILD)/bench
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TESTS ?= $(shell python3 -c "import json; print(' '.join(p.split()[0].split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))") $(OWN_BENCH_RUNS)

# The bench runs at each core clock period of BENCH_PERIODS: 1.0 ns and the 1.1 GHz grade's, which its
# functional constraints set.
FAST_CORE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/fast/rxc_func.sdc)
BENCH_PERIODS ?= 1.0 $(FAST_CORE_PERIOD_NS)

bench:
	mkdir -p $(BENCH_DIR)
	@for period in $(BENCH_PERIODS); do \
	  for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/$$test.$$period.log; \
	    poppy sim $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) --top rxc_tb +test=$$test +period_ns=$$period --seed 1 \
	      > $$log 2>&1; \
	    status=$$?; echo "$$test at $$period ns: $$(tail -1 $$log)"; [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

# the project's own runs alone, at every period of BENCH_PERIODS
.PHONY: bench-own
bench-own:
	@$(MAKE) --no-print-directory bench BENCH_TESTS="$(OWN_BENCH_RUNS)"

# Each bad case patches a copy of the RTL's assertions, and the run that its .expect file names in the
# first line must then end with exit 1 and a failed assertion in the file that the second line names, at
# every period of BENCH_PERIODS. The unpatched RTL passes that run in make bench-own.
BENCH_ASSERT_DIR := $(BUILD)/bench_asserts
BENCH_ASSERT_CASES ?= tests/cases/bench_asserts

.PHONY: bench-assert-cases
bench-assert-cases:
	@count=0; missed=0; \
	for patch in $(BENCH_ASSERT_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_ASSERT_DIR)/$$name; count=$$((count + 1)); \
	  test=$$(sed -n 1p $(BENCH_ASSERT_CASES)/$$name.expect); where=$$(sed -n 2p $(BENCH_ASSERT_CASES)/$$name.expect); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if [ -z "$$test" ] || [ -z "$$where" ]; then \
	    echo "bad case $$name: its .expect file names no run or no file"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! patch -p1 -s -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "bad case $$name: the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  for period in $(BENCH_PERIODS); do \
	    poppy sim $(MODEL_FILES) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) --top rxc_tb +test=$$test \
	      +period_ns=$$period --seed 1 > $$dir/run.$$period.log 2>&1; status=$$?; \
	    hit=$$(grep -F "[ProcAssertFail]" $$dir/run.$$period.log | grep -F -- "$$where" | head -1); \
	    if [ $$status -eq 1 ] && [ -n "$$hit" ]; then \
	      echo "bad case $$name: run $$test fails at $$period ns as expected: $$hit"; \
	    else \
	      echo "bad case $$name: exit $$status at $$period ns, expected exit 1 with a failed assertion in $$where"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench assertion cases: $$count run at $(BENCH_PERIODS) ns, $$missed not failing as expected"; \
	[ $$count -gt 0 ] && [ $$missed -eq 0 ]

# Each planted fault patches a copy of the RTL and must
# add a failure to its bench run, at every period of BENCH_PERIODS, that the run on the clean copy at that
# period does not show. The clean copy must pass each run and period it is compared at. A fault's .expect
# file names the run in its first line and a part of the new failure line in its second. A later line
# "period_ns=P TEXT" replaces that part at period P. The part must name a compared value, so a time-out
# or the watchdog does not count.
BENCH_FAULT_DIR := $(BUILD)/bench_faults
BENCH_FAULT_CASES ?= tests/cases/bench_faults

.PHONY: bench-faults
bench-faults:
	@mkdir -p $(BENCH_FAULT_DIR)
	@rm -rf $(BENCH_FAULT_DIR)/clean; mkdir -p $(BENCH_FAULT_DIR)/clean; cp -r rtl $(BENCH_FAULT_DIR)/clean/rtl; \
	rm -f $(BENCH_FAULT_DIR)/clean_*; \
	count=0; missed=0; \
	for patch in $(BENCH_FAULT_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_FAULT_DIR)/$$name; count=$$((count + 1)); \
	  test=$$(sed -n 1p $(BENCH_FAULT_CASES)/$$name.expect); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -p1 -s -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "planted fault $$name: the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  for period in $(BENCH_PERIODS); do \
	    expect=$$(sed -n "s/^period_ns=$$period //p" $(BENCH_FAULT_CASES)/$$name.expect | head -1); \
	    [ -n "$$expect" ] || expect=$$(sed -n 2p $(BENCH_FAULT_CASES)/$$name.expect); \
	    clean=$(BENCH_FAULT_DIR)/clean_$$test.$$period; \
	    if [ ! -f $$clean.fails ]; then \
	      poppy sim $(MODEL_FILES) $(addprefix $(BENCH_FAULT_DIR)/clean/,$(RTL_FILES)) $(BENCH_FILES) --top rxc_tb \
	        +test=$$test +period_ns=$$period --seed 1 > $$clean.log 2>&1; \
	      grep "^BENCH FAIL phase" $$clean.log | sed 's/ cycle [0-9]*:/:/' > $$clean.fails; \
	      grep -q "^BENCH PASS" $$clean.log \
	        || { echo "bench faults: run $$test fails at $$period ns on the clean copy of the RTL"; missed=$$((missed + 1)); }; \
	    fi; \
	    poppy sim $(MODEL_FILES) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) --top rxc_tb +test=$$test \
	      +period_ns=$$period --seed 1 > $$dir/run.$$period.log 2>&1; status=$$?; \
	    grep "^BENCH FAIL phase" $$dir/run.$$period.log | sed 's/ cycle [0-9]*:/:/' | grep -vxFf $$clean.fails \
	      > $$dir/new.$$period.fails; \
	    if [ -z "$$expect" ] || echo "$$expect" | grep -qi "time-out\|watchdog"; then \
	      echo "planted fault $$name: the expected failure at $$period ns names no compared value: $$expect"; \
	      missed=$$((missed + 1)); \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expect" $$dir/new.$$period.fails; then \
	      echo "planted fault $$name: run $$test fails at $$period ns as expected: $$(grep -F -- "$$expect" $$dir/new.$$period.fails | head -1)"; \
	    else \
	      echo "planted fault $$name: exit $$status at $$period ns, expected a new failure of run $$test with: $$expect"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench faults: $$count run at $(BENCH_PERIODS) ns, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]

# Each bad case patches a copy of the bench or of a run's case files, and the bench must fail on it with the
# line that its .expect file names (the run in the first line, a part of the failure line in the second).
# The cases run on the RTL at 1.0 ns, each from its own folder, which holds the patched tb/ and
# tests/cases/ copies. The unpatched copies of each run named must pass there first.
BENCH_CHECK_DIR := $(BUILD)/bench_checks
BENCH_CHECK_CASES ?= tests/cases/bench_checks
BENCH_CHECK_SIM = poppy sim $(abspath $(MODEL_FILES)) $(abspath $(addprefix $(BENCH_CHECK_DIR)/clean/,$(RTL_FILES))) \
	tb/rxc_tb.sv --top rxc_tb +period_ns=1.0 --seed 1

.PHONY: bench-check-cases
bench-check-cases:
	@mkdir -p $(BENCH_CHECK_DIR)
	@rm -rf $(BENCH_CHECK_DIR)/clean; mkdir -p $(BENCH_CHECK_DIR)/clean; cp -r rtl $(BENCH_CHECK_DIR)/clean/rtl; \
	count=0; missed=0; \
	for test in $$(head -q -n 1 $(BENCH_CHECK_CASES)/*.expect | sort -u); do \
	  dir=$(BENCH_CHECK_DIR)/clean_$$test; rm -rf $$dir; mkdir -p $$dir/tb $$dir/tests/cases; \
	  cp tb/rxc_tb.sv $$dir/tb/; cp -r tests/cases/$$test $$dir/tests/cases/; \
	  ( cd $$dir && $(BENCH_CHECK_SIM) +test=$$test ) > $$dir/run.log 2>&1 && grep -q "^BENCH PASS" $$dir/run.log \
	    || { echo "bench checks: run $$test fails at 1.0 ns without a patch"; missed=$$((missed + 1)); }; \
	done; \
	for patch in $(BENCH_CHECK_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_CHECK_DIR)/$$name; count=$$((count + 1)); \
	  test=$$(sed -n 1p $(BENCH_CHECK_CASES)/$$name.expect); expect=$$(sed -n 2p $(BENCH_CHECK_CASES)/$$name.expect); \
	  rm -rf $$dir; mkdir -p $$dir/tb $$dir/tests/cases; cp tb/rxc_tb.sv $$dir/tb/; cp -r tests/cases/$$test $$dir/tests/cases/; \
	  if [ -z "$$test" ] || [ -z "$$expect" ] || ! patch -p1 -s -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "bench check case $$name: no run or failure line named, or the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  ( cd $$dir && $(BENCH_CHECK_SIM) +test=$$test ) > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep "^BENCH FAIL" $$dir/run.log | grep -qF -- "$$expect"; then \
	    echo "bench check case $$name: run $$test fails as expected: $$(grep "^BENCH FAIL" $$dir/run.log | grep -F -- "$$expect" | head -1)"; \
	  else \
	    echo "bench check case $$name: exit $$status, expected run $$test to fail with: $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "bench check cases: $$count run, $$missed not failing as expected"; [ $$count -gt 0 ] && [ $$missed -eq 0 ]
