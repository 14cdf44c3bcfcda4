# Chemainus-ICB coregistration and bathymetry engine

`icb_engine` is the interferometric coregistration and bathymetry engine
of a dual-array synthetic aperture sonar processor. For each pair of
32 by 64 pixel patches from arrays A and B it finds the fine offset of B,
resamples B onto A, forms the interferogram and returns coherence and
unwrapped phase on a 32-bit result stream. It is implemented flat on
IHP SG13G2 at 118 MHz with ten SRAM macros of the kit (eight 512x64
single-port buffers and two 512x16 two-port memories). The withdrawn
1024x64 macro is not used anywhere.

![Routed design](runs/routed.png)

The picture shows the routed design of run route-4 (route-5 differs
only by the ECO): the A buffer column
in the west, the B column in the east with each buffer's banks facing
across a pin channel, and the phase map and fill queue in the south.

**Status: not signed off.** The design goes through every stage to a
GDS, and the sign-off command has run on it (runs/signoff.rst). The
verdict is SIGNOFF FAIL, and the open items are listed below and in
`signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,751 (`LANES` = 3) | bench, commit 9bdde81 |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | bench, commit 9bdde81 |
| testbench | every run passes | 12 of 12, also on the synthesized and final netlists | signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff-5 |
| coverage | 90% lines and branches | 98.1% lines, 97.1% branches | signoff-5 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 80,849 logic cells at sign-off (size check passed); 115,901 in the final layout without fill, of them 16,678 buffers, 1,298 diodes and 14,870 scan flops | route-4 |
| placed timing for the trial netlist | WNS no worse than -0.42 ns | -0.15 ns (place-3), +0.04 ns (place-4) | place-3, commit 6cbcadb; place-4, commit 5eb12e8 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | setup +0.240 ns (slow), hold +0.042 ns (fast), both modes at all three corners | signoff-5 |
| utilization | 52% at the floorplan | 51.9% at the floorplan, 57.7% in the final layout | route-4 |
| outline | width to height 1.4 | 2,875.68 x 2,056.32 um core (1.398) | route-4 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | synthesized netlist, commit 9bdde81 |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | route-4, route-5 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle (`checks/reset_xsim.sh`) | synthesized netlist, commit 9bdde81 |
| scan | ten chains, shifted end to end | chains of 1,816 or 1,817, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | route-4, route-5 |
| static IR drop | 3% per rail | 0.14% (1.7 mV), fed at the assumed chip grid of *Integration notes* | signoff-5 |
| power | reported | 79.1 mW on the workload, 33.6 mW of it in the clock network | signoff-5 |
| DRC, LVS | clean | LVS clean; DRC not finished: seven of nine decks clean on route-2, two flat decks still running after 2 h 15 min | signoff-1, signoff-5 |

## What is open

- **Size.** No lane count brings the engine near the 32,000-cell
  estimate (runs/synth-first.rst, review row R16). The number formats
  of the specification fix wide arithmetic in the resampler and
  interferogram. `LANES` is 3, the smallest count that meets the
  throughput goal.
- **Sign-off.** The last run, signoff-5 on the layout after the ECO
  (route-5), left out the DRC decks, two of which had not ended after 2 h 15 min
  on route-2. Every row of `signoff/pending` names a check that it failed, with
  its figure and cause (runs/signoff.rst). In short: slew over the
  macros' input limits on a few address and data pins and one macro
  output over 64 fF (electrical), clock slew of 239 ps at three capture
  flops at the typical corner (clocks), and 118 CORDIC registers that
  synthesis removes or merges and the rtl check cannot pair (rtl).
- **Clock skew.** The planned tree (branch balancing and macro leads,
  `flow/cts_balance.tcl`) brings the slow-corner skew of `core_clk`
  from 1.01 to 0.67 ns, against the plan's own target of 0.35 ns
  (`flow/clock_report.tcl` fails on it). What is left is spread inside
  the tree builder's branches across the die.
- **ECO stage.** `make finish` runs `flow/eco.tcl` on the routed
  database with the parasitics that sign-off extracts. It met setup and
  hold and took the slew misses from 68 pins to 19, most of those at
  macro inputs whose own limit is 0.6 ns, which a further round would
  have to hold to.
- **Mutants.** Five survivors, each reasoned to be invisible at the
  ports in functional mode, none proved (runs/mutants.rst).
- **CI time.** CI on a clean checkout of commit f62dafe passed in
  10 minutes, with the flow through placement taking 6 of them beside
  the testbench, mutants and coverage, and the project's checks with
  their bad inputs 3 more.

## RTL freeze

The RTL is frozen as it stands since commit e345524, which every run
from place-3 on has used.
The synthesized netlist with scan flops has 1,693,696 um2 of standard
cells (tie cells one per tied pin), which with the macros' 1,377,782 um2
at 52% utilization and a width to height ratio of 1.4 gives the core of
2,875.68 x 2,056.32 um. That outline is now fixed in `flow/config.mk`
(`ICB_CORE_SIZE`), and the flow stops if the cells would need more than
53% of it. Later RTL changes need a reason from a report, a review row
or a failing test.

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
