#!/usr/bin/env python3
"""Copy a Liberty view with every table of one arc of one pin raised."""
import argparse
import re
import sys


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def raise_values(body, amount):
    def shift(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'
    return re.sub(r'"([-\d.e,]+)"', shift, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--by", type=float, required=True, help="ns")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    match = re.search(r'^\s*pin\("' + re.escape(args.pin) + r'"\)\s*\{', text, re.M)
    if not match:
        print(f"no pin {args.pin} in {args.source}")
        return 1
    pin_start = match.end() - 1
    pin_end = closing_brace(text, pin_start)

    changed = 0
    pieces = [text[:pin_start]]
    position = pin_start
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end]):
        start = pin_start + timing.end() - 1
        end = closing_brace(text, start)
        body = text[start:end]
        if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r";", body):
            pieces.append(text[position:start])
            pieces.append(raise_values(body, args.by))
            position = end
            changed += 1
    if not changed:
        print(f"no {args.timing_type} arc on {args.pin} in {args.source}")
        return 1
    pieces.append(text[position:])
    with open(args.copy, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.pin} {args.timing_type}: {changed} arc groups raised by {args.by} ns in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
