# Own checks on their bad inputs

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join("tests", "cases", "checks")


def run(name, command, expect_pass):
    print("checks-bad: %s: %s" % (name, " ".join(command)), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    last = lines[-1] if lines else ""
    verdict = [line for line in lines if line.split(" ", 1)[0] in ("PASS", "FAIL") or " PASS " in line or " FAIL " in line]
    passed = result.returncode == 0
    if passed != expect_pass:
        print("checks-bad: %s: exit %d, expected %s; last line: %s" % (name, result.returncode,
              "pass" if expect_pass else "failure", last))
        return False
    if not verdict:
        print("checks-bad: %s: no PASS or FAIL line; last line: %s" % (name, last))
        return False
    print("checks-bad: %s: %s as expected (%s)" % (name, "passed" if passed else "failed", verdict[-1][:160]))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized netlist for the reset case")
    parser.add_argument("--odb", help="database with scan chains for the broken-chain case")
    args = parser.parse_args()
    python = sys.executable
    case = lambda name: os.path.join(CASES, name)

    # Run the inputs that must fail, and their twins that must pass
    runs = [
        ("buffer read, extra register", [python, "checks/buffer_read.py", case("buffer_read_extra.v")], False),
        ("buffer read, good twin", [python, "checks/buffer_read.py", case("buffer_read_good.v")], True),
        ("withdrawn, netlist", [python, "checks/withdrawn.py", "--netlist", case("withdrawn.v")], False),
        ("withdrawn, DEF", [python, "checks/withdrawn.py", "--def", case("withdrawn.def")], False),
        ("withdrawn, GDS", [python, "checks/withdrawn.py", "--gds", case("withdrawn.gds")], False),
        ("outline, square core", [python, "checks/outline.py", "--floorplan", case("outline_square.def")], False),
        ("outline, good twin", [python, "checks/outline.py", "--floorplan", case("outline_good.def")], True),
    ]
    # Strict antenna check: a gate on a long Metal1 wire, and its twin on a short one
    work = os.environ.get("ICB_CHECKS_WORK", os.path.join(ROOT, "build", "checks-own"))
    os.makedirs(os.path.join(work, "cases"), exist_ok=True)
    klayout_python = os.environ.get("PYTHON_EXE", python)
    for name, length, expect in (("long", 200, False), ("short", 20, True)):
        gds = os.path.join(work, "cases", "antenna_%s_wire.gds" % name)
        subprocess.run([klayout_python, case("antenna_wire.py"), "--length", str(length), "--out", gds],
                       cwd=ROOT, check=True)
        label = "strict antenna, gate on a %d um Metal1 wire" % length
        if expect:
            label = "strict antenna, good twin (%d um wire)" % length
        runs.append((label, ["bash", "checks/antenna_strict.sh", "--threads", "1", gds, "antenna_case"], expect))
    if args.netlist:
        work = os.environ.get("ICB_CHECKS_WORK", os.path.join(ROOT, "build", "checks-own"))
        bad = os.path.join(work, "cases", "unreset_res_valid.v")
        subprocess.run([python, case("unreset_output.py"), "--netlist", args.netlist, "--out", bad],
                       cwd=ROOT, check=True)
        runs.append(("reset simulation, res_valid without reset", ["bash", "checks/reset_xsim.sh", bad], False))
        unknown = os.path.join(work, "cases", "unknown_res_valid.v")
        subprocess.run([python, case("unknown_output.py"), "--netlist", args.netlist, "--out", unknown],
                       cwd=ROOT, check=True)
        runs.append(("reset simulation, res_valid unknown in the patch", ["bash", "checks/reset_xsim.sh", unknown],
                     False))
    if args.odb:
        runs.append(("scan shift, broken chain", ["bash", "checks/scan_shift.sh", "--break", "cross", args.odb], False))
        work = os.environ.get("ICB_CHECKS_WORK", os.path.join(ROOT, "build", "checks-own"))
        moved = os.path.join(work, "cases", "pass_moved.odb")
        os.makedirs(os.path.dirname(moved), exist_ok=True)
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", case("pass_moved.tcl")], cwd=ROOT, check=True,
                       env=dict(os.environ, ICB_ODB=args.odb, ICB_OUT=moved))
        unclocked = os.path.join(work, "cases", "unclocked_register.odb")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", case("unclocked_register.tcl")], cwd=ROOT,
                       check=True, env=dict(os.environ, ICB_ODB=args.odb, ICB_OUT=unclocked))
        placed = ["make", "--no-print-directory", "-f", "flow/flow.mk", "check-placed"]
        runs.append(("placed check, stage 2 register in the middle", placed + ["ICB_CHECK_ODB=" + moved], False))
        runs.append(("placed check, register clock tied low", placed + ["ICB_CHECK_ODB=" + unclocked], False))
        runs.append(("placed check, good twin", placed + ["ICB_CHECK_ODB=" + os.path.abspath(args.odb)], True))

    failures = [name for name, command, expect in runs if not run(name, command, expect)]
    if failures:
        print("FAIL checks-bad: %d of %d cases not as expected: %s" % (len(failures), len(runs), ", ".join(failures)))
        sys.exit(1)
    print("PASS checks-bad: %d cases as expected" % len(runs))


if __name__ == "__main__":
    main()
