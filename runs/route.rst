Clock tree and routing runs
===========================

Every run goes on from a placed database through ``make route``: the
clock trees, timing repair after the SDC is read again with the built
trees, diodes at the macro pins, global routing with repair, and
detailed routing. Global routing uses resource adjustments of 0.8 on
Metal1, 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

route-1
-------

The first run (from place-3, RTL and flow of commit 6cbcadb) built the
trees in three minutes. The stock tree of ``core_clk`` has a mean
insertion delay of 4.03 ns at the slow corner and a skew of 0.83 ns,
measured by ``flow/clock_report.tcl`` from the middle of each
register's early and late arrival::

    clock core_clk  slow registers  14530 insertion min 3.568 mean 4.031 max 4.400 ns skew 0.831 ns over 0.35
    clock core_clk  fast registers  14530 insertion min 1.946 mean 2.158 max 2.363 ns skew 0.417 ns over 0.35
    clock hclk      slow registers     82 insertion min 0.458 mean 0.464 max 0.473 ns skew 0.016 ns ok
    clock pass_clk  slow registers    258 insertion min 0.999 mean 1.015 max 1.024 ns skew 0.025 ns ok

The unwrapper's registers, on their own gated clock at the south edge,
come earliest (3.57 ns) and the resampler's latest. The buffer macros'
clock pins lag the mean by 0.12 to 0.42 ns, and the map macros lead it
by 0.43 ns. Timing repair after the tree met setup (+0.005 ns at the
placement estimate) and added 1,551 hold buffers, nearly all on scan
data inputs, which the flow mode leaves free.

Global routing then failed after its 30 extra iterations with 17
overflowing edges, 12 of them on Metal5::

    Metal4           981504         97465            9.93%             0 /  1 /  3
    Metal5          1368071        133703            9.77%             1 /  0 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts every overflow at the inner edges of the two
buffer columns (x near 780 um and 2,100 um) beside the top buffer, and
lists the input buffers of the image pins among the nets. Those pins
stood along the whole north edge, so the nets of the pins above a column
had to cross the macros on Metal5 between the grid's straps before they
could turn down into the core. The pins now stay between the columns,
50 um clear of them (``flow/io_pins.tcl``), which needed a new
placement (place-4).

route-2
-------

The second run (from place-4, flow of commit 278c64d) is the first to
reach a GDS. With the pins between the columns, global routing had no
overflow. Timing repair at global route left three setup endpoints at
-0.086 ns on the placement-style estimate, so detailed routing was
started. It ended with no violation after 29 minutes, 28,073 markers
in the first pass; one round of antenna repair and a second routing
ended clean as well. ``make finish`` wrote the database, DEF and GDS.

The stock tree was as in route-1, with a skew of 1.01 ns at the slow
corner, the unwrapper's branch early by 0.42 ns and the buffer macros'
clock pins 0.06 to 0.37 ns behind their capture registers. The project's
checks on the final netlist, DEF, GDS and database passed, except the
skew limit: no withdrawn macro, outline 2,875.68 x 2,056.32 um at a
floorplan utilization of 0.519 (0.574 placed at the end), and all ten
scan chains shifted (``make checks-final``).

Sign-off on this database (run signoff-1) is in runs/signoff.rst.

route-3
-------

The third run (flow of commit 7d021e4) took the placement of place-4
through the planned tree. ``flow/cts_balance.tcl`` put four buffers
ahead of the unwrapper's clock gate and moved the clock pins of the
eight buffer macros and of the map's read port up their branches::

    balance: pass 0, branch unwrap.gate.icg of 1074 registers 0.416 ns early, 3 buffers
    balance: pass 1, branch unwrap.gate.icg of 1074 registers 0.140 ns early, 1 buffers
    lead: store_a.buffer[0].bank_macro[0].ram.macro/A_CLK moved to delaynet_102_core_clk, 0.046 ns from its target
    lead: unwrap.phase_map.macro/A_CLK moved to delaynet_8_core_clk, 0.034 ns from its target

