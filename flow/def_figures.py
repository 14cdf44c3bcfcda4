#!/usr/bin/env python3
# Pin, strap and spare cell positions of a DEF

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"def_figures: FAIL {message}")
    sys.exit(1)


def um(value):
    return value / units


def span(values):
    return f"{um(min(values)):,.2f} to {um(max(values)):,.2f}"


if len(sys.argv) != 2:
    fail("usage: def_figures.py FINAL.def")
print(f"def_figures: reading {sys.argv[1]}")
text = open(sys.argv[1]).read()

# Read the units and the die
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not match:
    fail("no UNITS line")
units = int(match.group(1))
match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not match:
    fail("no rectangular DIEAREA")
die_width, die_height = int(match.group(3)), int(match.group(4))
print(f"die: {um(die_width):,.2f} by {um(die_height):,.2f} um")


def section(name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section")
    entries = [entry for entry in found.group(2).split(";") if entry.strip().startswith("-")]
    if len(entries) != int(found.group(1)):
        fail(f"{name} declares {found.group(1)} entries and holds {len(entries)}")
    return entries


# Place every signal pin on its edge
pin_pattern = re.compile(
    r"-\s+(\S+)\s+\+ NET.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
    r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", re.S)
pins = {}
for entry in section("PINS"):
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    match = pin_pattern.search(entry)
    if not match:
        fail(f"unparsed pin {entry.split()[1]}")
    name, layer = match.group(1), match.group(2)
    x1, y1, x2, y2, x, y = (int(value) for value in match.group(3, 4, 5, 6, 7, 8))
    size = (um(min(x2 - x1, y2 - y1)), um(max(x2 - x1, y2 - y1)))
    if y + y1 <= 0:
        edge = "south"
    elif y + y2 >= die_height:
        edge = "north"
    elif x + x1 <= 0:
        edge = "west"
    elif x + x2 >= die_width:
        edge = "east"
    else:
        fail(f"pin {name} is not on an edge")
    pins[name] = (edge, layer, x, y, size)

# Report each edge
for edge in ("north", "south", "west", "east"):
    on_edge = {name: pin for name, pin in pins.items() if pin[0] == edge}
    layers = sorted({pin[1] for pin in on_edge.values()})
    sizes = sorted({pin[4] for pin in on_edge.values()})
    axis = 2 if edge in ("north", "south") else 3
    places = sorted(pin[axis] for pin in on_edge.values())
    gaps = sorted(((after - before, before, after) for before, after in zip(places, places[1:])), reverse=True)
    print(f"edge {edge}: {len(on_edge)} pins on {', '.join(layers)}, "
          f"{' and '.join(f'{short} by {long}' for short, long in sizes)} um, "
          f"{'x' if axis == 2 else 'y'} {span(places)} um, widest gap {um(gaps[0][1]):,.2f} to {um(gaps[0][2]):,.2f}")

# Report the pin groups and the named pins
groups = {
    "img_a": r"img_a_",
    "img_b": r"img_b_",
    "pass_in_data 0-63": r"pass_in_data\[(\d|[1-5]\d|6[0-3])\]$",
    "pass_in_data 64-127": r"pass_in_data\[(6[4-9]|[7-9]\d|1[0-2]\d)\]$",
    "pass_out_data 0-63": r"pass_out_data\[(\d|[1-5]\d|6[0-3])\]$",
    "pass_out_data 64-127": r"pass_out_data\[(6[4-9]|[7-9]\d|1[0-2]\d)\]$",
}
for group, pattern in groups.items():
    members = [pin for name, pin in pins.items() if re.match(pattern, name)]
    if not members:
        fail(f"no pins in group {group}")
    axis = 2 if members[0][0] in ("north", "south") else 3
    print(f"group {group}: {len(members)} pins, {'x' if axis == 2 else 'y'} {span([pin[axis] for pin in members])} um")
for name in ("core_clk", "hclk", "pass_clk", "pass_rst_n", "pass_in_valid", "pass_out_valid"):
    if name not in pins:
        fail(f"no pin {name}")
    edge, layer, x, y, size = pins[name]
    print(f"pin {name}: {edge} {layer} x {um(x):,.2f} y {um(y):,.2f} um")

# Report the supply straps
strap_pattern = re.compile(r"(TopMetal1|Metal5) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")
for entry in section("SPECIALNETS"):
    net = entry.split()[1]
    straps = defaultdict(list)
    for layer, width, x1, y1, x2, y2 in strap_pattern.findall(entry):
        if x2 in ("*", x1) and y2 != "*":
            straps[layer].append((int(width), int(x1), int(y1), int(y2)))
    if "TopMetal1" not in straps:
        fail(f"no TopMetal1 straps on {net}")
    verticals = sorted(straps["TopMetal1"], key=lambda strap: strap[1])
    centres = [strap[1] for strap in verticals]
    pitches = sorted({centre - before for before, centre in zip(centres, centres[1:])})
    print(f"straps {net}: {len(verticals)} on TopMetal1, {um(verticals[0][0]):.2f} um wide, "
          f"x {span(centres)} um, pitch {', '.join(f'{um(pitch):.2f}' for pitch in pitches)} um, "
          f"y {span([strap[2] for strap in verticals] + [strap[3] for strap in verticals])} um")

# Report the first cell of every spare cluster
spares = {}
for entry in section("COMPONENTS"):
    match = re.match(r"\s*-\s+spare_(\d+)_(\d+)_inv_2\s+\S+.*?\( (\d+) (\d+) \)", entry, re.S)
    if match:
        spares[(int(match.group(1)), int(match.group(2)))] = (int(match.group(3)), int(match.group(4)))
if len(spares) != 35:
    fail(f"{len(spares)} spare clusters, 35 expected")
for row in range(4, -1, -1):
    print(f"spare row {row}: " + "  ".join(f"{um(spares[(column, row)][0]):,.2f} {um(spares[(column, row)][1]):,.2f}"
                                          for column in range(7)))
print("def_figures: done")
