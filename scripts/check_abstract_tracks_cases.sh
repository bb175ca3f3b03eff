#!/bin/bash
# Runs check_abstract_tracks.py on the small abstracts in tests/cases/abstract: open.lef must pass, and
# each other case must fail with the line in its .expect file.
set -u
cd "$(dirname "$0")/.."
tech_lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7_tech_1x_201209.lef
cases=tests/cases/abstract
failed=0
count=0

output=$(python3 scripts/check_abstract_tracks.py --lef $cases/open.lef --tech-lef "$tech_lef" --def $cases/tracks.def 2>&1)
status=$?
count=$((count + 1))
if [ "$status" -eq 0 ]; then
    echo "good case open: passes as expected"
else
    echo "good case open: exit $status, expected 0"
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
fi

for expect in "$cases"/*.expect; do
    name=$(basename "$expect" .expect)
    message=$(cat "$expect")
    output=$(python3 scripts/check_abstract_tracks.py --lef "$cases/$name.lef" --tech-lef "$tech_lef" \
        --def $cases/tracks.def 2>&1)
    status=$?
    count=$((count + 1))
    if [ "$status" -eq 1 ] && grep -qF -- "$message" <<<"$output"; then
        echo "bad case $name: fails as expected"
    else
        echo "bad case $name: exit $status, expected 1 with: $message"
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "abstract track check cases: $count run, $failed not as expected"
[ "$count" -gt 1 ] && [ "$failed" -eq 0 ]
