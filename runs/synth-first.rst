First synthesis: cells per unit and the lane count
===================================================

The first flat synthesis of the full RTL (``LANES = 4``, commit 24ab40a,
ORFS with ``ABC_AREA = 1`` and the slow library) counted far more cells
than the plan's estimate. The counts per unit come from a second
synthesis that keeps the unit boundaries (``flow/synth_units.tcl``):

==================  =======  ========  ======
unit                cells    buffers   flops
==================  =======  ========  ======
resampler           35,937   6,426     4,376
interferogram       35,060   5,241     4,860
correlator (4)      18,463   942       3,007
unwrapper           6,053    252       1,029
result_stream       3,705    266       579
top-level glue      1,111    26        112
patch_store x 2     1,258    21        436
ahb_regs            502      16        104
patch_loader        343      3         91
pass_pipe           261      0         258
reset_sync          7        0         2
total               102,700  13,193    14,854
==================  =======  ========  ======

The plan estimated about 34,000 cells and 7,800 flops. The difference
lies in the arithmetic that *Processing and number formats* fixes: full
16-bit products and 35-bit cell sums in the interferogram, a 14-stage
CORDIC and an 8-bit divider running at one cell every two cycles, Q7
filters on 16-bit samples with a line buffer of 3,136 flops, and the
multilook pair sums of one line (1,648 flops). None of these can be
removed without changing the results that the reference model defines.

The correlator alone, mapped by unit synthesis, gives 11,706 cells with
two lanes, 15,701 with three, 16,991 with four and 23,618 with six. No
lane count brings the engine near 32,000 cells. Two lanes would give the
smallest design but stretch stage C to 12,909 cycles, above the
12,288-cycle throughput goal. ``LANES`` is therefore set to 3, the
smallest count that meets the goal (8,751 cycles per patch in the
workload run). The function was neither padded nor cut.

The measured area sets the outline: 1,381,305 um2 of cells without
buffers and ties, 212,691 um2 more for scan flops, 116,042 um2 of tie
cells and 1,377,782 um2 of macros give a core of 5.94 mm2 (2,883 by
2,060 um) at 52%, against the plan's 4.15 mm2.
