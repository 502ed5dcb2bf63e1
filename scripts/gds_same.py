#!/usr/bin/env python3
# ============================================================================
# gds_same.py : compares two GDSII files, record by record
# ============================================================================
"""Exits 0 when two GDSII streams hold the same records, the dates of the
library and structure headers (BGNLIB and BGNSTR) aside, and 1 with the
first differing record otherwise. A stream that cannot be read fails."""

import argparse
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: truncated record header at byte %d" % (path, offset))
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, offset))
        body = data[offset + 4:offset + length]
        yield offset, kind, (b"" if kind in DATED else body), data[offset + 3]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError("%s: no ENDLIB record" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    count = 0
    try:
        pairs = zip(records(args.first), records(args.second))
        for (where, kind, body, dtype), (where2, kind2, body2, dtype2) in pairs:
            count += 1
            if (kind, dtype, body) != (kind2, dtype2, body2):
                print("FAIL record %d differs (byte %d of %s, byte %d of %s)" % (count, where, args.first, where2, args.second))
                return 1
        tail_first = sum(1 for _ in records(args.first))
        tail_second = sum(1 for _ in records(args.second))
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    if tail_first != tail_second:
        print("FAIL %d records against %d" % (tail_first, tail_second))
        return 1
    print("PASS %d records equal, header dates aside: %s and %s" % (count, args.first, args.second))
    return 0


if __name__ == "__main__":
    sys.exit(main())
