#!/usr/bin/env python3
"""Bad case for the GDS view: the layout stream with its BGNLIB record left out."""

import struct
import sys

BGNLIB = 0x0102

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    data = stream.read()

offset = 0
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HH", data, offset)
    if length < 4:
        break
    if record == BGNLIB:
        with open(target, "wb") as stream:
            stream.write(data[:offset] + data[offset + length:])
        sys.exit(0)
    offset += length

print(f"views_no_bgnlib: no BGNLIB record in {source}")
sys.exit(1)
