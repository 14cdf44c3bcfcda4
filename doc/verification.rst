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
scoreboard runs in every run. Sign-off runs at most twelve runs of a
testbench, so ``kernel11``, ``busy_hresetn``, ``status_reset`` and
``count_reset``, which can each be run alone, also run at the end of
``offsets``, ``reset_ahb`` and ``reset_core``.

===============  ===============================================================  ======================
run              what it shows                                                    review rows
===============  ===============================================================  ======================
``workload``     four pairs back to back, every record and latency against the    R1, throughput, power
                 model; prints ``FIGURE cycles_per_patch N``
``stalls``       valid gaps on both image streams and random ``res_ready``;       
                 records exact, latency at least the model's
``ahb``          register access, reset values, ERROR cases, back-to-back         R5
                 transfers with no idle cycle
``offsets``      offsets of 0, +1/16, +1.8, -1.8, +2.5 and -2.5 pixels on both    R8, R29
                 axes, records cell by cell; then ``kernel11``: offsets with the
                 fraction 11 in range (``OX`` = -21), azimuth (``OY`` = 11) and
                 both
``ramp``         azimuth phase ramp, each cell index exactly once                 R7
``corridor``     a residue-free patch and a patch whose cuts leave a one-cell     R2, silent tile
                 corridor, fill cycles and latency; a patch with a silent tile
``config``       phase offset, fit disabled and a small ``CUT_CAP``; a disable    staging, status
                 within three cycles of staging; status right after an enable
                 change
``reset_core``   ``core_rst_n`` alone in mid-traffic with A and B at different    R3, misframing,
                 beats, sources restarted, a beat in the first cycle after        R31, R33
                 release; then ``status_reset``: after records are counted,
                 ``STATUS`` read back to back while ``core_rst_n`` falls at 48
                 points in half cycles over two status transfers, for 2 and
                 for 36 cycles, each read the count before the reset or 0;
                 then ``count_reset``: a record counted before each of 24
                 core resets at half-cycle points over a status load period
``reset_ahb``    ``hresetn`` alone during loading, correlation, the               R3, R4, R30
                 interferogram and the fill; in-flight records against the
                 model; a write and read-back in the first cycle after
                 release; then ``busy_hresetn``: four lone pairs with
                 ``hresetn`` falling between ``G + 1`` and ``G + 2`` and the
                 commit at ``G + 3``, ``STATUS`` read back to back from the
                 release, no ``BUSY`` of 0 before the record
``reset_pass``   ``pass_rst_n`` alone in mid-traffic, a beat in the first cycle   R3
                 after release
``reset_min``    every reset at its minimum length, alone and together, from a    R6
                 random start and in each cycle of a status transfer
``corners``      a low-coherence patch with many residues and five regions,       mutants
                 B equal to A with exactly real sums, half-turn phase stripes,
                 a cut column that the fill passes at row 31; sixteen records
                 without a reset and the STATUS record count
===============  ===============================================================  ======================

Limits of the status tests
~~~~~~~~~~~~~~~~~~~~~~~~~~

``busy_hresetn`` catches the status receiver of release 1.2 only when
``hresetn`` falls while a request sampled before ``G`` is still pending,
a window of about 40 ns in each status toggle cycle of about 144 ns.
The bench cannot see the toggle, so it anchors on the read at which
``BUSY`` clears after an ``ENABLE`` write and drops ``hresetn`` 148, 151,
154 and 157 ns after it, one pair each. On the RTL of release 1.2 each
attempt failed in about 65 to 90% of trials, and every one of 40 random
phase contexts and 12 seeds failed. The delays follow the synchronizer
depths, so a different status crossing needs them measured again.

``status_reset`` samples the crossing cleanly in a two-state simulation,
so it relies on the assertion in ``ahb_regs`` to see a held value that
changes during a transfer. Its own value checks see a mix only at the
first reset, since the count is 0 after it.

