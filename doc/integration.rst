Integration notes
=================

The engine is delivered as one flat hard block of 2,896 by 2,079 um
(run place-4) with its pins on Metal3 and Metal4 at the die edge and its
supply pins on the TopMetal1 straps. This chapter lists what the chip
must provide around it.

Power
-----

The block's grid ends on TopMetal1, with vertical straps of 4 um every
100.32 um alternating between ``VDD`` and ``VSS``. TopMetal2 is left to
the chip. The block's drop is judged on the assumption that the chip
runs horizontal TopMetal2 straps over it, one of each net every 200 um,
with ``VDD`` straps 50 um and ``VSS`` straps 150 um above the bottom
edge of the die and every 200 um from there, and joins them to every
TopMetal1 strap of the same net that they cross. ``flow/power_sources.py``
writes those crossings as the feed points of the sign-off configuration.
If the chip's grid is coarser, the drop inside the block grows with the
square of the feed pitch along the straps.

The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and
``VSS!`` to ``VSS`` inside the block, on Metal5 straps over the macros.

Clocks and resets
-----------------

The three clock ports are on the south edge (``core_clk``, ``hclk``) and
the west edge (``pass_clk``). Each has its own tree inside the block, so
the chip only drives the port. ``hresetn`` and ``pass_rst_n`` must be
released on an edge of their own clocks, because the block has no
synchronizer for them. ``core_rst_n`` may be released at any time.

Pins
----

The image pins lie on the north edge between the two buffer columns
(array A in the west half, B in the east half). Above the columns no
pin is placed, because nets from there would have to cross the macros on
Metal5 alone. Result, AHB-Lite, clock, reset and test pins lie on the
south edge outside the span of the two map macros, ``pass_in_*`` on the
west edge and ``pass_out_*`` on the east edge.

Fill
----

The block holds filler cells in every free row site but no metal or
active fill. You must run the kit's fill on the chip, over the block as
well, before the density rules are checked. The block's own DRC run
does not include the density rules for that reason.
