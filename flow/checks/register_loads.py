#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

REGISTER_CELLS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                  "$dffsr", "$dffsre"}
GATE_MODULE = "mca_clock_gate"
LOAD_LINE = re.compile(r"^LOAD (\S+) (\d+) (\d+) (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)$")


class LoadError(Exception):
    pass


# REGISTERS
# The RTL is elaborated flat with the clock gate wrapper kept as a black box. A
# register is the declared name that holds its flop bits, all bits together.
def elaborate(top, files, liberty, folder):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "registers.json")
    script = "; ".join([
        f"read_liberty -lib {' '.join(liberty)}",
        f"read_slang --disable-instance-caching --blackboxed-module {GATE_MODULE} {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(folder, "elaborate.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    if result.returncode != 0:
        raise LoadError(f"elaboration failed (exit {result.returncode}), see {log}")
    with open(netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        raise LoadError(f"{netlist}: no module {top}")
    return module


def registers(module, skip):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    gate_of = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == GATE_MODULE:
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        gate_of[bit] = cell_name

    found = {}
    clocks = defaultdict(set)
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTER_CELLS:
            continue
        # the elaborator names each register's cell after the variable that it drives
        declared = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else ""
        while declared not in module["netnames"] and re.search(r"\[\d+\]$", declared):
            declared = re.sub(r"\[\d+\]$", "", declared)
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit)
            if declared in module["netnames"] and declared in (candidates or []):
                name = declared
            elif candidates:
                name = max(candidates, key=lambda candidate: candidate.count("."))
            else:
                raise LoadError(f"{cell_name}: a flop bit with no declared name")
            found.setdefault(name, set()).add(bit)
            clocks[name].update(gate_of.get(clock, "") for clock in cell["connections"]["CLK"])
    gates = sorted(name for name, cell in module["cells"].items() if cell["type"] == GATE_MODULE)
    keep = lambda name: not (skip and re.match(skip, name))
    table = [(name, len(module["netnames"][name]["bits"]), len(bits), " ".join(sorted(clocks[name] - {""})))
             for name, bits in sorted(found.items()) if keep(name)]
    return table, [name for name in gates if keep(name)]


def reference(name):
    return ".".join(f"\\{part} " if "[" in part and not re.fullmatch(r"\w+\[\d+\]", part) else part
                    for part in name.split("."))


def write_probe(path, table, gates, top):
    lines = [
        "// Counts the clk cycles in which each register changes, and each clock gate's enabled cycles.",
        "module register_loads_probe (",
        "    input logic clk",
        ");",
        "",
        f"    longint cycles = 0;",
        f"    longint changes [{len(table)}];",
        f"    longint enabled [{max(len(gates), 1)}];",
        "",
    ]
    for index, (name, width, _, _) in enumerate(table):
        lines.append(f"    logic [{width - 1}:0] last_{index};")
    lines += ["", "    initial begin",
              "        foreach (changes[i]) changes[i] = 0;",
              "        foreach (enabled[i]) enabled[i] = 0;",
              "    end", "",
              "    always @(posedge clk) begin"]
    for index, (name, width, _, _) in enumerate(table):
        lines.append(f"        begin logic [{width - 1}:0] now; now = {{>>{{{reference(name)}}}}};"
                     f" if (cycles > 0 && now !== last_{index}) changes[{index}]++; last_{index} = now; end")
    for index, name in enumerate(gates):
        lines.append(f"        if ({reference(name)}.enable === 1'b1) enabled[{index}]++;")
    lines += ["        cycles++;", "    end", "", "    final begin"]
    for index, (name, width, flops, _) in enumerate(table):
        lines.append(f'        $display("LOAD {name} {flops} %0d %0d", changes[{index}], cycles - 1);')
    for index, name in enumerate(gates):
        lines.append(f'        $display("GATE {name} %0d %0d", enabled[{index}], cycles);')
    lines += ["    end", "", "endmodule", "",
              f"bind {top} register_loads_probe u_register_loads_probe (.clk(clk));", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# REPORT
def unit_of(name, partition):
    parts = name.split(".")
    if parts[0] == partition and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if len(parts) > 1 else "top"


def report(log, expected, out, partition):
    loads, gates = {}, {}
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        raise LoadError(f"{log}: the testbench did not pass")
    for line in text.splitlines():
        match = LOAD_LINE.match(line)
        if match:
            loads[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
        match = GATE_LINE.match(line)
        if match:
            gates[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    with open(expected) as handle:
        listed = json.load(handle)
    gated = {entry[0]: entry[3] for entry in listed["registers"]}
    missing = [name for name in gated if name not in loads] + \
              [name for name in listed["gates"] if name not in gates]
    if missing:
        raise LoadError(f"{log}: no count for {len(missing)} registers or gates, such as {missing[0]}")
    cycles = {count[2] for count in loads.values()}
    if len(cycles) != 1 or 0 in cycles:
        raise LoadError(f"{log}: the registers were counted over differing or no cycles")
    cycles = cycles.pop()

    units = defaultdict(list)
    for name, (flops, changes, _) in loads.items():
        rate = changes / cycles
        units[unit_of(name, partition)].append({"register": name, "flops": flops, "changes": changes,
                                                "rate": rate, "idle_flops": flops * (1 - rate),
                                                "gate": gated.get(name, "")})
    summary = {}
    for unit, entries in units.items():
        entries.sort(key=lambda entry: (bool(entry["gate"]), -entry["idle_flops"]))
        free = [entry for entry in entries if not entry["gate"]]
        summary[unit] = {"flops": sum(entry["flops"] for entry in entries),
                         "gated_flops": sum(entry["flops"] for entry in entries if entry["gate"]),
                         "idle_flops": sum(entry["idle_flops"] for entry in free),
                         "registers": entries}
    duty = [{"gate": name, "enabled": enabled, "cycles": total, "duty": enabled / total}
            for name, (enabled, total) in sorted(gates.items())]
    result = {"cycles": cycles, "units": dict(sorted(summary.items(), key=lambda item: -item[1]["idle_flops"])),
              "gates": duty}
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "register_loads.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(out, "register_loads.rst"), "w") as handle:
        handle.write(tables(result))
    for unit, entry in result["units"].items():
        print(f"{unit}: {entry['flops']} flops, {entry['gated_flops']} gated, "
              f"{entry['idle_flops']:.0f} of the others hold in an average cycle")
    return result


def tables(result, shown=5):
    def table(title, header, rows):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            for position, value in enumerate(row):
                lines.append(f"   {'*' if position == 0 else ' '} - {value}")
        return "\n".join(lines) + "\n"

    out = [f"Generated by flow/checks/register_loads.py from the RTL testbench's workload run, "
           f"{result['cycles']:,} clk cycles.", ""]
    total = sum(entry["flops"] for entry in result["units"].values())
    rows = [[f"``{unit}``", f"{entry['flops']}", f"{entry['gated_flops']}", f"{entry['idle_flops']:.0f}",
             f"{100 * entry['idle_flops'] / (entry['flops'] - entry['gated_flops']):.0f}%"
             if entry["flops"] > entry["gated_flops"] else "", f"{len(entry['registers'])}"]
            for unit, entry in result["units"].items()]
    rows.append(["all", f"{total}", f"{sum(entry['gated_flops'] for entry in result['units'].values())}",
                 f"{sum(entry['idle_flops'] for entry in result['units'].values()):.0f}", "", ""])
    out.append(table("Flops by unit: behind a clock gate in the RTL, and of the others those that hold their "
                     "value in an average clk cycle",
                     ["Unit", "Flops", "Gated", "Ungated holding", "Share of ungated", "Registers"], rows))
    rows = []
    for unit, entry in result["units"].items():
        for register in [register for register in entry["registers"] if not register["gate"]][:shown]:
            rows.append([f"``{unit}``", f"``{register['register'].split('.', unit.count('.') + 1)[-1]}``",
                         f"{register['flops']}", f"{100 * register['rate']:.2f}%", f"{register['idle_flops']:.0f}"])
    out.append(table(f"Ungated registers that a perfect gate would stop most, the first {shown} of each unit: "
                     f"flops, share of clk cycles in which the register changes, and flops x (1 - that share)",
                     ["Unit", "Register", "Flops", "Changes", "Holding"], rows))
    if result["gates"]:
        rows = [[f"``{gate['gate']}``", f"{gate['enabled']:,}", f"{100 * gate['duty']:.2f}%"] for gate in result["gates"]]
        out.append(table("Clock gate enables over the workload", ["Gate", "Enabled cycles", "Duty"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("--top", default="mca_top")
    probe.add_argument("--design", default="design.json")
    probe.add_argument("--liberty", nargs="+", required=True)
    probe.add_argument("--skip", default=r"u_ant[1-9]\.")
    probe.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--log", required=True)
    summary.add_argument("--out", required=True)
    summary.add_argument("--partition", default="u_ant0")
    args = parser.parse_args()

    try:
        if args.command == "probe":
            with open(args.design) as handle:
                files = json.load(handle)["files"]
            module = elaborate(args.top, files, args.liberty, args.out)
            table, gates = registers(module, args.skip)
            if not table:
                raise LoadError("no registers found")
            write_probe(os.path.join(args.out, "register_loads_probe.sv"), table, gates, args.top)
            with open(os.path.join(args.out, "registers.list"), "w") as handle:
                json.dump({"registers": table, "gates": gates}, handle, indent=1)
            print(f"{len(table)} registers, {sum(entry[2] for entry in table)} flops and {len(gates)} clock gates probed")
        else:
            report(args.log, os.path.join(args.out, "registers.list"), args.out, args.partition)
    except (LoadError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