``count_reset`` relies on the second assertion in ``ahb_regs``, which
fires when the count that the next status load takes changes in the
low phase of ``core_clk`` before it. The status loads after an
``ENABLE`` write move by up to three core cycles with the point of the
core cycle where the anchoring read ends, so each hit first repeats the
write until that read ends within 0.2 ns of the middle of a core cycle.
Then the load falls at the same edge in every hit, and one of the 24
points (11 half cycles) lands in its low phase. On the RTL of release
1.3 with the assertion on the count it loaded, that point fired in
``count_reset`` and in ``reset_core``, with seeds 1, 2 and 3. The
window is set for the rated clocks (8.474 and 20 ns), and at another
period the firing point can move.

``core_reset`` with a phase of exactly one half drops ``core_rst_n`` on
the falling ``core_clk`` edge at which the port monitor samples
``ready``, which gives a false failure about once in 1,000 resets.
``status_reset`` keeps its phases away from it. The fixed seeds of the
other runs do not hit it.

Surviving mutants
-----------------

Six mutants that the testbench cannot catch are proved equivalent to
the RTL at module level (``make prove-mutants``, CI step
``prove-mutants``). Each mutant is a patch in
``tests/cases/mutants/``, applied to a copy of its module and compared
with the RTL module in a SymbiYosys harness. The script fails on a
failed, undecided or timed-out proof, and a second pass runs each
harness on a copy that is not equivalent, which must end in a
counterexample. The first pass takes about 85 s and the second about
22 s. The work folder is ``build/formal``, and ``ICB_FORMAL_WORK`` moves
it.

==============  ============================  ===========================================
mutant          module                        what the harness assumes
==============  ============================  ===========================================
6               ``cordic_vector``             nothing beyond equal starting registers
7               ``subpixel_fit``              start in reset
15              ``cdc_sync``                  one clock edge inside every reset
21              ``unwrapper``                 start in reset, ``test_mode`` low, the
                                              trailer pushed after ``done`` with no map
                                              write or ``start`` before its last word
95              ``correlator``                start in reset, ``test_mode`` low,
                                              ``start`` only while ``free`` and ``take``
                                              only while ``done``
104             ``patch_store``               beats written in order, a buffer read only
                                              while it holds a whole patch
==============  ============================  ===========================================

The harness of mutant 104 replaces each buffer macro by a model that
keeps the word of one free address and gives a free value for any
other read, so the proof holds for every address. It compares each
capture register in the cycle after the third edge that follows a read
(*Engine plan*, Patch buffers) and nowhere else, because the mutant also
reads the second bank and the capture registers can then differ while
no consumer takes them.

The unwrapper and the correlator run on gated clocks. Their harnesses
model the kit's clock gate as a latch and an AND gate, and Yosys
(``formalff -declockgate``) then clocks each gated register from
``clk`` with its gate's enable, which is exact for a latch-based gate.
The harness of mutant 21 replaces the phase map and the fill queue by a
model whose reads give a free word, equal in both copies, since both
copies are shown to send the macros the same requests. The harness of
mutant 95 cuts the lane multipliers and adders, the lane tree and the
squarer, and drives them with free values that are equal in both copies
whenever their operands are. A cut only adds behaviour, so the proof
still covers the RTL, but without the cuts the induction did not end
within 5 minutes. You can find the helper invariants and the bad inputs
in the mutant record of ``runs/``.

Project checks
--------------

The checks in ``checks/`` cover what the sign-off command does not
measure. Each prints its progress, ends on a line that starts with
``PASS`` or ``FAIL`` and exits with a non-zero status when it fails. A
check that cannot run fails as well, whether a file, a tool or a model
is missing, a line cannot be read, or a tool crashes or runs out of
time.

=========================  ====================================================
check                      what it shows
=========================  ====================================================
``reset_xsim.sh``          every control output is known and at its idle value
                           from the assertion of its reset on, and known
                           through one patch, whose record must match the
                           model within a cycle budget
