# Chemainus-ICB coregistration and bathymetry engine

`icb_engine` is the interferometric coregistration and bathymetry engine
of a dual-array synthetic aperture sonar processor. For each pair of
32 by 64 pixel patches from arrays A and B it finds the fine offset of B,
resamples B onto A, forms the interferogram and returns coherence and
unwrapped phase on a 32-bit result stream. It is implemented flat on
IHP SG13G2 at 118 MHz with ten SRAM macros of the kit (eight 512x64
single-port buffers and two 512x16 two-port memories). The withdrawn
1024x64 macro is not used anywhere.

![Placed design](runs/placed.png)

The picture shows the placed design of run place-3: the A buffer column
in the west, the B column in the east with each buffer's banks facing
across a pin channel, and the phase map and fill queue in the south.

**Status: not signed off.** The design is placed, not routed. The
tables below say what is closed and what is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,751 (`LANES` = 3) | bench, commit 88517cb |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | bench, commit 88517cb |
| testbench | every run passes | 12 of 12 | bench, commit 88517cb |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mutants-2, commit 88517cb |
| coverage | 90% lines and branches | 98.1% lines, 97.1% branches | bench, commit e345524 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 105,940 placed, of them 8,896 buffers and 14,870 scan flops | place-3, commit 6cbcadb |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | placed WNS -0.15 ns, TNS -0.15 ns (one endpoint), ideal clocks | place-3, commit 6cbcadb |
| placed timing for the trial netlist | WNS no worse than -0.42 ns | -0.15 ns (place-3), +0.04 ns (place-4) | place-3, commit 6cbcadb; place-4, commit 5eb12e8 |
| utilization at floorplan | 52% | 51.9% (core 2,876 x 2,056 um) | place-3, commit 6cbcadb |
| port budgets | 3.4 / 3.8 ns core, 10 ns AHB, 5.5 / 5.0 ns pass-through | in the SDC from the mean clock arrival; `--early` passes lock, sdc, constrained and exceptions | early on place-2 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | synthesized netlist of place-3 |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in the synthesized netlist and the placed DEF (`checks/withdrawn.py`); no GDS yet | place-3 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle (`checks/reset_xsim.sh`) | synthesized netlist of place-3 |
| outline | 52% utilization, width to height 1.4 | 0.519, 1.399 (`checks/outline.py`) | place-3 |
| static IR drop | 3% per rail | not run (estimate 1.6 mV of 32.4 mV) | |

## What is open

- **Size.** No lane count brings the engine near the 32,000-cell
  estimate (runs/synth-first.rst). The number formats of the
  specification fix wide arithmetic in the resampler and interferogram.
  `LANES` is 3, the smallest count that meets the throughput goal.
- **Timing.** Placed slow-corner timing is in runs/place.rst. One
  endpoint fails by 0.15 ns, on the fill loop from the phase map into
  the accept decision (R2), which the plan meets with a lead of the
  map's read clock that only the clock tree can give. Hold is not judged
  before the tree.
- **Not built yet:** clock trees, routing, GDS, the full sign-off run,
  gate-level simulation, power and IR drop, and the scan shift
  simulation through every chain.
- **CI time.** CI on a clean checkout of commit 16824a8 passed in
  10 minutes, with the flow through placement taking 8 of them beside
  the testbench, mutants and coverage. The scan shift simulation and its
  broken-chain case, added since, take about 3 minutes more.
- **Mutants** still surviving are listed with reasons in
  runs/mutants.rst.

## Using the repository

You need the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, KLayout and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, case check, testbench, mutants and coverage through `signoff`, beside them the flow through placement with its checks (in the `ci` variant, without the timing-driven and routability-driven placement passes and without repair), the project's checks on that netlist and placement and on their bad inputs, then `signoff run --early` on the placed design |
| `make checks-synth`, `make checks-placed`, `make checks-final`, `make checks-bad` | the project's own checks (doc/verification.rst, Project checks) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | set-up, synthesis, floorplan, power grid, scan and placement under `build/flow/` |
| `make cts`, `make route`, `make finish` | clock trees, routing and the final database, DEF and GDS |
| `make signoff` | the whole sign-off run (needs a routed database) |

`build/` may be a link to a cache folder. Every result is rebuilt from
the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: plan, interface, processing and number formats, verification, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | the reference model and the case generator |
| `tb/` | the self-checking testbench |
| `tests/cases/` | generated test vectors (by `model/gen_cases.py`) |
| `flow/` | flow settings, hooks, constraints and checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of runs and records of those that decided something |
