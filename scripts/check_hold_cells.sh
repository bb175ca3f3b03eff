#!/bin/bash
# Hold cells of a layout against release 2.1's target, as scripts/unit_breakdown.py counts them (its
# row 'hold buffers (hold*)', the cells that hold repair inserted at every stage).
# Usage: check_hold_cells.sh BREAKDOWN.tsv LIMIT
set -u
breakdown=$1
limit=$2
if [ ! -s "$breakdown" ]; then
    echo "hold cells: no breakdown $breakdown"
    exit 1
fi
count=$(awk -F'\t' '$1 == "hold buffers (hold*)" { print $2 }' "$breakdown")
if ! [[ "$count" =~ ^[0-9]+$ ]]; then
    echo "hold cells: no hold buffer row in $breakdown"
    exit 1
fi
placed=$(awk -F'\t' '$1 ~ /^placed cells/ { print $2 }' "$breakdown")
if [ "$count" -gt "$limit" ]; then
    echo "FAIL: $count hold cells, at most $limit (placed cells ${placed:-unknown})"
    exit 1
fi
echo "PASS: $count hold cells, at most $limit (placed cells ${placed:-unknown})"
