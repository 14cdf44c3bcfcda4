Sign-off runs
=============

Each run is ``signoff run signoff/icb_engine.toml`` on the files that
the configuration names, the synthesized netlist, the final database
and the GDS of the base variant. The run named holds the layout of the
route run given with it.

signoff-1 (route-2)
-------------------

The first run on a routed design (flow of commit 278c64d, stock clock
tree) passed bench, gate simulation on both netlists, coverage,
mutants, equivalence, crossings, placement, macros, grid, routing,
antennas, parasitics, power, static drop and LVS, and met setup in both
modes at every corner. It failed on:

=============  =============================================================
check          finding
=============  =============================================================
structure      hrdata[15:12] constant and 21 AHB inputs unread, by the
               register map; now listed under ``[[allow]]`` with reasons
rtl            118 CORDIC registers without a partner, because synthesis
               removes constant and equal stage bits; now ``[[retimed]]``
slack          hold -0.095 ns at the fast corner on 56 scan data inputs,
               -0.013 ns on one at the slow corner
electrical     89 pins over the 1 ns slew limit (capture flops and repair
               buffers on long routed nets), the map macro's A_DOUT[6] at
               88 fF against 64 fF
clocks         clock slew of 242 ps at three capture flops at the typical
               corner, against 150 ps
=============  =============================================================

The project's checks on the same layout passed except the clock skew
(1.01 ns at the slow corner). Of the DRC decks, the front-end, back-end
and well decks and five of the seven additional decks ended with no
marker. The two others, which run flat on one thread, had not ended
after 2 hours 15 minutes when the machine ran short of memory with
three sign-off runs at once. The sign-off process had stopped by then
without a verdict, and the decks were ended by hand, so this run has no
DRC result. The hold misses and the slew show what
routing added to the global-route estimates, so the next run repairs
with margins (commit 9bdde81).

signoff-3 (route-4)
-------------------

With the planned tree and the repair margins, structure and rtl passed
and the misses shrank::

    fail hold/func/fast_1p32V_m40C: -0.031252 ns (at least 0), ifg.cordic.y[77]$_DFF_P_/Q to store_b.write_data[50]$_DFFE_PP_/SCD; 47 of 30470 endpoints miss, by 0.5126 ns in all
    fail slew/func/slow_1p08V_125C: 68 pins over; worst place37324/A 1.356 ns (at most 1), _250358_/X 1.349 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst unwrap.phase_map.macro/A_DOUT[6] 88.51 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 240.99 ps (at most 150), store_b.cap_data0[49]$_DFF_P_/CLK; 3 of 14870 pins over

Setup was met in both modes at every corner. The ``[[retimed]]`` entry
for the CORDIC bits made the rtl check end in an error, because the
random runs, which leave the engine disabled, changed nothing behind
those registers::

    ERROR rtl          0 of 1 items passed, 1264 s
            error run: nothing behind [[retimed]] changed in the random cycles (ifg.angle[10], ifg.angle[11], ifg.angle[12] and 10 more)

The entry was taken out again, and the rtl check stays open with the
118 registers of signoff-1. Like signoff-1, this run lost its sign-off
process to the shortage of memory before the DRC decks ended.

signoff-4 (ECO on route-4)
--------------------------

``flow/eco.tcl`` read the database of route-4 with the parasitics that
signoff-3 extracted for the slow and fast corners, which gave the same
slack and the same 68 slew and 3 capacitance violations as signoff-3.
It repaired slew and capacitance (40 cells resized, 40 buffers) and
hold with a 0.05 ns margin (161 buffers), unrouted the 771 nets whose
pins changed or moved, and routed them again to no violation.
Sign-off without the DRC decks then met setup and hold in both modes at
every corner, but found five new antenna violations on rerouted Metal3
nets (ratios up to 354 against 200), and 19 pins over a slew limit,
most at address pins of the buffer macros (1.19 ns against the macros'
0.60 ns), and one over capacitance. The ECO script now repairs antennas
after routing, as the routing stage does.

signoff-5 (route-5)
-------------------

The run on the layout after the second ECO round left out the DRC
decks, for time. The antenna check passed again, and the figures are
those of signoff-4 within a few picoseconds:

==========================  ==============================
figure                      value
==========================  ==============================
setup slack, slow corner    +0.240 ns (func), +24.96 ns (shift)
hold slack, fast corner     +0.042 ns
router violations           0
cell area                   2.04 mm2, 57.8% of the core
logic cells                 80,849 (synthesized: 161,883 with buffers)
power on the workload       79.1 mW, 33.6 mW in the clock network
static drop                 0.14% (1.7 mV)
clock latency, core_clk     3.47 ns (slow corner)
clock skew (sign-off)       0.74 ns
==========================  ==============================

Its last line was::

    SIGNOFF FAIL icb_engine (not signed off): 25 passed; failed: rtl, clocks, electrical; not applicable: frozen; not run: drc, levels, goals, faults, record

LVS, routing, the static drop and every timing slack passed. The three
failed checks now have rows in ``signoff/pending``, written after the
run had started, together with rows for the DRC decks and the record,
which no run has finished yet. What would come next: a second ECO round that
buffers the long nets into the macro inputs and the map and queue
outputs against the macros' own limits, a leaf buffer in the store_b
channel for the three clock pins, and the DRC decks run alone on the
final GDS, with the machine otherwise idle.

