#!/usr/bin/env python3
"""Picture of one supply crossing on M5 to M8 in two GDS files, side by side."""

import argparse

import klayout.db as kdb
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Patch, Rectangle

# GDS layer, colour, opacity, drawing order
LAYERS = {
    "M5": ((50, 0), "#9a9a9a", 0.35),
    "M8": ((80, 0), "#e8c070", 0.35),
    "M6": ((60, 0), "#4a7fd0", 0.55),
    "M7": ((70, 0), "#d05050", 0.45),
    "V5": ((55, 0), "#202020", 0.9),
    "V6": ((65, 0), "#6a2a90", 0.9),
    "V7": ((75, 0), "#1a7a30", 0.9),
}


def shapes(path, window):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.Box(*(round(value / layout.dbu) for value in window))
    found = {}
    for name, (number, _, _) in LAYERS.items():
        index = layout.find_layer(*number)
        if index is None:
            raise SystemExit(f"strap picture: no layer {number} in {path}")
        region = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        boxes = [polygon.bbox() for polygon in region.each()]
        found[name] = [
            (box.left * layout.dbu, box.bottom * layout.dbu, box.width() * layout.dbu, box.height() * layout.dbu)
            for box in boxes
        ]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", nargs=2, action="append", metavar=("TITLE", "FILE"), required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figure, axes = plt.subplots(1, len(args.gds), figsize=(6 * len(args.gds), 5.4), squeeze=False)
    for axis, (title, path) in zip(axes[0], args.gds):
        found = shapes(path, args.window)
        if not found["M6"] or not found["M7"]:
            raise SystemExit(f"strap picture: no M6 or M7 shape in the window of {path}")
        for name, (_, colour, alpha) in LAYERS.items():
            for x, y, width, height in found[name]:
                axis.add_patch(Rectangle((x, y), width, height, facecolor=colour, alpha=alpha, linewidth=0))
        axis.set_xlim(args.window[0], args.window[2])
        axis.set_ylim(args.window[1], args.window[3])
        axis.set_aspect("equal")
        axis.set_title(title)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
    figure.legend(
        handles=[Patch(facecolor=colour, alpha=alpha, label=name) for name, (_, colour, alpha) in LAYERS.items()],
        loc="lower center",
        ncol=len(LAYERS),
    )
    figure.tight_layout(rect=(0, 0.06, 1, 1))
    figure.savefig(args.out, dpi=110)


if __name__ == "__main__":
    main()
