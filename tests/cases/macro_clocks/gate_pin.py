#!/usr/bin/env python3
import re
import sys

source, target, instance, pin = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()

# first clock gate of the netlist
gate = re.search(r"^\s*sg13g2_slgcp_\w+\s+(\\\S+|\S+)\s*\(.*?\.GCLK\(\s*([^)\s]+)\s*\)", text, re.S | re.M)
if not gate:
    sys.exit(f"{source}: no clock gate with a GCLK net")
gate_name, gated_net = gate.group(1), gate.group(2)

# the macro's statement, and the pin within it
escaped = re.escape("\\" + instance) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance) + r"\b"
start = re.search(r"^\s*RM_IHPSG13_\w+\s+" + escaped, text, re.M)
if not start:
    sys.exit(f"{source}: no macro {instance}")
end = text.index(";", start.end())
statement = text[start.start():end]
spoiled, count = re.subn(r"(\." + re.escape(pin) + r"\()\s*[^)\s]+\s*\)", lambda match: match.group(1) + gated_net + ")", statement)
if count != 1:
    sys.exit(f"{source}: {instance} has no single pin {pin}")

with open(target, "w") as handle:
    handle.write(text[:start.start()] + spoiled + text[end:])
print(f"{instance} {pin} moved onto {gated_net}, the GCLK net of {gate_name.lstrip(chr(92))}")
