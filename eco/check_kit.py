#!/usr/bin/env python3
# ============================================================================
# check_kit.py : updated platform copy against the installed one
# ============================================================================
"""Fails unless the copy differs from the platform by the kit update alone."""

import argparse
import filecmp
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_update  # noqa: E402

TOLERANCE = 1e-6
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def close(new, old, scale):
    return abs(new - old * scale) <= TOLERANCE * max(abs(old * scale), 1e-30)


def read_lines(path):
    with kit_update.open_text(path) as handle:
        return handle.readlines()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def check_liberty(old_path, new_path, banned):
    """The copy less its dont_use lines equals the original; exactly the banned cells are marked."""
    old = read_lines(old_path)
    new = read_lines(new_path)
    stripped = [line for line in new if not re.match(r"^\s*dont_use\s*:\s*true\s*;", line)]
    if stripped != old:
        fail("liberty %s differs beyond dont_use" % os.path.basename(new_path))
    marked = set()
    current = None
    for line in new:
        match = kit_update.CELL_LINE.match(line)
        if match:
            current = match.group(1)
        elif re.match(r"^\s*dont_use\s*:\s*true\s*;", line):
            marked.add(current)
    present = set(kit_update.read_cells(old_path))
    for name in sorted((present & set(banned)) - marked):
        fail("liberty %s: banned cell %s not marked dont_use" % (os.path.basename(new_path), name))
    for name in sorted(marked - set(banned)):
        fail("liberty %s: allowed cell %s marked dont_use" % (os.path.basename(new_path), name))
    return len(marked & set(banned))


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------

def rc_value(line):
    match = re.search(r"-capacitance\s+(\S+)", line)
    return float(match.group(1)) if match else None


def check_set_rc(old_path, new_path):
    old = read_lines(old_path)
    new = read_lines(new_path)
    if len(old) != len(new):
        fail("setRC.tcl has %d lines, the platform's %d" % (len(new), len(old)))
        return 0
    scaled = 0
    for number, (before, after) in enumerate(zip(old, new), 1):
        layer = kit_update.LAYER_RC.match(before)
        wire = kit_update.WIRE_RC.match(before)
        target = (layer and int(layer.group(2)) in kit_update.CAP_LAYERS) or wire
        if not target:
            if before != after:
                fail("setRC.tcl line %d changed: %s" % (number, after.strip()))
            continue
        rest_before = re.sub(r"-capacitance\s+\S+", "", before)
        rest_after = re.sub(r"-capacitance\s+\S+", "", after)
        if rest_before != rest_after:
            fail("setRC.tcl line %d changed beyond its capacitance" % number)
        elif not close(rc_value(after), rc_value(before), kit_update.CAP_SCALE):
            fail("setRC.tcl line %d: capacitance %s is not 1.10 x %s" % (number, rc_value(after), rc_value(before)))
        else:
            scaled += 1
    expected = len(kit_update.CAP_LAYERS) + 2
    if scaled != expected:
        fail("setRC.tcl: %d capacitances scaled, %d expected (M1 to M7, signal and clock wires)" % (scaled, expected))
    return scaled


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def check_rcx(old_path, new_path):
    old = read_lines(old_path)
    new = read_lines(new_path)
    if len(old) != len(new):
        fail("extraction rules have %d lines, the platform's %d" % (len(new), len(old)))
        return 0
    layer = None
    kind = None
    in_table = False
    scaled = 0
    for number, (before, after) in enumerate(zip(old, new), 1):
        header = kit_update.RCX_HEADER.match(before)
        if header:
            layer = int(header.group(1))
            kind = header.group(2)
        elif before.startswith("DIST "):
            in_table = True
        elif before.startswith("END DIST"):
            in_table = False
        elif in_table:
            fields_before = [float(field) for field in before.split()]
            fields_after = [float(field) for field in after.split()]
            if len(fields_before) != len(fields_after):
                fail("extraction rules line %d: columns changed" % number)
                continue
            target = kind != "RESOVER" and layer in kit_update.CAP_LAYERS
            for column, (value_before, value_after) in enumerate(zip(fields_before, fields_after)):
                scale = kit_update.CAP_SCALE if target and column in (1, 2) else 1.0
                if not close(value_after, value_before, scale):
                    fail("extraction rules line %d (Metal %s %s) column %d: %g, expected %g"
                         % (number, layer, kind, column + 1, value_after, value_before * scale))
            if target:
                scaled += 1
            continue
        if before.split() != after.split():
            fail("extraction rules line %d changed: %s" % (number, after.strip()))
    if scaled == 0:
        fail("extraction rules: no capacitance row of M1 to M7 found")
    return scaled


# ----------------------------------------------------------------------------
# Platform configuration
# ----------------------------------------------------------------------------

def check_config(old_path, new_path, banned):
    old = read_lines(old_path)
    new = read_lines(new_path)
    added = [line for line in new if line not in old]
    removed = [line for line in old if line not in new]
    if removed:
        fail("config.mk lost %d lines" % len(removed))
    listed = set()
    for line in added:
        match = re.match(r"^export DONT_USE_CELLS\s*\+=\s*(\S+)\s*$", line)
        if match:
            listed.add(match.group(1))
        elif not line.startswith("#"):
            fail("config.mk: unexpected line %s" % line.strip())
    if listed != set(banned):
        fail("config.mk: DONT_USE lists %d cells, %d are banned" % (len(listed), len(banned)))
    return len(listed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--list", required=True, help="the committed banned cell list")
    args = parser.parse_args()

    banned = kit_update.banned_cells(args.platform)
    with open(args.list) as handle:
        committed = {line.split()[0]: line.split()[1] for line in handle if line.strip() and not line.startswith("#")}
    if committed != banned:
        fail("the committed list (%d cells) is not the one the rule gives (%d)" % (len(committed), len(banned)))

    special = {"setRC.tcl", "rcx_patterns.rules", "config.mk"}
    liberty = {os.path.relpath(path, args.platform) for path in kit_update.liberty_files(args.platform)}
    marked = scaled_rc = rows = listed = 0
    seen = set()
    for folder, _, files in os.walk(args.platform):
        for name in files:
            old_path = os.path.join(folder, name)
            relative = os.path.relpath(old_path, args.platform)
            new_path = os.path.join(args.copy, relative)
            seen.add(relative)
            if not os.path.isfile(new_path):
                fail("missing in the copy: %s" % relative)
            elif relative in special:
                if name == "setRC.tcl":
                    scaled_rc = check_set_rc(old_path, new_path)
                elif name == "rcx_patterns.rules":
                    rows = check_rcx(old_path, new_path)
                else:
                    listed = check_config(old_path, new_path, banned)
            elif relative in liberty:
                marked += check_liberty(old_path, new_path, banned)
            elif not filecmp.cmp(old_path, new_path, shallow=False):
                fail("changed: %s" % relative)
    for folder, _, files in os.walk(args.copy):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), args.copy)
            if relative not in seen:
                fail("added to the copy: %s" % relative)

    print("banned cells %d, Liberty entries marked %d, DONT_USE entries %d" % (len(banned), marked, listed))
    print("layer RC capacitances scaled %d, extraction rows scaled %d" % (scaled_rc, rows))
    if failures:
        print("FAIL kit check: %d differences beyond the kit update" % len(failures))
        sys.exit(1)
    print("PASS kit check: the copy differs from the platform by the kit update alone")


if __name__ == "__main__":
    main()
