"""Holds every place that states the period of clk to its one definition."""

import argparse
import json
import re
import sys
from pathlib import Path

DEFINITION = re.compile(r"^\s*set ::clk_period_ns ([0-9.]+)\s*$", re.M)
SOURCE_LINE = re.compile(r"^\s*source\s+constraints/period\.tcl\s*$", re.M)
CLOCK_LINE = re.compile(r"^\s*create_clock\s.*-name\s+(clk|neighbour)\b.*$", re.M)
LITERAL_PLUSARG = re.compile(r"\+period_ns=[0-9]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--definition", required=True)
    parser.add_argument("--json", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--makefile", required=True)
    args = parser.parse_args()

    found = DEFINITION.findall(Path(args.definition).read_text())
    if len(found) != 1:
        print(f"FAIL {args.definition}: expected one 'set ::clk_period_ns NUMBER', found {len(found)}")
        return 1
    period = float(found[0])
    failures = 0
    checked = 0

    def verdict(ok, text):
        nonlocal failures, checked
        checked += 1
        if not ok:
            failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    # DESIGN CONFIGURATIONS
    for path in args.json:
        clocks = [c for c in json.loads(Path(path).read_text()).get("clocks", []) if c.get("port") == "clk"]
        verdict(len(clocks) == 1, f"{path}: one clock on port clk (found {len(clocks)})")
        for clock in clocks:
            for key in ("period_ns", "target_ns"):
                value = clock.get(key)
                verdict(isinstance(value, (int, float)) and abs(value - period) < 1e-9,
                        f"{path}: clk {key} {value} against {period}")

    # CONSTRAINTS
    for path in args.sdc:
        text = Path(path).read_text()
        verdict(len(SOURCE_LINE.findall(text)) == 1, f"{path}: sources constraints/period.tcl once")
        lines = CLOCK_LINE.findall(text)
        verdict(len(lines) >= 1, f"{path}: creates clk")
        for line in re.finditer(CLOCK_LINE, text):
            verdict("-period $::clk_period_ns" in line.group(0),
                    f"{path}: '{line.group(0).strip()}' takes the defined period")

    # SIMULATION RUNS OF THE OWN CHECKS
    literal = [n + 1 for n, line in enumerate(Path(args.makefile).read_text().splitlines())
               if LITERAL_PLUSARG.search(line)]
    verdict(not literal, f"{args.makefile}: no +period_ns with a number written out (lines {literal})")

    print(f"period: {checked - failures} of {checked} places agree with {period} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
