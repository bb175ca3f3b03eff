#!/bin/bash
# Full build from the checkout to GDS, release 1.0's layout and the strap ECO of release 1.1, the
# sign-off command on both, and the project's own checks of the routed block after the ECO. Every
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
step "layout to GDS, release 1.0" make layout
step "metal-only ECO of the supply straps" make eco
step "hand-off views" make handoff
step "sign-off command, release 1.0" signoff run signoff/rxc.toml -j 8
step "sign-off command, ECO" signoff run signoff/rxc_eco.toml -j 8 --out build/signoff-eco
step "IR drop over the workload's busiest window, ECO" signoff run signoff/rxc_eco_busy.toml --only power,ir -j 8 --out build/signoff-eco-busy
step "hand-off timing models against the routed block" make view-check THREADS=4
step "manufacturability rules" make rule-check RULE_DEF=build/eco/final.def
step "clock groups on the routed block" make clock-report CLOCK_DEF=build/eco/final.def CLOCK_EXTRACT=1
step "floorplan and scan targets" make floorplan-check CHECKS_DEF=build/eco/final.def
step "utilization and SLVT share" make area-vt-check CHECKS_DEF=build/eco/final.def
step "scan shift through every chain" make scan-shift CHECKS_DEF=build/eco/final.def
step "control outputs known after reset" make reset-xcheck
step "reset synchronizer unit bench" make reset-sync-check
step "header log inputs behind registers" make header-log-inputs-check
step "static drop at the timer's default activity, ECO" make ir-review IR_DEF=build/eco/final.def

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
