#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : RTL copy with one register's reset removed
# ============================================================================
"""Writes a copy of an RTL file in which the first assignment of a register,
which must be its reset value, is deleted, for checks of the reset checks."""

import argparse
import re
import sys
from pathlib import Path

CONSTANT = r"(\d*'[sS]?[bdh]?[0-9a-fA-F_]+|'[01]|\d+)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*(?P<value>[^;]*);\s*$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        if not re.fullmatch(CONSTANT, match.group("value").strip()):
            print(f"FAIL first assignment of {args.register} in {args.source} is not a constant: {line.strip()}")
            return 1
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("".join(lines[:number] + lines[number + 1:]))
        print(f"{args.out}: reset of {args.register} removed (line {number + 1} of {args.source})")
        return 0
    print(f"FAIL no assignment of {args.register} in {args.source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
