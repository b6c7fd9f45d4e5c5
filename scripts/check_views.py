#!/usr/bin/env python3
# ====================================================================
# check_views.py  Hand-off views read as chip integration reads them
# ====================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

CORNERS = ("ss", "tt", "ff")
HORIZONTAL_LAYER = "M4"
VERTICAL_LAYER = "M5"
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_LAYER = {"west": HORIZONTAL_LAYER, "east": HORIZONTAL_LAYER,
              "north": VERTICAL_LAYER, "south": VERTICAL_LAYER}
DIRECTION = {"in": "input", "out": "output", "inout": "inout"}


class ViewError(Exception):
    pass


# ====================================================================
# Specification
# ====================================================================

def read_interface(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((i for i, line in enumerate(lines)
                   if re.match(r"Port\s+Dir\s+Width\s+Clock\s+Edge\b", line)), None)
    if header is None or header == 0:
        raise ViewError(f"{path}: no port table with columns Port Dir Width Clock Edge")
    rule = lines[header - 1]
    if not re.fullmatch(r"=+(\s+=+)+", rule) or lines[header + 1] != rule:
        raise ViewError(f"{path}:{header + 1}: port table is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    spans[-1] = (spans[-1][0], None)

    # One entry per bit
    ports = {}
    for number in range(header + 2, len(lines)):
        line = lines[number]
        if line == rule:
            break
        cells = [line[start:end].strip() for start, end in spans]
        name, direction, width, clock, edge = cells[:5]
        if (not re.fullmatch(r"[a-z][a-z0-9_]*", name) or direction not in DIRECTION
                or not width.isdigit() or edge not in EDGE_LAYER):
            raise ViewError(f"{path}:{number + 1}: unparsed port row: {line.strip()}")
        bits = [name] if int(width) == 1 else [f"{name}[{i}]" for i in range(int(width))]
        for bit in bits:
            ports[bit] = (DIRECTION[direction], clock, edge)
    else:
        raise ViewError(f"{path}: port table has no closing rule")
    if not ports:
        raise ViewError(f"{path}: port table is empty")
    return ports


def clock_figures(entries, mode, clocks, path):
    periods = {}
    uncertainties = {}
    for clock in clocks:
        entry = next((entry for entry in entries
                      if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(clock, entry["name"])),
                     None)
        if entry is None or "period_ns" not in entry or "uncertainty_ns" not in entry:
            raise ViewError(f"{path}: clock {clock} has no period and uncertainty in {mode} mode")
        periods[clock] = entry["period_ns"] * 1000.0
        uncertainties[clock] = entry["uncertainty_ns"][1] * 1000.0
    return periods, uncertainties


def budget_of(entry, name):
    return (name, entry["input_ns"][1] * 1000.0, entry["output_ns"][1] * 1000.0, entry["load_ff"])


def read_budgets(limits_path, config_path, clocks):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    clock_entries = (limits.get("timing", {}).get("clock", [])
                     + config.get("timing", {}).get("clock", []))
    port_entries = (limits.get("timing", {}).get("port", [])
                    + config.get("timing", {}).get("port", []))

    # Functional mode: the specification's port budgets
    func = [budget_of(port, port["name"]) for port in limits.get("timing", {}).get("port", [])
            if "func" in port.get("modes", ["func"]) and "input_ns" in port]
    if not func:
        raise ViewError(f"{limits_path}: no functional port budgets")

    # Shift mode: the inserted scan ports, each under the first entry that covers it
    shift = []
    scan_ports = [name for inserted in config.get("inserted", []) for name in inserted.get("ports", [])]
    if not scan_ports:
        raise ViewError(f"{config_path}: no inserted scan ports")
    for name in scan_ports:
        entry = next((port for port in port_entries
                      if "shift" in port.get("modes", ["shift"]) and "input_ns" in port
                      and fnmatch.fnmatchcase(name, port["name"])), None)
        if entry is None:
            raise ViewError(f"{config_path}: no shift-mode budget covers {name}")
        shift.append(budget_of(entry, name))

    modes = {}
    for mode, budgets in (("func", func), ("shift", shift)):
        periods, uncertainties = clock_figures(clock_entries, mode, clocks, limits_path)
        modes[mode] = (periods, uncertainties, budgets)

    # Unread inputs and constant outputs carry no arc
    exempt = {"input": set(), "output": set()}
    for allow in config.get("allow", []):
        if allow["what"] == "unread_input":
            exempt["input"].update(allow["names"])
        elif allow["what"] == "constant_output":
            exempt["output"].update(allow["names"])
    return modes, exempt


# ====================================================================
# DEF and LEF
# ====================================================================

def read_die(path):
    units = None
    design = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2 or units is None:
                    raise ViewError(f"{path}:{number}: DIEAREA is not a rectangle after UNITS")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                return design, (x2 - x1) / units, (y2 - y1) / units
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    raise ViewError(f"{path}: no DIEAREA in the header")


def read_lef(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                tokens.append((word, number))
    index = 0

    def current():
        if index >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement or block")
        return tokens[index][0]

    def fail(where, words=None):
        number = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        text = " ".join(words) if words else " ".join(word for word, _ in tokens[index:index + 8])
        raise ViewError(f"{path}:{number}: unparsed in {where}: {text}")

    def take():
        nonlocal index
        word = current()
        index += 1
        return word

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        if not words:
            fail("statement")
        return words

    def number_of(text, where):
        try:
            return float(text)
        except ValueError:
            fail(where, [text])

    def end(name, where):
        words = [take(), take()]
        if words != ["END", name]:
            fail(where, words)

    def shapes(where):
        found = []
        layer = None
        while True:
            if current() == "END":
                take()
                return found
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = [number_of(value, where) for value in values]
                if layer is None or len(points) < 4 or len(points) % 2 or (
                        words[0] == "RECT" and len(points) != 4):
                    fail(where, words)
                xs, ys = points[0::2], points[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] not in ("WIDTH", "CLASS"):
                fail(where, words)

    lef = {"macros": {}, "dbu": None}
    while index < len(tokens):
        keyword = current()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif keyword == "UNITS":
            take()
            while current() != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["dbu"] = int(words[2])
            end("UNITS", "UNITS")
        elif keyword == "END":
            words = [take(), take()]
            if words != ["END", "LIBRARY"] or index != len(tokens):
                fail("library", words)
        elif keyword == "MACRO":
            take()
            name = take()
            if name in lef["macros"]:
                fail("library (second MACRO of that name)")
            macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
            lef["macros"][name] = macro
            while current() != "END":
                keyword = current()
                if keyword == "PIN":
                    take()
                    pin_name = take()
                    if pin_name in macro["pins"]:
                        fail(f"MACRO {name} (second PIN {pin_name})")
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][pin_name] = pin
                    while current() != "END":
                        if current() == "PORT":
                            take()
                            pin["shapes"] += shapes(f"PORT of {pin_name}")
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1].lower()
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif not (words[0] in ("SHAPE", "PROPERTY") or words[0].startswith("ANTENNA")):
                            fail(f"PIN {pin_name}", words)
                    end(pin_name, f"PIN {pin_name}")
                elif keyword == "OBS":
                    take()
                    macro["obs"] += shapes(f"OBS of {name}")
                else:
                    words = statement()
                    if words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (number_of(words[1], "SIZE"), number_of(words[3], "SIZE"))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro["origin"] = (number_of(words[1], "ORIGIN"), number_of(words[2], "ORIGIN"))
                    elif words[0] not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                        fail(f"MACRO {name}", words)
            end(name, f"MACRO {name}")
        else:
            fail("library")
    if lef["dbu"] is None:
        raise ViewError(f"{path}: no UNITS DATABASE MICRONS")
    return lef


# ====================================================================
# Liberty
# ====================================================================

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\n) |
    (?P<newline>\n) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<string>"(?:[^"\\\n]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[A-Za-z0-9_.+\-!*\[\]<>/&|^~'$@%=?]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name):
        return self.attrs.get(name, (None, None))[0]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "punct"):
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "string") else 0
        line += 1 if kind == "newline" else 0
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def peek(offset=0):
        if index + offset < len(tokens):
            return tokens[index + offset]
        return ("end", None, tokens[-1][2] if tokens else 0)

    def expect(value):
        nonlocal index
        kind, text, line = peek()
        if kind != "punct" or text != value:
            raise ViewError(f"{path}:{line}: expected '{value}', found '{text}'")
        index += 1

    def read_group(kind, args, line):
        nonlocal index
        group = Group(kind, args, line)
        expect("{")
        while True:
            token_kind, text, line = peek()
            if token_kind == "punct" and text == "}":
                index += 1
                return group
            if token_kind != "word":
                raise ViewError(f"{path}:{line}: expected an attribute or group, found '{text}'")
            name = text
            index += 1
            token_kind, text, _ = peek()
            if text == ":" and token_kind == "punct":
                index += 1
                value_kind, value, value_line = peek()
                if value_kind not in ("word", "string"):
                    raise ViewError(f"{path}:{value_line}: attribute {name} has no value")
                index += 1
                if peek()[:2] != ("punct", ";"):
                    raise ViewError(f"{path}:{value_line}: attribute {name} does not end with ';'")
                index += 1
                group.attrs[name] = (value, value_line)
            elif text == "(" and token_kind == "punct":
                index += 1
                values = []
                while not (peek()[0] == "punct" and peek()[1] == ")"):
                    value_kind, value, value_line = peek()
                    if value_kind in ("word", "string"):
                        values.append(value)
                    elif not (value_kind == "punct" and value == ","):
                        raise ViewError(f"{path}:{value_line}: unparsed argument '{value}' of {name}")
                    index += 1
                index += 1
                token_kind, text, _ = peek()
                if token_kind == "punct" and text == "{":
                    group.groups.append(read_group(name, values, line))
                else:
                    expect(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ViewError(f"{path}:{line}: '{name}' is neither attribute nor group")

    kind, text, line = peek()
    if kind != "word" or text != "library":
        raise ViewError(f"{path}:{line}: file does not start with a library group")
    index += 1
    expect("(")
    kind, name, line = peek()
    index += 1
    expect(")")
    library = read_group("library", [name], line)
    if index != len(tokens):
        raise ViewError(f"{path}:{peek()[2]}: text after the library group")
    return library


def unit_scale(text, units, path):
    match = re.fullmatch(r"1\s*(\w+)", text or "")
    if not match or match.group(1).lower() not in units:
        raise ViewError(f"{path}: unit '{text}' not handled")
    return units[match.group(1).lower()]


# Worst value of a table, at the given load where it has a load axis
def table_values(group, templates, load, path):
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ViewError(f"{path}:{group.line}: {group.kind} has no single values attribute")
    try:
        matrix = [[float(number) for number in row.split(",")] for row in rows[0]]
    except ValueError:
        raise ViewError(f"{path}:{group.line}: unparsed values of {group.kind}") from None
    template = group.args[0] if group.args else "scalar"
    if template == "scalar":
        if len(matrix) != 1 or len(matrix[0]) != 1:
            raise ViewError(f"{path}:{group.line}: scalar table holds more than one value")
        return matrix[0][0]
    if template not in templates:
        raise ViewError(f"{path}:{group.line}: unknown table template {template}")
    variables, template_indices = templates[template]
    indices = {}
    for axis in (1, 2):
        entries = group.complex.get(f"index_{axis}") or template_indices.get(axis)
        if entries:
            indices[axis] = [float(number) for number in entries[0][0].split(",")]
    load_axis = next((axis for axis, name in variables.items()
                      if name == "total_output_net_capacitance"), None)
    if load is None or load_axis is None:
        return max(max(row) for row in matrix)

    if load_axis not in indices:
        raise ViewError(f"{path}:{group.line}: {group.kind} has no load index")
    if load_axis == 1 and len(indices) == 2:
        matrix = [list(column) for column in zip(*matrix)]
    axis = indices[load_axis]
    worst = None
    for row in matrix:
        if len(row) != len(axis):
            raise ViewError(f"{path}:{group.line}: table size does not match its index")
        if not axis[0] <= load <= axis[-1]:
            raise ViewError(f"{path}:{group.line}: load {load} outside the table's index")
        for i in range(len(axis) - 1):
            if axis[i] <= load <= axis[i + 1]:
                share = (load - axis[i]) / (axis[i + 1] - axis[i])
                value = row[i] + share * (row[i + 1] - row[i])
                break
        else:
            value = row[0]
        worst = value if worst is None else max(worst, value)
    return worst


def liberty_model(path):
    library = read_liberty(path)
    time_scale = unit_scale(library.attr("time_unit"), {"ps": 1.0, "ns": 1000.0}, path)
    cap_unit = library.complex.get("capacitive_load_unit")
    if not cap_unit or len(cap_unit[0]) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit")
    cap_scale = float(cap_unit[0][0]) * unit_scale(
        "1" + cap_unit[0][1], {"ff": 1.0, "pf": 1000.0}, path)

    templates = {}
    for template in library.children("lu_table_template"):
        variables = {axis: template.attr(f"variable_{axis}")
                     for axis in (1, 2, 3) if template.attr(f"variable_{axis}")}
        indices = {axis: template.complex[f"index_{axis}"]
                   for axis in (1, 2) if f"index_{axis}" in template.complex}
        templates[template.args[0]] = (variables, indices)
    bus_types = {}
    for bus_type in library.children("type"):
        low, high = sorted((int(bus_type.attr("bit_from")), int(bus_type.attr("bit_to"))))
        bus_types[bus_type.args[0]] = range(low, high + 1)

    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]

    pins = {}
    supplies = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = (group.attr("direction"), group.children("timing"))
        elif group.kind == "pg_pin":
            supplies[group.args[0]] = group.attr("pg_type")
        elif group.kind == "bus":
            name = group.args[0]
            bits = bus_types.get(group.attr("bus_type"))
            if bits is None:
                raise ViewError(f"{path}:{group.line}: bus {name} has no known bus_type")
            members = {f"{name}[{bit}]" for bit in bits}
            for bit in members:
                pins[bit] = (group.attr("direction"), list(group.children("timing")))
            for member in group.children("pin"):
                for bit in member.args:
                    if bit not in members:
                        raise ViewError(f"{path}:{member.line}: pin {bit} is not a bit of bus {name}")
                    direction = member.attr("direction") or group.attr("direction")
                    pins[bit] = (direction, pins[bit][1] + member.children("timing"))
        elif group.kind in ("timing", "internal_power", "leakage_power", "ff", "latch",
                            "statetable", "test_cell", "dynamic_current", "intrinsic_parasitic"):
            continue
        else:
            raise ViewError(f"{path}:{group.line}: group {group.kind} in the cell not handled")
    return {"path": path, "cell": cell.args[0], "time": time_scale, "cap": cap_scale,
            "templates": templates, "pins": pins, "supplies": supplies}


