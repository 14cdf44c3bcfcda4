Placement runs
==============

Every placement run goes through ``make place``: synthesis with scan
flops, the floorplan of the plan, the power grid, ten scan chains
stitched by location, global placement, repair of slew and capacitance,
and detailed placement. Slack is read in the func mode at the slow
corner with placement wire estimates and ideal clocks, by
``report_checks`` on ``3_place.odb`` with ``flow/icb_engine.sdc``
(``SIGNOFF_MODE=func``). The flow runs no timing repair before the
clock tree, so these are the design's own paths.

place-1
-------

The first run (``LANES`` = 4, commit 24ab40a) read -0.38 ns at the
fill queue's data input without wire estimates. The flow's own report
showed -5.49 ns on AHB paths, which turned out to be two faults of the
flow's constraints:

* The floorplan step writes the SDC that every later step reads. The
  scan swap replaces each flop instance, so the written crossing bounds
  had lost their endpoints and became bounds on whole clocks::

      set_max_delay -ignore_clock_latency -from [get_clocks {hclk}] 8.4740
      set_false_path -hold -from [get_clocks {core_clk}]

  The second line would have removed every hold check of the core from
  the flow. The flow now restores the SDC as written after the swap.
* In the flow mode, ``scan_en`` and ``test_mode`` were timed at the core
  period against 14,600 loads (-4.04 ns). They now have a 40 ns bound,
  the shift period. The sign-off modes fix both pins by case analysis.

place-2
-------

The second run (commit c26fbd2, ``LANES`` = 3) gave WNS -1.60 ns and
TNS -87.26 ns over 177 endpoints::

    unwrap.fill_queue.macro/B_DIN[15]   8.61  10.21  -1.60 (VIOLATED)
    unwrap.fill_queue.macro/B_DIN[14]   8.59  10.16  -1.57 (VIOLATED)
    unwrap.fill_queue.macro/B_DIN[13]   8.50   9.97  -1.47 (VIOLATED)
    resample.range_back[47]/D           7.86   9.27  -1.42 (VIOLATED)
    resample.range_back[46]/D           7.85   9.20  -1.35 (VIOLATED)
    resample.range_back[45]/D           7.86   9.18  -1.32 (VIOLATED)

The map macro's output arrives at 6.77 ns at the slow corner, not the
6.42 ns of the plan, and the wrapped-difference compare and ``k``
select took 3.4 ns more to the queue's data input. The range filter
formed two products and their sum in one stage behind a coefficient
register with 106 loads. The path from a buffer macro through the bank
mux to its capture register met with 0.95 ns to spare (R1).

Both were fixed in the RTL (review row R17), with no change of any
cycle or result:

* the unwrapper writes the queue entry one edge later from registers,
  so the map output drives only the accept decision;
* the resampler registers the four range-filter products and sums them
  in the filter register.
