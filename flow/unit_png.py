# Placement picture by unit

# Run with the Python that has the KLayout module, from any folder:
#   $PYTHON_EXE flow/unit_png.py [--def DEF] [--out PNG] [--lef LEF ...]
# The defaults are the final DEF of the base variant, runs/placement.png and
# the kit's cell and macro abstracts in the flow's platform copy. It takes
# about 10 s on one thread.

import argparse
import collections
import json
import os
import re
import sys
import time

import klayout.db as kdb
import klayout.lay as klay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/icb_engine/base"
PLATFORM_LEF = "build/flow/platform/ihp-sg13g2/lef"

UNITS = [
    ("loader", "patch loader", "#e6194b"),
    ("store_a", "store A", "#4363d8"),
    ("store_b", "store B", "#42d4f4"),
    ("cor", "correlator", "#f58231"),
    ("resample", "resampler", "#3cb44b"),
    ("ifg", "interferogram", "#911eb4"),
    ("unwrap", "unwrapper", "#a9a200"),
    ("results", "result stream", "#f032e6"),
    ("regs", "AHB registers", "#800000"),
    ("pass", "pass-through", "#000075"),
    ("other", "clock tree, buffers, ties", "#d4d4d4"),
]

# Pins take the colour of the unit behind them
PIN_GROUPS = [
    (r"^img_", "image pins", "#e6194b"),
    (r"^res_", "result pins", "#f032e6"),
    (r"^h(?!clk)", "AHB pins", "#800000"),
    (r"^pass_", "pass-through pins", "#000075"),
    (r".", "clock, reset, test pins", "#000000"),
]

# Masters and instance names that belong to no unit
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)")
OTHER_MASTERS = re.compile(r"^sg13g2_(tiehi|tielo|antenna)")
ANONYMOUS = re.compile(r"^_\d+_$")

# Nets with more pins than this are clocks, resets or enables, which say
# nothing about where a cell belongs
VOTE_FANOUT = 40


def fail(message):
    print("unit_png: FAIL %s" % message)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def prefix(name):
    return unescape(name).split(".", 1)[0] if "." in name else None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# Split a DEF section into its statements
def statements(lines, first):
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + first):
            return
        if stripped.startswith("- "):
            words = []
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []


def read_def(path):
    die = None
    scale = 1000.0
    components = {}
    pins = []
    nets = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                for words in statements(lines, "COMPONENTS"):
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                        x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                        components[words[1]] = (words[2], x, y, words[at + 5])
                print("unit_png: %d placed components" % len(components))
            elif line.startswith("PINS"):
                for words in statements(lines, "PINS"):
                    if "PLACED" not in words and "FIXED" not in words:
                        continue
                    if "POWER" in words or "GROUND" in words:
                        continue
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pins.append((words[1], float(words[at + 2]) / scale, float(words[at + 3]) / scale))
                print("unit_png: %d signal pins" % len(pins))
            elif line.startswith("NETS"):
                # Keep only the connections ahead of the routing
                members, open_net = [], False
                for raw in lines:
                    stripped = raw.strip()
                    if stripped.startswith("END NETS"):
                        break
                    if stripped.startswith("- "):
                        head = stripped.split("+", 1)[0]
                        tokens = head.split()
                        members = [tokens[index + 1] for index, token in enumerate(tokens)
                                   if token == "(" and tokens[index + 1] != "PIN"]
                        open_net = "+" not in stripped and not stripped.endswith(";")
                        nets.append((tokens[1], members))
                    elif open_net:
                        head = stripped.split("+", 1)[0]
                        tokens = head.split()
                        members.extend(tokens[index + 1] for index, token in enumerate(tokens)
                                       if token == "(" and tokens[index + 1] != "PIN")
                        open_net = "+" not in stripped and not stripped.endswith(";")
                print("unit_png: %d nets" % len(nets))
                break
    if die is None:
        fail("no DIEAREA in %s" % path)
    return die, components, pins, nets


