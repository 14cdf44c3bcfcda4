Clock skew by branch
====================

clock-1: branch arrivals on the final layout
--------------------------------------------

``flow/clock_report.tcl`` now also lists each clock gate's branch with
its register count and arrivals at the slow corner. It ran with
``make clock-report`` on the final database of signoff-7 (the script as
committed with this record, the layout of 2b6c9cd), which is the same
layout as route-6. The skew verdict is unchanged, 0.683 ns against
0.35 ns.

The spread does not come from the large branches. The 3,104 registers
behind ``resample.chain_gate`` arrive 0.09 ns early on average, and the
3,010 behind ``ifg.unit_gate`` on the mean. The small branches of the
resampler and the correlator arrive late, up to 0.30 ns after the
clock's mean of 4.184 ns::

    branch core_clk  slow resample.b_entry\[0\].entry_gate.icg     registers     64 insertion min 4.478 mean 4.484 max 4.488 ns, mean +0.300 ns on the clock's
    branch core_clk  slow resample.b_entry\[2\].entry_gate.icg     registers     64 insertion min 4.439 mean 4.445 max 4.452 ns, mean +0.261 ns on the clock's
    branch core_clk  slow cor.u_sum_gate.icg                       registers     50 insertion min 4.400 mean 4.408 max 4.414 ns, mean +0.224 ns on the clock's
    branch core_clk  slow resample.chain_gate.icg                  registers   3104 insertion min 3.960 mean 4.097 max 4.160 ns, mean -0.087 ns on the clock's

==============================  ==========  ==================
branches, by mean on the clock  count       registers
==============================  ==========  ==================
later than +0.15 ns             13          952
within 0.15 ns                  31          13,580
earlier than -0.15 ns           0           0
==============================  ==========  ==================

The latest single register, ``store_a.write_data[29]`` at 4.643 ns, hangs
on the root tree (no gate) and is a port register, whose skew sign-off
measures and passes (0.34 ns against 0.5 ns).

``flow/cts_balance.tcl`` only delays branches that arrive early, so
nothing in the flow pulls a late branch forward. The change that
follows from this is to hang the clock input of each late gate higher
up the tree, where the arrival is earlier, in the way the same script
already moves the macro clock pins. Taking the 13 late branches to
within 0.1 ns of the mean, and the root register above, would leave
roughly 3.96 to 4.29 ns, which is within the 0.35 ns target. This was
not tried. It changes the clock tree, so it needs a new build from the
tree onwards and a new sign-off run.

clock-2: a tree planned from the placement
------------------------------------------

Each trial rebuilt the tree stage (``make cts`` in a flow variant of its
own, from a copy of the placed database) and was read with
``make clock-report`` on its ``4_cts.odb``. These figures use the
placement estimate of the wires, as the tree stage does, so they are
later than extracted ones (clock-3). The power column is OpenSTA's
clock network power at the typical corner with a default input activity
of 0.1, which only ranks the trials. The workload's figure comes from
sign-off.

The clock path of the latest register showed three causes. The
``core_clk`` port sat at x = 23 um, the west end of the south edge,
2.7 mm from the tree's root in the middle of the sinks, and the wire and
its two repair buffers took 1.3 ns before the root::

     1    0.140    0.275    0.275 ^ core_clk (in)
     1    0.129    0.252    0.527 ^ wire44444/X (sg13g2_buf_16)
     2    0.189    0.327    0.855 ^ wire44443/X (sg13g2_buf_16)
     2    0.040    0.457    1.312 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)

Every branch buffer stood 100 um from the next, so a level cost about
0.12 ns of buffer delay with almost no wire delay, and each gated branch
grew a deep tree of its own that the tree builder then matched with
delay buffers on the others. And every buffer was ``sg13g2_buf_16``,
leaves included.

==========================  =======  ========  ========  ======  =====  ========  ======
trial                       min      mean      max       skew    fast   slack     power
                            (slow)   (slow)    (slow)    (slow)  skew   (est.)    (est.)
