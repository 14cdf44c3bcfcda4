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

The picture shows the final placement of release-2 by unit
(`flow/unit_png.py`): the A buffer column in the west and the B column in
the east with each buffer's banks facing across a pin channel, the phase
map and fill queue in the south, and the pins as ticks on their edges.

**Status: signed off on the layout of route-8, with a planned clock
tree.** The base flow builds the tree from the placement: the clock port
beside the map macros, buffers every 300 um with `sg13g2_buf_16` trunks
and `sg13g2_buf_8` leaves, gated branches raised or delayed to the
clock's mean, clock nets split to at most eight loads, and the read ports
of the map and the fill queue leading their unit (runs/clock.rst,
clock-2 and clock-4). Ties are shared by up to eight loads in a 40 um
square. Run closure-2, `signoff run --record` on the layout that the
working copy built from synthesis (flow of commit 9fbce92, run at commit
0985a5d), gave SIGNOFF PASS with 30 checks passed and the lock compared
(runs/signoff.rst). Against signoff-7, setup slack rose from +0.010 to
+0.138 ns, `core_clk` insertion fell from 3.51 to 2.41 ns (mean, slow
corner), power on the workload from 79.3 to 68.3 mW and the clock
network's share from 33.7 to 22.8 mW. `make signoff` still exits with an
error, because the project's own clock report misses the plan's skew
target of 0.35 ns at the slow corner (0.742 ns), the one row of
`signoff/pending`.

**Release 1.0: commit c882e50, SIGNOFF PASS with the release bars.**
Run release-1 made `make signoff`, `make views` and `signoff run
--release` in a fresh clone beside the working copy, with an empty build
folder and 8 threads, in 3 h 14 min. It rebuilt the layout of route-8
byte for byte, and both sign-off runs passed 31 checks with the lock, the
committed views and the recorded figures compared (runs/signoff.rst,
release-1). `make signoff` exited with an error only because of the own
skew target above. The later commits change records and documents only.

