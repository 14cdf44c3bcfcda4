#!/usr/bin/env python3
"""Floorplan, pin and scan chain checks."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database module
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit",
               os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

BUFFER_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MAP_MACRO = "RM_IHPSG13_2P_512x16_c2_bm_bist"
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
HALO = 10.0
CHANNEL = (80.0, 100.0)
SPARE = re.compile(r"^spare_[0-9]+_[0-9]+_")
SCAN_MASTER = re.compile(r"^sg13g2_sdfrbp")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate|inv)")
SYNC_FIRST = re.compile(r"(sync|reset)[^.]*\.meta\b")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def load(path):
    print(f"check_floorplan: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_make_variables(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = area / core_area
    print(f"check_floorplan: utilization {utilization:.3f} "
          f"({area:.0f} um2 over a core of {core_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}")


def macro_list(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(block):
    hard = []
    soft = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft():
            soft += 1
        else:
            hard.append(box)
    reach = round(HALO * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    for inst in macro_list(block):
        box = inst.getBBox()
        x1, y1 = max(box.xMin() - reach, core.xMin()), max(box.yMin() - reach, core.yMin())
        x2, y2 = min(box.xMax() + reach, core.xMax()), min(box.yMax() + reach, core.yMax())
        ring = [(x1, y1, x2, box.yMin()), (x1, box.yMax(), x2, y2),
                (x1, box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), x2, box.yMax())]
        for side in ring:
            if side[2] <= side[0] or side[3] <= side[1]:
                continue
            if not any(k.xMin() <= side[0] and k.yMin() <= side[1]
                       and k.xMax() >= side[2] and k.yMax() >= side[3] for k in hard):
                fail(f"macro {inst.getName()} lacks a keep-out of {HALO} um on one side")
                break
    print(f"check_floorplan: {len(hard)} hard keep-outs, {soft} soft blockages")
    if soft == 0:
        fail("no soft blockage in the pin channels")


def capture_flops(bank0, bank1):
    """Flops fed from the read pins of a buffer's two banks through at most two gates."""
    flops = set()
    frontier = [iterm.getNet() for bank in (bank0, bank1) for iterm in bank.getITerms()
                if iterm.getMTerm().getName().startswith("A_DOUT") and iterm.getNet() is not None]
    for _ in range(3):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if SCAN_MASTER.match(inst.getMaster().getName()):
                    flops.add(inst)
                elif not inst.getMaster().isBlock():
                    following += [term.getNet() for term in inst.getITerms()
                                  if term.isOutputSignal() and term.getNet() is not None]
        frontier = following
    return flops