# ====================================================================
# Netlist
# ====================================================================

def read_netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    headers = list(re.finditer(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;", text, re.DOTALL))
    if len(headers) != 1:
        raise ViewError(f"{path}: {len(headers)} modules named {module}, one expected")
    names = [name.strip() for name in headers[0].group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) for name in names):
        raise ViewError(f"{path}: port list of {module} not handled (ANSI or escaped names)")

    declared = {}
    position = headers[0].end()
    declaration = re.compile(r"\s*(input|output|inout|wire)\s+(?:wire\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
    while True:
        match = declaration.match(text, position)
        if not match:
            break
        position = match.end()
        kind, high, low, targets = match.groups()
        if kind == "wire":
            continue
        for name in (target.strip() for target in targets.split(",")):
            declared[name] = (kind, high, low)
    ports = {}
    for name in names:
        if name not in declared:
            raise ViewError(f"{path}: port {name} of {module} has no direction declaration")
        kind, high, low = declared[name]
        if high is None:
            ports[name] = kind
        else:
            low, high = sorted((int(high), int(low)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = kind
    return ports


# ====================================================================
# Items
# ====================================================================

def compare_pins(expected, found, found_label, expected_label):
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name}: in the {expected_label}, not in the {found_label}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name}: in the {found_label}, not in the {expected_label}")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            problems.append(f"{name}: {found[name]} in the {found_label}, "
                            f"{expected[name]} in the {expected_label}")
    return problems


def check_macro(lef, die_path):
    design, width, height = read_die(die_path)
    if design != "fme":
        return [f"{die_path}: DESIGN {design}, not fme"], ""
    if list(lef["macros"]) != ["fme"]:
        return [f"MACRO names {sorted(lef['macros'])}, one MACRO fme expected"], ""
    macro = lef["macros"]["fme"]
    dbu = lef["dbu"]
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}, BLOCK expected")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin']}, 0 0 expected")
    if macro["size"] is None:
        problems.append("no SIZE")
    elif (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu)) != (
            round(width * dbu), round(height * dbu)):
        problems.append(f"SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
                        f"DIEAREA {width:.3f} x {height:.3f} um")
    summary = f"MACRO fme CLASS BLOCK, SIZE {width:.3f} x {height:.3f} um as the DEF DIEAREA"
    return problems, summary


