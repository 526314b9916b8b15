#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

CORNERS = ("slow", "fast")
EDGES = ("west", "east")
CHECKS = ("setup", "hold")
EDGE_MODE = "edges"


class ReportError(Exception):
    pass


def read_session(path, corner, period):
    """Worst slack of each edge and check, from one session of the block timed by its views."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    if not re.fullmatch(rf"session {corner} [\d.]+", lines[0]):
        raise ReportError(f"{path} does not start with the {corner} session: {lines[0]!r}")
    match = re.fullmatch(r"period clk (\d+\.\d+)", lines[1] if len(lines) > 2 else "")
    if not match:
        raise ReportError(f"{path} gives no period of clk")
    if abs(float(match.group(1)) - period) > 1e-6:
        raise ReportError(f"{path}: clk timed at {match.group(1)} ns, not {period} ns")

    figures = {}
    counts = None
    for line in lines[2:-1]:
        match = re.fullmatch(r"bit (west|east) (\S+) (input|output) (-?[\d.]+|none) (-?[\d.]+|none)", line)
        if match:
            edge, name, direction, setup, hold = match.groups()
            if "none" in (setup, hold):
                raise ReportError(f"{path}: no {'setup' if setup == 'none' else 'hold'} path through {name}")
            continue
        if line.startswith("unmet "):
            continue
        match = re.fullmatch(r"neighbours (\d+) bits (\d+) unmet (\d+)", line)
        if match:
            counts = tuple(int(group) for group in match.groups())
            continue
        match = re.fullmatch(r"edge (west|east) (setup|hold) (-?[\d.]+|none)", line)
        if match:
            edge, check, value = match.groups()
            if value == "none":
                raise ReportError(f"{path}: no {check} path through the {edge} edge")
            figures[(edge, check)] = float(value)
            continue
        raise ReportError(f"{path}: unparsed line {line!r}")

    if counts is None:
        raise ReportError(f"{path} has no neighbour count")
    registers, bits, unmet = counts
    if unmet or bits == 0 or registers != bits:
        raise ReportError(f"{path}: {registers} neighbour registers for {bits} port bits, {unmet} unmet")
    for edge in EDGES:
        for check in CHECKS:
            if (edge, check) not in figures:
                raise ReportError(f"{path} has no {check} figure of the {edge} edge")
    return figures


def read_flat(path):
    """The edge figures of the flat run, by check, corner and edge."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            item = row.get("item") or ""
            if not item.startswith("edge "):
                continue
            check = item.split()[1]
            try:
                value = float(row["value"])
            except (TypeError, ValueError):
                raise ReportError(f"{path}: unparsed row {row}") from None
            if row["mode"] != EDGE_MODE or check not in CHECKS or row["corner"] not in CORNERS \
                    or row["where"] not in EDGES:
                raise ReportError(f"{path}: unparsed row {row}")
            figures[(check, row["corner"], row["where"])] = value
    for check in CHECKS:
        for corner in CORNERS:
            for edge in EDGES:
                if (check, corner, edge) not in figures:
                    raise ReportError(f"{path} has no {check} figure of the {edge} edge at {corner}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="The block timed by its views against the flat run's edges.")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--period", type=float, required=True, help="clk in ns, as the sessions must time it")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        flat = read_flat(args.flat)
        views = {corner: read_session(os.path.join(args.reports, f"{corner}.rpt"), corner, args.period)
                 for corner in CORNERS}
    except (ReportError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    lines = [f"{'edge':6s}{'check':7s}{'corner':8s}{'views':>9s}{'flat':>9s}{'difference':>12s}  verdict"]
    failures = []
    for corner in CORNERS:
        for edge in EDGES:
            for check in CHECKS:
                mine = views[corner][(edge, check)]
                theirs = flat[(check, corner, edge)]
                difference = mine - theirs
                verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                lines.append(f"{edge:6s}{check:7s}{corner:8s}{mine:9.3f}{theirs:9.3f}{difference:+12.3f}  {verdict}")
                if verdict == "FAIL":
                    failures.append(f"FAIL {edge} {check} {corner}: views {mine:.3f}, flat {theirs:.3f} ns, "
                                    f"differ by {difference:+.3f} ns, over {args.tolerance} ns")
    lines.append(f"clk {args.period} ns, tolerance {args.tolerance} ns, slack in ns")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines + failures))
    rows = len(CORNERS) * len(EDGES) * len(CHECKS)
    print(f"{rows - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