==========================  =======  ========  ========  ======  =====  ========  ======
base (route-6 tree)         3.960    4.184     4.733     0.773   0.499  +0.011    43 mW
distance 200 um             3.394    3.636     4.176     0.782   0.529  +0.019
distance 300 um             3.095    3.318     3.868     0.773   0.548  +0.006
distance 500 um             3.125    3.377     3.925     0.799   0.571  +0.019
300 um, leaves balanced     3.170    3.319     3.868     0.698   0.515  +0.006    37 mW
as above, sg13g2_buf_8      3.202    3.356     3.943     0.741   0.540  +0.033    29 mW
leaves
port moved, ties shared,    2.695    2.845     3.301     0.606   0.521  +0.219    37 mW
buf_16 leaves
port moved, ties shared,    2.711    2.860     3.378     0.667   0.459  +0.079    29 mW
buf_8 leaves (committed)
==========================  =======  ========  ========  ======  =====  ========  ======

Times are in ns. The first six trials use the placement of route-6, the
last two the new placement with the port beside the map macros and the
shared ties. Beyond 300 um the wire's own delay grows faster than the
buffers saved.

The balancing step (``flow/cts_balance.tcl``) now works on three levels.
A late gated branch is hung higher up the tree, on the net whose arrival
is nearest its target and that has room under the fanout limit, as the
macro clock pins already were. An early branch gets buffers ahead of its
gate as before. Then single leaves are evened out: the registers of an
early leaf get a buffer of their own, and a single late register moves
to a nearby leaf of the same branch whose arrival is near the mean. A
first version hung each late leaf's driver higher up instead. That made
the spread worse (99th percentile 3.785 ns against 3.479 ns), because
every load added to an upper net delays its whole subtree.

What still limits the skew is a few groups of registers that arrive
late together, so that no leaf near them is on time: the image write
registers ``store_a.write_data`` and ``store_b.write_data`` and, on the
old placement, the capture registers of ``store_b`` in their pin
channel. 99% of the registers lie within 0.31 ns. The committed set-up
gives up 0.06 ns of skew for 22% less clock power with the smaller leaf
buffers.

On the final layout of closure-1 (``make clock-report`` in that run, the
placement estimate of the wires) ``core_clk`` has 3,522 buffers and 43
gates, 11 to 21 levels from the port, and arrives at 2.711 to 3.311 ns
(mean 2.860) at the slow corner, a skew of 0.600 ns, and at 1.360 to
1.819 ns (mean 1.560) at the fast corner, 0.459 ns. Sign-off gives a
mean arrival of 2.40 ns at the slow corner, against 3.51 ns for
signoff-7. The run failed sign-off's fanout limit on ten gated-branch
root buffers (runs/signoff.rst, closure-1), so this tree is not yet the
base. The three attempts at the skew so far are the branch raising
(0.773 to 0.698 ns on the old placement), the leaf evening (0.698 ns),
and the moved port with the shorter trunk (0.600 ns on the final
layout). None reaches 0.35 ns. What limits it is groups of registers
that arrive late together, chiefly the image write and capture
registers of the patch stores, with no leaf near them on time.

clock-4: the planned tree with its electrical misses mended
-----------------------------------------------------------

The tree of clock-2 failed sign-off's fanout and slew limits in
closure-1. Both causes were mended in the tree stage and the second ECO
round (commit 9fbce92), and the layout was built again from synthesis in
the working copy with 8 threads (runs/signoff.rst, closure-2):

* After the tree is built, every clock net with more than eight loads is
  split. Its loads are halved along the longer side of their box until
  each part has at most eight, and each part gets an ``sg13g2_buf_8`` at
  its centre. Ten gated-branch roots of 16 or 32 loads took 26 buffers::

      cts: clknet_0_pass.first_clk of 32 loads split in 4
      cts: clknet_0_cor.recent_clk of 32 loads split in 4
      cts: clknet_0_hclk of 16 loads split in 2
      cts: 26 buffers split clock nets over the fanout limit

* The tree builder moves each clock gate to the middle of its registers,
  up to 450 um (``cor.u_b_next_gate`` from x = 1,323 to 1,773 um), which
  stretched the gates' test-enable and enable nets. Their slew reached
  1.44 ns on the placement estimate, and repair after the tree only
  repaired timing. ``repair_design`` now runs after the balancing, and
  found 33 slew and 4 capacitance violations.
* The second ECO round upsizes the driver of any pin over the slew limit
  on the extracted wires, not only of macro pins. It took two buffers of
  the test-enable tree from ``sg13g2_buf_1`` to ``sg13g2_buf_4``
  (``place41499/A`` at 1.372 ns).

