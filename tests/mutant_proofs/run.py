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

An equivalence entry with "memories = true" keeps the SRAM wrappers and models
every SRAM macro of the scope instead of comparing its pins. Both copies then
hold the same memory contents: a write in one copy must be a write in the
other, to the same address, with the same mask and masked data. Each macro
output holds between reads. A read (enable and read enable high, a write with
read enable being a write-through) loads a free value, and the same free value
in both copies when both read the same address of one port in one cycle. Before
its first read an output holds a free start value, the same in both copies.
Every other output of the scope is compared as before. This holds for any
memory contents, so a proof that passes holds with the real macros, as long
as the macros' read data depends only on the address and the contents.

"observe" names wires that such an entry exposes for its monitor only, not
compared. An equivalence entry's monitor may give "steps", an expression over
its signals that is asserted in one property with the equivalence, so that
the prover can use them on the way.

"cut" names wires of the scope to cut in both copies: the wire's driver
becomes a compared output and its readers read a new free input, the same in
both copies. A cut only widens what the proof allows, so a proof that passes
holds without it.

The sources are those of a design file, design.json by default. Its defines
decide the RTL's conditional blocks before anything else reads the copies.
Another top level's design file (--design designs/mca_top_c24.json) runs only
the entries whose "draws" name that top, with the label given there, and
"mca_top" in their top and keep lists stands for the design's top module.

Usage: run.py [--table proofs.toml] [--design FILE] --out DIR [--only NAME ...] [--timeout SECONDS]
"""

import argparse
import fnmatch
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
READER_DEFINES = {"SYNTHESIS"}   # read_slang defines it, as synthesis tools do


def fail(message):
    raise RuntimeError(message)


def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    return {"top": design["top"], "files": design["files"],
            "defines": READER_DEFINES | set(design.get("defines", []))}


BASE_TOP = read_design("design.json")["top"]


def for_design(entry, design):
    """The entry as it runs on the design's top level."""
    if design["top"] == BASE_TOP:
        return entry
    entry = dict(entry)
    entry["mutant"] = entry["draws"][design["top"]]
    rename = {BASE_TOP: design["top"]}
    entry["top"] = rename.get(entry["top"], entry["top"])
    entry["keep"] = [rename.get(name, name) for name in entry["keep"]]
    return entry


def resolve_conditionals(text, defines, path):
    """The text as the preprocessor sees it under these defines.

    Lines of a block that is left out, and the directives themselves, become
    empty lines, so that line numbers stay those of the source.
    """
    lines = []
    stack = []
    active = True
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        match = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if not match:
            if active and re.search(r"`(define|undef|include)\b", line):
                fail(f"{path}:{number}: a macro definition or include, which the copies can't follow")
            lines.append(line if active else "\n")
            continue
        directive, name = match.groups()
        if directive in ("ifdef", "ifndef"):
            taken = (name in defines) == (directive == "ifdef")
            stack.append((active, taken))
            active = active and taken
        elif not stack:
            fail(f"{path}:{number}: `{directive} without `ifdef")
        elif directive == "elsif":
            outer, taken = stack[-1]
            active = outer and not taken and name in defines
            stack[-1] = (outer, taken or name in defines)
        elif directive == "else":
            outer, taken = stack[-1]
            active = outer and not taken
            stack[-1] = (outer, True)
        else:
            active = stack.pop()[0]
        lines.append("\n")
    if stack:
        fail(f"{path}: `ifdef without `endif")
    return "".join(lines)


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