def lef_signal_pins(lef):
    return {name: pin["direction"] for name, pin in lef["macros"]["fme"]["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")}


def check_edges(lef, ports):
    macro = lef["macros"]["fme"]
    dbu = lef["dbu"]
    width, height = (round(value * dbu) for value in macro["size"])
    problems = []
    count = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            problems.append(f"{name}: no edge in the interface specification")
            continue
        edge = ports[name][2]
        layer = EDGE_LAYER[edge]
        if not pin["shapes"]:
            problems.append(f"{name}: no shapes")
        for shape_layer, *box in pin["shapes"]:
            x1, y1, x2, y2 = (round(value * dbu) for value in box)
            touches = {"west": x1 == 0, "east": x2 == width,
                       "south": y1 == 0, "north": y2 == height}[edge]
            inside = 0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height
            if shape_layer != layer or not touches or not inside:
                problems.append(f"{name}: {shape_layer} {' '.join(f'{v:g}' for v in box)}, "
                                f"expected on {layer} at the {edge} edge")
        count += 1
    return problems, f"{count} signal pins on their specified edge, M4 west/east, M5 north/south"


def check_supplies(lef):
    problems = []
    pins = lef["macros"]["fme"]["pins"]
    found = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if found != SUPPLIES:
        problems.append(f"supply pins {found}, expected {SUPPLIES}")
    for name in SUPPLIES:
        shapes = pins.get(name, {}).get("shapes", [])
        if name in pins and not shapes:
            problems.append(f"{name}: no shapes")
        for layer in sorted({shape[0] for shape in shapes} - {SUPPLY_LAYER}):
            problems.append(f"{name}: shapes on {layer}")
    return problems, f"VDD and VSS on {SUPPLY_LAYER} only"


