#!/usr/bin/env python3
"""sha256 of a GDS stream with the dates of its library and structure headers set to zero."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def content_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


if __name__ == "__main__":
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{content_digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)
