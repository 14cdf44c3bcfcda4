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
