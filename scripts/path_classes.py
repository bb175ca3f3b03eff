#!/usr/bin/env python3
"""Group the failing endpoints that scripts/path_classes.tcl lists by the unit and register of the
worst path's start and end, and print one row per group: endpoints, worst slack, total negative
slack and the median gate count. Exits 1 when the list is missing, empty of its header or has a
line that does not parse."""
import argparse
import re
import statistics
import sys


def register(name):
    """u_tlp_parser.u_front.slot_header[237]$_DFF_P_/QN -> u_tlp_parser.u_front.slot_header"""
    name = name.split("/")[0] if "/" in name and not name.startswith("/") else name
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    groups = {}
    header = None
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                match = re.fullmatch(r"wns (\S+) tns (\S+)", line)
                if not match:
                    sys.exit(f"path classes: line 1 is not the summary: {line!r}")
                header = (float(match.group(1)), float(match.group(2)))
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"path classes: line {number} does not parse: {line!r}")
            slack, points, start, end = float(fields[0]), int(fields[1]), fields[2], fields[3]
            key = (register(start), register(end))
            groups.setdefault(key, []).append((slack, points))
    if header is None:
        sys.exit("path classes: empty list")
    total = sum(len(v) for v in groups.values())
    print(f"WNS {header[0]:.1f} ps, TNS {header[1]:.1f} ps, {total} endpoints under the margin")
    print("endpoints\tworst_ps\ttns_ps\tpoints_median\tfrom\tto")
    rows = sorted(groups.items(), key=lambda item: min(s for s, _ in item[1]))
    for (start, end), items in rows[: args.top]:
        slacks = [s for s, _ in items]
        print(f"{len(items)}\t{min(slacks):.1f}\t{sum(min(s, 0.0) for s in slacks):.1f}\t"
              f"{statistics.median(p for _, p in items):.0f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
