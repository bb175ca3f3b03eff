#!/bin/bash
# Runs compare_grid.py on the cases in tests/cases/grid_compare against reference.def: each case must
# give the exit in the first line of its .expect file and a report that holds the second line.
set -u
cd "$(dirname "$0")/.."
tech_lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7_tech_1x_201209.lef
cases=tests/cases/grid_compare
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
count=0
failed=0
for expect in $cases/*.expect; do
    name=$(basename "$expect" .expect)
    count=$((count + 1))
    want_exit=$(sed -n 1p "$expect")
    want_line=$(sed -n 2p "$expect")
    python3 scripts/compare_grid.py --reference $cases/reference.def --candidate $cases/$name.def \
        --lef "$tech_lef" > "$work/$name.rpt" 2>&1
    status=$?
    if [ "$status" -eq "$want_exit" ] && grep -qF -- "$want_line" "$work/$name.rpt"; then
        echo "grid case $name: exit $status as expected"
    else
        echo "grid case $name: exit $status, expected $want_exit with: $want_line"
        sed 's/^/    /' "$work/$name.rpt"
        failed=$((failed + 1))
    fi
done
echo "grid compare cases: $count run, $failed not as expected"
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]
