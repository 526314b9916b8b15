#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LEVELS = ("partition", "top", "flat")
SESSIONS = {
    ("partition", "max"): "alone/partition_func_slow",
    ("partition", "min"): "alone/partition_func_fast",
    ("top", "max"): "alone/top_func_slow",
    ("top", "min"): "alone/top_func_fast",
    ("flat", "max"): "flat/func_slow",
    ("flat", "min"): "flat/func_fast",
}
# The flat level takes its west and east edges from the sessions against the neighbours' clock.
EDGE_SESSIONS = {"max": "flat/edges_slow", "min": "flat/edges_fast"}

CLASSES = (
    ("sram", "SRAM read paths"),
    ("butterfly", "Butterfly pipeline (twiddle and multiply)"),
    ("stages", "Read-after-write between transform stages"),
    ("mask", "Mask-loop ports"),
    ("ports", "Partition ports"),
    ("edges", "West and east edges, against the mean edge"),
    ("neighbour", "West and east edges, against the neighbours' clock"),
    ("scan", "Scan ports"),
    ("period", "Partition view minimum period"),
    ("rest", "The rest"),
)
CLASS_NAMES = dict(CLASSES)
APPLIES = {"edges": ("top", "flat"), "neighbour": ("flat",)}

MASK_PORTS = ("tap_valid", "tap_floor", "tap_power", "mask_valid", "mask_keep")
BUTTERFLY = re.compile(r"(^|/)u_fft\.(operand|twiddle|partial|product|rotated)_")
STAGES = re.compile(r"(^|/)u_fft\.(direct_word|bank_[ab]_(write_data|address|enable|write|read_enable))")
INSTANCE = re.compile(r"^u_ant[0-3]/")
EDGE_PORT = re.compile(r"^(ant[0-3]_(valid|iq|tag|ready)|res_(valid|ready|data))(\[\d+\])?$")
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")

