#!/usr/bin/env python3
# ============================================================================
# move_pin.py : bad input of the ECO pin check
# ============================================================================
"""Copies a LEF abstract with the first RECT of its first signal pin moved up
by 0.036 um, which the ECO pin check must reject."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    in_pin = False
    for index, line in enumerate(lines):
        if re.match(r"^\s*PIN\s+(?!VDD|VSS)", line):
            in_pin = True
        match = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
        if in_pin and match:
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = "%s%.4f %.4f %.4f %.4f%s" % (match.group(1), x0, y0 + 0.036, x1, y1 + 0.036, match.group(6))
            open(target, "w").write("\n".join(lines))
            return
    sys.exit("FAIL no signal pin RECT in %s" % source)


if __name__ == "__main__":
    main()
