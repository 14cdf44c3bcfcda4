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

The picture shows the final placement of release 1.2 (run release-4)
by unit (`flow/unit_png.py`): the A buffer column in the west and the B
column in the east with each buffer's banks facing across a pin
channel, the phase map and fill queue in the south, the pass-through
stages in two dark strips along the west and east edges of the south
band, and the pins as ticks on their edges.

**Status: release 1.2 signed off (run release-4, SIGNOFF PASS with the
release bars, 31 passed; commit 6f7231a holds its flow, views and
record); release 1.1 signed off (run release-3, commit 58986b5).** The
strict antenna deck, an own check, finds 32 markers on its GDS (see What
is open). Release 1.2 cuts the
workload power at its causes, which the power record power-1 of
release-3 names (runs/power.rst): clock gates on about 1,240 registers
that were clocked at every edge, smaller clock tree buffers without
dummy loads, the `pass_clk` port net buffered, the buffer macro clock
leads checked again on the extracted wires in the first ECO round, and
35 spare cell clusters (doc/plan.rst, Power and Spare cells). Run
release-4 built it from a clean checkout with 8 threads, and its
sign-off run with `--record` measured 54.7 mW on the workload, 19.8%
below release-3's 68.2 mW and within the goal of 58.0 mW, with setup
+0.077 ns at the slow corner and hold +0.050 ns at the fast corner
(runs/signoff.rst, release-4). The figures of the table below are still
release 1.1's unless a row names release-4.

**Release 1.1.**
The pass-through pins and both stages are placed by script ahead of
global placement and after the row cut, stage 1 by the west pins and
stage 2 by the east pins, each register in the row of its own pin,
FIRM through placement, the tree and routing (doc/plan.rst,
Pass-through stages; runs/place.rst, place-7 and place-8). The clock
tree is built from the placement: the clock port beside the map
macros, buffers every 300 um with `sg13g2_buf_16` trunks and
`sg13g2_buf_8` leaves, gated branches raised or delayed to the clock's
mean, clock nets split to at most eight loads, and the read ports of
the map and the fill queue leading their unit (runs/clock.rst). Two ECO
rounds on the extracted layout repair slew, capacitance, hold and
setup, then the macro pins (`flow/eco.tcl`, `flow/eco_pins.tcl`).

**Release 1.1: commit 58986b5, SIGNOFF PASS with the release bars.**
Run release-3 made `make signoff SIGNOFF_ARGS=--record`, `make views`,
`make views-commit` and `signoff run --release` in a fresh clone beside
the working copy, with an empty build folder and 8 threads, in 3 h 45
min. The release run passed 31 checks with the lock, the committed
views and the recorded figures compared; DRC and LVS are clean
(runs/signoff.rst, release-3). `make signoff` exited with an error:
its sign-off run compared the new views with the previously committed
ones, because the views were committed after it (`rebuilt`, the only
sign-off failure of that run), and the own clock report misses the
plan's skew target and one macro clock lead (the two rows of
`signoff/pending`). The views in `views/` and the record in
`runs/signoff.csv` are those of release-3. The commits after 58986b5
commit those views and that record, add the strict antenna check
(`make checks-antenna`), and change records and documents; the flow is
unchanged.

**Release 1.0: commit c882e50**, signed off by run release-1 on the
layout of route-8, with both pass-through stages in the south-west
corner. Release-2, the first attempt at 1.1, failed DRC and LVS
because the stage rows were left uncut at the map macros
(runs/signoff.rst, release-2).

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run. release-3 is the release run of release 1.1 at commit
58986b5 (`make signoff SIGNOFF_ARGS=--record`, then `signoff run
--release`, with the same figures). The release-1 column gives release
1.0 (commit c882e50, the figures of closure-2) for comparison.