# PATH REPORT
TIMED = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(\S.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_LINES = ("clock source latency", "clock network delay (ideal)", "clock network delay (propagated)")
OTHER_LINES = ("input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism")
CHECKS = ("library setup time", "library hold time", "library recovery time", "library removal time",
          "clock gating setup time", "clock gating hold time")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
IGNORED = re.compile(r"^(\s*|-+|\s*Delay\s+Time\s+Description|\s+\(.*\))$")
DERATE_LATE = 1.05


class ReportError(Exception):
    pass


def split_pin(name):
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return instance, pin
    return name, None


def read_paths(path):
    """Every path of a report_checks report with its lines, in order."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    paths = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            header = HEADER.match(line)
            if header:
                if header.group(1) == "Startpoint":
                    current = {"start": header.group(2).split(" (")[0], "lines": [], "where": where}
                    paths.append(current)
                elif current is None:
                    raise ReportError(f"{where}: {header.group(1)} before a startpoint")
                else:
                    current[header.group(1).lower().replace(" ", "_")] = header.group(2).split(" (")[0]
                continue
            if line.strip() in ("No paths found.", "") or line.startswith("Port bus: ") or IGNORED.match(line):
                continue
            total = TOTAL.match(line)
            if total and current is not None:
                current["lines"].append(("total", total.group(2).split(" (")[0], float(total.group(1)), None))
                if total.group(2).startswith("slack"):
                    current["slack"] = float(total.group(1))
                continue
            timed = TIMED.match(line)
            if timed and current is not None:
                current["lines"].append(("timed", timed.group(4), float(timed.group(1)), float(timed.group(2))))
                continue
            raise ReportError(f"{where}: line not understood: {line}")
    for entry in paths:
        if "slack" not in entry or "endpoint" not in entry:
            raise ReportError(f"{entry['where']}: path without endpoint or slack")
    return paths


def analyse(entry):
    """Clock arrivals, delays and the cells of one path."""
    arrival, required = [], []
    side = arrival
    for kind, text, delay, time in entry["lines"]:
        if kind == "timed" and not (PIN.match(text) or CLOCK_EDGE.match(text)
                                    or text in CLOCK_LINES + OTHER_LINES + CHECKS):
            raise ReportError(f"{entry['where']}: line not understood: {text}")
        if kind == "total":
            if text == "data arrival time":
                side = required
            continue
        side.append((text, delay, time))
    if not arrival or not required:
        raise ReportError(f"{entry['where']}: path without a launch or capture side")

    def edge_time(lines):
        match = CLOCK_EDGE.match(lines[0][0])
        if not match:
            raise ReportError(f"{entry['where']}: a side does not start at a clock edge")
        return match.group(1), lines[0][2]

    launch_clock, launch_edge = edge_time(arrival)
    capture_clock, capture_edge = edge_time(required)

    # LAUNCH CLOCK
    # The clock ends at the start register's clock pin, or before the input delay of a port.
    start_instance = entry["start"]
    data_from = None
    for index, (text, delay, time) in enumerate(arrival):
        pin = PIN.match(text)
        if text == "input external delay":
            data_from = index
            break
        if pin and split_pin(pin.group(1))[0] == start_instance and split_pin(pin.group(1))[1] is not None:
            data_from = index + 1
            break
    if data_from is None:
        raise ReportError(f"{entry['where']}: launch clock pin of {start_instance} not found")
    launch_arrival = arrival[data_from - 1][2] - launch_edge if data_from > 0 else 0.0

    # DATA
    cells, wires, external, chain = 0.0, 0.0, 0.0, []
    previous = None if arrival[data_from][0] == "input external delay" else start_instance
    for text, delay, time in arrival[data_from:]:
        if text == "input external delay":
            external += delay
            continue
        pin = PIN.match(text)
        if not pin:
            raise ReportError(f"{entry['where']}: data line not understood: {text}")
        instance, name = split_pin(pin.group(1))
        if pin.group(2) in ("in", "out"):
            if pin.group(2) == "in":
                cells += delay
            else:
                wires += delay
            previous = None
            continue
        if previous == instance:
            cells += delay
            chain.append(pin.group(2).replace("sg13g2_", ""))
        else:
            wires += delay
        previous = instance
    end_pin = PIN.match(arrival[-1][0])
    end_name = end_pin.group(1) if end_pin else arrival[-1][0]

    # CAPTURE CLOCK
    uncertainty, crpr, check, output_delay = 0.0, 0.0, 0.0, 0.0
    capture_arrival = None
    clock_ended = False
    for text, delay, time in required:
        if text == "clock uncertainty":
            uncertainty += delay
        elif text == "clock reconvergence pessimism":
            crpr += delay
        elif text in CHECKS:
            check += delay
        elif text == "output external delay":
            output_delay += delay
        elif not clock_ended:
            capture_arrival = time - capture_edge
            continue
        else:
            raise ReportError(f"{entry['where']}: capture line after the checks: {text}")
        clock_ended = True
    return {
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "period": capture_edge - launch_edge,
        "launch_arrival": launch_arrival, "capture_arrival": capture_arrival,
        "cells": cells, "wires": wires, "external": external, "output_delay": output_delay,
        "uncertainty": uncertainty, "crpr": crpr, "check": check,
        "derate": (cells + wires) * (1.0 - 1.0 / DERATE_LATE), "chain": chain, "end_pin": end_name,
        "ports": [PIN.match(text).group(1) for text, _, _ in arrival[data_from:]
                  if PIN.match(text) and PIN.match(text).group(2) in ("in", "out")],
        "pins": [PIN.match(text).group(1) for text, _, _ in arrival[data_from:] if PIN.match(text)],
        "views": [PIN.match(text).group(1) for text, _, _ in arrival[data_from:]
                  if PIN.match(text) and PIN.match(text).group(2) == "mca_antenna"],
        "start_cell": next((PIN.match(text).group(2) for text, _, _ in arrival[:data_from]
                            if PIN.match(text) and split_pin(PIN.match(text).group(1))[0] == start_instance), ""),
    }


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def classify(level, entry, figures, boundary):
    """Class and group of one path; partition ports first, then edges and scan, then the logic."""
    ports = [port for port in figures["ports"] if port != "clk"]
    partition_ports = []
    if level == "partition":
        partition_ports = ports
        ports = []
    elif level == "top":
        partition_ports = [split_pin(pin)[1] for pin in figures["views"] if split_pin(pin)[1] != "clk"]
    else:
        partition_ports = [split_pin(boundary[pin])[1] for pin in figures["pins"] if pin in boundary]
    for port in partition_ports:
        if bus(port) in MASK_PORTS:
            return "mask", bus(port)
    for port in ports:
        if EDGE_PORT.match(port):
            return "edges", re.sub(r"^ant[0-3]_", "ant*_", bus(port))
    for port in ports + partition_ports:
        if SCAN_PORT.match(port):
            return "scan", bus(port)
    if partition_ports:
        return "ports", bus(partition_ports[0])
    if figures["start_cell"].startswith("RM_IHPSG13"):
        return "sram", figures["start_cell"]
    if BUTTERFLY.search(entry["endpoint"]):
        return "butterfly", ""
    if STAGES.search(entry["endpoint"]):
        return "stages", ""
    if ports:
        return "rest", bus(ports[0])
    unit = INSTANCE.sub("", entry["endpoint"]).split(".")[0]
    return "rest", unit


def read_session(path):
    session = {"boundary": {}}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ReportError(f"{path} is cut short")
    for words in lines[:-1]:
        if words[0] == "session" and len(words) == 5:
            session["name"] = words[1:]
        elif words[0] == "period" and len(words) == 3:
            session["period"] = float(words[2])
        elif words[0] == "slack" and len(words) == 7:
            session[words[1]] = {"worst": float(words[2]), "total": float(words[3]),
                                 "failing": int(words[4]), "near": int(words[5]), "window": float(words[6])}
        elif words[0] == "boundary" and len(words) == 3:
            session["boundary"][words[1]] = words[2]
        else:
            raise ReportError(f"{path}: line not understood: {' '.join(words)}")
    for key in ("name", "period", "max", "min"):
        if key not in session:
            raise ReportError(f"{path} has no {key} line")
    return session


def read_period(path):
    """Failing minimum period checks, one a clock pin."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.startswith("Worst") or "\nViolators" not in text:
        raise ReportError(f"{path} is not a minimum period report")
    rows = []
    for line in text.split("\nViolators", 1)[1].splitlines():
        match = re.match(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \(VIOLATED\)$", line)
        if match:
            rows.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))))
        elif line.strip() and not re.match(r"^(\s*Min\s*|Pin\s+Period.*|-+)$", line):
            raise ReportError(f"{path}: line not understood: {line}")
    return rows


