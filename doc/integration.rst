Integration notes
=================

You receive the engine as one flat hard block of 2,895.84 by 2,079.00 um
(core 2,875.68 by 2,056.32 um) on IHP SG13G2. It holds ten SRAM macros
of the kit and 102,367 standard cells besides the filler cells, runs
three asynchronous clocks and has 538 signal pins on its four edges. The
block routes signals on Metal1 to TopMetal1 and ends its supply grid in
TopMetal1 straps, which are its supply pins. TopMetal2 is left to you.

.. figure:: ../runs/placement.png

   Final placement by unit, with the macros, the die outline and the
   pins on their edges (``flow/unit_png.py`` on the final DEF of
   release-5). Filler cells are left out.

Every figure below gives the run it comes from. The runs are listed in
*Runs*. The Clocks, Power, Insertion delay, Port skew and Open items
sections describe release 1.3, built by run release-5 from a clean
checkout (commit 97415e4, with its second ECO round run again by commit
5ad4725), whose sign-off run with ``--record`` gives the figures marked
"release-5 record". The Spare cells section describes release 1.2,
built by run release-4 (commit 47e46cf), whose spare cells release 1.3
keeps. The other sections still
describe the layout of run release-3, which built release 1.1 from a
clean checkout (commit 58986b5) and was signed off with the release
bars. Release 1.0 (commit c882e50, run release-1) had
both pass-through stages by the west edge.
Runs clock-6 and paths-3 are static timing runs on that layout with the
parasitics that sign-off extracts from it for each corner (``make
views``). Corners are named as in the kit: slow is 1.08 V and 125 C,
typical 1.20 V and 25 C, fast 1.32 V and -40 C.

Pins
----

Every signal pin is a 0.20 by 0.72 um rectangle at the die edge, on
Metal2 on the north and south edges and on Metal3 on the west and east
edges. Positions are in um from the lower left corner of the die.

=====  ==========================================  =====  ======  ===============================  =========
edge   ports                                       pins   layer   position                         run
=====  ==========================================  =====  ======  ===============================  =========
north  ``img_a_valid``, ``img_a_ready``,           66     Metal2  x 845.28 to 1,426.08             release-3
       ``img_a_data``
north  ``img_b_valid``, ``img_b_ready``,           66     Metal2  x 1,452.00 to 2,050.08           release-3
       ``img_b_data``
south  ``core_clk``, ``core_rst_n``, ``res_*``,    146    Metal2  x 2.40 to 2,882.40, none from    release-3
       AHB-Lite with ``hclk`` and ``hresetn``,                    1,246.56 to 1,649.76
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
west   ``pass_clk``, ``pass_rst_n``,               131    Metal3  y 51.24 to 542.64, one a row     release-3
       ``pass_in_valid``, ``pass_in_data``
east   ``pass_out_valid``, ``pass_out_data``       129    Metal3  y 51.24 to 542.64, one a row     release-3
=====  ==========================================  =====  ======  ===============================  =========

The image pins lie between the two columns of buffer macros. No pin is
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
``flow/worst_paths.tcl`` with the project's constraints:

=======================  ====================  ===================  =======
ports                    setup, slow corner    hold, fast corner    run
=======================  ====================  ===================  =======
image streams in         +0.504 ns             +0.055 ns            paths-3
results and ready out    +1.947 ns             +0.264 ns            paths-3
AHB-Lite in              +5.695 ns             +0.137 ns            paths-3
AHB-Lite out             +8.878 ns             +0.152 ns            paths-3
pass-through in          +1.795 ns             +0.199 ns            paths-3
pass-through out         +3.477 ns             +0.145 ns            paths-3
scan in                  +3.116 ns             +0.101 ns            paths-3
scan out                 +3.560 ns             +0.078 ns            paths-3
=======================  ====================  ===================  =======

Sign-off met setup and hold in both modes at every corner, with a worst
setup slack of +0.049 ns at the slow corner and a worst hold slack of
+0.048 ns at the fast corner, both on register paths (release-3). Of
the ports, the image inputs keep the least hold margin, because their
registers' clock arrives after the clock's mean (the write registers
of ``store_a`` are the latest of ``core_clk``, clock-6).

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
up to x 2,866.56 um (release-3). The 2.6 mm crossing lies between the
stages, where the data take about 2.2 ns of the 10 ns period (stage 1 to
stage 2 keeps +7.172 ns of setup at the slow corner and +0.458 ns of
hold at the fast corner, paths-3). Your input paths end at stage 1
beside the west pins and your output paths start at stage 2 beside the
east pins. The worst input path is ``pass_rst_n`` into the reset of
``pass.out_valid`` at the east edge (+1.795 ns), and the worst data
paths keep more. Both stages are placed by script and kept FIRM
(*Engine plan*, Pass-through stages).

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

