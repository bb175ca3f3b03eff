#!/bin/bash
# Runs check_abstract_tracks.py on the small cases in tests/cases/abstract. A case without a .expect
# must pass, and a case with one must fail with every line of it in the output. A case with a .tlef
# is checked against that technology LEF instead of the kit's, and against open.lef when it has no
# abstract of its own.
set -u
cd "$(dirname "$0")/.."
tech_lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7_tech_1x_201209.lef
cases=tests/cases/abstract
failed=0
count=0
good=0

names=$(for file in "$cases"/*.lef "$cases"/*.tlef; do basename "${file%.*}"; done | sort -u)
for name in $names; do
    lef=$cases/$name.lef
    [ -f "$lef" ] || lef=$cases/open.lef
    tech=$tech_lef
    [ -f "$cases/$name.tlef" ] && tech=$cases/$name.tlef
    output=$(python3 scripts/check_abstract_tracks.py --lef "$lef" --tech-lef "$tech" --def $cases/tracks.def 2>&1)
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
echo "abstract track check cases: $count run, $failed not as expected"
[ "$good" -gt 0 ] && [ "$count" -gt "$good" ] && [ "$failed" -eq 0 ]