def write_sources(entry, variant, folder, design):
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
    for relative in design["files"]:
        with open(os.path.join(ROOT, relative)) as handle:
            text = resolve_conditionals(handle.read(), design["defines"], relative)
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
            text = resolve_conditionals(handle.read(), design["defines"], copy["from"])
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
        f"read_verilog {os.path.join(HERE, 'sram_boxes.v')}",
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
    if entry.get("observe"):
        lines.append("expose " + " ".join(f"w:{wire}" for wire in entry["observe"]))
    if entry.get("cut"):
        lines.append("expose -cut " + " ".join(f"w:{wire}" for wire in entry["cut"]))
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
    lines += monitor_lines(entry, {name: width for name, (_, width) in ports.items()})
    if check == "trigger":
        lines.append(f"    always @* assert (!{sanitize('trigger')} && {steps(entry)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def monitor_lines(entry, signals):
    monitor = entry.get("monitor")
    if not monitor:
        return []
    lines = []
    for key, value in monitor["signals"].items():
        lines.append(f"    wire [{signals[value] - 1}:0] {key} = {sanitize(value)};")
    lines.append(monitor["verilog"])
    return lines


def steps(entry):
    """The monitor's steps on the way, asserted in one property with the claim."""
    return f"({entry['monitor']['steps']})" if "steps" in entry.get("monitor", {}) else "1'b1"


MACRO_PINS = ("CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM", "DLY", "BIST_EN")


def macro_ports(ports):
    """The SRAM macro ports of the scope, as (instance, letter), from their cut pins."""
    found = []
    for name, (direction, _) in ports.items():
        match = re.fullmatch(r"(.+)\.([AB])_DOUT", name)
        if match and direction == "input":
            found.append((match.group(1), match.group(2)))
    for instance, letter in found:
        for pin in MACRO_PINS:
            pin_name = f"{instance}.{letter}_{pin}"
            if ports.get(pin_name, ("", 0))[0] != "output":
                fail(f"the SRAM port {instance} {letter} has no pin {pin_name}")
    return sorted(found)


def memory_miter(ports, entry):
    """Both copies side by side, every SRAM macro port modelled, all other outputs compared."""
    memories = macro_ports(ports)
    if not memories:
        fail("memories = true, but the scope has no SRAM macro")
    data_pins = {f"{instance}.{letter}_DOUT" for instance, letter in memories}
    instances = {instance for instance, _ in memories}
    macro_pins = {name for name in ports if name.rsplit(".", 1)[0] in instances}
    signals = {}
    port_lines = []
    body = []
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in data_pins:
            signals["in_" + name] = width
            if name in HELD_LOW:
                body.append(f"    wire [{width - 1}:0] {sanitize('in_' + name)} = {width}'d0;")
            else:
                port_lines.append(f"    input wire [{width - 1}:0] {sanitize('in_' + name)}")
        else:
            for side in ("gold", "gate"):
                signals[f"{side}_{name}"] = width
                body.append(f"    wire [{width - 1}:0] {sanitize(side + '_' + name)};")
    if len({sanitize(name) for name in signals}) != len(signals):
        fail("two ports of the scope have the same name in the proof wrapper")
    for side in ("gold", "gate"):
        connections = []
        for name, (direction, _) in ports.items():
            wire = sanitize("in_" + name) if direction == "input" and name not in data_pins else sanitize(f"{side}_{name}")
            connections.append(f"        .{verilog_name(name)}({wire})")
        body.append(f"    {side} u_{side} (")
        body.append(",\n".join(connections))
        body.append("    );")

    checks = []
    observed = {name for name in ports for pattern in entry.get("observe", []) if fnmatch.fnmatchcase(name, pattern)}
    for name, (direction, _) in ports.items():
        if direction == "output" and name not in macro_pins and name not in observed:
            checks.append(f"({sanitize('gold_' + name)} == {sanitize('gate_' + name)})")
    for index, (instance, letter) in enumerate(memories):
        pin = {key: {side: sanitize(f"{side}_{instance}.{letter}_{key}") for side in ("gold", "gate")}
               for key in MACRO_PINS + ("DOUT",)}
        width = ports[f"{instance}.{letter}_DOUT"][1]
        model = f"memory{index}"
        port_lines.append(f"    input wire [{width - 1}:0] {model}_gold_data")
        port_lines.append(f"    input wire [{width - 1}:0] {model}_gate_data")
        body += [
            f"    // {instance} port {letter}",
            f"    wire {model}_gold_read = {pin['MEN']['gold']} & {pin['REN']['gold']};",
            f"    wire {model}_gate_read = {pin['MEN']['gate']} & {pin['REN']['gate']};",
            f"    wire {model}_gold_write = {pin['MEN']['gold']} & {pin['WEN']['gold']};",
            f"    wire {model}_gate_write = {pin['MEN']['gate']} & {pin['WEN']['gate']};",
            f"    wire {model}_same = {model}_gold_read & {model}_gate_read"
            f" & ({pin['ADDR']['gold']} == {pin['ADDR']['gate']});",
            f"    (* anyconst *) reg [{width - 1}:0] {model}_start;",
            f"    reg {model}_gold_loaded = 1'b0;",
            f"    reg {model}_gate_loaded = 1'b0;",
            f"    reg [{width - 1}:0] {model}_gold_value = {width}'d0;",
            f"    reg [{width - 1}:0] {model}_gate_value = {width}'d0;",
            f"    always @(posedge {pin['CLK']['gold']}) begin",
            f"        if ({model}_gold_read) begin",
            f"            {model}_gold_value <= {model}_gold_data;",
            f"            {model}_gold_loaded <= 1'b1;",
            "        end",
            f"        if ({model}_gate_read) begin",
            f"            {model}_gate_value <= {model}_same ? {model}_gold_data : {model}_gate_data;",
            f"            {model}_gate_loaded <= 1'b1;",
            "        end",
            "    end",
            f"    assign {pin['DOUT']['gold']} = {model}_gold_loaded ? {model}_gold_value : {model}_start;",
            f"    assign {pin['DOUT']['gate']} = {model}_gate_loaded ? {model}_gate_value : {model}_start;",
        ]
        checks += [
            f"({pin['CLK']['gold']} == {pin['CLK']['gate']})",
            f"({pin['DLY']['gold']} == {pin['DLY']['gate']})",
            f"!{pin['BIST_EN']['gold']} && !{pin['BIST_EN']['gate']}",
            f"({model}_gold_write == {model}_gate_write)",
            f"(!{model}_gold_write || (({pin['ADDR']['gold']} == {pin['ADDR']['gate']})"
            f" && ({pin['BM']['gold']} == {pin['BM']['gate']})"
            f" && (({pin['DIN']['gold']} & {pin['BM']['gold']}) == ({pin['DIN']['gate']} & {pin['BM']['gate']}))))",
        ]
    lines = ["module proof (", ",\n".join(port_lines), ");"] + body
    lines.append("    wire equal = " + "\n        && ".join(checks) + ";")
    lines += monitor_lines(entry, signals)
    lines.append(f"    always @* assert (equal && {steps(entry)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", signals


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
        ] + ([
            # The samples of data that clk2fflogic adds would start free, and
            # differently in the two copies of a miter, which keeps the prover
            # from matching their registers. Every sampled clock and latch
            # enable starts at the level that shows no edge on the first step,
            # so those samples are written before they are read, and starting
            # them at zero changes nothing.
            "clk2fflogic",
            "setundef -init -zero c:*clk2fflogic*sample_data*",
        ] if entry.get("multiclock", True) else []) + [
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


def prove(entry, out, timeout, design):
    folder = os.path.join(out, entry["name"])
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    top = entry["top"]
    kind = entry["kind"]
    expose = entry.get("expose", [])
    script = []
    gold = write_sources(entry, "gold", os.path.join(folder, "gold"), design)
    script += elaborate_commands(gold, top, "gold", expose, entry)
    memories = entry.get("memories", False)
    if memories and kind != "equivalent":
        fail("memories = true needs an equivalence entry")
    if entry.get("observe") and not memories:
        fail("observe needs memories = true")
    if kind == "equivalent":
        if not entry.get("edit") and not entry.get("copy"):
            fail("an equivalence entry needs at least one edit")
        gate = write_sources(entry, "gate", os.path.join(folder, "gate"), design)
        script += elaborate_commands(gate, top, "gate", expose, entry)
        script += [
            "design -reset",
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
        ]
        if not memories:
            script += ["miter -equiv -flatten -make_outputs gold gate checked", "hierarchy -top checked"]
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
    if memories:
        ports = json_ports(os.path.join(folder, "checked.json"), "gold")
        if ports != json_ports(os.path.join(folder, "checked.json"), "gate"):
            fail("the two copies have different ports")
        text, signals = memory_miter(ports, entry)
    else:
        ports = json_ports(os.path.join(folder, "checked.json"), "checked")
        if check == "trigger" and "trigger" not in ports:
            fail("the miter has no trigger output")
        signals = {name: width for name, (_, width) in ports.items()}
        text = wrapper("checked", ports, entry, check)
    for key, value in entry.get("monitor", {}).get("signals", {}).items():
        if value not in signals:
            fail(f"the monitor's signal {value} is not a port of the checked module")
    with open(os.path.join(folder, "proof.sv"), "w") as handle:
        handle.write(text)
    return run_sby(folder, entry, timeout)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=os.path.join(HERE, "proofs.toml"))
    parser.add_argument("--design", default="design.json", help="design file whose top level and sources are proved")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()
    with open(args.table, "rb") as handle:
        table = tomllib.load(handle)
    design = read_design(args.design)
    entries = [for_design(entry, design) for entry in table["proof"]
               if design["top"] == BASE_TOP or design["top"] in entry.get("draws", {})]
    if not entries:
        print(f"mutant proofs: no entries for {design['top']}")
        return 1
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
            status, _ = prove(entry, args.out, args.timeout, design)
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
