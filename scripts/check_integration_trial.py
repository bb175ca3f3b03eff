#!/usr/bin/env python3
"""Checks a routed integration trial: every chip net on its reserved M6 or M7 track across each copy
of the block, no router marker, and no overlap or spacing fault between a chip wire and the block's
abstract or GDS."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract_tracks import CheckError, read_abstract, read_tech  # noqa: E402

LAYERS = ("M6", "M7")
ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def read_vias(path, dbu):
    """Metal rectangles of each fixed via of the technology LEF, in DEF units around the via's point."""
    vias = {}
    name = layer = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["VIA"] and len(fields) > 1:
            name = fields[1]
            vias[name] = []
        elif name and fields[:1] == ["END"]:
            name = None
        elif name and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif name and fields[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(word) * dbu) for word in fields[1:5])
            vias[name].append((layer, (x0, y0, x1, y1)))
    return vias


def read_widths(path, dbu):
    widths = {}
    layer = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:1] == ["END"]:
            layer = None
        elif layer and fields[:1] == ["WIDTH"] and len(fields) >= 2:
            widths.setdefault(layer, round(float(fields[1]) * dbu))
    return widths


def read_top(path, widths, vias):
    """Die, tracks, copies, pins and routed shapes of the trial's DEF, in DEF units."""
    top = {"tracks": {}, "copies": [], "pins": {}, "shapes": {}, "vias": {}, "routed": set()}
    words = re.sub(r"#[^\n]*", "", open(path).read()).split()
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    section = None
    for fields in statements:
        if not fields:
            continue
        # END lines carry no semicolon, so a section's start or end leads the next statement
        while fields and fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END"):
            section = None if fields[0] == "END" else fields[0]
            fields = fields[2:]
        if not fields:
            continue
        head = fields[0]
        if section is None:
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                top["dbu"] = int(fields[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in fields if word.lstrip("-").isdigit()]
                top["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "TRACKS":
                if fields[3] != "DO" or fields[5] != "STEP" or fields[7] != "LAYER":
                    raise CheckError(f"unparsed TRACKS line: {' '.join(fields)}")
                for layer in fields[8:]:
                    top["tracks"].setdefault((fields[1], layer), []).append(
                        (int(fields[2]), int(fields[4]), int(fields[6])))
        elif section == "COMPONENTS" and head == "-":
            if "(" not in fields:
                raise CheckError(f"unplaced component {fields[1]}")
            at = fields.index("(")
            orient = fields[at + 4]
            if orient not in ORIENTS:
                raise CheckError(f"orientation {orient} of {fields[1]} is not handled")
            top["copies"].append({"name": fields[1], "macro": fields[2], "x": int(fields[at + 1]),
                                  "y": int(fields[at + 2]), "orient": orient})
        elif section == "PINS" and head == "-":
            read_pin(fields, top)
        elif section == "NETS" and head == "-":
            read_net(fields, top, widths, vias)
    for key in ("dbu", "die"):
        if key not in top:
            raise CheckError(f"no {key.upper()} in {path}")
    return top


def read_pin(fields, top):
    net = fields[fields.index("NET") + 1]
    try:
        at = fields.index("LAYER")
        layer = fields[at + 1]
        x0, y0, x1, y1 = (int(fields[at + index]) for index in (3, 4, 7, 8))
        placed = next(index for index, word in enumerate(fields) if word in ("FIXED", "PLACED"))
        px, py, orient = int(fields[placed + 2]), int(fields[placed + 3]), fields[placed + 5]
    except (ValueError, StopIteration, IndexError):
        raise CheckError(f"unparsed pin {fields[1]}")
    if orient != "N":
        raise CheckError(f"pin {fields[1]} has orientation {orient}, only N is handled")
    top["pins"].setdefault(net, []).append((fields[1], layer, (px + x0, py + y0, px + x1, py + y1)))


def read_net(fields, top, widths, vias):
    net = fields[1]
    shapes = top["shapes"].setdefault(net, [])
    net_vias = top["vias"].setdefault(net, [])
    index = 2
    layer = None
    last = None
    previous = None
    while index < len(fields):
        word = fields[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            if word == "COVER" or word == "FIXED":
                top["routed"].add(net)
            if word == "ROUTED":
                top["routed"].add(net)
            layer = fields[index + 1]
            last = previous = None
            index += 2
            while fields[index] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK"):
                index += 1 if fields[index] == "TAPER" else 2
        elif word == "(" and layer:
            end = fields.index(")", index)
            values = fields[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if previous is not None:
                shapes.append((layer, segment(previous, point, widths[layer])))
            previous = point
            last = (x, y)
            index = end + 1
        elif word == "RECT" and layer:
            dx0, dy0, dx1, dy1 = (int(value) for value in fields[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
        elif word == "VIRTUAL":
            end = fields.index(")", index)
            last = (int(fields[index + 2]), int(fields[index + 3]))
            previous = None
            index = end + 1
        elif word == "+":
            layer = None
            index += 2 if index + 1 < len(fields) and fields[index + 1] == "USE" else 1
        elif layer and word in vias:
            net_vias.append((word, last))
            for via_layer, (x0, y0, x1, y1) in vias[word]:
                shapes.append((via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
            index += 1
        elif layer:
            raise CheckError(f"unparsed routing of {net} at '{word}'")
        else:
            index += 1


def segment(start, end, width):
    """Rectangle of a wire from start to end, each end extended by half the width unless given."""
    half = width // 2
    extend = [half if point[2] is None else point[2] for point in (start, end)]
    if start[1] == end[1]:
        (x0, e0), (x1, e1) = sorted([(start[0], extend[0]), (end[0], extend[1])])
        return (x0 - e0, start[1] - half, x1 + e1, start[1] + half)
    if start[0] == end[0]:
        (y0, e0), (y1, e1) = sorted([(start[1], extend[0]), (end[1], extend[1])])
        return (start[0] - half, y0 - e0, start[0] + half, y1 + e1)
    raise CheckError(f"diagonal wire from {start[:2]} to {end[:2]}")


def place(copy, size, coordinate, horizontal):
    """Chip coordinate of a block coordinate across a horizontal (y) or vertical (x) track."""
    mirrored = copy["orient"] in (("FS", "S") if horizontal else ("FN", "S"))
    origin = copy["y"] if horizontal else copy["x"]
    extent = size[1] if horizontal else size[0]
    return origin + extent - coordinate if mirrored else origin + coordinate


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def connected(pins, shapes, vias):
    """Whether the pins of a net are joined by its shapes; a via joins the shapes on its layers at its point."""
    nodes = [(layer, box) for _, layer, box in pins] + shapes
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][0] == nodes[second][0] and overlaps(nodes[first][1], nodes[second][1]):
                parent[find(first)] = find(second)
    for _, (x, y) in vias:
        touched = [index for index, (_, box) in enumerate(nodes) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        for index in touched[1:]:
            parent[find(index)] = find(touched[0])
    return len({find(index) for index in range(len(pins))}) == 1


def read_markers(path):
    if not os.path.isfile(path):
        raise CheckError(f"no router marker report {path}")
    text = open(path).read()
    markers = len(re.findall(r"^violation type", text, re.M))
    if text.strip() and markers == 0:
        raise CheckError(f"unparsed router marker report {path}")
    return markers


def check_routes(top, size, reserved, faults):
    dbu = top["dbu"]
    results = {}
    for layer in LAYERS:
        horizontal = layer == "M6"
        axis = "Y" if horizontal else "X"
        patterns = top["tracks"].get((axis, layer), [])
        if len(patterns) != 1:
            raise CheckError(f"{layer}: {len(patterns)} {axis} track patterns in the top, expected one")
        track_origin, _, track_step = patterns[0]
        origin, pitch = reserved[layer]
        extent = size[1] if horizontal else size[0]
        block_tracks = list(range(origin, extent, pitch))
        copy_tracks = {copy["name"]: {place(copy, size, value, horizontal) for value in block_tracks}
                       for copy in top["copies"]}
        carried = {copy["name"]: set() for copy in top["copies"]}
        nets = sorted(net for net, pins in top["pins"].items() if pins and pins[0][1] == layer)
        good = 0
        for net in nets:
            pins = top["pins"][net]
            where = [((box[1] + box[3]) // 2) if horizontal else ((box[0] + box[2]) // 2) for _, _, box in pins]
            label = f"{net} ({layer}, {'y' if horizontal else 'x'} = {where[0] / dbu:.3f})"
            if len(pins) != 2 or {pin[1] for pin in pins} != {layer} or where[0] != where[1]:
                faults.append(f"{label}: pins not a pair on one {layer} track")
                continue
            coordinate = where[0]
            index = (coordinate - track_origin) / track_step
            if index != int(index) or int(index) % 4:
                faults.append(f"{label}: not on the chip's reserved set of {layer} tracks")
            shapes = top["shapes"].get(net, [])
            if net not in top["routed"] or not connected(pins, shapes, top["vias"].get(net, [])):
                faults.append(f"{label}: not routed from pin to pin")
                continue
            ok = True
            for copy in top["copies"]:
                box = outline(copy, size)
                low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
                if not low < coordinate < high:
                    continue
                if coordinate not in copy_tracks[copy["name"]]:
                    off = min(abs(coordinate - value) for value in copy_tracks[copy["name"]])
                    faults.append(f"{label}: {off / dbu:.3f} um off the nearest reserved track of {copy['name']}")
                    ok = False
                    continue
                along = (box[0], box[2]) if horizontal else (box[1], box[3])
                half = widths_of(layer)
                pieces = []
                strays = 0
                for shape_layer, rect in shapes:
                    if not overlaps(rect, box):
                        continue
                    across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
                    if shape_layer == layer and across == (coordinate - half, coordinate + half):
                        pieces.append((rect[0], rect[2]) if horizontal else (rect[1], rect[3]))
                    else:
                        strays += 1
                reach = along[0]
                for start, end in sorted(pieces):
                    if start > reach:
                        break
                    reach = max(reach, end)
                if strays:
                    faults.append(f"{label}: {strays} shapes off its track inside {copy['name']}")
                    ok = False
                elif reach < along[1]:
                    faults.append(f"{label}: on its track for only {(reach - along[0]) / dbu:.3f} of "
                                  f"{(along[1] - along[0]) / dbu:.3f} um across {copy['name']}")
                    ok = False
                else:
                    carried[copy["name"]].add(coordinate)
            good += ok
        results[layer] = {"nets": len(nets), "good": good, "copies": {}}
        for copy in top["copies"]:
            total = len(copy_tracks[copy["name"]])
            results[layer]["copies"][copy["name"]] = (len(carried[copy["name"]]), total)
            if len(carried[copy["name"]]) != total:
                faults.append(f"{layer} {copy['name']}: {total - len(carried[copy['name']])} of {total} "
                              f"reserved tracks without a chip net on track across the copy")
    return results


WIDTHS = {}


def widths_of(layer):
    return WIDTHS[layer] // 2


def outline(copy, size):
    return (copy["x"], copy["y"], copy["x"] + size[0], copy["y"] + size[1])


def check_geometry(top, size, gds_path, gds_layers, abstract_shapes, rules, faults):
    """Overlaps and spacing of the chip wires against the block's GDS and abstract at each copy. Each
    layer's rules are the minimum spacing, the width above which a shape is wide, and the spacing
    beside a wide shape."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{gds_path} has {len(layout.top_cells())} top cells, expected one")
    cell = layout.top_cells()[0]
    scale = round(1 / (layout.dbu * top["dbu"]))
    if abs(scale * layout.dbu * top["dbu"] - 1) > 1e-9:
        raise CheckError(f"database unit {layout.dbu} of {gds_path} is not a fraction of the DEF's")

    def um(value):
        return round(value * scale)

    results = {}
    for layer in LAYERS:
        minimum, threshold, wide = rules[layer]
        number, datatype = gds_layers[layer]
        index = layout.find_layer(number, datatype)
        if index is None:
            raise CheckError(f"no {layer} ({number}/{datatype}) shapes in {gds_path}")
        block = kdb.Region(cell.begin_shapes_rec(index))
        block_wide = block.merged().sized(-(um(threshold) // 2)).sized(um(threshold) // 2)
        narrow_obs = kdb.Region()
        wide_obs = kdb.Region()
        for _, box, rule in abstract_shapes.get(layer, []):
            width = rule.get("DESIGNRULEWIDTH", min(box[2] - box[0], box[3] - box[1]))
            target = wide_obs if width > threshold or "SPACING" in rule else narrow_obs
            target.insert(kdb.Box(*(um(value) for value in box)))
        chip = kdb.Region()
        for net, shapes in top["shapes"].items():
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    chip.insert(kdb.Box(*(um(value) for value in box)))
        for _, pin_layer, box in (pin for pins in top["pins"].values() for pin in pins):
            if pin_layer == layer:
                chip.insert(kdb.Box(*(um(value) for value in box)))
        chip.merge()
        counts = {"shapes": block.count(), "gds_overlap": 0, "gds_space": 0, "gds_wide": 0,
                  "lef_overlap": 0, "lef_space": 0}
        for copy in top["copies"]:
            x, y = um(copy["x"]), um(copy["y"])
            w, h = um(size[0]), um(size[1])
            trans = {"N": kdb.Trans(0, False, x, y), "FS": kdb.Trans(kdb.Trans.M0, x, y + h),
                     "FN": kdb.Trans(kdb.Trans.M90, x + w, y), "S": kdb.Trans(kdb.Trans.R180, x + w, y + h)}[copy["orient"]]
            near = chip & kdb.Region(kdb.Box(x, y, x + w, y + h)).sized(um(wide))
            found = {
                "gds_overlap": (near & block.transformed(trans)).count(),
                "gds_space": near.separation_check(block.transformed(trans), um(minimum)).count(),
                "gds_wide": near.separation_check(block_wide.transformed(trans), um(wide)).count(),
                "lef_overlap": (near & (narrow_obs + wide_obs).transformed(trans)).count(),
                "lef_space": near.separation_check(narrow_obs.transformed(trans), um(minimum)).count()
                + near.separation_check(wide_obs.transformed(trans), um(wide)).count(),
            }
            for key, value in found.items():
                counts[key] += value
            if found["gds_overlap"]:
                faults.append(f"{layer} {copy['name']}: {found['gds_overlap']} chip wire overlaps with block GDS shapes")
            if found["gds_space"] or found["gds_wide"]:
                faults.append(f"{layer} {copy['name']}: {found['gds_space']} chip wire spacings under "
                              f"{minimum / top['dbu']:.3f} um and {found['gds_wide']} under {wide / top['dbu']:.3f} um "
                              f"beside wide shapes, against the block GDS")
            if found["lef_overlap"] or found["lef_space"]:
                faults.append(f"{layer} {copy['name']}: {found['lef_overlap']} chip wire overlaps and "
                              f"{found['lef_space']} spacing faults against the abstract's obstructions")
        results[layer] = counts
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the trial's top")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--markers", required=True, help="the detailed router's marker report")
    parser.add_argument("--name", default="trial", help="configuration name for the report")
    parser.add_argument("--reserved", default="M6=0.016/0.256,M7=0.016/0.256",
                        help="first reserved track and pitch of each layer, in um from the block's lower left")
    parser.add_argument("--gds-layers", default="M6=60/0,M7=70/0", help="GDS layer of each routing layer")
    args = parser.parse_args()

    faults = []
    try:
        tech = read_tech(args.tech_lef)
        dbu = 1000
        WIDTHS.update(read_widths(args.tech_lef, dbu))
        vias = read_vias(args.tech_lef, dbu)
        top = read_top(args.def_file, WIDTHS, vias)
        if top["dbu"] != dbu:
            raise CheckError(f"DEF units {top['dbu']} per um, expected {dbu}")
        macro, size, abstract_shapes = read_abstract(args.lef, dbu)
        copies = [copy for copy in top["copies"] if copy["macro"] == macro]
        if len(copies) != len(top["copies"]) or not copies:
            raise CheckError(f"the top holds {len(top['copies'])} components, {len(copies)} of them {macro}")
        reserved = {}
        for item in args.reserved.split(","):
            layer, values = item.split("=")
            first, pitch = values.split("/")
            reserved[layer] = (round(float(first) * dbu), round(float(pitch) * dbu))
        gds_layers = {}
        for item in args.gds_layers.split(","):
            layer, values = item.split("=")
            gds_layers[layer] = tuple(int(value) for value in values.split("/"))
        rules = {}
        for layer in LAYERS:
            table = tech[layer]["table"]
            if len(table["rows"]) != 2 or len(table["lengths"]) != 1:
                raise CheckError(f"{layer}: only a spacing table of two widths and one run length is handled")
            rules[layer] = (round(float(tech[layer]["SPACING"]) * dbu), round(table["rows"][1][0] * dbu),
                            round(table["rows"][1][1][0] * dbu))

        routes = check_routes(top, size, reserved, faults)
        markers = read_markers(args.markers)
        if markers:
            faults.append(f"router markers: {markers} in {args.markers}")
        geometry = check_geometry(top, size, args.gds, gds_layers, abstract_shapes, rules, faults)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"integration trial check: error: {error}")
        return 1

    print(f"integration trial {args.name}: {args.def_file}, block {macro} "
          f"{size[0] / dbu:.3f} x {size[1] / dbu:.3f} um")
    for copy in top["copies"]:
        print(f"  {copy['name']} {ORIENTS[copy['orient']]} at ({copy['x'] / dbu:.3f}, {copy['y'] / dbu:.3f}) um")
    for layer in LAYERS:
        result = routes[layer]
        print(f"{layer}: {result['good']} of {result['nets']} chip nets on their reserved tracks across every copy they cross")
        for name, (carried, total) in result["copies"].items():
            print(f"  {name}: {carried} of {total} reserved tracks carry a chip net on track")
        counts = geometry[layer]
        print(f"  block GDS, {counts['shapes']} shapes: {counts['gds_overlap']} overlaps, "
              f"{counts['gds_space']} spacings under {rules[layer][0] / dbu:.3f} um, "
              f"{counts['gds_wide']} under the wide-metal spacing; abstract: {counts['lef_overlap']} overlaps, "
              f"{counts['lef_space']} spacing faults")
    print(f"router markers: {markers}")
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: {len(faults) - 40} more faults")
    print("FAIL" if faults else "pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
