Integration notes
=================

You receive the engine as one flat hard block of 2,895.84 by 2,079.00 um
(core 2,875.68 by 2,056.32 um) on IHP SG13G2. It holds ten SRAM macros
of the kit and 102,604 standard cells besides the filler cells, runs
three asynchronous clocks and has 538 signal pins on its four edges. The
block routes signals on Metal1 to TopMetal1 and ends its supply grid in
TopMetal1 straps, which are its supply pins. TopMetal2 is left to you.

.. figure:: ../runs/placement.png

   Final placement by unit, with the macros, the die outline and the
   pins on their edges (``flow/unit_png.py`` on the final DEF of
   release-6). Filler cells are left out.

These notes describe release 1.4, built by run release-6 from a clean
checkout of commit d959efe and signed off at commit 47cd42f. Each
figure names the run it comes from:

* release-6: the sign-off record and release runs of that layout;
* release-6 checks: ``make checks-final`` and ``make checks-antenna`` on
  its final layout;
* release-6 DEF: ``flow/def_figures.py`` on its final DEF, and the
  placement log for the pass-through stages;
* paths-4: ``flow/worst_paths.tcl``, ``flow/pass_report.tcl`` and
  ``flow/clock_pins.tcl`` on its final database or netlist with the
  parasitics of its views, one corner a session (runs/paths.rst).

Two statements keep an earlier run, because they were not run again on
release 1.4: the split of power by unit (power-1, on release 1.1) and
the reason that the additional DRC rules are left out (signoff-1).
Corners are named as in the kit: slow is 1.08 V and 125 C, typical
1.20 V and 25 C, fast 1.32 V and -40 C.

Pins
----

Every signal pin is a 0.20 by 0.72 um rectangle at the die edge, on
Metal2 on the north and south edges and on Metal3 on the west and east
edges. Positions are in um from the lower left corner of the die
(release-6 DEF).

=====  ==========================================  =====  ======  ===============================
edge   ports                                       pins   layer   position
=====  ==========================================  =====  ======  ===============================
north  ``img_a_valid``, ``img_a_ready``,           66     Metal2  x 845.28 to 1,447.20
       ``img_a_data``
north  ``img_b_valid``, ``img_b_ready``,           66     Metal2  x 1,774.56 to 2,050.08
       ``img_b_data``
south  ``core_clk``, ``core_rst_n``, ``res_*``,    146    Metal2  x 2.40 to 2,882.40, none from
       AHB-Lite with ``hclk`` and ``hresetn``,                    1,246.56 to 1,649.76
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
west   ``pass_clk``, ``pass_rst_n``,               131    Metal3  y 51.24 to 542.64, one a row
       ``pass_in_valid``, ``pass_in_data``
east   ``pass_out_valid``, ``pass_out_data``       129    Metal3  y 51.24 to 542.64, one a row
=====  ==========================================  =====  ======  ===============================

The image pins lie between the two columns of buffer macros, those of
array A in x 844.56 to 1,447.92 um and those of array B in x 1,447.92 to
2,050.96 um. Within its range the pin placer chooses each pin's place,
so the pins are not in bit order and can move in another layout. No pin is
placed above a column, because its net would have to cross the macros
on Metal5 alone, and none under the phase map and fill queue macros in
the south band. The pass-through pins take one row of 3.78 um each, in
bit order from the bottom, and bit ``i`` of ``pass_in_data`` and
``pass_out_data`` lie at the same height (y 51.24 + 3.78 i um for bits 0
to 63, and three rows higher for bits 64 to 127). ``pass_in_valid`` and
``pass_out_valid`` lie at y 293.16 um, ``pass_clk`` at 296.94 and
``pass_rst_n`` at 300.72. The exact position of each pin is in the LEF abstract.
The ports themselves are specified in *Interface*, Ports.

Port timing
~~~~~~~~~~~

The block was closed against these budgets in the functional mode. An
input delay is the time that your logic takes after the clock edge, an
output delay the time that it needs before the next edge. Both are
counted from the mean clock arrival at the block's registers (see
Clocks), so they hold only when your tree balances that arrival. Every
minimum delay is 0 ns. Every input is driven by an ``sg13g2_buf_4`` and
every output loaded with 20 fF.

====================================  ==========  ===========  ============
ports                                 clock       input delay  output delay
====================================  ==========  ===========  ============
image streams and ``res_ready``       core_clk    3.4 ns
``img_*_ready`` and ``res_*``         core_clk                 3.8 ns
AHB-Lite and ``hresetn``              hclk        10.0 ns      10.0 ns
pass-through and ``pass_rst_n``       pass_clk    5.5 ns       5.0 ns
``scan_in[i]``, ``scan_out[i]``       its chain   3.4 ns       3.8 ns
====================================  ==========  ===========  ============

