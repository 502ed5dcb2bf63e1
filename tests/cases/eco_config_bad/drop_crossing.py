#!/usr/bin/env python3
# ============================================================================
# drop_crossing.py : bad input of the ECO configuration check
# ============================================================================
"""Copies a sign-off configuration without its last [[crossing]] table."""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    start = text.rfind("\n[[crossing]]\n")
    if start < 0:
        sys.exit("FAIL no [[crossing]] table in %s" % source)
    end = text.find("\n[", start + 2)
    end = len(text) if end < 0 else end
    open(target, "w").write(text[:start] + text[end:])


if __name__ == "__main__":
    main()
