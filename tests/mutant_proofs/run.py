#!/usr/bin/env python3
"""Unbounded proofs that listed mutants change no output of their scope.

Each entry of the table (proofs.toml) names a mutant of the function sign-off,
a scope (a module of the RTL, with the units that the argument needs kept and
every other unit cut out), and the mutation as exact text edits of copies of
the RTL. For an entry of kind "equivalent" the script builds a miter of the
original and the mutated scope and proves, with no bound, that no output of
the scope ever differs. An entry of kind "property" proves an assertion on the
scope alone, or on an edited copy of it where the entry has edits (a bad input
of the fault table); an equivalence proof that assumes something about its
cut-out neighbours names the property entry that guarantees it.

Cut-out units become free inputs (their outputs, shared by both copies) and
compared outputs (their inputs), so the environment can do more than the real
one: a proof that passes holds in the block. Inputs that the interface holds in
functional mode (scan_en, test_mode) are held at 0. Every register starts at
zero in both copies, as they do in the sign-off's own proofs; resets then come
from the free reset pins through the design's own reset synchronizers. Clocks
are free inputs (multiclock), so asynchronous resets and the clock gates'
latches are modelled as they are.

Entries may set "multiclock = false" (one clock, no clock gate in the scope),
an engine and a depth. A proof passes only on the prover's PASS. FAIL, UNKNOWN, a time-out, an edit
that does not match the source, or any tool error fails the entry.

Usage: run.py [--table proofs.toml] --out DIR [--only NAME ...] [--timeout SECONDS]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    raise RuntimeError(message)


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def module_name(text, path):
    match = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not match:
        fail(f"{path}: no module")
    return match.group(1)


def stub(text):
    """The module's header with an empty body: a black box with its ports."""
    start = re.search(r"^\s*module\s+\w+", text, re.M).start()
    end = text.index(");", start) + 2
    return text[start:end] + "\nendmodule\n"


def apply_edits(text, edits, path):
    for edit in edits:
        count = text.count(edit["old"])
        if count != 1:
            fail(f"{path}: the edit's old text is found {count} times, not once:\n{edit['old']}")
        text = text.replace(edit["old"], edit["new"])
    return text


def write_sources(entry, variant, folder):
    """Copies of the RTL for one side: kept modules whole, the rest as stubs."""
    keep = set(entry["keep"])
    os.makedirs(folder, exist_ok=True)
    edits = {}
    copies = []
    if variant == "gate" or entry["kind"] == "property":
        for edit in entry.get("edit", []):
            edits.setdefault(edit["file"], []).append(edit)
        copies = entry.get("copy", [])
    used_edits = set()
    paths = []
    for relative in design_files():
        with open(os.path.join(ROOT, relative)) as handle:
            text = handle.read()
        name = module_name(text, relative)
        if relative in edits:
            text = apply_edits(text, edits[relative], relative)
            used_edits.add(relative)
        if name not in keep:
            text = stub(text)
        path = os.path.join(folder, os.path.basename(relative))
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    for copy in copies:
        with open(os.path.join(ROOT, copy["from"])) as handle:
            text = handle.read()
        text = apply_edits(text, copy["edit"], copy["from"])
        path = os.path.join(folder, copy["to"])
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    missing = set(edits) - used_edits
    if missing:
        fail(f"edits name files outside the design: {sorted(missing)}")
    return paths


def elaborate_commands(paths, top, name, expose, entry):
    lines = [
        "design -reset",
        f"read_verilog {os.path.join(HERE, 'gate_cell.v')}",
        f"read_slang {' '.join(paths)} --top {top} --empty-blackboxes",
        f"hierarchy -top {top}",
        "proc",
        "chformal -remove",
        "flatten",
        "opt_clean",
        f"cd {top}",
        # what is left besides internal cells is a cut-out unit or a macro
        "select -set cut c:* t:$* %d",
        "expose -evert @cut",
    ]
    if expose:
        lines.append("expose " + " ".join(f"w:{wire}" for wire in expose))
    if entry.get("compare_registers"):
        # every register but the mutated ones becomes a compared output
        # (the clock gates' latches are left out: a gate may open while its
        # registers are held in reset)
        left_out = ["*.u_cell.enable_latched"] + entry["differ"]
        lines.append("expose -dff w:* " + " ".join(f"w:{wire} %d" for wire in left_out))
    lines += [
        "cd ..",
        "opt_clean",
        "setundef -undriven -zero -init",
        f"rename {top} {name}",
        f"design -stash {name}",
    ]
    return lines


def yosys(script, folder, log):
    path = os.path.join(folder, os.path.basename(log).replace(".log", ".ys"))
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        fail(f"yosys failed (see {log}):\n{tail}")


def sanitize(port):
    return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", port)


def verilog_name(port):
    return port if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port) else f"\\{port} "


