#!/usr/bin/env python3
"""Patch buffer read of three cycles."""

import argparse
import os
import re
import sys
import time

BUFFER_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BUFFER_MACROS = 8
CONTROL_PINS = ("A_ADDR", "A_MEN", "A_WEN", "A_REN")
DATA_PIN = "A_DOUT"
DATA_WIDTH = 64
FLOP_DATA_PIN = "D"
SCAN_PINS = ("SCD", "SCE")
MACRO_NAME = re.compile(r"store_([ab])\.buffer\[(\d)\]\.bank_macro\[(\d)\]")
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/icb_engine/base")
LIBERTY_DIR = os.path.join(ROOT, "build/flow/platform/ihp-sg13g2/lib")
STDCELL_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)


class CheckError(Exception):
    pass


def say(message):
    print(f"buffer_read: {message}", flush=True)


# Liberty

def read_liberty(path, cells):
    """Pin directions and the kind of every cell in one Liberty file."""
    group = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)")
    with open(path) as file:
        text = file.read()
    cell = None
    pin = None
    for match in group.finditer(text):
        keyword, name, direction = match.groups()
        if keyword == "cell":
            cell = {"pins": {}, "kind": "comb"}
            cells[name] = cell
            pin = None
        elif cell is None:
            continue
        elif keyword in ("pin", "bus"):
            if "[" not in name:
                pin = name
        elif keyword == "ff":
            cell["kind"] = "flop"
        elif keyword in ("latch", "statetable") and cell["kind"] == "comb":
            cell["kind"] = "latch"
        elif keyword == "memory":
            cell["kind"] = "macro"
        elif direction is not None and pin is not None:
            cell["pins"].setdefault(pin, direction)
    return cells


# Netlist

