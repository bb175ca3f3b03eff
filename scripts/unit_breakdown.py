#!/usr/bin/env python3
"""Cells, area and power of a flat netlist or DEF by unit, and register groups by bit count.

Every standard cell is attributed to one of the block's units:

* registers (DFF*, SDF*), clock gates (ICG*) and macros by the unit in their hierarchical name;
  a hierarchical name outside the units (the reset synchronizers) goes to the top;
* every other logic cell, and every repair or hold buffer of the layout, by connectivity: the walk
  goes forward from the cell through combinational cells and buffers to the registers, clock gates,
  macro input pins and output ports that it drives, and the cell goes to the unit that owns the
  most of those endpoints, counting each register or clock gate once and each macro pin once (ties
  go to the unit listed first in UNITS). A cell whose walk reaches output ports only, or nothing,
  is left unattributed and counted as such;
* cells that the layout flow adds are recognised by their instance names (tie cells by their
  master, because the flow names them after the pin that they feed): clock tree buffers, the scan
  enable tree and scan output buffers, and tie cells are rows of their own; filler, decap and tap
  cells are counted apart and are not placed cells.

With --unit-names, logic cells whose names carry a unit's prefix (the flat netlist of a synthesis
that kept the units) go to that unit by name instead, and cells without one to the top; without
it the script walks them too and reports how often the walk agrees with the names.

Tables go to stdout, tab-separated or as RST list-tables. Bad or incomplete inputs end the script
with exit status 1 and a message.
"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    "u_capture", "u_flit_crc", "u_flit_check", "u_acknak",
    "u_tlp_parser.u_chain", "u_tlp_parser.u_front", "u_tlp_parser.u_back", "u_tlp_parser.u_stream",
    "u_ecrc", "u_credit", "u_data_buffer", "u_header_queue", "u_classifier", "u_header_log",
    "u_registers", "u_ring_node",
]
PARSER = "u_tlp_parser"
TOP = "top"

# Instance names that the layout flow gives to the cells it adds: (pattern, kind, label).
FLOW_NAMES = [
    (r"FILLER_", "physical", "filler and decap (FILLER_*)"),
    (r"TAP_", "physical", "tap cells (TAP_*)"),
    (r"PHY_", "physical", "row end caps (PHY_*)"),
    (r"clkbuf_", "clock", "clock tree buffers (clkbuf_*)"),
    (r"clkload", "clock", "clock tree dummy loads (clkload*)"),
    (r"rxc_macro_clkbuf", "clock", "macro clock buffers (rxc_macro_clkbuf*)"),
    (r"scan_en_(leaf|trunk)_", "scan", "scan enable tree (scan_en_leaf_*, scan_en_trunk_*)"),
    (r"scan_out_buffer_", "scan", "scan output buffers (scan_out_buffer_*)"),
    (r"hold\d", "hold", "hold buffers (hold*)"),
    (r"rebuffer\d", "repair", "setup repair buffers (rebuffer*)"),
    (r"split\d", "repair", "load split buffers (split*)"),
    (r"wire\d", "repair", "wire repair buffers (wire*)"),
    (r"max_length\d", "repair", "long wire buffers (max_length*)"),
    (r"load_slew\d", "repair", "slew repair buffers (load_slew*)"),
    (r"input\d", "repair", "input port buffers (input*)"),
    (r"output\d", "repair", "output port buffers (output*)"),
    (r"place\d", "repair", "placement buffers (place*)"),
    (r"remap\d", "logic", "logic rebuilt by setup repair (remap*), counted as logic"),
]
FLOW_RE = [(re.compile(pattern), kind, label) for pattern, kind, label in FLOW_NAMES]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP")
REGISTER_RE = re.compile(r"^(DFF|SDF)")
SEQUENTIAL_RE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE_RE = re.compile(r"^TIE(HI|LO)")
# The flow's scan swap (flow/scan_rules.tcl): DFFHQNx1-3 take their SDFH twin, synchronizer stages stay plain.
SCAN_TWIN_RE = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$")
SCAN_KEPT_PLAIN = ("sync_stage", "reset_stage")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def fail(message):
    print(f"unit breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    """Class, area and pin directions of every master."""
    masters = {}
    for path in paths:
        master = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters[words[1]] = {"class": "", "area": None, "pins": {}, "power": set()}
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master["power"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = pin = None
    if not masters:
        raise InputError("the LEFs name no masters")
    for master in masters.values():
        master["base"] = {}
        for pin, direction in master["pins"].items():
            master["base"].setdefault(re.sub(r"\[\d+\]$", "", pin), direction)
    return masters


def pin_direction(master, pin):
    """INPUT, OUTPUT, INOUT, or POWER for supply pins; None if the LEF lacks the pin."""
    if pin in master["power"]:
        return "POWER"
    if pin in master["pins"]:
        return master["pins"][pin]
    return master["base"].get(re.sub(r"\[\d+\]$", "", pin))


# ---------------------------------------------------------------- netlists

class Design:
    """Cells, their masters and nets, and the nets that drive output ports."""

    def __init__(self, source):
        self.source = source
        self.names = []
        self.masters = []
        self.index = {}
        self.pins = []          # per cell: [(pin, net)]
        self.output_port_nets = set()
        self.declared = None    # cell count that the file declares, if it does

    def add_cell(self, name, master):
        if name in self.index:
            raise InputError(f"{self.source}: cell {name} appears twice")
        self.index[name] = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.pins.append([])
        return len(self.names) - 1


TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def plain_name(name):
    """Instance and net names as the power table writes them: escapes and backslashes removed."""
    return name.replace("\\", "")


def read_verilog(path):
    """One flat module: its cell instances, nets and ports (assign statements join nets)."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN_RE.findall(text)
    design = Design(path)
    widths = {}
    outputs = set()
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if position >= count:
            raise InputError(f"{path}: the file ends inside a statement (truncated?)")
        if tokens[position] != token:
            raise InputError(f"{path}: expected '{token}', found '{tokens[position]}' near token {position}")
        position += 1

    def take():
        nonlocal position
        if position >= count:
            raise InputError(f"{path}: the file ends inside a statement (truncated?)")
        position += 1
        return tokens[position - 1]

    def number():
        token = take()
        if not token.isdigit():
            raise InputError(f"{path}: expected a number, found '{token}'")
        return int(token)

    def expression():
        """Net bits of a connection, most significant first; None for a constant bit."""
        token = take()
        if token == "{":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                times = number()
                expect("{")
                inner = expression()
                while tokens[position] == ",":
                    take()
                    inner += expression()
                expect("}")
                expect("}")
                return inner * times
            bits = expression()
            while tokens[position] == ",":
                take()
                bits += expression()
            expect("}")
            return bits
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if token[0].isdigit():
            return [None]
        name = plain_name(token)
        if tokens[position] == "[":
            take()
            high = number()
            if tokens[position] == ":":
                take()
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_items():
        nonlocal position
        modules = 0
        ended = 0
        while position < count:
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{path}: more than one module; the script needs a flat netlist")
                while take() != ";":
                    pass
            elif token == "endmodule":
                ended += 1
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    width = (high, low)
                while True:
                    name = plain_name(take())
                    if width:
                        widths[name] = width
                    if token == "output":
                        outputs.add(name)
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise InputError(f"{path}: unexpected '{separator}' in a declaration of {name}")
            elif token == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise InputError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                for a, b in zip(left, right):
                    if a is not None and b is not None:
                        parent[find(a)] = find(b)
            elif re.match(r"[A-Za-z_\\]", token):
                if modules == 0 or ended >= modules:
                    raise InputError(f"{path}: '{token}' outside a module")
                master = token
                if tokens[position] == "#":
                    raise InputError(f"{path}: parameters on instance of {master} are not read")
                cell = design.add_cell(plain_name(take()), master)
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = plain_name(take())
                    expect("(")
                    bits = expression() if tokens[position] != ")" else []
                    expect(")")
                    for offset, bit in enumerate(bits):
                        if bit is not None:
                            # bits of a bus pin, most significant first, named as the LEF names them
                            name = f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin
                            design.pins[cell].append((name, bit))
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
            else:
                raise InputError(f"{path}: unexpected '{token}' near token {position}")
        return modules, ended

    try:
        modules, ended = read_items()
    except IndexError:
        raise InputError(f"{path}: the file ends inside a statement (truncated?)")
    if modules == 0:
        raise InputError(f"{path}: no module")
    if ended != modules:
        raise InputError(f"{path}: module without endmodule (truncated?)")
    # output ports, bit by bit
    for name in outputs:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            design.output_port_nets.update(find(f"{name}[{bit}]") for bit in range(high, low + step, step))
        else:
            design.output_port_nets.add(find(name))
    if parent:
        for cell_pins in design.pins:
            cell_pins[:] = [(pin, find(net)) for pin, net in cell_pins]
    return design


