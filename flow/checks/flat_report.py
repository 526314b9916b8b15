#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MODES = ("func", "scan_shift")
EDGE_MODE = "edges"
CORNERS = ("slow", "fast")
PARTITIONS = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
CLOCKS = ("clk", "ring_clk")

# CLOCK BUDGETS (ns)
# The top branches must lie in the source latency window of the partition's constraints.
BRANCH_SPREAD_MOST = 0.2
PARTITION_INSERTION_MOST = 2.7
BLOCK_INSERTION_MOST = 5.1
SKEW_MOST = 0.8
REVIEW_WINDOW = (4.3, 5.1)      # slow corner, main clock only
REVIEW_CLOCK = "clk"

# UNANNOTATED DRIVERS
# Reasons that the session checks for a driver without parasitics. Any other driver
# has lost its parasitics.
DRIVER_REASONS = {"unloaded": "nothing else on its net", "tie": "a cell without inputs, a constant"}
DRIVER_LISTED_MOST = 40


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


def read_latency(path):
    """Early and late source latency of the partition's clock."""
    latency = {}
    statement = re.compile(r"^set_clock_latency\s+-source\s+-(early|late)\s+([\d.]+)\s")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line.strip())
            if match:
                latency[match.group(1)] = float(match.group(2))
    if set(latency) != {"early", "late"}:
        raise ReportError(f"no early and late source latency found in {path}")
    return latency["early"], latency["late"]


def read_session(path):
    session = {"ports": [], "sinks": {}, "partitions": {}, "edges": [], "drivers": []}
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
        elif kind == "annotation" and len(words) == 7 and words[1::2] == ["unannotated", "partial", "spares"]:
            session["unannotated"] = int(words[2])
            session["partial"] = int(words[4])
            session["spares"] = int(words[6])
        elif kind == "spare" and len(words) == 6 and words[1] == "cells":
            session["spare_cells"] = (int(words[2]), int(words[4]))
        elif kind == "driver" and len(words) == 4 and words[2] in ("none", "part") \
                and (words[3] in DRIVER_REASONS or words[3] == "missing"):
            session["drivers"].append({"pin": words[1], "extent": words[2], "reason": words[3]})
        elif kind == "slack" and len(words) == 7:
            session["setup"] = (float(words[2]), float(words[3]))
            session["hold"] = (float(words[5]), float(words[6]))
        elif kind == "port" and len(words) == 7:
            session["ports"].append({
                "partition": words[1], "bit": words[2], "direction": words[3],
                "setup": None if words[4] == "none" else float(words[4]),
                "hold": None if words[5] == "none" else float(words[5]),
                "outside": int(words[6])})
        elif kind == "edge" and len(words) == 5:
            session["edges"].append({
                "port": words[1], "direction": words[2],
                "setup": None if words[3] == "none" else float(words[3]),
                "hold": None if words[4] == "none" else float(words[4])})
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
    for key in ("name", "tree", "unannotated", "spare_cells", "setup", "hold"):
        if key not in session:
            raise ReportError(f"{path} has no {key} line")
    if not session["ports"]:
        raise ReportError(f"{path} has no port lines")
    if session["spares"] + len(session["drivers"]) != session["unannotated"] + session["partial"]:
        raise ReportError(f"{path}: {session['spares']} spares and {len(session['drivers'])} drivers listed "
                          f"for {session['unannotated']} unannotated and {session['partial']} partial drivers")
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
        if mode == EDGE_MODE:
            continue
        for side in ("setup", "hold"):
            worst, total = session[side]
            results.add(f"{side} WNS", mode, corner, "block", f"{worst:.3f}", ">= 0", worst >= 0)
            results.add(f"{side} TNS", mode, corner, "block", f"{total:.3f}", "= 0", total >= 0)


def judge_annotation(results, sessions):
    """Every driver without parasitics is a free spare's output or has a reason that the session checked."""
    for (mode, corner), session in sessions.items():
        missing = [driver for driver in session["drivers"] if driver["reason"] == "missing"]
        listed = len(session["drivers"]) - len(missing)
        results.add("unannotated drivers", mode, corner, "block",
                    f"{len(missing)} missing, {listed} listed, {session['spares']} spare outputs left out",
                    "none missing", not missing)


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


def edge_of(port):
    return "west" if port.startswith("ant") else "east"


def judge_edges(results, sessions):
    """Worst setup and hold of each edge against the neighbours' clock."""
    for corner in CORNERS:
        session = sessions[(EDGE_MODE, corner)]
        if not session["edges"]:
            raise ReportError(f"the {EDGE_MODE} {corner} session has no edge lines")
        for edge in ("west", "east"):
            ports = [port for port in session["edges"] if edge_of(port["port"]) == edge]
            for side in ("setup", "hold"):
                values = [port[side] for port in ports if port[side] is not None]
                if not values:
                    results.add(f"edge {side}", EDGE_MODE, corner, edge, "no path", ">= 0", False)
                    continue
                worst = min(values)
                results.add(f"edge {side}", EDGE_MODE, corner, edge, f"{worst:.3f}", ">= 0", worst >= 0)