def wrapper(module, ports, entry, check):
    """The proof's top: the miter or the design, inputs held or free, the monitors."""
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    prefix = "in_" if check == "trigger" else ""
    held = {prefix + name for name in HELD_LOW}
    lines = ["module proof ("]
    port_lines = []
    for name, width in inputs:
        if name in held:
            continue
        port_lines.append(f"    input wire [{width - 1}:0] {sanitize(name)}")
    lines.append(",\n".join(port_lines))
    lines.append(");")
    connections = []
    for name, width in inputs:
        value = f"{width}'d0" if name in held else sanitize(name)
        connections.append(f"        .{verilog_name(name)}({value})")
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    for name in outputs:
        width = ports[name][1]
        lines.append(f"    wire [{width - 1}:0] {sanitize(name)};")
        connections.append(f"        .{verilog_name(name)}({sanitize(name)})")
    lines.append(f"    {module} u_checked (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    monitor = entry.get("monitor")
    if monitor:
        for key, value in monitor["signals"].items():
            width = ports[value][1]
            lines.append(f"    wire [{width - 1}:0] {key} = {sanitize(value)};")
        lines.append(monitor["verilog"])
    if check == "trigger":
        lines.append(f"    always @* assert (!{sanitize('trigger')});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def json_ports(path, module):
    with open(path) as handle:
        data = json.load(handle)
    ports = data["modules"][module]["ports"]
    return {name: (value["direction"], len(value["bits"])) for name, value in ports.items()}


def run_sby(folder, entry, timeout):
    sby = os.path.join(folder, "proof.sby")
    with open(sby, "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "multiclock " + ("on" if entry.get("multiclock", True) else "off"),
            f"timeout {timeout}",
        ] + ([f"depth {entry['depth']}"] if "depth" in entry else []) + [
            "",
            "[engines]",
            entry.get("engine", "abc &get -n; &scorr -C 10000; &put; pdr"),
            "",
            "[script]",
            "read_rtlil checked.il",
            "read_verilog -formal proof.sv",
            "prep -top proof",
            "",
            "[files]",
            "checked.il",
            "proof.sv",
            "",
        ]))
    result = subprocess.run(["sby", "-f", sby], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = None
    for line in result.stdout.splitlines():
        match = re.search(r"DONE \((\w+), rc=(\d+)\)", line)
        if match:
            status = match.group(1)
    return status or "ERROR", result.stdout


def prove(entry, out, timeout):
    folder = os.path.join(out, entry["name"])
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    top = entry["top"]
    kind = entry["kind"]
    expose = entry.get("expose", [])
    script = []
    gold = write_sources(entry, "gold", os.path.join(folder, "gold"))
    script += elaborate_commands(gold, top, "gold", expose, entry)
    if kind == "equivalent":
        if not entry.get("edit") and not entry.get("copy"):
            fail("an equivalence entry needs at least one edit")
        gate = write_sources(entry, "gate", os.path.join(folder, "gate"))
        script += elaborate_commands(gate, top, "gate", expose, entry)
        script += [
            "design -reset",
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -make_outputs gold gate checked",
            "hierarchy -top checked",
        ]
        check = "trigger"
    elif kind == "property":
        script += ["design -reset", "design -copy-from gold -as checked gold", "hierarchy -top checked"]
        check = "property"
    else:
        fail(f"unknown kind {kind}")
    script += [
        f"write_rtlil {os.path.join(folder, 'checked.il')}",
        f"write_json {os.path.join(folder, 'checked.json')}",
    ]
    yosys(script, folder, os.path.join(folder, "elaborate.log"))
    ports = json_ports(os.path.join(folder, "checked.json"), "checked")
    if check == "trigger" and "trigger" not in ports:
        fail("the miter has no trigger output")
    for key, value in entry.get("monitor", {}).get("signals", {}).items():
        if value not in ports:
            fail(f"the monitor's signal {value} is not a port of the checked module")
    with open(os.path.join(folder, "proof.sv"), "w") as handle:
        handle.write(wrapper("checked", ports, entry, check))
    return run_sby(folder, entry, timeout)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=os.path.join(HERE, "proofs.toml"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()
    with open(args.table, "rb") as handle:
        table = tomllib.load(handle)
    entries = table["proof"]
    if args.only:
        unknown = set(args.only) - {entry["name"] for entry in entries}
        if unknown:
            print(f"mutant proofs: no entries named {sorted(unknown)}")
            return 1
        entries = [entry for entry in entries if entry["name"] in args.only]
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    names = {entry["name"] for entry in entries}
    failed = 0
    proved = 0
    rows = []
    for entry in entries:
        for needed in entry.get("needs", []):
            if needed not in names:
                print(f"{entry['name']}: needs {needed}, which this run leaves out")
                failed += 1
        start = time.time()
        try:
            status, _ = prove(entry, args.out, args.timeout)
        except RuntimeError as error:
            status = "ERROR"
            print(f"{entry['name']}: {error}")
        seconds = time.time() - start
        passed = status == "PASS"
        failed += 0 if passed else 1
        proved += 1 if passed else 0
        label = "proved" if passed else f"NOT PROVED ({status})"
        rows.append(f"{entry['name']:28s} {entry['kind']:11s} {label:22s} {seconds:7.1f} s  {entry['mutant']}")
    print("\n".join(rows))
    print(f"mutant proofs: {proved} of {len(entries)} proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
