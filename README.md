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

The picture shows the routed design of run route-6: the A buffer
column in the west, the B column in the east with each buffer's banks
facing across a pin channel, and the phase map and fill queue in the
south.

**Status: signed off.** Run signoff-7 was `make signoff` from a clean
checkout of commit 2b6c9cd. It rebuilt everything to GDS in 2 h 52 min,
ECO rounds included, ran the project's checks and the whole sign-off
command, and ended in SIGNOFF PASS with 30 checks passed and lock,
frozen, levels and faults not applicable (runs/signoff.rst). Its
figures equal those recorded in `runs/signoff.csv` from signoff-6, and
its final netlist and DEF equal those of route-6. `make signoff` still
exits with an error, because the project's own clock report misses the
plan's skew target. That item and the rest of what is open are listed
below. The later commits add tests, records and a listing in the clock
report. They change no RTL, constraint or flow stage, so they build the
same layout.

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,751 (`LANES` = 3) | signoff-7 |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | signoff-7 (bench) |
| testbench | every run passes | 12 of 12, also on the synthesized and final netlists | signoff-7 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-7 |
| coverage | 90% lines and branches | 98.1% lines, 97.1% branches | signoff-7 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 81,625 logic cells, 163,529 with buffers and ties (size check passed); 117,750 placed cells without fill, 14,872 registers | signoff-7 |
| placed timing for the trial netlist | WNS no worse than -0.42 ns | -0.15 ns (place-3), +0.04 ns (place-4) | place-3, commit 6cbcadb; place-4, commit 5eb12e8 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | setup +0.010 ns (slow), hold +0.051 ns (fast), both modes at all three corners | signoff-7 |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 58.0% in the final layout | signoff-7, `checks/outline.py` |
| outline | width to height 1.4 | 2,875.68 x 2,056.32 um core (1.398), die 2,895.84 x 2,079.00 um | signoff-7 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | signoff-7 synthesized netlist |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | signoff-7 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle (`checks/reset_xsim.sh`) | signoff-7 synthesized netlist |
| scan | ten chains, shifted end to end | chains of 1,816 or 1,817, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | signoff-7 final database |
| static IR drop | 3% per rail | 0.11% on VSS (1.34 mV), 0.08% on VDD, fed at the assumed chip grid of *Integration notes* | signoff-7 |
| power | reported | 79.3 mW on the workload, 33.7 mW of it in the clock network | signoff-7 |
| DRC, LVS | clean | 0 markers of the kit's main rules (590 rules), LVS clean (0 opens, 0 shorts), 0 router violations, 0 antenna violations | signoff-7 |
| clock skew and insertion (own target) | 0.35 ns skew | core_clk 0.68 ns skew, 3.96 to 4.64 ns insertion at the slow corner (0.47 ns fast); hclk 0.009 ns; pass_clk 0.021 ns | signoff-7, `flow/clock_report.tcl` |

## What is open

- **Sign-off scope.** The DRC ran the kit's main rules. The additional
  rules are left out (`[decks] extra_rules = false`), as the command
  does at a release above 10,000 cells, since two of their decks had not
  ended after 2 h 15 min on this die (signoff-1). The density rules were
  not run, because metal fill is left to the chip (*Integration notes*,
  Fill). The rtl comparison rests on random cycles for 105 multiplier
  points, as its note says.
- **Setup margin.** The worst setup path keeps 10 ps at the slow corner,
  from the fill queue's read data to the unwrapper's head register
  (review row R17). A further ECO round or a register after the queue
  read would be the next change if the margin must grow.
- **Clock skew.** The planned tree (branch balancing and macro leads,
  `flow/cts_balance.tcl`) keeps `core_clk` skew at 0.68 ns at the slow
  corner, against the plan's own target of 0.35 ns, and
  `flow/clock_report.tcl` fails on it (row `clock_skew` of
  `signoff/pending`). Sign-off's port skew (0.34 ns against 0.5 ns),
  clock slew and all slacks pass. The branch table of the clock report
  (runs/clock.rst) shows 13 small gated branches of the resampler and
  correlator 0.15 to 0.30 ns late on the mean, which the balancing step
  cannot pull forward, since it only delays early branches. Hanging
  those gates higher up the tree is the next change, and it needs a
  new build from the tree onwards.
