#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain tracing and shift simulation checks
# ============================================================================
"""Traces the scan chains of a gate netlist, writes the shift stimulus and
judges the simulated scan outputs against the traced lengths and parities."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.pins = {}           # name -> {pin: [bits]}
        self.assigns = []        # (lhs bit, rhs bit)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens_of(text))
        self.pos = 0
        self.path = path

    def peek(self, offset=0):
        index = self.pos + offset
        return self.items[index] if index < len(self.items) else ("eof", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "eof":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.pos += 1
        return value

    def modules(self):
        found = []
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                found.append(self.module())
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self.take()
            span = self.range()
            while True:
                name = self.take()
                if span is not None:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, *(span or (None, None)))
                if self.take() == ";":
                    break
            return
        if keyword == "assign":
            self.take()
            while True:
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{self.path}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.extend(zip(lhs, rhs))
                if self.take() == ";":
                    break
            return
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))
        module.pins[name] = pins

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    origin = {}
    for path in paths:
        text = Path(path).read_text()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {origin[module.name]} and {path}")
            modules[module.name] = module
            origin[module.name] = path
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def chains(self, name, count):
        """Chain k of a module: port scan_in[k] to scan_out[k], flattened."""
        key = (name, count)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[name]
        loads = defaultdict(list)
        for cell, inst, pins in module.instances:
            for pin, bit in self.pin_bits(cell, pins).items():
                loads[bit].append((cell, inst, pin))
        for lhs, rhs in module.assigns:
            loads[rhs].append(("assign", lhs, "A"))

        by_name = {inst: (cell, pins) for cell, inst, pins in module.instances}
        scan_flops = {inst for cell, inst, _ in module.instances if SCAN_FLOP.match(cell)}
        on_chain = {}
        result = []
        for chain in range(count):
            stages = []
            inversions = 0
            length = 0
            net = f"scan_in[{chain}]"
            visited = set()
            while True:
                found, parity = self.next_stop(module, loads, net, chain)
                inversions += parity
                kind, where = found
                if kind == "out":
                    if where != chain:
                        raise NetlistError(f"{name} chain {chain} ends at scan_out[{where}]")
                    break
                if kind == "flop":
                    if where in visited:
                        raise NetlistError(f"{name} chain {chain} loops at {where}")
                    if where in on_chain:
                        raise NetlistError(f"{name} {where} is on chains {on_chain[where]} and {chain}")
                    visited.add(where)
                    on_chain[where] = chain
                    cell, pins = by_name[where]
                    stages.append(where)
                    length += 1
                    inversions += 1
                    net = self.single_bit(pins.get("QN"), f"{name} {where} QN")
                    continue
                inst, sub_chain = where
                cell, pins = by_name[inst]
                sub = self.modules[cell]
                sub_chains = self.chains(cell, len(port_bits(sub, "scan_in")))
                entry = sub_chains[sub_chain]
                stages.append(f"{inst}/chain {sub_chain}")
                length += entry["length"]
                inversions += entry["parity"]
                net = self.pin_bits(cell, pins).get(f"scan_out[{sub_chain}]")
                if net is None:
                    raise NetlistError(f"{name} {inst} scan_out[{sub_chain}] is not connected")
            result.append({"chain": chain, "length": length, "parity": inversions % 2,
                           "first": stages[0] if stages else "", "last": stages[-1] if stages else "",
                           "stages": len(stages)})
        unchained = sorted(scan_flops - set(on_chain))
        if unchained:
            raise NetlistError(f"{name} has {len(unchained)} scan flip-flops on no chain, such as {unchained[0]}")
        self.traced[key] = result
        return result

    def pin_bits(self, cell, pins):
        """Net of each pin bit. A partition's bus pins may come whole, in
        slices or bit by bit under escaped names."""
        found = {}
        sub = self.modules.get(cell)
        for pin, bits in pins.items():
            if sub is not None and pin in sub.ports and len(bits) > 1:
                found.update(zip(port_bits(sub, pin), bits))
            elif len(bits) == 1:
                found[pin] = bits[0]
            else:
                found.update((f"{pin}#{position}", bit) for position, bit in enumerate(bits))
        if sub is not None:
            for pin in list(found):
                if pin in sub.ports and sub.ports[pin][1] is not None:
                    found[port_bits(sub, pin)[0]] = found.pop(pin)
        return found

    @staticmethod
    def single_bit(bits, what):
        if not bits or len(bits) != 1:
            raise NetlistError(f"{what} is not connected")
        return bits[0]

    def next_stop(self, module, loads, start, chain):
        """The one scan input, scan output or partition scan input that a net
        reaches through repeaters, with the inversions on the way."""
        stops = []
        frontier = [(start, 0)]
        seen = {start}
        while frontier:
            net, parity = frontier.pop()
            if net.startswith("scan_out[") and "scan_out" in module.ports:
                stops.append((("out", int(net[9:-1])), parity))
            for cell, inst, pin in loads.get(net, []):
                if cell == "assign" or (REPEATER.match(cell) and pin == "A"):
                    if cell == "assign":
                        output = inst
                    else:
                        output = self.single_bit(module.pins[inst].get("Y"), f"{inst} Y")
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, parity + (1 if INVERTING.match(cell) else 0)))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append((("flop", inst), parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    stops.append((("sub", (inst, int(pin[8:-1]))), parity))
        if not stops:
            raise NetlistError(f"{module.name} chain {chain} stops at net {start}")
        if len(stops) > 1:
            names = ", ".join(str(stop[0][1]) for stop in stops[:4])
            raise NetlistError(f"{module.name} chain {chain} forks at net {start} into {names}")
        return stops[0]


def count_flops(modules, name):
    module = modules[name]
    scan = plain = 0
    for cell, _, _ in module.instances:
        if cell in modules:
            sub_scan, sub_plain = count_flops(modules, cell)
            scan += sub_scan
            plain += sub_plain
        elif SCAN_FLOP.match(cell):
            scan += 1
        elif PLAIN_FLOP.match(cell):
            plain += 1
    return scan, plain


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def stream_of(chain, cycles, seed):
    # Walking one, walking zero, then random bits of the chain's own seed
    generator = random.Random(seed * 1000 + chain)
    bits = [1] + [0] * 15 + [0] + [1] * 15
    while len(bits) < cycles:
        bits.append(generator.getrandbits(1))
    return bits[:cycles]


def command_prepare(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    chains = Tracer(modules).chains(args.top, args.chains)
    scan, plain = count_flops(modules, args.top)
    cycles = max(entry["length"] for entry in chains) + args.pattern
    streams = [stream_of(entry["chain"], cycles, args.seed) for entry in chains]
    with open(args.stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
    summary = {"top": args.top, "netlists": args.netlist, "cycles": cycles, "seed": args.seed,
               "scan_flops": scan, "plain_flops": plain, "chains": chains}
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{args.top}: {len(chains)} chains, {scan} scan flip-flops, {plain} plain, {cycles} shift cycles")
    if args.plain is not None and plain != args.plain:
        raise NetlistError(f"{args.top} has {plain} flip-flops off the chains, {args.plain} expected")


def command_check(args):
    summary = json.loads(Path(args.chains).read_text())
    chains = summary["chains"]
    count = len(chains)
    cycles = summary["cycles"]
    stimulus = [line.strip() for line in open(args.stimulus) if line.strip()]
    response = []
    for line in open(args.response):
        line = line.strip()
        if not line:
            continue
        if not re.fullmatch(r"[01xXzZ]+", line) or len(line) != count:
            raise NetlistError(f"unparsed response line '{line[:60]}'")
        response.append(line.lower())
    if len(stimulus) != cycles or len(response) != cycles:
        raise NetlistError(f"{len(response)} response and {len(stimulus)} stimulus cycles, {cycles} expected")

    lines = [f"scan shift of {summary['top']}, {cycles} cycles, seed {summary['seed']}",
             f"{summary['scan_flops']} scan flip-flops, {summary['plain_flops']} plain",
             "",
             f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'known at':>9}  {'compared':>8}  {'errors':>6}  result"]
    failed = 0
    for entry in chains:
        chain = entry["chain"]
        column = count - 1 - chain
        sent = [int(stimulus[cycle][column]) for cycle in range(cycles)]
        seen = [response[cycle][column] for cycle in range(cycles)]
        length = entry["length"]
        parity = entry["parity"]
        first = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        errors = 0
        for cycle in range(length, cycles):
            if seen[cycle] != str(sent[cycle - length] ^ parity):
                errors += 1
        compared = cycles - length
        ok = errors == 0 and first == length and compared > 0
        failed += 0 if ok else 1
        lines.append(f"{chain:>5}  {length:>6}  {'odd' if parity else 'even':>6}  "
                     f"{'-' if first is None else first:>9}  {compared:>8}  {errors:>6}  {'PASS' if ok else 'FAIL'}")
    lines.append("")
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"{verdict} scan shift: {count - failed} of {count} chains")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    print(report, end="")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="trace the chains and write the stimulus")
    prepare.add_argument("--netlist", action="append", required=True)
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--chains", type=int, required=True)
    prepare.add_argument("--pattern", type=int, default=256, help="bits compared beyond the longest chain")
    prepare.add_argument("--seed", type=int, default=1)
    prepare.add_argument("--plain", type=int, help="expected flip-flops off the chains")
    prepare.add_argument("--stimulus", required=True)
    prepare.add_argument("--out", required=True)

    check = commands.add_parser("check", help="judge the simulated scan outputs")
    check.add_argument("--chains", required=True)
    check.add_argument("--stimulus", required=True)
    check.add_argument("--response", required=True)
    check.add_argument("--report", required=True)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            command_prepare(args)
            return 0
        return command_check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
