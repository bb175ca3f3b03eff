#!/usr/bin/env python3
"""Reports the utilization of a placed or routed block and holds its SLVT share to the limit, and the
standard-cell area of the scan netlist at RTL freeze to the release's target."""

import argparse
import json
import re
import sys
from collections import Counter

# ASAP7 cell names end in the threshold flavour
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, sites


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        rows.append((site, x, y, count_x, count_y, step_x, step_y))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{len(masters)} components read, the section declares {section.group(1)}")
    return units, rows, Counter(masters)


def read_netlist(path):
    counts = Counter()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "macromodule"):
            counts[match.group(1)] += 1
    return counts


def core_size(rows, sites, units):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = (round(v * units) for v in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    x0 = min(b[0] for b in boxes)
    y0 = min(b[1] for b in boxes)
    x1 = max(b[2] for b in boxes)
    y1 = max(b[3] for b in boxes)
    return (x1 - x0) / units, (y1 - y0) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="synthesized netlist, measured against the outline's core")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", help="outline fixed at RTL freeze (JSON), reported beside the measurement")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="highest SLVT share of cells, percent")
    parser.add_argument("--freeze-area-limit", type=float,
                        help="largest standard-cell area of the scan netlist at RTL freeze (the outline's), um2")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    outline = json.load(open(args.outline)) if args.outline else None
    if args.netlist:
        if not outline:
            print("area and vt: a netlist needs --outline for its core area")
            return 1
        counts = read_netlist(args.netlist)
        width, height = outline["core_width_um"], outline["core_height_um"]
    else:
        try:
            units, rows, counts = read_def(args.def_file)
        except (OSError, ValueError, AttributeError) as error:
            print(f"area and vt: cannot read {args.def_file}: {error}")
            return 1
        if not rows:
            print("area and vt: no rows in the DEF, so no core area")
            return 1
        missing_sites = sorted({row[0] for row in rows} - set(sites))
        if missing_sites:
            print(f"area and vt: no LEF for the sites {' '.join(missing_sites)}")
            return 1
        width, height = core_size(rows, sites, units)
    unknown = sorted(m for m in counts if m not in masters)
    if unknown:
        print(f"area and vt: no LEF for {len(unknown)} masters: {' '.join(unknown[:8])}")
        return 1

    # cells, physical cells and macros
    cell_area = macro_area = 0.0
    cells = physical = macros = 0
    by_vt = Counter()
    unrecognized = []
    for master, count in counts.items():
        lef = masters[master]
        if lef["class"].startswith("BLOCK"):
            macros += count
            macro_area += count * lef["area"]
            continue
        if lef["class"] in PHYSICAL_CLASSES:
            physical += count
            continue
        cells += count
        cell_area += count * lef["area"]
        flavour = VT_SUFFIX.search(master)
        if flavour:
            by_vt[VT_NAMES[flavour.group(1)]] += count
        else:
            unrecognized.append(master)
    if unrecognized:
        print(f"area and vt: no threshold flavour in the names {' '.join(sorted(unrecognized)[:8])}")
        return 1
    if cells == 0:
        print("area and vt: no standard cell in the DEF")
        return 1

    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    slvt_share = 100.0 * by_vt["SLVT"] / cells

    print(f"core               {width:.3f} x {height:.3f} um = {core_area:.1f} um2")
    print(f"standard cells     {cells} cells, {cell_area:.1f} um2 ({physical} tap, fill and decap cells left out)")
    print(f"macros             {macros} macros, {macro_area:.1f} um2")
    print(f"utilization        {utilization:.2f} %")
    if outline:
        print(f"  at RTL freeze    {outline['utilization_pct']:.2f} % ({outline['cell_area_um2']:.1f} um2 of cells), "
              f"target {outline['target_pct']} %")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if by_vt[flavour]:
            print(f"{flavour:<18} {by_vt[flavour]} cells, {100.0 * by_vt[flavour] / cells:.2f} %")

    failed = False
    if args.freeze_area_limit is not None:
        if not outline:
            print("area and vt: the freeze area limit needs --outline")
            return 1
        freeze_area = float(outline["cell_area_um2"])
        if freeze_area > args.freeze_area_limit:
            print(f"FAIL: {freeze_area:.1f} um2 of cells at RTL freeze is above the limit of {args.freeze_area_limit:g} um2")
            failed = True
        else:
            print(f"PASS: {freeze_area:.1f} um2 of cells at RTL freeze, limit {args.freeze_area_limit:g} um2")
    if slvt_share > args.slvt_limit:
        print(f"FAIL: SLVT share {slvt_share:.2f} % is above the limit of {args.slvt_limit:g} %")
        return 1
    print(f"PASS: SLVT share {slvt_share:.2f} %, limit {args.slvt_limit:g} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
