#!/bin/bash
# Runs check_floorplan.py on each bad case in tests/cases/floorplan and expects it to fail with the
# message in the case's .expect file (first line: checks to run, second line: message).
set -u
cd "$(dirname "$0")/.."
lef_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef
cases=tests/cases/floorplan
failed=0
count=0
for expect in "$cases"/*.expect; do
    name=$(basename "$expect" .expect)
    checks=$(sed -n 1p "$expect")
    message=$(sed -n 2p "$expect")
    def=$cases/$name.def
    [ -f "$def" ] || def=$cases/pin_on_wrong_edge.def
    config=$cases/$name.mk
    [ -f "$config" ] || config=flow/config.mk
    outline=()
    [ -f "$cases/$name.json" ] && outline=(--outline "$cases/$name.json")
    output=$(python3 scripts/check_floorplan.py --def "$def" --config "$config" --only "$checks" "${outline[@]}" \
        --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$lef_dir/fakeregfile_128x64.lef" \
        --lef "$lef_dir/fakeram7_64x256.lef" 2>&1)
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
echo "floorplan check cases: $count run, $failed not failing as expected"
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]