The read ports of the map and the fill queue also lead by more, with
targets of 0.4 and 0.2 ns in ``flow/cts_balance.tcl`` (runs/paths.rst).

The table compares the final layouts with sign-off's extracted
parasitics: signoff-7 by clock-3, and this build by ``make checks-final``,
whose clock report now reads the SPEF of the hand-off views. Sign-off's
own figures of both builds are in runs/signoff.rst.

===============================  ======================  ======================
figure                           signoff-7 (route-6)     planned tree
===============================  ======================  ======================
core_clk slow min, mean, max     3.227, 3.510, 3.960 ns  2.132, 2.412, 2.873 ns
core_clk slow skew               0.732 ns                0.742 ns
core_clk fast min, mean, max     1.468, 1.580, 1.768 ns  0.962, 1.065, 1.302 ns
core_clk fast skew               0.300 ns                0.340 ns
hclk slow, fast mean (skew)      0.443 (0.010),          0.529 (0.011),
                                 0.192 (0.010) ns        0.225 (0.009) ns
pass_clk slow, fast mean (skew)  0.981 (0.021),          1.052 (0.059),
                                 0.424 (0.016) ns        0.448 (0.038) ns
core_clk levels from the port    not counted             10 to 21
core_clk clock buffers, gates    not counted             3,539, 43
hclk, pass_clk buffers (levels)  not counted             19 (3), 88 (6 to 10)
clock power on the workload      33.7 of 79.3 mW         22.8 of 68.3 mW
hold buffers added, by stage     2,759, 311, 379         2,389, 599, 141, 1
setup slack, slow corner         +0.010 ns               +0.138 ns
hold slack, fast corner          +0.051 ns               +0.051 ns
===============================  ======================  ======================

Hold buffers are counted as the tree stage, global routing and each ECO
round add them (signoff-7 had one ECO round).

Insertion fell by 1.1 ns at the slow corner and by 0.5 ns at the fast
one, and the clock network takes 10.9 mW less. The skew did not
improve. At the slow corner it is 0.742 ns, and at the fast corner
0.340 ns, within the plan's 0.35 ns. The earliest registers are the
CORDIC stages of the interferogram unit and the latest the capture and
write registers of ``store_a``, which sit in the pin channel of the
buffer column, as in clock-2. This is the fourth attempt at the skew
target, after the branch raising, the leaf evening and the moved port.
None reached 0.35 ns at the slow corner, so the target stays open in
``signoff/pending`` with this figure, while sign-off's port skew and all
slacks pass.

The global route added 599 hold buffers, against 1 in closure-1 and
311 on signoff-7. Where they stand was not examined.

clock-7: a buffer on the pass_clk port net (trial, not in main)
---------------------------------------------------------------

