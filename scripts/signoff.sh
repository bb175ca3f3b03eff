#!/bin/bash
# Full build from the checkout: release 2.1's layout to GDS, release 2.2's ECO on it, the hand-off
# views with the integration trial, the sign-off command on the release block and over the
# workload's busiest window, and the project's own checks of the release block. Every step runs; the
# summary counts them.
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

eco_def=build/eco/final.def
eco_chains=build/eco/results/asap7/rxc/eco/rxc_scan_chains.json
eco_rtl_files=$(sed 's|^rtl/|build/eco/rtl/|' rtl/rxc.f | tr '\n' ' ')

step "synthesis" make synth
step "release 2.1's layout to GDS" make layout
step "release 2.2's ECO on release 2.1's routed block" make eco
step "hand-off views and the integration trial" make handoff
step "sign-off command" signoff run signoff/rxc.toml -j 8
# The busy window's run also takes the bench and placement, whose figures the locked goals read.
step "IR drop and cell power over the workload's busiest window" signoff run signoff/rxc_busy.toml --only bench,placement,power,ir,goals -j 8 --out build/signoff-busy
step "slew at every SRAM input on both extractions" make macro-slew
step "hand-off timing models against the routed block" make view-check THREADS=4
step "setup, hold and input port hold on extracted wires" make routed-timing
step "hold record of the stages, with the sign-off power table" make hold-record
step "hold cells against release 2.1's target, none outside hold repair" make hold-cell-check CHECKS_DEF=$eco_def
step "the stages' constraints carry the sign-off budgets alone" make stage-constraints-check
step "manufacturability rules" make rule-check
step "clock groups on the routed block" make clock-report CLOCK_DEF=$eco_def CLOCK_EXTRACT=1
step "floorplan and scan targets" make floorplan-check FLOORPLAN_DEF=$eco_def
step "utilization, SLVT share and the cell area at RTL freeze" make area-vt-check CHECKS_DEF=$eco_def
step "scan shift through every chain" make scan-shift CHECKS_DEF=$eco_def SCAN_CHAINS=$eco_chains
step "control outputs known after reset" make reset-xcheck CHECKS_RTL_FILES="$eco_rtl_files" \
    CHECKS_SYNTH_NETLIST=build/eco/synth/rxc_synth.v
step "reset synchronizer unit bench" make reset-sync-check
step "header log inputs behind registers" make header-log-inputs-check HEADER_LOG_RTL=build/eco/rtl
step "planted faults that the bench's new run must catch" make bench-faults
step "static drop at the timer's default activity" make ir-review IR_DEF=$eco_def

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
