# Runs

Each row is one run of the flow or of the sign-off checks. Slack figures
are at the slow corner (1.08 V, 125 C) in the func mode, with placement
wire estimates and ideal clocks until a clock tree exists.

| run | commit | stage reached | WNS (ns) | TNS (ns) | hold | overflow | DRC | cell area | record |
|---|---|---|---|---|---|---|---|---|---|
| synth-1 | 24ab40a | synthesis, `LANES` = 4 | | | | | | 1.56 mm2 (102,700 cells with buffers, by unit) | synth-first.rst |
| place-1 | 24ab40a | detailed placement | -0.38 (no wire load) | -1.03 | not run | | | | place.rst |
| coverage-1 | 20b3984 | coverage on the RTL | | | | | | | |
| mutants-1 | 20b3984 | mutants: reference run failed | | | | | | | mutants.rst |
| mutants-2 | 88517cb | mutants 27 of 30, 18 of 20 | | | | | | | mutants.rst |
| place-2 | c26fbd2 | detailed placement | -1.60 | -87.26 | not run | | | 1.78 mm2 placed, 108,726 cells | place.rst |
| place-3 | 6cbcadb | detailed placement | -0.15 | -0.15 | not run | | | 1.77 mm2 placed, 105,940 cells | place.rst |
| route-1 | 6cbcadb | global route failed (place-3) | +0.005 after the tree (placement estimate) | | repaired, 1,551 buffers | 17 edges | | | route.rst |
| place-4 | 5eb12e8 | detailed placement | +0.04 | 0.00 | not run | | | 1.77 mm2 placed, 105,986 cells | place.rst |
| ci-3 | 16824a8 | CI on a clean checkout, passed in 10 minutes | | | | | | | |
| mutants-3 | 278c64d and the corridor case of four pairs | mutants 27 of 30, 18 of 20, the same survivors | | | | | | | mutants.rst |
| ci-4 | 9bdde81 | CI on a clean checkout, passed in 12 minutes | | | | | | | |
| route-2 | 278c64d | final layout from place-4, stock tree | +0.005 after the tree | | | none | 0 router | 2.04 mm2 | route.rst |
| signoff-1 | 278c64d | sign-off on route-2 (no DRC verdict) | setup met | 0 | -0.095 ns fast | | | | signoff.rst |
| route-3 | 7d021e4 | final layout, planned tree | | | | none | 0 router | | route.rst |
| route-4 | 9bdde81 | final layout, planned tree and repair margins | | | | none | 0 router | 2.04 mm2, 115,901 cells | route.rst |
| signoff-3 | 9bdde81 | sign-off on route-4 (no DRC verdict) | setup met | 0 | -0.031 ns fast | | | | signoff.rst |
| signoff-4 | 9bdde81 and flow/eco.tcl | sign-off without DRC on the first ECO of route-4 | +0.240 | 0 | +0.042 ns | | 0 router, 5 antenna | 2.04 mm2 | signoff.rst |
| route-5 | 714c870 | ECO with antenna repair on route-4 | | | | none | 0 router | | route.rst |
| signoff-5 | 714c870 | sign-off without DRC on route-5 | see signoff.rst | | | | | | signoff.rst |
| ci-5 | f62dafe | CI on a clean checkout, passed in 10 minutes | | | | | | | |
| signoff-drc1 | 714c870 and the DRC setting | DRC decks alone on route-5 | | | | | 0 markers (main rules) | | signoff.rst |
| mutants-4 | a86ea43 | mutants 26 of 30, 18 of 20, one new survivor reasoned equivalent | | | | | | | mutants.rst |
| ci-6 | 260edf5 | CI on a clean checkout, passed in 12 minutes | | | | | | | |
| route-6 | 2c5ca57 | full build with the wired CORDIC bits, macro pin margins, trunk clock buffers and two ECO rounds | -0.029 at global route | | 0.100 repaired | none | 0 router | 2.05 mm2, 117,750 cells | route.rst |
| signoff-t6 | 260edf5 | timing checks on route-6 after the first ECO round | +0.012 | 0 | +0.035 | | | | signoff.rst |
| signoff-t7 | 2c5ca57 | timing checks on route-6 after the second ECO round | +0.010 | 0 | +0.051 | | | | signoff.rst |
| signoff-6 | 2c5ca57 | whole sign-off on route-6: SIGNOFF PASS | +0.010 | 0 | +0.051 | none | 0 DRC, LVS clean | 2.05 mm2 | signoff.rst |
| ci-7 | 11dc3b3 | CI on a clean checkout, passed | | | | | | | |
| proofs-1 | aa4c646 | module-level proofs of mutants 6, 7 and 14 passed, bad inputs refuted | | | | | | | mutants.rst |
| ci-8 | aa4c646 | CI on a clean checkout with the mutant proofs, passed in 12.5 minutes | | | | | | | |
| signoff-7 | 2b6c9cd | `make signoff` from a clean checkout: SIGNOFF PASS, own clock report over its skew target | +0.010 | 0 | +0.051 | none | 0 DRC, LVS clean | 2.05 mm2 | signoff.rst |
| ci-9 | 01a24a8 | CI on a clean checkout, passed in 10.5 minutes | | | | | | | |
| clock-1 | 9425b97 (script) on the layout of 2b6c9cd | clock skew by branch on the final layout: 13 small gated branches late | | | | | | | clock.rst |
| ci-10 | f6dc209 | CI on a clean checkout, passed in 11 minutes | | | | | | | |
| clock-3 | 2b6c9cd layout, clock report with sign-off's extracted parasitics | core_clk 3.227 to 3.960 ns slow, skew 0.732 slow and 0.300 fast; used by *Integration notes* | | | | | | | |
| ports-1 | 2b6c9cd layout | worst slack per port group at the port budgets, extracted parasitics | +0.575 (image inputs) | | +0.054 | | | | |
| proofs-2 | 676aa38 | module-level proof of mutant 99 passed, its bad input refuted; mutant 95 undecided after 400 s (counted as a failure, not committed); 21 not tried | | | | | | | mutants.rst |
| clock-2 | cea5189 (variants t200 to plan) | tree trials at the tree stage: port beside the map macros, buffers every 300 um, leaves evened out, sg13g2_buf_8 leaves; core_clk 2.71 to 3.38 ns, skew 0.667 ns (placement estimate) | +0.079 after the tree (estimate) | | | | | | clock.rst |
| place-5 | cea5189 (variant ties) | detailed placement with shared ties: 16,193 ties became 3,132 | -0.02 | -0.03 | not run | | | | |
| route-7 | cea5189 (variant plan) | global route of the planned tree, stopped in detailed routing | -0.037 at global route | | -0.035 (pass_clk scan path) | none | | | |
| ci-11 | cea5189 | CI on a clean checkout, passed in 16 minutes | | | | | | | |
| closure-1 | cea5189 | `make signoff` from a fresh clone beside the working copy: SIGNOFF FAIL on electrical (fanout 32 on 10 gated-branch root buffers, slew 1.598 ns on a test-enable net); lock passed | +0.064 | 0 | +0.051 | none | 0 DRC, LVS clean | 1.88 mm2, 103,770 cells | signoff.rst |
| views-1 | 6772099 on the route-6 layout | make views: every view read back; rebuilt check 5 of 5; the fully closed abstract fails the pin check | | | | | | | |
| ci-12 | 40b75b0 | CI on a clean checkout, passed in 15.5 minutes | | | | | | | |
| route-8 | 9fbce92 | final layout of the planned tree with split clock nets and repaired gate nets, built from synthesis in the working copy | +0.138 | 0 | +0.051 | none | 0 router | 1.876 mm2, 103,636 cells | clock.rst |
| proofs-3 | 5f24a60 | module-level proofs of mutants 21 and 95 passed, their bad inputs refuted; all six survivors proved | | | | | | | mutants.rst |
| views-2 | 0985a5d on the route-8 layout | make views-commit: views of the planned tree, every view read back | | | | | | | |
| closure-2 | 0985a5d on route-8 | `signoff run --record`: SIGNOFF PASS, 30 checks passed, lock compared, rebuilt 5 of 5 | +0.138 | 0 | +0.051 | none | 0 DRC, LVS clean | 1.876 mm2, 103,636 cells | signoff.rst |
| clock-4 | route-8 | clock report with extracted wires: core_clk 2.132 to 2.873 ns slow, skew 0.742 slow and 0.340 fast | | | | | | | clock.rst |
| paths-1 | route-8 | 20 worst setup and hold paths and port slack, before the first ECO and final | +0.138 | | +0.036 (image input, own script) | | | | paths.rst |
| ci-13 | c882e50 | CI on a clean checkout, passed in 16 minutes (956 s), beside a whole run, flow with 6 threads | | | | | | | |
| place-6 | 809ced0 and the next commit (branch east, not merged) | two placement trials with an inclusive region for pass-through stage 2 by the east pins: with the cells in a group of the region, global placement without pins diverged (GPL-0305, region overflow held at 1.43 from the first iteration); with the cells added to the region alone, the placer ignored it and stage 2 stayed at x 96 to 336 um | | | | | | | place.rst |
| release-1 | c882e50 | release 1.0: `make signoff`, `make views` and `signoff run --release` in a fresh clone beside the working copy, 3 h 14 min; SIGNOFF PASS with the release bars (31 passed, record compared); the same layout as route-8; `make signoff` exits with an error on the own skew target | +0.138 | 0 | +0.051 | none | 0 DRC, LVS clean | 1.876 mm2, 103,636 cells | signoff.rst |
| place-7 | fce88b7 | pass-through stages and pins placed FIRM by script at the floorplan, through global route in the working copy; stage cells kept in every step; pass-through slack, pass_clk insertion and port skew judged before and after | -0.165 (global route) | | +0.023 (global route) | 0 | | | place.rst |
| paths-2 | f1f183d on the release-2 layout | worst paths and port slack with the views' SPEF: before the ECO rounds setup -0.007 on the unled B read ports; final +0.015 setup (slow), port groups all met | +0.015 | | +0.062 (image input, own script) | | | | paths.rst |
| clock-5 | release-2 layout | clock report with extracted wires (`make checks-final`): core_clk skew 0.751 slow and 0.324 fast; pass_clk 1.611 to 1.754 ns slow, skew 0.142; store_b buffer 0 bank 1 A_CLK leads by 0.332 ns against 0.3 | | | | | | | signoff/pending |
| views-3 | f1f183d on the release-2 layout | `make views-commit` in the release clone: views of the east-stage layout, copied into views/ | | | | | | | |
| release-2 | 9a26adf, fast-forwarded to f1f183d before its ECO stage | release 1.1 attempt in a fresh clone, 8 threads: `make views` has no rule in an empty build folder; `make signoff SIGNOFF_ARGS=--record` built layout and views (views copied by `make views-commit` during its checks) in 3 h 10 min and gave SIGNOFF FAIL on drc (27,195 Metal1 markers) and lvs (wires on the 2P macros' inner Metal1): the stage rows were not cut at the macros (ODB-0386); `signoff run --release` failed on the same two, 3 h 37 min in all | +0.015 | 0 | +0.031 | none | 27,195 DRC, LVS fail | 1.873 mm2, 103,596 cells | signoff.rst |
| place-8 | 04c2a9f | stages placed ahead of global placement, after the row cut: 544 rows cut into 664 as on release 1.0 (no ODB-0386), stage cells kept through detailed placement, placed check passed | | | | | | | signoff.rst |
| antenna-1 | a4750e3 on the release-2 GDS | strict antenna deck (the kit's with no diffusion counted as a diode), by hand before `checks/antenna_strict.sh` held it: 0 markers in 31 rules, 39 min on one thread | | | | | | | doc/verification.rst |
| ci-14 | a4750e3 | CI on a clean checkout with an empty HOME, passed in 17.5 minutes (1,047 s), beside a whole run, flow with 6 threads; the strict antenna cases added to `make checks-bad` | | | | | | | |
| release-3 | 58986b5 | release 1.1 in a fresh clone, 8 threads, 3 h 45 min: `make signoff SIGNOFF_ARGS=--record` (3 h 10 min) failed only on `rebuilt`, since the views were committed after it, and the own clock report (skew 0.652 ns, a macro lead of 0.322 ns); `make views`, `make views-commit`; `signoff run --release` SIGNOFF PASS with the release bars (31 passed, record compared); rows cut as on release 1.0, stage cells kept FIRM | +0.049 | 0 | +0.048 | none | 0 DRC, LVS clean | 1.876 mm2, 103,789 cells | signoff.rst |
| clock-6 | release-3 layout | clock report with extracted wires (`make checks-final` in release-3): core_clk 2.325 to 2.977 ns slow, skew 0.652, 0.325 fast; pass_clk 1.618 to 1.780 ns slow, skew 0.161; hclk skew 0.010; store_a buffer 0 bank 1 A_CLK leads by 0.322 ns against 0.3 | | | | | | | signoff/pending |
| views-4 | 58986b5 on the release-3 layout | `make views-commit` in the release clone: the three timing models changed, the abstract did not; copied into views/ | | | | | | | |
| again-1 | 58986b5 on the release-3 layout | a plain `signoff run` beside the release run, killed by the out-of-memory handler after 18 min, no verdict, not repeated | | | | | | | signoff.rst |
| paths-3 | 58986b5 on the release-3 layout | worst paths, port groups and pass-through stages with the views' SPEF: setup +0.049 (phase map B read port), hold +0.048 (scan path); pass-through in +1.795 / +0.199, out +3.477 / +0.145, stage 1 to 2 +7.172 / +0.458; pass_clk port net 0.360 ns of slew at its root buffer, 1.45 mm from the pin | +0.049 | | +0.048 | | | | paths.rst |
| antenna-2 | a4750e3 on the release-3 GDS | `checks/antenna_strict.sh`: 0 markers in 31 rules, 33 min | | | | | | | signoff.rst |
| clock-7 | 0896c01 (branch passbuf, not merged) | trial: an `sg13g2_buf_16` on the pass_clk port net beside its pin, through global route from the place-8 placement, 4 threads, 16 min: slew at the tree's root 0.741 to 0.528 ns, pass_clk insertion 2.007 to 1.874 ns (slow), pass-through slacks within 0.03 ns, overflow 0 | +0.000 (pass_report's core_clk line, the same on release-3's global route) | | | 0 | | | clock.rst |
| ci-15 | 205b845 | CI on a clean checkout with an empty HOME, passed in 16 minutes (973 s), flow with 6 threads | | | | | | | |
| power-1 | 58986b5 on the release-3 sign-off run | `flow/power_record.py` on sign-off's per-instance power and workload activity: 68.25 mW, clock trees 23.07 mW, register clock pins 19.60 mW, 1,542 free-running core_clk registers 7.6 mW, 1P macros 9.02 mW | | | | | | | power.rst |
| clock-8 | 425d879 with the clock settings of 7f09aa9 | trial from release-3's placement through global route: `sg13g2_buf_4` leaves and branches, no dummy loads, pass_clk port net buffered; clock network estimate 24.5 to 17.2 mW (`flow/power_estimate.tcl`), core_clk skew 0.680 to 0.833 ns slow (placement wires) | -0.018 (pass_report, global route) | | -0.003 | 0 | | | clock.rst |
| clock-9 | clock-8 with `-tree_buf sg13g2_buf_8` | trial through global route: the same tree, the flag has no effect | -0.032 | | | 0 | | | clock.rst |
| place-9 | e6216bd | the release 1.2 design (clock gates, clock-8 tree, spare cells) from synthesis through global route in the working copy, 6 threads: core_clk skew 0.607 ns slow and 0.489 ns fast on placement wires, 3,734 core_clk tree buffers and 82 gates, pass_clk port skew 0.136 / 0.183 ns, hold miss on a store write into its macro left to the ECO rounds | -0.080 (pass_report) | | -0.074 | 0 | | | |
| ci-16 | 8fa3f40 | CI on a clean checkout with an empty HOME: failed in `own-checks`, the four-state reset simulation of the synthesized netlist (`checks/reset_xsim.sh`): the first patch's record words and later `res_valid` unknown. Netlist edits that opened the new gates did not clear it; synthesis with the correlator and subpixel fit of release 1.1 did, so commit 1359127 reverts those two files (review row R25) | | | | | | | |
| release-4 (first start) | a5e2b7f, e6216bd | stopped by hand, twice: the floorplan check failed on the spare flip-flops, then the CI failure above | | | | | | | |
| ci-17 | 1359127 | CI on a clean checkout with an empty HOME beside run release-4, passed (7 steps) in 17 minutes: bench, mutants 26 of 30 and 18 of 20 with the six known survivors, coverage 98.1% lines and 96.6% branches, proofs, flow through placement with the spare cells, own checks and their 15 bad inputs, early sign-off | | | | | | | |
| release-4 | 1359127, then 47e46cf (views read-back) | release 1.2 in a fresh clone, 8 threads: `make signoff` built the layout in 2 h 41 min and stopped at the views' SDC read-back on the spare flip-flops; after the fix, `make views`, `make views-commit`, `make checks`, a `--record` run of 15 checks (all passed: 54.72 mW, clock 14.72 mW), then `signoff run --release` | +0.077 | 0 | +0.050 | | 0 router | 1.850 mm2, 102,539 cells | signoff.rst |
| release-4 (release run 2) | 6f7231a (flow, views and record) | second record run with `goals`, then `signoff run --release`: SIGNOFF PASS with the release bars, 31 passed, 54.72 mW on the workload; the strict antenna deck found 32 markers (own check, pending) | +0.077 | 0 | +0.050 | | 0 DRC, LVS clean | 1.850 mm2, 102,539 cells | signoff.rst |
| release-5 (first start) | bd902d2 | stopped by hand in detailed routing: the four-state reset simulation of its synthesized netlist left the mean `OX`, every record word and then `res_valid` unknown (pessimism of the fit's mapped adder, review row R32); commit 97415e4 resets the fit's data registers | | | | 0 | | | signoff.rst |
| ci-18 | 92a46b8 | CI on a clean checkout with an empty HOME beside run release-5, passed (7 steps) in 26 minutes: bench with the three new tests, mutants 26 of 30 and 18 of 20 with the six known survivors renumbered, proofs, flow through placement, own checks and their bad inputs, early sign-off | | | | | | | |
| release-5 | 97415e4 | release 1.3 in a fresh clone, 8 threads: `make finish views` in 3 h 29 min beside other jobs; the first ECO round reported -2.937 ns on 22 `hresetn` paths under the SDC bound of bd902d2 (corrected in 06e41c5); record run at 92a46b8: 15 of 16 passed, `clocks` failed on clock slew, 165.19 ps at the typical corner on four registers of one leaf buffer | +0.060 | 0 | +0.050 | 0 | 0 router | 1.848 mm2, 102,367 cells | signoff.rst |
| release-5 (second ECO round again) | 5e55142 (97415e4 with 5ad4725) | the second ECO round run again on the same routed database with the clock buffer step (`clock_leaf_152` to `sg13g2_buf_4`), then finish, in 26 min; views at 5ad4725; record run at d4d9e83: all 16 checks passed, 55.69 mW, clock slew 103.5 ps; then `signoff run --release` at 74b33ea: the first, at 74b33ea, failed `crossings` on the `hresetn` entry and was stopped; after f1f3a2d the release run gave SIGNOFF PASS with the release bars, 31 passed | +0.060 | 0 | +0.050 | 0 | 0 DRC, LVS clean | 1.848 mm2, 102,367 cells | signoff.rst |
| clock-10 | d959efe on release-5's placement | tree stage only, twice: the clock wire estimate fitted to release-5's extracted arrivals (0.5 ohm/um, 0.14 fF/um), then with three passes of branch raising (not taken); skew 0.562 and 0.515 ns slow, 0.253 and 0.262 ns fast, read with the same estimate | | | 1,872 hold buffers | | | | clock.rst |
| release-6 | d959efe | release 1.4 in a fresh clone, 8 threads: `make finish views` in 2 h 45 min; first ECO round from -0.080 ns setup and -0.273 ns hold to +0.042 and +0.050; own checks passed but the clock skew target (0.632 ns slow, 0.333 ns fast) and the strict antenna deck (18 markers); record run: all 16 checks passed, 55.08 mW, port skew 0.244 ns | +0.055 | 0 | +0.051 | 0 | 0 router | 1.843 mm2, 102,604 cells | signoff.rst |
| release-6 (release run) | 47cd42f (flow of d959efe, views and record) | `signoff run --release`: SIGNOFF PASS with the release bars, 31 passed, 55.08 mW on the workload, IR drop 0.076%; the strict antenna deck found 18 markers (own check, pending) | +0.055 | 0 | +0.051 | | 0 DRC, LVS clean | 1.843 mm2, 102,604 cells | signoff.rst |
| ci-19 | 0005e4c | CI on a clean checkout with an empty HOME, passed (7 steps) in 18 minutes: bench with `count_reset`, mutants 26 of 30 and 18 of 20, proofs with the renamed `patch_store_m104`, flow through placement, own checks and their bad inputs, early sign-off | | | | | | | |
| paths-4 | d959efe on the release-6 layout | worst paths, port groups, pass-through stages and clock pin arrivals with the views' SPEF, for the *Integration notes*: setup +0.055 (phase map B read port), hold +0.051 (register path); image in +0.685 / +0.085, scan out +3.168 / +0.072, pass-through in +1.692 / +0.247, stage 1 to 2 +7.118 / +0.491; the models' clock tree arcs are the arrivals without port driver and derates | +0.055 | | +0.051 | | | | paths.rst |
| ci-20 | 0830011 | CI on a clean checkout with an empty HOME, passed (7 steps) in 20 minutes: bench, mutants, proofs, flow through placement, own checks and their 15 bad inputs, early sign-off | | | | | | | |
