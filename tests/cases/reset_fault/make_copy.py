#!/usr/bin/env python3
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
line = "            busy <= 1'b0;\n"
if text.count(line) < 1:
    sys.exit(f"no reset of busy found in {source}")
spoiled = text.replace(line, "`ifndef CHECK_RESET_FAULT\n" + line + "`endif\n", 1)
with open(copy, "w") as handle:
    handle.write(spoiled)
