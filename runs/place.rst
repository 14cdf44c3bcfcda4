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
325), while the region's overflow stayed at 1.4312 from the first
iteration on, and its step length grew from 1.6e-09 to 0.57 until the
placer stopped::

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

place-7
-------

Run place-7 (commit fce88b7, 8 threads, through global route) places
the pass-through stages by script. At the floorplan (moved ahead of
global placement after release-2, runs/signoff.rst),
``flow/pass_stages.tcl`` finds the stage registers by their
connectivity (a data input that leads back to a ``pass_in_*`` port, or
an output that leads to a ``pass_out_*`` port) and the clock gate of
each stage through its registers' clock pins. It places the 260 pins
and 260 cells of both stages as the plan's floorplan section derives
them, and sets the cells FIRM. Each later step checks them against the
floorplan's record (``flow/pass_kept.tcl``) and stops the flow if one
has moved. The logs of the steps that can move cells show::

    2_1_floorplan.log         pass: 260 pins in rows 10 to 140
    2_1_floorplan.log         pass: stage 1 at x 29.28 and stage 2 at x 2866.56 um, 130 cells each, FIRM
    3_1_place_gp_skip_io.log  pass: 260 of 260 stage cells kept at their sites, FIRM
    3_3_place_gp.log          pass: 260 of 260 stage cells kept at their sites, FIRM
    3_4_place_resized.log     pass: 260 of 260 stage cells kept at their sites, FIRM
    3_5_place_dp.log          pass: 260 of 260 stage cells kept at their sites, FIRM
    4_1_cts.log               pass: 260 of 260 stage cells kept at their sites, FIRM

The database itself refuses to move a FIRM cell (``ODB-0359 Attempt to
change the origin of FIRM instance``), which the bad input of the
placed check had to work around. The ``pass_clk`` chain is stitched one
row at a time, so it runs up stage 1 in bit order, crosses once at the
top and runs down stage 2 (chain 9, 258 flops, ending on
``pass.out_data[0]``).

``flow/pass_report.tcl`` judged the stages on the placed database with
placement wire estimates and ideal clocks, and on the globally routed
database with global-route wires and the built tree, one corner a
session. "Before" is the layout of route-8 (commit 5329225), with both
stages in the south-west corner. Setup is at the slow corner and hold
at the fast corner.

===================================  ==========  ==========  ==========  ==========
figure                               placed,     placed,     global      global
                                     before      place-7     route,      route,
                                                             before      place-7
===================================  ==========  ==========  ==========  ==========
pass-through in, setup               +3.505 ns   +2.164 ns   +2.847 ns   +2.681 ns
pass-through in, hold                +0.051 ns   +0.029 ns   +0.098 ns   +0.121 ns
pass-through out, setup              +2.404 ns   +4.268 ns   +2.786 ns   +3.057 ns
pass-through out, hold               +0.732 ns   +0.142 ns   +0.396 ns   +0.239 ns
stage 1 to stage 2, setup            +8.949 ns   +7.112 ns   +8.852 ns   +7.163 ns
stage 1 to stage 2, hold             +0.171 ns   +0.993 ns   +0.125 ns   +0.414 ns
``pass_clk`` insertion, slow         ideal       ideal       1.152 ns    2.082 ns
``pass_clk`` insertion, fast         ideal       ideal       0.506 ns    1.093 ns
``pass_clk`` port skew, slow         ideal       ideal       0.021 ns    0.154 ns
``pass_clk`` port skew, fast         ideal       ideal       0.012 ns    0.186 ns
overflow, south band and total       not run     not run     0           0
``core_clk`` worst setup             +0.026 ns   +0.033 ns   -0.054 ns   -0.165 ns
``core_clk`` worst hold              -0.233 ns   -0.232 ns   +0.049 ns   +0.023 ns
global-route wire length                                     6.889 m     6.918 m
===================================  ==========  ==========  ==========  ==========

Port skew here is the largest distance of a stage register's clock
arrival from the mean of all 258, each arrival taken midway between
early and late. Overflow is that of the flow's final congestion report
after global route, which is 0 on every layer in both runs; during its
iterations the router listed one gcell over capacity by one track in
the south band in each run. The worst pass-through input path is now
``pass_rst_n`` into the reset pin of ``pass.out_valid``, 2.6 mm away at
the east edge, where it was a data input before. The output paths
gained 1.9 ns at placement and 0.27 ns at global route. On the crossing
from stage 1 to stage 2 the data take 2.2 ns of the 10 ns period, with
three buffers on the way::

    Startpoint: pass.mid_data[91]$_DFF_P_
    Endpoint: pass.out_data[91]$_DFF_P_
       2.126 ^ pass.mid_data[91]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2.795 ^ pass.mid_data[91]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       3.297 ^ place39361/X (sg13g2_buf_2)
       3.692 ^ place39360/X (sg13g2_buf_4)
       4.217 ^ place39359/X (sg13g2_buf_4)
       4.339 ^ pass.out_data[91]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      12.046 ^ pass.out_data[91]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      11.502   data required time
       7.163   slack (MET)

The ``pass_clk`` tree now spans the die. The tree builder roots it at
the middle of its sinks, about 1.45 mm from the west pin, and balances
the two stages through that root, so the stage 2 registers arrive
0.13 ns (slow) and 0.10 ns (fast) after stage 1. The two valid
registers hang on the root branch and arrive up to 0.23 ns before the
gated data registers, which sets the port skew. Both stay inside
sign-off's 0.5 ns. The insertion grows by 0.93 ns (slow), of which
about 0.4 ns is the wire from the pin to the root. That wire is the
port's own net, which the tree builder left unbuffered: the placement
estimate gives 0.82 ns of slew at the root buffer's input at the slow
corner, under the constraints' 1.0 ns limit. Running
``repair_clock_nets`` after the tree would buffer it, but it buffered
145 long wires of all three trees (221 buffers) in a trial session on
this database, and a single buffer at the pin still left 0.66 ns (in a
session without the constraints' port driver), so the flow was not
changed. It is an open item.

``core_clk`` lost 0.11 ns of setup at global route on the resampler's
azimuth paths (6.7 ns of logic in one stage), which moved with the
placement of the rest of the design, not with the stages. On route-8
the same paths gained 0.24 ns from global route to sign-off (paths-1),
so detailed routing was started on this database. Every pass-through
figure was met at both stages.