def def_statements(handle, path, section):
    """Statements of a DEF section up to its END line, as token lists; the header count first."""
    for line in handle:
        words = line.split()
        if words[:1] == [section]:
            yield int(words[1])
            break
    else:
        raise InputError(f"{path}: no {section} section (truncated?)")
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END" and words[1:2] == [section]:
            return
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise InputError(f"{path}: {section} has no END line (truncated?)")


def read_def(path):
    design = Design(path)
    port_directions = {}
    with open_text(path) as handle:
        statements = def_statements(handle, path, "COMPONENTS")
        declared = next(statements)
        for words in statements:
            if words[0] != "-" or len(words) < 3:
                raise InputError(f"{path}: bad component statement: {' '.join(words[:6])}")
            design.add_cell(plain_name(words[1]), words[2])
        if len(design.names) != declared:
            raise InputError(f"{path}: {len(design.names)} components read, the section declares {declared}")
        design.declared = declared
        statements = def_statements(handle, path, "PINS")
        next(statements)
        for words in statements:
            name = plain_name(words[1])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            port_directions[name] = direction
        # NETS: connections come before the first '+' of each statement, routing after it
        for line in handle:
            if line.startswith("NETS "):
                declared_nets = int(line.split()[1])
                break
        else:
            raise InputError(f"{path}: no NETS section (truncated?)")
        nets = 0
        in_net = False
        in_connections = False
        finished = False
        index = design.index
        for line in handle:
            if not in_net:
                stripped = line.lstrip()
                if stripped.startswith("END NETS"):
                    finished = True
                    break
                if not stripped.startswith("- "):
                    continue
                in_net = in_connections = True
                words = stripped.split()
                net = plain_name(words[1])
                nets += 1
                words = words[2:]
            elif in_connections:
                words = line.split()
            else:
                if line.rstrip().endswith(";"):
                    in_net = False
                continue
            count = len(words)
            position = 0
            while position < count:
                word = words[position]
                if word == "(" and position + 3 < count:
                    owner, pin = words[position + 1], plain_name(words[position + 2])
                    if owner == "PIN":
                        if port_directions.get(pin) == "OUTPUT":
                            design.output_port_nets.add(net)
                    elif owner != "*":
                        cell = index.get(plain_name(owner))
                        if cell is None:
                            raise InputError(f"{path}: net {net} names an unknown component {owner}")
                        design.pins[cell].append((pin, net))
                    position += 4
                elif word == "+":
                    in_connections = False
                    break
                elif word == ";":
                    in_connections = in_net = False
                    break
                else:
                    position += 1
            if in_net and not in_connections and words and words[-1] == ";":
                in_net = False
        if not finished:
            raise InputError(f"{path}: NETS has no END line (truncated?)")
        if nets != declared_nets:
            raise InputError(f"{path}: {nets} nets read, the section declares {declared_nets}")
        for line in handle:
            if line.startswith("END DESIGN"):
                break
        else:
            raise InputError(f"{path}: no END DESIGN (truncated?)")
    return design


