#!/usr/bin/env python3
# ============================================================================
# vt_wrappers.py : LVT and SLVT cell models from the RVT ones
# ============================================================================
"""Writes a Verilog module for every LVT or SLVT cell that the netlists use,
as a wrapper of the RVT model of the same cell, since the kit's behavioural
models cover RVT only."""

import argparse
import re
import sys
from pathlib import Path

VARIANT = re.compile(r"^\s*(\w+_ASAP7_75t_)(L|SL)\s+\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    outputs = {}
    for path in args.models:
        for match in MODULE.finditer(Path(path).read_text()):
            name = match.group(1)
            ports[name] = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            outputs[name] = {port.strip() for group in OUTPUT.findall(match.group(3)) for port in group.split(",")}

    used = set()
    for path in args.netlist:
        used.update(prefix + vt for prefix, vt in VARIANT.findall(Path(path).read_text()))

    lines = ["// LVT and SLVT cells as wrappers of the RVT models, written by vt_wrappers.py", ""]
    missing = []
    for cell in sorted(used):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in ports:
            missing.append(cell)
            continue
        names = ports[base]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port in names:
            lines.append(f"  {'output' if port in outputs[base] else 'input'} {port};")
        lines.append(f"  {base} u_cell ({', '.join(f'.{port}({port})' for port in names)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        print(f"FAIL no RVT model for {', '.join(missing)}")
        return 1

    Path(args.out).write_text("\n".join(lines))
    print(f"{len(used)} LVT and SLVT cells wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