The setup uncertainty is 0.25 ns on ``core_clk``, 0.4 ns on ``hclk`` and
0.2 ns on ``pass_clk``, the hold uncertainty 0.05 ns, and cell and net
delays are derated by 5% early and late. In the shift mode every port
has 10 ns. ``core_rst_n`` is asynchronous and carries no budget.

The worst slack on the ports at these budgets, from
``flow/worst_paths.tcl`` with the project's constraints (paths-4):

=======================  ====================  ===================
ports                    setup, slow corner    hold, fast corner
=======================  ====================  ===================
image streams in         +0.685 ns             +0.085 ns
results and ready out    +1.616 ns             +0.144 ns
AHB-Lite in              +4.958 ns             +0.139 ns
AHB-Lite out             +8.909 ns             +0.159 ns
pass-through in          +1.692 ns             +0.247 ns
pass-through out         +3.791 ns             +0.145 ns
scan in                  +3.257 ns             +0.268 ns
scan out                 +3.168 ns             +0.072 ns
=======================  ====================  ===================

Sign-off met setup and hold in both modes at every corner (release-6).
The worst setup slack is +0.055 ns at the slow corner, on a path from
the read port of the phase map, and the worst hold slack +0.051 ns at the
fast corner, on a register path. Of the ports, the scan outputs and the
image inputs keep the least hold margin.

Pass-through bus
~~~~~~~~~~~~~~~~

The 128-bit raw element bus and its valid cross the block from the west
edge to the east edge through two pipeline stages on ``pass_clk``
(100 MHz). Each stage holds 129 registers. ``pass_out_valid`` and
``pass_out_data`` follow ``pass_in_valid`` and ``pass_in_data`` two
``pass_clk`` cycles later, and the data keep the last valid beat while
``pass_out_valid`` is low (*Interface*, Pass-through). You have 5.5 ns
of the 10 ns period ahead of the block and 5.0 ns after it.

Stage 1 stands by the west pins and stage 2 by the east pins, each
register in the row of its own pin, stage 1 from x 29.28 um and stage 2
up to x 2,866.56 um (release-6 DEF). The 2.6 mm crossing lies between
the stages. Stage 1 to stage 2 keeps +7.118 ns of setup slack at the
slow corner and +0.491 ns of hold slack at the fast corner (paths-4).
Your input paths end at stage 1 beside the west pins and your output
paths start at stage 2 beside the east pins. The worst input path is
``pass_rst_n`` into the reset of ``pass.out_valid`` at the east edge
(+1.692 ns), and the worst data paths keep more. Both stages are placed
by script and kept FIRM (*Engine plan*, Pass-through stages).

Clocks
------

Each clock port feeds its own tree inside the block, so you only drive
the port. The clocks are asynchronous to each other, and the block
handles every crossing between them. In the functional mode
``core_clk`` and ``hclk`` must run. ``pass_clk`` may stay stopped while
the pass-through is not used.

Each clock may run below its rated frequency, provided that ``hresetn``
and every clear of ``ENABLE`` last at least two ``core_clk`` cycles.
Both reach the core only through the enable synchronizer, which a
shorter low can miss.

============  ========  =====  ==================  =========
port          period    shift  edge, position      registers
============  ========  =====  ==================  =========
``core_clk``  8.474 ns  40 ns  south, x 1,207.20   14,570
``hclk``      20.0 ns   40 ns  south, x 2,168.16   82
``pass_clk``  10.0 ns   40 ns  west, y 296.94      258
============  ========  =====  ==================  =========

The positions come from the release-6 DEF and the register counts from
the clock report of the release-6 checks.

The ``core_clk`` port stands beside the phase map and fill queue macros,
the point of the south edge nearest the middle of its registers, so that
the wire to the tree's root is short.

Insertion delay
~~~~~~~~~~~~~~~

Balance each clock port into your tree with the mean insertion delay
below, which is the arrival at the block's registers counted from the
port, with the port driven by an ``sg13g2_buf_4`` as in the project's
constraints. The port budgets are referred to the register whose
arrival is nearest this mean at every corner. Each register's arrival
is taken midway between its early and late arrival, so the derates do
not count as skew.

============  =========  =========  =========
clock         slow       typical    fast
============  =========  =========  =========
``core_clk``  2.966 ns   1.855 ns   1.230 ns
``hclk``      0.525 ns   0.334 ns   0.221 ns
``pass_clk``  1.652 ns   1.057 ns   0.716 ns
============  =========  =========  =========

