#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIGURES = ("setup", "hold", "inputs setup", "inputs hold", "outputs setup", "outputs hold")
CORNERS = ("slow", "typ", "fast")
NEEDED_CORNERS = ("slow", "fast")
VALUE = r"(-?\d+\.\d{4}|none)"
SLACK_LINE = re.compile(
    rf"^slack (\w+) (\w+) setup {VALUE} hold {VALUE} inputs {VALUE} {VALUE} outputs {VALUE} {VALUE}$")
PERIOD_LINE = re.compile(r"^period (\w+) clk (\d+\.\d{4})$")
REFERENCE = re.compile(r"-clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]")
HELPER_USE = re.compile(r"at_mean_arrival|mean_clock_arrival|^\s*source\s", re.MULTILINE)


class CheckError(Exception):
    pass


def read_report(path):
    """Mode and period of clk, and {(mode, corner): six figures}, of one session."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    period = None
    rows = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "end":
                ended = True
                continue
            match = PERIOD_LINE.match(line)
            if match and period is None and not rows and not ended:
                period = (match.group(1), match.group(2))
                continue
            match = SLACK_LINE.match(line)
            if not match or ended:
                raise CheckError(f"{path}: unparsed line '{line}'")
            rows[(match.group(1), match.group(2))] = match.groups()[2:]
    if not ended:
        raise CheckError(f"{path} is cut short")
    if period is None:
        raise CheckError(f"{path} gives no period of clk")
    return period, rows


def read_references(path):
    """Clock and reference pin of each budget, and a fault if the file reads the helper."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if HELPER_USE.search(text):
        raise CheckError(f"{path} still reads the sign-off helper")
    references = sorted(set(REFERENCE.findall(text)))
    if not references:
        raise CheckError(f"{path} names no reference pin")
    return references


def mode_of(path):
    return os.path.basename(path)[:-len(".sdc")].split(".")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("NAME", "LEVEL", "SDCS", "PERIOD"))
    options = parser.parse_args()

    failures = 0
    table = []
    for name, level, sdcs, period in options.case:
        budget = "first" if "first_budget/" in name else "second"
        where = f"{level}{' ' + budget + ' budget' if level == 'mca_antenna' else ''}, clk {period} ns"
        try:
            modes = []
            for sdc in sdcs.split():
                modes.append(mode_of(sdc))
                for clock, pin in read_references(sdc):
                    print(f"reference {sdc} {clock} {pin}")
            flow_period, flow = read_report(os.path.join(options.folder, f"{name}.flow.rpt"))
            handoff_period, handoff = read_report(os.path.join(options.folder, f"{name}.handoff.rpt"))
            if set(flow) != set(handoff):
                raise CheckError(f"{name}: the sessions timed different scenes, "
                                 f"{sorted(flow)} and {sorted(handoff)}")
            for mode, corner in flow:
                if corner not in CORNERS:
                    raise CheckError(f"{name}: unknown corner {corner}")
            for mode in modes:
                for corner in NEEDED_CORNERS:
                    if (mode, corner) not in flow:
                        raise CheckError(f"{name}: no {mode} timing at the {corner} corner")
        except CheckError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        # A functional session must time clk at the case's period, or a flow SDC read at
        # another period would agree with a copy written at that period. The rows are
        # still compared, to show what a wrong period does.
        for side, (mode, value) in (("flow", flow_period), ("hand-off", handoff_period)):
            if mode == "func" and abs(float(value) - float(period)) > 1e-6:
                print(f"FAIL {where}: the {side} session timed clk at {value} ns")
                failures += 1
        if flow_period != handoff_period:
            print(f"FAIL {where}: clk at {flow_period[1]} ns with the flow's SDC "
                  f"and {handoff_period[1]} ns with the hand-off SDC")
            failures += 1
        for (mode, corner), figures in sorted(flow.items(), key=lambda item: (item[0][0], CORNERS.index(item[0][1]))):
            other = handoff[(mode, corner)]
            differing = [f"{figure} {a} / {b}" for figure, a, b in zip(FIGURES, figures, other) if a != b]
            result = "same" if not differing else "differ: " + ", ".join(differing)
            table.append((period, level, budget if level == "mca_antenna" else "", mode, corner, *figures, result))
            if differing:
                print(f"FAIL {level} {mode} {corner}{' ' + budget + ' budget' if level == 'mca_antenna' else ''}"
                      f", clk {period} ns: " + ", ".join(differing))
                failures += 1

    header = ("clk", "level", "budget", "mode", "corner", "setup", "hold", "in setup", "in hold",
              "out setup", "out hold", "hand-off")
    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    print("Worst slack in ns with the flow's SDCs; the hand-off SDCs must give exactly the same.")
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{len(table)} rows, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
