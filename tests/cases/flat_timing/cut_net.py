#!/usr/bin/env python3
import re
import sys

# A copy of a SPEF file without the *D_NET block of one net, so that its driver has no
# parasitics. The net is given by its netlist name and found through the name map.
if len(sys.argv) != 4:
    raise SystemExit("usage: cut_net.py IN.spef NET OUT.spef")
source, net, target = sys.argv[1:]
with open(source) as handle:
    lines = handle.readlines()

escaped = re.sub(r"([\[\].$])", r"\\\1", net)
names = {net, escaped}
for line in lines:
    if line.startswith("*D_NET"):
        break
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[1] == escaped:
        names.add(words[0])

kept = []
cut = 0
inside = False
for line in lines:
    words = line.split()
    if not inside and len(words) >= 2 and words[0] == "*D_NET" and words[1] in names:
        inside = True
        cut += 1
    if not inside:
        kept.append(line)
    elif words and words[0] == "*END":
        inside = False
if cut != 1 or inside:
    raise SystemExit(f"{source}: {cut} whole *D_NET blocks of {net}, one expected")

with open(target, "w") as handle:
    handle.writelines(kept)
print(f"{target}: {source} without the parasitics of {net}, {len(lines) - len(kept)} lines cut")
