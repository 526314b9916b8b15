#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

KIT = "ihp-sg13g2"
SUPPLY_V = 1.2
FREQUENCY_HZ = 1e6

DECK = """* {cell} between VDD and VSS, typical corner
.lib cornerMOSlv.lib mos_tt
.include {netlist}
.temp 25
VDD vdd 0 DC {supply} AC 1
X1 vdd 0 {cell}
.control
ac lin 1 {frequency} {frequency}
let capacitance = -imag(i(vdd)) / (2 * pi * frequency)
print capacitance
.endc
.end
"""


def measure(cell, folder, pdk_root):
    netlist = os.path.join(pdk_root, KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    deck = os.path.join(folder, f"{cell}.sp")
    with open(deck, "w") as handle:
        handle.write(DECK.format(cell=cell, netlist=netlist, supply=SUPPLY_V, frequency=FREQUENCY_HZ))
    environment = dict(os.environ, PDK_ROOT=pdk_root, PDK=KIT)
    result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                            capture_output=True, text=True, timeout=120)
    with open(os.path.join(folder, f"{cell}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    match = re.search(r"^capacitance\s*=\s*(\S+?),", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise RuntimeError(f"{cell}: ngspice gave no capacitance (exit {result.returncode}), see {folder}/{cell}.log")
    farads = float(match.group(1))
    if not 0 < farads < 1e-12:
        raise RuntimeError(f"{cell}: {farads:g} F is no decap's capacitance")
    return farads * 1e15


def decap_counts(report):
    with open(report) as handle:
        for line in handle:
            if line.startswith("decaps "):
                words = line.split()[1:]
                return {cell: int(count) for cell, count in zip(words[0::2], words[1::2])}
    raise RuntimeError(f"{report} has no decaps line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--levels", nargs="*", default=[], help="LEVEL=final_cells.rpt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "")
    init = os.path.join(pdk_root, KIT, "libs.tech/ngspice/.spiceinit")
    os.makedirs(args.out, exist_ok=True)
    lines = []
    try:
        shutil.copy(init, os.path.join(args.out, ".spiceinit"))
        per_cell = {cell: measure(cell, args.out, pdk_root) for cell in args.cells}
        for cell, femtofarads in per_cell.items():
            lines.append(f"cell {cell} {femtofarads:.2f} fF")
        for entry in args.levels:
            level, report = entry.split("=", 1)
            counts = decap_counts(report)
            missing = set(counts) - set(per_cell)
            if missing:
                raise RuntimeError(f"{report}: no capacitance for {' '.join(sorted(missing))}")
            total = sum(count * per_cell[cell] for cell, count in counts.items())
            parts = ", ".join(f"{count} {cell}" for cell, count in counts.items())
            lines.append(f"level {level} {total / 1e6:.4f} nF from {parts}")
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        return 1
    with open(os.path.join(args.out, "capacitance.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
