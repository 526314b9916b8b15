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
# After a main reset that cuts a status hand-over, the acknowledge synchronizer's first
# sample comes on the third clk edge after the reset synchronizer's first stage was
# released, and the ring side takes the old request on the second ring edge after its
# first stage caught it. The take drives the acknowledge low.
SAMPLE_CYCLES = 2
TAKE_CYCLES = 2
RESET_PATHS = {"assertion": ("u_cdc.u_status_request_sync.stage1", "fall"),
               "release": ("u_main_reset.stage1", "rise")}
TAKEN = ("status_acknowledge_low", "u_status_acknowledge_sync.stage1", "fall")
TRANSITIONS = ("rise", "fall")
CLOCKS = ("clk", "ring_clk")
TOLERANCE = 0.0005    # ns, the reports' last digit

NUMBER = r"(-?\d+\.\d+)"
FIELDS = ("slack", "output", "arrival", "required", "setup", "launch_clock", "capture_clock",
          "capture_pin", "bound_slack")
CROSSING_LINE = re.compile(r"^crossing (\S+) (\S+) (rise|fall) "
                           + " ".join(f"{field} {NUMBER}" for field in FIELDS) + "$")
RESET_FIELDS = ("slack", "start", "arrival", "required", "margin", "capture_clock", "capture_pin",
                "bound_slack")
RESET_LINE = re.compile(r"^reset (assertion|release) (\S+) (rise|fall) "
                        + " ".join(f"{field} {NUMBER}" for field in RESET_FIELDS) + "$")
CLOCK_LINE = re.compile(r"^clock (\S+) period " + NUMBER + "$")
SESSION_LINE = re.compile(r"^session (\S+)$")


class ReportError(Exception):
    pass


def read_report(path, corner):
    """Clock periods, the timed pieces of each crossing and transition, and both reset paths."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    periods = {}
    rows = {}
    resets = {}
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
        elif match := RESET_LINE.match(line):
            kind, pin, transition = match.group(1, 2, 3)
            if kind in resets:
                raise ReportError(f"{path}:{number}: reset {kind} given twice")
            if (pin, transition) != RESET_PATHS[kind]:
                raise ReportError(f"{path}:{number}: reset {kind} to {pin} {transition}, expected {' '.join(RESET_PATHS[kind])}")
            resets[kind] = dict(zip(RESET_FIELDS, map(float, match.groups()[3:])))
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
    for kind in RESET_PATHS:
        if kind not in resets:
            raise ReportError(f"{path}: no reset {kind} row")
    return periods, rows, resets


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


def reset_piece(path, kind, row):
    """The reset path's delay from the pin, less the capture clock arrival.

    The assertion is a setup check against ring_clk and adds the setup time, the
    release a removal check against clk and takes the removal time off. The second
    value is the clock uncertainty that the slack holds.
    """
    where = f"{path}: reset {kind}"
    if row["capture_clock"] <= 0:
        raise ReportError(f"{where}: clock arrival {row['capture_clock']}, no clock tree")
    if abs(row["capture_clock"] - row["capture_pin"]) > TOLERANCE:
        raise ReportError(f"{where}: capture edge at {row['capture_clock']}, capture pin at {row['capture_pin']}")
    if not 0 <= row["start"] < row["arrival"]:
        raise ReportError(f"{where}: arrival {row['arrival']} is not after the pin at {row['start']}")
    delay = row["arrival"] - row["start"]
    if kind == "assertion":
        if abs(row["slack"] - (row["required"] - row["arrival"])) > TOLERANCE:
            raise ReportError(f"{where}: slack {row['slack']} is not required less arrival")
        uncertainty = row["capture_clock"] - row["margin"] - row["required"]
        value = delay + row["margin"] - row["capture_clock"]
    else:
        if abs(row["slack"] - (row["arrival"] - row["required"])) > TOLERANCE:
            raise ReportError(f"{where}: slack {row['slack']} is not arrival less required")
        uncertainty = row["required"] - row["margin"] - row["capture_clock"]
        value = delay - row["margin"] - row["capture_clock"]
    if uncertainty < -TOLERANCE:
        raise ReportError(f"{where}: capture edge {uncertainty:.4f} ns off the capture clock")
    return value, uncertainty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True, help="folder of <corner>.rpt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True, help="periods of clk in ns")
    parser.add_argument("--reset-ns", type=float, required=True, help="minimum low time of rst_n in ns")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        ring_period = None
        details = []
        margins = []
        reset_details = []
        reset_margins = []
        for corner in args.corners:
            path = args.reports / f"{corner}.rpt"
            periods, rows, resets = read_report(path, corner)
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

            pieces = {}
            for kind in RESET_PATHS:
                pieces[kind] = reset_piece(path, kind, resets[kind])
                reset_details.append((kind, corner, resets[kind], pieces[kind][0]))
            launch, capture, transition = TAKEN
            taken = rows[(launch, capture, transition)]
            acknowledge = crossing(path, launch, {transition: taken})[0]
            uncertainty = (taken["capture_clock"] - taken["setup"] - taken["required"]) + pieces["assertion"][1]
            for period in args.periods:
                margin = (args.reset_ns + SAMPLE_CYCLES * period - TAKE_CYCLES * ring_period
                          - pieces["assertion"][0] + pieces["release"][0] - acknowledge - uncertainty)
                reset_margins.append((corner, period, pieces["assertion"][0], pieces["release"][0],
                                      acknowledge, uncertainty, margin))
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

    lines.append("")
    lines.append(f"main reset of {args.reset_ns:.1f} ns, acknowledge sampled {SAMPLE_CYCLES} clk cycles after the "
                 f"release, taken {TAKE_CYCLES} ring_clk cycles after the request was caught")
    lines.append(f"{'hand-over':<14} {'corner':<6} {'period':>6} {'assertion':>9} {'release':>8} "
                 f"{'acknowledge':>11} {'uncertainty':>11} {'margin':>8}")
    reset_failures = []
    for corner, period, assertion, release, acknowledge, uncertainty, margin in reset_margins:
        lines.append(f"{'status reset':<14} {corner:<6} {period:6.1f} {assertion:9.3f} {release:8.3f} "
                     f"{acknowledge:11.3f} {uncertainty:11.3f} {margin:8.3f}")
        if margin < 0:
            reset_failures.append(f"FAIL status hand-over after a main reset, {corner}, clk {period:.1f} ns: "
                                  f"margin {margin:.3f} ns")
    lines.append("")
    lines.append(f"{'reset path':<10} {'to':<34} {'corner':<6} {'edge':<4} {'pin':>6} {'data':>7} "
                 f"{'check':>6} {'capture':>7} {'piece':>7} {'bound slack':>11}")
    for kind, corner, row, value in reset_details:
        lines.append(f"{kind:<10} {RESET_PATHS[kind][0]:<34} {corner:<6} {RESET_PATHS[kind][1]:<4} "
                     f"{row['start']:6.3f} {row['arrival'] - row['start']:7.3f} {row['margin']:6.3f} "
                     f"{row['capture_clock']:7.3f} {value:7.3f} {row['bound_slack']:11.3f}")
    lines.extend(reset_failures)
    worst = min(reset_margins, key=lambda item: item[6])
    lines.append(f"reset margin: {len(reset_margins)} rows, {len(reset_failures)} below 0, worst {worst[6]:.3f} ns "
                 f"({worst[0]}, clk {worst[1]:.1f} ns)")
    failures.extend(reset_failures)
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