class Netlist:
    def __init__(self):
        self.bit_ids = {}
        self.bit_names = []
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = []

    def bit(self, key):
        index = self.bit_ids.get(key)
        if index is None:
            index = len(self.bit_names)
            self.bit_ids[key] = index
            self.bit_names.append(key)
        return index


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"line {line}: cannot read '{value}'")
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, line


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.stream):
            raise CheckError("netlist ends inside a statement")
        return self.stream[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise CheckError(f"line {line}: expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value, line

    def done(self):
        return self.position >= len(self.stream)

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise CheckError(f"line {line}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low


def bus_keys(name, width):
    if width is None:
        return [(name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def constant_bits(value, line):
    match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", value)
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        if not digits.isdigit():
            raise CheckError(f"line {line}: cannot read constant {value}")
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return [("constant", "x" if bit in "xz?" else bit) for bit in bits]


def expression(parser, netlist):
    """Bits of one connection or assign operand, most significant first."""
    kind, value, line = parser.take()
    if value == "{":
        if parser.peek()[0] == "number" and parser.stream[parser.position + 1][1] == "{":
            count = parser.number()
            parser.take("{")
            inner = concatenation(parser, netlist)
            parser.take("}")
            return inner * count
        parts = concatenation(parser, netlist)
        parser.take("}")
        return parts
    if kind == "constant":
        return [netlist.bit(key) for key in constant_bits(value, line)]
    if kind != "name":
        raise CheckError(f"line {line}: cannot read a connection at '{value}'")
    if value not in netlist.widths:
        raise CheckError(f"line {line}: net {value} is not declared")
    width = netlist.widths[value]
    if parser.peek()[1] == "[":
        parser.take("[")
        high = parser.number()
        low = high
        if parser.peek()[1] == ":":
            parser.take(":")
            low = parser.number()
        parser.take("]")
        if width is None:
            raise CheckError(f"line {line}: net {value} has no bits to select")
        return [netlist.bit(key) for key in bus_keys(value, (high, low))]
    return [netlist.bit(key) for key in bus_keys(value, width)]


def concatenation(parser, netlist):
    bits = expression(parser, netlist)
    while parser.peek()[1] == ",":
        parser.take(",")
        bits += expression(parser, netlist)
    return bits


def read_netlist(path, cells):
    with open(path) as file:
        text = file.read()
    parser = Parser(text)
    netlist = Netlist()
    modules = 0
    connections = []
    while not parser.done():
        kind, value, line = parser.take()
        if value == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"line {line}: a second module; the check needs a flat netlist")
            parser.take()
            parser.skip_to(";")
        elif value == "endmodule":
            continue
        elif value in ("input", "output", "inout", "wire"):
            if parser.peek()[1] in ("wire", "signed"):
                parser.take()
            width = parser.range()
            while True:
                name = parser.take()[1]
                netlist.widths[name] = width
                keys = bus_keys(name, width)
                if value == "input":
                    netlist.inputs.update(netlist.bit(key) for key in keys)
                elif value == "output":
                    netlist.outputs.update(netlist.bit(key) for key in keys)
                elif value == "inout":
                    raise CheckError(f"line {line}: inout port {name} has no direction")
                if parser.take()[1] == ";":
                    break
        elif value == "assign":
            left = expression(parser, netlist)
            parser.take("=")
            right = expression(parser, netlist)
            parser.take(";")
            if len(left) != len(right):
                raise CheckError(f"line {line}: assign of {len(right)} bits to {len(left)} bits")
            netlist.aliases += list(zip(left, right))
        elif kind == "name":
            cell = value
            if cell not in cells:
                raise CheckError(f"line {line}: cell {cell} is in no Liberty file that was read")
            name = parser.take()[1]
            parser.take("(")
            pins = []
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                bits = [] if parser.peek()[1] == ")" else expression(parser, netlist)
                parser.take(")")
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"line {line}: cell {cell} has no pin {pin}")
                pins.append((pin, direction, bits))
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in netlist.instances:
                raise CheckError(f"line {line}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            raise CheckError(f"line {line}: cannot read a statement at '{value}'")
    if modules != 1:
        raise CheckError("no module in the netlist")
    resolve(netlist)
    return netlist


def resolve(netlist):
    """Merge the bits that assigns join, then index drivers and loads."""
    parent = list(range(len(netlist.bit_names)))

    def find(bit):
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right
    netlist.find = find
    netlist.inputs = {find(bit) for bit in netlist.inputs}
    netlist.outputs = {find(bit) for bit in netlist.outputs}
    for name, (cell, pins) in netlist.instances.items():
        resolved = []
        for pin, direction, bits in pins:
            bits = [find(bit) for bit in bits]
            resolved.append((pin, direction, bits))
            table = netlist.drivers if direction == "output" else netlist.loads
            for bit in bits:
                table.setdefault(bit, []).append((name, pin))
        netlist.instances[name] = (cell, resolved)


# Tracing

def is_constant(netlist, bit):
    key = netlist.bit_names[bit]
    return key[0] == "constant"


def kind_of(cells, netlist, name):
    cell = netlist.instances[name][0]
    if cell.startswith("sg13g2_tie"):
        return "tie"
    return cells[cell]["kind"]


def pin_bits(netlist, name, wanted):
    return [bit for pin, direction, bits in netlist.instances[name][1] if wanted(pin, direction)
            for bit in bits]


def forward(cells, netlist, start):
    """Sequential pins, macro pins and ports that the start bits reach through logic."""
    reached = {"flop": set(), "other": set(), "ports": set(), "gates": set()}
    seen = set(start)
    stack = list(start)
    while stack:
        bit = stack.pop()
        if bit in netlist.outputs:
            reached["ports"].add(netlist.bit_names[bit])
        for name, pin in netlist.loads.get(bit, ()):
            kind = kind_of(cells, netlist, name)
            if kind == "comb":
                reached["gates"].add(name)
                for out in pin_bits(netlist, name, lambda pin, direction: direction == "output"):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
            elif kind == "flop" and pin == FLOP_DATA_PIN:
                reached["flop"].add(name)
            elif kind == "flop" and pin in SCAN_PINS:
                # The scan chain is a path of its own after stitching
                continue
            else:
                reached["other"].add(f"{name}/{pin}")
    return reached


def backward(cells, netlist, start):
    """Sources that drive the start bits through logic."""
    found = {"flop": set(), "other": set(), "ports": set(), "gates": set(), "constants": 0,
             "undriven": set()}
    seen = set(start)
    stack = list(start)
    while stack:
        bit = stack.pop()
        if is_constant(netlist, bit):
            found["constants"] += 1
            continue
        if bit in netlist.inputs:
            found["ports"].add(netlist.bit_names[bit])
            continue
        drivers = netlist.drivers.get(bit, [])
        if not drivers:
            found["undriven"].add(netlist.bit_names[bit])
        for name, pin in drivers:
            kind = kind_of(cells, netlist, name)
            if kind == "comb":
                found["gates"].add(name)
                for source in pin_bits(netlist, name, lambda pin, direction: direction == "input"):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
            elif kind == "tie":
                found["constants"] += 1
            elif kind == "flop":
                found["flop"].add(name)
            else:
                found["other"].add(f"{name}/{pin}")
    return found


def flop_outputs(netlist, flops):
    return [bit for name in flops
            for bit in pin_bits(netlist, name, lambda pin, direction: direction == "output")]


def flop_data(netlist, flops):
    return [bit for name in flops
            for bit in pin_bits(netlist, name, lambda pin, direction: pin == FLOP_DATA_PIN)]


def sample(names, count=2):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Checks

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        say(f"FAIL {message}")


def check_control(cells, netlist, report, label, macro, store):
    """Cycle 1: registers drive the address and enable pins through logic only."""
    bits = pin_bits(netlist, macro, lambda pin, direction: pin in CONTROL_PINS)
    found = backward(cells, netlist, bits)
    if found["ports"]:
        report.fail(f"{label}: ports {sample(found['ports'])} reach the address or enable pins "
                    "without a register")
    if found["other"]:
        report.fail(f"{label}: {sample(found['other'])} reach the address or enable pins")
    if found["undriven"]:
        report.fail(f"{label}: address or enable bits {sample(found['undriven'])} are undriven")
    if not found["flop"]:
        report.fail(f"{label}: no register drives the address or enable pins")

    # Check that the requests reach these registers through logic only
    request = backward(cells, netlist, flop_data(netlist, found["flop"]))
    outside = [name for name in request["flop"] - found["flop"] if not name.startswith(store + ".")]
    found["requests"] = len(outside) + len(request["ports"])
    if not found["requests"]:
        report.fail(f"{label}: the address and enable registers are loaded only from registers "
                    f"of {store}, a register stage ahead of them")
    return found


def check_data(cells, netlist, report, label, macro):
    """Cycle 2: each read data bit reaches the capture register through logic only."""
    per_bit = []
    for pin, direction, bits in netlist.instances[macro][1]:
        if pin != DATA_PIN:
            continue
        if len(bits) != DATA_WIDTH:
            report.fail(f"{label}: {DATA_PIN} has {len(bits)} bits connected, not {DATA_WIDTH}")
        for position, bit in enumerate(reversed(bits)):
            reached = forward(cells, netlist, [bit])
            if reached["ports"]:
                report.fail(f"{label}: {DATA_PIN}[{position}] reaches ports "
                            f"{sample(reached['ports'])} without a register")
            if reached["other"]:
                report.fail(f"{label}: {DATA_PIN}[{position}] reaches {sample(reached['other'])}")
            if not reached["flop"]:
                report.fail(f"{label}: {DATA_PIN}[{position}] reaches no register")
            per_bit.append(frozenset(reached["flop"]))
    if not per_bit:
        report.fail(f"{label}: {DATA_PIN} is not connected")
    return per_bit


def check_buffer(cells, netlist, report, store, buffer, banks):
    label = f"{store} buffer {buffer}"
    first, second = banks
    if len(first) != len(second) or any(zero != one for zero, one in zip(first, second)):
        differ = sum(1 for zero, one in zip(first, second) if zero != one)
        report.fail(f"{label}: {differ} data bits of bank 0 and bank 1 reach different registers, "
                    "so the bank mux is not ahead of one capture register")
    capture = set().union(*first, *second) if first or second else set()
    if len(capture) != DATA_WIDTH:
        report.fail(f"{label}: {len(capture)} capture flops, not {DATA_WIDTH}")
    return capture


def check_consumers(cells, netlist, report, store, captures):
    """Cycle 3: every capture register reaches the consumer registers through the buffer select."""
    reached = {}
    for buffer, capture in captures.items():
        result = forward(cells, netlist, flop_outputs(netlist, capture))
        label = f"{store} buffer {buffer}"
        if result["ports"]:
            report.fail(f"{label}: capture flops reach ports {sample(result['ports'])}")
        if result["other"]:
            report.fail(f"{label}: capture flops reach {sample(result['other'])}")
        if not result["flop"]:
            report.fail(f"{label}: capture flops reach no register")
        reached[buffer] = result
    for buffer, result in reached.items():
        others = set().union(*(reached[b]["flop"] for b in reached if b != buffer))
        alone = result["flop"] - others
        if alone:
            report.fail(f"{store} buffer {buffer}: {len(alone)} registers after the capture flops "
                        f"see no other buffer ({sample(alone)}), a register stage ahead of the "
                        "buffer select")
        units = {}
        for name in result["flop"]:
            unit = name.split(".")[0] if "." in name else "top"
            units[unit] = units.get(unit, 0) + 1
        say(f"{store} buffer {buffer}: capture flops reach {len(result['flop'])} consumer "
            f"flops ({', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))}) "
            f"through {len(result['gates'])} gates, {len(result['flop']) - len(alone)} of them "
            "through the buffer select")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "1_2_yosys.v"),
                        help="synthesized flat netlist")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR, help="folder of the Liberty files")
    arguments = parser.parse_args()
    report = Report()
    start = time.time()

    # Read the Liberty files
    stdcell = os.path.join(arguments.liberty_dir, STDCELL_LIBERTY)
    if not os.path.isfile(arguments.netlist):
        report.fail(f"netlist {arguments.netlist} does not exist")
        return 1
    if not os.path.isfile(stdcell):
        report.fail(f"Liberty file {stdcell} does not exist")
        return 1
    cells = read_liberty(stdcell, {})
    with open(arguments.netlist) as file:
        macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)", file.read())))
    for macro in macros:
        path = os.path.join(arguments.liberty_dir, f"{macro}_typ_1p20V_25C.lib")
        if not os.path.isfile(path):
            report.fail(f"Liberty file {path} does not exist")
            return 1
        read_liberty(path, cells)
        cells[macro]["kind"] = "macro"
    say(f"read {len(cells)} cells from {arguments.liberty_dir}")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    try:
        netlist = read_netlist(arguments.netlist, cells)
    except CheckError as error:
        report.fail(f"{arguments.netlist}: {error}")
        return 1
    say(f"{len(netlist.instances)} instances, {len(netlist.bit_names)} bits, "
        f"read in {time.time() - start:.1f} s")

    # Group the buffer macros by store, buffer and bank
    groups = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell != BUFFER_MACRO:
            continue
        match = MACRO_NAME.search(name)
        if match is None:
            report.fail(f"buffer macro {name} has no store, buffer and bank in its name")
            continue
        store, buffer, bank = f"store_{match.group(1)}", int(match.group(2)), int(match.group(3))
        groups.setdefault(store, {}).setdefault(buffer, {})[bank] = name
    count = sum(len(banks) for buffers in groups.values() for banks in buffers.values())
    if count != BUFFER_MACROS:
        report.fail(f"{count} buffer macros {BUFFER_MACRO}, not {BUFFER_MACROS}")

    # Trace the three cycles of every macro
    say(f"{'macro':<26} {'addr/en regs':>12} {'gates':>6} {'requests':>9} {'data bits':>9} "
        f"{'capture':>8}")
    for store in sorted(groups):
        captures = {}
        for buffer in sorted(groups[store]):
            banks = []
            for bank in sorted(groups[store][buffer]):
                macro = groups[store][buffer][bank]
                label = f"{store} buffer {buffer} bank {bank}"
                control = check_control(cells, netlist, report, label, macro, store)
                per_bit = check_data(cells, netlist, report, label, macro)
                flops = set().union(*per_bit) if per_bit else set()
                say(f"{label:<26} {len(control['flop']):>12} {len(control['gates']):>6} "
                    f"{control['requests']:>9} {len(per_bit):>9} {len(flops):>8}")
                banks.append(per_bit)
            if len(banks) != 2:
                report.fail(f"{store} buffer {buffer}: {len(banks)} banks, not 2")
                continue
            captures[buffer] = check_buffer(cells, netlist, report, store, buffer, banks)
        if len(captures) != 2:
            report.fail(f"{store}: {len(captures)} buffers, not 2")
            continue
        check_consumers(cells, netlist, report, store, captures)

    if report.failures:
        say(f"FAIL {len(report.failures)} failures on {arguments.netlist}, the first "
            f"{report.failures[0]}")
        return 1
    say(f"PASS {count} buffer macros read in three cycles on {arguments.netlist} "
        f"({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