============  ========  =====  ==================  =========  =======
port          period    shift  edge, position      registers  run
============  ========  =====  ==================  =========  =======
``core_clk``  8.474 ns  40 ns  south, x 1,207.20   14,538     release-5
``hclk``      20.0 ns   40 ns  south, x 2,133.60   82         release-5
``pass_clk``  10.0 ns   40 ns  west, y 296.94      258        release-5
============  ========  =====  ==================  =========  =======

The ``core_clk`` port stands beside the phase map and fill queue macros,
the point of the south edge nearest the middle of its registers, so that
the wire to the tree's root is short.

Insertion delay
~~~~~~~~~~~~~~~

Balance each clock port into your tree with the mean insertion delay
below, which is the arrival at the block's registers counted from the
port. The port budgets are referred to the register whose arrival is
nearest this mean at every corner. Each register's arrival is taken
midway between its early and late arrival, so the derates do not count
as skew.

============  ======  =========  ===============
clock         corner  mean       run
============  ======  =========  ===============
``core_clk``  slow    3.188 ns   release-5 record
``core_clk``  typ     1.999 ns   release-5 record
``core_clk``  fast    1.335 ns   release-5 record
``hclk``      slow    0.528 ns   release-5 record
``hclk``      typ     0.336 ns   release-5 record
``hclk``      fast    0.223 ns   release-5 record
``pass_clk``  slow    1.667 ns   release-5 record
``pass_clk``  typ     1.071 ns   release-5 record
``pass_clk``  fast    0.730 ns   release-5 record
============  ======  =========  ===============

These are sign-off's means on the layout of release 1.3. The smaller
clock buffers of release 1.2 make ``core_clk`` later at the slow corner
than release 1.1 (2.532 ns, clock-6), and sign-off's spread of the
``core_clk`` registers is 0.880 ns (0.714 ns on release 1.2, 0.652 ns
on release 1.1). The ``pass_clk`` port net has a buffer beside its pin
and another half way to the tree's root.

The ``pass_clk`` tree spans the die, from the west pin to both stages.
The tree builder roots it at the middle of its registers. On release 1.1
the port's own net ran 1.45 mm to the root buffer unbuffered, with
0.360 ns of slew there at the slow corner (paths-3).

Port skew
~~~~~~~~~

Sign-off requires the registers on port paths to arrive within 0.5 ns
of their clock's mean at every corner (0.6 ns on ``hclk``). On release
1.3 the largest distance is 0.471 ns (release-5 record), and on release
1.2 it was 0.399 ns (release-4 record). On release 1.1,
for ``core_clk`` the largest distance was 0.445 ns at the slow corner,
0.296 ns at the typical and 0.231 ns at the fast corner (release-3),
for the write registers of ``store_a``. For ``pass_clk``, whose two
stages stand 2.6 mm apart on one tree, it is 0.141 ns (for
``pass.out_valid``), 0.068 ns and 0.050 ns (for ``pass.mid_valid``). The spread over all ``core_clk``
registers is larger, as the table above shows. It is an open item of
the block, but it does not change the port budgets.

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

==========  ============  =========================  ==============================  =========
layer       width         pitch                      extent                          run
==========  ============  =========================  ==============================  =========
Metal1      0.44 um       every cell row             the rows                        release-3
Metal5      2.0 um        15.12 um                   over the SRAM macros only       release-3
TopMetal1   4.0 um        100.32 um for each net,    vertical, y = 11 to 2,068 um    release-3
                          50.16 um between nets
TopMetal2                                            free for your grid
==========  ============  =========================  ==============================  =========

The 29 ``VSS`` straps on TopMetal1 are centred at x = 35.08 um +
n x 100.32 um, up to 2,844.04 um, and the 28 ``VDD`` straps at
x = 85.24 um + n x 100.32 um, up to 2,793.88 um.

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

