#!/usr/bin/env python3
"""Power of a signed-off run by unit, class, clock gate and cause."""

import argparse
import json
import os
import re
import shlex
import statistics
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

UNITS = ("cor", "resample", "ifg", "unwrap", "results", "store_a", "store_b",
         "loader", "regs", "pass", "core_reset")
TOP = "top level"
CLOCKS = ("core_clk", "pass_clk", "hclk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
MACRO_CLOCK_PINS = {"A_CLK", "B_CLK"}
STAGES = (("cor", "C", "cor.u_lane_gate"), ("resample", "R", "resample.unit_gate"),
          ("ifg", "R", "ifg.unit_gate"), ("unwrap", "U", "unwrap.gate"))
SHIFT_CHAINS = ("resample.lines", "ifg.line_delay")
TOLERANCE = 0.005
MIN_FIT = 10


def note(message):
    print(f"power_record: {message}", flush=True)


def fail(message):
    sys.exit(f"power_record: FAIL {message}")


def need(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def kind_of(cell_type):
    if cell_type.startswith("RM_IHPSG13_"):
        return "macro"
    if cell_type.startswith("sg13g2_sdf"):
        return "register"
    if cell_type.startswith("sg13g2_slgcp"):
        return "gate"
    if cell_type.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if cell_type.startswith("sg13g2_inv_"):
        return "inverter"
    if cell_type.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    return "logic"


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def mw(watts):
    return f"{watts * 1e3:.2f}"


def count(value):
    return f"{value:,}"


# Readers

def read_figures(path):
    try:
        with open(need(path)) as source:
            figures = json.load(source).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "bench_cycles_per_patch", "registers")
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    power = {}
    with open(need(path)) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(source, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: last line cut short {line.strip()[:100]!r}")
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()[:100]!r}")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            power[fields[0]] = (fields[1],) + values
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applier = False
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if applier:
                applier = line != "}"
                continue
            match = pattern.match(line)
            if match:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity {line[:100]!r}")
            elif line.startswith("foreach {objects setter}"):
                applier = True
            else:
                fail(f"{path}:{number}: unparsed line {line[:100]!r}")
    if applier:
        fail(f"{path}: ends inside the block that applies the activity")
    return activity


def read_netlist(path):
    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([().,;{}:\[\]])|(\S)")
    with open(need(path)) as source:
        text = source.read()
    tokens = []
    for match in token.finditer(text):
        if match.group(5):
            fail(f"{path}: unexpected character {match.group(5)!r} at offset {match.start()}")
        tokens.append(match.group(1) or match.group(2) or match.group(3) or match.group(4))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends early")
        value = tokens[position]
        position += 1
        if expected is not None and value != expected:
            fail(f"{path}: expected {expected!r}, found {value!r} near token {position}")
        return value

    take("module")
    top = take()
    while take() != ";":
        pass
    ports = {}
    cells = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "wire"):
            width = 1
            names = []
            while True:
                item = take()
                if item == ";":
                    break
                if item == "[":
                    high, _, low = take(), take(":"), take()
                    take("]")
                    width = abs(int(high) - int(low)) + 1
                elif item != ",":
                    names.append(item)
            if word != "wire":
                for name in names:
                    bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
                    for bit in bits:
                        ports[bit] = word
            continue
        if word in ("assign", "inout"):
            fail(f"{path}: '{word}' statements are not read")
        cell_type, name = word, take()
        take("(")
        pins = []
        while True:
            item = take()
            if item == ")":
                break
            if item == ",":
                continue
            if item != ".":
                fail(f"{path}: instance {name}: expected a pin, found {item!r}")
            pin = take()
            take("(")
            nets = []
            while True:
                item = take()
                if item == ")":
                    break
                if item in ("{", "}", ","):
                    continue
                if not re.match(r"^\d", item):
                    nets.append(item)
            pins.append((pin, nets))
        take(";")
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = (cell_type, pins)
    return top, ports, cells


def read_clock_report(path):
    branches = {}
    kinds = ("clocks:", "worst slack", "tree ", "clock ", "macro ", "FAIL clocks:")
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = re.match(r"^branch (\S+)\s+(slow|fast) (\S+)\s+registers\s+(\d+) ", line)
            if match and match.group(2) == "slow":
                clock, name = match.group(1), re.sub(r"\\(.)", r"\1", match.group(3))
                gate = None if name == "root" else name.removesuffix(".icg")
                branches[(clock, gate)] = int(match.group(4))
            elif not match and not line.startswith(kinds):
                fail(f"{path}:{number}: unparsed line {line[:100]!r}")
    if not branches:
        fail(f"{path}: no branch lines")
    return branches


def read_clock_group(path):
    members = set()
    with open(need(path)) as source:
        for line in source:
            if line.startswith("GROUP clock "):
                members.add(line.split(" ", 2)[2].strip())
    if not members:
        fail(f"{path}: no clock group")
    return members


