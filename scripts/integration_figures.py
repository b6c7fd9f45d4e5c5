#!/usr/bin/env python3
# ====================================================================
# integration_figures.py  Run figures for the integration datasheet
# ====================================================================

import argparse
import collections
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

import scan_chains  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SECTIONS = ("2", "3", "4.1", "4.2", "5", "6.2", "6.3", "8", "10", "11")
EDGES = ("west", "south", "east", "north")
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
TIES = ("TIEHI", "TIELO")
TOLERANCE = 0.0015

# Rows of the port table, each a list of ports or bit ranges
PORT_ROWS = (
    ["s_win_tdata[59:0]"],
    ["s_win_tvalid", "s_win_tlast"],
    ["s_win_tready"],
    ["s_src_tdata"],
    ["s_src_tvalid", "s_src_tlast"],
    ["s_src_tready"],
    ["desc_data[124:0]"],
    ["desc_valid"],
    ["desc_ready"],
    ["res_data", "res_valid"],
    ["res_ready"],
    ["apb_psel", "apb_paddr"],
    ["apb_pwdata[15:0]"],
    ["apb_pwrite"],
    ["apb_prdata[15:0]"],
    ["apb_prdata[31:16]"],
    ["apb_pready"],
    ["apb_pslverr"],
    ["rst_n"],
    ["presetn"],
    ["clk", "pclk"],
    ["scan_en"],
    ["test_mode"],
    ["scan_in", "scan_out"],
)


class FigureError(Exception):
    pass


# ====================================================================
# Formatting
# ====================================================================

def grouped(value, decimals=0):
    return f"{value:,.{decimals}f}"


def short(value):
    return f"{round(value, 3):g}"


def literal(name):
    return f"``{name}``"


def bit_ranges(names):
    buses = collections.defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    found = list(singles)
    for base, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            found.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(found)


def table(header, rows):
    header_lines = [cell.split("\n") for cell in header]
    depth = max(len(lines) for lines in header_lines)
    widths = []
    for column, lines in enumerate(header_lines):
        cells = lines + [str(row[column]) for row in rows]
        widths.append(max(len(cell) for cell in cells))
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    output = [rule]
    for level in range(depth):
        output.append(line([lines[level] if level < len(lines) else "" for lines in header_lines]))
    output.append(rule)
    for row in rows:
        if not str(row[0]).strip():
            raise FigureError(f"table row with an empty first cell: {row}")
        output.append(line(row))
    output.append(rule)
    return output + [""]


def heading(number, title):
    text = f"{number} {title}"
    return [text, ("-" if "." in number else "=") * len(text), ""]


def source(*paths):
    return [f".. From {path}" for path in paths] + [""]


# ====================================================================
# Run inputs
# ====================================================================

class Run:
    def __init__(self, root, label, threads):
        self.root = os.path.abspath(root)
        self.label = label
        self.threads = threads
        self.cache = {}

    def path(self, relative):
        return os.path.join(self.root, relative)

    def need(self, relative):
        path = self.path(relative)
        if not os.path.isfile(path):
            raise FigureError(f"missing {path}")
        return path

    # A failure is kept too, so that a broken input is read only once.
    def cached(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = build()
            except FigureError as error:
                self.cache[key] = error
        if isinstance(self.cache[key], FigureError):
            raise self.cache[key]
        return self.cache[key]

    def design(self):
        return self.cached("design", lambda: read_json(self.need("design.json")))

    def report(self):
        return self.cached("report", lambda: Report(self.need("build/signoff-full/report.json")))

    def floorplan(self):
        return self.cached("floorplan", lambda: Floorplan(self))

    def netlist(self):
        return self.cached("netlist", lambda: Netlist(self))

    def liberty(self, corner):
        return self.cached(f"liberty {corner}",
                           lambda: Liberty(self.need(f"build/fme/views/fme_{corner.lower()}.lib")))

    def clocks(self, corner):
        return self.cached(f"clocks {corner}", lambda: clock_session(self, corner))


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise FigureError(f"{path}: {error}")


def openroad(script, environment, threads):
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), os.path.join(SCRIPTS, script)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    except OSError as error:
        raise FigureError(f"cannot start openroad: {error}")
    records = []
    errors = []
    for line in result.stdout.splitlines():
        if line.startswith("FAIL "):
            raise FigureError(" ".join([line[5:]] + errors[-1:]))
        if line.startswith("FIG "):
            records.append(line.split()[1:])
        elif line.startswith("[ERROR"):
            errors.append(line)
    if result.returncode != 0 or not records or records[-1] != ["end"]:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise FigureError(f"{script} stopped with status {result.returncode}: {tail}")
    return records[:-1]


# ====================================================================
# Sign-off report
# ====================================================================

class Report:
    def __init__(self, path):
        self.path = path
        self.data = read_json(path)
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                raise FigureError(f"{path}: no {key}")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise FigureError(f"{self.path}: no figure {name}")
        return float(self.data["figures"][name])

    def item(self, check, name):
        items = self.data["checks"].get(check, {}).get("items", [])
        for item in items:
            if item.get("name") == name:
                return item.get("text", "")
        raise FigureError(f"{self.path}: no item {check}/{name}")

    def items(self, check):
        if check not in self.data["checks"]:
            raise FigureError(f"{self.path}: no check {check}")
        return self.data["checks"][check].get("items", [])