The specification allows a static drop of 3% per rail. The block's
share, measured from the feed points at the power of the workload
below, is:

======  ===================  =========
net     static drop          run
======  ===================  =========
VSS     0.083% (0.99 mV)     release-3
VDD     0.068% (0.81 mV)     release-3
======  ===================  =========

The drop of your grid, from the pads to the crossings, adds to the
block's share. With a 3% budget in all, your grid can take up to 2.91%
on ``VSS`` and 2.93% on ``VDD``. Release 1.0 read 0.090% and 0.135%
(release-1); the worst points of both layouts lie beside clock tree
buffers.

Power
-----

Sign-off simulates the workload run of the testbench on the final
netlist at the signed-off period and computes its power with the
extracted parasitics at the typical corner.

==========================  ==========  ==========  ==========
figure                      release-5   release-4   release-3
==========================  ==========  ==========  ==========
power on the workload       55.7 mW     54.7 mW     68.2 mW
clock network               15.7 mW     14.7 mW     23.2 mW
registers                   20.1 mW     20.1 mW     25.3 mW
logic                       10.8 mW     10.8 mW     10.7 mW
macros                      9.1 mW      9.1 mW      9.1 mW
internal, switching         41.1,       40.4,       51.2,
                            14.6 mW     14.3 mW     17.1 mW
leakage                     0.03 mW     0.03 mW     0.03 mW
==========================  ==========  ==========  ==========

The columns are the record runs of releases 1.3, 1.2 and 1.1. Release
1.3 draws about 46 mA from the 1.20 V supply. Its clock network takes
1.0 mW more than release 1.2's on a new layout of the same tree
settings. Release 1.2 saves 13.5 mW,
19.8%, in the clock network (8.5 mW, from smaller tree buffers without
dummy loads and from the leaves of the newly gated registers) and in
the register clock pins (5.2 mW). No figure is available at the slow
or the fast corner, and the split by unit was made for release-3 only
(runs/power.rst, power-1).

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
of the die:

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

=======================  ============  ======  =========
chains                   clock         flops   run
=======================  ============  ======  =========
0, 2, 4, 6               ``core_clk``  1,816   release-3
1, 3, 5, 7               ``core_clk``  1,817   release-3
8                        ``hclk``      82      release-3
9                        ``pass_clk``  258     release-3
=======================  ============  ======  =========

The chains hold all 14,872 registers of the block. Each chain shifted
1,024 bits end to end in a simulation of the final netlist (release-3).
The flow writes the order of every chain to ``scan_chains.txt`` among
its reports.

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

==========================  ======================================  ============
rules                       result                                  run
==========================  ======================================  ============
main rules (590)            0 markers                               release-3
additional rules            not run, two of their decks had not     signoff-1
                            ended after 2 h 15 min on this die
density rules               not run, because the block has no fill
LVS                         clean, 0 opens and 0 shorts             release-3
antenna                     0 violations                            release-3
antenna, strict deck        0 markers, no diffusion counted as a    antenna-2
                            diode (``make checks-antenna``)
==========================  ======================================  ============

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
propagated, so its clock arcs include the insertion delays above. The
views' own notes are in ``views/README.md``.

Open items
----------

=============================  ==============================================  ================
item                           figure                                          run
=============================  ==============================================  ================
``core_clk`` skew over the     0.880 ns at the slow corner against 0.35 ns,    release-5 checks
plan's target                  0.354 ns at the fast corner, with extracted
                               parasitics (0.714 ns on release 1.2)
strict antenna deck            16 markers at two gates (Ant.b, Metal4 to       release-5 checks
                               TopMetal2), none in the kit's deck
power by unit                  made for release-3 only                         power-1
DRC scope                      additional rules and density rules not run      release-3
rtl comparison                 105 multiplier compare points rest on random    release-3
                               cycles, not a full proof
size                           80,169 logic cells against the plan's           release-5 record
                               estimate of about 32,000
=============================  ==============================================  ================

The skew does not change your budgets, which count from the mean
arrival, and sign-off's port skew of 0.5 ns holds (0.471 ns, release-5).
On release 1.3 every buffer macro clock pin leads its unit's registers
by at most 0.209 ns at the slow corner (0.373 ns at the map's read
port, whose limit is 0.5 ns), the ``pass_clk`` skew is 0.096 ns, and
setup at the slow corner is +0.060 ns (release-5).
