#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold mix of the cells of a netlist or DEF
# ============================================================================
"""Counts ASAP7 standard cells by threshold and fails if SLVT exceeds a share."""

import argparse
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\b")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    with open(path) as handle:
        for line in handle:
            for match in CELL.finditer(line):
                if not match.group(1).startswith(SKIPPED):
                    counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count(args.file)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no ASAP7 cells in {args.file}")
        return 1
    for key in ("L", "R", "SL"):
        print(f"{NAMES[key]:5s} {counts[key]:8d} {100.0 * counts[key] / total:6.1f}%")
    print(f"cells {total:8d}")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% against {args.max:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
