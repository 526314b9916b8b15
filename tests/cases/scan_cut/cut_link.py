#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow", "checks"))
import scan_chains  # noqa: E402

# The scan data input of the middle flop of the partition's first chain is tied low,
# which cuts the chain in two.
source, copy = sys.argv[1], sys.argv[2]
partition = scan_chains.parse(source)["mca_antenna"]
graph = scan_chains.Graph(partition)
graph.scan_outputs = [bit for bit in partition.outputs if bit.startswith("scan_out[")]
_, flops = scan_chains.walk(graph, "scan_in[0]", graph.scan_outputs, None)
victim = flops[len(flops) // 2]

with open(source) as handle:
    text = handle.read()
name = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
statement = re.search(r"\n\s*\S+\s+" + name + r"\s*\([^;]*;", text)
if not statement:
    sys.exit(f"instance {victim} not found in {source}")
cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement.group(0))
if count != 1:
    sys.exit(f"instance {victim} has {count} scan data pins")
with open(copy, "w") as handle:
    handle.write(text[:statement.start()] + cut + text[statement.end():])
print(f"cut the chain before {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")
