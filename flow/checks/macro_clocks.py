#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

MOST_STEPS = 64


class CheckError(Exception):
    pass


# LIBERTY
# Only cell, bus and pin groups are kept, with each pin's direction and clock flag.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{};]|[^"{};/\\]+|/|\\', re.S)
GROUP_HEADER = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
SIMPLE_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\"]*?)\"?\s*$", re.S)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    stack = []
    statement = []

    # Some macro views end an attribute with the line instead of a semicolon.
    def attributes(lines):
        rest = []
        for line in lines:
            attribute = SIMPLE_ATTRIBUTE.match(line)
            if not attribute:
                rest.append(line)
                continue
            if len(stack) >= 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                port = cells[stack[1][1]][stack[2][1]]
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction":
                    port["direction"] = value
                elif key == "clock":
                    port["clock"] = value == "true"
        return " ".join(rest)

    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token not in "{};":
            statement.append(token)
            continue
        lines = [line for line in "".join(statement).split("\n") if line.strip()]
        statement = []
        if token == "{":
            body = attributes(lines)
            header = GROUP_HEADER.match(body)
            if not header:
                raise CheckError(f"{path}: group not understood: {body.strip()[:60]}")
            stack.append((header.group(1), header.group(2).strip().strip('"')))
            group, name = stack[-1]
            if group == "cell" and len(stack) == 2:
                cells[name] = {}
            elif group in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]].setdefault(name, {"direction": None, "clock": False})
            continue
        attributes(lines)
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
    if stack or "".join(statement).strip():
        raise CheckError(f"{path}: ends inside a group")
    if not cells:
        raise CheckError(f"{path}: no cell")


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<mark>[(){}\[\],;.:=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind = "name"
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port -> direction
        self.widths = {}        # vector -> (msb, lsb)
        self.instances = []     # (master, name, {pin: [bits]}, line)
        self.aliases = {}       # assigned bit -> source bit

    def bits(self, name, select):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in self.widths:
            return self.bits(name, self.widths[name])
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        if kind == "end":
            raise CheckError(f"{self.path}:{line}: netlist ends early")
        self.index += 1
        return value

    def take_name(self):
        kind, value, line = self.peek()
        if kind == "end":
            raise CheckError(f"{self.path}:{line}: netlist ends early")
        if kind != "name":
            raise CheckError(f"{self.path}:{line}: expected a name, found {value!r}")
        return self.take()

    def take_number(self):
        kind, value, line = self.peek()
        if kind != "constant" or not value.isdigit():
            raise CheckError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(self.take())

    def take_range(self):
        self.take("[")
        msb = self.take_number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take_number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            if self.peek()[1] != "}":
                bits.extend(self.expression(module))
                while self.peek()[1] == ",":
                    self.take(",")
                    bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return ["<constant>"]
        name = self.take_name()
        select = self.take_range() if self.peek()[1] == "[" else None
        return module.bits(name, select)

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take_name())
            self.take("(")
            while self.peek()[1] != ")":
                self.take_name()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.take_name()
        line = self.tokens[self.index - 1][2]
        if keyword in ("input", "output", "inout", "wire"):
            width = self.take_range() if self.peek()[1] == "[" else None
            while True:
                name = self.take_name()
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
            return
        if keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise CheckError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
            module.aliases.update(zip(left, right))
            return
        if keyword in ("module", "endmodule", "reg", "always", "initial", "parameter", "defparam", "generate"):
            raise CheckError(f"{self.path}:{line}: {keyword} is not expected in a cell netlist")
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{line}: parameters on {keyword} are not expected")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((keyword, name, pins, line))


# DRIVERS
class Design:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules

    def direction(self, master, pin):
        if master in self.cells:
            port = self.cells[master].get(pin)
            return port["direction"] if port else None
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        return None

    def drivers(self, module, path):
        drivers = {}
        for port, direction in module.ports.items():
            if direction in ("input", "inout"):
                for bit in module.bits(port, None):
                    drivers.setdefault(bit, []).append(("port", port, None))
        for master, name, pins, line in module.instances:
            if master not in self.cells and master not in self.modules:
                raise CheckError(f"{path}:{line}: {name} is a {master}, which no Liberty or netlist describes")
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise CheckError(f"{path}:{line}: {master} has no pin {pin} ({name})")
                if direction in ("output", "inout"):
                    for bit in bits:
                        if bit != "<constant>":
                            drivers.setdefault(bit, []).append((master, name, pin))
        for bit, source in module.aliases.items():
            drivers.setdefault(bit, []).append(("assign", source, None))
        return drivers


def shown(name):
    return name[1:] if name.startswith("\\") else name