| target | specification | measured (release-3) | release-1 | run |
|---|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,751 (`LANES` = 3) | 8,751 | release-3 |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | equal | release-3 (bench) |
| testbench | every run passes | 12 of 12, also on the synthesized and final netlists from four start states (gatesim 24 of 24) | the same | release-3 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 18 of 20 in control (90%); the surviving ones proved equivalent at module level (`make prove-mutants`) | the same | release-3, proofs-3 |
| coverage | 90% lines and branches | 98.1% lines, 97.1% branches | the same | release-3 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 81,625 logic cells, 163,529 with buffers and ties (size check passed); 103,789 placed cells without fill, 14,872 registers | 103,636 placed | release-3 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | func setup +0.049 ns (slow), +2.249 (typical), +3.218 (fast); hold +0.202 (slow), +0.118 (typical), +0.048 ns (fast); TNS 0 in both modes at all three corners; shift setup +25.30 ns (slow) | setup +0.138 / +2.297 / +3.255, hold +0.080 / +0.104 / +0.051 ns | release-3 |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 55.0% in the final layout | 52.0%, 55.0% | release-3, `checks/outline.py` |
| outline | width to height 1.4, die at most 6,020,452 um2 | 2,875.68 x 2,056.32 um core (1.398), die 2,895.84 x 2,079.00 um (6,020,451 um2) | the same | release-3 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | the same | release-3 synthesized netlist |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | none | release-3 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle after reset, and known through one whole patch after enable, record equal to the model (`checks/reset_xsim.sh`) | the same | release-3 synthesized netlist |
| scan | ten chains, shifted end to end | chains of 1,816 or 1,817, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | the same | release-3 final database |
| static IR drop | 3% per rail | 0.068% on VDD (0.81 mV), 0.083% on VSS (0.99 mV), fed at the assumed chip grid of *Integration notes* | 0.135%, 0.090% | release-3 |
| power | reported | 68.2 mW on the workload, 23.2 mW of it in the clock network | 68.3 (22.8) mW | release-3 |
| power, release 1.2 (goal) | at most 58.0 mW, 15% below release-3 | 54.7 mW on the workload (19.8% below release-3): clock network 14.7 mW (26.9%), registers 20.1 mW, logic 10.8 mW, macros 9.1 mW, leakage 0.03 mW; internal 40.4 mW, switching 14.3 mW | release-3: 68.2 mW, clock 23.2, registers 25.3, logic 10.7, macros 9.1 | release-4 (record run) |
| core_clk, release 1.2 | no lower than release-3's +0.049 ns setup at the slow corner | setup +0.077 (slow), +2.220 (typical), +3.196 ns (fast); hold +0.171 / +0.103 / +0.050 ns; shift setup +24.83 ns | release-3 figures above | release-4 (record run) |
| port skew, release 1.2 | at most 0.5 ns | 0.399 ns; core_clk insertion mean 2.956 ns slow, 1.231 ns fast; pass_clk 1.639 ns slow | 0.445 ns | release-4 (record run) |
| cells, release 1.2 | the size check of release 1.1 | 80,269 logic cells, 159,964 with buffers and ties; 102,539 placed cells, 1.850 mm2, 54.6% utilization, 420 spare logic cells among them | 81,625; 103,789 | release-4 (record run) |
| DRC, LVS | clean | 0 markers of the kit's main rules (590 rules), LVS clean (0 opens, 0 shorts), 0 router violations, 0 antenna violations; strict antenna deck 0 markers (antenna-2) | clean | release-3 |
| port skew | at most 0.5 ns from the clock's mean | core_clk 0.445 ns (slow), pass_clk 0.141 ns, hclk 0.006 ns | 0.417, 0.048, 0.006 ns | release-3 |
| clock skew and insertion (own target) | 0.35 ns skew | core_clk 0.652 ns skew, 2.33 to 2.98 ns insertion at the slow corner, 0.325 ns at the fast corner; hclk 0.010 ns; pass_clk 0.161 ns, 1.62 to 1.78 ns (extracted wires) | 0.742 ns, 0.011, 0.059 | clock-6, `flow/clock_report.tcl` |
| pass-through stages | *Plan*, floorplan: stage 1 by the west pins, stage 2 by the east pins | stage 1 from x 29.28 um, stage 2 up to x 2,866.56 um, every register within 40 um of its edge in the row of its pin (placed check); stage 1 to stage 2 +7.172 ns setup (slow), +0.458 ns hold (fast) | both stages at x 96 to 336 um | release-3, paths-3 |

## What is open

- **Clock skew.** `core_clk` skew is 0.714 ns at the slow corner on
  release-4 against the plan's own target of 0.35 ns, and
  `flow/clock_report.tcl` fails on it (row `clock_skew` of
  `signoff/pending`). At the fast corner it is 0.341 ns, within the
  target. Release 1.1 had 0.652 ns. The smaller clock buffers that took
  8.5 mW off the clock network lengthen the insertion to 2.70 to
  3.42 ns, and the spread with it. Sign-off's port skew (0.399 ns
  against 0.5 ns), clock slew and all slacks pass.
- **Power by unit.** The split by unit and class of power-1 was made
  for release-3. On release-4 `flow/power_record.py` stops, because no
  `sg13g2_sdfrbpq_2` register is quiet enough to fit its clock pin
  energy, so only sign-off's classes are given for release 1.2.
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
- **Setup margin.** +0.077 ns at the slow corner on release-4, against
  +0.049 ns on release-3. The B read ports of the phase map and the fill
  queue are still not led.
- **Clock report estimate at the tree stage.** `make clock-report` on
  the tree stage's database estimates wires from the placement. On the
  final layout `make checks-final` gives it the extracted SPEF of the
  views.
- **Views.** The committed abstract and models are those that run
  release-4 built, once they have landed with its record; until then
  they are release-3's. The abstract was read back in OpenROAD only, not
  in a chip-level router.
- **Strict antenna check.** `make checks-antenna` finds 32 markers on
  the release-4 GDS (Ant.b on Metal4 to TopMetal2, at four places),
  against none on release-3; the kit's deck in sign-off passes. The
  cause is not diagnosed (row `antenna_strict` of `signoff/pending`).
- **CI time.** CI on a clean checkout of commit 1359127 passed in 17
  minutes (run ci-17) beside run release-4, with the flow at 6 threads.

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
those four registers are reset as well (R32). Later RTL changes need a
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
