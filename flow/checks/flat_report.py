#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MODES = ("func", "scan_shift")
CORNERS = ("slow", "fast")
PARTITIONS = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
CLOCKS = ("clk", "ring_clk")

# CLOCK BUDGETS (ns)
BRANCH_MOST = 2.4
BRANCH_SPREAD_MOST = 0.2
PARTITION_INSERTION_MOST = 2.7
BLOCK_INSERTION_MOST = 5.1
SKEW_MOST = 0.8
REVIEW_WINDOW = (4.3, 5.1)      # slow corner, main clock only
REVIEW_CLOCK = "clk"


class ReportError(Exception):
    pass


def sdc_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def read_budgets(path):
    """Outside max delay of every port pattern of the partition's constraints."""
    budgets = []
    statement = re.compile(
        r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-max\s+([\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line.strip())
            if match:
                for pattern in match.group(3).strip("{}").split():
                    budgets.append((match.group(1), sdc_pattern(pattern), pattern, float(match.group(2))))
    if not budgets:
        raise ReportError(f"no port budget found in {path}")
    return budgets


def read_session(path):
    session = {"ports": [], "sinks": {}, "partitions": {}}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ReportError(f"{path} is cut short")
    for words in lines[:-1]:
        kind = words[0]
        if kind == "session" and len(words) == 3:
            session["name"] = (words[1], words[2])
        elif kind == "tree" and words[1] == "built":
            session["tree"] = None
        elif kind == "tree" and words[1] == "none":
            session["tree"] = " ".join(words[2:])
        elif kind == "annotation":
            session["unannotated"] = int(words[2])
        elif kind == "slack" and len(words) == 7:
            session["setup"] = (float(words[2]), float(words[3]))
            session["hold"] = (float(words[5]), float(words[6]))
        elif kind == "port" and len(words) == 7:
            session["ports"].append({
                "partition": words[1], "bit": words[2], "direction": words[3],
                "setup": None if words[4] == "none" else float(words[4]),
                "hold": None if words[5] == "none" else float(words[5]),
                "outside": int(words[6])})
        elif kind == "sinks" and len(words) == 5:
            session["sinks"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif kind == "sinks" and len(words) == 3:
            session["sinks"][words[1]] = (0, None, None)
        elif kind == "partition" and len(words) == 5:
            session["partitions"][words[1]] = tuple(float(word) for word in words[2:])
        elif kind == "partition" and len(words) == 3:
            session["partitions"][words[1]] = None
        else:
            raise ReportError(f"{path}: line not understood: {' '.join(words)}")
    for key in ("name", "tree", "unannotated", "setup", "hold"):
        if key not in session:
            raise ReportError(f"{path} has no {key} line")
    if not session["ports"]:
        raise ReportError(f"{path} has no port lines")
    return session


class Results:
    def __init__(self):
        self.rows = []

    def add(self, item, mode, corner, where, value, limit, passed):
        self.rows.append({"item": item, "mode": mode, "corner": corner, "where": where,
                          "value": value, "limit": limit, "verdict": "PASS" if passed else "FAIL"})

    @property
    def misses(self):
        return [row for row in self.rows if row["verdict"] == "FAIL"]


def judge_slack(results, sessions):
    for (mode, corner), session in sessions.items():
        for side in ("setup", "hold"):
            worst, total = session[side]
            results.add(f"{side} WNS", mode, corner, "block", f"{worst:.3f}", ">= 0", worst >= 0)
            results.add(f"{side} TNS", mode, corner, "block", f"{total:.3f}", "= 0", total >= 0)


def judge_ports(results, sessions, budgets):
    """Worst bit of each port bus in each instance; setup at slow, hold at fast, func mode."""
    setup = sessions[("func", "slow")]["ports"]
    hold = {(port["partition"], port["bit"]): port for port in sessions[("func", "fast")]["ports"]}
    table = {}
    for port in setup:
        bus = re.sub(r"\[\d+\]$", "", port["bit"])
        budget = None
        for direction, pattern, _, value in budgets:
            if direction == port["direction"] and pattern.match(port["bit"]):
                budget = value
        key = (port["partition"], port["bit"])
        if key not in hold:
            raise ReportError(f"port {port['partition']}/{port['bit']} missing at the fast corner")
        entry = table.setdefault(bus, {"direction": port["direction"], "budget": budget, "cells": {}})
        cell = entry["cells"].setdefault(port["partition"], {"setup": None, "hold": None, "notes": set()})
        for side, value in (("setup", port["setup"]), ("hold", hold[key]["hold"])):
            if value is None:
                cell["notes"].add("open at the top" if port["outside"] <= 1 else f"no {side} path")
                if entry["budget"] is None:
                    cell["notes"] = {"not timed"}
            elif cell[side] is None or value < cell[side]:
                cell[side] = value
    for bus, entry in table.items():
        for partition, cell in entry["cells"].items():
            judged = entry["budget"] is not None
            for side, corner in (("setup", "slow"), ("hold", "fast")):
                value = cell[side]
                missing = f"no {side} path" in cell["notes"]
                if not judged or (value is None and not missing):
                    continue
                passed = (value is not None and value >= 0 and not missing)
                results.add(f"port {side}", "func", corner, f"{partition}/{bus}",
                            "none" if value is None else f"{value:.3f}", ">= 0", passed)
    return table


def judge_clocks(results, sessions):
    for (mode, corner), session in sessions.items():
        if session["tree"] is not None:
            for item in ("top branch", "top branch spread", "partition insertion",
                         "block insertion", "skew"):
                results.add(item, mode, corner, "block", "no clock tree", "", False)
            if corner == "slow":
                results.add("review window", mode, corner, "block", "no clock tree", "", False)
            continue
        entries = []
        for partition in PARTITIONS:
            figures = session["partitions"].get(partition)
            if figures is None:
                results.add("top branch", mode, corner, partition, "not measured", "", False)
                continue
            entry, _, latest = figures
            entries.append(entry)
            results.add("top branch", mode, corner, partition, f"{entry:.3f}",
                        f"<= {BRANCH_MOST}", entry <= BRANCH_MOST)
            results.add("partition insertion", mode, corner, partition, f"{latest - entry:.3f}",
                        f"<= {PARTITION_INSERTION_MOST}", latest - entry <= PARTITION_INSERTION_MOST)
        if entries:
            spread = max(entries) - min(entries)
            results.add("top branch spread", mode, corner, "u_ant0 to u_ant3", f"{spread:.3f}",
                        f"<= {BRANCH_SPREAD_MOST}", spread <= BRANCH_SPREAD_MOST and len(entries) == 4)
        for clock in CLOCKS:
            count, earliest, latest = session["sinks"].get(clock, (0, None, None))
            if not count:
                results.add("block insertion", mode, corner, clock, "no sink", "", False)
                continue
            results.add("block insertion", mode, corner, clock, f"{latest:.3f}",
                        f"<= {BLOCK_INSERTION_MOST}", latest <= BLOCK_INSERTION_MOST)
            results.add("skew", mode, corner, clock, f"{latest - earliest:.3f}",
                        f"<= {SKEW_MOST}", latest - earliest <= SKEW_MOST)
            if corner == "slow" and clock == REVIEW_CLOCK:
                low, high = REVIEW_WINDOW
                results.add("review window", mode, corner, clock, f"{earliest:.3f} to {latest:.3f}",
                            f"{low} to {high}", low <= earliest and latest <= high)


def write_rst(path, results, table, sessions, budgets_path, parasitics):
    lines = ["Flat timing", "===========", "",
             f"Both levels linked as one hierarchy, parasitics {parasitics}.", ""]
    lines += ["Worst slack", "-----------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup WNS (ns)", "     - Setup TNS (ns)",
              "     - Hold WNS (ns)", "     - Hold TNS (ns)", "     - Unannotated drivers"]
    for (mode, corner), session in sessions.items():
        lines += [f"   * - {mode}", f"     - {corner}", f"     - {session['setup'][0]:.3f}",
                  f"     - {session['setup'][1]:.3f}", f"     - {session['hold'][0]:.3f}",
                  f"     - {session['hold'][1]:.3f}", f"     - {session['unannotated']}"]
    lines += ["", "Partition ports", "---------------", "",
              f"Worst bit of each port in each instance, func mode, setup at slow and hold at fast. "
              f"The budget is the outside delay of {budgets_path}.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Port", "     - Dir",
              "     - Budget (ns)"]
    lines += [f"     - {partition} setup / hold" for partition in PARTITIONS]
    for bus in sorted(table):
        entry = table[bus]
        budget = "none" if entry["budget"] is None else f"{entry['budget']:.1f}"
        lines += [f"   * - ``{bus}``", f"     - {entry['direction']}", f"     - {budget}"]
        for partition in PARTITIONS:
            cell = entry["cells"].get(partition)
            if cell is None:
                lines.append("     - missing")
                continue
            text = " / ".join("none" if cell[side] is None else f"{cell[side]:.3f}"
                              for side in ("setup", "hold"))
            if cell["notes"]:
                text += " (" + ", ".join(sorted(cell["notes"])) + ")"
            lines.append(f"     - {text}")
    lines += ["", "Clock insertion", "---------------", ""]
    for (mode, corner), session in sessions.items():
        if session["tree"] is not None:
            lines.append(f"- {mode}, {corner}: no clock tree ({session['tree']})")
    lines += ["", "Targets", "-------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Item", "     - Mode", "     - Corner", "     - Where", "     - Value",
              "     - Limit", "     - Verdict"]
    for row in results.rows:
        if row["item"].startswith("port ") and row["verdict"] == "PASS":
            continue
        lines += [f"   * - {row['item']}", f"     - {row['mode']}", f"     - {row['corner']}",
                  f"     - {row['where']}", f"     - {row['value']}", f"     - {row['limit']}",
                  f"     - {row['verdict']}"]
    passed = len(results.rows) - len(results.misses)
    lines += ["", f"Port rows that pass are left out of this table. "
              f"{passed} passed, {len(results.misses)} failed.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.budgets)
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.reports, f"{mode}_{corner}.rpt")
                if not os.path.exists(path):
                    raise ReportError(f"{path} is missing")
                sessions[(mode, corner)] = read_session(path)
                if sessions[(mode, corner)]["name"] != (mode, corner):
                    raise ReportError(f"{path} holds session {sessions[(mode, corner)]['name']}")
        results = Results()
        judge_slack(results, sessions)
        table = judge_ports(results, sessions, budgets)
        judge_clocks(results, sessions)
    except (ReportError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    write_rst(args.rst, results, table, sessions, args.budgets, args.parasitics)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["item", "mode", "corner", "where", "value", "limit", "verdict"])
        writer.writeheader()
        writer.writerows(results.rows)
    for row in results.misses:
        print(f"FAIL {row['item']} {row['mode']} {row['corner']} {row['where']}: {row['value']} ({row['limit']})")
    print(f"{len(results.rows) - len(results.misses)} passed, {len(results.misses)} failed")
    return 1 if results.misses else 0


if __name__ == "__main__":
    sys.exit(main())