def session_path(root, name, suffix):
    return os.path.join(root, name + suffix)


def read_flat_ports(path, delay):
    """Worst slack of each partition port bus over the four instances, from the flat report."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    worst = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "port":
                continue
            if len(words) != 7:
                raise ReportError(f"{path}: port line not understood: {line.strip()}")
            value = words[4] if delay == "max" else words[5]
            if value == "none":
                continue
            key = bus(words[2])
            if key not in worst or float(value) < worst[key][1]:
                worst[key] = (f"{words[1]}/{words[2]}", float(value))
    if not worst:
        raise ReportError(f"{path} has no timed port line")
    return worst


def port_class(name):
    if name in MASK_PORTS:
        return "mask"
    if SCAN_PORT.match(name):
        return "scan"
    return "ports"


def collect(root):
    """Every path in the window at each level and side, with its class."""
    rows = []
    sessions = {}
    for (level, delay), name in SESSIONS.items():
        session = read_session(session_path(root, name, ".grade" if level == "flat" else ".rpt"))
        sessions[(level, delay)] = session
        sources = [(name, session, False)]
        if level == "flat":
            edge_name = EDGE_SESSIONS[delay]
            sessions[("neighbour", delay)] = read_session(session_path(root, edge_name, ".grade"))
            sources.append((edge_name, sessions[("neighbour", delay)], True))
        for source, source_session, edges_only in sources:
            paths = read_paths(session_path(root, source, f"_{delay}.rpt"))
            if len(paths) != source_session[delay]["near"]:
                raise ReportError(f"{source}: {len(paths)} paths reported for "
                                  f"{source_session[delay]['near']} endpoints in the window")
            for entry in paths:
                figures = analyse(entry)
                kind, group = classify(level, entry, figures, source_session["boundary"])
                if edges_only:
                    if kind != "edges":
                        continue
                    kind = "neighbour"
                rows.append({"level": level, "delay": delay, "session": source, "class": kind, "group": group,
                             "endpoint": figures["end_pin"], "start": entry["start"], "slack": entry["slack"],
                             "figures": figures})
        if delay == "max":
            for pin, period, least, slack in read_period(session_path(root, name, "_period.rpt")):
                rows.append({"level": level, "delay": delay, "session": name, "class": "period", "group": "",
                             "endpoint": pin, "start": pin, "slack": slack,
                             "figures": {"period": period, "least": least}})
        # The flat report's worst bit of each port bus stands for the buses outside the window.
        if level == "flat":
            for name_bus, (pin, slack) in read_flat_ports(session_path(root, name, ".rpt"), delay).items():
                rows.append({"level": level, "delay": delay, "session": name, "class": port_class(name_bus),
                             "group": name_bus, "endpoint": pin, "start": pin, "slack": slack,
                             "figures": None})
    return rows, sessions


def instance_free(name):
    return INSTANCE.sub("u_ant*/", name)


def summarise(rows, level, delay, kind):
    chosen = [row for row in rows if row["level"] == level and row["delay"] == delay and row["class"] == kind]
    failing = [row for row in chosen if row["slack"] < 0.0 and row["figures"] is not None]
    distinct = {instance_free(row["endpoint"]) for row in failing}
    instances = {row["endpoint"].split("/")[0] for row in failing if INSTANCE.match(row["endpoint"])}
    worst = min(chosen, key=lambda row: row["slack"]) if chosen else None
    return {"failing": len(distinct), "instances": len(instances), "worst": worst,
            "applies": level in APPLIES.get(kind, LEVELS)}


def cell_text(summary, window):
    if not summary["applies"]:
        return "n/a"
    if summary["worst"] is None:
        return f"0, > {window:+g}"
    count = str(summary["failing"])
    if summary["instances"] > 1:
        count += f" (x{summary['instances']})"
    return f"{count}, {summary['worst']['slack']:+.3f}"


def path_text(row):
    figures = row["figures"]
    if figures is None:
        return f"worst bit ``{row['endpoint']}``, slack {row['slack']:+.3f} ns, from the flat report's port lines"
    if row["class"] == "period":
        return (f"``{row['endpoint']}``: period {figures['period']:.3f} ns against the view's minimum "
                f"period of {figures['least']:.3f} ns, slack {row['slack']:+.3f} ns")
    chain = figures["chain"]
    shown = " > ".join(chain if len(chain) <= 12 else chain[:6] + ["..."] + chain[-5:])
    parts = [f"``{row['start']}`` to ``{figures['end_pin']}``, slack {row['slack']:+.3f} ns",
             f"launch clock {figures['launch_arrival']:.3f} ns, capture clock {figures['capture_arrival']:.3f} ns, "
             f"reconvergence {figures['crpr']:+.3f} ns, uncertainty {figures['uncertainty']:+.3f} ns, "
             f"check {figures['check']:+.3f} ns",
             f"cells {figures['cells']:.3f} ns ({len(chain)}), wires {figures['wires']:.3f} ns, "
             f"of which derate {figures['derate']:.3f} ns"]
    if figures["external"] or figures["output_delay"]:
        parts.append(f"budget outside {figures['external'] + abs(figures['output_delay']):.3f} ns")
    parts.append(f"cells: {shown}")
    return "; ".join(parts)


def write_table(path, rows, sessions, period, parasitics):
    windows = {delay: sessions[("partition", delay)][delay]["window"] for delay in ("max", "min")}
    lines = [f"Speed grade timing at {period} ns", "=" * len(f"Speed grade timing at {period} ns"), ""]
    lines += ["Worst slack", "-----------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Level", "     - Setup WNS (ns)", "     - Setup TNS (ns)", "     - Failing",
              "     - Hold WNS (ns)", "     - Failing"]
    for level in LEVELS + ("neighbour",):
        setup, hold = sessions[(level, "max")]["max"], sessions[(level, "min")]["min"]
        name = "flat, against the neighbours' clock" if level == "neighbour" else level
        lines += [f"   * - {name}", f"     - {setup['worst']:+.3f}", f"     - {setup['total']:.3f}",
                  f"     - {setup['failing']}", f"     - {hold['worst']:+.3f}", f"     - {hold['failing']}"]
    for delay, title in (("max", "Setup, slow corner"), ("min", "Hold, fast corner")):
        lines += ["", title, "-" * len(title), "",
                  f"Failing endpoints and worst slack (ns) of each class. Endpoints of the four partition "
                  f"instances count once, with the number of instances in brackets. A class with no path "
                  f"within {windows[delay]} ns of failing shows that bound.", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - Class"]
        lines += [f"     - {level}" for level in LEVELS]
        for kind, name in CLASSES:
            lines.append(f"   * - {name}")
            for level in LEVELS:
                lines.append(f"     - {cell_text(summarise(rows, level, delay, kind), windows[delay])}")
    lines += ["", "Worst path of each class", "------------------------", ""]
    for delay in ("max", "min"):
        for kind, name in CLASSES:
            for level in LEVELS:
                worst = summarise(rows, level, delay, kind)["worst"]
                if worst is None:
                    continue
                lines.append(f"- {name}, {level}, {'setup' if delay == 'max' else 'hold'}: {path_text(worst)}")
    groups = {}
    for row in rows:
        if row["slack"] < 0.0 and row["figures"] is not None:
            key = (row["delay"], row["class"], row["group"], row["level"])
            groups.setdefault(key, set()).add(instance_free(row["endpoint"]))
    lines += ["", "Failing groups", "--------------", ""]
    for (delay, kind, group, level), ends in sorted(groups.items()):
        lines.append(f"- {'setup' if delay == 'max' else 'hold'}, {CLASS_NAMES[kind]}, "
                     f"{group or 'no group'}, {level}: {len(ends)}")
    lines += ["", f"Levels alone with {parasitics} parasitics, flat with the router's.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        rows, sessions = collect(args.sessions)
        for (level, delay), session in sessions.items():
            if abs(session["period"] - float(args.period)) > 1e-6:
                raise ReportError(f"{level} {delay}: clk has a period of {session['period']} ns, not {args.period}")
    except (ReportError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    write_table(args.table, rows, sessions, args.period, args.parasitics)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "side", "session", "class", "group", "slack", "startpoint", "endpoint"])
        for row in rows:
            writer.writerow([row["level"], "setup" if row["delay"] == "max" else "hold", row["session"],
                             row["class"], row["group"], f"{row['slack']:.4f}", row["start"], row["endpoint"]])
    for level in LEVELS:
        failing = {kind: summarise(rows, level, "max", kind)["failing"] for kind, _ in CLASSES}
        held = {kind: summarise(rows, level, "min", kind)["failing"] for kind, _ in CLASSES}
        print(f"{level}: setup " + (", ".join(f"{kind} {count}" for kind, count in failing.items() if count) or "none")
              + "; hold " + (", ".join(f"{kind} {count}" for kind, count in held.items() if count) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
