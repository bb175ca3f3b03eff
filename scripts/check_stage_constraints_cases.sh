#!/bin/bash
# The stage constraint check on tests/cases/stage_constraints: the good file passes, each other fails.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/stage_constraints
failed=0
if python3 scripts/check_stage_constraints.py $cases/good.sdc > /dev/null; then
    echo "good case: passes"
else
    echo "good case: fails"
    failed=$((failed + 1))
fi
for name in pin_uncertainty tightened_input no_input_delay; do
    if python3 scripts/check_stage_constraints.py $cases/$name.sdc > /dev/null; then
        echo "bad case $name: passes, expected a failure"
        failed=$((failed + 1))
    else
        echo "bad case $name: fails as expected"
    fi
done
echo "stage constraint cases: $failed not as expected"
[ "$failed" -eq 0 ]