``buffer_read.py``         each of the eight buffer macros is read in exactly
                           three register stages
``withdrawn.py``           the withdrawn 1024 x 64 macro appears nowhere
``outline.py``             the core has a width to height ratio of 1.4 and a
                           floorplan utilization of 0.52
``scan_shift.sh``          a pattern shifts through each of the ten chains
``flow/clock_report.tcl``  skew and insertion delay of each clock, and the lead
                           of each macro clock pin
``antenna_strict.sh``      no gate of the final GDS exceeds the kit's antenna
                           ratios when no diffusion counts as a diode
``flow/check_placed.tcl``  the placed database has no SDC name that matches
                           nothing, no check_setup problem, its macros legal,
                           no cell in a macro halo, every supply pin connected,
                           and each pass-through stage register within its
                           band at its own edge and in the row of its pin
=========================  ====================================================

``make checks-synth`` runs the first three on the synthesized netlist,
``make checks-placed`` runs the outline check on the placed database,
and ``make checks-final`` runs them on the final netlist, DEF, GDS and
database. CI runs the first two on its own placement. The flow runs
``flow/check_placed.tcl`` after every placement (``make place``, and CI's
own). It finds the stage registers by their connectivity, as the
floorplan script does, and reads the band of 40 um from
``flow/config.mk`` (``ICB_PASS_BAND``).

The reset simulation runs the netlist in Icarus Verilog with the kit's
cell models and the Verilog models of both macros, read from the kit at
run time. It copies the cell models under ``build/`` and gives every
flop output a delay of 0.1 ns there, because a flop behind a clock gate
can otherwise see the gated edge a few delta cycles late and take a
value that changed at the same edge. No flop has an initial value. The
clocks run at 8.474 ns, 20 ns and 10 ns. The simulation has two
phases, and the second runs only when the first has passed.

In the reset phase every input is held at a known value, with
``scan_en``, ``test_mode`` and the valid inputs low and the AHB bus
idle. ``core_rst_n`` is held low for two ``core_clk`` cycles,
``hresetn`` for one ``hclk`` cycle and ``pass_rst_n`` for one
``pass_clk`` cycle, and the phase goes on for 40 ``core_clk`` cycles
after the release.

In the patch phase the testbench polls ``STATUS`` until ``BUSY`` is 0,
reads ``ID``, writes ``CUT_CAP``, ``PHASE_OFFSET`` and ``FIT`` from the
case and reads them back, and sets ``CTRL.ENABLE``. Every transfer must
get OKAY. It then sends patch pair 0 of ``tests/cases/workload`` on
both image streams under the stimulus rule of the case files, holds
``res_ready`` high and compares the 648 record words and the latency
with the model. The script cuts that pair out of the case into the work
folder, and ``ICB_XSIM_CASE`` names another case. The phase stops at
the first unknown control output and fails when the record is not
complete within the budget below, counted in ``core_clk`` cycles from
the write of ``ENABLE``:

==================  ========  ===============================================
term                cycles    source
==================  ========  ===============================================
enable crossing     10        synchronizer and ``ready``, with margin
loading             1,024     one beat a cycle, plus the gaps of the case
staging and commit  5         ``G = L + 2``, ``S_C = G + 3``
stage C             8,749     ``T_C`` with the three lanes of the case
stage R             2,176     ``T_R``
stage U             5,635     ``T_U`` at most, see below
trailer             9         ``W = E_U + 9``
total               17,608
==================  ========  ===============================================

``T_U = 1 + 513 + T_cut + T_sweep`` (*Engine plan*, Unwrapper cycles) is
bounded as follows. The scan finds at most one residue a cell of the
512-cell map, so there are at most 256 pairs, and ``CUT_CAP`` stops the
cut phase at 1,024 cells. This gives ``T_cut`` at most 2 x 256 + 1 + 1,024
cycles. In the sweep each cell takes at most two slots for its read and
decision and at most five slots as a filled cell, so ``T_sweep`` is at
most 7 x 512. On the synthesized netlist the record completes 14,762
cycles after the enable, with the latency of 13,735 cycles that the
model gives.