def assign_units(components, nets):
    unit_names = {unit for unit, _, _ in UNITS}
    units = {}
    open_cells = set()
    for name, (master, _, _, _) in components.items():
        if FILL_MASTERS.match(master) or master.startswith("RM_IHPSG13_"):
            continue
        if OTHER_MASTERS.match(master):
            units[name] = "other"
        elif ANONYMOUS.match(name):
            open_cells.add(name)
        else:
            unit = prefix(name)
            units[name] = unit if unit in unit_names else "other"

    # Give each unnamed cell the unit that most of its nets and neighbours
    # carry. Synthesis flattened the hierarchy, so only registers and named
    # wires keep their unit in the name.
    cell_nets = collections.defaultdict(list)
    for net, members in nets:
        if len(members) > VOTE_FANOUT:
            continue
        for member in members:
            if member in open_cells:
                cell_nets[member].append((net, members))
    for round_number in range(8):
        decided = {}
        for cell in open_cells:
            votes = collections.Counter()
            for net, members in cell_nets[cell]:
                unit = prefix(net)
                if unit in unit_names:
                    votes[unit] += 2
                for member in members:
                    unit = units.get(member)
                    if unit and unit != "other":
                        votes[unit] += 1
            if votes:
                decided[cell] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        open_cells -= decided.keys()
        print("unit_png: round %d placed %d unnamed cells in units, %d left" %
              (round_number + 1, len(decided), len(open_cells)))
    for cell in open_cells:
        units[cell] = "other"
    return units


