#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = [
    ("sequential", "sequential_power_mw"),
    ("clock", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("switching", "switching_power_mw"),
    ("internal", "internal_power_mw"),
    ("total", "power_mw"),
]
TOLERANCE = 0.01
FILL_PATTERN = re.compile(r"^(FILLER|TAP|decap|partition_diode|PHY_)|^sg13g2_(fill|decap|antenna|tap)")
CHAIN_FAMILY = re.compile(r"[\d_]+$")
SRAM_ENABLES = ("MEN", "REN", "WEN")


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# LIBERTY
# The kit's SRAM views end some attributes at the line without a semicolon.
# Only what the walks need: pin directions, clock pins, whether the cell stores state
# or gates a clock, and which cells pass one input straight or inverted.
LIBERTY_TOKEN = re.compile(
    r'\s+|/\*.*?\*/|\\\n'
    r'|(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;?'
    r'|(?P<name>\w+)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<close>\})', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        if self.sequential or self.clock_gate:
            return False
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return function in (inputs[0], "!" + inputs[0], f"{inputs[0]}'")


def read_liberty(path, cells):
    text = read_text(path)
    stack = []
    position = 0
    cell = None
    pin_stack = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise BreakdownError(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("open"):
            group = match.group("open")
            argument = match.group("args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif cell and group in ("pin", "bus", "bundle"):
                pin_stack.append([argument, len(stack)])
            elif cell and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and not pin_stack:
                cell.sequential = True
        elif match.group("close"):
            if not stack:
                raise BreakdownError(f"{path}: unbalanced braces")
            if pin_stack and pin_stack[-1][1] == len(stack):
                pin_stack.pop()
            if cell and len(stack) == 2:
                cell = None
            stack.pop()
        elif match.group("name") and cell:
            name, value = match.group("name"), match.group("value").strip().strip('"')
            if name == "clock_gating_integrated_cell" and not pin_stack:
                cell.clock_gate = True
            elif pin_stack:
                # the bus group names the port; its bit pins take the bus's direction
                port = pin_stack[0][0]
                if name == "direction" and port not in cell.pins:
                    cell.pins[port] = value
                elif name == "clock" and value == "true":
                    cell.clock_pins.add(port)
                elif name == "function" and len(pin_stack) == 1:
                    cell.functions[port] = value
    if stack:
        raise BreakdownError(f"{path}: {len(stack)} groups left open")


# NETLIST
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])"
    r"|(?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<punct>[(){},.;=])", re.S)


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise BreakdownError(f"{path}:{line}: unparsed netlist text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            tokens.append((kind, value[1:] if kind == "escaped" else value))
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def parse_range(select):
    bounds = [int(part) for part in select.strip("[]").split(":")]
    return bounds if len(bounds) == 2 else bounds * 2


def read_netlist(path):
    tokens = tokenize(path, read_text(path))
    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise BreakdownError(f"{path}: expected {value!r}, found {found!r} near token {index}")
        index += 1

    def net_bits(name, select=None):
        if select:
            high, low = parse_range(select)
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        return [name]

    def expression():
        nonlocal index
        kind, value = tokens[index]
        if value == "{":
            index += 1
            bits = []
            while tokens[index][1] != "}":
                bits.extend(expression())
                if tokens[index][1] == ",":
                    index += 1
            index += 1
            return bits
        if kind == "number":
            index += 1
            return [None]
        if kind not in ("word", "escaped"):
            raise BreakdownError(f"{path}: unexpected {value!r} in a connection near token {index}")
        index += 1
        select = None
        if index < len(tokens) and tokens[index][0] == "select":
            select = tokens[index][1]
            index += 1
        return net_bits(value, select)

    while index < len(tokens):
        kind, value = tokens[index]
        if value == "module":
            netlist.module = tokens[index + 1][1]
            index += 2
            expect("(")
            while tokens[index][1] != ")":
                index += 1
            index += 1
            expect(";")
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index][0] == "select":
                width = parse_range(tokens[index][1])
                index += 1
            names = []
            while tokens[index][1] != ";":
                if tokens[index][1] != ",":
                    names.append(tokens[index][1])
                index += 1
            index += 1
            for name in names:
                if width:
                    netlist.widths[name] = width
                if value != "wire":
                    netlist.ports[name] = value
        elif value == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise BreakdownError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
        elif value == "endmodule":
            index += 1
        elif kind in ("word", "escaped") and index + 1 < len(tokens) and tokens[index + 1][0] in ("word", "escaped"):
            master, name = value, tokens[index + 1][1]
            index += 2
            expect("(")
            pins = []
            while tokens[index][1] != ")":
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                bits = [] if tokens[index][1] == ")" else expression()
                expect(")")
                pins.append((pin, bits))
                if tokens[index][1] == ",":
                    index += 1
            index += 1
            expect(";")
            if name in netlist.instances:
                raise BreakdownError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, pins)
        else:
            raise BreakdownError(f"{path}: unparsed statement at {value!r} near token {index}")
    if not netlist.module:
        raise BreakdownError(f"{path}: no module")
    return netlist