def parsed(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise FigureError(f"unparsed {what}: {text!r}")
    return match


# ====================================================================
# Floorplan database
# ====================================================================

class Floorplan:
    def __init__(self, run):
        self.path = run.need("build/fme/floorplan/fme_floorplan.odb")
        self.rows = []
        self.pins = collections.defaultdict(list)
        self.supply_pins = []
        self.straps = []
        records = openroad("integration_floorplan.tcl", {"INTEGRATION_ODB": self.path}, run.threads)
        for record in records:
            kind, values = record[0], record[1:]
            if kind in ("die", "core") and len(values) == 4:
                setattr(self, kind, tuple(map(float, values)))
            elif kind == "row" and len(values) == 9:
                self.rows.append((int(values[1]), float(values[3]), float(values[4]),
                                  *map(float, values[5:])))
            elif kind == "pin" and len(values) == 7:
                self.pins[values[0]].append((values[2], *map(float, values[3:])))
            elif kind == "supply_pin" and len(values) == 7:
                self.supply_pins.append((values[0], values[2], *map(float, values[3:])))
            elif kind == "strap" and len(values) == 6:
                self.straps.append((values[0], values[1], *map(float, values[2:])))
            else:
                raise FigureError(f"unparsed record from {self.path}: {' '.join(record)}")
        for name in ("die", "core"):
            if not hasattr(self, name):
                raise FigureError(f"{self.path}: no {name} area")
        for name in ("rows", "pins", "supply_pins", "straps"):
            if not getattr(self, name):
                raise FigureError(f"{self.path}: no {name.replace('_', ' ')}")

    def pin_box(self, name):
        boxes = self.pins[name]
        layers = sorted({box[0] for box in boxes})
        return (layers, min(box[1] for box in boxes), min(box[2] for box in boxes),
                max(box[3] for box in boxes), max(box[4] for box in boxes))

    def pin_center(self, name):
        _, x0, y0, x1, y1 = self.pin_box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def pin_edges(self, name):
        _, x0, y0, x1, y1 = self.pin_box(name)
        die = self.die
        touches = {"west": abs(x0 - die[0]) < TOLERANCE, "south": abs(y0 - die[1]) < TOLERANCE,
                   "east": abs(x1 - die[2]) < TOLERANCE, "north": abs(y1 - die[3]) < TOLERANCE}
        return [edge for edge in EDGES if touches[edge]]

    def along_edge(self, name, edge):
        x, y = self.pin_center(name)
        return y if edge in ("west", "east") else x


def pin_constraints(run, core):
    path = run.need("flow/scripts/floorplan.tcl")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")

    loop = re.search(r"for\s+\{set\s+(\w+)\s+0\}\s+\{\$\1\s*<\s*(\d+)\}", text)
    fixed = re.compile(r"set_io_pin_constraint\s+-region\s+\[edge_span\s+(\w+)\s+([\d.]+)\s+([\d.]+)\]"
                       r"\s+-pin_names\s+(.+)$")
    stripe = re.compile(r"set_io_pin_constraint\s+-region\s+\[edge_span\s+(\w+)"
                        r"\s+\[expr\s+\{\(\$\w+\s*\+\s*([\d.]+)\)\s*/\s*([\d.]+)\}\]"
                        r"\s+\[expr\s+\{\(\$\w+\s*\+\s*([\d.]+)\)\s*/\s*([\d.]+)\}\]\]"
                        r"\s+-pin_names\s+(.+)$")

    # edge_span measures west and east regions up the core height and
    # north and south regions along the core width, from the core corner.
    left, bottom, right, top = core

    def span(edge, fraction):
        if edge in ("west", "east"):
            return bottom + fraction * (top - bottom)
        return left + fraction * (right - left)

    def names(expression):
        expression = expression.replace("\\[", "<").replace("\\]", ">")
        words = re.sub(r'[\[\]{}"]', " ", expression).split()
        return [word for word in words if word not in ("list", "concat", "port_names")]

    constraints = []
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("set_io_pin_constraint"):
            continue
        match = fixed.match(line)
        if match:
            edge, low, high, expression = match.groups()
            constraints.append({"edge": edge, "patterns": names(expression),
                                "low": span(edge, float(low)), "high": span(edge, float(high))})
            continue
        match = stripe.match(line)
        if not match or not loop:
            raise FigureError(f"{path}: unparsed pin constraint: {line}")
        edge, low, low_divisor, high, high_divisor, expression = match.groups()
        if low_divisor != high_divisor:
            raise FigureError(f"{path}: stripe bounds with two divisors: {line}")
        count = int(loop.group(2))
        length = (top - bottom) if edge in ("west", "east") else (right - left)
        step = length / float(low_divisor)
        start = span(edge, 0.0)
        bases = [re.sub(r"<\$\w+>", "", word) for word in names(expression)]
        constraints.append({"edge": edge, "bases": bases, "count": count, "step": step,
                            "low": start + float(low) * step, "high": start + float(high) * step})
    if not constraints:
        raise FigureError(f"{path}: no set_io_pin_constraint")
    return constraints, path


# ====================================================================
# Liberty views
# ====================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?: \((?P<arguments>(?:"[^"]*"|[^)"])*)\)\s*(?P<end>[{;])?
        | :\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
      )
    )""", re.X)


class Liberty:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ").rstrip()
        root = Group("root", "")
        stack = [root]
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise FigureError(f"{path}:{line}: unparsed Liberty")
            position = match.end()
            if match.group("close"):
                if len(stack) == 1:
                    raise FigureError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group("value") is not None:
                stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
            elif match.group("end") == "{":
                group = Group(match.group("name"), match.group("arguments").strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].complex[match.group("name")].append(match.group("arguments"))
        if len(stack) != 1:
            raise FigureError(f"{path}: unclosed group")
        libraries = root.find("library")
        if len(libraries) != 1:
            raise FigureError(f"{path}: {len(libraries)} library groups")
        self.library = libraries[0]
        if self.library.attributes.get("time_unit") != "1ps":
            raise FigureError(f"{path}: time_unit is not 1ps")
        if [unit.replace(" ", "") for unit in self.library.complex["capacitive_load_unit"]] != ["1,fF"]:
            raise FigureError(f"{path}: capacitive_load_unit is not 1 fF")
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise FigureError(f"{path}: {len(cells)} cells")
        self.cell = cells[0]
        self.pins = {pin.name: pin for pin in self.cell.walk("pin")}

    def voltage(self, supply):
        for entry in self.library.complex["voltage_map"]:
            name, value = [word.strip() for word in entry.split(",")]
            if name == supply:
                return float(value)
        raise FigureError(f"{self.path}: no voltage_map for {supply}")

    def clock_pins(self):
        found = sorted(name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true")
        if not found:
            raise FigureError(f"{self.path}: no clock pin")
        return found

    def clock_tree(self, name, kind):
        for timing in self.pins[name].find("timing"):
            if timing.attributes.get("timing_type") == kind:
                for table in timing.find("cell_rise"):
                    values = table.complex.get("values", [])
                    if len(values) == 1:
                        return float(values[0].strip().strip('"'))
        raise FigureError(f"{self.path}: no {kind} cell_rise on {name}")

    def capacitance(self, name):
        if "capacitance" not in self.pins[name].attributes:
            raise FigureError(f"{self.path}: no capacitance on {name}")
        return float(self.pins[name].attributes["capacitance"])

    def related_clocks(self, name):
        return sorted({timing.attributes.get("related_pin", "").strip('"')
                       for timing in self.pins[name].find("timing")} - {""})


# ====================================================================
# Final netlist
# ====================================================================

def read_lef_pins(paths):
    masters = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    masters[master] = {}
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters, blocks


# The same instances, connections and aliases as scan_chains.read_netlist
# gives, with escaped names looked up by key.  Its linear search through
# every escaped name takes minutes on the final netlist.
def read_structural(body):
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    escaped = {}

    def mask(match):
        key = f"__escaped_{len(escaped)}__"
        escaped[key] = match.group(1)
        return key + " "

    def unmask(name):
        return re.sub(r"__escaped_\d+__", lambda match: escaped[match.group(0)], name.strip()).strip()

    body = re.sub(r"\\(\S+)\s", mask, body)
    instances, connections, aliases = {}, {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[unmask(assign.group(1))] = unmask(assign.group(2))
            continue
        cell = re.match(r"([A-Za-z_][\w$]*)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        name = unmask(cell.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if net:
                pins[pin] = unmask(net)
        instances[name] = (cell.group(1), pins)
        for pin, net in pins.items():
            connections.setdefault(net, []).append((name, pin))
    return instances, connections, aliases


class Netlist:
    def __init__(self, run):
        self.path = run.need("build/fme/final/fme_final.v")
        self.top = run.design().get("top")
        if not self.top:
            raise FigureError(f"{run.need('design.json')}: no top")
        with open(self.path) as handle:
            text = handle.read()
        header = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule", text, re.S)
        if not header:
            raise FigureError(f"{self.path}: no module {self.top}")
        self.ports = {}
        self.buses = {}
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
            for name in (word.strip() for word in names.split(",")):
                if high:
                    self.buses[name] = (int(high), int(low))
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    for bit in bits:
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if not self.ports:
            raise FigureError(f"{self.path}: no ports in module {self.top}")

        self.instances, self.connections, self.aliases = read_structural(header.group(1))
        self.equivalent = collections.defaultdict(set)
        for target, value in self.aliases.items():
            self.equivalent[target].add(value)
            self.equivalent[value].add(target)

        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
        if not lefs:
            raise FigureError(f"no LEF under {flow_home}/platforms/asap7/lef")
        self.masters, self.blocks = read_lef_pins(lefs)
        missing = {master for master, _ in self.instances.values()} - set(self.masters)
        if missing:
            raise FigureError(f"no LEF for {', '.join(sorted(missing)[:5])}")

    def expand(self, spec):
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            names = [f"{base}[{bit}]" for bit in range(low, high + 1)]
        elif spec in self.buses:
            high, low = self.buses[spec]
            names = [f"{spec}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [spec]
        for name in names:
            if name not in self.ports:
                raise FigureError(f"{self.path}: no port {name}")
        return names

    def pins_on(self, net):
        found = []
        for name in {net} | self.equivalent.get(net, set()):
            found.extend(self.connections.get(name, []))
        return found

    def direction(self, instance, pin):
        master = self.instances[instance][0]
        direction = self.masters[master].get(pin)
        if direction is None:
            raise FigureError(f"no LEF pin {master}/{pin}")
        return direction

    def read_constants(self, run):
        run.need("flow/scripts/setup.tcl")
        run.need("constraints/fme_func.sdc")
        records = openroad("integration_netlist.tcl", {"INTEGRATION_ROOT": run.root}, run.threads)
        self.constants, self.held = set(), {}
        for record in records:
            if record[0] == "constant" and len(record) == 4:
                self.constants.add((record[1], record[2]))
            elif record[0] == "held_port" and len(record) == 3:
                self.held[record[1]] = record[2]
            else:
                raise FigureError(f"unparsed record of integration_netlist.tcl: {' '.join(record)}")
        unknown = {instance for instance, _ in self.constants} - set(self.instances)
        if unknown:
            raise FigureError(f"constant pins on instances not in {self.path}: {', '.join(sorted(unknown)[:3])}")

    def sequential(self, master):
        return master.startswith(SEQUENTIAL) or master in self.blocks

    def forward(self, port, constants):
        cells = collections.Counter()
        reached = set()
        for instance, pin in self.pins_on(port):
            if self.direction(instance, pin) == "input":
                cells[self.instances[instance][0]] += 1
        nets, seen = [port], {port}
        while nets:
            net = nets.pop()
            for instance, pin in self.pins_on(net):
                if self.direction(instance, pin) != "input" or (instance, pin) in constants:
                    continue
                master, connections = self.instances[instance]
                if self.sequential(master):
                    reached.add((instance, pin))
                    continue
                for out_pin, out_net in connections.items():
                    if (self.direction(instance, out_pin) == "output" and out_net not in seen
                            and (instance, out_pin) not in constants):
                        seen.add(out_net)
                        nets.append(out_net)
        return cells, reached, set()

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.pins_on(net)
                if self.direction(instance, pin) == "output"]

    def backward(self, port, constants):
        cells = collections.Counter(self.instances[instance][0] for instance, _ in self.drivers(port))
        reached, ties = set(), set()
        nets, seen = [port], {port}
        while nets:
            net = nets.pop()
            for instance, pin in self.drivers(net):
                master, connections = self.instances[instance]
                if self.sequential(master):
                    reached.add((instance, pin))
                elif master.startswith(TIES):
                    ties.add(instance)
                elif (instance, pin) in constants:
                    continue
                else:
                    for in_pin, in_net in connections.items():
                        if (self.direction(instance, in_pin) == "input" and in_net not in seen
                                and (instance, in_pin) not in constants):
                            seen.add(in_net)
                            nets.append(in_net)
        return cells, reached, ties


def register_group(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


# ====================================================================
# Clock sessions
# ====================================================================

def clock_session(run, corner):
    run.need("build/fme/final/fme_final.odb")
    run.need(f"build/signoff-full/parasitics/{corner}.spef")
    run.need("constraints/fme_func.sdc")
    run.need("flow/scripts/setup.tcl")
    records = openroad("integration_clocks.tcl",
                       {"INTEGRATION_ROOT": run.root, "INTEGRATION_CORNER": corner}, run.threads)
    figures = {"registers": {}, "memory_pins": {}, "memory_clock": []}
    for record in records:
        kind, values = record[0], record[1:]
        if kind == "registers" and len(values) == 6:
            figures["registers"][tuple(values[:2])] = (int(values[2]), *map(float, values[3:]))
        elif kind == "memory_pins" and len(values) == 5:
            figures["memory_pins"][tuple(values[:2])] = (int(values[2]), *map(float, values[3:]))
        elif kind == "memory_clock" and len(values) == 3:
            figures["memory_clock"].append(tuple(values))
        else:
            raise FigureError(f"unparsed record of integration_clocks.tcl: {' '.join(record)}")
    for label in ("ideal", "driven"):
        for clock in ("clk", "pclk"):
            if (label, clock) not in figures["registers"]:
                raise FigureError(f"{corner}: no {label} arrival for {clock}")
        if (label, "clk") not in figures["memory_pins"]:
            raise FigureError(f"{corner}: no {label} arrival at the memory clock pins")
    return figures


# ====================================================================
# 2 Outline and orientation
# ====================================================================

def section_outline(run):
    plan = run.floorplan()
    output = heading("2", "Outline and orientation") + source(plan.path)

    rows = []
    for name, box in (("Die", plan.die), ("Core", plan.core)):
        width, height = box[2] - box[0], box[3] - box[1]
        rows.append([name, f"{width:.3f}", f"{height:.3f}", f"{width / height:.4f}:1",
                     grouped(width * height, 1)])
    output += table(["Outline", "Width (um)", "Height (um)", "Ratio", "Area (um2)"], rows)

    die, core = plan.die, plan.core
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    if max(margins) - min(margins) < TOLERANCE:
        margin_text = f"{margins[0]:.3f} on each edge"
    else:
        margin_text = ", ".join(f"{edge} {value:.3f}" for edge, value in zip(EDGES, margins))

    sites = {(row[1], row[2]) for row in plan.rows}
    if len(sites) != 1:
        raise FigureError(f"{plan.path}: rows of {len(sites)} site sizes")
    site_width, site_height = sites.pop()
    lines = collections.defaultdict(list)
    for row in plan.rows:
        lines[row[4]].append(row)
    per_line = set()
    for y, segments in lines.items():
        extent = max(row[5] for row in segments) - min(row[3] for row in segments)
        per_line.add(round(extent / site_width))
    sites_text = (grouped(min(per_line)) if len(per_line) == 1
                  else f"{grouped(min(per_line))} to {grouped(max(per_line))}")
    output += table(["Figure", "Value"], [
        ["Core inset from the die edge (um)", margin_text],
        ["Rows", grouped(len(lines))],
        ["Sites per row", sites_text],
        ["Site, width x height (um)", f"{site_width:.3f} x {site_height:.3f}"],
        ["Row segments in the database", grouped(len(plan.rows))],
    ])
    return output


# ====================================================================
# 3 Pin map
# ====================================================================

def section_pins(run):
    plan = run.floorplan()
    constraints, script = pin_constraints(run, plan.core)
    output = heading("3", "Pin map") + source(plan.path, script)

    names = sorted(plan.pins)
    placed = set()
    rows = []
    stripe_text = None
    for constraint in constraints:
        edge = constraint["edge"]
        if "patterns" in constraint:
            members = [name for name in names
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in constraint["patterns"])]
            label = ", ".join(literal(pattern) for pattern in constraint["patterns"])
            region = f"{constraint['low']:.2f} .. {constraint['high']:.2f}"
            bounds = {name: (constraint["low"], constraint["high"]) for name in members}
        else:
            members, bounds = [], {}
            for index in range(constraint["count"]):
                offset = index * constraint["step"]
                for base in constraint["bases"]:
                    name = f"{base}[{index}]"
                    if name in plan.pins:
                        members.append(name)
                        bounds[name] = (constraint["low"] + offset, constraint["high"] + offset)
            label = ", ".join(literal(base) for base in constraint["bases"])
            region = "One stripe per chain"
            stripe_text = (f"x = {constraint['low']:.2f} + {constraint['step']:.3f} k to "
                           f"x = {constraint['high']:.2f} + {constraint['step']:.3f} k")
        if not members:
            raise FigureError(f"{script}: no pin matches {label}")
        edges = sorted({edge for name in members for edge in plan.pin_edges(name)})
        layers = sorted({layer for name in members for layer in plan.pin_box(name)[0]})
        if edges != [edge]:
            raise FigureError(f"{label}: pins on {edges or 'no edge'}, constrained to {edge}")
        positions = []
        for name in members:
            position = plan.along_edge(name, edge)
            low, high = bounds[name]
            if not low - TOLERANCE <= position <= high + TOLERANCE:
                raise FigureError(f"{name} at {position:.3f} um lies outside its region "
                                  f"{low:.3f} .. {high:.3f} as read from {script}")
            positions.append(position)
        placed.update(members)
        rows.append([label, edge.capitalize(), ", ".join(layers), str(len(members)),
                     f"{min(positions):.3f} .. {max(positions):.3f}", region])
    others = [name for name in names if name not in placed]
    if others:
        edges = sorted({edge for name in others for edge in plan.pin_edges(name)})
        layers = sorted({layer for name in others for layer in plan.pin_box(name)[0]})
        rows.append([", ".join(literal(name) for name in bit_ranges(others)), ", ".join(edges).title(),
                     ", ".join(layers), str(len(others)), "-", "None"])
    output += table(["Ports", "Edge", "Layer", "Pins", "Span (um)", "Region (um)"], rows)

    shapes = collections.defaultdict(set)
    for name in names:
        layers, x0, y0, x1, y1 = plan.pin_box(name)
        shapes[", ".join(layers)].add(f"{x1 - x0:.3f} x {y1 - y0:.3f}")
    figures = [[f"Pin shape on {layer}, width x height (um)", ", ".join(sorted(sizes))]
               for layer, sizes in sorted(shapes.items())]
    for edge in EDGES:
        positions = sorted(plan.along_edge(name, edge) for name in names if edge in plan.pin_edges(name))
        if len(positions) > 1:
            pitch = min(b - a for a, b in zip(positions, positions[1:]))
            figures.append([f"Least pitch of pin centers, {edge} edge (um)", f"{pitch:.3f}"])
    figures.append(["Signal pins", grouped(len(names))])
    if stripe_text:
        figures.append(["Chain k pins (um)", stripe_text])
    for clock in run.design().get("clocks", []):
        port = clock.get("port")
        if port not in plan.pins:
            raise FigureError(f"{plan.path}: no pin for clock port {port}")
        edge = plan.pin_edges(port)[0]
        axis = "y" if edge in ("west", "east") else "x"
        figures.append([f"{literal(port)} {axis} (um)", f"{plan.along_edge(port, edge):.3f}"])
    output += table(["Figure", "Value"], figures)
    return output


# ====================================================================
# 4.1 Supply pins and grid
# ====================================================================

def pitches(centers):
    centers = sorted(set(round(center, 3) for center in centers))
    steps = collections.Counter(round(b - a, 3) for a, b in zip(centers, centers[1:]))
    total = sum(steps.values())
    return [step for step, count in steps.most_common() if count >= 0.1 * total]


def section_supply(run):
    plan = run.floorplan()
    output = heading("4.1", "Supply pins and grid") + source(plan.path)

    nets = collections.defaultdict(list)
    for net, layer, x0, y0, x1, y1 in plan.supply_pins:
        nets[net].append((layer, x0, y0, x1, y1))
    rows, figures, all_centers = [], [], []
    layers, widths, extents = set(), set(), set()
    for net, boxes in sorted(nets.items(), key=lambda item: min(box[1] for box in item[1])):
        if any(box[3] - box[1] > box[4] - box[2] for box in boxes):
            raise FigureError(f"{plan.path}: a {net} supply pin is not a vertical strap")
        centers = sorted((box[1] + box[3]) / 2 for box in boxes)
        all_centers += [(center, net) for center in centers]
        layers.update(box[0] for box in boxes)
        widths.update(round(box[3] - box[1], 3) for box in boxes)
        extents.update((round(box[2], 3), round(box[4], 3)) for box in boxes)
        steps = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        if len(steps) == 1:
            step = steps.pop()
            text = f"{centers[0]:.3f} + {short(step)} k, k = 0 .. {len(centers) - 1}"
            pitch = short(step)
        else:
            text = ", ".join(f"{center:.3f}" for center in centers)
            pitch = ", ".join(short(step) for step in sorted(steps)) or "-"
        rows.append([net, str(len(centers)), text, pitch])
    output += table(["Net", "Count", "Strap centers x (um)", "Pitch (um)"], rows)

    all_centers.sort()
    neighbors = sorted({round(b[0] - a[0], 3) for a, b in zip(all_centers, all_centers[1:]) if a[1] != b[1]})
    figures += [
        ["Supply pin layer", ", ".join(sorted(layers))],
        ["Supply pin width (um)", ", ".join(short(width) for width in sorted(widths))],
        ["Supply pin extent y (um)", ", ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(extents))],
        ["Center spacing of neighboring VDD and VSS straps (um)",
         ", ".join(f"{step:.3f}" for step in neighbors)],
    ]
    output += table(["Figure", "Value"], figures)

    # A strap is at least ten times as long as it is wide, which leaves
    # out the via landing pads.
    grid = []
    by_layer = collections.defaultdict(list)
    for net, layer, x0, y0, x1, y1 in plan.straps:
        by_layer[layer].append((net, x0, y0, x1, y1))
    for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        kinds = collections.defaultdict(lambda: collections.defaultdict(list))
        for net, x0, y0, x1, y1 in by_layer[layer]:
            width, length = min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0)
            if length < 10 * width:
                continue
            vertical = (y1 - y0) > (x1 - x0)
            kinds[(vertical, round(width, 3))][net].append((x0 + x1) / 2 if vertical else (y0 + y1) / 2)
        for (vertical, width), centers in sorted(kinds.items()):
            steps = []
            for net_centers in centers.values():
                steps += [step for step in pitches(net_centers) if step not in steps]
            grid.append([layer, "Vertical" if vertical else "Horizontal", short(width),
                         ", ".join(short(step) for step in steps) or "-",
                         ", ".join(sorted(centers))])
    output += table(["Layer", "Direction", "Width (um)", "Pitch (um)", "Nets"], grid)
    return output


# ====================================================================
# 4.2 Static IR drop
# ====================================================================

def flow_ir(path):
    with open(path) as handle:
        text = handle.read()
    reports = {}
    for block in text.split("########## IR report #################")[1:]:
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(\S+)", block, re.M))
        try:
            reports[fields["Net"]] = {
                "corner": fields["Corner"],
                "power": float(fields["Total power"]),
                "drop": float(fields["Worstcase IR drop"]),
                "percent": float(fields["Percentage drop"]),
            }
        except (KeyError, ValueError):
            raise FigureError(f"{path}: unparsed IR report: {block[:200]!r}")
    return reports


def section_ir(run):
    report = run.report()
    finish_log = run.need("build/fme/final/finish.log")
    output = heading("4.2", "Static IR drop") + source(report.path, finish_log)

    total = parsed(r"([\d.]+) mW on the run test=(\S+), mode (\S+), corner (\S+)",
                   report.item("power", "total"), "power total")
    rails = {}
    for net in ("VDD", "VSS"):
        text = report.item("ir", f"drop/{net}")
        match = parsed(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", text, f"ir drop/{net}")
        rails[net] = f"{float(match.group(3)):.1f} mV ({float(match.group(1)):.2f}%)"
    rows = [[f"Sign-off, {total.group(2)} at {total.group(4)}",
             f"{report.figure('power_mw'):.1f} mW", rails["VDD"], rails["VSS"]]]

    estimate = flow_ir(finish_log)
    if not estimate:
        raise FigureError(f"{finish_log}: no IR report")
    corners = {report["corner"] for report in estimate.values()}
    powers = {report["power"] for report in estimate.values()}
    if len(corners) != 1 or len(powers) != 1 or set(estimate) != {"VDD", "VSS"}:
        raise FigureError(f"{finish_log}: IR reports of nets {sorted(estimate)}, corners {sorted(corners)}")
    corner = {"slow": "SS", "fast": "FF"}.get(corners.pop())
    if corner is None:
        raise FigureError(f"{finish_log}: IR report at an unknown corner")
    rows.append([f"Flow estimate, default activity, {corner}", f"{powers.pop() * 1000:.0f} mW"] +
                [f"{estimate[net]['drop'] * 1000:.1f} mV ({estimate[net]['percent']:.2f}%)"
                 for net in ("VDD", "VSS")])
    rows.append(["Memories in the sign-off power", f"{report.figure('macro_power_mw'):.1f} mW", "", ""])
    output += table([f"Analysis ({run.label})", "Power", "VDD", "VSS"], rows)
    return output


# ====================================================================
# 5 Clocks
# ====================================================================

def section_clocks(run):
    report = run.report()
    views = [run.liberty(corner) for corner in CORNERS]
    output = heading("5", "Clocks") + source(
        run.path("build/fme/final/fme_final.odb"),
        *(run.path(f"build/signoff-full/parasitics/{corner}.spef") for corner in CORNERS),
        *(view.path for view in views), report.path)

    rows, counts = [], []
    for corner in CORNERS:
        figures = run.clocks(corner)
        clk = figures["registers"][("ideal", "clk")]
        pclk = figures["registers"][("ideal", "pclk")]
        memory = figures["memory_pins"][("ideal", "clk")]
        driven_clk = figures["registers"][("driven", "clk")]
        driven_pclk = figures["registers"][("driven", "pclk")]
        rows.append([corner, f"{clk[1]:.1f}", f"{clk[2]:.1f} .. {clk[3]:.1f}",
                     f"{memory[1]:.1f} .. {memory[2]:.1f}", f"{pclk[1]:.1f}",
                     f"{pclk[2]:.1f} .. {pclk[3]:.1f}", f"{driven_clk[1]:.1f} / {driven_pclk[1]:.1f}"])
        counts.append((clk[0], pclk[0], memory[0]))
    output += table(["Corner", "``clk``\nmean (ps)", "``clk`` registers\nmin .. max (ps)",
                     "``clk`` memory\npins min .. max\n(ps)", "``pclk``\nmean (ps)",
                     "``pclk`` registers\nmin .. max (ps)", "Mean with driver,\nclk / pclk (ps)"], rows)

    rows = []
    clocks = views[0].clock_pins()
    for corner, view in zip(CORNERS, views):
        if view.clock_pins() != clocks:
            raise FigureError(f"{view.path}: clock pins {view.clock_pins()}, not {clocks}")
        rows.append([corner] +
                    [f"{view.clock_tree(pin, 'min_clock_tree_path'):.1f} .. "
                     f"{view.clock_tree(pin, 'max_clock_tree_path'):.1f}" for pin in clocks] +
                    [f"{view.capacitance(pin):.2f}" for pin in clocks])
    output += table(["Corner"] + [f"{literal(pin)} min .. max\n(ps)" for pin in clocks] +
                    [f"{literal(pin)} pin\n(fF)" for pin in clocks], rows)

    rows = []
    for corner in CORNERS:
        row = [corner]
        for clock in ("clk", "pclk"):
            text = report.item("clocks", f"port_skew/func/{corner}/{clock}")
            match = parsed(r"([\d.eE+-]+) ns \(at most ([\d.eE+-]+)\)", text, f"port skew {corner}/{clock}")
            row.append(f"{float(match.group(1)) * 1000:.1f} (at most {float(match.group(2)) * 1000:.1f})")
        rows.append(row)
    output += table(["Corner", "``clk`` port registers from\nthe mean (ps)",
                     "``pclk`` port registers from\nthe mean (ps)"], rows)

    if len(set(counts)) != 1:
        raise FigureError(f"clock pin counts differ between corners: {counts}")
    gates = run.clocks("TT")["memory_clock"]
    gate_cells = collections.Counter(master for _, _, master in gates)
    gate_names = {cell for _, cell, _ in gates}
    output += table(["Figure", "Value"], [
        ["Register clock pins, clk / pclk", f"{grouped(counts[0][0])} / {grouped(counts[0][1])}"],
        ["Memory clock pins", str(counts[0][2])],
        ["Cells driving the memory clock pins",
         f"{len(gate_names)}: " + ", ".join(f"{master} ({count})" for master, count in gate_cells.most_common())],
        ["Port skew, worst at any corner (ps)", f"{report.figure('port_skew_ns') * 1000:.1f}"],
    ])
    return output


# ====================================================================
# 6.2 Behind each port
# ====================================================================

def summary(netlist, reached, ties):
    parts = []
    if reached:
        instances = {instance for instance, _ in reached}
        pins = collections.Counter(pin for _, pin in reached)
        groups = collections.Counter(register_group(instance) for instance in instances)
        ranked = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
        shown = ranked if len(ranked) <= 12 else ranked[:6]
        noun = "register" if len(instances) == 1 else "registers"
        text = f"{grouped(len(instances))} {noun} at {', '.join(pin for pin, _ in pins.most_common())}: "
        text += ", ".join(f"{literal(group)} ({count})" for group, count in shown)
        if len(shown) < len(ranked):
            text += f" and {len(ranked) - len(shown)} more groups"
        parts.append(text)
    if ties:
        masters = collections.Counter(netlist.instances[tie][0] for tie in ties)
        parts.append("tie cells " + ", ".join(f"{master} ({count})" for master, count in masters.items()))
    return "; ".join(parts) or "None"


def section_ports(run):
    netlist = run.netlist()
    netlist.read_constants(run)
    output = heading("6.2", "Behind each port") + source(netlist.path, run.path("constraints/fme_func.sdc"))

    rows = []
    covered = set()
    for specs in PORT_ROWS:
        cells = collections.Counter()
        reached, ties = set(), set()
        for spec in specs:
            for name in netlist.expand(spec):
                covered.add(name)
                # A pin that the functional SDC holds is traced as wired,
                # every other pin past the cells that its case analysis
                # and the tie cells hold constant.
                constants = set() if name in netlist.held else netlist.constants
                trace = netlist.forward if netlist.ports[name] == "input" else netlist.backward
                port_cells, port_reached, port_ties = trace(name, constants)
                cells.update(port_cells)
                reached |= port_reached
                ties |= port_ties
        cell_text = ", ".join(f"{master} ({count})" if len(cells) > 1 else master
                              for master, count in sorted(cells.items())) or "None"
        rows.append([", ".join(literal(spec) for spec in specs), cell_text, summary(netlist, reached, ties)])
    output += table(["Ports", "Cell at the pin", "First or last register"], rows)

    unused = [name for name, direction in netlist.ports.items()
              if direction == "input" and not netlist.pins_on(name)]
    missing = sorted(set(netlist.ports) - covered - set(unused))
    if missing:
        raise FigureError(f"ports in no row of the table: {', '.join(bit_ranges(missing))}")
    held = [name for name in netlist.held if netlist.ports.get(name) == "input"]
    output += table(["Figure", "Value"], [
        ["Inputs with no cell and no load", ", ".join(literal(name) for name in bit_ranges(unused)) or "None"],
        ["Inputs held by the functional SDC, traced as wired",
         ", ".join(f"{literal(name)} = {netlist.held[name]}" for name in bit_ranges(held)) or "None"],
    ])
    return output


# ====================================================================
# 6.3 Timing at sign-off
# ====================================================================

def section_slack(run):
    report = run.report()
    output = heading("6.3", "Timing at sign-off") + source(report.path)

    rows = []
    for mode in ("func", "shift"):
        row = [mode]
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                row.append(f"{report.figure(f'{kind}_slack_{mode}_{corner}_ns') * 1000:+.1f}")
        rows.append(row)
    output += table(["Mode"] + [f"{corner} {kind}" for corner in CORNERS for kind in ("setup", "hold")], rows)
    output += table(["Figure", "Value"], [["Sign-off verdict", report.data["verdict"]]])
    return output


# ====================================================================
# 8 Scan
# ====================================================================

def section_scan(run):
    netlist = run.netlist()
    output = heading("8", "Scan") + source(netlist.path)

    chains = len(netlist.expand("scan_in"))
    flops = {}
    for chain in range(chains):
        try:
            traced, _ = scan_chains.trace(netlist.instances, netlist.connections, netlist.aliases, chain)
        except ValueError as error:
            raise FigureError(str(error))
        flops[chain] = traced
    chain_of = {flop: chain for chain, traced in flops.items() for flop in traced}

    # Each lockup latch belongs to the chain of the flop or scan_out port
    # that its Q reaches through repeaters.
    lockups = {}
    for instance, (master, connections) in netlist.instances.items():
        if scan_chains.cell_kind(master) is not scan_chains.LOCKUP:
            continue
        nets, seen, found = [connections.get("Q")], set(), set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name in {net} | netlist.equivalent.get(net, set()):
                match = re.fullmatch(r"scan_out\[(\d+)\]", name)
                if match:
                    found.add(int(match.group(1)))
            for load, pin in netlist.pins_on(net):
                kind = scan_chains.cell_kind(netlist.instances[load][0])
                if kind is scan_chains.FLOP and pin == "SI" and load in chain_of:
                    found.add(chain_of[load])
                elif kind in (scan_chains.BUFFER, scan_chains.INVERTER) and pin == "A":
                    nets.append(netlist.instances[load][1].get("Y"))
        if len(found) != 1:
            raise FigureError(f"lockup latch {instance} leads to chains {sorted(found) or 'none'}")
        lockups[instance] = (found.pop(), master)

    scan_flops = sum(1 for master, _ in netlist.instances.values() if master.startswith("SDFH"))
    on_chains = sum(len(traced) for traced in flops.values())
    lengths = [len(traced) for traced in flops.values()]
    lockup_chains = sorted(chain for chain, _ in lockups.values())
    lockup_masters = sorted({master for _, master in lockups.values()})
    if lockups:
        listed = [str(chain) for chain in lockup_chains]
        joined = listed[0] if len(listed) == 1 else ", ".join(listed[:-1]) + " and " + listed[-1]
        lockup_text = f"{len(lockups)}, on chains {joined} ({', '.join(lockup_masters)})"
    else:
        lockup_text = "None"
    output += table([f"Item ({run.label})", "Value"], [
        ["Chains", str(chains)],
        ["Chain length", f"{min(lengths)} to {max(lengths)} flops"],
        ["Scan flops on chains", f"{grouped(on_chains)} of {grouped(scan_flops)}"],
        ["Lockup latches", lockup_text],
    ])

    by_chain = collections.defaultdict(list)
    for instance, (chain, _) in lockups.items():
        by_chain[chain].append(instance)
    output += table(["Chain", "Flops", "Lockup latch"],
                    [[str(chain), str(len(flops[chain])), ", ".join(sorted(by_chain[chain])) or "None"]
                     for chain in range(chains)])
    return output


# ====================================================================
# 10 Hand-off views
# ====================================================================

def section_views(run):
    views = [run.liberty(corner) for corner in CORNERS]
    output = heading("10", "Hand-off views") + source(*(view.path for view in views))

    rows = []
    for corner, view in zip(CORNERS, views):
        supplies = sorted(group.name for group in view.cell.find("pg_pin"))
        launch = collections.defaultdict(list)
        for name in view.pins:
            if name.startswith("scan_out["):
                clocks = view.related_clocks(name)
                if len(clocks) != 1:
                    raise FigureError(f"{view.path}: {name} related to {clocks or 'no clock'}")
                launch[clocks[0]].append(name)
        rows.append([corner, f"{view.voltage('VDD'):.2f}", ", ".join(supplies) or "None"] +
                    [", ".join(bit_ranges(launch[clock])) or "None" for clock in ("clk", "pclk")])
    output += table(["Corner", "VDD (V)", "pg_pin groups", "``scan_out`` on ``clk``",
                     "``scan_out`` on ``pclk``"], rows)
    return output


# ====================================================================
# 11 Figures that rest on the memory model
# ====================================================================

def section_paths(run):
    report = run.report()
    output = heading("11", "Figures that rest on the memory model") + source(report.path)

    rows = []
    for kind in ("setup", "hold"):
        worst = None
        for item in report.items("slack"):
            parts = item.get("name", "").split("/")
            if len(parts) != 3 or parts[0] != kind:
                continue
            match = parsed(r"^([\d.eE+-]+) ns \(at least [\d.eE+-]+\), (.+)$", item.get("text", ""),
                           f"slack item {item.get('name')}")
            slack = float(match.group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, parts[1], parts[2], match.group(2))
        if worst is None:
            raise FigureError(f"{report.path}: no {kind} slack items")
        rows.append([f"Worst {kind}", f"{worst[0] * 1000:+.1f} ps, {worst[1]} at {worst[2]}, {worst[3]}"])
    output += table(["Path", "Value"], rows)
    return output


# ====================================================================
# Main
# ====================================================================

BUILDERS = {
    "2": section_outline,
    "3": section_pins,
    "4.1": section_supply,
    "4.2": section_ir,
    "5": section_clocks,
    "6.2": section_ports,
    "6.3": section_slack,
    "8": section_scan,
    "10": section_views,
    "11": section_paths,
}


def main():
    parser = argparse.ArgumentParser(description="Print the run figures of doc/integration.rst as tables.")
    parser.add_argument("--run", required=True, help="checkout of the run, holding its build folder")
    parser.add_argument("--sections", default=",".join(SECTIONS), help="comma-separated section numbers")
    parser.add_argument("--label", default="this run", help="name of the run in table headers")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    sections = [section.strip() for section in args.sections.split(",") if section.strip()]
    unknown = [section for section in sections if section not in BUILDERS]
    if unknown or not sections:
        print(f"FAIL sections: unknown {', '.join(unknown) or 'empty list'}; known {', '.join(SECTIONS)}")
        return 1
    if not os.path.isdir(args.run):
        print(f"FAIL run: no folder {args.run}")
        return 1

    run = Run(args.run, args.label, args.threads)
    failures = 0
    for section in sections:
        try:
            lines = BUILDERS[section](run)
        except FigureError as error:
            print(f"FAIL {section}: {error}")
            failures += 1
            continue
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {section}: {type(error).__name__}: {error}")
            failures += 1
            continue
        print("\n".join(lines))
        sys.stdout.flush()
    if failures:
        print(f"FAIL {failures} of {len(sections)} sections")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
