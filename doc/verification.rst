Verification
============

The engine is verified against a reference model written from this
specification before the RTL. The model (``model/``) computes every
record bit for bit and every patch latency to the cycle, and writes the
test vectors under ``tests/cases/``. The self-checking testbench
(``tb/icb_tb.sv``) drives the vectors into ``icb_engine``, compares each
record word and each latency with the model, and checks the ports
against the rules of *Interface*.

Running the model
-----------------

``make cases`` runs ``model/gen_cases.py``, which rewrites every case
under ``tests/cases/``. The cases are committed, so the testbench needs
no Python. The model takes ``LANES`` from the parameter default in
``rtl/icb_engine.sv`` because
the correlator length depends on it. Rerun ``make cases`` whenever it
changes.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, one
hexadecimal value a line:

=============  ==========================================================
file           content
=============  ==========================================================
``meta.hex``   number of patch pairs, then ``LANES``
``a.hex``      every beat of array A, 16 digits, all patches in order
``b.hex``      every beat of array B
``gap_a.hex``  for each beat of A, the idle cycles before ``valid`` rises
``gap_b.hex``  the same for B
``cfg.hex``    three words a patch: ``CUT_CAP``, ``PHASE_OFFSET``, ``FIT``
``rec.hex``    648 words a patch, the expected records, 8 digits
``lat.hex``    two words a patch: the latency under the case's own
               stimulus, then the latency of the patch alone in an idle
               engine
=============  ==========================================================

The stimulus rule that the model assumes is: beat ``i`` of a stream is
presented ``gap[i]`` cycles after beat ``i - 1`` was accepted (beat 0
from the start of the case), and held until accepted. The engine is
enabled and idle at the start, and ``res_ready`` is held high. Word 0 of
each trailer holds the sequence number counted from the first patch of
the case; the testbench checks it against its own count, which restarts
at every core reset.

Test runs
---------

The testbench selects a run with ``+test=NAME``. A pass-through
scoreboard runs in every run.

===============  =============================================================  ======================
run              what it shows                                                  review rows
===============  =============================================================  ======================
``workload``     four pairs back to back, every record and latency against the  R1, throughput, power
                 model; prints ``FIGURE cycles_per_patch N``
``stalls``       valid gaps on both image streams and random ``res_ready``;     
                 records exact, latency at least the model's
``ahb``          register access, reset values, ERROR cases, back-to-back       R5
                 transfers with no idle cycle
``offsets``      offsets of 0, +1/16, +1.8, -1.8, +2.5 and -2.5 pixels on both  R8
                 axes, records cell by cell
``ramp``         azimuth phase ramp, each cell index exactly once               R7
``corridor``     a residue-free patch and a patch whose cuts leave a one-cell   R2, silent tile
                 corridor, fill cycles and latency; a patch with a silent tile
``config``       phase offset, fit disabled and a small ``CUT_CAP``; a disable  staging, status
                 within three cycles of staging; status right after an enable
                 change
``reset_core``   ``core_rst_n`` alone in mid-traffic with A and B at different  R3, misframing
                 beats, sources restarted, a beat in the first cycle after
                 release
``reset_ahb``    ``hresetn`` alone during loading, correlation, the             R3, R4
                 interferogram and the fill; in-flight records against the
                 model; a write and read-back in the first cycle after release
``reset_pass``   ``pass_rst_n`` alone in mid-traffic, a beat in the first cycle R3
                 after release
``reset_min``    every reset at its minimum length, alone and together, from a  R6
                 random start and in each cycle of a status transfer
``corners``      a low-coherence patch with many residues and five regions, B    mutants
                 equal to A with exactly real sums, half-turn phase stripes, a
                 cut column that the fill passes at row 31; sixteen records
                 without a reset and the STATUS record count
===============  =============================================================  ======================