On the final database the skew of ``core_clk`` at the slow corner was
0.67 ns instead of 1.01 ns, and every macro clock pin led its unit's
registers by 0.07 to 0.16 ns, the map's read port by 0.37 ns::

    clock core_clk  slow registers  14530 insertion min 3.837 mean 4.073 max 4.504 ns skew 0.667 ns over 0.35
    clock core_clk  fast registers  14530 insertion min 1.992 mean 2.179 max 2.409 ns skew 0.416 ns over 0.35

Routing ended clean as in route-2. This run was not signed off, since
route-4 followed it with the repair margins that signoff-1 called for.

route-4
-------

The fourth run (flow of commit 9bdde81, from the placement of place-4)
adds a hold margin of 0.1 ns and slew and capacitance margins of 20% to
the repairs after the tree and at global route. Hold repair after the
tree added 2,709 buffers, and at global route setup ended at -0.036 ns
on one endpoint of the placement-style estimate. Detailed routing took
26 minutes to no violation, and one antenna round followed. The final
layout holds 115,901 cells without fill (16,678 buffers, 1,298 diodes)
on 2.04 mm2, 57.7% of the core. The project's checks on it passed except
the skew limit, which the tree is unchanged against route-3.
The settings of this run differ from those committed only in that its
synthesis, floorplan and placement were taken over from place-4, whose
inputs have the same content except the fixed outline, which equals the
derived one.

route-5
-------

The fifth layout is route-4 after ``flow/eco.tcl`` (signoff-4 records
the first round of it). The second round adds antenna repair after the
ECO's routing: five nets were repaired in two rounds, and the router
and ``check_antennas`` then reported no violation. ``make finish``
runs this stage between routing and the final database; here it was
run on the database of route-4 with the parasitics of signoff-3, since
the sign-off configuration names the base variant's files.

route-6
-------

The sixth run (flow of commit 260edf5 with the second ECO round of
``flow/eco_pins.tcl``) is the first full build since the RTL freeze
was broken for the CORDIC angle bits (review row R20). Synthesis,
floorplan and placement were run anew. Two flow changes came with it
(review row R21): the flow's Liberty copies of the macros hold input
slew and output load to 60% of the kit's limits, and registers over
300 um along a trunk clock net get a buffer of their own after the tree.

Placement repair found 266 slew and 41 capacitance violations under the
tighter macro limits and added 324 buffers. The tree step gave 28
registers a trunk buffer and set the macro leads of R19 within 0.044 ns
of their targets. Hold repair after the tree added 2,759 buffers. At
global route there was no overflow (19% of the resources used, Metal2
at 45%), and setup ended at -0.029 ns on one endpoint of the estimate::

    Total          3766279        714342           18.97%             0 /  0 /  0

Detailed routing ended with no violation, and an antenna round repaired
16 nets. The first ECO round then read the extraction of that layout,
which gave setup +0.009 ns, hold -0.197 ns and 38 slew violations
against the flow's limits. It added 30 buffers and 379 hold buffers,
resized 27 cells, routed 1,566 nets again to no violation and left no
antenna violation.

Sign-off timing on that layout (run signoff-t6) met setup and hold but
still found six macro inputs over slew, all driven by wire buffers of
the smallest size that the first round had added, and a port register
0.506 ns behind the mean of its clock, against 0.5 ns, where a trunk
buffer fed only a wire buffer::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst store_b.buffer[0].bank_macro[1].ram.macro/A_DIN[58] 0.9007 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.50648 ns (at most 0.5), store_a.write_data[29]$_DFFE_PP_/CLK at 4.017, mean 3.51

The second round, ``flow/eco_pins.tcl``, upsized the drivers of the 12
macro inputs over the flow's limit from ``sg13g2_buf_1`` to
``sg13g2_buf_4``, took out that trunk buffer, added 4 hold buffers and
routed 50 nets again to no violation. Its first try ended in DRT-0206
(a pin without guides), because the cells were changed before
incremental global routing was started. The script now starts it first.