# ---------------------------------------------------------------- attribution

def unit_of_name(name):
    """Unit of a hierarchical name, TOP for other hierarchical names, None for flat names."""
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == PARSER:
        unit = f"{PARSER}.{parts[1]}"
        return unit if len(parts) > 2 and unit in UNITS else PARSER
    return parts[0] if parts[0] in UNITS else TOP


def flow_kind(name):
    for pattern, kind, label in FLOW_RE:
        if pattern.match(name):
            return kind, label
    return None, None


def classify(design, lef):
    """Kind of every cell: physical, macro, register, sequential, tie, clock, scan, hold, repair, logic."""
    kinds = []
    labels = []
    missing = sorted({m for m in design.masters if m not in lef})
    if missing:
        raise InputError(f"no LEF for {len(missing)} masters: {' '.join(missing[:8])}")
    # Tie cells are the layout's own (the flow puts one at each load) where the flow has added cells;
    # in a synthesized netlist they are logic like any other.
    layout = any(flow_kind(name)[0] not in (None, "logic") for name in design.names)
    for name, master in zip(design.names, design.masters):
        info = lef[master]
        kind, label = flow_kind(name)
        if info["class"] in PHYSICAL_CLASSES:
            if kind != "physical":
                label = f"physical cells named otherwise ({info['class']})"
            kind = "physical"
        elif info["class"].startswith("BLOCK"):
            kind, label = "macro", None
        elif TIE_RE.match(master) and layout:
            kind, label = "tie", "tie cells (TIEHI*, TIELO*, named after their load)"
        elif kind == "physical":
            raise InputError(f"{name} is named like a physical cell but its master {master} is {info['class']}")
        elif kind is None or kind == "logic":
            if REGISTER_RE.match(master):
                kind = "register"
            elif SEQUENTIAL_RE.match(master):
                kind = "sequential"
            else:
                kind = "logic"
        kinds.append(kind)
        labels.append(label)
    return kinds, labels, layout


