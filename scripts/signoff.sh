#!/bin/bash
# Full build from the checkout: release 3.0's layout to GDS, release 2.2's routed block from its own
# commit for the frozen pins and outline, the hand-off views of both grades with the integration trial,
# the sign-off command on both grades with the release bars and over the workload's busiest window,
# and the project's own checks of the release block. Every step runs; the summary counts them.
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

# Steps that read only finished results run side by side, each with a log of its own that is printed
# once all of them have ended.
together() {
    local names=() pids=() logs=() index=0
    while [ $# -gt 0 ]; do
        local name=$1 command=$2
        shift 2
        local log
        log=$(mktemp)
        bash -c "$command" > "$log" 2>&1 &
        names+=("$name")
        pids+=($!)
        logs+=("$log")
    done
    for index in "${!pids[@]}"; do
        step "${names[$index]}" wait "${pids[$index]}"
        cat "${logs[$index]}"
        rm -f "${logs[$index]}"
    done
}

release_def=build/layout/final.def

step "synthesis" make synth
step "layout to GDS" make layout
step "release 2.2's routed block from its own commit" make release-2.2
step "design file of the 1.1 GHz grade" make grade-design
step "hand-off views of both grades and the integration trial" make handoff
# Each grade's sign-off runs with the release bars, which compare its figures with runs/signoff.csv.
step "sign-off command with the release bars, 1.1 GHz grade" signoff run signoff/rxc_fast.toml -j 8 --release
step "sign-off command with the release bars, 1.0 GHz" signoff run signoff/rxc.toml -j 8 --release
# The busy windows' runs also take the bench and placement, whose figures the locked goals read.
together \
    "IR drop and cell power over the workload's busiest window, 1.1 GHz grade" \
    "signoff run signoff/rxc_fast_busy.toml --only bench,placement,power,ir,goals -j 6 --out build/signoff-busy-fast" \
    "IR drop and cell power over the workload's busiest window, 1.0 GHz" \
    "signoff run signoff/rxc_busy.toml --only bench,placement,power,ir,goals -j 6 --out build/signoff-busy"
# make macro-slew writes the macro views again, which the steps after it read.
step "slew at every SRAM input on both extractions" make macro-slew
together \
    "path classes, port groups and the crossing's offset at 909 ps on sign-off's extraction" \
    "make speed-baseline SPEED_SIGNOFF=build/signoff/rxc_fast" \
    "hand-off timing models against the routed block" "make view-check THREADS=4" \
    "setup, hold and input port hold on extracted wires, both grades" "make routed-timing routed-timing-fast THREADS=4" \
    "hold record of the stages, with the sign-off power table" "make hold-record"
together \
    "hold cells against release 2.1's target, none outside hold repair" "make hold-cell-check CHECKS_DEF=$release_def" \
    "the stages' constraints carry the sign-off budgets alone" "make stage-constraints-check" \
    "manufacturability rules" "make rule-check" \
    "clock groups on the routed block" "make clock-report CLOCK_DEF=$release_def CLOCK_EXTRACT=1 THREADS=4" \
    "floorplan and scan targets" "make floorplan-check FLOORPLAN_DEF=$release_def" \
    "utilization, SLVT share and the cell area at RTL freeze" "make area-vt-check CHECKS_DEF=$release_def"
step "scan shift through every chain" make scan-shift CHECKS_DEF=$release_def
step "control outputs known after reset" make reset-xcheck
step "reset synchronizer unit bench" make reset-sync-check
step "header log inputs behind registers" make header-log-inputs-check
step "planted faults that the bench's run meets must catch" make bench-faults
step "the project's own bench runs at 1.0 and 0.909 ns" make bench-own
step "assertion bad cases failing the project's own runs" make bench-assert-cases
step "static drop at the timer's default activity" make ir-review IR_DEF=$release_def

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
