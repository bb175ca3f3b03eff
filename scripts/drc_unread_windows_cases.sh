#!/bin/bash
# Bad case of the stand-in drc on unread windows: a copy of the release GDS with a 0.010 um wide M5
# shape in window 16,10, over a header queue bank, must fail with a marker outside the stock rules.
set -u
cd "$(dirname "$0")/.."
gds=${1:?release GDS}
build=${2:?build folder}
shift 2
rm -rf "$build" && mkdir -p "$build"
$PYTHON_EXE - "$gds" "$build/bad.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(50, 0)).insert(db.DBox(162.0, 100.0, 162.010, 101.0))
layout.write(sys.argv[2])
PY
$PYTHON_EXE scripts/drc_unread_windows.py --gds "$build/bad.gds" --deck "${DRC_DECK:?}" --out "$build/run" --jobs 1 \
    --windows "16,10" "$@" > "$build/run.log" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -q "^  M5\.W\.1 .*NOT STOCK" "$build/run.log"; then
    echo "stand-in drc bad case: fails as expected: $(grep -m1 '^  M5\.W\.1 ' "$build/run.log" | xargs)"
else
    echo "stand-in drc bad case: exit $status, expected a failure in an M5 width rule"
    cat "$build/run.log"
    exit 1
fi