def attribute(design, lef, kinds, unit_names):
    """Unit (or None) of every cell, how each was found, and the walk's agreement with names."""
    count = len(design.names)
    units = [None] * count
    how = [""] * count
    order = UNITS + [PARSER, TOP]

    # owners of the endpoints: sequential cells and macros by name
    endpoint_unit = {}
    for cell in range(count):
        if kinds[cell] in ("register", "sequential", "macro"):
            unit = unit_of_name(design.names[cell]) or TOP
            units[cell] = unit
            how[cell] = "name"
            endpoint_unit[cell] = unit

    # loads of every net
    loads = defaultdict(list)
    unknown_pins = set()
    for cell in range(count):
        info = lef[design.masters[cell]]
        for pin, net in design.pins[cell]:
            direction = pin_direction(info, pin)
            if direction is None:
                unknown_pins.add(f"{design.masters[cell]}/{pin}")
            elif direction in ("INPUT", "INOUT"):
                loads[net].append((cell, pin))
    if unknown_pins:
        raise InputError(f"pins not in the LEF: {' '.join(sorted(unknown_pins)[:8])}")

    # Endpoints: each register or clock gate once, each input pin of a macro once. They are numbered
    # unit by unit, so that a unit's share of a cone is a range of bits.
    walked = [kinds[c] in ("logic", "repair", "hold", "tie", "clock", "scan") for c in range(count)]
    ends_by_unit = defaultdict(list)
    for cell, unit in endpoint_unit.items():
        if kinds[cell] == "macro":
            info = lef[design.masters[cell]]
            ends_by_unit[unit] += [(cell, pin) for pin, _ in design.pins[cell]
                                   if pin_direction(info, pin) in ("INPUT", "INOUT")]
        else:
            ends_by_unit[unit].append((cell, None))
    bit_of = {}
    ranges = []
    for unit in order:
        low = len(bit_of)
        for end in ends_by_unit.get(unit, []):
            bit_of.setdefault(end, len(bit_of))
        if len(bit_of) > low:
            ranges.append((unit, low, len(bit_of)))
    port_bit = len(bit_of)  # one bit stands for every output port

    successors = [None] * count
    for cell in range(count):
        if not walked[cell]:
            continue
        local = 0
        next_cells = set()
        info = lef[design.masters[cell]]
        for pin, net in design.pins[cell]:
            if pin_direction(info, pin) != "OUTPUT":
                continue
            if net in design.output_port_nets:
                local |= 1 << port_bit
            for load, load_pin in loads.get(net, ()):
                if load in endpoint_unit:
                    end = (load, load_pin if kinds[load] == "macro" else None)
                    local |= 1 << bit_of[end]
                elif walked[load]:
                    next_cells.add(load)
        successors[cell] = (local, tuple(next_cells))

    # the walk: each cell's set of endpoints, from its loads' sets, freed once all its drivers have them
    waiting = [0] * count
    for cell in range(count):
        if successors[cell]:
            for load in successors[cell][1]:
                waiting[load] += 1
    cone = {}
    loops = 0
    ties = Counter()  # units tied for the most endpoints: cells
    state = bytearray(count)  # 0 new, 1 open, 2 done
    for start in range(count):
        if not walked[start] or state[start]:
            continue
        stack = [(start, 0)]
        state[start] = 1
        while stack:
            cell, position = stack[-1]
            loads_of = successors[cell][1]
            if position < len(loads_of):
                stack[-1] = (cell, position + 1)
                load = loads_of[position]
                if state[load] == 0:
                    state[load] = 1
                    stack.append((load, 0))
                elif state[load] == 1:
                    loops += 1
                continue
            stack.pop()
            bits = successors[cell][0]
            for load in loads_of:
                bits |= cone.get(load, 0)
                waiting[load] -= 1
                if waiting[load] <= 0:
                    cone.pop(load, None)
            state[cell] = 2
            # the unit of the cell
            best, best_count, tied = None, 0, []
            if bits:
                for unit, low, high in ranges:
                    share = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
                    if share > best_count:
                        best, best_count, tied = unit, share, [unit]
                    elif share == best_count and share:
                        tied.append(unit)
            if kinds[cell] in ("logic", "repair", "hold"):
                units[cell] = best
                if len(tied) > 1:
                    ties[" and ".join(tied)] += 1
                if best is not None:
                    how[cell] = "walk"
                elif bits >> port_bit:
                    how[cell] = "ports only"
                else:
                    how[cell] = "no load"
            if waiting[cell] > 0:
                cone[cell] = bits

    # names of synthesis that kept the units
    agreement = Counter()
    for cell in range(count):
        if kinds[cell] != "logic":
            continue
        named = unit_of_name(design.names[cell])
        if named is not None:
            agreement["named"] += 1
            agreement["same"] += named == units[cell]
            agreement[("named", named)] += 1
            agreement[("same", named)] += named == units[cell]
        if unit_names:
            units[cell] = named or TOP
            how[cell] = "name"
    return units, how, agreement, loops, ties


