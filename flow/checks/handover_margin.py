import argparse
import re
import sys
from pathlib import Path

# Crossings in the order of each hand-over's answer: the request into the answering
# side's synchronizer, then the answer back into the requesting side's.
HANDOVERS = {
    "configuration": (("config_request", "u_config_request_sync.stage1"),
                      ("config_acknowledge_low", "u_config_acknowledge_sync.stage1")),
    "status": (("status_acknowledge_low", "u_status_acknowledge_sync.stage1"),
               ("status_request", "u_status_request_sync.stage1")),
}
# Cycles of the answering clock: the first stage's worst phase, the second stage and
# the answering register.
ANSWER_CYCLES = 3
TRANSITIONS = ("rise", "fall")
CLOCKS = ("clk", "ring_clk")
TOLERANCE = 0.0005    # ns, the reports' last digit

NUMBER = r"(-?\d+\.\d+)"
FIELDS = ("slack", "output", "arrival", "required", "setup", "launch_clock", "capture_clock",
          "capture_pin", "bound_slack")
CROSSING_LINE = re.compile(r"^crossing (\S+) (\S+) (rise|fall) "
                           + " ".join(f"{field} {NUMBER}" for field in FIELDS) + "$")
CLOCK_LINE = re.compile(r"^clock (\S+) period " + NUMBER + "$")
SESSION_LINE = re.compile(r"^session (\S+)$")


class ReportError(Exception):
    pass


def read_report(path, corner):
    """Clock periods and the timed pieces of each crossing and transition."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    periods = {}
    rows = {}
    for number, line in enumerate(lines[:-1], 1):
        if match := SESSION_LINE.match(line):
            if match.group(1) != corner:
                raise ReportError(f"{path}:{number}: session {match.group(1)}, expected {corner}")
        elif match := CLOCK_LINE.match(line):
            periods[match.group(1)] = float(match.group(2))
        elif match := CROSSING_LINE.match(line):
            launch, capture, transition = match.group(1, 2, 3)
            key = (launch, capture, transition)
            if key in rows:
                raise ReportError(f"{path}:{number}: {launch} {transition} given twice")
            rows[key] = dict(zip(FIELDS, map(float, match.groups()[3:])))
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
    for clock in CLOCKS:
        if clock not in periods:
            raise ReportError(f"{path}: no period of {clock}")
    for launch, capture in (pair for pairs in HANDOVERS.values() for pair in pairs):
        for transition in TRANSITIONS:
            if (launch, capture, transition) not in rows:
                raise ReportError(f"{path}: no {transition} row for {launch} to {capture}")
    if len(rows) != 2 * len(TRANSITIONS) * len(HANDOVERS):
        raise ReportError(f"{path}: {len(rows)} crossing rows")
    return periods, rows


def crossing(path, launch, rows):
    """Worst of rise and fall of launch arrival + data delay + setup - capture arrival.

    The pieces must show that the timer took both clock arrivals: the capture edge
    after 0 and by the capture pin's own clock arrival (less the uncertainty), the
    launch register's output after its clock arrival, and the slack equal to the
    required time less the arrival.
    """
    worst = None
    for transition, row in rows.items():
        where = f"{path}: {launch} {transition}"
        if row["launch_clock"] <= 0 or row["capture_clock"] <= 0:
            raise ReportError(f"{where}: clock arrivals {row['launch_clock']} and {row['capture_clock']}, no clock tree")
        if abs(row["capture_clock"] - row["capture_pin"]) > TOLERANCE:
            raise ReportError(f"{where}: capture edge at {row['capture_clock']}, capture pin at {row['capture_pin']}")
        if not row["launch_clock"] < row["output"] <= row["arrival"]:
            raise ReportError(f"{where}: output at {row['output']} is not after the launch clock at {row['launch_clock']}")
        if abs(row["slack"] - (row["required"] - row["arrival"])) > TOLERANCE:
            raise ReportError(f"{where}: slack {row['slack']} is not required less arrival")
        edge = row["required"] + row["setup"]
        if not TOLERANCE < edge <= row["capture_clock"] + TOLERANCE:
            raise ReportError(f"{where}: capture edge at {edge:.4f}, not after 0 and by the capture clock at {row['capture_clock']}")
        value = row["arrival"] + row["setup"] - row["capture_clock"]
        if worst is None or value > worst[0]:
            worst = (value, transition, row)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True, help="folder of <corner>.rpt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True, help="periods of clk in ns")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        ring_period = None
        details = []
        margins = []
        for corner in args.corners:
            path = args.reports / f"{corner}.rpt"
            periods, rows = read_report(path, corner)
            if ring_period is None:
                ring_period = periods["ring_clk"]
            elif periods["ring_clk"] != ring_period:
                raise ReportError(f"{path}: ring_clk at {periods['ring_clk']} ns, {ring_period} ns elsewhere")
            for handover, pairs in HANDOVERS.items():
                sums = []
                for launch, capture in pairs:
                    value, transition, row = crossing(path, launch, {
                        t: rows[(launch, capture, t)] for t in TRANSITIONS})
                    sums.append(value)
                    details.append((launch, capture, corner, transition, row, value,
                                    min(rows[(launch, capture, t)]["bound_slack"] for t in TRANSITIONS)))
                for period in args.periods:
                    margin = ring_period - ANSWER_CYCLES * period - sums[0] - sums[1]
                    margins.append((handover, corner, period, sums[0], sums[1], margin))
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # TABLES
    lines.append(f"ring_clk {ring_period:.1f} ns, answer within one ring_clk cycle after "
                 f"{ANSWER_CYCLES} cycles of clk and both crossings")
    lines.append(f"{'hand-over':<14} {'corner':<6} {'period':>6} {'crossing 1':>10} {'crossing 2':>10} {'margin':>8}")
    for handover, corner, period, first, second, margin in margins:
        lines.append(f"{handover:<14} {corner:<6} {period:6.1f} {first:10.3f} {second:10.3f} {margin:8.3f}")
        if margin < 0:
            failures.append(f"FAIL {handover} hand-over, {corner}, clk {period:.1f} ns: margin {margin:.3f} ns")
    lines.append("")
    lines.append(f"{'launch register':<24} {'first stage':<34} {'corner':<6} {'edge':<4} "
                 f"{'launch':>7} {'data':>7} {'setup':>6} {'capture':>7} {'crossing':>8} {'bound slack':>11}")
    for launch, capture, corner, transition, row, value, bound in details:
        lines.append(f"{launch:<24} {capture:<34} {corner:<6} {transition:<4} "
                     f"{row['launch_clock']:7.3f} {row['arrival'] - row['launch_clock']:7.3f} {row['setup']:6.3f} "
                     f"{row['capture_clock']:7.3f} {value:8.3f} {bound:11.3f}")
    lines.extend(failures)
    worst = min(margins, key=lambda item: item[5])
    lines.append(f"handover margin: {len(margins)} rows, {len(failures)} below 0, worst {worst[5]:.3f} ns "
                 f"({worst[0]}, {worst[1]}, clk {worst[2]:.1f} ns)")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
