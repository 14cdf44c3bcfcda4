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

The picture shows the final placement of release 1.4 (run release-6)
by unit (`flow/unit_png.py`): the A buffer column in the west and the B
column in the east with each buffer's banks facing across a pin
channel, the phase map and fill queue in the south, the pass-through
stages in two dark strips along the west and east edges of the south
band, and the pins as ticks on their edges.

**Status: release 1.4 signed off (run release-6, SIGNOFF PASS with the
release bars, 31 passed, at commit 47cd42f).** Release 1.4 mends the
status record count across a core reset (review row R33) and builds the
clock tree on a clock wire estimate that fits the routed clock nets
(runs/clock.rst, clock-10), which takes the `core_clk` skew from 0.880
to 0.632 ns at the slow corner and from 0.354 to 0.333 ns at the fast
corner. The strict antenna deck and the plan's own clock skew target at
the slow corner, both own checks, are still missed (see What is open).

Run release-6 built the layout from a clean checkout of commit d959efe
with an empty build folder and 8 threads, through both ECO rounds and
the views. The signed commit differs from d959efe only in the
testbench, the documents, the renamed mutant proof, the committed views
and the records, none of which the flow reads (runs/signoff.rst,
release-6). The commit after it adds this README, the strict antenna
figures of `signoff/pending` and the run records. No script or patch of an earlier ECO or metal change stands
outside the flow.

| release | commit | run | verdict | main change |
|---|---|---|---|---|
| 1.4 | 47cd42f | release-6 | SIGNOFF PASS, 31 passed | status record count across a core reset, clock wire estimate of the tree stage |
| 1.3 | f1f3a2d | release-5 | SIGNOFF PASS, 31 passed | kernel row 11, `BUSY` after `hresetn`, status handshake reset, subpixel fit reset |
| 1.2 | 6f7231a | release-4 | SIGNOFF PASS, 31 passed | workload power 68.2 to 54.7 mW: clock gates, smaller clock buffers, spare cells |
| 1.1 | 58986b5 | release-3 | SIGNOFF PASS, 31 passed | pass-through stages by the west and east pins |
| 1.0 | c882e50 | release-1 | SIGNOFF PASS | first release, both stages in the south-west corner |

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run. release-6 is run release-6's record and release runs of
release 1.4 (runs/signoff.rst, release-6), and release-5 those of
release 1.3.

| target | specification | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,752 cycles (`T_C` + 3 with `LANES` = 3): stage R starts every 8,752 cycles while the correlator binds. The bench figure `bench_cycles_per_patch` is 8,751, the mean spacing of the last words of the workload's four records, which moves with `T_U` | the same | release-6 (bench) |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | equal | release-6 (bench) |
| testbench | every run passes | 12 of 12 runs, with the new test `count_reset` inside `reset_core`; also on the synthesized and final netlists (gatesim 24 of 24) | 12 of 12 | release-6 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 18 of 20 in control (90%); the six survivors proved equivalent at module level (`make prove-mutants`) | 26 of 30, 18 of 20 | release-6 |
| coverage | 90% lines and branches | 97.99% lines, 96.44% branches; the body of the new count assertion is never reached on the mended RTL | 98.1%, 96.6% | release-6 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 80,446 logic cells, 160,350 with buffers and ties (size check passed); 102,604 placed cells, 14,910 registers | 80,169; 159,738; 102,367 | release-6 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | setup +0.055 ns (slow), +2.262 (typical), +3.228 (fast); hold +0.129 / +0.096 / +0.051 ns; shift setup +24.56 ns (slow) | setup +0.060 / +2.212 / +3.172, hold +0.136 / +0.097 / +0.050 ns | release-6 |
| power (goal of release 1.2) | at most 58.0 mW on the workload | 55.1 mW: clock network 14.9 mW (27.0%), registers 20.2, logic 10.8, macros 9.1, leakage 0.03 mW; internal 40.6, switching 14.4 mW | 55.7 mW, clock 15.7 mW (28.2%) | release-6 |
| utilization | 52% at the floorplan | 51.8% at the floorplan, 54.5% in the final layout (`checks/outline.py`) | 51.8%, 54.6% | release-6 |
| outline | width to height 1.4, die at most 6,020,452 um2 | 2,875.68 x 2,056.32 um core (1.398), die 2,895.84 x 2,079.00 um (6,020,451 um2) | the same | release-6 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | the same | release-6 synthesized netlist |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | none | release-6 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle after reset and through one whole patch, record equal to the model (`checks/reset_xsim.sh`) | the same | release-6 synthesized netlist |
| scan | ten chains, shifted end to end | chains of 1,821 or 1,822, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | the same | release-6 final database |
| static IR drop | 3% per rail | 0.076% (0.91 mV) on the worse rail, fed at the assumed chip grid of *Integration notes* | 0.070% | release-6 |
| DRC, LVS | clean | 0 markers of the kit's main rules, LVS clean, 0 router violations, sign-off antenna passed; strict antenna deck 18 markers (What is open) | clean | release-6 |
| port skew | at most 0.5 ns from the clock's mean | 0.244 ns; `core_clk` mean insertion 2.966 ns slow, 1.230 ns fast; `pass_clk` 1.652 ns slow | 0.471 ns | release-6 |
| clock slew | 150 ps at the typical corner | 115.2 ps | 103.5 ps | release-6 |
| clock skew and insertion (own target) | 0.35 ns skew | `core_clk` 0.632 ns skew, 2.79 to 3.42 ns insertion at the slow corner, 0.333 ns at the fast corner; `hclk` 0.009 ns; `pass_clk` 0.155 ns (extracted wires) | 0.880, 0.354 ns | release-6, `flow/clock_report.tcl` |
| pass-through stages | *Plan*, floorplan: stage 1 by the west pins, stage 2 by the east pins | stage 1 at x 29.28 um and stage 2 at x 2,866.56 um, each register in the row of its pin (placement log); stage 1 to stage 2 +7.118 ns setup (slow), +0.491 ns hold (fast) | the same script | release-6, paths-4 |

