#!/usr/bin/env python3
import re
import sys

source, copy, port, raise_ns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
statement = re.compile(r"^(set_output_delay\s.*-max\s+)([\d.]+)(\s+\[get_ports\s.*)$")
with open(source) as handle:
    lines = handle.read().split("\n")
for index, line in enumerate(lines):
    match = statement.match(line)
    if match and port in match.group(3):
        budget = float(match.group(2))
        lines[index] = f"{match.group(1)}{budget + raise_ns:.1f}{match.group(3)}"
        print(f"{port}: output budget {budget:.1f} ns raised to {budget + raise_ns:.1f} ns")
        break
else:
    sys.exit(f"no set_output_delay -max on {port} found in {source}")
with open(copy, "w") as handle:
    handle.write("\n".join(lines))