**Release 1.1 attempt: not signed off.** Main now places the pins and
both stages of the pass-through bus by script ahead of global
placement, stage 1 by the west pins and stage 2 by the east pins, each
register in the row of its own pin, FIRM through placement, the tree
and routing (doc/plan.rst, Pass-through stages; runs/place.rst,
place-7). The first ECO round also repairs setup now (paths-2). Run
release-2 built that layout from a fresh clone (commit 9a26adf,
fast-forwarded to f1f183d before its ECO stage) and passed every check
but two: SIGNOFF FAIL on DRC (27,195 Metal1 markers, M1.b and M1.e)
and LVS (wires on the 2P macros' inner Metal1). The stages were then
placed at the floorplan, and the row cutter leaves a row that holds a
placed cell whole (ODB-0386), so the supply rails of rows 10 to 140
ran through the phase map and the fill queue. Commit 04c2a9f moves the
stage placement after the row cut; its rows are cut as on release 1.0
and its placement passed the placed check (place-8), but that layout
has not been routed or judged yet (runs/signoff.rst,
release-2). Release 1.0 remains the signed-off release, and the targets
table below gives its figures. The placement picture above and the
committed views are those of the release-2 layout, which differs from
the next one in its rails at the map macros.

## Targets and results

Figures of routed runs come from the sign-off run named, on the database
of that run. closure-2 is `signoff run --record` at commit 0985a5d on
the route-8 layout (flow of commit 9fbce92). The release run release-1
at commit c882e50 rebuilt the same layout and gave the same figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 12,288 cycles per patch | 8,751 (`LANES` = 3) | closure-2 |
| per-patch latency | equal to the reference model | equal for every patch of all twelve runs | closure-2 (bench) |
| testbench | every run passes | 12 of 12, also on the synthesized and final netlists from four start states | closure-2 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 18 of 20 in control (90%); the six survivors proved equivalent at module level (`make prove-mutants`) | closure-2, proofs-3 |
| coverage | 90% lines and branches | 98.1% lines, 97.1% branches | closure-2 |
| cells | about 32,000 (limit 64,000, synthesis at most 1.5 times) | 81,625 logic cells, 163,529 with buffers and ties (size check passed); 103,636 placed cells without fill, 14,872 registers | closure-2 |
| core_clk | 118 MHz, no setup or hold violation (slow corner, OCV) | setup +0.138 ns (slow), +2.297 (typical), +3.255 (fast); hold +0.080 (slow), +0.051 ns (fast); TNS 0 in both modes at all three corners; shift setup +24.52 ns | closure-2 |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 55.0% in the final layout | closure-2, `checks/outline.py` |
| outline | width to height 1.4, die at most 6,020,452 um2 | 2,875.68 x 2,056.32 um core (1.398), die 2,895.84 x 2,079.00 um (6,020,451 um2) | closure-2 |
| patch-buffer read | exactly 3 cycles | 3 register stages for each of the eight buffer macros (`checks/buffer_read.py`) | route-8 synthesized netlist |
| withdrawn 1024x64 macro | none in netlist, DEF, GDS | none in any (`checks/withdrawn.py`) | route-8 |
| no unknown control output after reset | four-state simulation | all six control outputs known and idle after reset, and known through one whole patch after enable, record equal to the model (`checks/reset_xsim.sh`) | route-8 synthesized netlist |
| scan | ten chains, shifted end to end | chains of 1,816 or 1,817, 82 and 258 flops, all shift (`checks/scan_shift.sh`) | route-8 final database |
| static IR drop | 3% per rail | 0.135% on VDD (1.62 mV), 0.090% on VSS, fed at the assumed chip grid of *Integration notes* | closure-2 |
| power | reported | 68.3 mW on the workload, 22.8 mW of it in the clock network | closure-2 |
| DRC, LVS | clean | 0 markers of the kit's main rules (590 rules), LVS clean (0 opens, 0 shorts), 0 router violations, 0 antenna violations | closure-2 |
| port skew | at most 0.5 ns from the clock's mean | core_clk 0.417 ns (slow), pass_clk 0.048 ns, hclk 0.006 ns | closure-2 |
| clock skew and insertion (own target) | 0.35 ns skew | core_clk 0.742 ns skew, 2.13 to 2.87 ns insertion at the slow corner, 0.340 ns at the fast corner; hclk 0.011 ns; pass_clk 0.059 ns (extracted wires) | clock-4, `flow/clock_report.tcl` |

## What is open

- **Clock skew.** `core_clk` skew is 0.742 ns at the slow corner against
  the plan's own target of 0.35 ns, and `flow/clock_report.tcl` fails on
  it (row `clock_skew` of `signoff/pending`). At the fast corner it is
  0.340 ns, within the target. Four attempts are recorded in
  runs/clock.rst: raising late gated branches, evening out single
  leaves, the moved clock port with buffers every 300 um, and the split
  roots of clock-4. What limits it is groups of registers that arrive
  late together, chiefly the capture and write registers of `store_a`
  in the buffer column's pin channel, while the CORDIC stages arrive
  early. Sign-off's port skew (0.417 ns against 0.5 ns), clock slew and
  all slacks pass.
- **Sign-off scope.** The DRC ran the kit's main rules. The additional
  rules are left out (`[decks] extra_rules = false`), as the command
  does at a release above 10,000 cells, since two of their decks had not
  ended after 2 h 15 min on this die (signoff-1). The density rules were
  not run, because metal fill is left to the chip (*Integration notes*,
  Fill). The rtl comparison rests on random cycles for 105 multiplier
  points, as its note says.
- **Setup margin.** +0.138 ns at the slow corner on release 1.0. 15 of the 20 worst
  setup paths start at the read data of the phase map or the fill queue
  and end in the unwrapper, and 5 are the resampler's azimuth filter
  (runs/paths.rst). The `B` ports of the two macros are not led, because
  they also write.
- **Release 1.1.** Not signed off: release-2 failed DRC and LVS at
  the map macros, for the cause above. The fix (commit 04c2a9f) is
  checked only through detailed placement (place-8). The next
  whole run has to build, judge and record it, and commit its views
  with `make views-commit`, since the committed views come from the
  failed layout.
- **Pass-through clock port.** The `pass_clk` tree now spans the die,
  and the tree builder roots it at the middle of its sinks, 1.45 mm from
  the west pin. That wire is the port's own net, unbuffered, with
  0.352 ns of slew at the root buffer at the slow corner on the
  extracted wires of release-2 (0.82 ns on the placement estimate).
  `repair_clock_nets` would buffer it but rebuffered 145 nets of all
  three trees in a trial, so the flow leaves it.
- **Setup margin of the east-stage layout.** +0.015 ns at the slow
  corner on release-2, on the unled B read port of the fill queue
  (paths-2), after the ECO round's setup repair.
- **Macro clock lead.** On release-2 the A clock pin of `store_b`
  buffer 0 bank 1 leads its registers by 0.332 ns at the slow corner,
  over the plan's 0.3 ns (row `macro_lead` of `signoff/pending`).
- **Clock report estimate at the tree stage.** `make clock-report` on
  the tree stage's database estimates wires from the placement. On the
  final layout `make checks-final` gives it the extracted SPEF of the
  views.
- **Views.** The committed abstract and models are those of the
  release-2 layout (run views-3), which failed sign-off, not those of
  release 1.0. The abstract was read back in OpenROAD only, not in a
  chip-level router.
- **CI time.** CI on a clean checkout of commit c882e50 passed in 16
  minutes (run ci-13), beside a whole run and with the flow at 6
  threads. The two new mutant proofs added about 1.5 minutes.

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