def check_liberty_pins(model, lef):
    signal = lef_signal_pins(lef)
    problems = compare_pins(signal, {name: direction for name, (direction, _) in model["pins"].items()},
                            "Liberty", "LEF")
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    supplies = {name: kinds[pin["use"]] for name, pin in lef["macros"]["fme"]["pins"].items()
                if pin["use"] in kinds}
    problems += compare_pins(supplies, model["supplies"], "Liberty pg_pin groups", "LEF supply pins")
    if model["cell"] != "fme":
        problems.append(f"cell {model['cell']}, fme expected")
    return problems, f"{len(signal)} signal pins and {len(supplies)} pg_pins as the LEF"


def arc_worst(model, timings, clock, types, kinds, load=None):
    worst = None
    for timing in timings:
        if timing.attr("related_pin") != clock or timing.attr("timing_type") not in types:
            continue
        for table in timing.groups:
            if table.kind in kinds:
                value = table_values(table, model["templates"], load, model["path"]) * model["time"]
                worst = value if worst is None else max(worst, value)
    return worst


# An input must still meet setup when its data arrive a budget after the
# clock edge at the latest register, so setup plus that clock latency must
# fit in the period less the budget and less the setup uncertainty, which
# the models leave to the chip.  An output must reach the pin a budget
# before the next edge at the earliest register, so its clock-to-output
# arc must fit in the period plus that clock latency, less the budget and
# the setup uncertainty.  Both hold wherever the top level clocks its own
# registers between those two points.  A port without a clock in the
# specification (scan) is held to every clock of the mode, since the
# tester drives both clocks from one source while it shifts.
def check_budgets(model, ports, figures, exempt):
    periods, uncertainties, budgets = figures
    problems = []
    margins = {}

    # Latest and earliest register clock behind each clock pin, by edge
    tree = {}
    early = {}
    for clock in periods:
        if clock not in model["pins"]:
            raise ViewError(f"clock pin {clock} not in the Liberty")
        for edge, table in (("rising", "cell_rise"), ("falling", "cell_fall")):
            for kind, store, pick in (("max_clock_tree_path", tree, max), ("min_clock_tree_path", early, min)):
                latencies = [table_values(group, model["templates"], None, model["path"]) * model["time"]
                             for timing in model["pins"][clock][1]
                             if timing.attr("timing_type") == kind
                             for group in timing.children(table)]
                if not latencies:
                    raise ViewError(f"clock pin {clock} has no {kind} {table}")
                store[clock, edge] = pick(latencies)

    for name, (direction, timings) in sorted(model["pins"].items()):
        matches = [budget for budget in budgets if fnmatch.fnmatchcase(name, budget[0])]
        if not matches:
            continue
        if len(matches) > 1 or name not in ports:
            problems.append(f"{name}: {len(matches)} budgets, or not in the specification")
            continue
        pattern, input_budget, output_budget, load_ff = matches[0]
        clocks = [ports[name][1]] if ports[name][1] else sorted(periods)
        unknown = [clock for clock in clocks if clock not in periods]
        if unknown:
            problems.append(f"{name}: clock {unknown[0]} has no period in this mode")
            continue

        least = None
        for clock in clocks:
            if direction == "input":
                limit = periods[clock] - input_budget - uncertainties[clock]
                worst = None
                for edge in ("rising", "falling"):
                    setup = arc_worst(model, timings, clock, {f"setup_{edge}"},
                                      {"rise_constraint", "fall_constraint"})
                    if setup is not None:
                        value = setup + tree[clock, edge]
                        worst = value if worst is None else max(worst, value)
                what = "setup + clock tree"
            else:
                limit = periods[clock] + early[clock, "rising"] - output_budget - uncertainties[clock]
                worst = arc_worst(model, timings, clock, {"rising_edge", "falling_edge"},
                                  {"cell_rise", "cell_fall"}, load_ff / model["cap"])
                what = f"clock-to-output at {load_ff:g} fF"
            if worst is None:
                continue
            if worst > limit:
                problems.append(f"{name}: {what} from {clock} {worst:.1f} ps, limit {limit:.1f} ps")
            if least is None or limit - worst < least:
                least = limit - worst

        if least is None:
            if name not in exempt[direction]:
                kind = "setup arc to" if direction == "input" else "clock-to-output arc from"
                problems.append(f"{name}: no {kind} {' or '.join(clocks)}")
            continue
        key = (pattern, direction)
        if key not in margins or least < margins[key][0]:
            margins[key] = (least, name)

    if not margins:
        problems.append("no budgeted port found")
    summary = []
    for pattern in dict.fromkeys(pattern for pattern, _ in sorted(margins)):
        figures = [f"{margins[pattern, direction][0]:+.1f}" if (pattern, direction) in margins else "-"
                   for direction in ("input", "output")]
        summary.append(f"{pattern} {'/'.join(figures)}")
    return problems, f"least margin in/out (ps): {', '.join(summary)}"


