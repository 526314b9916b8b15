#!/usr/bin/env python3
import argparse
import re
import sys

# repair may leave buffers, delay cells and inverter pairs on a scan path
BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv)")
WIDTH = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class NetlistError(Exception):
    pass


def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}        # vector name -> (msb, lsb)
        self.inputs = []        # port bits
        self.outputs = []
        self.instances = []     # (cell, name, {pin: [bits]})
        self.aliases = []       # (left bit, right bit) from assign

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bBhHdD]", expression):
            return ["<constant>"]
        name = bit_name(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            name = re.match(r"module\s+(\S+?)\s*\(", statement + "(").group(1)
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {statement[:60]}")
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1] if len(words) > 1 else ""
            width = WIDTH.search(rest)
            rest = WIDTH.sub("", rest)
            for name in split_top(rest):
                name = bit_name(name)
                if width:
                    module.widths[name] = (int(width.group(1)), int(width.group(2)))
                if keyword in ("input", "output"):
                    target = module.inputs if keyword == "input" else module.outputs
                    target.extend(module.bits(name))
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            for a, b in zip(module.bits(left), module.bits(right)):
                module.aliases.append((a, b))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, body = match.group(1), bit_name(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection, re.S)
            if not pin:
                raise NetlistError(f"{path}: connection not understood in {name}: {connection[:60]}")
            pins[pin.group(1)] = module.bits(pin.group(2))
        module.instances.append((cell, name, pins))
    return modules


class Graph:
    """Loads of every net of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for a, b in module.aliases:
            self.union(a, b)
        self.loads = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (cell, name, pin, index, len(bits))
                    if pin in ("Q", "X", "Y", "Q_N", "L_HI", "L_LO"):
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.pins = {}
        for cell, name, pins in module.instances:
            self.pins[name] = (cell, pins)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def scan_successor(graph, net, block_ports, partition):
    """The one scan element that a net reaches through buffers."""
    found = []
    pending = [graph.find(net)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in block_ports:
            if graph.find(port) == net:
                found.append(("port", port))
        for cell, name, pin, index, width in graph.loads.get(net, []):
            if pin == "SCD":
                found.append(("flop", name))
            elif BUFFER.match(cell) and pin == "A":
                outputs = graph.pins[name][1]
                pending.append(graph.find((outputs.get("X") or outputs["Y"])[0]))
            elif cell == partition and pin == "scan_in":
                found.append(("partition", name, width - 1 - index))
    if len(found) != 1:
        raise NetlistError(f"net {net} reaches {len(found)} scan elements: {found[:4]}")
    return found[0]


def walk(graph, start, ends, partition, inner=None):
    """Flops from a start net to one of the end ports; returns (end, flops)."""
    flops = []
    net = start
    for _ in range(200000):
        element = scan_successor(graph, net, ends, partition)
        if element[0] == "port":
            return element[1], flops
        if element[0] == "flop":
            cell, pins = graph.pins[element[1]]
            flops.append(element[1])
            net = pins["Q"][0]
            continue
        _, name, bit = element
        inner_graph = inner
        end, inner_flops = walk(inner_graph, f"scan_in[{bit}]", inner_graph.scan_outputs, None)
        flops.extend(f"{name}/{flop}" for flop in inner_flops)
        out_bit = int(re.search(r"\[(\d+)\]$", end).group(1))
        bits = graph.pins[name][1]["scan_out"]
        net = bits[len(bits) - 1 - out_bit]
    raise NetlistError(f"chain from {start} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="mca_top")
    parser.add_argument("--partition", default="mca_antenna")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = parse(args.top_netlist)[args.top]
        partition = parse(args.partition_netlist)[args.partition]
        inner = Graph(partition)
        inner.scan_outputs = [bit for bit in partition.outputs if bit.startswith("scan_out[")]
        graph = Graph(top)
        outputs = [bit for bit in top.outputs if bit.startswith("scan_out[")]
        inputs = sorted((bit for bit in top.inputs if bit.startswith("scan_in[")),
                        key=lambda bit: int(bit[8:-1]))
        if not inputs:
            raise NetlistError("the top has no scan_in port")
        lines = []
        for port in inputs:
            chain = int(port[8:-1])
            end, flops = walk(graph, port, outputs, args.partition, inner)
            if end != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {end}")
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            print(f"chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}")
            lines.append(f"{chain} {len(flops)}")
    except (NetlistError, KeyError) as error:
        print(f"ERROR: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