These are sign-off's means (release-6). The ``core_clk`` registers
arrive between 2.788 and 3.420 ns at the slow corner, a spread of
0.632 ns, and between 1.133 and 1.466 ns at the fast corner, a spread
of 0.333 ns (release-6 checks). The latest are the gated branches whose
clock gate stands far from its leaf clock buffer, such as the capture
registers of ``store_a`` buffer 1.

The ``pass_clk`` tree spans the die, from the west pin to both stages.
The tree builder roots it at the middle of its registers, and the port
net has a buffer beside its pin and another half way to the root.

Port skew
~~~~~~~~~

Sign-off requires the registers on port paths to arrive within 0.5 ns
of their clock's mean at every corner (0.6 ns on ``hclk``). The largest
distances are (release-6):

============  =========  =========  =========  ====================================
clock         slow       typical    fast       register
============  =========  =========  =========  ====================================
``core_clk``  0.244 ns   0.151 ns   0.113 ns   ``store_b`` buffer address
``hclk``      0.005 ns   0.004 ns   0.004 ns   ``regs.write_fit``, ``regs.status_busy``
``pass_clk``  0.135 ns   0.105 ns   0.070 ns   ``pass.mid_valid``, ``pass.out_valid``
============  =========  =========  =========  ====================================

The spread over all ``core_clk`` registers is larger, as given above.
It is an open item of the block, but it does not change the port
budgets.

Resets
------

Every reset is active low and asserted asynchronously. The three resets
are independent and can be asserted in any combination.

===============  ==========  =======================================  ===============
reset            clock       release                                  minimum length
===============  ==========  =======================================  ===============
``core_rst_n``   core_clk    at any time, synchronized in the block   2 core_clk
                                                                      cycles
``hresetn``      hclk        on an ``hclk`` edge, within the AHB      2 core_clk
                             input budget                             cycles
``pass_rst_n``   pass_clk    on a ``pass_clk`` edge, within the       1 pass_clk cycle
                             pass-through input budget
===============  ==========  =======================================  ===============

The ``hclk`` and ``pass_clk`` registers take ``hresetn`` and
``pass_rst_n`` without a synchronizer, so your reset controller must
release them synchronously. ``hresetn`` also resets the core side of the
status handshake, through a synchronizer in ``core_clk``. What each
reset clears is given in *Interface*, Resets.

After power-up:

#. Hold all three resets low with the clocks running, for at least their
   minimum lengths.
#. Release ``hresetn`` on an ``hclk`` edge, ``pass_rst_n`` on a
   ``pass_clk`` edge and ``core_rst_n`` at any time, in any order.
#. The core leaves reset two ``core_clk`` edges after its release.
   ``img_a_ready``, ``img_b_ready`` and ``res_valid`` stay low until
   then. ``STATUS.BUSY`` reads 1 until the second status transfer after
   the release of ``hresetn`` completes.
#. Poll ``STATUS`` until ``BUSY`` is 0, then write ``CUT_CAP``,
   ``PHASE_OFFSET`` and ``FIT`` if you need other than their reset
   values, then set ``CTRL.ENABLE``. The image
   ``ready`` outputs rise once the enable has crossed, two ``core_clk``
   edges later.
#. Start both image sources at beat 0 of a patch. The pass-through
   passes a beat from the first ``pass_clk`` cycle after the release of
   ``pass_rst_n``.

Supply grid
-----------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM supplies
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the block.

==========  ============  =========================  ==============================
layer       width         pitch                      extent
==========  ============  =========================  ==============================
Metal1      0.44 um       every cell row             the rows
Metal5      2.0 um        15.12 um                   over the SRAM macros only
TopMetal1   4.0 um        100.32 um for each net,    vertical, y = 11 to 2,068 um
                          50.16 um between nets
TopMetal2                                            free for your grid
==========  ============  =========================  ==============================

The 29 ``VSS`` straps on TopMetal1 are centred at x = 35.08 um +
n x 100.32 um, up to 2,844.04 um, and the 28 ``VDD`` straps at
x = 85.24 um + n x 100.32 um, up to 2,793.88 um (release-6 DEF).

The TopMetal1 straps are the block's supply pins. Your TopMetal2 grid
must cross them and join each of its straps to every TopMetal1 strap of
the same net that it crosses.

Sign-off assumed horizontal TopMetal2 straps, one of each net every
200 um, with ``VDD`` centred at y = 50 um + n x 200 um and ``VSS`` at
y = 150 um + n x 200 um from the bottom edge of the die. That gives 308
crossings on ``VDD`` and 290 on ``VSS``, which were the feed points of
the drop analysis (``flow/power_sources.py`` writes them from the final
database). Keep at least that density. The drop inside the block grows
with the square of the feed pitch along the straps, so a coarser grid
raises the block's figures below.