# POWER AND ACTIVITY
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line {line.strip()!r}")
            if any(math.isnan(value) for value in values):
                raise BreakdownError(f"{path}:{number}: no figure for {fields[0]}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}$')


# The file ends in one block that applies the table to the pins and ports.
def read_activity(path):
    pins = {}
    trailer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if trailer is not None:
                trailer += line.count("{") - line.count("}")
                continue
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach ") and pins:
                trailer = line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                pin = re.sub(r"\\(.)", r"\1", match.group("pin"))
                pins[pin] = (float(match.group("rate")), float(match.group("probability")))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
    if not pins or trailer not in (None, 0):
        raise BreakdownError(f"{path}: no activity table, or its closing block is cut short")
    return pins


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


COMPONENT_LINE = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \w+)?.* ;$")
ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def route_length(text):
    length = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", text):
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        previous = None
        for x, y in ROUTE_POINT.findall(segment):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def read_def(path, wanted_nets):
    units = None
    places = {}
    lengths = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text == f"END {section}":
                section = None
                continue
            if not text:
                continue
            if section == "COMPONENTS":
                match = COMPONENT_LINE.match(text)
                if not match:
                    raise BreakdownError(f"{path}:{number}: unparsed component {text[:80]!r}")
                if match.group(3) is not None:
                    places[unescape_def(match.group(1))] = (int(match.group(3)), int(match.group(4)))
                continue
            if not statement and not text.startswith("- "):
                raise BreakdownError(f"{path}:{number}: unparsed net line {text[:80]!r}")
            statement.append(text)
            if text.endswith(";"):
                name = unescape_def(statement[0].split()[1])
                if name in wanted_nets:
                    lengths[name] = route_length(" ".join(statement))
                statement = []
    if not units:
        raise BreakdownError(f"{path}: no UNITS DISTANCE MICRONS")
    if not places:
        raise BreakdownError(f"{path}: no placed components")
    return units, places, lengths


