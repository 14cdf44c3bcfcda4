Design review
=============

The plan was reviewed against the requirements by working concrete
cases through it. Each row below gives a case that failed, its
severity, the fix now in the plan or the reason for none, and the test
or run that covers it. Rows R1 to R9 come from the first review of the
plan, R10 to R13 from a second reading of the plan, and R14 to R17
from the detailed design of the units and their first synthesis and
placement. Rows R22 to R28 come from the review of the power changes of
release 1.2 against the schedule and the modes, whose reason is the
power record power-1 (runs/power.rst). Rows R29 to R31 are defects of
release 1.2 found by reading the kernel table and the status crossing
against the rules, each with a test that failed before its fix, and R32
came from the four-state check of their synthesis. R33 is a defect of
release 1.3 in the status crossing against the core reset, with a test
that failed before its fix. The last column names what is meant to
cover the case; the README says which of those runs have passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Registering the selected read word after the bank mux pushed the
       first multiply and the tap select to a fourth cycle, so every
       record ended two cycles late against the reference latency.
     - high
     - The bank mux sits ahead of one capture register per buffer,
       inside cycle 2. Everything after the capture register is the
       pre-release pipeline.
     - Latency of every patch against the model (all runs); a directed
       count of exactly three cycles from address register to consumer
       register; slow-corner timing of the macro to capture path after
       placement.
   * - R2
     - A capture register on the map output and five map reads for
       each visited cell made the fill slower than the reference, with
       a wait at every one-cell corridor.
     - high
     - One neighbor is examined each cycle, with the map read
       unregistered into the accept decision (see R17). The 2P macros stand pins to
       pins with the fill logic between them and the read port's
       clock may lead by up to 0.5 ns. See R14 for the read of the
       processed cell's own word.
     - ``corridor`` run (fill cycles in trailer word 6 and latency
       against the model); placed timing of the map read to queue
       write path.
   * - R3
     - Two-stage synchronizers on ``hresetn`` and ``pass_rst_n`` lost
       the first two transfers after release.
     - high
     - ``hresetn`` and ``pass_rst_n`` are released on their clock
       edges by their sources and timed as inputs. Only ``core_rst_n``
       has a synchronizer, and the streams hold ``ready`` and
       ``valid`` low until it releases.
     - ``reset_core``, ``reset_ahb`` and ``reset_pass`` runs, each
       with a transfer in the first cycle after release.
   * - R4
     - ``hresetn`` alone changed configuration bits that the core read
       directly, at a random phase of ``core_clk``.
     - high
     - The core copies the configuration at each patch start and
       commits the copy only if the synchronized enable stays high for
       three more edges. ``hresetn`` reaches the core only as a
       disable.
     - ``reset_ahb`` run, ``hresetn`` during loading, correlation,
       stage R and the fill, records against the model.
   * - R5
     - With registered responses, a configuration write right after an
       enable write was accepted, and a read right after a write
       returned the old value.
     - medium
     - The ERROR and read-data decisions forward the write that is in
       its data phase.
     - ``ahb`` run, back-to-back transfers with no idle cycle.
   * - R6
     - After a reset of one side the status toggles could agree by
       chance, so hclk showed busy for good and every configuration
       write got ERROR.
     - medium
     - The core repeats its status transfer whenever the previous one
       is acknowledged. ``hresetn`` restarts both sides of the
       handshake, and the core reset neither (R31).
     - ``reset_min`` run, each reset in each cycle of a status
       transfer, then disable, poll and write.
   * - R7
     - The map address ``row x 32 + column`` needed ten bits for 32
       rows of 16 cells, so rows 16 to 31 overwrote rows 0 to 15.
     - medium
     - Cell index ``row x 16 + column``, vertical neighbors at plus or
       minus 16.
     - ``ramp`` run, azimuth ramp, every index exactly once.
   * - R8
     - The interpolator read B outside the patch at every nonzero
       offset, and an edge peak had no neighbor for the fit.
     - medium
     - B taps are clamped to the patch, cells whose weighted taps leave
       it are masked and kept out of residues, cuts and the fill, and
       an edge peak reports the integer lag with a flag.
     - ``offsets`` run: 0, +1/16, plus and minus 1.8 and 2.5 pixels on
       both axes, cell by cell.
   * - R9
     - The trial cell area of 0.70 mm2 could not hold the planned scan
       flops and logic, and the pass-through was undercounted.
     - medium
     - The estimate is 0.78 mm2 and about 34,000 cells. The outline is
       fixed from the measured area at RTL freeze.
     - Synthesis report of flops and cell area against the estimate at
       the first synthesis and at RTL freeze.
   * - R10
     - Patches and records are framed only by counting. A core reset
       after A had sent 500 beats and B 480 left both streams and the
       result receiver shifted for good, with nothing to flag it.
     - high
     - The interface now requires both image sources to restart at
       beat 0 and the receiver at word 0 after every core reset. The
       core abandons partial patches and records.
     - ``reset_core`` run with A and B at different beats.
   * - R11
     - One copy register, loaded at each patch start while the previous
       patch was still in the unwrapper: a discarded copy taken during
       ``hresetn`` overwrote the settings of the patch in flight.
     - high
     - The copy is staged and committed only after the enable check,
       and each stage keeps its own copy, handed on with the patch.
     - ``config`` run (disable within three cycles of staging);
       ``reset_ahb`` run.
   * - R12
     - One tile in acoustic shadow had all magnitudes zero, picked
       (-2, -2) and pulled the mean offset half a pixel off.
     - medium
     - Only tiles with a nonzero peak enter the mean, with (0, 0) and a
       flag when none does. The tie rule is the first maximum in
       scan order. Edge tiles stay in the mean (see R15).
     - ``corridor`` run, patch with a silent tile.
   * - R13
     - Just after a disable the hclk status copy could still read idle
       for a patch that had started, so a configuration write was
       accepted.
     - medium
     - After every change of ``ENABLE``, ``STATUS.BUSY`` is held until
       the second status transfer after the change.
     - ``config`` and ``ahb`` runs, status read right after an enable
       change.
   * - R14
     - A queue entry holds the cell and ``k`` but not the wrapped
       phase, so with visited marks written through map port B the
       processed cell's own word needed a fifth map read.
     - medium
     - The visited flags are held in a 512-bit register array. Map port
       B then reads the next cell's word while port A reads
       neighbors, and no map write happens during the fill, so no
       forwarding is needed.
     - ``corridor`` and ``workload`` runs, fill cycles against the
       model.
   * - R15
     - Dropping edge-flagged tiles from the mean, as first proposed for
       R12, would set the offset of every patch with a true offset of
       two pixels or more to (0, 0).
     - medium
     - Edge tiles keep their integer lag in the mean. Only tiles with a
       zero peak are dropped.
     - ``offsets`` run at plus and minus 2.5 pixels.
   * - R16
     - The first synthesis counted about 84,000 cells without buffers
       and 14,650 flops against the estimate of 34,000 cells and 7,800
       flops, so no lane count comes near 32,000 and the core grows
       from 4.15 to 5.94 mm2.
     - high
     - None in this release: the difference is the arithmetic that the
       number formats fix (16-bit products and 35-bit sums in the
       interferogram, the CORDIC and divider, the range and azimuth
       filters and their line buffer). ``LANES`` is 3, the smallest
       count that meets the throughput goal. Narrower formats would be
       a change of the specification and of the reference model.
     - Per-unit synthesis report (run synth-1); size check at sign-off.
   * - R17
     - At the slow corner the map macro's output arrives at 6.77 ns, and
       the wrapped-difference compare between it and the queue input
       left the fill loop 1.60 ns short after placement.
     - high
     - Only the accept decision stays on the map output. The queue
       entry and its ``k`` are written one edge later from registers,
       with forwarding to a fetch of the same slot, at no cost in
       cycles.
     - Unit and bench runs against the model's fill cycles; placed
       timing of run place-3.
   * - R18
     - Image pins placed along the whole north edge, above the buffer
       columns, sent their nets across the macros on Metal5 between the
       grid straps, and global routing overflowed on 17 edges beside
       the top buffers.
     - medium
     - The image pins stay between the two columns, 50 um clear of
       them. *Integration notes* state the pin edges.
     - Global route of run route-2 without overflow.
   * - R19
     - The stock clock tree left the unwrapper's gated branch 0.42 ns
       ahead of the mean register arrival and the buffer macros' clock
       pins up to 0.37 ns behind their capture registers, which takes
       time from the buffer read path (R1) instead of giving it.
     - medium
     - After the tree is built, buffers ahead of each early clock gate
       bring its branch to the mean, and each buffer macro's clock pin
       is moved up its branch to lead its unit's registers by about
       0.15 ns (0.35 ns for the map's read port).
     - ``flow/clock_report.tcl`` on the built tree.
   * - R20
     - The CORDIC registered every angle bit of every stage, though
       the low bits come out the same for either rotation, because the
       start angle is a multiple of a half turn and each step adds or
       subtracts the same table value. Synthesis removed 26 such
       registers, and the sign-off comparison with the RTL could not
       pair them, which left 118 registers behind them unproved.
     - low
     - The fixed low bits of each stage are wired from the angle
       table, and only the varying bits are registered.
     - rtl check on the synthesized netlist; bench runs against the
       model.
   * - R21
     - Routed nets into the buffer macros' address and data pins came
       out with up to twice the slew that repair had estimated, 1.19 ns
       against the macros' 0.60 ns, and a map output net with 68 fF
       against 64 fF. Three capture flops hung on a trunk clock net
       800 um from its buffer saw 239 ps of clock slew.
     - medium
     - The flow repairs the macro pins against 60% of their Liberty
       limits, and registers over 300 um along a trunk clock net get a
       buffer of their own beside them.
     - Sign-off electrical and clock checks on the final layout.
   * - R22
     - The result FIFO's output register no longer loads while
       ``res_valid`` is low, so ``res_data`` keeps the last word
       between bursts, and after reset it is unknown until the first
       word, since it has no reset.
     - low
     - None. ``res_data`` means nothing while ``res_valid`` is low
       (*Interface*, Result stream), and the control outputs stay
       known.
     - Every bench run on RTL and netlists; ``checks/reset_xsim.sh``
       on the synthesized netlist.
   * - R23
     - The stores' capture registers now load only for a read, so
       after a write they hold the last word read, where they used to
       follow the macro output.
     - low
     - None needed. No consumer takes a capture register in a cycle
       that follows a write, and the read stays three register stages.
     - Bench (latency of every patch against the model);
       ``checks/buffer_read.py``.
   * - R24
     - ``res_ready`` and the image ``valid`` inputs now end at the
       enable pins of clock gates (the FIFO words, the FIFO control and
       the loader's fill gate), whose latch closes at the rising edge,
       so the port budget meets an earlier clock there than at a leaf
       register.
     - medium
     - The gates stand in their own branches, which the flow balances
       to the clock's mean, and their enables are timed like any
       other path.
     - Sign-off slack and port skew in both modes at every corner.
   * - R25
     - Gates on the correlator's fetch, sequencing, tile, mean and fit
       registers passed every two-state run and a formal comparison
       with release 1.1, but in the four-state simulation after reset
       the tile totals (``cor.total_x``) and with them the mean offsets
       stayed unknown, so the first patch's output words and then
       ``res_valid`` went unknown.
     - high
     - The correlator and the subpixel fit stay as in release 1.1, on
       the free clock (about 300 registers, 1.2 mW). With both files
       back, the simulation passes with every other gate in place.
     - ``checks/reset_xsim.sh`` on the synthesized netlist (in CI and
       ``make checks``).
   * - R26
     - The surviving mutant in ``patch_store`` is proved on a copy of
       the module, which now instantiates clock gates that the proof
       could not read.
     - low
     - The proof reads the gate with its model and clocks each gated
       register from ``clk`` with its gate's enable, as the
       correlator's proof does, with ``test_mode`` held low.
     - ``make prove-mutants`` (proof and bad input).
   * - R27
     - Smaller clock buffers (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8``
       trunks) lengthen the insertion delay, and the spread of the
       arrivals grows with it, which moves the port budgets and the
       port skew.
     - medium
     - The port budgets follow the built tree. The skew is measured
       on the extracted wires and stays open in ``signoff/pending``
       where it misses the plan's figure.
     - ``flow/clock_report.tcl``; sign-off port skew.
   * - R28
     - Spare flip-flops with their clock and reset tied low have no
       clock, and a spare cell that the flow removed or stitched into
       a chain would be lost to a later metal change.
     - medium
     - The spare cells are FIRM and marked do not touch, plain
       ``sg13g2_dfrbpq_1`` flip-flops that the scan stitch does not
       take, with their own tie cells that the tie sharing leaves
       alone.
     - Sign-off constrained and structure checks; ``checks/scan_shift.sh``
       on the final database.
   * - R29
     - Row 11 of the kernel table was (-4, 38, 103, -9), which is not
       row 5 reversed. The kernel's weights at f = 11 are (-4.30,
       39.14, 102.61, -9.45) in Q7, so every patch with a fraction of
       11 in either offset was interpolated with the wrong weights
       (287 of 648 words of one such record differed).
     - high
     - Row 11 is (-4, 39, 102, -9), rounded as row 5 is, in the
       resampler, the reference model and the table.
     - ``offsets`` run with the directed case ``kernel11`` (``OX`` =
       -21, ``OY`` = 11 and both); ``stalls`` run (pair 1, ``OX`` = -5).
   * - R30
     - ``STATUS.BUSY`` after ``hresetn`` was forced only until the first
       status transfer, which could carry a status sampled before the
       reset. A patch committed at the edge after the disable then
       read as idle 80 ns after the release while stage C ran.
     - high
     - ``BUSY`` is held after ``hresetn`` until the second status
       transfer after the release, as after a change of ``ENABLE``.
     - ``reset_ahb`` run, ``hresetn`` between the staging edge and the
       commit, then ``STATUS`` read back to back.
   * - R31
     - The core reset cleared the request and the held status at once,
       while the hclk side could be capturing them, so ``STATUS`` could
       show a mix of two record counts and ``status_busy`` could go
       metastable into ``hreadyout`` and ``hresp``.
     - high
     - The core side of the handshake is reset by ``hresetn`` through a
       reset synchronizer in ``core_clk``, together with the hclk side,
       and never by the core reset. It changes only at a status load,
       with no transfer pending, and an assertion in the RTL checks
       that.
     - ``reset_core`` run, a core reset in each cycle of a status
       transfer after records were counted; sign-off crossings.
   * - R32
     - The subpixel fit's ``den`` and ``work`` had no reset. On the
       synthesized netlist of the mended RTL, the four-state reset
       simulation carried their unknown start values through the
       shared adder into every fit, so the mean ``OX``, every record
       word and finally ``res_valid`` were unknown. The RTL selects only
       known operands, so this is pessimism of the mapped logic, which
       the netlist of release 1.2 happened not to show.
     - medium
     - ``den``, ``work``, ``negative`` and ``quotient`` are reset with
       the core.
     - ``checks/reset_xsim.sh`` on the synthesized netlist.
   * - R33
     - The held record count, reset only with the status handshake,
       loaded the core's count at a ``core_clk`` edge, while the core
       reset clears that count between edges. A core reset just before
       a status load could leave some bits of the count before the
       reset and some of 0 in the held count, and ``STATUS`` then showed
       a count that the core never had.
     - high
     - The count passes two registers of the handshake's reset domain
       at successive edges, and a load takes the second only while both
       agree. An assertion in the RTL checks that the count a load
       takes has not changed in the low phase of ``core_clk`` before it.
     - ``reset_core`` run, ``count_reset``: a record counted before each
       of 24 core resets at half-cycle points over a status load period.
