#!/usr/bin/env python3
"""The windows of the die that a run of the sign-off command's drc read, from its window GDS files.

Each windowN.gds in a drc folder holds the die's shapes clipped to one window. The window is taken
as the median extent of its layers (the die's boundary layer and shapes that run through it left
aside) and placed on the grid that divides the die into windows of at most --pitch um. The script prints
each run's windows as column and row, and with several folders the windows that each run added.
A folder without window files, or a window that cannot be placed, ends it with exit status 1.
Runs under the klayout Python module ($PYTHON_EXE).
"""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db


def window_cells(folder, pitch):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.findall(r"\d+", os.path.basename(p))[0]))
    if not paths:
        raise ValueError(f"no window*.gds in {folder}")
    cells = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = max(1, math.ceil(die.width() / pitch))
        rows = max(1, math.ceil(die.height() / pitch))
        lefts, bottoms, rights, tops = [], [], [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox()
            left, bottom = box.left * layout.dbu, box.bottom * layout.dbu
            right, top_edge = box.right * layout.dbu, box.top * layout.dbu
            if right - left > die.width() / 2 and top_edge - bottom > die.height() / 2:
                continue
            lefts.append(left)
            bottoms.append(bottom)
            rights.append(right)
            tops.append(top_edge)
        if not lefts:
            raise ValueError(f"{path}: no shapes to place the window by")
        x = (statistics.median(lefts) + statistics.median(rights)) / 2
        y = (statistics.median(bottoms) + statistics.median(tops)) / 2
        column = min(columns - 1, int(x / (die.width() / columns)))
        row = min(rows - 1, int(y / (die.height() / rows)))
        cells.add((column, row))
    return cells, columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--pitch", type=float, default=10.0)
    args = parser.parse_args()
    seen = set()
    try:
        for folder in args.folders:
            cells, columns, rows = window_cells(folder, args.pitch)
            new = cells - seen
            seen |= cells
            print(f"{folder}: {len(cells)} windows of {columns * rows}, {len(new)} not read by the runs before, "
                  f"{len(seen)} read in all")
            print("  " + " ".join(f"{c},{r}" for c, r in sorted(cells)))
    except (ValueError, OSError) as error:
        print(f"drc windows: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
