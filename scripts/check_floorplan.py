#!/usr/bin/env python3
"""Holds the placed block and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict

CHECKS = ["utilization", "keepouts", "pins", "macros", "chains", "layers"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# port name prefixes and the edge each one must sit on
PIN_EDGES = [
    ("phy_", "west"),
    ("dl_", "south"),
    ("sw_", "east"),
    ("ring_", "north"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
    ("scan_", "north"),
]

# LEF signal pins sit on the west edge of the macro in orientation N
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                masters[name][kind].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * max(step_y, 1)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, int(x) / units, int(y) / units, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if name and "+ SPECIAL" not in entry:
                box = None
                if layer and place:
                    x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                    px, py = int(place.group(1)), int(place.group(2))
                    box = ((px + min(x0, x1)) / units, (py + min(y0, y1)) / units,
                           (px + max(x0, x1)) / units, (py + max(y0, y1)) / units)
                design["pins"][name.group(1)] = (layer.group(1) if layer else None, box)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items()
            if c[0] in masters and c[0].startswith("fake")}


def check_utilization(design, masters, outline, settings, errors, limit=None):
    target = float(outline["target_pct"])
    value = float(outline["utilization_pct"])
    limit = target if limit is None else limit
    if not target - 1.0 <= value <= limit:
        errors.append(f"utilization: {value:.2f} % of the scan netlist, target {target} %, at most {limit} %")
    x0, y0, x1, y1 = core_box(design)
    for axis, measured, planned in (("width", x1 - x0, outline["core_width_um"]), ("height", y1 - y0, outline["core_height_um"])):
        if abs(measured - planned) > 0.3:
            errors.append(f"utilization: core {axis} {measured:.3f} um in the layout, {planned:.3f} um in the outline")
    ratio = (y1 - y0) / (x1 - x0)
    if abs(ratio - 1.6) > 0.01:
        errors.append(f"utilization: core height over width is {ratio:.3f}, planned 1.6")
    return f"{value:.2f} % of {outline['core_width_um']:.1f} x {outline['core_height_um']:.1f} um (target {target} %, at most {limit} %)"


def check_keepouts(design, masters, settings, errors):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = macros_of(design, masters)
    if not macros:
        errors.append("keepouts: no macro found")
    x0, y0, x1, y1 = core_box(design)
    west_third = x0 + (x1 - x0) / 3
    halos = []
    for name, component in macros.items():
        box = box_of(component, masters)
        if box[0] < west_third - 1e-6:
            errors.append(f"keepouts: macro {name} starts at x {box[0]:.3f}, inside the west third (< {west_third:.3f})")
        halos.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    inside = 0
    for name, component in design["components"].items():
        if name in macros or component[0] not in masters:
            continue
        cx0, cy0, cx1, cy1 = box_of(component, masters)
        for macro, (hx0, hy0, hx1, hy1) in halos:
            if cx0 < hx1 - 1e-6 and cx1 > hx0 + 1e-6 and cy0 < hy1 - 1e-6 and cy1 > hy0 + 1e-6:
                inside += 1
                if inside <= 5:
                    errors.append(f"keepouts: cell {name} lies in the halo of {macro}")
    if inside > 5:
        errors.append(f"keepouts: {inside} cells in macro halos in all")
    return f"{len(macros)} macros, halo {halo_x} x {halo_y} um"


def check_pins(design, masters, settings, errors):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    count = 0
    for name, (layer, box) in sorted(design["pins"].items()):
        edge = next((e for prefix, e in PIN_EDGES if name.startswith(prefix)), None)
        if edge is None:
            errors.append(f"pins: port {name} has no planned edge")
            continue
        if box is None:
            errors.append(f"pins: port {name} is not placed")
            continue
        touching = [e for e, hit in (("west", box[0] <= die_x0), ("east", box[2] >= die_x1),
                                     ("south", box[1] <= die_y0), ("north", box[3] >= die_y1)) if hit]
        if touching != [edge]:
            errors.append(f"pins: port {name} lies on {touching or 'no edge'}, planned {edge}")
        elif edge == "south" and box[2] > (die_x0 + die_x1) / 2:
            errors.append(f"pins: port {name} lies on the east half of the south edge")
        if layer not in ROUTING_LAYERS:
            errors.append(f"pins: port {name} is on {layer}, outside M1 to M7")
        count += 1
    if count == 0:
        errors.append("pins: no signal port found")
    return f"{count} ports"


def check_macros(design, masters, settings, errors):
    macros = macros_of(design, masters)
    buffer = {n: c for n, c in macros.items() if "u_data_buffer" in n}
    middle = sum(box_of(c, masters)[2] + box_of(c, masters)[0] for c in buffer.values()) / max(2 * len(buffer), 1)
    for name, component in sorted(macros.items()):
        box = box_of(component, masters)
        if "u_data_buffer" in name:
            planned = "west" if (box[0] + box[2]) / 2 < middle else "east"
        elif "u_header_queue" in name:
            planned = "west"
        elif "u_header_log" in name:
            others = [box_of(c, masters) for n, c in macros.items() if "u_header_log" in n and n != name]
            planned = "east" if others and box[0] < others[0][0] else "west"
        else:
            errors.append(f"macros: {name} belongs to no planned group")
            continue
        facing = FACING.get(component[3])
        if facing != planned:
            errors.append(f"macros: {name} in orientation {component[3]} has its pins facing {facing}, planned {planned}")
    counts = (len(buffer), sum("u_header_queue" in n for n in macros), sum("u_header_log" in n for n in macros))
    if counts != (8, 4, 2):
        errors.append(f"macros: {counts[0]} buffer, {counts[1]} queue and {counts[2]} log macros, planned 8, 4 and 2")
    return f"{len(macros)} macros"


def check_chains(design, masters, settings, errors):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                key = ("PIN", pin)
                if pin.startswith("scan_out"):
                    loads[net].append(key)
                else:
                    driver[net] = key
            elif owner in components:
                master = masters.get(components[owner][0], {})
                if pin in master.get("outputs", ()):
                    driver[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))
            net_of[(owner, pin)] = net

    def passes(owner):
        master = components[owner][0]
        return master.startswith(("BUF", "INV", "HB"))

    def clock_of(owner):
        net = net_of.get((owner, "CLK"))
        for _ in range(32):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = components[source[0]][0]
            pin = "CLK" if cell.startswith("ICG") else "A"
            net = net_of.get((source[0], pin))
        return None

    def successors(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" or pin == "SI":
                    found.append((owner, pin))
                elif passes(owner):
                    output = next(iter(masters[components[owner][0]]["outputs"]))
                    pending.append(net_of.get((owner, output)))
        return found

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    chained = set()
    lengths = []
    for index in range(17):
        clock = "ring_clk" if index == 16 else "core_clk"
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while True:
            nexts = successors(net)
            if len(nexts) != 1:
                errors.append(f"chains: chain {index} has {len(nexts)} successors after {length} flops, not one")
                break
            owner, pin = nexts[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    errors.append(f"chains: chain {index} ends on {pin}")
                break
            if owner not in scan_flops or owner in chained:
                errors.append(f"chains: chain {index} reaches {owner}, which is no scan flop or is already on a chain")
                break
            if clock_of(owner) != clock:
                errors.append(f"chains: chain {index} on {clock} reaches {owner}, clocked by {clock_of(owner)}")
                break
            chained.add(owner)
            length += 1
            net = net_of.get((owner, "QN"))
        lengths.append(length)
    missing = scan_flops - chained
    if missing:
        errors.append(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths:
        return f"17 chains of {min(lengths)} to {max(lengths)} flops"
    return "no chain"


def check_layers(design, masters, settings, errors):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        if value not in ROUTING_LAYERS:
            errors.append(f"layers: {key} is {value}, outside M1 to M7")
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        errors.append(f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned M7")
    for key in ("MAX_CLK_ROUTING_LAYER",):
        if key in settings and settings[key] not in ROUTING_LAYERS:
            errors.append(f"layers: {key} is {settings[key]}, outside M1 to M7")
    return f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", help="outline report written by the floorplan")
    parser.add_argument("--utilization-limit", type=float,
                        help="highest utilization of the scan netlist on the fixed core, percent (default: the target)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--only", help="comma-separated checks, default all: " + ",".join(CHECKS))
    args = parser.parse_args()

    selected = args.only.split(",") if args.only else CHECKS
    unknown = [check for check in selected if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    errors = []
    for check in selected:
        before = len(errors)
        if check == "utilization":
            if not args.outline:
                errors.append("utilization: no outline report given")
                summary = "not run"
            else:
                summary = check_utilization(design, masters, json.load(open(args.outline)), settings, errors,
                                            args.utilization_limit)
        else:
            summary = globals()[f"check_{check}"](design, masters, settings, errors)
        print(f"{check:12s} {'FAIL' if len(errors) > before else 'pass'}  {summary}")
    for error in errors:
        print("  " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