On release-3 the ``pass_clk`` port's own net runs 1.45 mm from the
west pin to the tree's root buffer ``clkbuf_0_pass_clk`` at
x 1,449.6 um, unbuffered, with 0.360 ns of slew at that buffer's input
on the extracted wires (paths-3). Trial clock-7 (commit 0896c01 on the
branch ``passbuf``, not merged) adds one ``sg13g2_buf_16`` beside the
pin in ``flow/cts_repair.tcl``, after the tree is built and before the
branches are balanced, driving both loads of the port net (the root
buffer and the tree builder's ``delaybuf_0_pass_clk``). It ran from the
place-8 placement, which release-3 also has, through global route in
the working copy with 4 threads (16 min). ``flow/pass_report.tcl`` and
the slew at the two loads, at global route, against release-3's own
global-route database:

=====================================  ============  ============
figure, global route                   release-3     clock-7
=====================================  ============  ============
slew at ``clkbuf_0_pass_clk``, slow    0.741 ns      0.528 ns
slew at ``delaybuf_0_pass_clk``, slow  0.452 ns      0.157 ns
pass_clk insertion, slow / fast        2.007 /       1.874 /
                                       1.039 ns      1.000 ns
pass_clk port skew, slow / fast        0.082 /       0.104 /
                                       0.134 ns      0.126 ns
pass-through in, setup / hold          +2.799 /      +2.790 /
                                       +0.114 ns     +0.109 ns
pass-through out, setup / hold         +3.591 /      +3.616 /
                                       +0.142 ns     +0.142 ns
stage 1 to stage 2, setup / hold       +7.167 /      +7.165 /
                                       +0.536 ns     +0.537 ns
overflow                               0             0
=====================================  ============  ============

The buffer takes a third off the slew at the root and 0.13 ns off the
insertion at the slow corner; the slacks barely move. Most of what is
left is the 1.43 mm wire from the new buffer to the root, so a second
buffer half way along it is the next step. The trial was not routed
and is not in main, because it changes the layout, which release 1.1
fixes; it is for the next release.

clock-8: smaller clock buffers and no dummy loads
-------------------------------------------------

Power-1 put a third of release-3's workload power in the clock trees:
``sg13g2_buf_16`` in the trunks and at the root of every gated branch,
``sg13g2_buf_8`` at the leaves, and 1,322 dummy loads that the tree
builder adds to balance its branches. Trial clock-8 ran the tree builder
with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``,
``-sink_clustering_buffer sg13g2_buf_4`` and ``-dont_use_dummy_load``,
with the root buffer left at ``sg13g2_buf_16``, and buffered the
``pass_clk`` port net at its pin and half way to the tree's root. It
started from release-3's RTL and placement (commit 425d879 with the
clock settings of 7f09aa9) and ran through global route with 6 threads.
``flow/power_estimate.tcl`` estimated the workload power at global route
on both databases with the activity of release-3's sign-off run. It
matches sign-off's clock network (23.2 mW) and sequential power (25.3
mW) when run on the final layout with its SPEF, but not the logic, whose
activity it propagates.

=======================================  ===============  ===============
figure, global route                     release-3        clock-8
=======================================  ===============  ===============
clock network estimate                   24.5 mW          17.2 mW
``sg13g2_buf_16`` in the trees           1,436, 12.72 mW  823, 5.58 mW
``sg13g2_buf_8`` in the trees            2,143, 9.93 mW   690, 4.99 mW
``sg13g2_buf_4`` in the trees            none             2,082, 6.28 mW
core_clk setup, slow                     +0.000 ns        -0.018 ns
core_clk hold, fast                      +0.074 ns        -0.003 ns
core_clk insertion, slow                 2.77 to 3.45 ns  3.04 to 3.87 ns
core_clk skew, slow / fast               0.680 / 0.459    0.833 / 0.493
pass_clk insertion, slow (pass report)   2.007 ns         1.851 ns
largest buffer macro lead, slow          0.233 ns         0.245 ns
phase map read port lead, slow           0.357 ns         0.363 ns
pass_clk port skew, slow / fast          0.082 / 0.134    0.131 / 0.103
overflow                                 0                0
=======================================  ===============  ===============

The insertion and skew rows are ``flow/clock_report.tcl`` on the
global-route databases with wires estimated from the placement, so they
read higher than on extracted wires (release-3 extracted: 2.33 to 2.98
ns, skew 0.652 ns, clock-6). The clock network's estimate falls by 7.3
mW, 11% of release-3's total, for 0.3 ns more insertion and 0.15 ns more
skew at the slow corner. The hold miss at global route is on a store
address into its macro, which the ECO rounds repair.

The remaining ``sg13g2_buf_16`` (700 branch buffers and 120 delay
buffers) are the tree builder's root buffer, which it uses at the top of
every tree and gated branch. ``-tree_buf sg13g2_buf_8`` (clock-9,
through global route) changed nothing. With ``-root_buf sg13g2_buf_8``
the tree builder alone, run on the same placement, used 1,328
``sg13g2_buf_8`` in their place. That would take about 2 mW more, but
was not run through global route, because the skew and the port skew
(0.445 ns against 0.5 ns on release-3) would grow again.
clock-10: the tree stage's clock wire estimate
----------------------------------------------

Release 1.3 (run release-5) came out at 0.880 ns of ``core_clk`` skew
at the slow corner and 0.354 ns at the fast corner on the extracted
wires, against 0.714 and 0.341 ns for release 1.2. The latest register
was ``regs.enable_sync.out`` at 3.658 ns and the earliest
``store_b.write_data[41]`` at 2.778 ns. The branch report of that run
shows whole branches apart, not single registers::

    branch core_clk  slow root                      registers    313 insertion min 3.422 mean 3.475 max 3.658 ns, mean +0.287 ns on the clock's
    branch core_clk  slow store_b.write_gate.icg    registers     64 insertion min 2.778 mean 2.895 max 2.974 ns, mean -0.293 ns on the clock's

