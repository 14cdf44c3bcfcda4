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
