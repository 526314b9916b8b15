#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")

# ARCS
# (label, pin, timing type, early group, table). The first value of a table is read, at
# a clock slew of 0 and the smallest load or data slew of its index.
ARCS = (
    ("clock tree, earliest sink", "clk", "min_clock_tree_path", False, "cell_rise"),
    ("clock tree, latest sink", "clk", "max_clock_tree_path", False, "cell_rise"),
    ("res_valid clock-to-output, late", "res_valid", "rising_edge", False, "cell_rise"),
    ("res_valid clock-to-output, early", "res_valid", "rising_edge", True, "cell_rise"),
    ("ant0_valid setup", "ant0_valid", "setup_rising", False, "rise_constraint"),
    ("ant0_valid hold", "ant0_valid", "hold_rising", False, "rise_constraint"),
    ("res_ready setup", "res_ready", "setup_rising", False, "rise_constraint"),
    ("res_ready hold", "res_ready", "hold_rising", False, "rise_constraint"),
)

# A fast view written with the slow corner loaded would carry the slow delays.
ORDERED = ("clock tree, latest sink", "res_valid clock-to-output, late")


class LibertyError(Exception):
    pass


def group_body(text, start):
    """The text between the brace that opens at start and its closing brace."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise LibertyError("unbalanced braces")


def pin_group(text, pin):
    match = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text, re.M)
    if not match:
        raise LibertyError(f"no pin {pin}")
    return group_body(text, match.end() - 1)


def first_value(pin_text, timing_type, early, table):
    for match in re.finditer(r"timing\(\)\s*\{", pin_text):
        body = group_body(pin_text, match.end() - 1)
        if not re.search(r"timing_type\s*:\s*" + timing_type + r";", body):
            continue
        if ("sdf_cond" in body) != early:
            continue
        values = re.search(table + r"\([^)]*\)\s*\{\s*values\(\"([-\d.e]+)", body)
        if not values:
            raise LibertyError(f"{timing_type} has no {table}")
        return float(values.group(1))
    raise LibertyError(f"no {'early ' if early else ''}{timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description="Key arcs of the block's Liberty views by corner.")
    parser.add_argument("--design", default="mca_top")
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    figures = {}
    try:
        for corner in CORNERS:
            path = os.path.join(args.views, f"{args.design}_{corner}.lib")
            with open(path) as handle:
                text = handle.read()
            for label, pin, timing_type, early, table in ARCS:
                try:
                    figures[(label, corner)] = first_value(pin_group(text, pin), timing_type, early, table)
                except LibertyError as error:
                    raise LibertyError(f"{path}, {label}: {error}") from None
    except (LibertyError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    lines = [f"{'arc (ns)':36s}" + "".join(f"{corner:>9s}" for corner in CORNERS)]
    for label, *_ in ARCS:
        lines.append(f"{label:36s}" + "".join(f"{figures[(label, corner)]:9.3f}" for corner in CORNERS))
    failures = []
    for label in ORDERED:
        slow, typ, fast = (figures[(label, corner)] for corner in CORNERS)
        if not fast < typ < slow:
            failures.append(f"FAIL {label}: fast {fast:.3f}, typical {typ:.3f}, slow {slow:.3f} ns are not in corner order")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines + failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