# ====================================================================
# Model constraints
# ====================================================================

# Commands that views.tcl leaves out of each mode's SDC before it writes
# the models.  Everything else, the derates above all, must be there.
MODEL_DROPPED = {
    "func": (r"set_driving_cell\b", r"set_clock_uncertainty\b"),
    "shift": (r"set_driving_cell\b", r"set_clock_uncertainty\b",
              r"set_case_analysis 1 \[get_ports scan_en\]$"),
}
MODEL_BANNED = {
    "func": (r"\bset_driving_cell\b", r"\bset_clock_uncertainty\b"),
    "shift": (r"\bset_driving_cell\b", r"\bset_clock_uncertainty\b",
              r"\bset_case_analysis\b.*\bscan_en\b"),
}


def sdc_commands(path):
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(" ".join((pending + line).split()))
            pending = ""
    if pending:
        raise ViewError(f"{path}: ends inside a command")
    if not commands:
        raise ViewError(f"{path}: no commands")
    return commands


def check_model_sdc(mode, model_path, source_path):
    source = sdc_commands(source_path)
    model = sdc_commands(model_path)
    problems = []
    for command in model:
        for pattern in MODEL_BANNED[mode]:
            if re.search(pattern, command):
                problems.append(f"{model_path}: {command}")
    expected = [command for command in source
                if not any(re.match(pattern, command) for pattern in MODEL_DROPPED[mode])]
    if model != expected:
        index = next((i for i, (left, right) in enumerate(zip(model, expected)) if left != right),
                     min(len(model), len(expected)))
        found = model[index] if index < len(model) else "(end)"
        wanted = expected[index] if index < len(expected) else "(end)"
        problems.append(f"{model_path}: command {index + 1} is '{found}', "
                        f"{source_path} less the dropped commands has '{wanted}'")
    derates = sum(command.startswith("set_timing_derate") for command in model)
    if not derates:
        problems.append(f"{model_path}: no set_timing_derate")
    return problems, derates


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of fme.")
    parser.add_argument("--views", default="build/fme/views")
    parser.add_argument("--def", dest="def_path", default="build/fme/final/fme_final.def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--limits", default="signoff/fme.limits.toml")
    parser.add_argument("--config", default="signoff/fme.toml")
    parser.add_argument("--constraints", default="constraints")
    arguments = parser.parse_args()
    views = arguments.views

    results = []

    def item(label, work):
        try:
            problems, summary = work()
        except ViewError as error:
            problems, summary = [f"cannot run: {error}"], ""
        except Exception as error:
            problems, summary = [f"cannot run: {type(error).__name__}: {error}"], ""
        results.append(not problems)
        print(f"{'PASS' if not problems else 'FAIL'}  {label:<24} {summary if not problems else problems[0]}")
        for problem in problems[1:12]:
            print(f"      {'':<24} {problem}")
        if len(problems) > 12:
            print(f"      {'':<24} ... {len(problems) - 12} more")

    state = {}

    def interface_clocks():
        needs("ports")
        return sorted({clock for _, clock, _ in state["ports"].values() if clock})

    def load_inputs():
        problems = []
        readers = (("ports", lambda: read_interface(arguments.interface)),
                   ("budgets", lambda: read_budgets(arguments.limits, arguments.config, interface_clocks())),
                   ("lef", lambda: read_lef(f"{views}/fme.lef")))
        for key, reader in readers:
            try:
                state[key] = reader()
            except ViewError as error:
                problems.append(f"cannot run: {error}")
            except Exception as error:
                problems.append(f"cannot run: {type(error).__name__}: {error}")
        if problems:
            return problems, ""
        modes = state["budgets"][0]
        return [], (f"{len(state['ports'])} ports in the interface table, "
                    f"{len(modes['func'][2])} functional and {len(modes['shift'][2])} shift port budgets, "
                    f"LEF read")

    def needs(*keys):
        missing = [key for key in keys if key not in state]
        if missing:
            raise ViewError(f"{', '.join(missing)} not read")

    def lef_pins():
        needs("lef", "ports")
        if "fme" not in state["lef"]["macros"]:
            raise ViewError("no MACRO fme")
        expected = {name: direction for name, (direction, _, _) in state["ports"].items()}
        problems = compare_pins(expected, lef_signal_pins(state["lef"]), "LEF", "specification")
        return problems, f"{len(expected)} signal pins and directions as the interface table"

    def macro():
        needs("lef")
        return check_macro(state["lef"], arguments.def_path)

    def edges():
        needs("lef", "ports")
        return check_edges(state["lef"], state["ports"])

    def supplies():
        needs("lef")
        return check_supplies(state["lef"])

    def liberty_pins(name):
        needs("lef")
        state[name] = liberty_model(f"{views}/{name}.lib")
        return check_liberty_pins(state[name], state["lef"])

    def liberty_budgets(name, mode):
        needs(name, "ports", "budgets")
        modes, exempt = state["budgets"]
        return check_budgets(state[name], state["ports"], modes[mode], exempt)

    def model_constraints(mode):
        problems = []
        derates = set()
        for corner in CORNERS:
            found, count = check_model_sdc(mode, f"{views}/fme_model_{mode}_{corner}.sdc",
                                           f"{arguments.constraints}/fme_{mode}.sdc")
            problems += found
            derates.add(count)
        free = ", scan_en free" if mode == "shift" else ""
        return problems, (f"fme_{mode}.sdc less driving cell and uncertainty{free}, "
                          f"{'/'.join(map(str, sorted(derates)))} derates kept, at {', '.join(CORNERS)}")

    def netlist():
        needs("lef")
        ports = read_netlist_ports(f"{views}/fme.v", "fme")
        problems = compare_pins(lef_signal_pins(state["lef"]), ports, "netlist", "LEF")
        return problems, f"module fme with the {len(ports)} ports of the LEF"

    item("inputs", load_inputs)
    item("lef macro", macro)
    item("lef pins", lef_pins)
    item("lef pin edges", edges)
    item("lef supply pins", supplies)
    for corner in CORNERS:
        item(f"liberty {corner} pins", lambda: liberty_pins(f"fme_{corner}"))
        item(f"liberty {corner} budgets", lambda: liberty_budgets(f"fme_{corner}", "func"))
    for corner in CORNERS:
        item(f"liberty shift {corner} pins", lambda: liberty_pins(f"fme_shift_{corner}"))
        item(f"liberty shift {corner} budgets", lambda: liberty_budgets(f"fme_shift_{corner}", "shift"))
    for mode in MODEL_DROPPED:
        item(f"model sdc {mode}", lambda: model_constraints(mode))
    item("netlist ports", netlist)

    failed = results.count(False)
    print(f"VIEWS {'PASS' if not failed else 'FAIL'}  {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