The specification allows a static drop of 3% per rail, which the block
and your grid share, since their drops add. The block's share, measured
from the feed points at the power of the workload below, is
(release-6):

======  ===================  =====================
net     block's drop         left to your grid
======  ===================  =====================
VDD     0.076% (0.914 mV)    2.92%
VSS     0.052% (0.629 mV)    2.94%
======  ===================  =====================

The drop of your grid, from the pads to the crossings, must stay within
the share that is left. The worst points of both rails lie together in
the north-west of the core, at x 402 to 411 um and y 1,803 to 1,806 um,
beside a ``core_clk`` tree buffer.

Power
-----

Sign-off simulates the workload run of the testbench on the final
netlist at the signed-off period and computes its power with the
extracted parasitics at the typical corner (release-6).

==========================  ==========
figure                      power
==========================  ==========
power on the workload       55.08 mW
clock network               14.90 mW
registers                   20.23 mW
logic                       10.84 mW
macros                      9.11 mW
internal                    40.64 mW
switching                   14.41 mW
leakage                     0.03 mW
==========================  ==========

The block draws about 46 mA from the 1.20 V supply. The activity comes
from a simulation without cell delays, so glitch power is left out. No
figure is available at the slow or the fast corner, and the split by
unit was made for release 1.1 only (runs/power.rst, power-1).

Spare cells
-----------

The block holds 35 clusters of spare cells for a change in the metal
layers only, one at each point of a grid of 7 columns by 5 rows over
the core. Each cluster stands in one row and holds twelve logic cells
and four tie cells:

==========================================================  =====
cell                                                        count
==========================================================  =====
``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,    1 each
``sg13g2_and2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_mux2_2``, ``sg13g2_buf_4``,
``sg13g2_buf_8``
``sg13g2_dfrbpq_1``                                         2
``sg13g2_tielo``                                            4
==========================================================  =====

That is 420 logic cells, 0.5% of the logic cells. Every input is tied
low by the cluster's own tie cells, so the flip-flops are held in reset
with their clock low, and every output is open. The flip-flops are not
on a scan chain. The cells are named ``spare_C_R_CELL``, with the
cluster's column ``C`` from the west and row ``R`` from the south, for
example ``spare_3_2_mux2`` or ``spare_0_4_flop_1``. The lower left
corners of the clusters' first cells, in um from the lower left corner
of the die (release-6 DEF):

=======  ========  ========  ========  ========  ========  ========  ========
row      column 0  column 1  column 2  column 3  column 4  column 5  column 6
=======  ========  ========  ========  ========  ========  ========  ========
x        215.04    625.92    1,036.80  1,447.68  1,858.56  2,269.44  2,680.32
4, y     1,855.98  1,855.98  1,863.54  1,863.54  1,863.54  1,855.98  1,855.98
3, y     1,360.80  1,360.80  1,451.52  1,451.52  1,451.52  1,360.80  1,360.80
2, y     1,039.50  1,039.50  1,039.50  1,039.50  1,039.50  1,039.50  1,039.50
1, y     627.48    627.48    627.48    627.48    627.48    627.48    627.48
0, y     215.46    215.46    215.46    275.94    215.46    215.46    215.46
=======  ========  ========  ========  ========  ========  ========  ========

Where a grid point falls on a macro, its cluster stands in the nearest
free row span. The final netlists and the abstract include the spare
cells.

Scan
----

The block has ten scan chains, stitched by the flow after placement.
In the functional mode hold ``scan_en`` and ``test_mode`` at 0. With
``test_mode`` high, the core reset and the status reset bypass their
synchronizers and every clock gate is enabled. With ``scan_en`` high as well, the flip-flops
shift from ``scan_in[i]`` to ``scan_out[i]``. Every clock runs at
25 MHz from its own port in the shift mode.

=======================  ============  ======
chains                   clock         flops
=======================  ============  ======
0, 1, 2, 4, 5, 6         ``core_clk``  1,821
3, 7                     ``core_clk``  1,822
8                        ``hclk``      82
9                        ``pass_clk``  258
=======================  ============  ======

The chains hold all 14,910 registers of the block. Each chain shifted
1,024 bits end to end in a simulation of the final netlist (release-6
checks). The flow writes the order of every chain to
``scan_chains.txt`` among its reports.

