#!/bin/bash
# Landing checks. Two lanes run side by side: the sign-off command's front-end groups, and the
# flow through placement with the checks of the placed block, of which the two equivalence proofs
# run beside the others. Every step runs even if an earlier one failed, each lane keeps its own
# log, and the summary counts the steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.result

step() {
    local lane=$1 name=$2
    shift 2
    local start=$SECONDS
    echo "=== $name" >> "build/ci/$lane.log"
    if "$@" >> "build/ci/$lane.log" 2>&1; then
        echo "pass $((SECONDS - start)) s: $name" >> "build/ci/$lane.result"
    else
        echo "FAIL $((SECONDS - start)) s: $name" >> "build/ci/$lane.result"
    fi
}

front() {
    step front "design file of the 1.1 GHz grade and the macro views" make grade-design macro-views
    step front "sign-off lock, design, bench, coverage and mutants" \
        signoff run signoff/rxc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4
    step front "sign-off lock, design and bench of the 1.1 GHz grade (core clock at 0.909 ns)" \
        signoff run signoff/rxc_fast.toml --only lock,design,bench --out build/signoff-ci-fast -j 4
    step front "planted faults that run meets must catch, at 1.0 and 0.909 ns" make bench-faults
    step front "bench checks failing on their bad cases" make bench-check-cases
    step front "the project's own bench runs at 1.0 and 0.909 ns" make bench-own
    step front "assertion bad cases failing the project's own runs" make bench-assert-cases
    step front "integration trial check's cases" scripts/check_integration_trial_cases.sh build/ci/trial_cases
    step front "header log inputs behind registers" make header-log-inputs-check
    step front "hold record tables and their bad cases" scripts/hold_record_cases.sh
    step front "stage constraint check's cases" scripts/check_stage_constraints_cases.sh
}

placed_checks() {
    step checks "placement checks" make place-check
    step checks "floorplan and scan targets" make floorplan-check
    step checks "early sign-off on the placed layout" make early
    step checks "utilization and SLVT share" make area-vt-check
    step checks "scan shift through every chain" make scan-shift
    step checks "control outputs known after reset" make reset-xcheck
    step checks "reset synchronizer unit bench" make reset-sync-check
}

back() {
    step back "synthesis" make synth
    step back "layout through placement" make place
    step back "placed netlist" make build/layout/placed.v
    placed_checks &
    step back "equivalence of the placed netlist with the RTL" make equiv EQUIV_NETLIST=build/layout/placed.v
    step back "equivalence of the placed netlist with the RTL, unit by unit" \
        make equiv-units EQUIV_NETLIST=build/layout/placed.v
    wait
}

front &
back &
wait

for lane in front back checks; do
    echo "##### $lane"
    cat "build/ci/$lane.log" 2>/dev/null
done
echo "##### summary"
cat build/ci/*.result
total=$(cat build/ci/*.result | wc -l)
failed=$(grep -c "^FAIL" build/ci/*.result | awk -F: '{sum += $2} END {print sum + 0}')
# Twenty-three steps in all; a lane that stopped early leaves fewer lines.
if [ "$total" -ne 23 ]; then
    echo "ci: $total of 23 steps reported"
    failed=$((failed + 1))
fi
echo "ci: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
