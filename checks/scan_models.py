"""Simulation models for the scan shift check"""

import argparse
import pathlib
import re
import subprocess
import sys

# Liberty gives these cells a statetable that yosys does not read, so they
# are modeled here from their Liberty function, GCLK = CLK & latch(GATE | SCE)
CLOCK_GATES = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1(GATE, CLK, GCLK);
  input GATE, CLK;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"scan: yosys failed, see {log}\n{result.stdout[-2000:]}")


def cell_models(liberty, out):
    target = out / "cells.v"
    run_yosys(f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {target}",
              out / "cells_yosys.log")
    text = target.read_text()
    for name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        if re.search(rf"^module {name}\b", text, re.M):
            sys.exit(f"scan: yosys now models {name}, drop the hand-written model")
    target.write_text(text + CLOCK_GATES)
    count = len(re.findall(r"^module ", target.read_text(), re.M))
    print(f"scan: {count} cell models in {target}")


# Tie every macro output low, since no macro is on a chain
def macro_stubs(liberties, out):
    target = out / "macros.v"
    reads = "; ".join(f"read_liberty -lib {path}" for path in liberties)
    run_yosys(f"{reads}; write_verilog -noattr -blackboxes {target}.raw", out / "macros_yosys.log")
    lines = []
    for line in pathlib.Path(f"{target}.raw").read_text().splitlines():
        match = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(\w+)\s*;", line)
        if line.startswith("endmodule"):
            lines.extend(stub_ties)
        if line.startswith("module"):
            stub_ties = []
        if match:
            stub_ties.append(f"  assign {match.group(2)} = '0;")
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    print(f"scan: {len(liberties)} macro stubs in {target}")


def main():
    parser = argparse.ArgumentParser(description="Write the cell models and macro stubs")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.liberty] + args.macro:
        if not pathlib.Path(path).is_file():
            sys.exit(f"scan: missing {path}")
    cell_models(args.liberty, out)
    macro_stubs(args.macro, out)


if __name__ == "__main__":
    main()