def box_of(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return kdb.DBox(x, y, x + width, y + height)


def short_macro_name(name):
    name = unescape(name)
    match = re.match(r"(store_[ab])\.buffer\[(\d)\]\.bank_macro\[(\d)\]", name)
    if match:
        return "%s buffer %s bank %s" % match.groups()
    return name.replace("unwrap.", "").replace(".macro", "").replace("_", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, RESULTS, "6_final.def"))
    parser.add_argument("--out", default=os.path.join(ROOT, "runs/placement.png"))
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    start = time.time()

    # Read the abstracts and the layout
    lefs = args.lef
    if not lefs:
        with open(os.path.join(ROOT, "design.json")) as design:
            macros = json.load(design)["macros"]
        lefs = [os.path.join(ROOT, PLATFORM_LEF, "sg13g2_stdcell.lef")]
        lefs += [os.path.join(ROOT, PLATFORM_LEF, macro + ".lef") for macro in macros]
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            fail("%s not found" % path)
    sizes = read_sizes(lefs)
    print("unit_png: reading %s" % args.def_file)
    die, components, pins, nets = read_def(args.def_file)
    missing = {master for master, _, _, _ in components.values() if master not in sizes}
    if missing:
        fail("no size for %s" % ", ".join(sorted(missing)))
    units = assign_units(components, nets)
    if not any(unit != "other" for unit in units.values()):
        fail("no standard cells found in a unit")

    # Draw cells by unit, then macros, die, pins and labels
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("icb_engine")
    layers = {}
    for number, (unit, _, _) in enumerate(UNITS):
        layers[unit] = layout.layer(number + 1, 0)
    counts = collections.Counter()
    for name, unit in units.items():
        master, x, y, orient = components[name]
        top.shapes(layers[unit]).insert(box_of(master, x, y, orient, sizes))
        counts[unit] += 1
    for unit, _, _ in UNITS:
        print("unit_png: %-8s %7d cells" % (unit, counts[unit]))

    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    macro_count = 0
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13_"):
            box = box_of(master, x, y, orient, sizes)
            top.shapes(macro_layer).insert(box)
            label = kdb.DText(short_macro_name(name), kdb.DTrans(box.center() - kdb.DPoint()))
            label.halign = kdb.HAlign.HAlignCenter
            label.valign = kdb.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
            macro_count += 1
    print("unit_png: %d macros" % macro_count)
    x1, y1, x2, y2 = die
    top.shapes(die_layer).insert(kdb.DPath([kdb.DPoint(x1, y1), kdb.DPoint(x2, y1), kdb.DPoint(x2, y2),
                                            kdb.DPoint(x1, y2), kdb.DPoint(x1, y1)], 4.0))

    # Mark each pin with a tick outside its edge, long enough to see
    tick = 28.0
    pin_layers = {}
    for number, (pattern, _, _) in enumerate(PIN_GROUPS):
        pin_layers[pattern] = layout.layer(30 + number, 0)
    for name, x, y in pins:
        pattern = next(pattern for pattern, _, _ in PIN_GROUPS if re.match(pattern, name))
        if y <= y1 + 1:
            box = kdb.DBox(x - 1.0, y1 - tick, x + 1.0, y1)
        elif y >= y2 - 1:
            box = kdb.DBox(x - 1.0, y2, x + 1.0, y2 + tick)
        elif x <= x1 + 1:
            box = kdb.DBox(x1 - tick, y - 1.0, x1, y + 1.0)
        else:
            box = kdb.DBox(x2, y - 1.0, x2 + tick, y + 1.0)
        top.shapes(pin_layers[pattern]).insert(box)

    # Lay out the legend under the die, units in two rows and pins in a third
    legend_layer = layout.layer(40, 0)
    rows = [[(layers[unit], label) for unit, label, _ in UNITS[:6]],
            [(layers[unit], label) for unit, label, _ in UNITS[6:]],
            [(pin_layers[pattern], label) for pattern, label, _ in PIN_GROUPS]]
    step_x = (x2 - x1) / 6
    for row, entries in enumerate(rows):
        bottom = y1 - 110.0 - row * 62.0
        for column, (layer, label) in enumerate(entries):
            left = x1 + column * step_x
            if row == 2:
                left = x1 + column * (x2 - x1) / 5
                top.shapes(layer).insert(kdb.DBox(left + 20.0, bottom, left + 30.0, bottom + 40.0))
            else:
                top.shapes(layer).insert(kdb.DBox(left, bottom, left + 50.0, bottom + 40.0))
            text = kdb.DText(label, left + 65.0, bottom + 20.0)
            text.valign = kdb.VAlign.VAlignCenter
            top.shapes(legend_layer).insert(text)
    caption = kdb.DText("icb_engine placement by unit, drawn by flow/unit_png.py from %s"
                        % os.path.basename(args.def_file), x1, y1 - 110.0 - 3 * 62.0 + 20.0)
    caption.valign = kdb.VAlign.VAlignCenter
    top.shapes(legend_layer).insert(caption)

    # Render with solid fills and save
    view = klay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "28")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    def show(layer, fill, frame, width):
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = int(fill[1:], 16) if fill else 0
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # List the layers bottom first, with the grey cells at the bottom
    show(layers["other"], UNITS[-1][2], UNITS[-1][2], 0)
    for unit, _, colour in UNITS[:-1]:
        show(layers[unit], colour, colour, 1)
    for pattern, _, colour in PIN_GROUPS:
        show(pin_layers[pattern], colour, colour, 1)
    show(macro_layer, "#ffffff", "#000000", 2)
    show(die_layer, "#000000", "#000000", 0)
    show(legend_layer, None, "#000000", 0)
    show(text_layer, None, "#000000", 0)
    view.max_hier()
    view.zoom_box(kdb.DBox(x1 - 50.0, y1 - 110.0 - 3 * 62.0 - 15.0, x2 + 50.0, y2 + 40.0))
    out = os.path.abspath(args.out)
    if os.path.exists(out):
        os.remove(out)
    view.save_image(out, 900, 650)
    if not os.path.isfile(out):
        fail("no picture written to %s" % out)
    print("unit_png: wrote %s (%d bytes) in %.0f s" % (out, os.path.getsize(out), time.time() - start))


if __name__ == "__main__":
    main()
