#!/bin/bash
# Runs hold_record.py on the small tables in tests/cases/hold_record: the good tables must give the
# expected counts, power and differences, and each bad table must end the script with exit status 1
# and its message.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/hold_record
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

python3 scripts/hold_record.py --cells "after the tree=$cases/cts_cells.tsv" --cells "final=$cases/final_cells.tsv" \
    --power $cases/power.tsv --slack "before=$cases/estimate.tsv" \
    --compare "estimate=$cases/estimate.tsv,extraction=$cases/extracted.tsv" --near 30 > "$work/good.rst" 2>&1
status=$?
# hold1 and hold2 from the tree, hold3 at the last stage; 7.003 uW together; a/D reads 1 ps optimistic,
# c/SI 0.5 ps; m/A (40 ps extracted) is left out by the 30 ps bound.
expected=("   * - all classes" "     - 2" "     - 1" "     - 3" "     - 0.23" "     - 0.01" "     - +1.00" "     - +0.50")
for line in "${expected[@]}"; do
    if ! grep -qxF -- "$line" "$work/good.rst"; then
        echo "good tables: no line '$line'"
        failed=$((failed + 1))
    fi
done
[ "$status" -eq 0 ] && echo "good tables: exit 0" || { echo "good tables: exit $status"; failed=$((failed + 1)); }

bad() {
    local name=$1 message=$2
    shift 2
    python3 scripts/hold_record.py "$@" > "$work/$name.txt" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -qF -- "$message" "$work/$name.txt"; then
        echo "bad case $name: fails as expected"
    else
        echo "bad case $name: exit $status, expected 1 with: $message"
        sed 's/^/    /' "$work/$name.txt"
        failed=$((failed + 1))
    fi
}
bad power_missing "missing from the power table" --cells "final=$cases/final_cells.tsv" --power $cases/power_missing.tsv
bad empty_table "has no rows" --slack "before=$cases/empty.tsv"
bad bad_columns "lacks the columns class, slack_ps" --slack "before=$cases/bad_columns.tsv"
bad no_file "cannot read" --slack "before=$cases/no_such_table.tsv"
bad no_common "share no endpoint" --compare "estimate=$cases/estimate.tsv,extraction=$cases/extracted.tsv" --near -100
bad nothing "nothing to tabulate"
echo "hold record cases: $failed not as expected"
[ "$failed" -eq 0 ]
