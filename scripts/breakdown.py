#!/usr/bin/env python3
# ====================================================================
# breakdown.py  Area and power by unit and cell class
# ====================================================================

import argparse
import collections
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys
import tomllib

UNITS = (
    ("loader", ("u_loader.",)),
    ("hfilter", ("u_hfilter.",)),
    ("vfilter", ("u_vfilter.",)),
    ("cost", ("u_cost.",)),
    ("step", ("u_step.",)),
    ("apb", ("u_apb.",)),
    ("memories", ("u_mem_",)),
    ("reset synchronizers", ("u_core_reset.", "u_apb_reset.")),
    ("top glue", ()),
)
UNIT_NAMES = [unit for unit, _ in UNITS]
GLUE = "top glue"

CLASSES = ("flops", "enable-mux cells", "clock gates", "memories", "adders",
           "buffers and inverters", "other logic")
GROUPS = (
    ("clock tree", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("memories", "macro_power_mw"),
)

ADDERS = ("FA", "HA", "MAJ")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")
SCAN_PINS = ("SE", "SI")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_TAGS = ("L", "R", "SL")

ENABLE_TYPE = re.compile(r"\$_S?DFFC?E_")
ANONYMOUS = re.compile(r"_\d+_$")

RELATIVE_TOLERANCE = 0.01


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def family(master):
    return re.sub(r"x[0-9p]+(DC|f)?$", "", master.split("_ASAP7")[0])


def is_buffer(master):
    return family(master).startswith(BUFFERS)


def is_repeater(master):
    return family(master).startswith(BUFFERS + INVERTERS)


def bank_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


# ====================================================================
# Libraries
# ====================================================================

LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")


def read_liberty(path, cells):
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    for line in read_text(path).splitlines():
        group = LIBERTY_GROUP.match(line)
        attribute = None if group else LIBERTY_ATTRIBUTE.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cell = cells[name] = {"area": None, "pins": {}, "kind": "logic"}
                cell_depth = depth
            elif cell is not None and kind in ("pin", "bus") and depth == cell_depth + 1:
                pin = cell["pins"][name] = {"direction": None, "clock": False}
                pin_depth = depth
            elif cell is not None and kind in ("ff", "latch") and cell["kind"] != "gate":
                cell["kind"] = "register"
        elif attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "area" and depth == cell_depth + 1:
                cell["area"] = float(value)
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif pin is not None and depth == pin_depth + 1:
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def read_lef(path, masters):
    master = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = masters[words[1]] = {"class": None, "area": None}
        elif master is not None and words[:1] == ["CLASS"]:
            master["class"] = words[1].rstrip(";")
        elif master is not None and words[:1] == ["SIZE"] and len(words) >= 4:
            master["area"] = float(words[1]) * float(words[3])
    return masters


def library_files(liberty_dir, lef_dir):
    liberty = []
    for family_name in LIBERTY_FAMILIES:
        for vt in VT_TAGS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{family_name}_{vt}VT_TT_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"{liberty_dir}: expected one TT Liberty file of {family_name} {vt}VT, found {len(found)}")
            liberty += found
    liberty.append(os.path.join(liberty_dir, "fakeregfile_128x64.lib"))
    lef = []
    for vt in VT_TAGS:
        found = sorted(glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_*.lef")))
        if len(found) != 1:
            fail(f"{lef_dir}: expected one LEF file of the {vt} cells, found {len(found)}")
        lef += found
    lef.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
    return liberty, lef


class Library:
    def __init__(self, liberty_files, lef_files):
        self.cells = {}
        for path in liberty_files:
            read_liberty(path, self.cells)
        self.masters = {}
        for path in lef_files:
            read_lef(path, self.masters)
        self.files = liberty_files + lef_files

    def cell(self, master):
        if master not in self.cells:
            fail(f"no Liberty cell {master}")
        if self.cells[master]["area"] is None:
            fail(f"Liberty cell {master} has no area")
        return self.cells[master]

    def is_macro(self, master):
        return self.masters.get(master, {}).get("class") == "BLOCK"

    def lef_area(self, master):
        area = self.masters.get(master, {}).get("area")
        if area is None:
            fail(f"no LEF size of {master}")
        return area


# ====================================================================
# Netlist
# ====================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;.:=])")


def tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position + len(gap) - len(gap.lstrip())) + 1
            fail(f"{path}:{line}: unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None or word is not None:
            items.append(("name", escaped if escaped is not None else word))
        elif constant is not None:
            items.append(("const", constant))
        elif number is not None:
            items.append(("number", int(number)))
        else:
            items.append(("mark", mark))
    if text[position:].strip():
        fail(f"{path}: unparsed text at the end")
    return items


class Netlist:
    """One flat module: instances with their pins as lists of bit nets."""

    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parse(tokens(path))
        self.connect(library)

    def parse(self, items):
        index = 0

        def peek():
            return items[index] if index < len(items) else ("end", None)

        def take(kind=None, value=None):
            nonlocal index
            token = peek()
            if (kind and token[0] != kind) or (value is not None and token[1] != value):
                fail(f"{self.path}: expected {value or kind}, found {token[1]!r} (token {index})")
            index += 1
            return token[1]

        def bits_of(name):
            if name not in self.vectors:
                return [name]
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression():
            if peek() == ("mark", "{"):
                take()
                bits = expression()
                while peek() == ("mark", ","):
                    take()
                    bits += expression()
                take("mark", "}")
                return bits
            if peek()[0] == "const":
                return [None] * int(take().split("'")[0])
            name = take("name")
            if peek() != ("mark", "["):
                return bits_of(name)
            take()
            high = low = take("number")
            if peek() == ("mark", ":"):
                take()
                low = take("number")
            take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        while peek()[1] != "module":
            if peek()[0] == "end":
                fail(f"{self.path}: no module")
            take()
        take()
        take("name")
        while peek() != ("mark", ";"):
            take()
        take()

        self.aliases = []
        while peek()[1] != "endmodule":
            if peek()[0] == "end":
                fail(f"{self.path}: no endmodule")
            word = take("name")
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == ("mark", "["):
                    take()
                    high = take("number")
                    take("mark", ":")
                    low = take("number")
                    take("mark", "]")
                    span = (high, low)
                while True:
                    name = take("name")
                    if span:
                        self.vectors[name] = span
                    if word != "wire":
                        for bit in bits_of(name):
                            self.ports[bit] = word
                    if peek() != ("mark", ","):
                        break
                    take()
                take("mark", ";")
            elif word == "assign":
                left = expression()
                take("mark", "=")
                right = expression()
                take("mark", ";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
            else:
                name = take("name")
                take("mark", "(")
                pins = {}
                while peek() != ("mark", ")"):
                    take("mark", ".")
                    pin = take("name")
                    take("mark", "(")
                    pins[pin] = expression() if peek() != ("mark", ")") else []
                    take("mark", ")")
                    if peek() == ("mark", ","):
                        take()
                take()
                take("mark", ";")
                if name in self.instances:
                    fail(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (word, pins)
        if not self.instances:
            fail(f"{self.path}: no instances")

    def connect(self, library):
        # Assigned bits are one net, named by the first bit seen
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in self.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            cell = library.cell(master)
            for pin, bits in pins.items():
                if pin not in cell["pins"]:
                    fail(f"{self.path}: {name} connects {pin}, which {master} does not have")
                direction = cell["pins"][pin]["direction"]
                if bits and bits[0] is not None:
                    self.pin_net[(name, pin)] = root(bits[0])
                for bit in bits:
                    if bit is None:
                        continue
                    net = root(bit)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        self.port_nets = {root(bit): direction for bit, direction in self.ports.items()}

    def net(self, name, pin):
        return self.pin_net.get((name, pin))


# ====================================================================
# Classes and units
# ====================================================================

def cell_kind(library, master):
    if library.is_macro(master):
        return "macro"
    return library.cell(master)["kind"]


def unit_of_name(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def enable_mux_cells(netlist, library, enable_only=True, through_buffers=True, single_load=True, on_path=True):
    """Cells on a path of at most two cells from a flop's QN back to its
    own D pin, buffers not counted, adders never, level two only when it
    feeds the mux alone.  Returns {cell: flop} and {flop: level-one cell}."""
    found = {}
    level_one = {}
    for flop, (master, pins) in netlist.instances.items():
        if cell_kind(library, master) != "register" or "D" not in pins or "QN" not in pins:
            continue
        if enable_only and not ENABLE_TYPE.search(flop):
            continue
        feedback = {netlist.net(flop, "QN")}
        if through_buffers:
            frontier = list(feedback)
            while frontier:
                for load, _ in netlist.loads.get(frontier.pop(), []):
                    if is_buffer(netlist.instances[load][0]):
                        for net in netlist.outputs[load]:
                            if net not in feedback:
                                feedback.add(net)
                                frontier.append(net)

        def driver_cell(net):
            seen = 0
            while net in netlist.driver:
                name = netlist.driver[net][0]
                master = netlist.instances[name][0]
                if cell_kind(library, master) != "logic":
                    return None
                if not (through_buffers and is_buffer(master)) or seen > 8:
                    return name
                net = netlist.inputs[name][0][1]
                seen += 1
            return None

        def reads_feedback(name):
            return any(net in feedback for _, net in netlist.inputs[name])

        first = driver_cell(netlist.net(flop, "D"))
        if first is None:
            continue
        chosen = set()
        if reads_feedback(first):
            chosen.add(first)
        for _, net in netlist.inputs[first]:
            second = driver_cell(net)
            if second is None or second == first or not reads_feedback(second):
                continue
            if on_path:
                chosen.add(first)
            if not single_load or len(netlist.loads.get(netlist.outputs[second][0], [])) == 1:
                chosen.add(second)
        chosen = {name for name in chosen if family(netlist.instances[name][0]) not in ADDERS}
        if chosen:
            level_one[flop] = first
            for name in chosen:
                found.setdefault(name, flop)
    return found, level_one


def cell_class(library, master, name, muxes):
    kind = cell_kind(library, master)
    if kind == "macro":
        return "memories"
    if kind == "register":
        return "flops"
    if kind == "gate":
        return "clock gates"
    if family(master) in ADDERS:
        return "adders"
    if name in muxes:
        return "enable-mux cells"
    if is_repeater(master):
        return "buffers and inverters"
    return "other logic"


def assign_units(netlist, library):
    """Unit of every instance.  Named flops, latches, gates and memories
    carry their unit in their name.  Any other cell, and an unnamed flop,
    takes the unit that holds most of the anchors at the first
    breadth-first level of its fanout where any anchor is reached."""
    anchors = {}
    unnamed = []
    for name, (master, _) in netlist.instances.items():
        kind = cell_kind(library, master)
        if kind == "logic":
            continue
        if kind == "register" and ANONYMOUS.fullmatch(name):
            unnamed.append(name)
            continue
        anchors[name] = unit_of_name(name) or GLUE

    def reach(anchor_units):
        memo = {}

        def loads_of(name):
            for net in netlist.outputs[name]:
                for load, pin in netlist.loads.get(net, []):
                    if pin in SCAN_PINS and cell_kind(library, netlist.instances[load][0]) == "register":
                        continue
                    yield load

        def solve(start):
            stack = [(start, False)]
            busy = set()
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                loads = set(loads_of(name))
                direct = {load for load in loads if load in anchor_units}
                if direct:
                    memo[name] = (1, frozenset(direct))
                    continue
                pending = [load for load in loads if load not in memo
                           and cell_kind(library, netlist.instances[load][0]) == "logic"]
                if pending and not expanded:
                    if name in busy:
                        fail(f"{netlist.path}: combinational loop through {name}")
                    busy.add(name)
                    stack.append((name, True))
                    stack += [(load, False) for load in pending]
                    continue
                best, reached = math.inf, set()
                for load in loads:
                    distance, found = memo.get(load, (math.inf, frozenset()))
                    if distance < best:
                        best, reached = distance, set(found)
                    elif distance == best and distance < math.inf:
                        reached |= found
                memo[name] = (best + 1, frozenset(reached))
            return memo[start]

        def unit_of(name):
            _, reached = solve(name)
            counts = collections.Counter(anchor_units[anchor] for anchor in reached)
            if not counts:
                return GLUE
            most = max(counts.values())
            return next(unit for unit in UNIT_NAMES if counts.get(unit) == most)

        return unit_of

    units = dict(anchors)
    first_pass = reach(anchors)
    for name in unnamed:
        units[name] = first_pass(name)
    anchors.update({name: units[name] for name in unnamed})
    second_pass = reach(anchors)
    for name, (master, _) in netlist.instances.items():
        if name not in units:
            units[name] = second_pass(name)
    return units, len(unnamed)


# ====================================================================
# Area
# ====================================================================

def floorplan_settings(root):
    settings = {}
    floorplan = read_text(os.path.join(root, "flow/scripts/floorplan.tcl"))
    for key in ("utilization", "aspect", "row_height", "site_width", "margin"):
        match = re.search(rf"^set\s+{key}\s+([\d.]+)\s*$", floorplan, re.M)
        if not match:
            fail(f"flow/scripts/floorplan.tcl: no 'set {key}' line")
        settings[key] = float(match.group(1))
    setup = read_text(os.path.join(root, "flow/scripts/setup.tcl"))
    match = re.search(r"^set\s+scan_master\s+(\S+)\s*$", setup, re.M)
    if not match:
        fail("flow/scripts/setup.tcl: no 'set scan_master' line")
    settings["scan_master"] = match.group(1)
    return settings


def outline(cell_area, macro_area, settings):
    """The die that flow/scripts/floorplan.tcl derives from these areas."""
    aspect, margin = settings["aspect"], settings["margin"]
    row, site = settings["row_height"], settings["site_width"]
    core_area = (cell_area + macro_area) / settings["utilization"]
    total_margin = 2 * margin
    b = -total_margin * (aspect + 1)
    c = total_margin * total_margin - core_area
    estimate = (-b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
    core_height = math.ceil((estimate - total_margin) / row - 1e-9) * row
    die_height = core_height + total_margin
    core_width = round((aspect * die_height - total_margin) / site) * site
    die_width = core_width + total_margin
    return die_width, die_height


def floorplan_log(root):
    path = os.path.join(root, "build/fme/floorplan/floorplan.log")
    match = re.search(r"^Floorplan: (\d+) flops, cells ([\d.]+) um2, memories ([\d.]+) um2", read_text(path), re.M)
    if not match:
        fail(f"{path}: no 'Floorplan: ... flops, cells ... um2' line")
    return int(match.group(1)), float(match.group(2)), float(match.group(3))


def area_breakdown(netlist, library, root, gate_master):
    muxes, level_one = enable_mux_cells(netlist, library)
    units, unnamed = assign_units(netlist, library)
    table = collections.defaultdict(float)
    for name, (master, _) in netlist.instances.items():
        table[(units[name], cell_class(library, master, name, muxes))] += library.cell(master)["area"]

    # Flops and their enables
    flops = [name for name, (master, _) in netlist.instances.items()
             if cell_kind(library, master) == "register"]
    types = collections.Counter()
    for name in flops:
        match = re.search(r"\$(_[A-Z0-9]+_[A-Z0-9]+_)", name)
        types[match.group(1) if match else "unnamed"] += 1
    enabled = [name for name in flops if ENABLE_TYPE.search(name)]
    first_cells = collections.Counter(family(netlist.instances[cell][0]) for cell in level_one.values())
    banks = collections.Counter(bank_of(name) for name in enabled)
    mux_families = collections.Counter()
    for name in muxes:
        mux_families[family(netlist.instances[name][0])] += library.cell(netlist.instances[name][0])["area"]

    # Wider rules, for comparison
    def area_of(cells):
        return len(cells), sum(library.cell(netlist.instances[name][0])["area"] for name in cells)

    broad, _ = enable_mux_cells(netlist, library, enable_only=False, through_buffers=False, single_load=False)
    literal, _ = enable_mux_cells(netlist, library, enable_only=False, through_buffers=False, single_load=False,
                                  on_path=False)
    reading = sum(1 for flop, cell in level_one.items()
                  if any(net == netlist.net(flop, "QN") for _, net in netlist.inputs[cell]))

    # Die as the floorplan derives it, every flop at the scan flop's size
    settings = floorplan_settings(root)
    scan_area = library.lef_area(settings["scan_master"])
    cell_area = macro_area = 0.0
    flop_count = 0
    for name, (master, _) in netlist.instances.items():
        if library.is_macro(master):
            macro_area += library.lef_area(master)
        elif master.startswith("DFFHQN"):
            cell_area += scan_area
            flop_count += 1
        else:
            cell_area += library.lef_area(master)
    mux_lef = sum(library.lef_area(netlist.instances[name][0]) for name in muxes)
    gate_area = library.lef_area(gate_master) * len(banks)

    return {
        "table": table, "muxes": muxes, "level_one": level_one,
        "unnamed": unnamed, "flops": len(flops), "types": types, "enabled": len(enabled),
        "first_cells": first_cells, "banks": banks, "mux_families": mux_families,
        "broad": area_of(broad), "literal": area_of(literal), "reading": reading,
        "die": {
            "settings": settings, "flops": flop_count, "cells": cell_area, "macros": macro_area,
            "mux_lef": mux_lef, "gate_area": gate_area,
            "before": outline(cell_area, macro_area, settings),
            "without_muxes": outline(cell_area - mux_lef, macro_area, settings),
            "with_gates": outline(cell_area - mux_lef + gate_area, macro_area, settings),
        },
    }


# ====================================================================
# Power
# ====================================================================

def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            rows[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"{path}: unparsed line {line[:60]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clock_tree(netlist, library):
    """Every cell that a clock reaches before a clock pin, dummy loads
    included, with the clock port of each clock pin."""
    roots = set()
    for name, (master, pins) in netlist.instances.items():
        cell = library.cell(master)
        for pin in pins:
            if not (cell["pins"][pin]["clock"] and cell["pins"][pin]["direction"] == "input"):
                continue
            net = netlist.net(name, pin)
            while net is not None and net not in netlist.port_nets:
                if net not in netlist.driver:
                    fail(f"{netlist.path}: clock pin {name}/{pin} is undriven")
                driver = netlist.driver[net][0]
                master = netlist.instances[driver][0]
                if library.cell(master)["kind"] == "gate":
                    net = netlist.net(driver, "CLK")
                elif is_repeater(master):
                    net = netlist.inputs[driver][0][1]
                else:
                    fail(f"{netlist.path}: clock pin {name}/{pin} is driven through {driver} ({master}), "
                         "which is no buffer, inverter or clock gate")
            if net is not None:
                roots.add(net)

    # Forward from the ports, as the timer propagates a clock
    tree = {}
    leaves = collections.defaultdict(list)
    root_of = {}
    frontier = [(net, net, None) for net in sorted(roots)]
    while frontier:
        net, root, driver = frontier.pop()
        for load, pin in netlist.loads.get(net, []):
            master = netlist.instances[load][0]
            kind = cell_kind(library, master)
            if kind in ("register", "macro") or (kind == "gate" and pin == "CLK"):
                if library.cell(master)["pins"][pin]["clock"]:
                    root_of.setdefault(load, root)
                    if kind == "register" and driver is not None:
                        leaves[driver].append(load)
            if kind in ("register", "macro") or (kind == "gate" and pin != "CLK") or load in tree:
                continue
            tree[load] = root
            frontier += [(output, root, load) for output in netlist.outputs[load]]
    return tree, leaves, root_of


def power_breakdown(netlist, library, run):
    rows = read_instances(run["instances"])
    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        fail(f"{run['instances']}: {len(missing)} instances of {netlist.path} have no row, such as {missing[0]}")
    extra = [name for name in rows if name not in netlist.instances
             and (rows[name][4] != 0.0 or not rows[name][0].startswith(PHYSICAL))]
    if extra:
        fail(f"{run['instances']}: {len(extra)} instances with power or logic are not in {netlist.path}, "
             f"such as {extra[0]} ({rows[extra[0]][0]})")
    physical = len(rows) - len(netlist.instances)
    for name, (master, _) in netlist.instances.items():
        if rows[name][0] != master:
            fail(f"{run['instances']}: {name} is {rows[name][0]}, but {master} in {netlist.path}")

    report = json.loads(read_text(run["report"]))
    figures = report.get("figures", {})
    for key in ["power_mw"] + [key for _, key in GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{run['report']}: no figure {key}")
    hashes = dict(report.get("inputs", []))
    for label, path in (("build/fme/final/fme_final.odb", run["odb"]), ("build/fme/synth/fme_synth.v", run["synth"])):
        if label not in hashes:
            fail(f"{run['report']}: no hash of {label}")
        if sha256(path) != hashes[label]:
            fail(f"{path} is not the {label} that {run['report']} was made from")

    limits = tomllib.loads(read_text(run["limits"]))
    macro_mw = limits.get("power", {}).get("macro_mw", {})

    tree, leaves, root_of = clock_tree(netlist, library)
    group_of = {}
    for name, (master, _) in netlist.instances.items():
        kind = cell_kind(library, master)
        if kind == "macro":
            group_of[name] = "memories"
        elif name in tree:
            group_of[name] = "clock tree"
        elif kind == "register":
            group_of[name] = "registers"
        else:
            group_of[name] = "combinational logic"

    units, unnamed = assign_units(netlist, library)
    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    added = 0.0
    for name, (master, _) in netlist.instances.items():
        watts = rows[name][4]
        if library.is_macro(master) and master in macro_mw:
            watts += macro_mw[master] / 1e3
            added += macro_mw[master] / 1e3
        by_group[group_of[name]] += watts
        by_unit[(units[name], group_of[name])] += watts

    # Agreement with the sign-off groups
    comparison = []
    for group, key in GROUPS + (("total", "power_mw"),):
        ours = sum(by_group.values()) if group == "total" else by_group[group]
        theirs = figures[key] / 1e3
        comparison.append((group, ours, theirs, abs(ours - theirs) <= RELATIVE_TOLERANCE * abs(theirs)))

    gating = gating_estimate(netlist, library, run, rows, tree, leaves, root_of)
    return {
        "by_group": by_group, "by_unit": by_unit, "comparison": comparison, "physical": physical,
        "macro_mw": macro_mw, "added": added, "unnamed": unnamed, "tree": len(tree),
        "gating": gating, "verdict": report.get("verdict"), "version": report.get("version"),
    }


def gating_estimate(netlist, library, run, rows, tree, leaves, root_of):
    activity = read_activity(run["activity"])

    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"{run['activity']}: no activity of {key}")
        return activity[key][0]

    muxes, _ = enable_mux_cells(netlist, library)
    mux_power = sum(rows[name][4] for name in muxes)

    # Share of cycles in which a flop takes a new value
    flops = {}
    for name, (master, _) in netlist.instances.items():
        if library.cell(master)["kind"] != "register" or not master.startswith("SDFH"):
            continue
        clock = rate(name, "CLK") / 2
        changes = min(1.0, rate(name, "QN") / clock) if clock > 0 else 0.0
        flops[name] = {"master": master, "root": root_of[name], "changes": changes, "bank": bank_of(name),
                       "enabled": bool(ENABLE_TYPE.search(name)), "internal": rows[name][1],
                       "stopped": clock <= 0}

    # Internal power at zero data activity, per cell and clock, fitted
    fit = {}
    running = [flop for flop in flops.values() if not flop["stopped"]]
    for key in sorted({(flop["master"], flop["root"]) for flop in flops.values()}):
        points = [(flop["changes"], flop["internal"]) for flop in running if (flop["master"], flop["root"]) == key]
        pooled = len(points) < 20
        if pooled:
            points = [(flop["changes"], flop["internal"]) for flop in running if flop["root"] == key[1]]
        count = len(points)
        if not count:
            fail(f"{run['activity']}: every flop of {key[1]} stands still")
        mean_x = sum(x for x, _ in points) / count
        mean_y = sum(y for _, y in points) / count
        spread = sum((x - mean_x) ** 2 for x, _ in points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
        fit[key] = (max(0.0, mean_y - slope * mean_x), slope, count, pooled)

    # A bank's gate must open in every cycle in which any of its flops changes
    open_share = collections.defaultdict(float)
    for flop in flops.values():
        if flop["enabled"]:
            open_share[flop["bank"]] = max(open_share[flop["bank"]], flop["changes"])
    clock_pins = held = 0.0
    for flop in flops.values():
        if flop["enabled"] and not flop["stopped"]:
            base = fit[(flop["master"], flop["root"])][0]
            clock_pins += base
            held += base * (1 - open_share[flop["bank"]])

    # Leaf clock cells, divided among the flops they drive
    leaf_power = leaf_enabled = leaf_held = 0.0
    for driver, sinks in leaves.items():
        watts = rows[driver][4]
        leaf_power += watts
        for sink in sinks:
            flop = flops.get(sink)
            if flop and flop["enabled"]:
                leaf_enabled += watts / len(sinks)
                leaf_held += watts / len(sinks) * (1 - open_share[flop["bank"]])

    enabled = [flop for flop in flops.values() if flop["enabled"]]
    return {
        "mux_cells": len(muxes), "mux_power": mux_power,
        "flops": len(flops), "enabled": len(enabled),
        "stopped": sum(1 for flop in flops.values() if flop["stopped"]),
        "enabled_internal": sum(flop["internal"] for flop in enabled),
        "mean_changes": sum(flop["changes"] for flop in enabled) / len(enabled) if enabled else 0.0,
        "banks": len(open_share),
        "mean_open": (sum(open_share[flop["bank"]] for flop in enabled) / len(enabled)) if enabled else 0.0,
        "fit": fit, "clock_pins": clock_pins, "held": held,
        "leaf_cells": len(leaves), "leaf_power": leaf_power, "leaf_enabled": leaf_enabled, "leaf_held": leaf_held,
        "tree_power": sum(rows[name][4] for name in tree),
        "gate_power": sum(rows[name][4] for name, (master, _) in netlist.instances.items()
                          if cell_kind(library, master) == "gate"),
        "gates": sum(1 for master, _ in netlist.instances.values() if cell_kind(library, master) == "gate"),
    }


# ====================================================================
# Record
# ====================================================================

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def family_rows(runs, key, text, form):
    """Families of at least 1% in some run, the rest on one row."""
    totals = [sum(run["area"][key].values()) or 1 for run in runs]
    names = sorted({name for run in runs for name in run["area"][key]},
                   key=lambda name: -max(run["area"][key].get(name, 0) for run in runs))
    shown = [name for name in names
             if any(run["area"][key].get(name, 0) >= 0.01 * total for run, total in zip(runs, totals))]
    rows = [[text.format(name)] + [form.format(run["area"][key].get(name, 0)) for run in runs] for name in shown]
    rest = [name for name in names if name not in shown]
    if rest:
        rows.append([text.format("other")] + [form.format(sum(run["area"][key].get(name, 0) for name in rest)) for run in runs])
    return rows


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def um2(value):
    return f"{value:,.1f}"


def mw(value):
    return f"{value * 1e3:,.3f}"


def write_record(path, runs, library, arguments, gate_master):
    labels = [run["label"] for run in runs]
    out = []
    name = os.path.basename(path)
    out.append(".. " + "=" * 68)
    out.append(f".. {name}  Area and power by unit and cell class")
    out.append(".. " + "=" * 68)
    out.append("")
    out.append(f".. Generated by scripts/breakdown.py ({arguments}).  Do not edit.")
    for run in runs:
        inputs = [run["synth"]] + ([] if run["power"] is None else [run["final"], run["instances"], run["activity"], run["report"], run["limits"]])
        out.append(f".. {run['label']}: " + ", ".join(inputs) + ".")
    out.append(".. Liberty and LEF: " + ", ".join(os.path.basename(path) for path in library.files) + ".")
    out.append("")
    title = "Area and power by unit and cell class: " + ", ".join(labels)
    out += ["=" * len(title), title, "=" * len(title), ""]

    out.append(section(1, "Rules"))
    out.append(
        "Areas are Liberty areas of the synthesized netlist. A flop, latch, clock gate or memory\n"
        "belongs to the unit its instance name starts with (u_loader, u_hfilter, u_vfilter, u_cost,\n"
        "u_step, u_apb, u_mem_*, u_core_reset and u_apb_reset), and to the top glue otherwise. Any\n"
        "other cell, and a flop that synthesis left unnamed, joins the unit of the anchors (named\n"
        "flops, latches, gates and memories) that its output reaches first, breadth-first through\n"
        "its fanout, with ties going to the unit with most anchors at that level and then to the\n"
        "first unit of the tables. Scan pins (SE, SI) do not count as reached, and a cell that\n"
        "reaches no anchor belongs to the top glue.\n")
    out.append(
        "An enable-mux cell is a cell on a path of at most two cells from the QN pin of a flop with\n"
        "an enable (a $_DFFE_, $_SDFFE_ or $_SDFFCE_ flop of synthesis) back to its own D pin.\n"
        "Buffers on either side of the path are passed and not counted, adders (FA, HA, MAJ) are\n"
        "never counted, and a second-level cell is counted only when its output has no other load.\n"
        "Power comes from the per-instance table of the sign-off power check, grouped on the final\n"
        "netlist. The clock tree is every cell that a clock port reaches through buffers, inverters\n"
        "and the clock pins of clock gates, the dummy loads of the tree builder included. Registers\n"
        "are the flops and latches, and memories the macros.\n")

    # Area by unit and class
    number = 2
    for run in runs:
        area = run["area"]
        out.append(section(number, f"Area by unit and class, {run['label']}"))
        number += 1
        out.append(f"The table gives the area in um2 of {os.path.relpath(run['synth'], run['root'])} "
                   f"({len(run['netlist'].instances):,} instances, {area['unnamed']} unnamed flops placed "
                   "by their fanout).\n")
        header = ["Unit"] + list(CLASSES) + ["Total"]
        rows = []
        for unit in UNIT_NAMES + ["Total"]:
            values = [sum(area["table"][(u, c)] for u in (UNIT_NAMES if unit == "Total" else [unit])) for c in CLASSES]
            rows.append([unit] + [um2(value) for value in values] + [um2(sum(values))])
        out.append(rst_table(header, rows) + "\n")

    out.append(section(number, "Area by class"))
    number += 1
    out.append("The table compares the class totals in um2 and their share of the synthesized area.\n")
    header = ["Class"] + [f"{label} um2" for label in labels] + [f"{label} share" for label in labels]
    if len(runs) == 2:
        header.append("Change um2")
    rows = []
    totals = [sum(run["area"]["table"].values()) for run in runs]
    for cls in CLASSES + ("Total",):
        values = [sum(value for (u, c), value in run["area"]["table"].items() if cls in ("Total", c)) for run in runs]
        row = [cls] + [um2(value) for value in values] + [f"{100 * value / total:.1f}%" for value, total in zip(values, totals)]
        if len(runs) == 2:
            row.append(f"{values[1] - values[0]:+,.1f}")
        rows.append(row)
    out.append(rst_table(header, rows) + "\n")

    out.append(section(number, "Flops and enable logic"))
    number += 1
    out.append("The table gives the flops by synthesis type, the cells of the enable multiplexers and\n"
               "the register banks (register names without their last bit index) that a clock gate would serve.\n")
    rows = []
    keys = sorted({key for run in runs for key in run["area"]["types"]})
    for key in keys:
        rows.append([f"flops {'$' + key if key.startswith('_') else key}"] + [f"{run['area']['types'].get(key, 0):,}" for run in runs])
    rows.append(["flops in all"] + [f"{run['area']['flops']:,}" for run in runs])
    rows.append(["flops with an enable"] + [f"{run['area']['enabled']:,}" for run in runs])
    rows.append(["of them with a mux found"] + [f"{len(run['area']['level_one']):,}" for run in runs])
    rows += family_rows(runs, "first_cells", "mux cell at D: {}", "{:,}")
    rows.append(["enable-mux cells"] + [f"{len(run['area']['muxes']):,}" for run in runs])
    rows.append(["enable-mux area, um2"] + [um2(sum(run["area"]["mux_families"].values())) for run in runs])
    rows += family_rows(runs, "mux_families", "  of it {}, um2", "{:,.1f}")
    rows.append(["mux cell at D reading QN itself"] + [f"{run['area']['reading']:,}" for run in runs])
    rows.append(["any flop, reading QN within two levels, um2"] + [f"{um2(run['area']['literal'][1])} ({run['area']['literal'][0]:,} cells)" for run in runs])
    rows.append(["any flop, on a QN-to-D path of two cells, um2"] + [f"{um2(run['area']['broad'][1])} ({run['area']['broad'][0]:,} cells)" for run in runs])
    rows.append(["register banks with an enable"] + [f"{len(run['area']['banks']):,}" for run in runs])
    rows.append(["  of them of one flop"] + [f"{sum(1 for v in run['area']['banks'].values() if v == 1):,}" for run in runs])
    out.append(rst_table(["Figure"] + labels, rows) + "\n")

    out.append(section(number, "Die at the floorplan rule"))
    number += 1
    settings = runs[0]["area"]["die"]["settings"]
    out.append(f"The die follows flow/scripts/floorplan.tcl: LEF areas, every DFFHQN flop at the size of "
               f"{settings['scan_master']}, {100 * settings['utilization']:.0f}% utilization, "
               f"{settings['aspect']}:1, {settings['margin']} um margins. The rows without the enable "
               f"muxes remove their LEF area, and the rows with gates add one {gate_master} "
               f"per register bank.\n")
    header = ["Figure"] + labels
    rows = []
    for key, text in (("before", "die as synthesized"), ("without_muxes", "die without enable muxes"),
                      ("with_gates", "die without muxes, with gates")):
        row = [text]
        for run in runs:
            width, height = run["area"]["die"][key]
            row.append(f"{width:.3f} x {height:.3f} um, {width * height:,.1f} um2")
        rows.append(row)
    rows.append(["cells, memories (LEF)"] + [f"{um2(run['area']['die']['cells'])}, {um2(run['area']['die']['macros'])} um2" for run in runs])
    rows.append(["enable-mux cells (LEF)"] + [um2(run["area"]["die"]["mux_lef"]) + " um2" for run in runs])
    rows.append(["gates (LEF)"] + [um2(run["area"]["die"]["gate_area"]) + " um2" for run in runs])
    rows.append(["floorplan log: flops, cells, memories"] + [f"{run['log'][0]:,}, {um2(run['log'][1])}, {um2(run['log'][2])} um2" for run in runs])
    out.append(rst_table(header, rows) + "\n")

    powered = [run for run in runs if run["power"] is not None]
    if powered:
        out.append(section(number, "Power by group"))
        number += 1
        out.append("The table compares the groups with the sign-off report in mW. The memory row holds "
                   "the power.macro_mw of the limits, which the sign-off power check adds to each memory "
                   "after it writes the per-instance table. "
                   + " ".join(f"Run {run['label']}: signoff {run['power']['version']}, verdict "
                              f"{run['power']['verdict']}, {run['power']['physical']:,} rows of fill and tap "
                              "cells outside the netlist, all at zero power." for run in powered) + "\n")
        header = ["Group"]
        for run in powered:
            header += [f"{run['label']}", f"{run['label']} report", f"{run['label']} within 1%"]
        rows = []
        for index, (group, _, _, _) in enumerate(powered[0]["power"]["comparison"]):
            row = [group]
            for run in powered:
                _, ours, theirs, good = run["power"]["comparison"][index]
                row += [mw(ours), mw(theirs), "yes" if good else "NO"]
            rows.append(row)
        row = ["memories, table alone"]
        for run in powered:
            row += [mw(run["power"]["by_group"]["memories"] - run["power"]["added"]), "", ""]
        rows.append(row)
        out.append(rst_table(header, rows) + "\n")

        for run in powered:
            out.append(section(number, f"Power by unit, {run['label']}"))
            number += 1
            power = run["power"]
            out.append(f"The table gives mW on the sign-off workload at TT, from {len(run['final_netlist'].instances):,} "
                       f"instances of {os.path.relpath(run['final'], run['root'])} ({power['tree']} clock tree cells, "
                       f"{power['unnamed']} unnamed flops placed by their fanout).\n")
            header = ["Unit"] + [group for group, _ in GROUPS] + ["Total"]
            rows = []
            for unit in UNIT_NAMES + ["Total"]:
                values = [sum(power["by_unit"][(u, group)] for u in (UNIT_NAMES if unit == "Total" else [unit])) for group, _ in GROUPS]
                rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
            out.append(rst_table(header, rows) + "\n")

        out.append(section(number, "Power that gating can reach"))
        number += 1
        out.append("The clock-pin power of a flop is the intercept of its internal power against the share of\n"
                   "cycles in which its QN changes, fitted per cell and clock over the final netlist (over the\n"
                   "clock's flops where a cell has fewer than 20). A bank's gate is taken to open in exactly\n"
                   "the cycles in which its busiest flop changes, so the held figures are upper bounds.\n")
        rows = []
        for text, key, form in (
                ("enable-mux cells", "mux_cells", "{:,}"), ("enable-mux power, mW", "mux_power", "mw"),
                ("flops with an enable", "enabled", "{:,}"), ("register banks", "banks", "{:,}"),
                ("flops whose clock stands still", "stopped", "{:,}"),
                ("internal power of enabled flops, mW", "enabled_internal", "mw"),
                ("clock-pin power of enabled flops, mW", "clock_pins", "mw"),
                ("mean share of cycles with a change", "mean_changes", "{:.3f}"),
                ("mean share of cycles the bank changes", "mean_open", "{:.3f}"),
                ("clock-pin power in held cycles, mW", "held", "mw"),
                ("clock tree power, mW", "tree_power", "mw"),
                ("clock gates in the netlist", "gates", "{:,}"), ("clock gate power, mW", "gate_power", "mw"),
                ("leaf clock cells", "leaf_cells", "{:,}"), ("leaf power, mW", "leaf_power", "mw"),
                ("leaf power of enabled flops, mW", "leaf_enabled", "mw"),
                ("leaf power in held cycles, mW", "leaf_held", "mw")):
            row = [text]
            for run in powered:
                value = run["power"]["gating"][key]
                row.append(mw(value) if form == "mw" else form.format(value))
            rows.append(row)
        out.append(rst_table(["Figure"] + [run["label"] for run in powered], rows) + "\n")
        out.append("The fitted clock-pin power per flop is as follows.\n")
        rows = []
        for run in powered:
            for (master, root), (base, slope, count, pooled) in sorted(run["power"]["gating"]["fit"].items()):
                rows.append([run["label"], master, root, f"{count:,}" + (f" (all of {root})" if pooled else ""),
                             f"{base * 1e6:.3f}", f"{slope * 1e6:+.3f}"])
        out.append(rst_table(["Run", "Cell", "Clock", "Flops fitted", "Clock pin uW", "Per change uW"], rows) + "\n")

    with open(path, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")


# ====================================================================
# Main
# ====================================================================

def run_inputs(text, signoff_folder, area_only):
    label, separator, root = text.partition("=")
    if not separator or not label or not root:
        fail(f"--run {text}: expected LABEL=ROOT")
    root = os.path.abspath(root)
    folder = os.path.join(root, "build", signoff_folder)
    run = {
        "label": label, "root": root,
        "synth": os.path.join(root, "build/fme/synth/fme_synth.v"),
        "final": os.path.join(root, "build/fme/final/fme_final.v"),
        "odb": os.path.join(root, "build/fme/final/fme_final.odb"),
        "instances": os.path.join(folder, "power/instances.tsv"),
        "activity": os.path.join(folder, "activity/activity.tcl"),
        "report": os.path.join(folder, "report.json"),
        "limits": os.path.join(root, "signoff/fme.limits.toml"),
        "power": None if area_only else True,
    }
    needed = ["synth"] + ([] if area_only else ["final", "odb", "instances", "activity", "report", "limits"])
    for key in needed:
        if not os.path.isfile(run[key]):
            fail(f"run {label}: no {run[key]}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=ROOT",
                        help="a checkout with its build folder; give two for a before-and-after record")
    parser.add_argument("--signoff", default="signoff-full", help="sign-off folder under build")
    parser.add_argument("--area-only", action="store_true", help="synthesized netlist only")
    parser.add_argument("--gate-cell", default="ICGx4_ASAP7_75t_R")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if len(args.run) > 2:
        parser.error("at most two runs")

    try:
        runs = [run_inputs(text, args.signoff, args.area_only) for text in args.run]
        library = Library(*library_files(args.liberty_dir, args.lef_dir))
        library.lef_area(args.gate_cell)
        status = 0
        for run in runs:
            run["netlist"] = Netlist(run["synth"], library)
            run["area"] = area_breakdown(run["netlist"], library, run["root"], args.gate_cell)
            run["log"] = floorplan_log(run["root"])
            die = run["area"]["die"]
            if run["log"][0] != die["flops"] or abs(run["log"][1] - die["cells"]) > 0.1 or abs(run["log"][2] - die["macros"]) > 0.1:
                fail(f"run {run['label']}: the floorplan log gives {run['log']}, the netlist "
                     f"{die['flops']} flops, {die['cells']:.1f} and {die['macros']:.1f} um2")
            area = sum(run["area"]["table"].values())
            print(f"breakdown: {run['label']} synthesized area {area:,.1f} um2, "
                  f"enable-mux cells {sum(run['area']['mux_families'].values()):,.1f} um2")
            if run["power"]:
                run["final_netlist"] = Netlist(run["final"], library)
                run["power"] = power_breakdown(run["final_netlist"], library, run)
                for group, ours, theirs, good in run["power"]["comparison"]:
                    print(f"breakdown: {run['label']} {group:20s} {ours * 1e3:8.3f} mW, report {theirs * 1e3:8.3f} mW"
                          + ("" if good else "  FAIL, off by more than 1%"))
                    if not good:
                        status = 1
    except BreakdownError as error:
        print(f"breakdown: FAIL {error}")
        return 1
    if status:
        print("breakdown: FAIL the power groups do not match the sign-off report; no record written")
        return 1
    command = " ".join(["scripts/breakdown.py"] + sys.argv[1:])
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write_record(args.output, runs, library, command, args.gate_cell)
    print(f"breakdown: PASS record written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
