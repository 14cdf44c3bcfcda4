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

place-3
-------

The third run has the RTL and placement scripts of commit 6cbcadb
(``LANES`` = 3, both fixes of place-2). It took 21 minutes on 8 threads,
10 of them in the timing-driven global placement. Placed func-mode
timing at the slow corner, with scan flops, clock gates, 5% OCV and
250 ps of setup uncertainty, ideal clocks and placement wire estimates
(``flow/report_placed.tcl``)::

    Startpoint                          Endpoint                              Slack
    unwrap.phase_map.macro/A_DOUT[1]    unwrap.pend_valid/D                   -0.15
    unwrap.phase_map.macro/A_DOUT[1]    unwrap.state[12]/D                     0.10
    resample.azimuth_taps[2]/Q          resample.azimuth_back[23]/D            0.19
    resample.azimuth_taps[2]/Q          resample.azimuth_back[21]/D            0.20
    unwrap.phase_map.macro/A_DOUT[4]    unwrap.word_data[0]/D                  0.24
    unwrap.phase_map.macro/A_DOUT[1]    unwrap.state[8]/D                      0.24
    unwrap.phase_map.macro/A_DOUT[7]    unwrap.word_data[3]/D                  0.25
    unwrap.phase_map.macro/A_DOUT[5]    unwrap.word_data[1]/D                  0.26
    unwrap.phase_map.macro/A_DOUT[1]    unwrap.head_valid/D                    0.26
    unwrap.phase_map.macro/A_DOUT[1]    unwrap.tail_grow/D                     0.26
    wns max -0.15
    tns max -0.15

The one failing endpoint is the fill loop (R2): the map output
arrives at 6.76 ns and four gates take the accept decision into
``pend_valid`` by 8.01 ns, against 7.86 ns. The plan lets the map's
read clock lead by up to 0.5 ns, which the clock tree has to provide.
Eight of the ten worst paths are in the unwrapper and two in the
resampler's azimuth filter. The buffer read into the capture registers
(R1) has 0.95 ns to spare (``store_b.cap_data0[24]``). Hold was not
judged, since there is no clock tree yet.

==============================  =========  =========
figure                          place-2    place-3
==============================  =========  =========
WNS (ns)                        -1.60      -0.15
TNS (ns)                        -87.26     -0.15
failing endpoints               177        1
cells placed                    108,726    105,940
buffers placed                             8,896
scan flops                      14,870     14,870
standard-cell area (mm2)        1.78       1.77
utilization at floorplan        0.520      0.519
utilization placed              0.53       0.53
==============================  =========  =========

Against the plan's estimate (R9), the flops number 14,870 instead of
7,800 and the placed cell area is 1.77 mm2 instead of 0.78 mm2. The
core is 2,876 by 2,056 um (5.91 mm2) instead of 4.15 mm2.

place-4
-------

The fourth run (commit 5eb12e8) differs from place-3 only in the pins:
the image pins now stay between the buffer columns, after route-1 found
the nets of the pins above the columns crossing the macros
(runs/route.rst). Placed func-mode timing, read as for place-3, meets
every endpoint::

    unwrap.phase_map.macro/A_DOUT[1]    unwrap.pend_valid/D                    0.04
    unwrap.phase_map.macro/A_DOUT[3]    unwrap.state[12]/D                     0.09
    resample.azimuth_taps[2]/Q          resample.azimuth_back[23]/D            0.15
    resample.azimuth_taps[2]/Q          resample.azimuth_back[21]/D            0.17
    unwrap.phase_map.macro/A_DOUT[4]    unwrap.word_data[0]/D                  0.23
    wns max 0.00
    tns max 0.00

It placed 105,986 cells (8,942 buffers) on 1.77 mm2, and the scan
shift simulation passed on all ten chains of its database.

place-6
-------

Two placement trials (variant ``east``, on a branch that was not
merged) tried to move pass-through stage 2 from the west of the south
band to the east pins with a placement region, as the plan's floorplan
section places it. Both started from the same floorplan, in which the
258 stage 2 cells were assigned to a region of 300 by 400 um
(120,000 um2) at the east end of the south band.

In the first trial the cells were also members of a group on the
region. Global placement without pins then initialized the region with
more fixed area than the region has::

    [INFO GPL-0015] Region area:                120000.000 um^2
    [INFO GPL-0017] Fixed instances area:       366414.451 um^2
    [INFO GPL-0019] Utilization:                    -3.388 %
    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0300.

The fixed area counted for the region is that of the whole core's
blockages and fixed cells, so the free area and the target density came
out negative. The top level converged (overflow 0.099 at iteration
325), while the region's overflow stayed at 1.4312 from iteration 250
on, and its step length grew by a factor of 1.6 every ten iterations
until the placer stopped::

    410 |   1.4312 |  3.503470e+06 |   +0.00% |  5.66e-01 |  (pass_stage2)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

In the second trial the cells were added to the region without a group.
Global placement then initialized no region at all (only
``Initialize Region: Top-level``), detailed placement reported
``Found 0 cells in wrong regions``, and stage 2 stayed at x 96 to
336 um.

A region is the wrong tool here. The stage registers have exactly one
right place each, beside the row of their own pin, so they need no
placer. The next run (place-7) places them by script at the floorplan,
FIRM, as the capture registers of the buffers are, and the placer builds
the rest around them.
