#!/usr/bin/env python3
"""Core outline, utilization and aspect ratio."""

import argparse
import os
import re
import subprocess
import sys
import threading

TIMEOUT = 600


def run_in_openroad():
    """Run this script inside OpenROAD and fail on a crash or a missing verdict."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"outline: FAIL cannot run OpenROAD: {error}", flush=True)
        return 1
    timer = threading.Timer(TIMEOUT, child.kill)
    timer.start()
    verdict = ""
    for line in child.stdout:
        print(line, end="", flush=True)
        if line.startswith(("outline: PASS", "outline: FAIL")):
            verdict = line
    status = child.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if status == 0 and verdict.startswith("outline: PASS"):
        return 0
    if expired:
        print(f"outline: FAIL OpenROAD stopped after {TIMEOUT} s", flush=True)
    elif not verdict.startswith("outline: FAIL") or status == 0:
        print(f"outline: FAIL OpenROAD ended with status {status} and no verdict", flush=True)
    return status or 1


try:
    import odb
except ImportError:
    sys.exit(run_in_openroad())

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/icb_engine/base")
LEF_DIR = os.path.join(ROOT, "build/flow/platform/ihp-sg13g2/lef")
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

failures = []


class CheckError(Exception):
    pass


def say(message):
    print(f"outline: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def load(path, lef_dir):
    """Block of a database, or of a DEF read over the kit's abstracts."""
    say(f"reading {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        with open(path) as file:
            macros = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", file.read())))
        lefs = [os.path.join(lef_dir, name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"]]
        lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
        for lef in lefs:
            if not os.path.isfile(lef):
                raise CheckError(f"LEF {lef} does not exist")
            odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), path) is None:
            raise CheckError(f"cannot read DEF {path}")
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def measure(database, block):
    """Cell and macro areas, counted the way flow/outline.tcl counts them."""
    sums = {"cells": 0.0, "ties": 0.0, "buffers": 0.0, "macros": 0.0, "physical": 0.0,
            "scan_extra": 0.0}
    counts = {key: 0 for key in ("cells", "ties", "buffers", "macros", "physical", "scan", "plain")}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            key = "macros"
        elif master.getType() in PHYSICAL_ONLY:
            key = "physical"
        elif name.startswith("sg13g2_buf_"):
            key = "buffers"
        elif name.startswith("sg13g2_tie"):
            key = "ties"
        else:
            key = "cells"
        sums[key] += area
        counts[key] += 1
        if name.startswith("sg13g2_sdf"):
            counts["scan"] += 1
        elif name in SCAN_TWIN:
            # A flop not yet swapped is counted at the size of its scan twin
            counts["plain"] += 1
            twin = database.findMaster(SCAN_TWIN[name])
            sums["scan_extra"] += microns(block, twin.getWidth()) * microns(block, twin.getHeight()) - area
    sums["standard"] = sums["cells"] + sums["ties"] + sums["buffers"] + sums["scan_extra"]
    return sums, counts


def core_of(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    if width <= 0 or height <= 0:
        raise CheckError("the block has no core area (no rows)")
    return width, height


def check_floorplan(path, lef_dir):
    database, block = load(path, lef_dir)
    width, height = core_of(block)
    aspect = width / height
    say(f"core {width:.2f} x {height:.2f} um = {width * height:.0f} um2, width/height {aspect:.4f}")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(f"width/height {aspect:.4f} is not within {ASPECT_TOLERANCE:.0%} of {ASPECT}")

    sums, counts = measure(database, block)
    say(f"standard cells {counts['cells'] + counts['ties'] + counts['buffers']}, "
        f"{sums['standard']:.0f} um2: logic {sums['cells']:.0f} um2, "
        f"ties {counts['ties']} at {sums['ties']:.0f} um2, buffers {counts['buffers']} at "
        f"{sums['buffers']:.0f} um2")
    say(f"flops {counts['scan']} scan, {counts['plain']} plain "
        f"(counted as scan flops, {sums['scan_extra']:.0f} um2 more)")
    say(f"macros {counts['macros']}, {sums['macros']:.0f} um2")
    if counts["physical"]:
        say(f"left out {counts['physical']} fill, tap and end cells, {sums['physical']:.0f} um2")
    utilization = (sums["standard"] + sums["macros"]) / (width * height)
    say(f"floorplan utilization {utilization:.4f} "
        f"({sums['standard'] + sums['macros']:.0f} um2 over {width * height:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.4f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}")
    return width, height, utilization, aspect


def check_placed(path, lef_dir, outline):
    database, block = load(path, lef_dir)
    width, height = core_of(block)
    if outline and (abs(width - outline[0]) > 1e-3 or abs(height - outline[1]) > 1e-3):
        fail(f"placed core {width:.2f} x {height:.2f} um differs from the floorplan's "
             f"{outline[0]:.2f} x {outline[1]:.2f} um")
    sums, counts = measure(database, block)
    utilization = (sums["standard"] + sums["macros"]) / (width * height)
    say(f"placed utilization {utilization:.4f} with {counts['buffers']} buffers at "
        f"{sums['buffers']:.0f} um2 ({sums['standard'] + sums['macros']:.0f} um2 over "
        f"{width * height:.0f} um2)")
    return utilization


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="database or DEF after the floorplan, before repair")
    parser.add_argument("--placed", help="database or DEF after placement")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="folder of the kit's LEF files, for a DEF")
    arguments = parser.parse_args()
    if arguments.floorplan is None and arguments.placed is None:
        arguments.floorplan = os.path.join(RESULTS, "2_1_floorplan.odb")
        arguments.placed = os.path.join(RESULTS, "3_place.odb")

    # Check that every named file exists
    paths = [path for path in (arguments.floorplan, arguments.placed) if path]
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        fail(f"{path} does not exist")
    if missing:
        return 1

    summary = []
    try:
        outline = None
        if arguments.floorplan:
            width, height, utilization, aspect = check_floorplan(arguments.floorplan, arguments.lef_dir)
            outline = (width, height)
            summary.append(f"core {width:.2f} x {height:.2f} um, width/height {aspect:.4f}, "
                           f"utilization {utilization:.4f}")
        if arguments.placed:
            summary.append(f"placed utilization {check_placed(arguments.placed, arguments.lef_dir, outline):.4f}")
    except CheckError as error:
        fail(str(error))

    if failures:
        say(f"FAIL {len(failures)} failures, the first {failures[0]}")
        return 1
    say(f"PASS {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