``scan_en`` and ``test_mode`` are timed only at the shift period of
40 ns, so change them only while the clocks run at the shift rate or
are stopped. In test mode ``core_rst_n`` reaches every core register
directly, and ``hresetn`` the ``core_clk`` registers of the status
handshake. The tester must release both with the clocks stopped.

Fill
----

The block holds filler cells in every free row site but no metal or
active fill. You must run the kit's fill over the block as well before
you check the density rules. The block's own DRC covered only part of
the kit's rules:

==========================  ======================================  ================
rules                       result                                  run
==========================  ======================================  ================
main rules (590)            0 markers                               release-6
additional rules            not run, two of their decks had not     signoff-1
                            ended after 2 h 15 min on this die
density rules               not run, because the block has no fill
LVS                         clean, 0 opens and 0 shorts             release-6
antenna                     0 violations                            release-6
antenna, strict deck        18 markers at two gates, no diffusion   release-6 checks
                            counted as a diode (``make
                            checks-antenna``, see Open items)
==========================  ======================================  ================

Your chip-level DRC must therefore cover the additional rules and the
density rules over the block.

Views
-----

``make views`` builds what you receive into ``build/views/base/``. The
abstract and the three timing models are also committed in ``views/``,
and sign-off holds them equal to the ones just built.

======================================  ==============================================
file                                    content
======================================  ==============================================
``icb_engine.gds``                      the final layout
``icb_engine.lef``                      abstract with the pins, obstructions on Metal1
                                        to TopMetal1 and TopMetal2 free
``icb_engine_slow_1p08V_125C.lib``      timing model at the slow corner
``icb_engine_typ_1p20V_25C.lib``        timing model at the typical corner
``icb_engine_fast_1p32V_m40C.lib``      timing model at the fast corner
``icb_engine.v``, ``icb_engine.pg.v``   netlist without and with supply pins
``icb_engine_CORNER.spef``              parasitics of each of the three corners
``icb_engine_func.sdc``                 constraints of the functional mode
``icb_engine_shift.sdc``                constraints of the shift mode
======================================  ==============================================

Each model is written in mode func with the block's clock trees
propagated. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of each clock port give the earliest and the latest arrival at the
block's clock pins, macros included, counted from a port without a
driving cell and without the derates. For a rising edge they are:

============  ================  ================  ================
clock         slow              typical           fast
============  ================  ================  ================
``core_clk``  2.172 to 3.112    1.392 to 1.991    0.950 to 1.377
``hclk``      0.427 to 0.436    0.276 to 0.285    0.188 to 0.195
``pass_clk``  1.460 to 1.615    0.918 to 1.033    0.625 to 0.702
============  ================  ================  ================

The earliest ``core_clk`` pin is the read-port clock of the phase map,
which leads the registers by design, and the latest is a register
(``flow/clock_pins.tcl``, paths-4). The means of Insertion delay count
from a port driven by an ``sg13g2_buf_4``, which at the slow corner
adds about 0.3 ns on ``core_clk``, 0.09 ns on ``hclk`` and 0.06 ns on
``pass_clk``, and take each register midway between its derated early
and late arrivals. They are therefore not the midpoints of these arcs.
Balance your tree against the means. The views' own notes are in
``views/README.md``.

Open items
----------

=============================  ==============================================  ================
item                           figure                                          run
=============================  ==============================================  ================
``core_clk`` skew over the     0.632 ns at the slow corner against 0.35 ns,    release-6 checks
plan's target                  0.333 ns at the fast corner, with extracted
                               parasitics
strict antenna deck            18 markers at two gates (Ant.b, Metal3 to       release-6 checks
                               TopMetal2), none in the kit's deck
power by unit                  made for release 1.1 only                       power-1
DRC scope                      additional rules and density rules not run      release-6
rtl comparison                 105 multiplier compare points rest on random    release-6
                               cycles, not a full proof
size                           80,446 logic cells against the plan's           release-6
                               estimate of about 32,000
=============================  ==============================================  ================

The skew does not change your budgets, which count from the mean
arrival, and sign-off's port skew of 0.5 ns holds with 0.244 ns
(release-6). Every buffer macro clock pin leads its unit's registers by
at most 0.219 ns at the slow corner, and the read port of the phase map
by 0.379 ns, whose limit is 0.5 ns. The ``pass_clk`` skew is 0.155 ns
(release-6 checks). Setup at the slow corner is met by +0.055 ns
(release-6).

The strict antenna markers lie at the scan data input of
``unwrap.visited[214]`` and at a hold delay cell on the input port net
``img_a_data[42]``. Your wire to that pin adds to the metal on that
net, so run your antenna check over the block's layout as well.