def walk(design, module, instances, drivers, net, options):
    chain = [net]
    inversions = 0
    for _ in range(MOST_STEPS):
        if net == "<constant>":
            return False, chain, "a constant", inversions
        found = drivers.get(net, [])
        if not found:
            return False, chain, "no driver", inversions
        if len(found) > 1:
            names = ", ".join(f"{shown(name)} ({master})" for master, name, _ in found)
            return False, chain, f"{len(found)} drivers: {names}", inversions
        master, name, pin = found[0]
        if master == "port":
            if name == options.clock_port:
                return True, chain, None, inversions
            return False, chain, f"input port {name}", inversions
        if master == "assign":
            net = name
            chain.append(net)
            continue
        met = f"{shown(name)} ({master}, pin {pin})"
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in options.gate):
            return False, chain, f"clock gate {met}", inversions
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in options.buffer + options.inverter):
            return False, chain, f"cell {met}", inversions
        source = instances[name].get("A")
        if not source or len(source) != 1:
            return False, chain, f"cell {met} without a single-bit A input", inversions
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in options.inverter):
            inversions += 1
        chain.append(f"{shown(name)} ({master})")
        net = source[0]
        chain.append(net)
    return False, chain, f"more than {MOST_STEPS} steps", inversions


def clock_pins(design, master, options):
    if master not in design.cells:
        return []
    return sorted(pin for pin, port in design.cells[master].items() if port["clock"] and port["direction"] == "input")


# CHECK
def check_module(design, module, path, options, macro_modules, results):
    drivers = design.drivers(module, path)
    instances = {name: pins for _, name, pins, _ in module.instances}
    walked = 0

    def report(kind, instance, pin, bits):
        net = bits[0] if len(bits) == 1 else None
        if net is None:
            ok, chain, met, inversions = False, [], f"{len(bits)} bits connected", 0
        else:
            ok, chain, met, inversions = walk(design, module, instances, drivers, net, options)
        where = f"{module.name} {shown(instance)} {pin}"
        if ok:
            buffers = sum(1 for step in chain if step.endswith(")"))
            polarity = ", inverted" if inversions % 2 else ""
            print(f"ungated {kind} {where}: {chain[0]} reaches {options.clock_port} through {buffers} cells{polarity}")
        else:
            steps = " <- ".join(shown(step) for step in chain) or "nothing"
            print(f"FAIL {kind} {where}: met {met}, walked {steps}")
        results.append(ok)

    for master, name, pins, line in module.instances:
        if master in macro_modules:
            walked += 1
            report("block", name, options.clock_port, pins.get(options.clock_port, []))
            continue
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in options.macro):
            continue
        walked += 1
        clocks = clock_pins(design, master, options)
        if not clocks:
            raise CheckError(f"{path}:{line}: no Liberty clock pin of {master} ({name})")
        for pin in clocks:
            if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in options.tied):
                report("macro", name, pin, pins.get(pin, []))
                continue
            bits = pins.get(pin, [])
            found = drivers.get(bits[0], []) if len(bits) == 1 else []
            if bits != ["<constant>"] and not (len(found) == 1 and fnmatch.fnmatchcase(found[0][0], options.tie)):
                print(f"FAIL macro {module.name} {shown(name)} {pin}: not tied off")
                results.append(False)
    return walked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="partition first, then the levels above it")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=["RM_IHPSG13_*"])
    parser.add_argument("--buffer", nargs="+", default=["sg13g2_buf_*"])
    parser.add_argument("--inverter", nargs="+", default=["sg13g2_inv_*"])
    parser.add_argument("--gate", nargs="+", default=["sg13g2_slgcp_*", "sg13g2_lgcp_*"])
    parser.add_argument("--tied", nargs="*", default=["*_BIST_CLK"], help="clock pins that must be tied off")
    parser.add_argument("--tie", default="sg13g2_tie*")
    parser.add_argument("--clock-port", default="clk")
    options = parser.parse_args()

    results = []
    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        modules = {}
        parsed = []
        for path in options.netlists:
            found = Parser(path).parse()
            if not found:
                raise CheckError(f"{path}: no module")
            modules.update(found)
            parsed.append((path, found))
        design = Design(cells, modules)

        # A partition whose macros all hang on its clock port is checked again at each
        # instance in the level above, on the net that feeds that port.
        macro_modules = set()
        for path, found in parsed:
            for module in found.values():
                start = len(results)
                if check_module(design, module, path, options, macro_modules, results) == 0:
                    raise CheckError(f"{path}: module {module.name} holds no macro")
                if all(results[start:]):
                    macro_modules.add(module.name)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)

    failed = results.count(False)
    print(f"macro clocks: {len(results)} pins, {len(results) - failed} ungated, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
