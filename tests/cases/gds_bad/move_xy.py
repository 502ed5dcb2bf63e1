#!/usr/bin/env python3
# ============================================================================
# move_xy.py : bad input of the GDS comparison
# ============================================================================
"""Copies a GDSII stream with the first coordinate of its first XY record
moved by one database unit, and with the library date changed, which the
comparison must reject on the XY record and not on the date."""

import struct
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    data = bytearray(open(source, "rb").read())
    offset = 0
    dated = moved = False
    while offset < len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if kind == 0x01 and not dated:
            data[offset + 5] ^= 0x01
            dated = True
        if kind == 0x10:
            value = struct.unpack(">i", data[offset + 4:offset + 8])[0]
            data[offset + 4:offset + 8] = struct.pack(">i", value + 1)
            moved = True
            break
        offset += length
    if not (dated and moved):
        sys.exit("FAIL no BGNLIB or XY record in %s" % source)
    open(target, "wb").write(data)


if __name__ == "__main__":
    main()
