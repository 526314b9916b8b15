#!/usr/bin/env python3
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)

# STRAPS (um): x, y, width, length, upright
# Straps 16 um wide at a 25 um pitch leave 9 um, as the top's grid does. Narrow lines
# may come closer, and so may wide ones that run side by side for 50 um or less.
GOOD = [
    (0, 0, 16, 400, True), (25, 0, 16, 400, True), (50, 0, 16, 400, True),
    (100, 0, 3, 300, True), (105, 0, 3, 300, True),
    (150, 0, 10, 50, True), (163, 0, 10, 50, True),
    (200, 420, 8, 300, False), (200, 434, 8, 300, False),
]
# Two wide straps 4 um apart over 60 um, and a narrow line 3 um from a wide strap
# over 200 um.
BAD = GOOD + [
    (600, 0, 12, 60, True), (616, 0, 12, 60, True),
    (700, 0, 20, 200, True), (723, 0, 2, 200, True),
]


def write(path, straps):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOP_METAL2)
    for x, y, width, length, upright in straps:
        w, h = (width, length) if upright else (length, width)
        top.shapes(layer).insert(db.DBox(x, y, x + w, y + h))
    layout.write(path)


write(sys.argv[1], GOOD)
write(sys.argv[2], BAD)
