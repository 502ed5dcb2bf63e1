#!/usr/bin/env python3
# ============================================================================
# kit_update.py : kit update applied to a platform copy
# ============================================================================
"""Copies the ASAP7 platform, bans the update's cells and scales wire capacitance."""

import argparse
import gzip
import os
import re
import shutil
import sys

CAP_SCALE = 1.10
CAP_LAYERS = range(1, 8)
FLAVOURS = ("SL", "L", "R", "SRAM")

CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x(?P<drive>p\d+|\d+p\d+|\d+)f?)?_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
STACK_GATE = re.compile(r"^(AOI|OAI)(\d+)$")
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s.*-capacitance\s+)(\S+)(.*)$")
RCX_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def open_text(path, mode="rt"):
    if path.endswith(".gz"):
        return gzip.open(path, mode)
    return open(path, mode)


def liberty_files(root):
    folder = os.path.join(root, "lib", "NLDM")
    names = sorted(os.listdir(folder))
    return [os.path.join(folder, name) for name in names if re.search(r"\.lib(\.gz)?$", name)]


def read_cells(path):
    """Cell name, flip-flop group present, output pin present, for each cell."""
    cells = {}
    current = None
    depth = 0
    with open_text(path) as handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match and depth == 1:
                current = match.group(1)
                cells[current] = {"ff": False, "output": False}
            elif current:
                if re.match(r"^\s*ff\s*\(", line):
                    cells[current]["ff"] = True
                if re.match(r"^\s*direction\s*:\s*\"?output", line):
                    cells[current]["output"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                current = None
    return cells


def drive_value(text):
    if text is None:
        return None
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def ban_reason(name, info):
    """Class of the ban, or None for an allowed cell."""
    match = NAME.match(name)
    if not match:
        return None
    base = match.group("base")
    flavour = match.group("flavour")
    drive = drive_value(match.group("drive"))

    # Three transistors in series: a group of three or three groups
    stack = STACK_GATE.match(base)
    if stack:
        groups = [int(digit) for digit in stack.group(2)]
        if max(groups) >= 3 or len(groups) >= 3:
            return "stack"

    if flavour == "SL" and info["ff"]:
        return "slvt_flop"

    # Fill, decap and tap cells have no output and no drive.
    if flavour == "SL" and info["output"] and drive is not None and drive <= 1.0:
        return "slvt_weak"
    return None


def banned_cells(root):
    banned = {}
    for path in liberty_files(root):
        for name, info in read_cells(path).items():
            reason = ban_reason(name, info)
            if reason:
                banned[name] = reason
    return banned


def mark_dont_use(path, banned):
    """Adds dont_use to each banned cell of one Liberty file; returns the count."""
    with open_text(path) as handle:
        lines = handle.readlines()
    marked = 0
    output = []
    for line in lines:
        output.append(line)
        match = CELL_LINE.match(line)
        if match and match.group(1) in banned:
            indent = re.match(r"^(\s*)", line).group(1)
            output.append(indent + "  dont_use : true;\n")
            marked += 1
    if not marked:
        return 0
    if path.endswith(".gz"):
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
                handle.write("".join(output).encode())
    else:
        with open(path, "w") as handle:
            handle.writelines(output)
    return marked


# ----------------------------------------------------------------------------
# Wire capacitance
# ----------------------------------------------------------------------------

def scaled(text):
    return "%.9g" % (float(text) * CAP_SCALE)


def scale_set_rc(path):
    """Scales -capacitance of set_layer_rc on M1 to M7 and of set_wire_rc."""
    changed = 0
    output = []
    with open(path) as handle:
        for line in handle:
            match = LAYER_RC.match(line)
            if match and int(match.group(2)) in CAP_LAYERS:
                line = match.group(1) + scaled(match.group(3)) + match.group(4) + "\n"
                changed += 1
            else:
                match = WIRE_RC.match(line)
                if match:
                    line = match.group(1) + scaled(match.group(2)) + match.group(3) + "\n"
                    changed += 1
            output.append(line)
    with open(path, "w") as handle:
        handle.writelines(output)
    return changed


def scale_rcx(path):
    """Scales the coupling and fringe columns of every capacitance table of M1 to M7.

    Rows of a DIST table read: spacing, coupling, fringe, resistance. RESOVER
    tables hold resistance only and are left alone.
    """
    changed = 0
    layer = None
    kind = None
    in_table = False
    output = []
    with open(path) as handle:
        for line in handle:
            header = RCX_HEADER.match(line)
            if header:
                layer = int(header.group(1))
                kind = header.group(2)
            elif line.startswith("DIST "):
                in_table = True
            elif line.startswith("END DIST"):
                in_table = False
            elif in_table and kind != "RESOVER" and layer in CAP_LAYERS:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("FAIL unexpected row in %s: %s" % (path, line.strip()))
                fields[1] = scaled(fields[1])
                fields[2] = scaled(fields[2])
                line = " ".join(fields) + "\n"
                changed += 1
            output.append(line)
    with open(path, "w") as handle:
        handle.writelines(output)
    return changed


# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------

def add_dont_use(path, banned):
    with open(path) as handle:
        text = handle.read()
    anchor = "export DONT_USE_CELLS          += SDF* ICG*\n"
    if anchor not in text:
        sys.exit("FAIL %s has no DONT_USE_CELLS line to extend" % path)
    lines = ["# Kit update: banned cells\n"]
    lines += ["export DONT_USE_CELLS          += %s\n" % name for name in sorted(banned)]
    with open(path, "w") as handle:
        handle.write(text.replace(anchor, anchor + "".join(lines), 1))


def write_list(path, banned, generator):
    classes = {"slvt_weak": "SLVT cell of x1 drive or weaker",
               "slvt_flop": "SLVT flip-flop",
               "stack": "AOI or OAI gate with three transistors in series"}
    with open(path, "w") as handle:
        handle.write("# Generated by %s from the ASAP7 platform's Liberty; do not edit.\n" % generator)
        for reason, text in classes.items():
            count = sum(1 for value in banned.values() if value == reason)
            handle.write("# %-10s %4d  %s\n" % (reason, count, text))
        handle.write("# %-10s %4d\n" % ("total", len(banned)))
        for name in sorted(banned):
            handle.write("%-32s %s\n" % (name, banned[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="installed platform, read only")
    parser.add_argument("--out", required=True, help="folder of the updated copy")
    parser.add_argument("--list", help="banned cell list to write")
    args = parser.parse_args()

    source = os.path.realpath(args.platform)
    target = os.path.abspath(args.out)
    if os.path.realpath(target).startswith(source):
        sys.exit("FAIL the copy must lie outside the installed platform")

    banned = banned_cells(source)
    if not banned:
        sys.exit("FAIL no banned cell found in %s" % source)

    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)

    marked = 0
    for path in liberty_files(target):
        marked += mark_dont_use(path, banned)
    add_dont_use(os.path.join(target, "config.mk"), banned)
    layer_lines = scale_set_rc(os.path.join(target, "setRC.tcl"))
    rcx_rows = scale_rcx(os.path.join(target, "rcx_patterns.rules"))

    if args.list:
        write_list(args.list, banned, "eco/kit_update.py")
    print("kit update: %d banned cells, %d Liberty entries marked, %d RC lines and %d extraction rows scaled"
          % (len(banned), marked, layer_lines, rcx_rows))


if __name__ == "__main__":
    main()
