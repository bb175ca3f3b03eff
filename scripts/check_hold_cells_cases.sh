#!/bin/bash
# Bad cases of the hold cell checks: a limit below the count, a breakdown without the hold row and a
# hold buffer outside hold repair must fail; the breakdown given as $1 must pass at its own count.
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
use() {
    python3 scripts/check_hold_cell_use.py --def tests/cases/hold_cells/$1.def --resized tests/cases/hold_cells/resized.txt
}
if use good > /dev/null; then
    echo "good case of hold cell use: passes"
else
    echo "good case of hold cell use: fails"
    failed=$((failed + 1))
fi
if python3 scripts/check_hold_cell_use.py --def tests/cases/hold_cells/good.def > /dev/null; then
    echo "bad case resize_not_listed: passes, expected a failure"
    failed=$((failed + 1))
else
    echo "bad case resize_not_listed: fails as expected"
fi
for name in output_buffer setup_buffer no_components no_pins; do
    if use $name > /dev/null; then
        echo "bad case $name: passes, expected a failure"
        failed=$((failed + 1))
    else
        echo "bad case $name: fails as expected"
    fi
done
if scripts/check_hold_cells.sh "$breakdown" "${count:-0}" > /dev/null; then
    echo "good case: passes at its own count"
else
    echo "good case: fails at its own count"
    failed=$((failed + 1))
fi
echo "hold cell cases: $failed not as expected"
[ "$failed" -eq 0 ]