The control outputs are ``img_a_ready``, ``img_b_ready``,
``res_valid``, ``hreadyout``, ``hresp`` and ``pass_out_valid``, because
the receiver acts on each of them in every cycle. The check samples
each one at every rising edge of its own clock from the assertion of
its reset on. It fails on an unknown value in both phases, and in the
reset phase also on any value other than the idle one, which is low for
the ready, valid and ``hresp`` outputs and high for ``hreadyout``.
``res_data``, ``hrdata`` and ``pass_out_data`` are read only with their
valid or in a data phase, and ``scan_out`` carries data only while
shifting. The reset phase reports their unknown bits without failing on
them, and the patch phase checks ``res_data`` through the record words.
``pass_in_valid`` stays low in the patch phase as well, so the
pass-through carries no beat.

The netlist has about 160,000 cells. Icarus compiles it in 10 s and
simulates both phases in about 185 s on one thread (3 min 15 s in all).
The script stops the compile after ``ICB_XSIM_TIMEOUT`` (300 s) and the
simulation after ``ICB_XSIM_SIM_TIMEOUT`` (900 s), and it fails when
either ends early, crashes or gives no verdict.

``buffer_read.py`` takes the pin directions from the Liberty files. For
each ``RM_IHPSG13_1P_512x64_c2_bm_bist`` it traces the address and
enable pins back through logic to registers only, and those registers
must be loaded from the requesting units through logic. Each ``A_DOUT``
bit must reach registers through logic only, and bit ``i`` of both
banks of a buffer must reach the same one of 64 capture flops. The
capture flops must reach the consumer registers through logic, and
every consumer register must also be fed by the other buffer of its
array, since a register that sees one buffer only would add a stage
ahead of the buffer select. The check groups the macros by their
instance names and does not cover the 2P macros.

``withdrawn.py`` reads every file it is given in full. It fails on an
instance, module or net of that name in a netlist, on a component of
it in a DEF, and on a cell of that name or a reference to one in a GDS.

``outline.py`` reads a database or a DEF. The floorplan utilization
counts the area that ``flow/outline.tcl`` plans for, which is the
standard cells after buffer removal, one tie cell for each tied pin and
every flop at the size of its scan flop, plus the ten macros, divided
by the core area. The width to height ratio must be within 1% of 1.4
and the utilization within 0.01 of 0.52. The placed utilization
includes the buffers that repair adds and is only reported, and the
placed core must equal the floorplan's.

``antenna_strict.sh`` (``make checks-antenna``) runs a copy of the
kit's antenna deck on the final GDS. The kit's deck judges a gate whose
net reaches any diffusion against the looser limits with a diode, even
where only a higher metal joins that diffusion, so a long lower-metal
wire that the router ends on a gate can pass there. The copy, which the
script writes under ``build/`` from the kit's deck at run time, counts
no diffusion as a diode, so every gate is judged by the plain ratios
(Ant.b to Ant.f). It fails on any marker, when one of its four edits
does not match the kit's deck once, when KLayout does not end within
90 minutes or does not reach the last rule, and when the report cannot
be read. It runs in about 40 minutes on the final GDS, in effect on one
thread. Its bad input is a single gate on a 200 um Metal1 wire
(``antenna_wire.py``, a ratio of 615 against 200), which it fails with
markers on Ant.b of every layer from Metal1 up, since the ratio is
cumulative; its good twin, the same gate on a 20 um wire, passes.
Sign-off's own antenna check is separate and unchanged.

