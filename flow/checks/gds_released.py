#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
from gds_digest import content_digest  # noqa: E402

LINE = re.compile(r"^([0-9a-f]{64})\s+(\w+)\s+(\d+(?:\.\d+)*)$")


def read_released(path):
    released = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = LINE.match(line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
            digest, level, release = match.groups()
            if level in released:
                raise ValueError(f"{path}:{number}: {level} is listed twice")
            released[level] = (digest, release)
    if not released:
        raise ValueError(f"{path} lists no level")
    return released


def main():
    parser = argparse.ArgumentParser(description="Each level's GDS against the content digest of its release.")
    parser.add_argument("--released", required=True, help="digest, level and release, one level a line")
    parser.add_argument("gds", nargs="+", help="LEVEL=GDS")
    args = parser.parse_args()

    try:
        released = read_released(args.released)
        given = {}
        for pair in args.gds:
            level, _, path = pair.partition("=")
            if not path or level in given:
                raise ValueError(f"expected LEVEL=GDS once a level, got {pair}")
            given[level] = path
        if set(given) != set(released):
            raise ValueError(f"the released levels are {' '.join(sorted(released))}, "
                             f"the GDS given are of {' '.join(sorted(given))}")
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    failed = 0
    for level, (digest, release) in released.items():
        try:
            found = content_digest(given[level])
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed += 1
            continue
        if found == digest:
            print(f"PASS {level}: {found[:16]}... as released in {release} ({given[level]})")
        else:
            print(f"FAIL {level}: {found[:16]}... against {digest[:16]}... of release {release} ({given[level]})")
            failed += 1
    print(f"released GDS: {len(released)} levels, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