The root branch is the 313 ungated registers, whose tree hangs below a
chain of 20 ``sg13g2_buf_16`` delay buffers (2.15 ns) that the tree
builder adds to match the gated trees. ``enable_sync.out`` sits on a
leaf of two registers 230 um apart with two ``sg13g2_buf_2`` that the
leaf evening added, 0.47 ns after the mean.

The same final database read with the placement estimate of the wires,
as the tree stage sees it, gives a skew of 0.661 ns, with the root
branch at -0.064 ns and the ``store_b`` write branch at -0.015 ns on
the mean. The tree stage balanced the branches on its own estimate, and
the estimate was wrong by branch: the delay chain is buffer delay, which
routing keeps, and the gated trees have long wires, whose delay routing
took away. The platform estimates clock wires at 2.49 ohm/um and 0.145
fF/um. Per-register arrivals at the slow corner on that database,
estimated with other clock wire values and compared with the extracted
ones (``flow/clock_arrival.tcl``, all 14,538 ``core_clk`` registers):

==================  =======  ========  ======  ============================
clock wire R, C     mean     skew      error   ``enable_sync.out``,
(ohm/um, fF/um)     (ns)     (ns)      sd      ``write_data[41]`` on mean
==================  =======  ========  ======  ============================
extracted           3.188    0.880     0       +0.471, -0.409
2.49, 0.145         3.596    0.661     0.093   +0.116, -0.142
1.0, 0.17           3.449    0.707     0.053   +0.310, -0.291
0.6, 0.17           3.370    0.766     0.042   +0.380, -0.341
0.5, 0.14           3.157    0.802     0.028   +0.461, -0.339
0.3, 0.14           3.125    0.844     0.030   +0.489, -0.355
==================  =======  ========  ======  ============================

0.5 ohm/um and 0.14 fF/um fit best, which is about the resistance of a
minimum-width Metal2 or Metal3 wire of the kit. ``flow/cts_wires.tcl``
now sets these values before the tree is built (``PRE_CTS_TCL``), so
the tree builder, the branch and leaf balancing and the timing repair of
the tree stage all see them. The later stages read the platform's values
again.

A trial rebuilt only the tree stage on release-5's placement with the
new estimate. Read with the same estimate, its tree has 0.562 ns of
skew at the slow corner and 0.253 ns at the fast corner, against 0.800
and 0.295 ns for release-5's tree read the same way (release-5's
extracted figures were 0.080 and 0.059 ns higher than that reading).
The tree stage inserted 1,872 hold buffers against 2,595. A second
trial let the branch raising run three passes, with each net taking one
gate a pass, because 13 late branches had found every net up their
branch taken by another gate. It gave 0.515 and 0.262 ns, 0.047 ns
less at the slow corner and 0.009 ns more at the fast corner, and was
not taken.

Run release-6 built release 1.4 from synthesis with this estimate
(commit d959efe). Read with the same estimate, its tree stage's
database had 0.560 ns of skew at the slow corner and 0.261 ns at the
fast corner. ``make checks-final`` on the final layout with the
extracted wires gives:

==========================  ==================  ==================
``core_clk``, extracted     release-5           release-6
==========================  ==================  ==================
insertion, slow             2.778 to 3.658 ns   2.788 to 3.420 ns
mean, slow                  3.188 ns            2.966 ns
skew, slow                  0.880 ns            0.632 ns
skew, fast                  0.354 ns            0.333 ns
sign-off port skew          0.471 ns            0.244 ns
tree buffers                3,930               3,787
==========================  ==================  ==================

The root branch now arrives 0.04 ns after the mean. The latest
registers are the capture registers of ``store_a`` buffer 1, 0.446 ns
after the mean: their clock gate stands 477 um from its leaf buffer
``clkbuf_leaf_1_core_clk`` (``sg13g2_buf_4``), and that wire takes
0.54 ns to the gate's clock pin. The result FIFO's word 6 follows at
+0.432 ns, one of the 13 late branches that found no earlier net with
room when they were hung higher. Both are what the slow corner still
misses the plan's 0.35 ns by.