``flow/clock_report.tcl`` reads a database with both corners and the
func mode. On the final layout ``make checks-final`` gives it the
extracted SPEF of each corner from the views, and it fails when one is
missing. On the tree stage's database it estimates the wires from the
placement. It takes each register's arrival as the middle of its early
and late arrival, reports the earliest, mean and latest arrival per
clock and corner, and fails when the skew exceeds 0.35 ns or a macro
clock pin leads the mean register arrival by more than its limit
(*Engine plan*, Clock trees).
It also lists each clock gate's branch with its register count and
its earliest, mean and latest arrival at the slow corner, latest
first, to show where the skew comes from.

Each check has been seen to fail on a bad input, and ``make
checks-bad`` repeats this on every run of CI. The inputs are in
``tests/cases/checks/``. ``make_cases.py`` writes the generated ones,
``unreset_output.py`` writes a copy of the synthesized netlist whose
``res_valid`` flop has no reset, and ``unknown_output.py`` writes a copy
in which the D input of that flop passes an AND gate with a floating
net. That output stays 0 through the reset phase and turns unknown when
the first result word is due. With ``--low`` the gate takes 0 instead,
so ``res_valid`` never rises. That copy was run once by hand, and the
check failed on the budget after 17,608 cycles (2 min 17 s).

=============================  ====================  =============================================
input                          check                 outcome
=============================  ====================  =============================================
``unreset_output.py``          ``reset_xsim.sh``     ``res_valid`` is unknown during the reset
``unknown_output.py``          ``reset_xsim.sh``     ``res_valid`` is unknown at 84,837 ns,
                                                     about 9,900 cycles after the enable
``buffer_read_extra.v``        ``buffer_read.py``    one data bit passes an extra register before
                                                     the bank mux
``withdrawn.v``                ``withdrawn.py``      one instance of the withdrawn macro
``withdrawn.def``              ``withdrawn.py``      one component of the withdrawn macro
``withdrawn.gds``              ``withdrawn.py``      a cell of that name with one reference
``outline_square.def``         ``outline.py``        a width to height ratio of 1.0
``--break cross``              ``scan_shift.sh``     chain 3 continues on chain 4 and shows the
                                                     pattern of ``scan_in[4]``
``pass_moved.tcl``             ``check_placed.tcl``  the stage 2 register of ``pass_out_data[5]``
                                                     lies 1,438.08 um from the east edge
=============================  ====================  =============================================

``buffer_read_good.v`` and ``outline_good.def`` are the same inputs
without the fault, and both pass, as does the placed database that
``pass_moved.tcl`` copies. ``pass_moved.tcl`` moves the register to the
middle of the core in a copy of the placed database, and has to free it
first, since the database refuses to move a FIRM cell.

Scan shift
~~~~~~~~~~

``checks/scan_shift.sh ODB`` shows that the stitched chains shift on the
gate-level netlist of a database (``6_final.odb`` when you give none).
OpenROAD writes the netlist and traces each chain in the database back
from ``scan_out[i]`` through flops and buffers to its ``scan_in`` port.
A second trace on the written netlist must find the same flops in the
same order, and every scan flop must sit on a chain. Verilator then
simulates the whole netlist with ``test_mode`` and ``scan_en`` high and
every reset held inactive. Yosys makes the cell models from the kit's
Liberty at run time, the clock gates have models of their own and the
SRAM macros are stubs. Each clock domain shifts from its own port while
the other clocks stand still, so a flop on the wrong clock loses bits.
Each chain receives its own PRBS31 sequence for its length plus 1,024
clocks, and ``scan_out[i]`` must repeat ``scan_in[i]`` exactly one
chain length later. The simulation has no delays, so it shows the order
and clocking of the chains but not their hold timing, which the shift
mode of sign-off covers.

With ``--break cross``, ``--break skip`` or ``--break stuck`` the check
rewires the scan input of one flop of chain 3 in a copy of the netlist
(to a flop of chain 4, past the flop before it, or to ``scan_en``), and
it must then fail. ``make checks-bad`` runs the first of these.