## What is open

- **Clock skew.** `core_clk` skew is 0.632 ns at the slow corner on
  release-6, against the plan's own target of 0.35 ns, and
  `flow/clock_report.tcl` fails on it (row `clock_skew` of
  `signoff/pending`). The fast corner meets it at 0.333 ns. The latest
  branches are gated branches whose clock gate stands far from its
  driver: the gate of the `store_a` buffer 1 capture registers is 477 um
  from its `sg13g2_buf_4` leaf buffer, a wire of 0.54 ns, and 13 late
  branches found no earlier net with room when the tree stage hung them
  higher (runs/clock.rst, clock-10). Sign-off's port skew (0.244 ns
  against 0.5 ns), clock slew and all slacks pass.
- **Strict antenna check.** `make checks-antenna` finds 18 markers in 5
  rules on the release-6 GDS, Ant.b on Metal3 to TopMetal2 at two gates:
  the scan data input of the register `unwrap.visited[214]` (a scan
  stitch on Metal3) and a hold delay cell on the input port net
  `img_a_data[42]`. Neither net has a diode, and the kit's deck in
  sign-off passes both. Release-5 had 16 markers at two gates. They were
  not repaired in this release (row `antenna_strict` of
  `signoff/pending`).
- **Status tests.** `busy_hresetn` catches the status receiver of
  release 1.2 in about 65 to 90% of its attempts, four a run.
  `status_reset` and `count_reset` rely on the assertions in
  `ahb_regs`, since a two-state simulation samples the crossing and the
  count cleanly, and only one of the 24 points of `count_reset` can fire
  the count assertion, at the rated clocks (doc/verification.rst, Limits
  of the status tests). A core reset placed exactly on the falling
  `core_clk` edge can give a false failure of the port monitor, about
  once in 1,000 resets.
- **Power by unit.** The split by unit and class of power-1 was made
  for release-3. On release-4 `flow/power_record.py` stopped, because no
  `sg13g2_sdfrbpq_2` register is quiet enough to fit its clock pin
  energy, and it was not run on release-5 or release-6. Only sign-off's
  classes are given for releases 1.2 to 1.4.
- **Correlator gates.** The correlator and the subpixel fit run on the
  free clock as in release 1.1 (review row R25), which leaves about
  1.2 mW of the plan's saving.
- **Sign-off scope.** The DRC ran the kit's main rules. The additional
  rules are left out (`[decks] extra_rules = false`), as the command
  does at a release above 10,000 cells, since two of their decks had not
  ended after 2 h 15 min on this die (signoff-1). The density rules were
  not run, because metal fill is left to the chip (*Integration notes*,
  Fill). The rtl comparison rests on random cycles for 105 multiplier
  points, as its note says.
- **Setup margin.** +0.055 ns at the slow corner on release-6, against
  +0.060 ns on release-5. The worst path starts at a read port of the
  phase map.