def read_schedule(plan_path, log_path):
    plan = need(plan_path).read_text()
    match = re.search(r"T_C = (\d+) \+ (\d+) \* ceil\((\d+) / LANES\) \+ (\d+)", plan)
    stage_r = re.search(r"T_R = ([\d,]+)", plan)
    if not match or not stage_r:
        fail(f"{plan_path}: no stage lengths T_C and T_R")
    log = need(log_path).read_text()
    lanes = re.search(r"LANES (\d+), T_C (\d+)", log)
    cycles = re.search(r"^SIGNOFF clock core_clk \S+ (\d+)$", log, re.M)
    alone = [int(value) for value in re.findall(r"latency \d+, model \d+ \(alone (\d+)\)", log)]
    if not lanes or not cycles or not alone:
        fail(f"{log_path}: no LANES, core_clk cycle count or patch latencies")
    head, step, products, tail = (int(value) for value in match.groups())
    count_lanes = int(lanes.group(1))
    stage_c = head + step * -(-products // count_lanes) + tail
    if stage_c != int(lanes.group(2)):
        fail(f"T_C {stage_c} of the plan with LANES {count_lanes} differs from the bench's {lanes.group(2)}")
    stage_r = int(stage_r.group(1).replace(",", ""))

    # A patch alone passes 2 staging edges, 3 to the start and 9 of trailer beside its stages
    stage_u = [latency - 14 - stage_c - stage_r for latency in alone]
    return {"lanes": count_lanes, "C": stage_c, "R": stage_r, "U": statistics.mean(stage_u),
            "U_list": stage_u, "patches": len(alone), "cycles": int(cycles.group(1))}


# Netlist graph

def build_graph(ports, cells):
    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = None
        else:
            loads[port].append((None, port))
    for name, (cell_type, pins) in cells.items():
        for pin, nets in pins:
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(cells, loads):
    clock_of = {}
    gate_of = {}
    parent_gate = {}
    register_clock = {}
    macro_clock = {}
    for clock in CLOCKS:
        frontier = [(clock, None)]
        seen = {clock}
        while frontier:
            net, gate = frontier.pop()
            for name, pin in loads.get(net, ()):
                if name is None:
                    fail(f"clock net {net} of {clock} reaches port {pin}")
                cell_type, pins = cells[name]
                kind = kind_of(cell_type)
                if kind == "register":
                    if pin != "CLK":
                        fail(f"{clock} reaches {name} at pin {pin}")
                    register_clock[name] = (clock, gate)
                    continue
                if kind == "macro":
                    if pin not in MACRO_CLOCK_PINS:
                        fail(f"{clock} reaches macro {name} at pin {pin}")
                    macro_clock[(name, pin)] = (clock, gate)
                    continue
                if kind == "gate":
                    if pin != "CLK":
                        fail(f"{clock} reaches gate {name} at pin {pin}")
                    parent_gate[name] = gate
                    child = name.removesuffix(".icg")
                elif kind in ("buffer", "inverter"):
                    child = gate
                else:
                    fail(f"{clock} reaches {cell_type} {name} at pin {pin}")
                if name in clock_of:
                    fail(f"{name} is reached twice in the clock trees")
                clock_of[name] = clock
                gate_of[name] = gate
                for out_pin, nets in pins:
                    if out_pin in OUTPUT_PINS:
                        for out_net in nets:
                            if out_net not in seen:
                                seen.add(out_net)
                                frontier.append((out_net, child))
    return clock_of, gate_of, parent_gate, register_clock, macro_clock


def named_unit(name, kind):
    head = name.split(".", 1)[0]
    if "." in name and head in UNITS:
        return head
    if kind in ("register", "gate", "macro") or (kind == "tie" and "$_" in name):
        return TOP
    return None


def attribute(cells, drivers, loads, clock_nets, seeds, directions):
    """Spread units from the named cells over the data nets, nearest first."""
    inputs = {}
    outputs = {}
    for name, (cell_type, pins) in cells.items():
        inputs[name] = [net for pin, nets in pins if pin not in OUTPUT_PINS for net in nets if net not in clock_nets]
        outputs[name] = [net for pin, nets in pins if pin in OUTPUT_PINS for net in nets if net not in clock_nets]
    label = dict(seeds)
    pending = {name for name in inputs if name not in label}
    order = {unit: index for index, unit in enumerate(UNITS + (TOP,))}
    split = set()
    for direction in directions:
        frontier = list(label)
        while frontier and pending:
            votes = defaultdict(Counter)
            for name in frontier:
                if direction == "out":
                    neighbours = {drivers.get(net) for net in inputs[name]}
                else:
                    neighbours = {load for net in outputs[name] for load, _ in loads.get(net, ())}
                for neighbour in neighbours:
                    if neighbour in pending:
                        votes[neighbour][label[name]] += 1
            frontier = []
            for name, tally in votes.items():
                ranked = sorted(tally.items(), key=lambda item: (-item[1], order[item[0]]))
                label[name] = ranked[0][0]
                if len(ranked) > 1:
                    split.add(name)
                frontier.append(name)
            pending.difference_update(frontier)
    for name in pending:
        label[name] = TOP
    return label, split, len(pending)


# Record

def table(header, rows, align=None):
    columns = len(header)
    cells = [list(header)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        text = []
        for index, value in enumerate(row):
            right = align and align[index] == "r" and number > 0
            text.append(value.rjust(widths[index]) if right else value.ljust(widths[index]))
        lines.append("  ".join(text).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder of the run (flow/results, flow/reports)")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--section", default="power-1")
    parser.add_argument("--plan", type=Path, default=Path(__file__).resolve().parent.parent / "doc" / "plan.rst")
    parser.add_argument("--platform", default="ihp-sg13g2")
    parser.add_argument("--design", default="icb_engine")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    started = time.time()
    results = args.build / "flow" / "results" / args.platform / args.design / args.variant
    reports = args.build / "flow" / "reports" / args.platform / args.design / args.variant
    inputs = {
        "figures": args.signoff / "report.json",
        "instances": args.signoff / "power" / "instances.tsv",
        "clock group": args.signoff / "power" / "clocks.log",
        "activity": args.signoff / "activity" / "activity.tcl",
        "bench": args.signoff / "activity" / "run.log",
        "netlist": results / "6_final.v",
        "clock report": reports / "clock_report.txt",
        "plan": args.plan,
    }
    for path in inputs.values():
        need(path)

    # Sign-off's figures and instance power
    figures = read_figures(inputs["figures"])
    power = read_instances(inputs["instances"])
    total = sum(entry[4] for entry in power.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > TOLERANCE * reported:
        fail(f"instances sum to {total * 1e3:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    note(f"{count(len(power))} instances, {total * 1e3:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")

    # Netlist, activity and schedule
    top, ports, cells = read_netlist(inputs["netlist"])
    drivers, loads = build_graph(ports, cells)
    note(f"netlist {top}: {count(len(cells))} cells, {count(len(drivers))} driven nets")
    unplaced = [name for name in cells if name not in power]
    if unplaced:
        fail(f"{len(unplaced)} netlist cells have no power, e.g. {unplaced[0]}")
    mismatched = [name for name in cells if power[name][0] != cells[name][0]]
    if mismatched:
        fail(f"{mismatched[0]} is {cells[mismatched[0]][0]} in the netlist and {power[mismatched[0]][0]} in sign-off")
    physical = [name for name in power if name not in cells]
    physical_power = sum(power[name][4] for name in physical)
    if physical_power > 1e-6 * total:
        fail(f"{len(physical)} cells outside the netlist draw {physical_power * 1e3:.4f} mW")
    activity = read_activity(inputs["activity"])
    rate = {clock: activity[clock][0] for clock in CLOCKS if clock in activity}
    if len(rate) != len(CLOCKS):
        fail("no activity on a clock port")
    schedule = read_schedule(inputs["plan"], inputs["bench"])
    note(f"{count(len(activity))} pin activities, {count(len(physical))} cells outside the netlist, "
         f"{schedule['patches']} patches in {count(schedule['cycles'])} core_clk cycles")

    def dynamic(name):
        return power[name][1] + power[name][2]

    def pin_rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity on {key}")
        return activity[key][0]

    # Clock trees
    clock_of, gate_of, parent_gate, register_clock, macro_clock = trace_clocks(cells, loads)
    root_pins = sorted(pin for pin, (clock, gate) in macro_clock.items() if clock == CLOCKS[0] and gate is None)
    registers = [name for name in cells if kind_of(cells[name][0]) == "register"]
    unclocked = [name for name in registers if name not in register_clock]
    if unclocked:
        fail(f"{len(unclocked)} registers on no clock, e.g. {unclocked[0]}")
    if len(registers) != int(figures["registers"]):
        fail(f"{len(registers)} registers, sign-off counts {figures['registers']:.0f}")
    signoff_group = read_clock_group(inputs["clock group"])
    if signoff_group != set(clock_of):
        fail(f"the traced clock network of {len(clock_of)} cells differs from sign-off's {len(signoff_group)}")
    branches = Counter(register_clock.values())
    if read_clock_report(inputs["clock report"]) != dict(branches):
        fail("registers per gate branch differ from the clock report")
    gates = sorted(name.removesuffix(".icg") for name in clock_of if kind_of(cells[name][0]) == "gate")
    tree = [name for name in clock_of if kind_of(cells[name][0]) != "gate"]
    unloaded = [name for name in tree if not any(loads.get(net) for pin, nets in cells[name][1]
                                                 if pin in OUTPUT_PINS for net in nets)]
    note(f"clock trees: {count(len(tree))} buffers and inverters, {len(gates)} gates, "
         f"the same cells as sign-off's clock network, branches as in the clock report")

    # Clock-pin energy of the registers
    pins = {name: {pin: pin_rate(name, pin) for pin in ("CLK", "D", "Q", "SCD")} for name in registers}
    quiet = [name for name in registers if pins[name]["D"] == 0 and pins[name]["Q"] == 0 and pins[name]["CLK"] > 0]
    types = sorted({cells[name][0] for name in registers})
    energy = {}
    samples = {}
    for cell_type in types:
        clean = [dynamic(name) / pins[name]["CLK"] for name in quiet
                 if cells[name][0] == cell_type and pins[name]["SCD"] == 0]
        if len(clean) >= MIN_FIT:
            energy[cell_type] = statistics.median(clean)
            samples[cell_type] = (len(clean), min(clean), max(clean), False)
    if not energy:
        fail(f"fewer than {MIN_FIT} registers of any type without data and scan activity")
    scan = [(dynamic(name) - energy[cells[name][0]] * pins[name]["CLK"]) / pins[name]["SCD"] for name in quiet
            if cells[name][0] in energy and pins[name]["SCD"] > 0]
    scan_energy = statistics.median(scan) if scan else 0.0
    for cell_type in types:
        if cell_type in energy:
            continue

        # Too few clean registers, so take the quiet ones less their scan input
        fitted = [(dynamic(name) - scan_energy * pins[name]["SCD"]) / pins[name]["CLK"] for name in quiet
                  if cells[name][0] == cell_type]
        if not fitted:
            fail(f"no {cell_type} register without data activity to fit its clock pin")
        energy[cell_type] = statistics.median(fitted)
        samples[cell_type] = (len(fitted), min(fitted), max(fitted), True)
    for cell_type in types:
        number, _, _, corrected = samples[cell_type]
        note(f"{cell_type}: {energy[cell_type] * 1e15:.2f} fJ per clock transition from {number} registers"
             f"{', scan input taken off' if corrected else ''}")
    clock_part = {name: energy[cells[name][0]] * pins[name]["CLK"] for name in registers}
    below = [name for name in registers if dynamic(name) < clock_part[name]]

    # Units by name and by connectivity
    seeds = {}
    for name, (cell_type, _) in cells.items():
        if name in clock_of and kind_of(cell_type) != "gate":
            continue
        unit = named_unit(name, kind_of(cell_type))
        if unit:
            seeds[name] = unit
    clock_nets = set(CLOCKS)
    for name in clock_of:
        for pin, nets in cells[name][1]:
            if pin in OUTPUT_PINS:
                clock_nets.update(nets)
    data_cells = {name: cells[name] for name in cells if name not in clock_of or name in seeds}
    label, split, orphans = attribute(data_cells, drivers, loads, clock_nets, seeds, ("out", "in"))
    other, _, _ = attribute(data_cells, drivers, loads, clock_nets, seeds, ("in", "out"))
    for name in tree:
        label[name] = other[name] = f"clock tree, {clock_of[name]}"
    unnamed = [name for name in data_cells if name not in seeds]
    note(f"units: {count(len(seeds))} cells by name, {count(len(unnamed))} by connectivity, "
         f"{count(len(split))} on a split vote, {orphans} with no named neighbour")

    # Classes
    classes = defaultdict(float)
    members = Counter()
    for name in cells:
        kind = kind_of(cells[name][0])
        if name in clock_of:
            key = "gates" if kind == "gate" else "clock tree"
        elif kind == "register":
            classes["register clock pins"] += clock_part[name]
            members["register clock pins"] += 1
            key = "register data"
        elif kind == "macro":
            key = cells[name][0]
        elif kind == "buffer":
            key = "buffers"
        else:
            key = "logic"
        classes[key] += dynamic(name) - (clock_part[name] if kind == "register" else 0.0)
        members[key] += 1
    classes["logic"] += sum(dynamic(name) for name in physical)
    classes["leakage"] = sum(entry[3] for entry in power.values())
    members["leakage"] = len(power)
    grouped = {
        "clock_power_mw": sum(power[name][4] for name in clock_of),
        "sequential_power_mw": sum(power[name][4] for name in registers),
        "macro_power_mw": sum(power[name][4] for name in cells if kind_of(cells[name][0]) == "macro"),
    }
    grouped["combinational_power_mw"] = total - sum(grouped.values())
    for key, value in grouped.items():
        if abs(value - figures[key] * 1e-3) > TOLERANCE * figures[key] * 1e-3:
            fail(f"{key}: {value * 1e3:.3f} mW here, {figures[key]:.3f} mW in sign-off")
    note("clock network, sequential, macro and combinational sums agree with sign-off")

    # Gating
    open_share = {gate: pin_rate(gate + ".icg", "GCLK") / rate[clock_of[gate + ".icg"]] for gate in gates}
    gate_registers = Counter()
    gate_power = defaultdict(float)
    for name in registers:
        gate = register_clock[name][1]
        gate_registers[gate] += 1
        gate_power[gate] += power[name][4]
    branch_power = defaultdict(float)
    for name in tree:
        branch_power[(clock_of[name], gate_of[name])] += power[name][4]
    free = [name for name in registers if register_clock[name][1] is None]
    free_groups = defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name in free:
        entry = free_groups[group_of(name)]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += clock_part[name]
        entry[3] = register_clock[name][0]
    idle = [name for name in free if pins[name]["D"] == 0 and pins[name]["Q"] == 0]

    # Consumers
    consumers = defaultdict(float)
    consumer_cells = Counter()
    for name in cells:
        cell_type = cells[name][0]
        kind = kind_of(cell_type)
        if name in tree:
            part = "tree above the gates" if gate_of[name] is None else "tree below the gates"
            key = f"``{clock_of[name]}`` {part}, ``{cell_type}``"
        elif kind == "register":
            key = f"registers ``{group_of(name)}``"
        elif kind == "macro":
            key = f"macros ``{cell_type}``"
        else:
            key = f"logic of ``{label[name]}``" if label[name] != TOP else "logic of the top level"
        consumers[key] += power[name][4]
        consumer_cells[key] += 1

    record = SimpleNamespace(
        args=args, inputs=inputs, figures=figures, power=power, total=total, cells=cells, registers=registers, physical=physical,
        schedule=schedule, rate=rate, clock_of=clock_of, gate_of=gate_of, parent_gate=parent_gate,
        register_clock=register_clock, root_pins=root_pins, gates=gates, tree=tree, unloaded=unloaded, pins=pins, energy=energy,
        samples=samples, scan_energy=scan_energy, scan_count=len(scan), clock_part=clock_part, below=below,
        seeds=seeds, unnamed=unnamed, label=label, other=other, split=split, orphans=orphans,
        classes=classes, members=members, open_share=open_share, gate_registers=gate_registers,
        gate_power=gate_power, branch_power=branch_power, free=free, free_groups=free_groups, idle=idle,
        consumers=consumers, consumer_cells=consumer_cells, started=started)
    note(f"writing {args.out}")
    args.out.write_text(render(record))
    note(f"done in {time.time() - started:.0f} s")


def share(value):
    if value == 0:
        return "0"
    if value < 0.01 or 0.9995 <= value < 1:
        return f"{100 * value:.2f}%"
    return f"{100 * value:.1f}%"


def spelled(number, capital=False):
    words = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
    text = words[number] if 0 <= number < len(words) else count(number)
    return text[:1].upper() + text[1:] if capital else text


def render(record):
    args, figures, power, cells, total = record.args, record.figures, record.power, record.cells, record.total
    schedule, label = record.schedule, record.label
    core = CLOCKS[0]
    out = []

    def paragraph(*sentences):
        out.append(" ".join(sentences))

    def kind(name):
        return kind_of(cells[name][0])

    physical_kinds = " and ".join(sorted({re.sub(r"^sg13g2_|_\d+$|np$", "", power[name][0]) + " cells"
                                          for name in record.physical})) or "cells"
    command = shlex.join(["python3", "flow/power_record.py"] + sys.argv[1:])
    out.append(f".. Generated by flow/power_record.py from the sign-off output of {args.run} (commit {args.commit}).")
    out.append("Power\n=====")
    title = f"{args.section}: where the {figures['power_mw']:.1f} mW of {args.run} go"
    out.append(f"{title}\n{'-' * len(title)}")
    paragraph(
        f"Sign-off computed {figures['power_mw']:.2f} mW on the workload of {args.run} (commit {args.commit})",
        "with OpenSTA at the typical corner (1.20 V, 25 C) on the extracted parasitics.",
        f"The activity is that of the workload run on the final netlist, {spelled(schedule['patches'])} patch pairs",
        f"in {count(schedule['cycles'])} ``core_clk`` cycles.",
        "This section splits the figure by unit, by class, by clock gate and by cause.",
        "``flow/power_record.py`` wrote it from sign-off's power per instance and activity per pin,",
        "the final netlist, the clock report and the stage lengths of *Engine plan*, Schedule.",
        "You get it again with::")
    out.append(f"    {command}")
    rows = [(key, "*Engine plan*, Schedule" if key == "plan" else f"``{path}``") for key, path in record.inputs.items()]
    out.append(table(("input", "file"), rows))
    paragraph(
        f"The {count(len(power))} instance powers add up to {total * 1e3:.3f} mW against sign-off's",
        f"{figures['power_mw']:.3f} mW. Of them, {count(len(record.physical))} are {physical_kinds} outside the",
        "netlist, which draw no power.",
        f"The clock trees traced from the three clock ports hold the same {count(len(record.clock_of))} cells",
        f"that sign-off counts as its clock network ({figures['clock_power_mw']:.2f} mW),",
        "and their registers per gate branch are those of the clock report.",
        "The script stops with an error if an input is missing, if a line does not parse, or if a sum",
        f"is more than {100 * TOLERANCE:.1f}% away from sign-off's.",
        "It ran in {elapsed} s.")

    # Units
    out.append("By unit\n~~~~~~~")
    top_registers = [group_of(name) for name in record.registers if label[name] == TOP]
    top_prefix = os.path.commonprefix(top_registers) if top_registers else ""
    paragraph(
        "Registers, clock gates, macros and the tie cells of registers keep their hierarchical names",
        f"in the flat netlist, so {count(len(record.seeds))} cells go to their unit by name.",
        f"The other {count(len(record.unnamed))} cells on the data nets (logic, buffers and hold cells) go by",
        "connectivity. Each takes the unit of the nearest named cells in its fan-out, by majority of those",
        "at the smallest number of cells away. A cell whose fan-out reaches no named cell takes the unit",
        "of its fan-in in the same way. Clock nets take no part in this, and the buffers and inverters of",
        "each clock tree make a row of their own.",
        f"The top-level row holds the {count(len(top_registers))} registers of the top module",
        f"(``{top_prefix}*``) and the logic that falls to them.",
        "Logic counts every cell but registers and macros, buffers included. Figures include leakage.")
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in cells:
        entry = units[label[name]]
        if kind(name) == "register":
            entry[0] += 1
            entry[1] += power[name][4]
        elif kind(name) == "macro":
            entry[3] += power[name][4]
        else:
            entry[2] += power[name][4]
        units[record.other[name]][4] += power[name][4]
    names = sorted((unit for unit in units if not unit.startswith("clock tree")), key=lambda unit: -sum(units[unit][1:4]))
    names += [f"clock tree, {clock}" for clock in CLOCKS]
    rows = []
    for unit in names:
        registers, in_registers, in_logic, in_macros, by_fan_in = units[unit]
        unit_total = in_registers + in_logic + in_macros
        if unit.startswith("clock tree"):
            rows.append((unit, "", "", mw(in_logic), "", mw(unit_total), share(unit_total / total), mw(by_fan_in)))
        else:
            rows.append((unit, count(registers), mw(in_registers), mw(in_logic), mw(in_macros) if in_macros else "",
                         mw(unit_total), share(unit_total / total), mw(by_fan_in)))
    rows.append(("total", count(len(record.registers)), mw(sum(units[unit][1] for unit in units)),
                 mw(sum(units[unit][2] for unit in units)), mw(sum(units[unit][3] for unit in units)),
                 mw(total), "100%", mw(total)))
    out.append(table(("unit", "registers", "registers mW", "logic mW", "macros mW", "total mW", "share",
                      "fan-in first mW"), rows, "lrrrrrrr"))
    moved = sum(power[name][4] for name in record.unnamed if label[name] != record.other[name])
    split_power = sum(power[name][4] for name in record.split)
    pass_buffers = sum(power[name][4] for name in cells if label[name] == "pass" and kind(name) == "buffer")
    paragraph(
        f"Taking the fan-in first (last column) moves {moved * 1e3:.2f} mW between units.",
        f"A split vote decided {count(len(record.split))} cells with {split_power * 1e3:.2f} mW,",
        f"and {spelled(record.orphans)} cells (ties on output ports) reach no named cell at all.",
        f"So the unit figures hold to about {max(moved, split_power) * 1e3:.1f} mW.",
        f"Of the logic of ``pass``, {pass_buffers * 1e3:.2f} mW are buffers at its ports and on the crossing",
        "between its stages.")

    # Classes
    out.append("By class\n~~~~~~~~")
    energy, samples = record.energy, record.samples
    clean = [cell_type for cell_type in energy if not samples[cell_type][3]]
    rates = defaultdict(list)
    for name in record.registers:
        pins = record.pins[name]
        if pins["D"] == 0 and pins["Q"] == 0 and pins["SCD"] == 0 and pins["CLK"] > 0:
            rates[cells[name][0]].append(pins["CLK"])
    slowest = {cell_type: min(values) for cell_type, values in rates.items()}
    fastest = {cell_type: max(values) for cell_type, values in rates.items()}
    corrected = [cell_type for cell_type in energy if samples[cell_type][3]]
    sentences = ["A register whose D and Q never toggle shows the power of its clock pin alone."]
    for cell_type in clean:
        number, low, high, _ = samples[cell_type]
        sentences.append(
            f"The {count(number)} ``{cell_type}`` with no transition on D, Q and the scan input SCD give"
            f" {energy[cell_type] * 1e15:.2f} fJ per clock transition ({low * 1e15:.2f} to {high * 1e15:.2f} fJ"
            f" at clock rates from {share(slowest[cell_type] / record.rate[core])} to"
            f" {share(fastest[cell_type] / record.rate[core])} of ``{core}``'s).")
    sentences.append(
        f"A register on the free-running ``{core}`` thus costs"
        f" {energy[clean[0]] * record.rate[core] * 1e6:.2f} uW in its clock pin.")
    for cell_type in corrected:
        number, _, _, _ = samples[cell_type]
        quiet = [name for name in record.registers if cells[name][0] == cell_type
                 and record.pins[name]["D"] == 0 and record.pins[name]["Q"] == 0 and record.pins[name]["CLK"] > 0]
        sentences.append(
            f"Only {spelled(number)} ``{cell_type}`` {'is' if number == 1 else 'are'} that quiet"
            f"{' (``' + quiet[0] + '``)' if number == 1 else ''}, and its SCD toggles.")
        sentences.append(
            f"Taking off {record.scan_energy * 1e15:.2f} fJ per SCD transition, the median of the"
            f" {count(record.scan_count)} quiet ``{clean[0]}`` with an active SCD, gives"
            f" {energy[cell_type] * 1e15:.2f} fJ.")
    below = record.below
    shortfall = sum(power[name][1] + power[name][2] - record.clock_part[name] for name in below)
    sentences += [
        "The clock-pin power of each register is this energy times its clock transitions, and its data power",
        "is the rest of its internal and switching power.",
        "Sign-off weights the clock pin's energy by the state of D and Q, so on",
        f"{count(len(below))} registers the rest comes out negative, by {-shortfall * 1e3:.2f} mW in all.",
        "The split between the two register rows is good to about that."]
    paragraph(*sentences)
    classes, members = record.classes, record.members
    order = [("clock tree", "clock tree buffers and inverters"), ("gates", "clock gates (``sg13g2_slgcp_1``)"),
             ("register clock pins", "register clock pins"), ("register data", "register data"),
             ("logic", "combinational logic"), ("buffers", "data buffers and hold cells")]
    order += [(cell_type, f"macros ``{cell_type}``") for cell_type in sorted(key for key in classes if key.startswith("RM_"))]
    order.append(("leakage", "leakage, all cells"))
    rows = [(text, count(members[key]), mw(classes[key]), share(classes[key] / total)) for key, text in order]
    rows.append(("total", "", mw(sum(classes.values())), "100%"))
    out.append(table(("class", "cells", "mW", "share"), rows, "lrrr"))
    paragraph(
        f"Sign-off's clock network ({figures['clock_power_mw']:.2f} mW) is the first two rows with their leakage,",
        f"and its sequential figure ({figures['sequential_power_mw']:.2f} mW) the two register rows with theirs.",
        "The register clock pins are not in its clock network.")

    # Gating
    out.append("Clock gating\n~~~~~~~~~~~~")
    rows = []
    for clock in CLOCKS:
        on_clock = [name for name in record.registers if record.register_clock[name][0] == clock]
        free = [name for name in on_clock if record.register_clock[name][1] is None]
        rows.append((f"``{clock}``", f"{record.rate[clock] / 2e6:.0f}", count(len(on_clock)),
                     count(len(on_clock) - len(free)), count(len(free)),
                     mw(sum(power[name][4] for name in free)), mw(sum(record.clock_part[name] for name in free))))
    free_power = sum(power[name][4] for name in record.free)
    rows.append(("total", "", count(len(record.registers)), count(len(record.registers) - len(record.free)),
                 count(len(record.free)), mw(free_power), mw(sum(record.clock_part[name] for name in record.free))))
    out.append(table(("clock", "MHz", "registers", "behind a gate", "free-running", "free mW", "free clock pins mW"),
                     rows, "lrrrrrr"))
    nested = defaultdict(list)
    for gate in record.gates:
        parent = record.parent_gate[gate + ".icg"]
        if parent:
            nested[parent].append(gate)
    closed = [gate for gate in record.gates if record.open_share[gate] == 0]
    sentences = [
        f"Each of the {len(record.gates)} gates is listed below with the registers it clocks directly, its open share",
        "(transitions of its gated clock over those of its clock), the power of its registers and that of the",
        "clock tree below it, down to the next gates. A gate open at every clock edge would show 100%."]
    for parent, children in nested.items():
        sentences.append(f"Below ``{parent}`` hang {spelled(len(children))} gates, which open only while it does.")
    if closed:
        sentences.append(
            f"{spelled(len(closed), True)} gates ({count(sum(record.gate_registers[gate] for gate in closed))}"
            " registers) never opened on the workload.")
    paragraph(*sentences)
    rows = []
    for gate in sorted(record.gates, key=lambda gate: -(record.gate_power[gate]
                                                       + record.branch_power[(record.clock_of[gate + '.icg'], gate)])):
        clock = record.clock_of[gate + ".icg"]
        rows.append((f"``{gate}``", f"``{clock}``", count(record.gate_registers[gate]), share(record.open_share[gate]),
                     mw(record.gate_power[gate]), mw(record.branch_power[(clock, gate)])))
    out.append(table(("gate", "clock", "registers", "open", "registers mW", "tree below mW"), rows, "llrrrr"))
    idle_power = sum(power[name][4] for name in record.idle)
    idle_groups = Counter(group_of(name) for name in record.idle)
    largest_idle, largest_count = idle_groups.most_common(1)[0] if idle_groups else ("", 0)
    paragraph(
        f"The {count(len(record.free))} free-running registers take {free_power * 1e3:.2f} mW,",
        f"{share(free_power / total)} of the total. A group is a register name without its bit indices.",
        f"Of these registers, {count(len(record.idle))} ({idle_power * 1e3:.2f} mW) never change on the workload,",
        f"{count(largest_count)} of them in ``{largest_idle}``.",
        "Their clock pins add up to more than their power, for the reason given under By class.")
    groups = sorted(record.free_groups.items(), key=lambda item: -item[1][1])
    rows = [(f"``{group}``", f"``{entry[3]}``", count(entry[0]), mw(entry[1]), mw(entry[2])) for group, entry in groups[:12]]
    rest = groups[12:]
    rows.append((f"{len(rest)} other groups", "", count(sum(entry[0] for _, entry in rest)),
                 mw(sum(entry[1] for _, entry in rest)), mw(sum(entry[2] for _, entry in rest))))
    rows.append(("total", "", count(len(record.free)), mw(free_power),
                 mw(sum(record.clock_part[name] for name in record.free))))
    out.append(table(("free-running group", "clock", "registers", "mW", "clock pins mW"), rows, "llrrr"))

    # Busy shares
    out.append("Busy share\n~~~~~~~~~~")
    period = figures["bench_cycles_per_patch"]
    workload = schedule["cycles"]
    patches = schedule["patches"]
    unwrap_gate = dict((unit, gate) for unit, _, gate in STAGES)["unwrap"]
    extra = record.open_share[unwrap_gate] * workload / patches - schedule["U"]
    paragraph(
        f"The stage lengths come from *Engine plan*, Schedule, with ``LANES`` = {schedule['lanes']}",
        f"(T_C = {count(schedule['C'])}, T_R = {count(schedule['R'])}). T_U depends on the data. The bench's",
        "latency of each patch alone, less the 14 edges of staging, start and trailer, leaves",
        f"{count(min(schedule['U_list']))} to {count(max(schedule['U_list']))} cycles",
        f"({schedule['U']:,.0f} on average).",
        f"A patch period is {period:,.0f} cycles. The workload run lasts {count(workload)} cycles, with the first",
        "pair loading and the last one draining, so its shares are lower than a period's.",
        "The open share of each unit's gate is measured on the workload run.")
    rows = []
    for unit, stage, gate in STAGES:
        cycles = schedule[stage]
        rows.append((f"``{unit}``", stage, f"{cycles:,.0f}", share(cycles / period), share(cycles * patches / workload),
                     f"``{gate}``", share(record.open_share[gate])))
    out.append(table(("unit", "stage", "cycles a patch", "of a period", "of the workload", "gate", "open"),
                     rows, "llrrrlr"))
    paragraph(
        "The gates follow the schedule. The unwrapper's gate stays open about",
        f"{extra:,.0f} cycles a patch longer than stage U, because it also opens for the interferogram's",
        "map writes in stage R. The other units have no unit gate. ``pass`` is gated on its valid beats",
        f"(``pass.first_gate`` open {share(record.open_share['pass.first_gate'])} of ``pass_clk``),",
        "and the stores, the loader, the result stream and ``regs`` run free.")

    # Consumers
    out.append("Largest consumers\n~~~~~~~~~~~~~~~~~")
    ranked = sorted(record.consumers.items(), key=lambda item: -item[1])[:10]
    rows = [(key, count(record.consumer_cells[key]), mw(value), share(value / total)) for key, value in ranked]
    rows.append(("the ten", "", mw(sum(value for _, value in ranked)), share(sum(value for _, value in ranked) / total)))
    out.append(table(("consumer", "cells", "mW", "share"), rows, "lrrr"))

    # Causes
    out.append("Causes\n~~~~~~")
    tree = record.tree
    above = [name for name in tree if record.gate_of[name] is None and record.clock_of[name] == core]
    large = [name for name in above if cells[name][0] in ("sg13g2_buf_16", "sg13g2_buf_8")]
    above_power = sum(power[name][4] for name in above)
    large_count = Counter(cells[name][0] for name in large)
    branches = [name for name in tree if record.gate_of[name] is not None]
    branch_power = sum(power[name][4] for name in branches)
    other_roots = sum(power[name][4] for name in tree if record.gate_of[name] is None and record.clock_of[name] != core)
    largest_branch = max((key for key in record.branch_power if key[1]), key=lambda key: record.branch_power[key])
    largest_large = [name for name in branches if record.gate_of[name] == largest_branch[1]
                     and cells[name][0] in ("sg13g2_buf_16", "sg13g2_buf_8")]
    unloaded_power = sum(power[name][4] for name in record.unloaded)
    chains = {group: [name for name in record.registers if group_of(name) == group] for group in SHIFT_CHAINS}
    for group, members_of in chains.items():
        if not members_of:
            fail(f"no registers in the shift chain {group}")
    chain_power = sum(power[name][4] for names in chains.values() for name in names)
    chain_gates = {group: Counter(record.register_clock[name][1] for name in names).most_common(1)[0][0]
                   for group, names in chains.items()}
    free_only = free_power
    macro_kinds = sorted({cells[name][0] for name in cells if kind(name) == "macro"})
    macro_power = {cell_type: sum(power[name][4] for name in cells if cells[name][0] == cell_type) for cell_type in macro_kinds}
    macro_count = Counter(cells[name][0] for name in cells if kind(name) == "macro")
    big_macro = max(macro_kinds, key=lambda cell_type: macro_power[cell_type])
    cor_logic = sum(power[name][4] for name in cells if label[name] == "cor" and kind(name) not in ("register", "macro"))
    causes = [
        (f"``{core}`` tree above the gates, at the full rate", above_power),
        ("clock tree below the gates", branch_power),
        ("macros", sum(macro_power.values())),
        ("free-running registers", free_only),
        ("correlator logic", cor_logic),
        ("line buffer shift chains (registers)", chain_power),
    ]
    rest = total - sum(value for _, value in causes)
    core_free = sum(1 for name in record.free if record.register_clock[name][0] == core)
    core_gates = sum(1 for gate in record.gates if record.clock_of[gate + ".icg"] == core
                     and record.parent_gate[gate + ".icg"] is None)
    branch_large = sum(1 for name in branches if cells[name][0] in ("sg13g2_buf_16", "sg13g2_buf_8"))
    gated = len(record.registers) - len(record.free)
    biggest = sorted((key for key in record.branch_power if key[1]), key=lambda key: -record.branch_power[key])[:4]
    unloaded_large = sum(1 for name in record.unloaded if cells[name][0] in ("sg13g2_buf_16", "sg13g2_buf_8"))
    paragraph(
        f"The ``{core}`` tree above the gates toggles at the full rate and takes {above_power * 1e3:.2f} mW,",
        f"{share(above_power / total)} of the total. Of that, {mw(sum(power[name][4] for name in large))} mW go to its",
        f"{count(large_count['sg13g2_buf_16'])} ``sg13g2_buf_16`` and {count(large_count['sg13g2_buf_8'])}",
        f"``sg13g2_buf_8``, which feed the {count(core_free)} free-running registers, {core_gates} gates",
        f"and {spelled(len(record.root_pins))} macro clock pins.")
    paragraph(
        f"Below the gates the trees take another {branch_power * 1e3:.2f} mW ({share(branch_power / total)}).",
        "Their gates are mostly closed, but the trees are large. They hold",
        f"{count(branch_large)} ``sg13g2_buf_16`` and ``sg13g2_buf_8`` for {count(gated)} registers.",
        f"The largest, below ``{largest_branch[1]}``, has {count(len(largest_large))} of them for",
        f"{count(record.gate_registers[largest_branch[1]])} registers and takes",
        f"{record.branch_power[largest_branch] * 1e3:.2f} mW with its gate open",
        f"{share(record.open_share[largest_branch[1]])} of the time.",
        "The next are below",
        ", ".join(f"``{gate}`` ({mw(record.branch_power[(clock, gate)])} mW, open {share(record.open_share[gate])})"
                  for clock, gate in biggest[1:-1]),
        f"and ``{biggest[-1][1]}`` ({mw(record.branch_power[biggest[-1]])} mW,"
        f" open {share(record.open_share[biggest[-1][1]])}).",
        f"In both parts of the trees, {count(len(record.unloaded))} dummy loads without fanout (``clkload*``,",
        f"{count(unloaded_large)} of them ``sg13g2_buf_16`` or ``sg13g2_buf_8``) take {unloaded_power * 1e3:.2f} mW.",
        f"The roots of ``pass_clk`` and ``hclk`` take {other_roots * 1e3:.2f} mW.")
    paragraph(
        f"The {spelled(macro_count[big_macro])} image buffer macros ``{big_macro}`` take {macro_power[big_macro] * 1e3:.2f} mW",
        f"({share(macro_power[big_macro] / total)}).",
        f"The {count(len(record.free))} free-running registers take {free_only * 1e3:.2f} mW",
        f"({share(free_only / total)}), about what their clock pins alone cost, and",
        f"{count(largest_count)} of them, ``{largest_idle}``, never change on the workload.",
        f"The correlator's logic takes {cor_logic * 1e3:.2f} mW ({share(cor_logic / total)}) with its lanes busy",
        f"{share(record.open_share['cor.u_lane_gate'])} of the time.",
        "The line buffer shift chains,",
        " and ".join(f"``{group}`` ({count(len(names))} bits behind ``{chain_gates[group]}``)" for group, names in chains.items()) + ",",
        f"take {chain_power * 1e3:.2f} mW ({share(chain_power / total)}) in their registers.")
    gated_rest = sum(power[name][4] for name in record.registers if record.register_clock[name][1] is not None
                     and group_of(name) not in SHIFT_CHAINS)
    logic_rest = sum(power[name][4] for name in cells if kind(name) not in ("register", "macro")
                     and name not in tree and label[name] != "cor")
    paragraph(
        f"The rest is mostly the other gated registers ({gated_rest * 1e3:.2f} mW) and the logic of the other",
        f"units ({logic_rest * 1e3:.2f} mW).")
    rows = [(text, mw(value), share(value / total)) for text, value in causes]
    rows.append(("the rest", mw(rest), share(rest / total)))
    rows.append(("total", mw(total), "100%"))
    out.append(table(("cause", "mW", "share"), rows, "lrr"))
    return ("\n\n".join(out) + "\n").replace("{elapsed}", f"{time.time() - record.started:.0f}")


if __name__ == "__main__":
    main()
