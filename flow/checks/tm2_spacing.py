#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# KIT RULE TM2.bR (um)
WIDE = 5.0          # a line wider than this
RUN = 50.0          # side by side for more than this
SPACE = 5.0         # keeps at least this far from its neighbours
LAYER = (134, 0)    # TopMetal2 drawing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell, if the file has several")
    parser.add_argument("--report", help="violations, one a line")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell) if args.cell else layout.top_cell()
    if top is None:
        print(f"ERROR: no top cell {args.cell or ''} in {args.gds}")
        return 1
    dbu = layout.dbu

    def units(microns):
        return int(round(microns / dbu))

    metal = db.Region(top.begin_shapes_rec(layout.layer(*LAYER)))
    metal.merge()
    if metal.is_empty():
        print(f"ERROR: {args.gds} has no TopMetal2 in {top.name}")
        return 1

    # Parts of lines wider than the limit survive an opening by half of it. Each is
    # checked against every TopMetal2 shape, where the two run side by side for more
    # than the limit. Shielding stays off, because each wide part also lies in the
    # metal and its own edge would hide the neighbour.
    half = units(WIDE / 2)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, units(SPACE), False, db.Metrics.Projection,
                                   None, units(RUN) + 1, None, False)

    # Two wide lines give each violation twice, once from either side.
    lines = []
    seen = set()
    for pair in pairs.each():
        box = pair.bbox()
        if str(box) in seen:
            continue
        seen.add(str(box))
        lines.append("TM2.bR %.3f um at (%.2f %.2f) to (%.2f %.2f), run %.2f um" % (
            pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
            max(pair.first.length(), pair.second.length()) * dbu))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print(line)
    print(f"{args.gds} ({top.name}): {metal.count()} TopMetal2 shapes, {wide.count()} wide, "
          f"{len(lines)} violations")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
