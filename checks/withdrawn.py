#!/usr/bin/env python3
"""Withdrawn memory shape absent."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from buffer_read import CheckError, tokens  # noqa: E402

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SHAPE = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}

failures = []


def say(message):
    print(f"withdrawn: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def statements(text):
    """Token lists of the statements, with module and endmodule on their own."""
    current = []
    for kind, value, line in tokens(text):
        if value == "endmodule" and not current:
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";":
            yield current
            current = []
    if current:
        raise CheckError(f"line {current[0][2]}: statement without an end")


def check_netlist(path):
    say(f"reading netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    modules = []
    types = {}
    others = []
    for statement in statements(text):
        kind, first, line = statement[0]
        names = [value for kind, value, _ in statement if kind == "name"]
        if first == "module":
            modules.append(names[1])
        elif first == "endmodule":
            continue
        elif first in DECLARATIONS:
            if WITHDRAWN in names:
                others.append(f"line {line}")
        elif kind == "name" and len(statement) > 2 and statement[1][0] == "name" \
                and statement[2][1] == "(":
            types[first] = types.get(first, 0) + 1
            if WITHDRAWN in names[1:]:
                others.append(f"line {line}")
        elif kind == "name" and len(statement) > 1 and statement[1][1] == "#":
            types[first] = types.get(first, 0) + 1
        else:
            raise CheckError(f"line {line}: cannot read a statement at '{first}'")
    if not modules:
        raise CheckError("no module")
    instances = sum(types.values())
    memories = ", ".join(f"{count} {name}" for name, count in sorted(types.items())
                         if name.startswith("RM_")) or "none"
    say(f"netlist: {len(modules)} modules, {instances} instances, memories {memories}")
    if WITHDRAWN in modules:
        fail(f"netlist {path} defines module {WITHDRAWN}")
    if types.get(WITHDRAWN):
        fail(f"netlist {path} has {types[WITHDRAWN]} instances of {WITHDRAWN}")
    if others:
        fail(f"netlist {path} names {WITHDRAWN} at {', '.join(others[:3])}")


def check_def(path):
    say(f"reading DEF {path}")
    with open(path) as file:
        words = re.sub(r"#[^\n]*", "", file.read()).split()
    if "DESIGN" not in words or words[-2:] != ["END", "DESIGN"]:
        raise CheckError("no DESIGN statement or no END DESIGN at the end")
    try:
        start = words.index("COMPONENTS")
        end = words.index("END", start)
    except ValueError:
        raise CheckError("no COMPONENTS section")
    if words[end + 1] != "COMPONENTS" or words[start + 2] != ";":
        raise CheckError("the COMPONENTS section is not closed by END COMPONENTS")
    declared = int(words[start + 1])
    masters = {}
    withdrawn = []
    entries = " ".join(words[start + 3:end]).split(";")
    for entry in entries:
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"cannot read component '{entry.strip()[:60]}'")
        masters[fields[2]] = masters.get(fields[2], 0) + 1
        if fields[2] == WITHDRAWN:
            withdrawn.append(fields[1])
    count = sum(masters.values())
    if count != declared:
        raise CheckError(f"COMPONENTS declares {declared} and lists {count}")
    memories = ", ".join(f"{number} {name}" for name, number in sorted(masters.items())
                         if name.startswith("RM_")) or "none"
    say(f"DEF: {count} components, memories {memories}")
    if withdrawn:
        fail(f"DEF {path} has {len(withdrawn)} components of {WITHDRAWN}, such as {withdrawn[0]}")
    if WITHDRAWN in words[:start] + words[end:]:
        fail(f"DEF {path} names {WITHDRAWN} outside COMPONENTS")


def check_gds(path):
    say(f"reading GDS {path}")
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read: {error}")
    if layout.cells() == 0:
        raise CheckError("holds no cell")
    pattern = re.compile(re.escape(WITHDRAWN) + r"(\$\d+)?$")
    found = [cell for cell in layout.each_cell() if pattern.match(cell.name)]
    references = 0
    for cell in found:
        for parent in cell.each_parent_cell():
            for instance in layout.cell(parent).each_inst():
                if instance.cell_index == cell.cell_index():
                    references += 1
    tops = ", ".join(cell.name for cell in layout.top_cells())
    memories = sorted({cell.name for cell in layout.each_cell() if SHAPE.match(cell.name)})
    say(f"GDS: {layout.cells()} cells, top {tops}, memory cells {', '.join(memories) or 'none'}")
    if found:
        fail(f"GDS {path} has cells {', '.join(cell.name for cell in found)} with {references} "
             "references")


def klayout_module():
    try:
        import klayout.db  # noqa: F401
        return True
    except ImportError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="DEF")
    parser.add_argument("--gds", action="append", default=[], help="GDS")
    arguments = parser.parse_args()
    if not (arguments.netlist or arguments.defs or arguments.gds):
        fail("name at least one of --netlist, --def and --gds")
        return 1

    # Run again under the kit's Python if this one has no klayout module
    if arguments.gds and not klayout_module():
        other = os.environ.get("PYTHON_EXE")
        if other and os.path.realpath(other) != os.path.realpath(sys.executable) \
                and not os.environ.get("WITHDRAWN_RERUN"):
            say(f"no klayout module in {sys.executable}, running under {other}")
            environment = dict(os.environ, WITHDRAWN_RERUN="1")
            return subprocess.call([other, os.path.abspath(__file__)] + sys.argv[1:], env=environment)
        fail("no klayout module for the GDS")
        return 1

    checks = [(check_netlist, path) for path in arguments.netlist]
    checks += [(check_def, path) for path in arguments.defs]
    checks += [(check_gds, path) for path in arguments.gds]
    for check, path in checks:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
            continue
        try:
            check(path)
        except CheckError as error:
            fail(f"{path}: {error}")

    files = len(checks)
    if failures:
        say(f"FAIL {len(failures)} failures in {files} files, the first {failures[0]}")
        return 1
    say(f"PASS no {WITHDRAWN} in {files} files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
