# Chemainus-ICB coregistration and bathymetry engine

`icb_engine` is the interferometric coregistration and bathymetry engine
of a dual-array synthetic aperture sonar processor. For each pair of
32 by 64 pixel patches from arrays A and B it finds the fine offset of B,
resamples B onto A, forms the interferogram and returns coherence and
unwrapped phase on a 32-bit result stream. It is implemented flat on
IHP SG13G2 at 118 MHz with ten SRAM macros of the kit (eight 512x64
single-port buffers and two 512x16 two-port memories). The withdrawn
1024x64 macro is not used anywhere.

![Placement by unit](runs/placement.png)

The picture shows the final placement of signoff-7 by unit
(`flow/unit_png.py`): the A buffer column in the west and the B column in
the east with each buffer's banks facing across a pin channel, the phase
map and fill queue in the south, and the pins as ticks on their edges.

**Status: signed off on the layout of signoff-7.** Run signoff-7 was
`make signoff` from a clean checkout of commit 2b6c9cd. It rebuilt
everything to GDS in 2 h 52 min, ECO rounds included, ran the project's
checks and the whole sign-off command, and ended in SIGNOFF PASS with 30
checks passed and lock, frozen, levels and faults not applicable
(runs/signoff.rst). `make signoff` still exits with an error, because the
project's own clock report misses the plan's skew target. The later
commits on `main` add tests, the hand-off views, records and reports, and
change no RTL, constraint or flow stage, so `make` builds the same layout.
Release 1.0 has not been cut.

A planned clock tree with shared tie cells is under trial on branch
`closure` (commit cea5189). Its whole run closure-1, `make signoff` in a
fresh clone beside the working copy, ended in SIGNOFF FAIL on one check:
ten gated-branch root buffers drive 32 leaves against the fanout limit
of 8, and one test-enable net has 1.598 ns of slew against 1 ns. It met
everything else, with the lock compared: setup +0.064 ns, hold
+0.051 ns, 68.3 mW on the workload of which 22.7 mW clock (79.3 and
33.7 mW on signoff-7), 3,136 tie cells instead of 16,193 and 1.878 mm2
of cells instead of 2.054. That tree becomes the base only after a whole
run passes on it.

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
| no unknown control output after reset | four-state simulation | all six control outputs known and idle after reset, and known through one whole patch after enable, record equal to the model (`checks/reset_xsim.sh`) | closure-1 synthesized netlist (same RTL and synthesis as signoff-7) |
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
- **Setup margin.** The worst setup path keeps 10 ps at the slow corner
  on signoff-7, from the fill queue's read data to the unwrapper's head
  register (review row R17), and +0.064 ns on closure-1. The 20 worst
  setup paths of signoff-7 (`flow/worst_paths.tcl` with its extracted
  SPEF) all but two start at the read data of the fill queue or the
  phase map and end in the unwrapper. The cause is the read loop through
  the map that the plan keeps unregistered. The plan lets the map's read
  port lead by 0.5 ns and the other macro clocks by 0.3 ns, and the fill
  queue's clock leads by only 0.06 ns today, so a larger lead target for
  the fill queue in `flow/cts_balance.tcl` is the next change. It was
  not made in this run.
- **Planned tree (branch `closure`).** Fanout 32 on ten gated-branch root
  buffers and 1.598 ns of slew on the test-enable net of
  `resample.chain_gate` (closure-1). The first comes from the 300 um
  buffer distance, under which a small branch gets no branching level.
  The next change is to split those roots to at most eight loads after
  the tree is built and to repair the slew of the test-enable nets, then
  a new whole run.
- **Clock skew.** The tree of signoff-7 keeps `core_clk` skew at 0.68 ns
  at the slow corner against the plan's own target of 0.35 ns, and
  `flow/clock_report.tcl` fails on it (row `clock_skew` of
  `signoff/pending`). Three attempts are recorded in runs/clock.rst
  (clock-2): raising late gated branches, evening out single leaves, and
  moving the clock port beside the map macros with buffers every 300 um.
  The best, closure-1, has 0.600 ns (slow) and 0.459 ns (fast) with
  insertion 2.71 to 3.31 ns against 3.96 to 4.64 ns. What limits it is
  groups of registers that arrive late together, chiefly the image
  write and capture registers of the patch stores. Sign-off's port skew
  (0.34 ns against 0.5 ns), clock slew and all slacks pass.
- **Pass-through placement.** Both pipeline stages of the pass-through
  bus are placed by the west edge (runs/placement.png), where the plan
  puts stage 2 by the east pins. The east outputs still keep 2.395 ns of
  their budget (*Integration notes*, run ports-1). No placement
  constraint holds stage 2 in the east yet.
- **Clock report estimate.** `make clock-report` estimates wires from
  the placement. With sign-off's extracted parasitics the same layout
  gives a `core_clk` mean of 3.51 ns against 4.18 ns (clock-3).
- **Mutants.** Of six survivors, four are proved at module level by
  `make prove-mutants`: 6 is equivalent, 7 gives the same output
  whenever `ready` is high, 14 is equivalent after the first clock edge
  inside a reset, and 99 (patch store bank enable) is equivalent under
  the write and read order of *Interface* (proofs-2). Mutant 95 was still
  undecided after 400 s and is not committed; 21 needs the unwrapper's
  gated clock modelled and was not tried. Both remain reasoned, not
  proved (runs/mutants.rst).
- **Views.** `make views` builds and reads back every hand-off view. The
  committed abstract and models are those of the signoff-7 layout. The
  abstract was read back in OpenROAD only, not in a chip-level router.
- **CI time.** CI on a clean checkout of commit cea5189 passed in
  16 minutes (run ci-11). The four-state simulation of one patch added
  about 4 minutes to the project's checks and their bad inputs.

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
| `make prove-mutants` | formal proofs of the six surviving mutants against the RTL, then the same proofs on bad inputs, which must fail |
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