# ---------------------------------------------------------------- power table

def read_power(path, design, lef, kinds):
    """Power (W) of each cell by index, from the sign-off table; cells outside the design must be empty."""
    power = {}
    outside = []
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}: header is {header}, expected {POWER_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}: line {number} has {len(fields)} fields, expected 6 (truncated?)")
            try:
                values = tuple(float(v) for v in fields[2:])
            except ValueError:
                raise InputError(f"{path}: line {number} has a field that is not a number")
            name = plain_name(fields[0])
            cell = design.index.get(name)
            if cell is None:
                # the DEF's filler and tap cells are not in a netlist, and draw nothing
                master = lef.get(fields[1])
                if not (master and master["class"] in PHYSICAL_CLASSES and not any(values)):
                    outside.append((name, values[3]))
                continue
            if design.masters[cell] != fields[1]:
                raise InputError(f"{path}: {name} is {fields[1]} in the table and {design.masters[cell]} in the design")
            power[cell] = values
    if outside:
        raise InputError(f"{path}: {len(outside)} instances are not in the design, such as {outside[0][0]}, "
                         f"with {sum(p for _, p in outside) * 1e3:.3f} mW; the table is of another layout")
    missing = [c for c in range(len(design.names)) if c not in power and kinds[c] != "physical"]
    if missing:
        raise InputError(f"{path}: {len(missing)} cells of the design have no power figure, "
                         f"such as {design.names[missing[0]]}")
    if not power:
        raise InputError(f"{path}: no rows")
    return power


# ---------------------------------------------------------------- register groups

def register_group(name):
    """(group, copy) of a register: bit indexes stripped, indexes of generated copies as [*]."""
    name = name.split("$")[0]
    parts = name.split(".")
    copy = tuple(re.findall(r"\[(\d+)\]", ".".join(parts[:-1])))
    path = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    last = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return ".".join(path + [last]), copy


# ---------------------------------------------------------------- output