signoff-drc1 (route-5)
----------------------

The DRC decks alone on the GDS of route-5, with the machine otherwise
idle, and with the kit's additional rules left out (``[decks]
extra_rules = false``), as a release leaves them out above 10,000
cells. The front-end, back-end and well decks ended in 29 minutes with
no marker. The run failed only because ``signoff/pending`` still held a
row for the DRC::

    FAIL  drc          3 of 4 items passed, 1767 s
            fail pending/*: nothing fails under the pending row icb_engine:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The density rules were not run, because the block holds no metal fill
(*Integration notes*, Fill).

signoff-t6 and signoff-t7 (route-6)
-----------------------------------

Two runs of the parasitics and timing checks alone, on route-6 after
the first ECO round (signoff-t6) and after the second (signoff-t7).
signoff-t6 met setup (+0.012 ns) and hold (+0.035 ns) but found six
macro inputs over slew and one port register over the port skew limit
(runs/route.rst, route-6). signoff-t7 passed slack, clocks and
electrical, and failed only on the rows of ``signoff/pending`` that
nothing failed under any more::

    figures: period_ns=8.474 setup_slack_ns=0.010149 hold_slack_ns=0.051142

signoff-6 (route-6)
-------------------

The whole sign-off command, with ``--record``, on the layout of route-6
with the machine otherwise idle, took 25 minutes (the DRC decks the
longest). Every check passed::

    SIGNOFF PASS icb_engine: 30 passed; not applicable: frozen, levels, faults, record

==========================  =======================================
figure                      value
==========================  =======================================
setup slack, slow corner    +0.010 ns (func), +24.98 ns (shift)
hold slack, fast corner     +0.051 ns (both modes)
router violations, DRC      0, 0 markers of 590 rules
LVS                         0 opens, 0 shorts, 0 port faults
antenna violations          0
cell area                   2.05 mm2, 58.0% of the core
logic cells                 81,625 (synthesized: 163,529 with buffers)
registers                   14,872
power on the workload       79.3 mW, 33.7 mW in the clock network
static drop                 0.11% on VSS (1.34 mV), 0.08% on VDD
clock latency, core_clk     3.51 ns mean (slow corner)
port skew, core_clk         0.34 ns (at most 0.5)
clock slew                  97 ps at the typical corner (at most 150)
==========================  =======================================

The worst setup path runs from the fill queue's read data to the
unwrapper's head register::

    setup/func/slow_1p08V_125C | 0.010149 ns (at least 0), unwrap.fill_queue.macro/A_DOUT[2] to unwrap.head_cell[2]$_DFFE_PP_/D

The run's figures are in ``runs/signoff.csv``. Left out, as the notes
say: the kit's additional DRC rules, the density rules, and a full proof
of 105 multiplier compare points, which rest on random cycles. The
project's own clock report still misses its skew target (0.68 ns
against 0.35 ns); it is the only row of ``signoff/pending``.

signoff-7: make signoff from a clean checkout
---------------------------------------------

``make signoff`` ran in a fresh clone of commit 2b6c9cd with an empty
build folder and 8 threads. It rebuilt the platform copies, synthesis,
floorplan, placement, clock trees, routing, both ECO rounds with their
extractions and the final layout, then ran the project's checks and the
whole sign-off command, in 2 h 52 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS icb_engine: 30 passed; not applicable: lock, frozen, levels, faults
    make: *** [Makefile:57: signoff] Error 1

The lock comparison has nothing to compare in a clone outside the
project's working folder, so it was not applicable there. ``signoff
lock`` in the working copy passed the same day. The record check
compared the run's figures with ``runs/signoff.csv`` and found them
equal. The final netlist and DEF of the clean build are the same as
those of route-6, apart from their date lines, so route-6 is
reproduced by ``make`` from committed files. The first ECO round's log
gives the same slacks and the same 1,566 rerouted nets, and the
second the same 12 upsized drivers, 1 removed trunk buffer and 50
rerouted nets.

Every project check passed except the clock report, which is why
``make signoff`` ends with an error:

==================  ==============================================================
check               result
==================  ==============================================================
reset simulation    0 of 6 control outputs unknown, 40 cycles after release
buffer read         8 buffer macros read in three cycles
withdrawn macro     absent from the synthesized and final netlist, DEF and GDS
outline             1.3985 width to height, 0.5200 at the floorplan, 0.5803 final
scan shift          ten chains of 1,816, 1,817, 82 and 258 flops shift 1,024 bits
bad inputs          9 cases fail or pass as expected
clock report        core_clk skew 0.683 ns slow, 0.471 ns fast (limit 0.35), FAIL
==================  ==============================================================

The skew figure of signoff-6's record (0.77 ns) was taken on the layout
after the first ECO round. The second round removed the trunk buffer
pair ahead of ``store_a.write_data``, the latest register, which
brought it to 0.68 ns on the final layout of both route-6 and this run.

closure-1: make signoff of the planned tree and shared ties
-----------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
cea5189 (branch ``closure``), beside the working copy so that the lock
resolves, with an empty build folder and 8 threads, in 3 h 03 min. It
rebuilt everything from synthesis with the tree of clock-2 and the
shared ties, and ended in a failure of one check::

    FAIL  electrical   11 of 19 items passed, 676 s
        fail slew/func/slow_1p08V_125C: 9 pins over; worst resample.chain_gate.icg/SCE 1.598 ns (at most 1), ANTENNA_39/A 1.598 ns (at most 1)
        fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_0_cor.recent_clk/X 32 (at most 8), clkbuf_0_pass.first_clk/X 32 (at most 8)
    SIGNOFF FAIL icb_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Lock passed (2 of 2), so the outline goal and the lock were compared in
a whole run for the first time. The record check wrote the figures and
did not compare them. Of the project's checks only the clock report
failed, on its skew target.

Two causes are read from the report. With buffers every 300 um, a gated
branch that spans less than one buffer distance gets no branching level,
and its root buffer drives every leaf cluster directly: 32 leaf buffers
on ``clkbuf_0_cor.recent_clk`` and ``clkbuf_0_pass.first_clk``, against
the fanout limit of 8. At 100 um these branches had levels of their own.
The test-enable net of the resampler's chain gate (``test_mode`` to
``resample.chain_gate.icg/SCE``, with its antenna diode) reaches 1.598 ns
of slew. The ECO rounds repair slew on the flow's estimate of the
routed wires, and this net passed there. Both need a change of the tree
stage or an ECO round, and a new whole run.

=================================  ===================  ===================
figure                             signoff-7 (route-6)  closure-1
=================================  ===================  ===================
setup slack, slow corner           +0.010 ns            +0.064 ns
hold slack, fast corner            +0.051 ns            +0.051 ns
shift setup, slow corner           +24.98 ns            +24.60 ns
core_clk mean arrival, slow        3.51 ns              2.40 ns
core_clk insertion, own report     3.96 to 4.64 ns      2.71 to 3.31 ns
core_clk skew, own report          0.683 / 0.471 ns     0.600 / 0.459 ns
(slow / fast, placement estimate)
clock buffers (core_clk)           not counted          3,522, 43 gates,
                                                        11 to 21 levels
hold buffers (tree, global route,  2,759, 311, 379      2,417, 1, 138
first ECO)
power on the workload              79.3 mW              68.3 mW
of it, clock network               33.7 mW              22.7 mW
tie cells                          16,193               3,136
cell area                          2.054 mm2            1.878 mm2
placed cells                       117,750              103,770
final utilization                  58.0%                55.1%
wire length                        5.19 m               5.10 m
static drop                        0.11% VSS            0.14%
DRC, LVS, antenna, router          0, clean, 0, 0       0, clean, 0, 0
electrical                         pass                 fail (fanout, slew)
verdict                            SIGNOFF PASS         SIGNOFF FAIL
=================================  ===================  ===================

The tie cells went from one per tied pin to one per group of up to
eight loads within a 40 um square, which freed about 94,800 um2
(13,057 cells of 7.26 um2). The outline stayed as fixed. Because the run
failed, the planned tree and the shared ties stay on branch ``closure``
and the base flow still builds the layout of signoff-7. The figures of
``runs/signoff.csv`` are those of signoff-7.

closure-2: sign-off of the planned tree in the working build
------------------------------------------------------------

The tree of closure-1 with its two misses mended (commit 9fbce92,
runs/clock.rst, clock-4) was built from synthesis in the working copy,
which sits beside the lock, with an empty build folder and 8 threads.
The tree stage ran twice, because the first build showed the clock
gates' stretched enable nets and was stopped in global routing. The
views were built and copied into ``views/`` (``make views-commit``), and
``signoff run signoff/icb_engine.toml --record`` ran at commit 0985a5d,
whose flow is that of 9fbce92, in 28 minutes::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 456 s
    PASS  slack        42 of 42 items passed, 462 s
    PASS  clocks       22 of 22 items passed, 737 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  lvs          11 of 11 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1517 s
    SIGNOFF PASS icb_engine: 30 passed; not applicable: frozen, levels, faults, record

The lock and the outline goal passed. The record check wrote the
figures of ``runs/signoff.csv`` and did not compare them. The project's
checks passed (``make -k checks-synth checks-placed checks-bad
checks-final``), except the clock report, which fails on its own skew
target of 0.35 ns at the slow corner (``signoff/pending``).

==================================  ===================  ==================  ==================
figure                              signoff-7 (route-6)  closure-1           closure-2
==================================  ===================  ==================  ==================
setup, func, slow, typ, fast        +0.010 ns (slow)     +0.064 ns (slow)    +0.138, +2.297, +3.255 ns
hold, func, slow, typ, fast         +0.051 ns (fast)     +0.051 ns (fast)    +0.080, +0.104, +0.051 ns
setup, shift, slow                  +24.98 ns            +24.60 ns           +24.52 ns
TNS, every mode and corner          0                    0                   0
core_clk mean, slow, typ, fast      3.51 ns (slow)       2.40 ns (slow)      2.41, 1.55, 1.07 ns
port skew, core_clk, slow           0.34 ns              not kept            0.417 ns
power on the workload               79.3 mW              68.3 mW             68.3 mW
of it, clock network                33.7 mW              22.7 mW             22.8 mW
cell area                           2.054 mm2            1.878 mm2           1.876 mm2
placed cells                        117,750              103,770             103,636
tie cells                           16,193               3,136               3,136
final utilization                   58.0%                55.1%               55.0%
wire length                         5.19 m               5.10 m              5.10 m
static drop, VDD and VSS            0.08%, 0.11%         0.14%               0.135%, 0.090%
DRC, LVS, antenna, router           0, clean, 0, 0       0, clean, 0, 0      0, clean, 0, 0
electrical                          pass                 fanout, slew fail   pass
verdict                             SIGNOFF PASS         SIGNOFF FAIL        SIGNOFF PASS
==================================  ===================  ==================  ==================

The electrical check passed with the split clock nets and the repaired
gate nets. The shared ties (``flow/tie_share.tcl``) left 3,136 tie cells
of 16,193, so 13,057 cells of 7.26 um2 were removed, about 94,800 um2,
within the outline fixed at RTL freeze::

    ties: sg13g2_tiehi 14798 before, 2911 after for 2206 squares, 11887 removed, 0 on ports kept
    ties: sg13g2_tielo 1395 before, 221 after for 193 squares, 1174 removed, 4 on ports kept

Setup gained 0.074 ns on closure-1 from the larger leads of the map's and the queue's read ports (runs/paths.rst). The core_clk
port skew rose from 0.34 to 0.417 ns against sign-off's 0.5 ns, from the
capture and write registers of ``store_a``, which are also the latest
registers of the clock report. This build is the base of the release
run.

release-1: release 1.0 from a fresh clone
-----------------------------------------

Release 1.0 was cut from commit c882e50 in a fresh clone beside the
working copy, with an empty build folder and 8 threads:

#. ``make signoff`` rebuilt everything from synthesis to GDS, the ECO
   rounds and the views included, ran the project's checks and the whole
   sign-off run. It took 2 h 49 min.
#. ``make views`` had nothing left to build.
#. ``signoff run signoff/icb_engine.toml --release`` judged the release
   bars in 24 min.

The whole run took 3 h 14 min. The final DEF is byte
for byte the one of route-8, and every figure of sign-off equals that of
closure-2, so the record check passed against ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 525 s
    PASS  slack        42 of 42 items passed, 530 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS icb_engine: 31 passed; not applicable: frozen, levels, faults

The release run gave the same verdict with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1429 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS icb_engine: 31 passed; not applicable: frozen, levels, faults

The project's checks passed except the clock report, which failed on
its skew target as in closure-2, so ``make signoff`` exited with an
error (make's status 2)::

    clock core_clk  slow registers  14532 insertion min 2.132 mean 2.412 max 2.873 ns skew 0.742 ns over 0.35
    clock core_clk  fast registers  14532 insertion min 0.962 mean 1.065 max 1.302 ns skew 0.340 ns ok
    FAIL clocks: 1 figures over their limits

The release run's figures are those of closure-2 in the table above.
Release 1.0 is signed off: the sign-off command passed with the release
bars, the lock compared and the committed views rebuilt. The one miss is
the plan's own skew target of the clock report (``signoff/pending``),
which sign-off does not judge.

release-2: release 1.1 attempt, failed on DRC and LVS
------------------------------------------------------

Release 1.1 was attempted from commit 9a26adf in a fresh clone beside
the working copy, with an empty build folder and 8 threads. Before its
ECO stage the clone was fast-forwarded to commit f1f183d, which adds
setup repair to the first ECO round (runs/paths.rst, paths-2). No
earlier stage reads the changed file, and the content stamps kept every
earlier result. ``make views`` stopped at once, because in an empty
build folder it has no rule for the final GDS, so ``make signoff
SIGNOFF_ARGS=--record`` built the layout and the views, and the views
were copied into the clone by ``make views-commit`` while its checks
ran. ``make signoff`` took 3 h 10 min and gave::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 498 s
    PASS  clocks       22 of 22 items passed, 810 s
    PASS  ir           2 of 2 items passed, 949 s
    PASS  routing      6 of 6 items passed, 1048 s
    FAIL  lvs          10 of 11 items passed, 1346 s
            fail macro/RM_IHPSG13_2P_512x16_c2_bm_bist: 49285 faults at the macro's edge: a wire touches its inner Metal1 at (1447.87, 362.99), ...
    FAIL  drc          3 of 5 items passed, 1604 s
            fail rule/M1.b: 24993 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1447.87, 98.04) in icb_engine, ...
            fail rule/M1.e: 2202 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm ...
    SIGNOFF FAIL icb_engine (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, levels, faults, record

Release 1.1 is therefore not signed off, and release 1.0 stays the
signed-off layout. The markers lie along the middle of the phase map
and the fill queue. The row cutter of the tapcell step refuses to cut a
row that holds a placed cell::

    [WARNING ODB-0386] ROW_10 contains 2 placed instances and will not be cut.

Because the stage registers were placed at the floorplan, rows 10 to
140 stayed whole across the south band, and their Metal1 supply rails
ran through both 2P macros (557 followpin segments against 663 on
release 1.0), where they meet the macros' own Metal1. The flow's placed
checks did not see it, since they look at cells, not at rails. The
static IR drop fell to 0.068% because of the same rails, and is no
figure of a correct layout. Commit 04c2a9f places the stages ahead of
global placement instead, after the rows are cut. Its tapcell step cut
the 544 rows into 664 again, as on release 1.0, with no ODB-0386, and
every placement step kept the 260 stage cells (run place-8, through
detailed placement, whose placed check passed with 0 stage cells
outside their band). The fixed layout was routed and signed off in run
release-3 below.

The release run, ``signoff run signoff/icb_engine.toml --release``,
ended at 3 h 37 min from the start with the same two failures::

    FAIL  lvs          10 of 11 items passed, 1346 s
    FAIL  drc          3 of 5 items passed, 1593 s
    SIGNOFF FAIL icb_engine (not signed off): 29 passed; failed: drc, lvs; not applicable: frozen, levels, faults

Apart from DRC and LVS, the release-2 layout passed every check. Its
figures, for comparison with release 1.0:

==============================  ===============  ===============
figure                          release-1        release-2
==============================  ===============  ===============
setup slack, slow/typ/fast      +0.138/+2.297/   +0.015/+2.446/
                                +3.255 ns        +3.337 ns
hold slack, slow/typ/fast       +0.080/+0.104/   +0.175/+0.101/
                                +0.051 ns        +0.031 ns
shift setup, slow               +24.52 ns        +25.30 ns
power on the workload (clock)   68.3 (22.8) mW   68.2 (23.3) mW
placed cells, cell area         103,636,         103,596,
                                1.876 mm2        1.873 mm2
utilization, wire length        55.0%, 5.10 m    55.0%, 5.12 m
router violations, antenna      0, 0             0, 0
DRC markers (main rules)        0                27,195
port skew, core_clk slow        0.417 ns         0.427 ns
port skew, pass_clk slow        0.048 ns         0.110 ns
pass_clk insertion, slow mean   1.052 ns         1.644 ns
core_clk skew (own report)      0.742 ns         0.751 ns
==============================  ===============  ===============

The record of ``runs/signoff.csv`` was written in the clone and is not
copied, so the committed record stays that of the signed-off release
1.0.

release-3: release 1.1 from a fresh clone
-----------------------------------------

Release 1.1 was cut from commit 58986b5 in a fresh clone beside the
working copy, with an empty build folder and 8 threads. That commit
holds the stage placement after the row cut (04c2a9f) and gives
``make views`` a rule for the final layout in an empty build folder.
The steps, in this order:

#. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` built everything
   from synthesis to GDS, the ECO rounds and the views included, ran
   the project's checks and the whole sign-off run with ``--record``.
   It took 3 h 10 min.
#. ``make views`` had nothing left to build (1 min).
#. ``make views-commit`` copied the new timing models into the clone
   (2 min).
#. ``signoff run signoff/icb_engine.toml --release --out
   build/signoff-release`` judged the release bars in 32 min.

The whole run took 3 h 45 min (19:01 to 22:47 UTC). The tapcell step
cut the 544 rows into 664 as on release 1.0, and every placement step
kept the 260 stage cells::

    [INFO ODB-0303] The initial 544 rows (3259104 sites) were cut with 10 shapes for a total of 664 rows (2465475 sites).
    pass: stage 1 at x 29.28 and stage 2 at x 2866.56 um, 130 cells each, FIRM
    pass: 260 of 260 stage cells kept at their sites, FIRM

In step 1 the views were committed only after the sign-off run, so its
``rebuilt`` check compared the new views with the committed ones of
release-2 and failed; every other check passed, DRC and LVS included::

    FAIL  rebuilt      2 of 5 items passed, 1 s
            fail views/icb_engine_slow_1p08V_125C.lib: 1645 entries differ from build/views/base/icb_engine_slow_1p08V_125C.lib: ...
    PASS  lvs          11 of 11 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 1674 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL icb_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The release run, after ``make views-commit``, passed every check with
the release bars, the lock, the committed views and the recorded
figures compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 1732 s
    PASS  drc          3 of 3 items passed, 1920 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS icb_engine: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of step 1. The project's checks in step 1
passed except the clock report, so ``make signoff`` exited with an
error (make's status 2)::

    clock core_clk  slow registers  14532 insertion min 2.325 mean 2.532 max 2.977 ns skew 0.652 ns over 0.35
    clock core_clk  fast registers  14532 insertion min 1.031 mean 1.125 max 1.356 ns skew 0.325 ns ok
    macro store_a.buffer[0].bank_macro[1].ram.macro/A_CLK    slow arrival 2.498 ns, lead on 218 store_a registers +0.322 ns lead over 0.3
    FAIL clocks: 2 figures over their limits

Both misses are rows of ``signoff/pending``. A second plain
``signoff run`` in the clone, started beside the release run to show
step 1's checks with the committed views, was killed by the kernel's
out-of-memory handler after 18 min, with the release run and two timing
sessions running beside it; it gave no verdict and was not repeated,
since the release run holds the same checks.

Release 1.1 is signed off. Its figures against release 1.0 (the
sign-off run's, except the rows marked clock report, which are
``flow/clock_report.tcl`` with the extracted wires in ``make
checks-final``):

==================================  ==================  ==================
figure                              release-1           release-3
==================================  ==================  ==================
setup WNS func, slow/typ/fast       +0.138/+2.297/      +0.049/+2.249/
                                    +3.255 ns           +3.218 ns
setup WNS shift, slow/typ/fast      +24.52/+26.36/      +25.30/+26.80/
                                    +27.40 ns           +27.66 ns
hold func and shift, slow/typ/fast  +0.080/+0.104/      +0.202/+0.118/
                                    +0.051 ns           +0.048 ns
TNS, setup and hold, every corner   0                   0
router violations, antenna nets     0, 0                0, 0
DRC markers (main rules), LVS       0, clean            0, clean
IR drop VDD, VSS                    0.135%, 0.090%      0.068%, 0.083%
power on the workload (clock)       68.3 (22.8) mW      68.2 (23.2) mW
placed cells, cell area             103,636,            103,789,
                                    1.876 mm2           1.876 mm2
utilization, wire length            55.0%, 5.10 m       55.0%, 5.12 m
core_clk insertion mean,            2.412/1.552/        2.532/1.630/
slow/typ/fast                       1.065 ns            1.125 ns
core_clk skew, slow/fast            0.742/0.340 ns      0.652/0.325 ns
(clock report)
pass_clk insertion mean,            1.052/0.674/        1.639/1.046/
slow/typ/fast                       0.448 ns            0.703 ns
pass_clk skew, slow/fast            0.059 ns (slow)     0.161/0.061 ns
(clock report)
hclk insertion mean, slow/fast      0.529/0.225 ns      0.533/0.225 ns
hclk skew (clock report)            0.011 ns            0.010 ns
port skew core_clk, slow/typ/fast   0.417/0.268/        0.445/0.296/
                                    0.209 ns            0.231 ns
port skew pass_clk, slow/typ/fast   0.048/0.023/        0.141/0.068/
                                    0.032 ns            0.050 ns
port skew hclk, slow                0.006 ns            0.006 ns
clock slew, typical                 105.9 ps            84.4 ps
==================================  ==================  ==================

The worst setup path is again a B read port of the phase map into the
unwrapper (runs/paths.rst, paths-3). The pass_clk insertion is 0.59 ns
longer than on release 1.0, since its tree now reaches both edges.

The IR drop is lower than on release 1.0 on the same grid. The worst
VDD point of release-1 lay beside the ``core_clk`` trunk buffer
``clkbuf_6_16_0_core_clk_regs`` (``sg13g2_buf_16``) in the A column's
pin channel at (811, 1542) um, with 0.060 mW of the 0.092 mW that the
cells within 60 um of that point draw on the workload. On release-3 the
largest there is a trunk buffer of half the size
(``clkbuf_trunk_244653``, ``sg13g2_buf_8``, 0.009 mW of 0.033 mW), and
the drop at that point is 0.26 mV, against 1.62 mV.
Its worst points are again tree buffers: VDD at
``clkbuf_5_1_0_pass.second_clk`` by the east pins, VSS at
``clkbuf_6_16_0_core_clk_regs`` (593, 1365). The 0.068% of release-2
was put down to its uncut rails in that run's record above; release-3,
with the rails cut, reads the same on VDD, so that cause was not shown.

The strict antenna deck (``checks/antenna_strict.sh``, run antenna-2
from commit a4750e3) passed on the release-3 GDS with 0 markers in
31 rules, in 33 min.

release-4: release 1.2 from a fresh clone
-----------------------------------------

Release 1.2 was built from commit 1359127 in a fresh clone beside the
working copy, with an empty build folder and 8 threads. Two earlier
starts were stopped by hand: the floorplan check failed on the spare
flip-flops (a5e2b7f), and then CI run ci-16 showed the correlator's
new gates leaving the mean offsets unknown in the four-state reset
simulation (e6216bd). The steps of the third start:

#. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` built everything
   from synthesis to GDS with the ECO rounds in 2 h 41 min, then
   stopped in ``make views``: the read-back of the ``func`` SDC met a
   warning that it did not expect, for the 70 spare flip-flops whose
   clock is tied low::

       Error: views_check.tcl, 173 views: icb_engine_func.sdc: unexpected message: Warning: There are 70 unclocked register/latch pins.

   Commit 47e46cf lets the read-back pass those pins and checks that no
   other pin is unclocked. The clone took it with ``git pull``; it
   changes no stage of the layout.
#. ``make views`` (7 min) and ``make views-commit`` copied the new
   abstract and timing models into the clone, with the supply feed
   points of the final database.
#. ``make checks`` ran beside the sign-off runs.
#. ``signoff run --release --record`` is refused (``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of
   your own``), so a run with ``--record`` and ``--only`` set to the
   checks whose figures the record holds (lock, design, bench, size,
   placement, routing, sdc, constrained, exceptions, slack, power,
   parasitics, corners, clocks, electrical) renewed ``runs/signoff.csv``
   in 13 min. All 15 passed.
#. ``signoff run signoff/icb_engine.toml --release`` then judged the
   release bars on the same layout.

The first ECO round found every buffer macro clock pin within 0.25 ns
of its unit's registers on the extracted wires and added no buffer::

    eco: routed
    worst slack max -0.070
    worst slack min -0.201
    eco: 0 buffers ahead of macro clock pins

The figures of the record run against release-3:

===============================  ===============  ===============
figure                           release-3        release-4
===============================  ===============  ===============
power on the workload            68.25 mW         54.72 mW
clock network                    23.19 mW         14.72 mW
registers, logic, macros         25.28, 10.67,    20.08, 10.82,
                                 9.11 mW          9.11 mW
internal, switching, leakage     51.16, 17.06,    40.39, 14.30,
                                 0.029 mW         0.029 mW
setup slack, slow/typ/fast       +0.049/+2.249/   +0.077/+2.220/
                                 +3.218 ns        +3.196 ns
hold slack, slow/typ/fast        +0.202/+0.118/   +0.171/+0.103/
                                 +0.048 ns        +0.050 ns
shift setup, slow                +25.30 ns        +24.83 ns
port skew                        0.445 ns         0.399 ns
core_clk mean insertion, slow    2.532 ns         2.956 ns
core_clk skew (sign-off)         0.652 ns         0.714 ns
placed cells, cell area          103,789,         102,539,
                                 1.876 mm2        1.850 mm2
utilization, wire length         55.0%, 5.12 m    54.6%, 5.13 m
router violations                0                0
===============================  ===============  ===============

The own clock report on the extracted wires (``make checks``) gives a
``core_clk`` skew of 0.714 ns at the slow corner and 0.341 ns at the
fast corner, a ``pass_clk`` skew of 0.057 ns, and every buffer macro
clock pin within 0.183 ns of its unit (0.398 ns at the map's read
port), so the row ``macro_lead`` of ``signoff/pending`` is closed::

    clock core_clk  slow registers  14536 insertion min 2.701 mean 2.956 max 3.415 ns skew 0.714 ns over 0.35
    clock pass_clk  slow registers    258 insertion min 1.629 mean 1.639 max 1.686 ns skew 0.057 ns ok
    FAIL clocks: 1 figures over their limits

The release run passed 30 checks, DRC (0 markers of the main rules)
and LVS (clean) among them, and the goals, power at most 58.0 mW
included. It failed only ``record``, because the record run had left
out the check ``goals``, so the new figure ``clock_share_pct`` (26.9%)
was not in ``runs/signoff.csv``::

    PASS  lvs          11 of 11 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): clock_share_pct
    SIGNOFF FAIL icb_engine (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its other figures: static IR drop 0.061% (0.73 mV) on the worse rail,
coverage 98.1% of lines and 96.6% of branches, mutants 26 of 30 and
18 of 20. A second record run with ``goals`` and a second release run
were started on the same layout; their verdict was not in when this
record was written, so release 1.2 was not signed off at that point.

``make checks`` in the clone stopped at the clock report's skew
(``make checks`` without ``-k``), so the strict antenna deck and the
bad inputs were started on their own afterwards.

The second record run (``--record --only
lock,design,bench,parasitics,power,goals``) wrote ``clock_share_pct``
(26.9%) into ``runs/signoff.csv`` beside the other figures. It ended as
SIGNOFF FAIL on ``goals``, because that selection measures no die area
for the outline goal; the figures it recorded are those of the first
record run, and the power is again 54.72 mW.

The strict antenna deck (``make checks-antenna``, 29 min) found 32
markers on the release-4 GDS, 8 in each of Ant.b on Metal4, Metal5,
TopMetal1 and TopMetal2, at four places with two gate shapes each
(x 1,305.7 y 1,854, x 858.9 y 1,971, x 817.9 y 1,593 and x 1,661.2 y
565 um). Release-3 had none. The kit's deck in sign-off passes. The
cause was not diagnosed, and the miss stands in ``signoff/pending``
(row ``antenna_strict``). The bad inputs of the project's checks all
failed as expected (15 cases)::

    antenna: Ant.b_Metal4 8 markers
    FAIL antenna strict: 32 markers in 4 rules (1732 s)
    PASS checks-bad: 15 cases as expected

The second release run, on the same layout with the renewed record,
passed every check with the release bars::

    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS icb_engine: 31 passed; not applicable: frozen, levels, faults

Release 1.2 is signed off by it. The clone's commit of the views and
the record has the same flow, views and record as commit 6f7231a of the
working copy.

release-5: release 1.3 from a fresh clone
-----------------------------------------

Release 1.3 mends kernel row 11, ``STATUS.BUSY`` after ``hresetn`` and
the status handshake against the core reset (review rows R29 to R31).
It was built in a fresh clone beside the working copy, with an empty
build folder and 8 threads.

The first start, from commit bd902d2, was stopped in detailed routing.
The four-state reset simulation of its synthesized netlist failed::

    reset_xsim: 84833.214 ns, record word 0 is 0xxxxxxxxx, expected 0xf3dc85d3
    reset_xsim: res_valid is x at 106463.099 ns
    reset_xsim: FAIL 1 of 6 control outputs unknown during the patch

Probes in the simulation showed the correlator's mean ``OX`` unknown
because the subpixel fit's ``den`` and ``work`` stayed unknown from
power-up through every fit, while the RTL selects only known operands
in each step. The netlist of release 1.2 passes the same check. Commit
97415e4 resets the fit's four data registers (R32), and the check then
passed on a new synthesis.

The second start built commit 97415e4 with ``make finish views``. The
first ECO round reported 22 failing paths::

    eco: routed
    worst slack max -2.937
    tns max -64.244

They run from ``hresetn`` into the new status reset synchronizer and,
through its test bypass, into the core side of the handshake. The SDC of
bd902d2 bounded them by one core period from the port, but the path
starts at the port's input delay (the AHB budget, 10 ns). Commit 06e41c5
adds the budget to the bound. With it, the 20 worst setup paths of the
first round's database start at +0.100 ns (``flow/worst_paths.tcl``, no
derate), all on other paths.

The record run (commit 92a46b8) failed one check::

    FAIL  clocks       20 of 22 items passed, 743 s
            fail slew/func/typ_1p20V_25C: 165.19 ps (at most 150), store_b.write_data[28]$_DFF_P_/CLK; 4 of 14878 pins over

The four registers hang on the leaf buffer ``clock_leaf_152``
(``sg13g2_buf_2``), 250 um from the farthest of them, with 0.252 ns at
the slow corner, while every other register clock pin stays under
0.16 ns. Commit 5ad4725 adds a step to the second ECO round that
upsizes the driver of any register clock pin over 0.22 ns at the slow
corner. The clone ran that round again on the same routed database, on
a branch of 97415e4 with only that commit, so no earlier stage was
redone (26 min)::

    eco_pins: store_b.write_data[26]$_DFF_P_/CLK slew 0.276 ns over 0.22, clock_leaf_152 sg13g2_buf_2 to sg13g2_buf_4
    eco_pins: 1 clock drivers upsized

The clone then took the working copy's main branch. Its RTL adds only
the simulation assertion in ``ahb_regs`` and its SDC the corrected bound,
so ``make -o finish -o platform views`` wrote the views from the final
layout without touching it. The record run at d4d9e83 passed all 16 of
its checks, and ``signoff run --release`` judged the layout at 74b33ea.

===============================  ===============  ===============
figure                           release-4        release-5
===============================  ===============  ===============
power on the workload            54.72 mW         55.69 mW
clock network                    14.72 mW         15.72 mW
registers, logic, macros         20.08, 10.82,    20.10, 10.76,
                                 9.11 mW          9.11 mW
setup slack, slow/typ/fast       +0.077/+2.220/   +0.060/+2.212/
                                 +3.196 ns        +3.172 ns
hold slack, slow/typ/fast        +0.171/+0.103/   +0.136/+0.097/
                                 +0.050 ns        +0.050 ns
shift setup, slow                +24.83 ns        +25.00 ns
port skew                        0.399 ns         0.471 ns
core_clk mean insertion, slow    2.956 ns         3.188 ns
core_clk skew (sign-off)         0.714 ns         0.880 ns
clock slew, typical              passed           103.5 ps
placed cells, cell area          102,539,         102,367,
                                 1.850 mm2        1.848 mm2
wire length                      5.13 m           5.18 m
router violations                0                0
===============================  ===============  ===============

The own clock report on the extracted wires gives a ``core_clk`` skew
of 0.880 ns at the slow corner and 0.354 ns at the fast corner, from
``store_b.write_data[41]`` to ``regs.enable_sync.out``, which stays in
``signoff/pending``::

    clock core_clk  slow registers  14538 insertion min 2.778 mean 3.188 max 3.658 ns skew 0.880 ns over 0.35
    clock core_clk  fast registers  14538 insertion min 1.193 mean 1.335 max 1.547 ns skew 0.354 ns over 0.35
    clock pass_clk  slow registers    258 insertion min 1.620 mean 1.667 max 1.716 ns skew 0.096 ns ok

The strict antenna deck (``checks/antenna_strict.sh`` on the final
GDS, 33 min) found 16 markers, Ant.b on Metal4 to TopMetal2 at the
inputs of two cells near the A buffer column: the repeater
``place39616`` (net ``_027125_``) and the hold delay cell ``hold47065``
on the input port net ``img_a_data[15]``. Neither net has a diode, and
the kit's deck in sign-off passes both. Release-4 had 32 markers at four
places. The row ``antenna_strict`` of ``signoff/pending`` keeps them::

    antenna: Ant.b_Metal4 4 markers
    FAIL antenna strict: 16 markers in 4 rules (1950 s)

The first release run, at 74b33ea, failed ``crossings``. With its bound
into ``core_clk``, ``hresetn`` counts as an asynchronous input, and its
entry of scheme reset then required every load of ``hresetn``, the hclk
registers too, to be a synchronizer chain::

    FAIL  crossings    10 of 11 items passed, 164 s
            fail reset/hresetn: hresetn to regs.cfg_cut_cap[0]: stage 1 of 2 (regs.cfg_cut_cap[0]) must feed one flip-flop of its own clock and nothing else, ...

That run was stopped. Commit f1f3a2d names ``regs.status_reset`` in the
reset entry and puts the hclk registers under an entry of scheme other,
with the reason of review row R3 (``--only crossings``: 12 of 12). The
second release run, at f1f3a2d, passed every check with the release
bars::

    PASS  crossings    12 of 12 items passed, 180 s
    PASS  lvs          11 of 11 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS icb_engine: 31 passed; not applicable: frozen, levels, faults

Its other figures: static IR drop 0.070% (0.84 mV) on the worse rail,
coverage 98.1% of lines and 96.6% of branches, mutants 26 of 30 and
18 of 20, gatesim 24 of 24. Release 1.3 is signed off by it.
