#!/usr/bin/env python3
"""Copies a GDS with the first drawn polygon of a cell moved east, and shows with KLayout
that the copy reads as the same layout but for that polygon."""
import collections
import struct
import sys

import klayout.db as db

BGNSTR, STRNAME, BOUNDARY, LAYER, DATATYPE, XY, ENDEL = 0x0502, 0x0606, 0x0800, 0x0D02, 0x0E02, 0x1003, 0x1100

source, target, cell_name, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
with open(source, "rb") as stream:
    data = bytearray(stream.read())

# FIRST DRAWN POLYGON OF THE CELL
# Datatype 0 is drawing, so the outline and the pin and text shapes are passed over.
position = 0
structure = None
element = None
found = None
while position + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4:
        sys.exit(f"{source}: bad record length {length} at byte {position}")
    body = data[position + 4:position + length]
    if kind == BGNSTR:
        structure = None
    elif kind == STRNAME:
        structure = body.rstrip(b"\0").decode()
    elif kind == BOUNDARY and structure == cell_name:
        element = {}
    elif element is not None and kind in (LAYER, DATATYPE):
        element[kind] = struct.unpack(">h", body[:2])[0]
    elif element is not None and kind == XY and element.get(DATATYPE) == 0:
        found = (position + 4, length - 4, element[LAYER], element[DATATYPE])
        break
    elif kind == ENDEL:
        element = None
    position += length
if found is None:
    sys.exit(f"{source}: no drawn polygon in cell {cell_name}")

start, size, layer, datatype = found
points = list(struct.unpack(f">{size // 4}i", data[start:start + size]))
points[0::2] = [x + shift for x in points[0::2]]
data[start:start + size] = struct.pack(f">{size // 4}i", *points)
with open(target, "wb") as stream:
    stream.write(data)

# THE COPY AGAINST THE SOURCE
def polygons(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    index = layout.find_layer(layer, datatype)
    return collections.Counter(str(shape.polygon) for shape in cell.shapes(index).each() if shape.is_polygon() or shape.is_box())

before, after = polygons(source), polygons(target)
removed, added = before - after, after - before
if sum(removed.values()) != 1 or sum(added.values()) != 1:
    sys.exit(f"{target}: expected one polygon moved on {layer}/{datatype}, found {sum(removed.values())} removed "
             f"and {sum(added.values())} added")
print(f"{cell_name} {layer}/{datatype}: {next(iter(removed))} moved {shift} units east to {next(iter(added))}")