def judge_clocks(results, sessions, window, notes):
    branch_least, branch_most = window
    for (mode, corner), session in sessions.items():
        if mode == EDGE_MODE:
            continue
        if session["tree"] is not None:
            for item in ("top branch", "top branch spread", "partition insertion",
                         "block insertion", "skew"):
                results.add(item, mode, corner, "block", "no clock tree", "", False)
            if corner == "slow":
                results.add("insertion window", mode, corner, "block", "no clock tree", "", False)
            continue
        entries = []
        for partition in PARTITIONS:
            figures = session["partitions"].get(partition)
            if figures is None:
                results.add("top branch", mode, corner, partition, "not measured", "", False)
                continue
            entry, _, latest = figures
            entries.append(entry)
            if corner == "slow":
                results.add("top branch", mode, corner, partition, f"{entry:.3f}",
                            f"{branch_least} to {branch_most}", branch_least <= entry <= branch_most)
            else:
                notes.append(("top branch", mode, corner, partition, f"{entry:.3f}"))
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
            if clock == REVIEW_CLOCK and mode == "func":
                low, high = REVIEW_WINDOW
                if corner == "slow":
                    results.add("insertion window", mode, corner, clock,
                                f"{earliest:.3f} to {latest:.3f} (margins {earliest - low:.3f} and {high - latest:.3f})",
                                f"{low} to {high}", low <= earliest and latest <= high)
                else:
                    notes.append(("insertion", mode, corner, clock, f"{earliest:.3f} to {latest:.3f}"))


def write_rst(path, results, table, sessions, budgets_path, parasitics, figures, neighbour, period):
    lines = ["Flat timing", "===========", "",
             f"Both levels linked as one hierarchy, parasitics {parasitics}"
             + (f", clk at {period} ns." if period else "."), ""]
    lines += ["Worst slack", "-----------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup WNS (ns)", "     - Setup TNS (ns)",
              "     - Hold WNS (ns)", "     - Hold TNS (ns)", "     - Unannotated drivers",
              "     - Spare outputs left out"]
    for (mode, corner), session in sessions.items():
        if mode == EDGE_MODE:
            continue
        lines += [f"   * - {mode}", f"     - {corner}", f"     - {session['setup'][0]:.3f}",
                  f"     - {session['setup'][1]:.3f}", f"     - {session['hold'][0]:.3f}",
                  f"     - {session['hold'][1]:.3f}", f"     - {session['unannotated'] + session['partial']}",
                  f"     - {session['spares']}"]
    lines += ["", "Unannotated drivers", "-------------------", "",
              "Every driver without parasitics but the open outputs of free spare cells is listed "
              "with the reason that its session checked, or as missing, which fails.", ""]
    counts = sorted({session["spare_cells"] for session in sessions.values()})
    lines += ["Spare cells found in the linked design: " + ", ".join(
        f"{free} free and {taken} taken" for free, taken in counts)
        + ("" if len(counts) == 1 else " (the sessions differ)") + ".", ""]
    drivers = {}
    for (mode, corner), session in sessions.items():
        for driver in session["drivers"]:
            drivers.setdefault((driver["pin"], driver["extent"], driver["reason"]), []).append(f"{mode} {corner}")
    if not drivers:
        lines += ["No other driver is without parasitics.", ""]
    else:
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Driver", "     - Parasitics",
                  "     - Reason", "     - Sessions"]
        ordered = sorted(drivers.items(), key=lambda item: (item[0][2] != "missing", item[0][0]))
        for (pin, extent, reason), names in ordered[:DRIVER_LISTED_MOST]:
            lines += [f"   * - ``{pin}``", f"     - {extent}",
                      f"     - {DRIVER_REASONS.get(reason, 'missing')}",
                      f"     - {len(names)} of {len(sessions)}"]
        if len(ordered) > DRIVER_LISTED_MOST:
            lines += ["", f"{len(ordered) - DRIVER_LISTED_MOST} more are listed in the session reports."]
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
    lines += ["", "Edges", "-----", "",
              f"Worst bit of the west and east edges against the neighbours' clock, "
              f"at a latency of {neighbour}.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Edge", "     - Corner",
              "     - Setup (ns)", "     - Hold (ns)"]
    for corner in CORNERS:
        for edge in ("west", "east"):
            ports = [port for port in sessions[(EDGE_MODE, corner)]["edges"] if edge_of(port["port"]) == edge]
            cells = []
            for side in ("setup", "hold"):
                values = [port[side] for port in ports if port[side] is not None]
                cells.append(f"{min(values):.3f}" if values else "none")
            lines += [f"   * - {edge}", f"     - {corner}", f"     - {cells[0]}", f"     - {cells[1]}"]
    lines += ["", "Clock insertion", "---------------", ""]
    for (mode, corner), session in sessions.items():
        if session["tree"] is not None:
            lines.append(f"- {mode}, {corner}: no clock tree ({session['tree']})")
    lines.append("")
    lines.append("Figures that no limit holds at this corner:")
    lines.append("")
    for item, mode, corner, where, value in figures:
        lines.append(f"- {item}, {mode}, {corner}, {where}: {value} ns")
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
    parser.add_argument("--neighbour", required=True, help="the neighbours' latency by corner, as text")
    parser.add_argument("--period", help="clk in ns, as the sessions timed it")
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.budgets)
        window = read_latency(args.budgets)
        sessions = {}
        for mode in MODES + (EDGE_MODE,):
            for corner in CORNERS:
                path = os.path.join(args.reports, f"{mode}_{corner}.rpt")
                if not os.path.exists(path):
                    raise ReportError(f"{path} is missing")
                sessions[(mode, corner)] = read_session(path)
                if sessions[(mode, corner)]["name"] != (mode, corner):
                    raise ReportError(f"{path} holds session {sessions[(mode, corner)]['name']}")
        results = Results()
        judge_slack(results, sessions)
        judge_annotation(results, sessions)
        table = judge_ports(results, sessions, budgets)
        figures = []
        judge_clocks(results, sessions, window, figures)
        judge_edges(results, sessions)
    except (ReportError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    write_rst(args.rst, results, table, sessions, args.budgets, args.parasitics, figures, args.neighbour,
              args.period)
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
