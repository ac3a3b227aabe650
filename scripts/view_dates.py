#!/usr/bin/env python3
"""Copies a GDS or SPEF view with its write time fixed, so that a rebuild gives the same bytes."""

import argparse
import os
import shutil
import struct
import sys

# GDSII record types, each followed by its data type
HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Twelve 2-byte integers: modification and access time, year to second
GDS_DATES = bytes(24)
SPEF_DATE = b'*DATE "00:00:00 Thursday January 1, 1970"\n'


class ViewError(Exception):
    pass


def fix_gds(data):
    """Zeroes the dates of every BGNLIB and BGNSTR record in place."""
    size = len(data)
    offset = 0
    counts = {BGNLIB: 0, BGNSTR: 0}
    first = True
    while offset < size:
        if offset + 4 > size:
            raise ViewError(f"record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HH", data, offset)
        if first and record != HEADER:
            raise ViewError("not a GDSII stream (no HEADER record first)")
        first = False
        if length < 4 or length % 2 or offset + length > size:
            raise ViewError(f"record 0x{record:04x} at byte {offset} has a bad length {length}")
        if record in counts:
            if length != 4 + len(GDS_DATES):
                raise ViewError(f"record 0x{record:04x} at byte {offset} has {length - 4} bytes of dates, not 24")
            data[offset + 4:offset + length] = GDS_DATES
            counts[record] += 1
        offset += length
        if record == ENDLIB:
            # Tape-era writers pad the stream with zeros after ENDLIB.
            if any(data[offset:]):
                raise ViewError(f"data after ENDLIB at byte {offset}")
            break
    else:
        raise ViewError("no ENDLIB record")
    if not counts[BGNLIB]:
        raise ViewError("no BGNLIB record")
    if counts[BGNLIB] > 1:
        raise ViewError(f"{counts[BGNLIB]} BGNLIB records in one stream")
    return counts[BGNLIB], counts[BGNSTR]


def copy_gds(source, target):
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    libraries, structures = fix_gds(data)
    with open(target, "wb") as stream:
        stream.write(data)
    return f"{libraries} BGNLIB and {structures} BGNSTR records"


def copy_spef(source, target):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        first = reader.readline()
        if not first.startswith(b"*SPEF"):
            raise ViewError("not a SPEF file (no *SPEF line first)")
        writer.write(first)
        # The date is one of the header's few lines, before any name map or net.
        for _ in range(20):
            line = reader.readline()
            if line.startswith(b"*DATE"):
                writer.write(SPEF_DATE)
                shutil.copyfileobj(reader, writer, 1 << 22)
                return "the *DATE line"
            if not line or line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                break
            writer.write(line)
    raise ViewError("no *DATE line in the header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["gds", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    partial = args.target + ".partial"
    try:
        fixed = (copy_gds if args.kind == "gds" else copy_spef)(args.source, partial)
    except (OSError, ViewError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print(f"view_dates: {args.source}: {error}", file=sys.stderr)
        return 1
    os.replace(partial, args.target)
    print(f"view_dates: {args.target} written from {args.source}, dates fixed in {fixed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
