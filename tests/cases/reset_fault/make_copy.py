#!/usr/bin/env python3
import sys

# Each fault puts one reset line under CHECK_RESET_FAULT, left out or with another value.
FAULTS = {
    "busy": ("            busy <= 1'b0;\n", None),
    "status_request": ("            status_request        <= 1'b0;\n", "            status_request        <= 1'b1;\n"),
}

fault, source, copy = sys.argv[1], sys.argv[2], sys.argv[3]
if fault not in FAULTS:
    sys.exit(f"unknown fault {fault}, expected one of {', '.join(FAULTS)}")
line, replacement = FAULTS[fault]
with open(source) as handle:
    text = handle.read()
if text.count(line) < 1:
    sys.exit(f"no reset line of {fault} found in {source}")
if replacement is None:
    spoiled_line = "`ifndef CHECK_RESET_FAULT\n" + line + "`endif\n"
else:
    spoiled_line = "`ifdef CHECK_RESET_FAULT\n" + replacement + "`else\n" + line + "`endif\n"
with open(copy, "w") as handle:
    handle.write(text.replace(line, spoiled_line, 1))