- **Size.** No lane count brings the engine near the 32,000-cell
  estimate (runs/synth-first.rst, review row R16). The number formats
  of the specification fix wide arithmetic in the resampler and
  interferogram. `LANES` is 3, the smallest count that meets the
  throughput goal.
- **Mutants.** Of six survivors, three are proved at module level by
  `make prove-mutants`: mutant 6 is equivalent, mutant 7 gives the same
  output whenever `ready` is high, which is when the correlator reads
  it, and mutant 14 is equivalent after the first clock edge inside a
  reset. The other three (21, 95, 99) are reasoned to be invisible at
  the ports in functional mode, not proved (runs/mutants.rst).
- **CI time.** CI on a clean checkout of commit aa4c646 passed in
  12.5 minutes (run ci-8). The flow through placement took 7.3 minutes,
  beside the testbench, mutants, coverage and the mutant proofs, and
  the project's checks with their bad inputs 4 minutes more.

## RTL freeze

The RTL was frozen at commit e345524 with a measured standard-cell area
of 1,693,696 um2 (synthesized netlist with scan flops, tie cells one per
tied pin), which with the macros' 1,377,782 um2 at 52% utilization and a
width to height ratio of 1.4 gives the core of 2,875.68 x 2,056.32 um.
That outline is fixed in `flow/config.mk` (`ICB_CORE_SIZE`), and the
flow stops if the cells would need more than 53% of it.

One change followed, for a reason from a report: the rtl check of
signoff-5 failed on 118 registers behind CORDIC angle bits that
synthesis removed as constant, so those bits are now wired (commit
a86ea43, review row R20). The outline stayed as fixed. Later RTL changes
need a reason from a report, a review row or a failing test.

## Using the repository

You need the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, KLayout and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, case check, testbench, mutants and coverage through `signoff`, the proofs of the surviving mutants (`make prove-mutants`), beside them the flow through placement with its checks (in the `ci` variant, without the timing-driven and routability-driven placement passes and without repair), the project's checks on that netlist and placement and on their bad inputs, then `signoff run --early` on the placed design |
| `make checks-synth`, `make checks-placed`, `make checks-final`, `make checks-bad` | the project's own checks (doc/verification.rst, Project checks) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make prove-mutants` | formal proofs of four surviving mutants against the RTL, then the same proofs on bad inputs, which must fail |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | set-up, synthesis, floorplan, power grid, scan and placement under `build/flow/` |
| `make cts`, `make route`, `make finish` | clock trees, routing, the two ECO rounds (`flow/eco.tcl`, `flow/eco_pins.tcl`) on the extracted layout, and the final database, DEF and GDS |
| `make views` | the hand-off views of the final layout into `build/views/base/`: GDS, netlists with and without supply pins, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, SDC of the `func` and `shift` modes, each read back (views/README.md); `make views-commit` copies the abstract and the models into `views/` |
| `make signoff` | rebuilds everything to GDS and the views, then runs the project's checks and the whole sign-off run, in about 3 hours with 8 threads; it exits non-zero while the own clock skew target is missed, though sign-off passes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make clock-report` | insertion delay, skew, tree size and levels per clock, and the macro clock leads, on `ICB_CLOCK_ODB` (placement estimate of the wires) |
| `openroad -exit flow/worst_paths.tcl` | the 20 worst setup paths at the slow corner or hold paths at the fast corner of a final database with its SPEF (variables in the script's header) |
| `$PYTHON_EXE flow/unit_png.py` | the placement picture by unit, `runs/placement.png` |

`build/` may be a link to a cache folder. Every result is rebuilt from
the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: plan, interface, processing and number formats, verification, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | the reference model and the case generator |
| `tb/` | the self-checking testbench |
| `tests/cases/` | generated test vectors (by `model/gen_cases.py`), inputs of the project's checks, and the mutant patches with their proofs |
| `flow/` | flow settings, hooks, constraints, checks and the view scripts |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views-commit` |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of runs and records of those that decided something |