# GRAPH
class Level:
    def __init__(self, name, netlist, cells):
        self.name = name
        self.instances = {}
        self.kind = {}
        self.unit = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs_of = defaultdict(list)
        self.outputs_of = defaultdict(list)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.assigns:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise BreakdownError(f"{self.name}: no Liberty view of {master} ({name})")
            self.instances[name] = (master, cell)
            for pin, bits in pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    raise BreakdownError(f"{self.name}: {master} has no pin {pin} ({name})")
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                        self.outputs_of[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs_of[name].append((pin, net))
        for port, direction in netlist.ports.items():
            for bit in (netlist_bits(netlist, port)):
                net = find(bit)
                if direction == "input":
                    self.drivers[net].append((None, port))
                else:
                    self.loads[net].append((None, port))

        for name, (master, cell) in self.instances.items():
            self.kind[name] = self.classify(name, master, cell)
        self.trace_clock_tree()

    def classify(self, name, master, cell):
        if FILL_PATTERN.search(name) or FILL_PATTERN.search(master):
            return "fill"
        if name.startswith("spare_"):
            return "spare"
        if not master.startswith("sg13g2_"):
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "flop"
        return "logic"

    def owner(self, name):
        if "." in name or self.kind[name] == "macro":
            return name.split(".")[0]
        return self.name

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    # Walk back from every clock pin through buffers and inverters to the clock
    # port; every cell passed is the tree's, and a clock gate on the way gates
    # the sinks behind it.
    def trace_clock_tree(self):
        self.tree = set()
        self.gated = {}
        self.clock_nets = set()
        memo = {}

        def behind_gate(net):
            path = []
            gated = False
            while True:
                if net in memo:
                    gated = memo[net]
                    break
                path.append(net)
                driver, pin = self.driver(net)
                if driver is None:
                    break
                master, cell = self.instances[driver]
                kind = self.kind[driver]
                if kind == "gate":
                    clock_inputs = [n for p, n in self.inputs_of[driver] if p in cell.clock_pins]
                    if clock_inputs:
                        behind_gate(clock_inputs[0])
                    gated = True
                    break
                if kind == "logic" and cell.is_buffer():
                    self.tree.add(driver)
                    net = self.inputs_of[driver][0][1]
                    continue
                break
            for step in path:
                memo[step] = gated
                self.clock_nets.add(step)
            return gated

        for name, (master, cell) in self.instances.items():
            if self.kind[name] in ("flop", "macro", "gate", "spare") and cell.clock_pins:
                for pin, net in self.inputs_of[name]:
                    if pin in cell.clock_pins:
                        gated = behind_gate(net)
                        if self.kind[name] == "flop":
                            self.gated[name] = gated
        for name in self.tree:
            self.kind[name] = "tree"

    # Each logic cell goes to the unit whose register, macro or gate input pins its
    # output cone reaches at the fewest cells, by the most pins at that depth; one
    # whose cone reaches none goes to the unit nearest in its fan-in, and one with
    # neither to the ports.
    def attribute(self):
        logic = {name for name, kind in self.instances.items()
                 if self.kind[name] == "logic" or (self.kind[name] == "spare" and not self.instances[name][1].sequential)}

        def sink_unit(name):
            return "spares" if self.kind[name] == "spare" else self.owner(name)

        def is_sink(name):
            kind = self.kind[name]
            return kind in ("flop", "macro", "gate") or (kind == "spare" and self.instances[name][1].sequential)

        label = {}
        votes = defaultdict(Counter)
        for name in logic:
            for net in self.outputs_of[name]:
                for load, pin in self.loads.get(net, []):
                    if load is not None and is_sink(load):
                        votes[name][sink_unit(load)] += 1
        self.settle(votes, label, logic, lambda name: [
            driver for _, net in self.inputs_of[name] for driver, _ in self.drivers.get(net, [])])
        reached = set(label)

        votes = defaultdict(Counter)
        for name in logic - set(label):
            for _, net in self.inputs_of[name]:
                for driver, _ in self.drivers.get(net, []):
                    if driver is not None and is_sink(driver):
                        votes[name][sink_unit(driver)] += 1
        self.settle(votes, label, logic, lambda name: [
            load for net in self.outputs_of[name] for load, _ in self.loads.get(net, [])])
        for name in logic - set(label):
            label[name] = "ports"
        self.label = label
        counts = Counter("forward" if name in reached else "ports" if unit == "ports" else "fan_in"
                         for name, unit in label.items() if self.kind[name] == "logic")
        return counts

    @staticmethod
    def settle(votes, label, logic, neighbours):
        while votes:
            chosen = {}
            for name, counter in votes.items():
                if name not in label:
                    chosen[name] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            label.update(chosen)
            votes = defaultdict(Counter)
            for name, unit in chosen.items():
                for other in neighbours(name):
                    if other in logic and other not in label:
                        votes[other][unit] += 1


def netlist_bits(netlist, port):
    if port in netlist.widths:
        high, low = netlist.widths[port]
        step = 1 if high >= low else -1
        return [f"{port}[{bit}]" for bit in range(high, low - step, -step)]
    return [port]


# BREAKDOWN
def read_figures(build, level_name):
    report_path = os.path.join(build, "signoff", level_name, "report.json")
    try:
        return json.loads(read_text(report_path))["figures"]
    except (ValueError, KeyError, TypeError):
        raise BreakdownError(f"{report_path}: no figures")


def breakdown(level_name, build, cells):
    signoff = os.path.join(build, "signoff", level_name)
    report_path = os.path.join(signoff, "report.json")
    figures = read_figures(build, level_name)
    missing = [key for _, key in GROUPS if key not in figures] + \
              [key for key in ("workload_ns", "workload_energy_nj", "period_ns") if key not in figures]
    if missing:
        raise BreakdownError(f"{report_path}: no {', '.join(missing)}")
    cycles = figures["workload_ns"] / figures["period_ns"]

    netlist = read_netlist(os.path.join(build, level_name, "final.v"))
    level = Level(level_name, netlist, cells)
    power = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))

    absent = sorted(set(power) - set(level.instances))
    if absent:
        raise BreakdownError(f"{level_name}: {len(absent)} instances of the power report are not in the netlist, "
                             f"such as {absent[0]}")
    unpowered = sorted(set(level.instances) - set(power))
    if unpowered:
        raise BreakdownError(f"{level_name}: {len(unpowered)} netlist instances have no power figure, "
                             f"such as {unpowered[0]}")

    # The power report gives a partition instance no figure of its own; it is
    # counted by the partition's own sign-off run, as the reported total is.
    partitions = {}
    for name, kind in level.kind.items():
        master = level.instances[name][0]
        if kind == "macro" and not master.startswith("RM_") and master not in partitions:
            partitions[master] = read_figures(build, master)["power_mw"]

    def watts(name):
        master = level.instances[name][0]
        total = power[name][4]
        if master in partitions and total == 0.0:
            return partitions[master] / 1e3
        return total

    attributed = level.attribute()

    units = defaultdict(lambda: {"flops_mw": 0.0, "macros_mw": 0.0, "gates_mw": 0.0, "logic_mw": 0.0,
                                 "gated_flops_mw": 0.0, "flops": 0, "gated_flops": 0})
    rows = {"clock tree": 0.0, "spares": 0.0, "fill": 0.0}
    column = {"flop": "flops_mw", "macro": "macros_mw", "gate": "gates_mw"}
    for name, kind in level.kind.items():
        value = watts(name) * 1e3
        if kind in column:
            unit = units[level.owner(name)]
            unit[column[kind]] += value
            if kind == "flop":
                unit["flops"] += 1
                if level.gated.get(name, False):
                    unit["gated_flops"] += 1
                    unit["gated_flops_mw"] += value
        elif kind == "logic":
            units[level.label[name]]["logic_mw"] += value
        elif kind == "tree":
            rows["clock tree"] += value
        elif kind == "spare":
            rows["spares"] += value
        else:
            rows["fill"] += value
    for unit in units.values():
        unit["total_mw"] = unit["flops_mw"] + unit["macros_mw"] + unit["gates_mw"] + unit["logic_mw"]
        unit["gated_share"] = unit["gated_flops"] / unit["flops"] if unit["flops"] else 0.0
    summed = sum(unit["total_mw"] for unit in units.values()) + sum(rows.values())
    reported = figures["power_mw"]
    if abs(summed - reported) > TOLERANCE * reported:
        raise BreakdownError(f"{level_name}: the units add up to {summed:.4f} mW against {reported:.4f} mW reported "
                             f"({100 * (summed / reported - 1):+.2f}%, limit 1%)")

    # SRAM PORTS
    ports = []
    for name, kind in sorted(level.kind.items()):
        master = level.instances[name][0]
        if kind != "macro" or master in partitions:
            continue
        sides = sorted({pin[0] for pin in level.instances[name][1].pins if re.match(r"^[AB]_MEN$", pin)})
        for side in sides:
            entry = {"instance": name, "port": side}
            for enable in SRAM_ENABLES:
                pin = f"{name}.{side}_{enable}"
                if pin not in activity:
                    raise BreakdownError(f"{level_name}: no activity for {pin}")
                entry[enable] = activity[pin][1]
                entry[f"{enable}_toggles_per_s"] = activity[pin][0]
            entry["accesses"] = entry["MEN"] * cycles
            entry["reads"] = entry["REN"] * cycles
            entry["writes"] = entry["WEN"] * cycles
            ports.append(entry)

    # CLOCK TREE
    units_per_micron, places, lengths = read_def(os.path.join(build, level_name, "final.def"), level.clock_nets)
    masters = defaultdict(lambda: [0, 0.0])
    families = defaultdict(lambda: {"cells": 0, "power_mw": 0.0, "wire_um": 0.0, "masters": Counter()})
    for name in level.tree:
        master = level.instances[name][0]
        masters[master][0] += 1
        masters[master][1] += watts(name) * 1e3
        if name.startswith("clock_"):
            family = families[CHAIN_FAMILY.sub("", name)]
            family["cells"] += 1
            family["power_mw"] += watts(name) * 1e3
            family["masters"][master] += 1
            family["wire_um"] += sum(lengths.get(net, 0) for net in level.outputs_of[name]) / units_per_micron
    unrouted = sorted(net for net in level.clock_nets if net not in lengths)
    if unrouted:
        raise BreakdownError(f"{level_name}: clock nets without a DEF route, such as {unrouted[0]}")
    chains = clock_chains(level, places, units_per_micron)

    return {
        "level": level_name,
        "workload_cycles": cycles,
        "groups_mw": {label: figures[key] for label, key in GROUPS},
        "workload_energy_nj": figures["workload_energy_nj"],
        "units": dict(sorted(units.items(), key=lambda item: -item[1]["total_mw"])),
        "rows_mw": rows,
        "sum_mw": summed,
        "attributed": {key: attributed.get(key, 0) for key in ("forward", "fan_in", "ports")},
        "sram_ports": ports,
        "clock_tree": {
            "cells": len(level.tree),
            "power_mw": rows["clock tree"],
            "reported_clock_mw": figures["clock_power_mw"],
            "wire_um": sum(lengths.values()) / units_per_micron,
            "nets": len(level.clock_nets),
            "masters": {master: {"cells": count, "power_mw": value}
                        for master, (count, value) in sorted(masters.items())},
            "families": {name: dict(family, masters=dict(family["masters"]))
                         for name, family in sorted(families.items())},
            "chains": chains,
        },
    }


