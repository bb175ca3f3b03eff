#!/usr/bin/env python3
"""Tables of the hold record from the layout's hold tables (flow/hold_record.tcl).

Inputs, each a file that the layout's hold record script wrote:

* --cells STAGE=FILE: the hold cells of a saved stage, in stage order (after the tree, at global
  route, final). A cell counts for the first stage whose table holds it; the last stage's table
  gives its class, master and area.
* --power FILE: the sign-off command's per-instance power table (instances.tsv) of the final
  layout, for the hold cells' power.
* --slack LABEL=FILE: endpoint tables; the first is the hold slack before any repair, by class.
* --compare ESTIMATE=EXTRACTED: two endpoint tables of the same netlist, the estimate and the
  extraction, compared endpoint by endpoint (estimate minus extraction; positive reads optimistic);
  with --near PS, only the endpoints whose extracted slack is under PS.

Tables go to stdout as RST list-tables. Missing files, missing columns, a stage without hold cells
where a later one has them, or a hold cell missing from the power table end the script with exit
status 1.
"""

import argparse
import csv
import statistics
import sys
from collections import defaultdict

CLASSES = ["input", "direct", "scan", "macro", "other"]
CLASS_NAMES = {
    "input": "input ports",
    "direct": "flop to flop, no logic between",
    "scan": "scan path (SI)",
    "macro": "macro inputs",
    "other": "other (logic between, output ports)",
}


def fail(message):
    print(f"hold record: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [c for c in columns if c not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def pair(text):
    if "=" not in text:
        fail(f"expected LABEL=FILE, got {text}")
    return text.split("=", 1)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(lines) + "\n"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def cells_tables(stage_files, power_file):
    stages = [label for label, _ in stage_files]
    tables = [(label, read_table(path, ["cell", "master", "area_um2", "class"])) for label, path in stage_files]
    first_stage = {}
    for label, rows in tables:
        for row in rows:
            first_stage.setdefault(row["cell"], label)
    final = {row["cell"]: row for row in tables[-1][1]}
    power = {}
    if power_file:
        for row in read_table(power_file, ["instance", "total_w"]):
            power[row["instance"]] = float(row["total_w"])
        missing = [name for name in final if name not in power]
        if missing:
            fail(f"{len(missing)} hold cells are missing from the power table, such as {missing[0]}")
    count = defaultdict(int)
    area = defaultdict(float)
    watts = defaultdict(float)
    masters = defaultdict(int)
    for name, row in final.items():
        key = (first_stage[name], row["class"])
        count[key] += 1
        area[key] += float(row["area_um2"])
        watts[key] += power.get(name, 0.0)
        masters[row["master"]] += 1
    header = ["Class"] + [f"{s}" for s in stages] + ["Cells", "Area, um2"] + (["Power, mW"] if power else [])
    rows = []
    for cls in CLASSES + ["all"]:
        chosen = CLASSES if cls == "all" else [cls]
        line = [CLASS_NAMES.get(cls, "all classes")]
        for stage in stages:
            line.append(f"{sum(count[(stage, c)] for c in chosen):,}")
        line.append(f"{sum(count[(s, c)] for s in stages for c in chosen):,}")
        line.append(f"{sum(area[(s, c)] for s in stages for c in chosen):,.2f}")
        if power:
            line.append(f"{1000 * sum(watts[(s, c)] for s in stages for c in chosen):.2f}")
        rows.append(line)
    out = rst_table("Hold cells in the final layout by the stage that inserted them and by path class", header, rows)
    out += "\n" + rst_table("Hold cells in the final layout by master", ["Master", "Cells"],
                            [[m, f"{n:,}"] for m, n in sorted(masters.items(), key=lambda x: -x[1])])
    return out


def slack_tables(slack_files):
    out = ""
    for label, path in slack_files:
        rows = read_table(path, ["endpoint", "class", "slack_ps"])
        by_class = defaultdict(list)
        for row in rows:
            by_class[row["class"]].append(float(row["slack_ps"]))
        lines = []
        for cls in CLASSES:
            values = by_class.get(cls, [])
            if not values:
                lines.append([CLASS_NAMES[cls], "0", "", "", "", "", "", ""])
                continue
            lines.append([CLASS_NAMES[cls], f"{len(values):,}", f"{min(values):.1f}", f"{percentile(values, 0.1):.1f}",
                          f"{statistics.median(values):.1f}", f"{sum(v < 0 for v in values):,}",
                          f"{sum(v < 10 for v in values):,}", f"{sum(v < 20 for v in values):,}"])
        out += rst_table(f"Hold slack at FF by class: {label}",
                         ["Class", "Endpoints", "Worst, ps", "10th percentile", "Median", "Below 0", "Below 10 ps",
                          "Below 20 ps"], lines) + "\n"
    return out


def compare_tables(pairs, near):
    out = ""
    for estimate_label, estimate_path, extracted_label, extracted_path in pairs:
        estimate = {r["endpoint"]: r for r in read_table(estimate_path, ["endpoint", "class", "slack_ps"])}
        extracted = {r["endpoint"]: r for r in read_table(extracted_path, ["endpoint", "class", "slack_ps"])}
        common = [e for e in estimate if e in extracted
                  and (near is None or float(extracted[e]["slack_ps"]) < near)]
        if not common:
            fail(f"{estimate_path} and {extracted_path} share no endpoint")
        by_class = defaultdict(list)
        for end in common:
            by_class[extracted[end]["class"]].append(
                float(estimate[end]["slack_ps"]) - float(extracted[end]["slack_ps"]))
        lines = []
        for cls in CLASSES:
            values = by_class.get(cls, [])
            if not values:
                lines.append([CLASS_NAMES[cls], "0", "", "", "", "", ""])
                continue
            lines.append([CLASS_NAMES[cls], f"{len(values):,}", f"{statistics.mean(values):+.2f}",
                          f"{percentile(values, 0.05):+.2f}", f"{percentile(values, 0.95):+.2f}",
                          f"{max(values):+.2f}", f"{sum(v > 0 for v in values):,}"])
        scope = "" if near is None else f", endpoints under {near:g} ps extracted"
        out += rst_table(f"Hold slack at FF, {estimate_label} minus {extracted_label}, endpoint by endpoint{scope} (ps; "
                         "positive reads optimistic)",
                         ["Class", "Endpoints", "Mean", "5th percentile", "95th percentile", "Most optimistic",
                          "Optimistic endpoints"], lines) + "\n"
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--cells", action="append", default=[], help="STAGE=FILE, in stage order")
    parser.add_argument("--power", help="per-instance power table of the final layout")
    parser.add_argument("--slack", action="append", default=[], help="LABEL=FILE")
    parser.add_argument("--compare", action="append", default=[],
                        help="ESTIMATE_LABEL=FILE,EXTRACTED_LABEL=FILE")
    parser.add_argument("--near", type=float, help="compare only endpoints under this extracted slack (ps)")
    args = parser.parse_args()
    if not (args.cells or args.slack or args.compare):
        fail("nothing to tabulate")
    out = ""
    if args.cells:
        out += cells_tables([pair(t) for t in args.cells], args.power) + "\n"
    if args.slack:
        out += slack_tables([pair(t) for t in args.slack])
    if args.compare:
        pairs = []
        for text in args.compare:
            if "," not in text:
                fail(f"expected ESTIMATE=FILE,EXTRACTED=FILE, got {text}")
            first, second = text.split(",", 1)
            pairs.append((*pair(first), *pair(second)))
        out += compare_tables(pairs, args.near)
    sys.stdout.write(out)


if __name__ == "__main__":
    main()
