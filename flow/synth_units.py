#!/usr/bin/env python3
"""Table of cells per top-level instance from a Yosys statistic."""

import json
import re
import sys


def main():
    with open(sys.argv[1]) as source:
        stat = json.load(source)
    modules = stat["modules"]
    rows = []
    for name, module in modules.items():
        name = name.lstrip("\\")
        match = re.match(r"^(\w+)\$icb_engine\.(\w+)$", name)
        if match:
            unit, instance = match.group(1), match.group(2)
        elif name == "icb_engine":
            unit, instance = "icb_engine", "(top level)"
        else:
            continue
        by_type = module.get("num_cells_by_type", {})
        macros = sum(count for cell, count in by_type.items() if cell.startswith("RM_IHPSG13"))
        children = sum(count for cell, count in by_type.items() if "$icb_engine." in cell)
        flops = sum(count for cell, count in by_type.items() if re.match(r"^\\?sg13g2_s?df", cell))
        buffers = sum(count for cell, count in by_type.items() if re.match(r"^\\?sg13g2_buf_", cell))
        cells = module["num_cells"] - macros - children
        area = float(module.get("area", 0.0))
        rows.append((instance, unit, cells, buffers, flops, macros, area))

    # The top's area counts its children, so keep only its own
    children_area = sum(row[6] for row in rows if row[1] != "icb_engine")
    rows = [row if row[1] != "icb_engine" else row[:6] + (row[6] - children_area,) for row in rows]
    rows.sort(key=lambda row: -row[2])
    print(f"{'instance':<14} {'module':<15} {'cells':>7} {'buffers':>8} {'flops':>6} {'macros':>6} {'area um2':>11}")
    for row in rows:
        print(f"{row[0]:<14} {row[1]:<15} {row[2]:>7} {row[3]:>8} {row[4]:>6} {row[5]:>6} {row[6]:>11.0f}")
    total = [sum(row[i] for row in rows) for i in range(2, 6)]
    area = sum(row[6] for row in rows)
    print(f"{'total':<14} {'':<15} {total[0]:>7} {total[1]:>8} {total[2]:>6} {total[3]:>6} {area:>11.0f}")
    print("Areas include the macros of an instance and are from hierarchical synthesis, "
          "so they differ slightly from the flat netlist.")


main()
