#!/usr/bin/env python3
# ============================================================================
# count_banned.py : banned cell instances per level
# ============================================================================
"""Counts instances of banned cells in netlists or DEFs and fails on any."""

import argparse
import collections
import gzip
import re
import sys

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_list(path):
    banned = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, reason = line.split()[:2]
                banned[name] = reason
    return banned


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def instances(path):
    """Yields (instance, cell) of every cell instance in a DEF or Verilog netlist."""
    with open_text(path) as handle:
        if path.endswith(".def") or path.endswith(".def.gz"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        yield match.group(1), match.group(2)
            if not inside:
                raise SystemExit("FAIL %s has no COMPONENTS section" % path)
        else:
            modules = 0
            for line in handle:
                if line.startswith("module "):
                    modules += 1
                match = VERILOG_INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    yield match.group(2), match.group(1)
            if modules == 0:
                raise SystemExit("FAIL %s holds no module" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="banned cell list")
    parser.add_argument("--expect-zero", action="store_true", help="fail on any banned instance")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE")
    args = parser.parse_args()

    banned = read_list(args.list)
    if not banned:
        sys.exit("FAIL the banned cell list %s is empty" % args.list)
    classes = sorted(set(banned.values()))

    total_banned = 0
    print("%-16s %9s %9s %s" % ("level", "instances", "banned", "  ".join("%9s" % name for name in classes)))
    details = []
    for item in args.levels:
        level, _, path = item.partition("=")
        if not path:
            sys.exit("FAIL give each level as LEVEL=FILE, not %s" % item)
        count = 0
        by_class = collections.Counter()
        by_cell = collections.Counter()
        for _, cell in instances(path):
            count += 1
            if cell in banned:
                by_class[banned[cell]] += 1
                by_cell[cell] += 1
        if count == 0:
            sys.exit("FAIL %s holds no instance" % path)
        hits = sum(by_class.values())
        total_banned += hits
        print("%-16s %9d %9d %s" % (level, count, hits, "  ".join("%9d" % by_class[name] for name in classes)))
        details.append((level, by_cell))

    for level, by_cell in details:
        for cell, number in sorted(by_cell.items(), key=lambda entry: (-entry[1], entry[0])):
            print("  %-14s %-32s %6d" % (level, cell, number))

    if args.expect_zero and total_banned:
        print("FAIL banned cells: %d instances, the kit update allows none" % total_banned)
        sys.exit(1)
    print("%s banned cells: %d instances" % ("PASS" if total_banned == 0 else "INFO", total_banned))


if __name__ == "__main__":
    main()