class Output:
    """Tables kept until every check has passed, then printed."""

    def __init__(self, style):
        self.style = style
        self.lines = []

    def number(self, value, digits=0):
        if self.style == "rst":
            return f"{value:,.{digits}f}"
        return f"{value:.{digits}f}"

    def table(self, title, header, rows):
        if self.style == "tsv":
            self.lines += [f"# {title}", "\t".join(header)] + ["\t".join(str(v) for v in row) for row in rows] + [""]
            return
        self.lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            for position, value in enumerate(row):
                self.lines.append(f"   {'*' if position == 0 else ' '} - {value}".rstrip())
        self.lines.append("")

    def print(self):
        print("\n".join(self.lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros (repeat)")
    parser.add_argument("--power", help="per-instance power table of the sign-off command (instances.tsv)")
    parser.add_argument("--groups", action="append", default=[],
                        help="list register groups of the registers under this name prefix (repeat)")
    parser.add_argument("--group-min", type=int, default=150, help="smallest group, in bits, listed on its own")
    parser.add_argument("--unit-names", action="store_true",
                        help="attribute logic cells by the unit in their names (a synthesis that kept the units)")
    parser.add_argument("--format", choices=("tsv", "rst"), default="tsv")
    args = parser.parse_args()
    out = Output(args.format)
    number = out.number

    try:
        lef = read_lefs(args.lef)
        design = read_def(args.def_file) if args.def_file else read_verilog(args.netlist)
        if not design.names:
            raise InputError(f"{design.source}: no cells")
        kinds, labels, layout = classify(design, lef)
        if kinds.count("register") == 0:
            raise InputError(f"{design.source}: no registers, which a netlist of the block has")
        units, how, agreement, loops, ties = attribute(design, lef, kinds, args.unit_names)
        power = read_power(args.power, design, lef, kinds) if args.power else None
    except InputError as error:
        fail(str(error))

    count = len(design.names)
    area = [lef[m]["area"] or 0.0 for m in design.masters]
    scan_area = list(area)
    for cell, master in enumerate(design.masters):
        match = SCAN_TWIN_RE.match(master)
        if match and not any(word in design.names[cell] for word in SCAN_KEPT_PLAIN):
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if twin not in lef:
                fail(f"no LEF for the scan twin {twin}")
            scan_area[cell] = lef[twin]["area"]

    # ---- cells by unit
    stats = defaultdict(Counter)
    for cell in range(count):
        kind = kinds[cell]
        if kind in ("logic", "register", "sequential", "repair", "hold") and units[cell]:
            row = stats[units[cell]]
            column = {"sequential": "logic"}.get(kind, kind)
            row[column] += 1
            row[column + " area"] += area[cell]
            row["scan area"] += scan_area[cell]
    rows = []
    totals = Counter()
    order = UNITS[:4] + [PARSER + " (all)"] + UNITS[4:8] + [PARSER] + UNITS[8:] + [TOP]
    for unit in order:
        if unit == PARSER + " (all)":
            row = Counter()
            for key in [u for u in stats if u.startswith(PARSER)]:
                row.update(stats[key])
            label = PARSER + " (four parts together)"
        else:
            if unit not in stats:
                continue
            row = stats[unit]
            totals.update(row)
            label = unit
        cells = row["logic"] + row["register"]
        line = [label, number(cells), number(row["register"]), number(row["logic area"] + row["register area"], 1)]
        if not layout:
            line.append(number(row["scan area"], 1))
        else:
            line += [number(row["repair"]), number(row["hold"]), number(cells + row["repair"] + row["hold"]),
                     number(row["logic area"] + row["register area"] + row["repair area"] + row["hold area"], 1)]
        rows.append(line)
    all_cells = totals["logic"] + totals["register"]
    line = ["units together", number(all_cells), number(totals["register"]),
            number(totals["logic area"] + totals["register area"], 1)]
    if not layout:
        line.append(number(totals["scan area"], 1))
        header = ["Unit", "Cells", "Registers", "Area um2", "Area with scan flops um2"]
    else:
        line += [number(totals["repair"]), number(totals["hold"]),
                 number(all_cells + totals["repair"] + totals["hold"]),
                 number(sum(totals[k + " area"] for k in ("logic", "register", "repair", "hold")), 1)]
        header = ["Unit", "Logic cells and registers", "Registers", "Area um2", "Repair buffers",
                  "Hold buffers", "Placed cells", "Placed area um2"]
    rows.append(line)
    out.table(f"Cells by unit: {design.source}", header, rows)

    # ---- cells apart from the units, and the count check
    apart = defaultdict(lambda: [0, 0.0, 0.0])
    for cell in range(count):
        kind = kinds[cell]
        if kind in ("logic", "register", "sequential", "repair", "hold"):
            if units[cell]:
                continue
            key = f"unattributed {'logic' if kind == 'logic' else kind + ' buffers'}, {how[cell]}"
        else:
            key = {"clock": "clock tree buffers", "scan": "scan enable tree and scan output buffers",
                   "tie": "tie cells", "macro": "macros (not standard cells)",
                   "physical": "filler, decap and tap cells (not placed cells)"}[kind]
        apart[key][0] += 1
        apart[key][1] += area[cell]
        apart[key][2] += scan_area[cell]
    rows = []
    for key in sorted(apart, key=lambda k: (k.startswith(("macros", "filler")), k)):
        cells, cell_area, cell_scan = apart[key]
        rows.append([key, number(cells), number(cell_area, 1)] + ([] if layout else [number(cell_scan, 1)]))
    standard = count - sum(apart[k][0] for k in apart if k.startswith(("macros", "filler")))
    standard_area = sum(area[c] for c in range(count) if kinds[c] not in ("macro", "physical"))
    standard_scan = sum(scan_area[c] for c in range(count) if kinds[c] not in ("macro", "physical"))
    rows.append([("placed cells" if layout else "standard cells") + " (units and rows above, without macros and fillers)",
                 number(standard), number(standard_area, 1)] + ([] if layout else [number(standard_scan, 1)]))
    rows.append(["cells in the input", number(count), number(sum(area), 1)] + ([] if layout else [""]))
    out.table("Cells apart from the units, and the count", ["Cells", "Count", "Area um2"] +
              ([] if layout else ["Area with scan flops um2"]), rows)
    counted = all_cells + totals["repair"] + totals["hold"] + sum(v[0] for v in apart.values())
    if counted != count or (design.declared is not None and design.declared != count):
        fail(f"{counted} cells counted, the input has {count} (declared {design.declared})")

    # ---- cells that the flow added, by name
    if layout:
        by_label = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for cell in range(count):
            if labels[cell]:
                entry = by_label[labels[cell]]
                entry[0] += 1
                entry[1] += area[cell]
                if units[cell]:
                    entry[2] += 1
                if power:
                    entry[3] += power[cell][3] if cell in power else 0.0
        rows = []
        for label in sorted(by_label, key=lambda k: -by_label[k][0]):
            cells, cell_area, attributed, cell_power = by_label[label]
            rows.append([label, number(cells), number(cell_area, 1), number(attributed)] +
                        ([number(cell_power * 1e3, 3)] if power else []))
        out.table("Cells that the layout flow added, by instance name",
                  ["Cells", "Count", "Area um2", "Attributed to a unit"] + (["Power mW"] if power else []), rows)

    # ---- attribution summary
    rows = []
    logic_like = [c for c in range(count) if kinds[c] in ("logic", "repair", "hold")]
    for label, test in (("by name", "name"), ("by the walk", "walk"), ("unattributed, output ports only", "ports only"),
                        ("unattributed, no load", "no load")):
        rows.append([f"logic cells and buffers {label}", number(sum(1 for c in logic_like if how[c] == test))])
    rows.append(["registers, clock gates and macros by name",
                 number(sum(1 for c in range(count) if kinds[c] in ("register", "sequential", "macro")))])
    if not args.unit_names:
        rows.append(["of the walk's cells, those with a tie between units (first unit listed taken)",
                     number(sum(ties.values()))])
    rows.append(["loops met by the walk", number(loops)])
    if agreement["named"]:
        rows.append(["logic cells with a unit in their name", number(agreement["named"])])
        rows.append(["of which the walk puts in that unit", f"{number(agreement['same'])} "
                     f"({100.0 * agreement['same'] / agreement['named']:.1f} %)"])
    out.table("Attribution", ["Item", "Cells"], rows)
    if ties and not args.unit_names:
        rows = [[pair, number(cells)] for pair, cells in ties.most_common(8)]
        rest = sum(ties.values()) - sum(cells for _, cells in ties.most_common(8))
        if rest:
            rows.append([f"{len(ties) - 8} other ties", number(rest)])
        out.table("Walked cells with a tie for the most endpoints (taken by the unit named first)",
                  ["Units tied", "Cells"], rows)
    if agreement["named"] and not args.unit_names:
        rows = []
        for unit in UNITS + [TOP]:
            named = agreement[("named", unit)]
            if named:
                walked = sum(1 for c in range(count) if kinds[c] == "logic" and units[c] == unit)
                rows.append([unit, number(named), number(walked), number(agreement[("same", unit)]),
                             f"{100.0 * agreement[('same', unit)] / named:.1f}"])
        out.table("Logic cells by the names of the kept units against the walk",
                  ["Unit", "By name", "By the walk", "Both", "Agreement %"], rows)

    # ---- power
    if power:
        by_unit = defaultdict(lambda: [0.0] * 4)
        buffers = Counter()
        hold_buffers = Counter()
        apart_power = defaultdict(lambda: [0.0] * 4)
        names = {"clock": "clock tree buffers", "scan": "scan enable tree and scan output buffers",
                 "tie": "tie cells", "physical": "filler, decap and tap cells", "macro": "macros (Liberty figures)"}
        for cell, values in power.items():
            kind = kinds[cell]
            if kind in ("logic", "register", "sequential", "repair", "hold"):
                entry = by_unit[units[cell]] if units[cell] else apart_power["unattributed logic and buffers"]
                if kind in ("repair", "hold") and units[cell]:
                    buffers[units[cell]] += values[3]
                if kind == "hold" and units[cell]:
                    hold_buffers[units[cell]] += values[3]
            else:
                entry = apart_power[names[kind]]
            for position in range(4):
                entry[position] += values[position]
        macro = apart_power.pop(names["macro"], [0.0] * 4)
        cells = [sum(v[i] for v in list(by_unit.values()) + list(apart_power.values())) for i in range(4)]
        everything = [cells[i] + macro[i] for i in range(4)]
        if abs(everything[3] - sum(v[3] for v in power.values())) > 1e-9:
            fail("power rows do not add up to the table")

        def power_row(label, values, buffer_power=None, share=True, hold_power=None):
            return ([label] + [number(v * 1e3, 3) for v in values] +
                    ["" if buffer_power is None else number(buffer_power * 1e3, 3),
                     "" if hold_power is None else number(hold_power * 1e3, 3),
                     f"{100.0 * values[3] / cells[3]:.1f}" if share else ""])

        rows = []
        for unit in order:
            if unit == PARSER + " (all)":
                parts = [u for u in by_unit if u.startswith(PARSER)]
                values = [sum(by_unit[u][i] for u in parts) for i in range(4)]
                rows.append(power_row(PARSER + " (four parts together)", values, sum(buffers[u] for u in parts),
                                      hold_power=sum(hold_buffers[u] for u in parts)))
            elif unit in by_unit:
                rows.append(power_row(unit, by_unit[unit], buffers[unit], hold_power=hold_buffers[unit]))
        rows.append(power_row("units together", [sum(v[i] for v in by_unit.values()) for i in range(4)],
                              sum(buffers.values()), hold_power=sum(hold_buffers.values())))
        for key in sorted(apart_power):
            rows.append(power_row(key, apart_power[key]))
        rows.append(power_row("cells together (power less macro power)", cells))
        rows.append(power_row(names["macro"], macro, share=False))
        rows.append(power_row("all instances of the table", everything, share=False))
        out.table(f"Power by unit, mW: {args.power}",
                  ["Unit", "Internal", "Switching", "Leakage", "Total", "Of which repair and hold buffers",
                   "Of which hold buffers", "Share of cell power %"], rows)

    # ---- register groups
    if args.groups:
        groups = defaultdict(lambda: [0, set()])
        for cell in range(count):
            if kinds[cell] != "register":
                continue
            name = design.names[cell]
            prefix = next((p for p in args.groups if name == p or name.startswith(p + ".")), None)
            if prefix is None:
                continue
            group, copy = register_group(name)
            groups[(prefix, group)][0] += 1
            groups[(prefix, group)][1].add(copy)
        if not groups:
            fail(f"no registers under {' '.join(args.groups)}")
        rows = []
        for prefix in args.groups:
            mine = {g: v for (p, g), v in groups.items() if p == prefix}
            if not mine:
                fail(f"no registers under {prefix}")
            listed = sorted((g for g in mine if mine[g][0] >= args.group_min), key=lambda g: (-mine[g][0], g))
            for group in listed:
                rows.append([group, number(mine[group][0]), number(len(mine[group][1]))])
            rest = [g for g in mine if mine[g][0] < args.group_min]
            if rest:
                rows.append([f"{prefix}: {len(rest)} groups under {args.group_min} bits",
                             number(sum(mine[g][0] for g in rest)), ""])
            rows.append([f"{prefix}: all registers", number(sum(v[0] for v in mine.values())), ""])
        out.table(f"Register groups of {args.group_min} bits or more: {design.source}",
                  ["Register group", "Bits", "Copies"], rows)
    out.print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
