#!/bin/bash
# Bad cases of the hold cell check: a limit below the count and a breakdown without the hold row must
# fail; the breakdown given as $1 must pass at its own count.
set -u
cd "$(dirname "$0")/.."
breakdown=$1
failed=0
count=$(awk -F'\t' '$1 == "hold buffers (hold*)" { print $2 }' "$breakdown")
expect_fail() {
    local name=$1 message=$2
    shift 2
    if out=$(scripts/check_hold_cells.sh "$@") || ! grep -qF -- "$message" <<< "$out"; then
        echo "bad case $name: expected a failure with: $message, got: $out"
        failed=$((failed + 1))
    else
        echo "bad case $name: fails as expected"
    fi
}
expect_fail limit_below "FAIL:" "$breakdown" $(( ${count:-1} - 1 ))
expect_fail no_hold_row "no hold buffer row" tests/cases/hold_cells/no_hold_row.tsv 100000
expect_fail no_file "no breakdown" tests/cases/hold_cells/no_such_file.tsv 100000
if scripts/check_hold_cells.sh "$breakdown" "${count:-0}" > /dev/null; then
    echo "good case: passes at its own count"
else
    echo "good case: fails at its own count"
    failed=$((failed + 1))
fi
echo "hold cell cases: $failed not as expected"
[ "$failed" -eq 0 ]
