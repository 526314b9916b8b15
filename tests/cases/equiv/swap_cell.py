#!/usr/bin/env python3
"""Writes a copy of a netlist with the first NAND2 on a net of the given unit made a NOR2."""
import re
import sys

source, target, unit = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The first sg13g2_nand2_1 with a pin on a net of the unit; spares are never taken.
pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\([^;]*;)", re.M)
for match in pattern.finditer(text):
    instance, pins = match.group(3), match.group(4)
    if instance.startswith("spare") or unit + "." not in pins:
        continue
    swapped = match.group(1) + "sg13g2_nor2_1" + match.group(2) + instance + pins
    text = text[:match.start()] + swapped + text[match.end():]
    open(target, "w").write(text)
    print(f"swapped: {instance} sg13g2_nand2_1 -> sg13g2_nor2_1 ({' '.join(pins.split())})")
    break
else:
    sys.exit(f"no NAND2 on a net of {unit} found")