- **Clock report estimate at the tree stage.** `make clock-report` on
  the tree stage's database estimates wires from the placement. On the
  final layout `make checks-final` gives it the extracted SPEF of the
  views.
- **Views.** The abstract was read back in OpenROAD only, not in a
  chip-level router.
- **CI time.** CI on a clean checkout of commit 0830011 with an empty
  `HOME` passed all 7 steps in 20 minutes (run ci-20), at the aim of 20
  (18 minutes on 0005e4c, ci-19). `count_reset` takes the `reset_core` run from 1.0 to about 5 s,
  which every mutant repeats.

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
a86ea43, review row R20). The outline stayed as fixed.

Release 1.2 changed the RTL for power, for a reason from a report: the
power record power-1 of release-3 (runs/power.rst) found 1,542
`core_clk` registers clocked at every edge, 7.6 mW with their clock
pins, most of which load rarely. Commit c5f5e1e put them behind clock
gates whose enables are their own load conditions (review rows R22 to
R26), and commit 1359127 took the correlator and the subpixel fit back
to release 1.1, because their gates left the mean offsets unknown in the
four-state reset simulation (R25). About 1,240 registers of the result
stream, the stores, the loader, the status handshake and the top-level
patch registers stay behind 33 new gates. The function and the cycle
schedule are unchanged: every run of the testbench passes at 8,751
cycles per patch and the mutant bars hold (26 of 30, 18 of 20). The
outline stayed as fixed.

Release 1.3 mends three defects, each with a test of the testbench that
fails on the RTL of release 1.2 (review rows R29 to R31): kernel row 11
of the resampler is the cubic kernel's (-4, 39, 102, -9), `STATUS.BUSY`
after `hresetn` is held until the second status transfer, and the core
side of the status handshake is reset by `hresetn` through its own
synchronizer instead of by the core reset, with an assertion that its
request and held data change only while no transfer is pending. The
four-state reset simulation of the new synthesis then showed the
subpixel fit's unreset data registers unknown through every fit, so
those four registers are reset as well (R32).

Release 1.4 mends one defect, with a test that fails on the RTL of
release 1.3 (review row R33): the held record count of the status
handshake is loaded from the second of two samples of the core's count
at successive `core_clk` edges, and only while both agree, because the
core reset clears the count between edges. Later RTL changes need a
reason from a report, a review row or a failing test.

## Using the repository

You need the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, KLayout and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, case check, testbench, mutants and coverage through `signoff`, the proofs of the surviving mutants (`make prove-mutants`), beside them the flow through placement with its checks (in the `ci` variant, without the timing-driven and routability-driven placement passes and without repair), the project's checks on that netlist and placement and on their bad inputs, then `signoff run --early` on the placed design |
| `make checks-synth`, `make checks-placed`, `make checks-final`, `make checks-antenna`, `make checks-bad` | the project's own checks (doc/verification.rst, Project checks) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make prove-mutants` | formal proofs of the six surviving mutants against the RTL, then the same proofs on bad inputs, which must fail |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | set-up, synthesis, floorplan, power grid, scan and placement under `build/flow/` |
| `make -f flow/flow.mk grt` | the flow through global route, to judge a change before detailed routing |
| `openroad -exit flow/pass_report.tcl` | pass-through port and stage slack, `core_clk` worst slack, and `pass_clk` insertion and port skew of a placed, globally routed or final database at one corner (variables in the script's header) |
| `make cts`, `make route`, `make finish` | clock trees, routing, the two ECO rounds (`flow/eco.tcl`, `flow/eco_pins.tcl`) on the extracted layout, and the final database, DEF and GDS |
| `make views` | the hand-off views of the final layout into `build/views/base/`: GDS, netlists with and without supply pins, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, SDC of the `func` and `shift` modes, each read back (views/README.md); `make views-commit` copies the abstract and the models into `views/` |
| `make signoff` | rebuilds everything to GDS and the views, then runs the project's checks and the whole sign-off run, in about 3 hours with 8 threads; it exits non-zero while the own clock skew target is missed, though sign-off passes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make clock-report` | insertion delay, skew, tree size and levels per clock, and the macro clock leads, on `ICB_CLOCK_ODB`, with the SPEF files of `ICB_CLOCK_SPEF_DIR` where given and the placement estimate of the wires otherwise |
| `openroad -exit flow/worst_paths.tcl` | the 20 worst setup paths at the slow corner or hold paths at the fast corner of a final database with its SPEF, and the worst slack of each port group (variables in the script's header) |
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
