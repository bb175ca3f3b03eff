#!/usr/bin/env python3
"""Counts the reserved M6 and M7 tracks that the block's abstract leaves open for the chip's routes."""

import argparse
import re
import sys

LAYERS = ("M6", "M7")


class CheckError(Exception):
    pass


def tokens(path):
    """Words of a LEF file, with quoted strings kept whole and comments dropped."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def statement(words, index):
    """The words from index up to the next semicolon, and the index after it."""
    end = words.index(";", index)
    return words[index:end], end + 1


def spacing_table(fields, layer, path):
    """Run lengths and (width, spacings) rows of a SPACINGTABLE PARALLELRUNLENGTH statement, in um."""
    if fields[1:2] != ["PARALLELRUNLENGTH"]:
        raise CheckError(f"{' '.join(fields[:2])} for {layer} in {path} is not handled")
    try:
        start = fields.index("WIDTH")
        lengths = [float(word) for word in fields[2:start]]
        rows = []
        for index in range(start, len(fields), len(lengths) + 2):
            row = fields[index:index + len(lengths) + 2]
            if row[0] != "WIDTH" or len(row) != len(lengths) + 2:
                raise ValueError
            rows.append((float(row[1]), [float(word) for word in row[2:]]))
    except ValueError:
        raise CheckError(f"unreadable spacing table for {layer} in {path}: {' '.join(fields)}")
    widths = [width for width, _ in rows]
    if not lengths or not rows or lengths != sorted(set(lengths)) or widths != sorted(set(widths)):
        raise CheckError(f"unreadable spacing table for {layer} in {path}: {' '.join(fields)}")
    return {"text": " ".join(fields), "lengths": lengths, "rows": rows}


def read_tech(path):
    words = tokens(path)
    rules = {}
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        # LAYER opens a block in the technology section and is a statement inside a VIA
        if word == "LAYER" and layer is None and words[index + 2] != ";":
            layer = words[index + 1]
            rules[layer] = {}
            index += 2
        elif word == "END":
            if words[index + 1] == layer:
                layer = None
            index += 2
        elif word in ("PROPERTYDEFINITIONS", "UNITS") and layer is None:
            index = words.index("END", index) + 2
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and layer is None and words[index + 2] != ";":
            index += 2
        else:
            fields, index = statement(words, index)
            if layer in LAYERS and fields[0] == "SPACINGTABLE":
                if "table" in rules[layer]:
                    raise CheckError(f"more than one spacing table for {layer} in {path}")
                rules[layer]["table"] = spacing_table(fields, layer, path)
            elif layer in LAYERS and len(fields) == 2:
                if fields[0] in ("WIDTH", "DIRECTION"):
                    rules[layer][fields[0]] = fields[1]
                elif fields[0] == "SPACING":
                    rules[layer].setdefault("SPACING", fields[1])
    for layer in LAYERS:
        for key in ("WIDTH", "SPACING", "DIRECTION"):
            if key not in rules.get(layer, {}):
                raise CheckError(f"no {key} for {layer} in {path}")
        if "table" not in rules[layer]:
            raise CheckError(f"no SPACINGTABLE PARALLELRUNLENGTH for {layer} in {path}")
    return rules


def read_def_header(path):
    """UNITS, DIEAREA and TRACKS from the DEF, which come before its COMPONENTS."""
    header = {"tracks": []}
    words = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                break
            words += line.split("#")[0].split()
            while ";" in words:
                end = words.index(";")
                statement, words = words[:end], words[end + 1:]
                if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["dbu"] = int(statement[3])
                elif statement[:1] == ["DIEAREA"]:
                    points = [int(word) for word in statement if word.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    header["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif statement[:1] == ["TRACKS"]:
                    if statement[3] != "DO" or statement[5] != "STEP" or statement[7] != "LAYER":
                        raise CheckError(f"unparsed TRACKS line: {' '.join(statement)}")
                    header["tracks"].append((statement[1], int(statement[2]), int(statement[4]),
                                             int(statement[6]), statement[8:]))
    for key in ("dbu", "die"):
        if key not in header:
            raise CheckError(f"no {key.upper()} before COMPONENTS in {path}")
    return header


def read_abstract(path, dbu):
    """Size of the one macro in the abstract and its pin and obstruction shapes on each layer, in DEF units
    from its lower left, each with the DESIGNRULEWIDTH or SPACING of its LAYER statement. A pin shape
    blocks a track as an obstruction does."""

    def units(word):
        return round(float(word) * dbu)

    words = tokens(path)
    macro = size = None
    origin = (0, 0)
    shapes = {}
    where = []
    layer = None
    rule = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO" and not where:
            if macro:
                raise CheckError(f"{path} holds more than one macro")
            macro = words[index + 1]
            where = ["MACRO"]
            index += 2
        elif word == "PIN" and where == ["MACRO"]:
            where.append("PIN")
            index += 2
        elif word in ("PORT", "OBS") and where[-1:] in (["PIN"], ["MACRO"]):
            where.append(word)
            layer = None
            index += 1
        elif word == "END":
            # PORT and OBS end without a name
            index += 1 if where[-1:] in (["PORT"], ["OBS"]) else 2
            if where:
                where.pop()
        elif where[-1:] in (["PORT"], ["OBS"]):
            fields, index = statement(words, index)
            if word == "LAYER":
                layer = fields[1]
                rule = {}
                options = fields[2:]
                while options:
                    if options[0] == "EXCEPTPGNET":
                        options = options[1:]
                    elif options[0] in ("DESIGNRULEWIDTH", "SPACING") and len(options) > 1:
                        rule[options[0]] = units(options[1])
                        options = options[2:]
                    else:
                        raise CheckError(f"unparsed LAYER statement in {path}: {' '.join(fields)}")
            elif word == "RECT":
                numbers = fields[3:] if fields[1] == "MASK" else fields[1:]
                if layer is None or len(numbers) != 4:
                    raise CheckError(f"unparsed RECT in {path}: {' '.join(fields)}")
                x0, y0, x1, y1 = (units(number) for number in numbers)
                box = (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                       max(x0, x1) + origin[0], max(y0, y1) + origin[1])
                shapes.setdefault(layer, []).append((where[-1], box, rule))
            elif not (word == "CLASS" and where[-1] == "PORT"):
                raise CheckError(f"{word} in {where[-1]} of {path} is not handled")
        elif word in ("UNITS", "PROPERTYDEFINITIONS") and not where:
            index = words.index("END", index) + 2
        else:
            fields, index = statement(words, index)
            if where == ["MACRO"] and word == "ORIGIN":
                origin = (units(fields[1]), units(fields[2]))
            elif where == ["MACRO"] and word == "SIZE":
                size = (units(fields[1]), units(fields[3]))
    if macro is None or size is None:
        raise CheckError(f"no MACRO with a SIZE in {path}")
    return macro, size, shapes


def crossing(low, high, offset, step):
    """Track indices whose position lies strictly between low and high."""
    return range((low - offset) // step + 1, -((offset - high) // step))


def check_layer(layer, rules, header, size, shapes):
    dbu = header["dbu"]
    horizontal = rules["DIRECTION"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    patterns = [track for track in header["tracks"] if track[0] == axis and layer in track[4]]
    if len(patterns) != 1:
        raise CheckError(f"{layer}: {len(patterns)} {axis} track patterns in the DEF, expected one")
    _, origin, count, step, _ = patterns[0]
    origin -= header["die"][1] if horizontal else header["die"][0]
    length = size[0] if horizontal else size[1]

    # spacing table in DEF units
    table = rules["table"]
    lengths = [round(value * dbu) for value in table["lengths"]]
    widths = [round(width * dbu) for width, _ in table["rows"]]
    spacings = [[round(value * dbu) for value in row] for _, row in table["rows"]]
    wire = round(float(rules["WIDTH"]) * dbu)
    minimum = round(float(rules["SPACING"]) * dbu)

    # The row is the last one whose width the wider shape exceeds and the column the last one whose
    # length the parallel run exceeds, as the router reads the table, so a shape exactly as wide as a
    # row's width still takes the row before it. The plain SPACING stays a floor under the table.
    def required(width, run):
        row = max([index for index, value in enumerate(widths) if value < width], default=0)
        column = max([index for index, value in enumerate(lengths) if value < run], default=0)
        return max(minimum, spacings[row][column])

    # A minimum-width wire on a track runs the whole block, so its parallel run with a shape is the
    # shape's own extent along the track. A shape edge exactly at the required spacing is legal.
    half_width = wire // 2
    blocked = set()
    blocked_narrow = set()
    covers = {}
    for _, box, rule in shapes.get(layer, []):
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (max(box[0] if horizontal else box[1], 0), min(box[2] if horizontal else box[3], length))
        if along[1] <= along[0]:
            continue
        run = along[1] - along[0]
        if "SPACING" in rule:
            spacing = narrow = rule["SPACING"]
        else:
            width = rule.get("DESIGNRULEWIDTH", min(box[2] - box[0], box[3] - box[1]))
            spacing = required(max(wire, width), run)
            narrow = required(wire, run)
        for closed, keepout in ((blocked, half_width + spacing), (blocked_narrow, half_width + narrow)):
            for index in crossing(across[0] - keepout, across[1] + keepout, origin, step):
                if 0 <= index < count and index % 4 == 0:
                    closed.add(index)
        for index in crossing(across[0] + half_width - 1, across[1] - half_width + 1, origin, step):
            if 0 <= index < count and index % 4:
                covers.setdefault(index, []).append(along)

    reserved = range(0, count, 4)
    open_tracks = [index for index in reserved if index not in blocked]
    others = [index for index in range(count) if index % 4]
    uncovered = []
    for index in others:
        reach = 0
        for start, end in sorted(covers.get(index, [])):
            if start > reach:
                break
            reach = max(reach, end)
        if reach < length:
            uncovered.append(index)
    wide = sorted(blocked - blocked_narrow)
    return {
        "rule": f"{wire / dbu:.3f} um wire on each reserved track, {table['text']}",
        "reserved": len(reserved),
        "open": len(open_tracks),
        "wide": len(wide),
        "blocked": [(origin + index * step) / dbu for index in sorted(blocked)[:5]],
        "wide_blocked": [(origin + index * step) / dbu for index in wide[:5]],
        "others": len(others),
        "covered": len(others) - len(uncovered),
        "uncovered": [(origin + index * step) / dbu for index in uncovered[:5]],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the minimum width and the spacing table")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, read up to COMPONENTS for its tracks")
    args = parser.parse_args()

    try:
        rules = read_tech(args.tech_lef)
        header = read_def_header(args.def_file)
        macro, size, shapes = read_abstract(args.lef, header["dbu"])
        die = header["die"]
        if size != (die[2] - die[0], die[3] - die[1]):
            raise CheckError(f"abstract {macro} is {size[0]} by {size[1]}, the DEF's die "
                             f"{die[2] - die[0]} by {die[3] - die[1]} (DEF units)")
        results = {layer: check_layer(layer, rules[layer], header, size, shapes) for layer in LAYERS}
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"abstract track check: error: {error}")
        return 1

    dbu = header["dbu"]
    failed = False
    print(f"abstract {args.lef}, macro {macro}, {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um")
    for layer, result in results.items():
        print(f"{layer}: {result['open']} of {result['reserved']} reserved tracks open, "
              f"{result['covered']} of {result['others']} other tracks obstructed, "
              f"{result['wide']} closed by the wide-metal rule alone")
        print(f"  {result['rule']}")
        if result["open"] != result["reserved"]:
            failed = True
            print("  first blocked reserved tracks at " + ", ".join(f"{y:.3f}" for y in result["blocked"]))
        if result["wide"]:
            print("  first closed by the wide-metal rule at " + ", ".join(f"{y:.3f}" for y in result["wide_blocked"]))
        if result["covered"] != result["others"]:
            failed = True
            print("  first open other tracks at " + ", ".join(f"{y:.3f}" for y in result["uncovered"]))
    print("FAIL" if failed else "pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
