#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# The testbench prints one outcome line for each reset of its sweep, and the probe one
# line for each reset it saw. Both give the time of the fall with three decimals.
SWEEP = re.compile(r"^sweep (main|ring|both) at ([0-9.]+) ns, place \d+\.\d+, commit phase [0-9.]+ ns: (.*)$")
PROBE = re.compile(r"^handover reset \d+: (main|ring|both) at ([0-9.]+) ns, config \S+ step (\d+), status \S+ step (\d+), "
                   r"word window (open|shut)$")


def main():
    parser = argparse.ArgumentParser(description="Outcomes of the reset sweep per kind, hand-over and step.")
    parser.add_argument("log", help="log of a run with the hand-over probe bound in")
    args = parser.parse_args()

    steps_of = {}
    window_of = {}
    outcomes = []
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            match = PROBE.match(line)
            if match:
                steps_of[match.group(1), match.group(2)] = (int(match.group(3)), int(match.group(4)))
                window_of[match.group(1), match.group(2)] = match.group(5)
                continue
            match = SWEEP.match(line)
            if match:
                outcomes.append(match.groups())
    if not outcomes:
        print(f"ERROR tally: no sweep lines in {args.log}")
        return 1

    # COUNTS
    tally = collections.defaultdict(collections.Counter)
    windows = collections.defaultdict(collections.Counter)
    missing = 0
    for kind, moment, outcome in outcomes:
        steps = steps_of.get((kind, moment))
        if steps is None:
            print(f"ERROR tally: the {kind} reset at {moment} ns has no line of the probe")
            missing += 1
            continue
        for handover, step in zip(("config", "status"), steps):
            tally[kind, handover, step][outcome] += 1
        windows[kind][window_of[kind, moment]] += 1
    if missing:
        return 1

    for (kind, handover, step), counts in sorted(tally.items()):
        text = ", ".join(f"{outcome} {count}" for outcome, count in sorted(counts.items()))
        print(f"tally {kind} resets, {handover} step {step}: {sum(counts.values())} resets, {text}")
    for kind, counts in sorted(windows.items()):
        print(f"tally {kind} resets, status word: {sum(counts.values())} resets, window open at {counts['open']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
