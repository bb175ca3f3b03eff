#!/bin/bash
# Full build from the checkout to GDS, the hand-off views, the sign-off command on the routed block
# and over the workload's busiest window, and the project's own checks of the routed block. Every
# step runs; the summary counts them.
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step "synthesis" make synth
step "layout to GDS" make layout
step "hand-off views" make handoff
step "sign-off command" signoff run signoff/rxc.toml -j 8
# The busy window's run also takes the bench and placement, whose figures the locked goals read.
step "IR drop and cell power over the workload's busiest window" signoff run signoff/rxc_busy.toml --only bench,placement,power,ir,goals -j 8 --out build/signoff-busy
step "hand-off timing models against the routed block" make view-check THREADS=4
step "setup, hold and input port hold on extracted wires" make routed-timing
step "hold record of the stages, with the sign-off power table" make hold-record
step "hold cells against release 2.1's target, none outside hold repair" make hold-cell-check CHECKS_DEF=build/layout/final.def
step "the stages' constraints carry the sign-off budgets alone" make stage-constraints-check
step "manufacturability rules" make rule-check
step "clock groups on the routed block" make clock-report CLOCK_DEF=build/layout/final.def CLOCK_EXTRACT=1
step "floorplan and scan targets" make floorplan-check CHECKS_DEF=build/layout/final.def
step "utilization, SLVT share and the cell area at RTL freeze" make area-vt-check CHECKS_DEF=build/layout/final.def
step "scan shift through every chain" make scan-shift CHECKS_DEF=build/layout/final.def
step "control outputs known after reset" make reset-xcheck
step "reset synchronizer unit bench" make reset-sync-check
step "header log inputs behind registers" make header-log-inputs-check
step "static drop at the timer's default activity" make ir-review IR_DEF=build/layout/final.def

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