def check_macros(block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    banks = {}
    maps = []
    for inst in macro_list(block):
        name = inst.getName()
        master = inst.getMaster().getName()
        if master == BUFFER_MACRO:
            array = "a" if "store_a" in name else "b" if "store_b" in name else None
            indices = re.findall(r"\\?\[(\d+)\\?\]", name)
            if array is None or len(indices) != 2:
                fail(f"buffer macro {name} has no store, buffer and bank in its name")
                continue
            banks[(array, indices[0], indices[1])] = inst
        elif master == MAP_MACRO:
            maps.append(inst)
        else:
            fail(f"macro {name} of {master} is not in the plan")
    if len(banks) != 8 or len(maps) != 2:
        fail(f"found {len(banks)} buffer macros and {len(maps)} map macros, not 8 and 2")
        return
    for (array, buffer, bank), inst in sorted(banks.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        want = "R0" if bank == "0" else "MX"
        if orient != want:
            fail(f"{inst.getName()} is {orient}, not {want}")
        west = box.xMax() < middle
        if (array == "a") != west:
            fail(f"{inst.getName()} is not in the {'west' if array == 'a' else 'east'} column")
    for array in "ab":
        for buffer in "01":
            upper = banks[(array, buffer, "0")].getBBox()
            lower = banks[(array, buffer, "1")].getBBox()
            flops = capture_flops(banks[(array, buffer, "0")], banks[(array, buffer, "1")])
            inside = [inst for inst in flops if lower.yMax() <= inst.getBBox().yMin()
                      and inst.getBBox().yMax() <= upper.yMin()
                      and upper.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= upper.xMax()]
            print(f"check_floorplan: store_{array} buffer {buffer}: {len(inside)} of {len(flops)} "
                  "capture flops in the pin channel")
            if len(flops) != 64 or len(inside) != 64:
                fail(f"store_{array} buffer {buffer}: {len(inside)} of {len(flops)} capture flops "
                     "in the pin channel, not 64 of 64")
            gap = microns(block, upper.yMin() - lower.yMax())
            if not CHANNEL[0] <= gap <= CHANNEL[1] or upper.xMin() != lower.xMin():
                fail(f"store_{array} buffer {buffer}: banks not facing across a "
                     f"{CHANNEL[0]:.0f} to {CHANNEL[1]:.0f} um channel ({gap:.2f} um)")
            else:
                print(f"check_floorplan: store_{array} buffer {buffer} pin channel {gap:.2f} um")
    maps.sort(key=lambda inst: inst.getBBox().yMin())
    lower, upper = maps
    if lower.getOrient() != "MX" or upper.getOrient() != "R0":
        fail(f"map macros are {lower.getOrient()} below and {upper.getOrient()} above, "
             "not MX and R0 with pins facing")
    buffers_bottom = min(inst.getBBox().yMin() for inst in banks.values())
    if upper.getBBox().yMax() > buffers_bottom:
        fail("map macros are not in the south band")
    print(f"check_floorplan: map macros {lower.getName()} (MX) and {upper.getName()} (R0), "
          f"channel {microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()):.2f} um")


def check_layers(database, block, config):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    print(f"check_floorplan: routing layers {low} to {high}")
    if (low, high) != ("Metal1", "TopMetal1"):
        fail(f"routing layers are {low} to {high}, not Metal1 to TopMetal1")
    tech = database.getTech()
    for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
        layer = tech.findLayer(name)
        if layer is None or block.findTrackGrid(layer) is None:
            fail(f"no routing tracks on {name}")


def pin_side(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            if box.yMax() >= die.yMax():
                return "north_west" if x < (die.xMin() + die.xMax()) / 2 else "north_east"
            if box.yMin() <= die.yMin():
                return "south"
            if box.xMin() <= die.xMin():
                return "west"
            if box.xMax() >= die.xMax():
                return "east"
            return f"inside at ({microns(block, x):.1f}, {microns(block, y):.1f})"
    return "unplaced"


def wanted_side(name):
    if name.startswith("img_a_"):
        return "north_west"
    if name.startswith("img_b_"):
        return "north_east"
    if name.startswith("pass_out_"):
        return "east"
    if re.match(r"^pass_(in_|clk$|rst_n$)", name):
        return "west"
    return "south"


def check_pins(block):
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = pin_side(block, bterm)
        want = wanted_side(name)
        counts[want] = counts.get(want, 0) + 1
        if side != want:
            fail(f"pin {name} is {side}, not {want}")
    print("check_floorplan: pins " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def next_scan_flop(net, seen):
    """Follow a net through buffers to the scan input that it feeds."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_MASTER.match(master) and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif PASS_CELL.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        stack.append(output.getNet())
    return found


def reaches_port(net, port, seen):
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and PASS_CELL.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        stack.append(output.getNet())
    return False


def check_chains(block):
    scan_flops = [inst for inst in block.getInsts() if SCAN_MASTER.match(inst.getMaster().getName())]
    plain = [inst for inst in block.getInsts() if re.match(r"^sg13g2_df", inst.getMaster().getName())]
    # Spare flip-flops stay out of the chains until a metal change uses them
    spares = [inst for inst in plain if SPARE.match(inst.getName())]
    plain = [inst for inst in plain if not SPARE.match(inst.getName())]
    print(f"check_floorplan: {len(spares)} spare flops outside the chains")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0].getName()}")
    placed = set()
    lengths = []
    clocks = ["core_clk"] * 8 + ["hclk", "pass_clk"]
    for chain in range(10):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None:
            fail(f"no port scan_in[{chain}]")
            lengths.append(0)
            continue
        seen = set()
        flops = next_scan_flop(scan_in.getNet(), seen)
        order = []
        while len(flops) == 1 and flops[0].getName() not in placed:
            inst = flops[0]
            placed.add(inst.getName())
            order.append(inst)
            flops = next_scan_flop(inst.findITerm("Q").getNet(), seen)
        if len(flops) > 1:
            fail(f"chain {chain} forks after {len(order)} flops")
        lengths.append(len(order))
        if not order:
            fail(f"chain {chain} holds no flop")
            continue
        if not reaches_port(order[-1].findITerm("Q").getNet(), f"scan_out[{chain}]", set()):
            fail(f"chain {chain} does not end on scan_out[{chain}]")
        if SYNC_FIRST.search(order[-1].getName()):
            fail(f"chain {chain} ends on a synchronizer's first stage {order[-1].getName()}")
        wrong = [inst.getName() for inst in order if clock_port(inst.findITerm("CLK")) != clocks[chain]]
        if wrong:
            fail(f"chain {chain} holds {len(wrong)} flops not on {clocks[chain]}, such as {wrong[0]}")
        print(f"check_floorplan: chain {chain} on {clocks[chain]}: {len(order)} flops, "
              f"ends on {order[-1].getName()}")
    core_lengths = lengths[:8]
    if max(core_lengths) - min(core_lengths) > 1:
        fail(f"core chains are not balanced: {core_lengths}")
    left = len(scan_flops) - len(placed)
    if left:
        fail(f"{left} scan flops are on no chain")
    print(f"check_floorplan: {sum(lengths)} of {len(scan_flops)} scan flops on 10 chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement, with stitched chains")
    parser.add_argument("--config", required=True, help="flow settings")
    arguments = parser.parse_args()

    for path in (arguments.floorplan, arguments.placed, arguments.config):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    if failures:
        sys.exit(1)

    database, block = load(arguments.floorplan)
    check_utilization(block)
    check_keepouts(block)
    check_macros(block)
    check_layers(database, block, read_make_variables(arguments.config))

    database, block = load(arguments.placed)
    check_pins(block)
    check_chains(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all checks passed")


main()
