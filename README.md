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

The picture shows the final placement of release 1.3 (run release-5)
by unit (`flow/unit_png.py`): the A buffer column in the west and the B
column in the east with each buffer's banks facing across a pin
channel, the phase map and fill queue in the south, the pass-through
stages in two dark strips along the west and east edges of the south
band, and the pins as ticks on their edges.

**Status: release 1.3 signed off (run release-5, SIGNOFF PASS with the
release bars, 31 passed, at commit f1f3a2d).** Release 1.3 mends three
defects of release 1.2: kernel row 11 of the resampler, `STATUS.BUSY`
after `hresetn`, and the status handshake against a core reset (see
RTL freeze, and review rows R29 to R32). The strict antenna deck and the
plan's own clock skew target, both own checks, are still missed (see
What is open).

Run release-5 built the layout from a clean checkout of commit 97415e4
with an empty build folder and 8 threads. Its record run failed
sign-off's clock slew on four registers of one leaf buffer, so the
second ECO round was run again on the same routed database with the
clock buffer step of commit 5ad4725, on a branch of 97415e4 that adds
only that commit (`flow/eco_pins.tcl`, which upsized that buffer).
Sign-off then judged that layout at commit f1f3a2d, whose RTL
differs from 97415e4 only by the simulation assertion in `ahb_regs`
(Yosys removes it, and sign-off's rtl check compares the RTL with the
layout's netlist), whose SDC has the corrected `hresetn` bound of
commit 06e41c5, and whose sign-off configuration has the `hresetn`
crossing entries of commit f1f3a2d (runs/signoff.rst, release-5). A rebuild from
a clean checkout of that commit synthesizes an equivalent netlist with
other internal names, so its layout differs in detail from release-5's.
That rebuild was not run. No script or patch of an earlier ECO or metal
change stands outside the flow.

| release | commit | run | verdict | main change |
|---|---|---|---|---|
| 1.3 | f1f3a2d | release-5 | SIGNOFF PASS, 31 passed | kernel row 11, `BUSY` after `hresetn`, status handshake reset, subpixel fit reset |
| 1.2 | 6f7231a | release-4 | SIGNOFF PASS, 31 passed | workload power 68.2 to 54.7 mW: clock gates, smaller clock buffers, spare cells |
| 1.1 | 58986b5 | release-3 | SIGNOFF PASS, 31 passed | pass-through stages by the west and east pins |
| 1.0 | c882e50 | release-1 | SIGNOFF PASS | first release, both stages in the south-west corner |

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run. release-5 is run release-5's record and release runs of
release 1.3 (runs/signoff.rst, release-5), and release-4 the record run
of release 1.2 at commit 6f7231a.

| target | specification | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,752 cycles (`T_C` + 3 with `LANES` = 3): stage R starts every 8,752 cycles while the correlator binds. The bench figure `bench_cycles_per_patch` is 8,751, the mean spacing of the last words of the workload's four records, which moves with `T_U` | the same | release-5 (bench) |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | equal | release-5 (bench) |
| testbench | every run passes | 12 of 12 runs, with the new tests `kernel11`, `busy_hresetn` and `status_reset` inside `offsets`, `reset_ahb` and `reset_core`; also on the synthesized and final netlists (gatesim 24 of 24) | 12 of 12 | release-5 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 18 of 20 in control (90%); the six survivors proved equivalent at module level (`make prove-mutants`) | 26 of 30, 18 of 20 | release-5 |
| coverage | 90% lines and branches | 98.1% lines, 96.6% branches | 98.1%, 96.6% | release-5 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 80,169 logic cells, 159,738 with buffers and ties (size check passed); 102,367 placed cells, 14,878 registers | 80,269; 159,964; 102,539 | release-5 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | setup +0.060 ns (slow), +2.212 (typical), +3.172 (fast); hold +0.136 / +0.097 / +0.050 ns; shift setup +25.00 ns (slow) | setup +0.077 / +2.220 / +3.196, hold +0.171 / +0.103 / +0.050 ns | release-5 |
| power (goal of release 1.2) | at most 58.0 mW on the workload | 55.7 mW: clock network 15.7 mW (28.2%), registers 20.1, logic 10.8, macros 9.1, leakage 0.03 mW; internal 41.1, switching 14.6 mW | 54.7 mW, clock 14.7 mW (26.9%) | release-5 |
| utilization | 52% at the floorplan | 51.8% at the floorplan, 54.6% in the final layout (`checks/outline.py`) | 52.0%, 54.6% | release-5 |
| outline | width to height 1.4, die at most 6,020,452 um2 | 2,875.68 x 2,056.32 um core (1.398), die 2,895.84 x 2,079.00 um (6,020,451 um2) | the same | release-5 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | the same | release-5 synthesized netlist |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | none | release-5 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle after reset and through one whole patch, record equal to the model (`checks/reset_xsim.sh`) | the same | release-5 synthesized netlist |
| scan | ten chains, shifted end to end | chains of 1,817 or 1,818, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | the same | release-5 final database |
| static IR drop | 3% per rail | 0.070% (0.84 mV) on the worse rail, fed at the assumed chip grid of *Integration notes* | 0.061% | release-5 |
| DRC, LVS | clean | 0 markers of the kit's main rules, LVS clean, 0 router violations, sign-off antenna passed; strict antenna deck 16 markers (What is open) | clean | release-5 |
| port skew | at most 0.5 ns from the clock's mean | 0.471 ns; `core_clk` mean insertion 3.188 ns slow, 1.335 ns fast; `pass_clk` 1.667 ns slow | 0.399 ns | release-5 |
| clock slew | 150 ps at the typical corner | 103.5 ps after the second ECO round upsized one leaf buffer (165.2 ps before) | passed | release-5 |
| clock skew and insertion (own target) | 0.35 ns skew | `core_clk` 0.880 ns skew, 2.78 to 3.66 ns insertion at the slow corner, 0.354 ns at the fast corner; `hclk` 0.012 ns; `pass_clk` 0.096 ns (extracted wires) | 0.714, 0.341 ns | release-5, `flow/clock_report.tcl` |
| pass-through stages | *Plan*, floorplan: stage 1 by the west pins, stage 2 by the east pins | placed by the script of release 1.1, unchanged; the distances of release-3 (every register within 40 um of its edge) were not measured again | the same | release-3, paths-3 |

## What is open

- **Clock skew.** `core_clk` skew is 0.880 ns at the slow corner and
  0.354 ns at the fast corner on release-5, against the plan's own
  target of 0.35 ns, and `flow/clock_report.tcl` fails on it (row
  `clock_skew` of `signoff/pending`). Release 1.2 had 0.714 and
  0.341 ns. The small clock buffers that took 8.5 mW off the clock
  network lengthen the insertion to 2.78 to 3.66 ns, and the spread
  with it. Sign-off's port skew (0.471 ns against 0.5 ns), clock slew
  and all slacks pass.
- **Strict antenna check.** `make checks-antenna` finds 16 markers in 4 rules on the
  release-5 GDS, Ant.b on Metal4 to TopMetal2 at the inputs of two
  cells near the A buffer column: a repeater on net `_027125_` and a
  hold delay cell on the input port net `img_a_data[15]`. Neither net
  has a diode, and the kit's deck in sign-off passes both. Release-4
  had 32 markers at four places. They were not repaired in this release
  (row `antenna_strict` of `signoff/pending`).
- **Layout and final commit.** The layout of release-5 was synthesized
  from commit 97415e4. The signed commit adds the simulation assertion
  in `ahb_regs`, which synthesis removes, and the corrected `hresetn`
  bound in the SDC. A rebuild from a clean checkout of the signed commit
  gives an equivalent netlist with other internal names and was not
  run, so the committed views and `runs/signoff.csv` have not been
  compared with such a rebuild.
- **Status tests.** `busy_hresetn` catches the status receiver of
  release 1.2 in about 65 to 90% of its attempts, four a run, and
  `status_reset` relies on the RTL assertion, since a two-state
  simulation samples the crossing cleanly (doc/verification.rst, Limits
  of the status tests). A core reset placed exactly on the falling
  `core_clk` edge can give a false failure of the port monitor, about
  once in 1,000 resets.
- **Power by unit.** The split by unit and class of power-1 was made
  for release-3. On release-4 `flow/power_record.py` stopped, because no
  `sg13g2_sdfrbpq_2` register is quiet enough to fit its clock pin
  energy, and it was not run on release-5. Only sign-off's classes are
  given for releases 1.2 and 1.3.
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
- **Setup margin.** +0.060 ns at the slow corner on release-5, against
  +0.077 ns on release-4. The worst paths start at the phase map's read
  ports.
- **Clock report estimate at the tree stage.** `make clock-report` on
  the tree stage's database estimates wires from the placement. On the
  final layout `make checks-final` gives it the extracted SPEF of the
  views.
- **Views.** The abstract was read back in OpenROAD only, not in a
  chip-level router.
- **CI time.** CI on a clean checkout of commit 92a46b8 passed in 26
  minutes (run ci-18) beside run release-5, against the aim of 20.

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