# A chain is a run of tree cells in which each drives the next alone. The hops are
# the distances between the placement origins of successive cells.
def clock_chains(level, places, units_per_micron):
    successor = {}
    for name in level.tree:
        nets = level.outputs_of[name]
        loads = [load for net in nets for load, _ in level.loads.get(net, [])]
        if len(loads) == 1 and loads[0] in level.tree:
            successor[name] = loads[0]
    predecessors = set(successor.values())
    chains = []
    for start in sorted(set(successor) - predecessors):
        chain = [start]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        if len(chain) < 3:
            continue
        for name in chain:
            if name not in places:
                raise BreakdownError(f"{level.name}: {name} is not placed in the DEF")
        hops = [(abs(places[b][0] - places[a][0]) + abs(places[b][1] - places[a][1])) / units_per_micron
                for a, b in zip(chain, chain[1:])]
        chains.append({"cells": chain, "families": sorted({CHAIN_FAMILY.sub("", name) for name in chain}),
                       "hops_um": hops})
    return chains


# TABLES
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {value}")
    return "\n".join(lines) + "\n"


def per_flop(milliwatts, count):
    return f"{1e3 * milliwatts / count:.2f}" if count else ""


def rst(result):
    level = result["level"]
    out = [f"{level}", "=" * len(level), "",
           f"Generated by flow/checks/power_breakdown.py from the sign-off power, activity and the final "
           f"netlist and DEF. Workload {result['workload_cycles']:,.0f} clk cycles.", ""]
    groups = result["groups_mw"]
    out.append(table(f"{level} sign-off power groups (mW)", ["Group", "mW"],
                     [[name, f"{value:.3f}"] for name, value in groups.items()]
                     + [["workload energy (nJ)", f"{result['workload_energy_nj']:,.0f}"]]))
    rows = []
    for unit, entry in result["units"].items():
        rows.append([f"``{unit}``", f"{entry['total_mw']:.3f}", f"{entry['flops_mw']:.3f}", f"{entry['macros_mw']:.3f}",
                     f"{entry['gates_mw']:.3f}", f"{entry['logic_mw']:.3f}", f"{entry['flops']}",
                     f"{entry['gated_flops']}", f"{100 * entry['gated_share']:.0f}%",
                     per_flop(entry["flops_mw"] - entry["gated_flops_mw"], entry["flops"] - entry["gated_flops"]),
                     per_flop(entry["gated_flops_mw"], entry["gated_flops"])])
    for name, value in result["rows_mw"].items():
        rows.append([name, f"{value:.3f}"] + [""] * 9)
    rows.append(["sum", f"{result['sum_mw']:.3f}"] + [""] * 9)
    attributed = result["attributed"]
    out.append(table(
        f"{level} power by unit (mW). Logic cells are given to the unit whose register, macro or clock gate "
        f"inputs their output cone reaches first, by the most pins at that depth "
        f"({attributed['forward']} cells); cells whose cone reaches none go to the unit nearest in their "
        f"fan-in ({attributed['fan_in']}), and cells with neither to ports ({attributed['ports']}). "
        f"The clock tree is every buffer and inverter between a clock port and a clock pin. "
        f"A partition instance is counted by its own sign-off run",
        ["Unit", "Total", "Flops", "Macros", "Clock gates", "Logic", "Flops (count)", "Gated flops", "Gated share",
         "uW per ungated flop", "uW per gated flop"],
        rows))
    if result["sram_ports"]:
        rows = [[f"``{entry['instance']}``", entry["port"], f"{entry['MEN']:.4f}", f"{entry['REN']:.4f}",
                 f"{entry['WEN']:.4f}", f"{entry['accesses']:,.0f}", f"{entry['reads']:,.0f}", f"{entry['writes']:,.0f}"]
                for entry in result["sram_ports"]]
        out.append(table(f"{level} SRAM ports over the workload: static probability of each enable, and "
                         f"probability times workload cycles. REN and WEN act only while MEN is high",
                         ["Macro", "Port", "MEN", "REN", "WEN", "MEN cycles", "REN cycles", "WEN cycles"], rows))
    tree = result["clock_tree"]
    rows = [[f"``{master}``", f"{entry['cells']}", f"{entry['power_mw']:.3f}"] for master, entry in tree["masters"].items()]
    rows.append(["all", f"{tree['cells']}", f"{tree['power_mw']:.3f}"])
    out.append(table(f"{level} clock tree cells (reported clock group {tree['reported_clock_mw']:.3f} mW, "
                     f"{tree['nets']} nets, {tree['wire_um']:,.0f} um routed)",
                     ["Cell", "Cells", "mW"], rows))
    if tree["families"]:
        rows = [[f"``{name}*``", f"{entry['cells']}", ", ".join(f"{count} {master}" for master, count in entry["masters"].items()),
                 f"{entry['wire_um']:,.0f}", f"{entry['power_mw']:.3f}"] for name, entry in tree["families"].items()]
        out.append(table(f"{level} common and padding chain cells, with the routed length of the nets they drive",
                         ["Cells", "Count", "Masters", "Wire (um)", "mW"], rows))
    chains = [chain for chain in tree["chains"] if any(name.startswith("clock_") for name in chain["cells"])]
    if chains:
        rows = [[f"``{chain['cells'][0]}`` to ``{chain['cells'][-1]}``", f"{len(chain['cells'])}",
                 " ".join(f"{hop:.0f}" for hop in chain["hops_um"]), f"{max(chain['hops_um']):.0f}",
                 f"{sum(chain['hops_um']):,.0f}"] for chain in chains]
        out.append(table(f"{level} chains through the common and padding cells, in which each cell drives the "
                         f"next alone, with the hops between successive placement origins in um",
                         ["Chain", "Cells", "Hops (um)", "Longest", "Sum"], rows))
    else:
        out.append(f"{level} has no chain through common or padding cells.\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["mca_antenna", "mca_top"])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "power")

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        results = {level: breakdown(level, args.build, cells) for level in args.levels}
    except BreakdownError as error:
        print(f"ERROR: {error}")
        return 1

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "breakdown.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    for level, result in results.items():
        with open(os.path.join(out, f"{level}.rst"), "w") as handle:
            handle.write(rst(result))
        print(f"{level}: units add up to {result['sum_mw']:.3f} mW of {result['groups_mw']['total']:.3f} mW; "
              f"clock tree {result['clock_tree']['cells']} cells, {result['clock_tree']['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
