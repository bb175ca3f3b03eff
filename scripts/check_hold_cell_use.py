#!/usr/bin/env python3
"""The kit's hold buffers (HB*) in a placed or routed DEF: only hold repair may put them in.

A hold buffer may stand where a hold repair inserted it (an instance named hold*) or resized a cell
to it (listed in the flow's rxc_hold_resized_STAGE.txt files, given with --resized). Anywhere else,
such as in setup repair, it drives general logic with a drive meant for one short net, and on an
output port it limits the load that the chip may put there, so no hold buffer may drive an output
port at all. Exit status 1 lists the faults; a DEF without COMPONENTS or NETS, or a resize list that
cannot be read, also fails.
"""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD_CELL = re.compile(r"^hold\d")
HOLD_MASTER = re.compile(r"^HB\d")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = []
    outputs = set()
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("PINS "):
            section = "pins"
            continue
        if line.startswith("END PINS"):
            section = None
            continue
        if section == "pins":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name = re.match(r"\s*-\s+(\S+)", statement)
                if name and re.search(r"\+\s*DIRECTION\s+OUTPUT", statement):
                    outputs.add(name.group(1))
                statement = ""
            continue
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = COMPONENT.match(line)
            if match:
                components[match.group(1)] = match.group(2)
        elif section == "nets":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                nets.append(statement)
                statement = ""
    return components, nets, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--resized", action="append", default=[], help="a hold repair's resize list")
    args = parser.parse_args()
    resized = set()
    for path in args.resized:
        try:
            resized.update(line.split()[0] for line in open(path) if line.strip())
        except OSError as error:
            print(f"hold cell use: cannot read {path}: {error}")
            return 1
    try:
        components, nets, outputs = read_def(args.def_file)
    except OSError as error:
        print(f"hold cell use: cannot read {args.def_file}: {error}")
        return 1
    if not components or not nets or not outputs:
        print(f"hold cell use: no COMPONENTS, NETS or output PINS in {args.def_file}")
        return 1
    hold_cells = {name for name, master in components.items() if HOLD_MASTER.match(master)}
    misused = Counter()
    for name in hold_cells:
        if not HOLD_CELL.match(name) and name not in resized:
            prefix = re.sub(r"[\d_].*$", "", name.split(".")[-1]) or name
            misused[(prefix, components[name])] += 1
    at_ports = []
    for net in nets:
        pairs = CONNECTION.findall(net)
        if any(inst == "PIN" and pin in outputs for inst, pin in pairs):
            at_ports += [inst for inst, pin in pairs if inst in hold_cells and pin == "Y"]
    inserted = sum(1 for name in hold_cells if HOLD_CELL.match(name))
    faults = sum(misused.values()) + len(at_ports)
    if faults:
        print(f"FAIL: {sum(misused.values())} hold buffers outside hold repair, {len(at_ports)} driving an output port")
        for (prefix, master), count in sorted(misused.items(), key=lambda item: -item[1]):
            print(f"  {prefix}*  {master}  {count}")
        for name in sorted(at_ports)[:10]:
            print(f"  driving an output port: {name} {components[name]}")
        return 1
    print(f"PASS: {len(hold_cells)} hold buffers, {inserted} inserted and {len(hold_cells) - inserted} resized by "
          f"hold repair, none driving an output port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
