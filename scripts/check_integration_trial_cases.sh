#!/bin/bash
# Runs check_integration_trial.py on the small cases in tests/cases/trial. A case without a .expect
# must pass, and a case with one must fail with every line of it in the output. A case's .args adds
# arguments that replace the defaults (@CASES@ and @BUILD@ name the two folders). The block's GDS
# variants are written at run time into the build folder given as the first argument.
set -u
cd "$(dirname "$0")/.."
tech_lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7_tech_1x_201209.lef
cases=tests/cases/trial
build=${1:-build/trial/cases}
failed=0
count=0
good=0

rm -rf "$build" && mkdir -p "$build"
python3 $cases/make_cases.py --gds "$build" || { echo "trial cases: no block GDS"; exit 1; }
: > "$build/empty.rpt"

for def in "$cases"/*.def; do
    name=$(basename "$def" .def)
    extra=()
    if [ -f "$cases/$name.args" ]; then
        read -r -a extra < <(sed -e "s|@CASES@|$cases|g" -e "s|@BUILD@|$build|g" "$cases/$name.args")
    fi
    output=$(python3 scripts/check_integration_trial.py --def "$def" --lef $cases/block.lef --tech-lef "$tech_lef" \
        --gds "$build/block.gds" --markers "$build/empty.rpt" --name "$name" "${extra[@]}" 2>&1)
    status=$?
    count=$((count + 1))

    # good case
    if [ ! -f "$cases/$name.expect" ]; then
        good=$((good + 1))
        if [ "$status" -eq 0 ]; then
            echo "good case $name: passes as expected"
        else
            echo "good case $name: exit $status, expected 0"
            echo "$output" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
        continue
    fi

    # bad case
    # An empty .expect would match any output, so it counts as a missing line.
    missing=0
    lines=0
    while IFS= read -r message; do
        lines=$((lines + 1))
        if [ -z "$message" ] || ! grep -qF -- "$message" <<<"$output"; then
            missing=$((missing + 1))
        fi
    done < "$cases/$name.expect"
    if [ "$status" -eq 1 ] && [ "$lines" -gt 0 ] && [ "$missing" -eq 0 ]; then
        echo "bad case $name: fails as expected"
    else
        echo "bad case $name: exit $status, expected 1 with:"
        sed 's/^/    /' "$cases/$name.expect"
        echo "  output:"
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "integration trial check cases: $count run, $failed not as expected"
[ "$good" -gt 0 ] && [ "$count" -gt "$good" ] && [ "$failed" -eq 0 ]
