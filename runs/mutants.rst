Mutants: from 22 to 27 of 30
============================

The first mutant run (``signoff run --only lock,design,bench,mutants``
at commit 20b3984) stopped before drawing: with no mutant on, the
``workload`` run failed on the RTL as the Yosys reader sees it::

    record 0 (case patch 0): word 647 is 0x00000038, expected 0x00e38e38

Trailer word 7 lost the peaks of tiles 1 to 3. The correlator wrote
them through a part-select whose index was a constant times a two-bit
counter, which that reader elaborated at the counter's width. Verilator
gave the intended result, so only a netlist would have shown it. The
field is now written by a case statement (commit c26fbd2).

The second run drew 30 mutants over all modules and 20 in control logic:

======================  ========  ========
draw                    caught    needed
======================  ========  ========
all modules, before     22 of 30  26
all modules, after      27 of 30  26
control logic           18 of 20  14
======================  ========  ========

The survivors were answered with the ``corners`` case and run (commit
88517cb): a low-coherence patch with 73 residues and five regions,
B equal to A with cell sums of exactly 1 or 2 (a CORDIC sign at
y = -1), half-turn phase stripes, and a cut column that the fill passes
at row 31. Streaming the case four times gives sixteen records, so the
STATUS record count reaches bit 4.

Three mutants survive. None can be seen at the ports in functional
mode:

* ``unwrapper.sv`` line 528, ``regions[0]`` cleared while idle. The
  unwrapper's clock runs only while it works or takes map writes, and a
  new start clears the field before it is read again. Only
  ``test_mode`` high would show it, and records are not defined then.
* ``subpixel_fit.sv`` line 83, the sign register loaded in phase 1
  instead of 3. Nothing writes the compared value in phases 1 and 2, so
  the sign read at ``ready`` is the same. The proof timed out.
* ``cdc_sync.sv``, the enable synchronizer's output without reset. At
  the first clock edge inside a reset of the specified minimum length
  it copies the cleared first stage, so it is 0 at release.

The control draw's two survivors cannot be seen at the ports in
functional mode either, by reasoning on the RTL; neither was proved:

* ``correlator.sv`` line 651, ``start`` stuck at 0 where it selects
  between clearing the totals and recording a tile. For ``tile_zero``
  the mutant only lets a tile be recorded in the cycle of ``start``,
  and ``start`` comes only when the correlator is free, so never while
  the tile results are collected (``POST_TILE``). A fourth patch was
  added to the ``corridor`` case after the silent tile, so that a tile
  which was dropped is seen to count again in the next patch. The
  mutant survived it (run mutants-3), as the reasoning says.
* ``patch_store.sv`` line 78, the second bank of buffer 1 of array A
  enabled with the first. Reads of the first bank then also read the
  second, which no output uses, and the loader's writes of beats 0 to
  511 are also written into the second bank at the same offsets. The
  loader writes beats 512 to 1023 after them and before any read of
  the buffer, also after a core reset, which restarts the patch at
  beat 0 (*Interface*). A patch with fewer than 1,024 beats would show
  it, and the interface has none.

mutants-4: after the CORDIC angle change
----------------------------------------

The CORDIC now wires the low angle bits that every rotation gives alike
instead of registering them (rtl check of signoff-5). Because the draw
follows each expression's text, the stage's angle update got its own
comparison, and mutant 6 moved with it (run mutants-4, on the RTL of
this change):

======================  ========  ========
draw                    caught    needed
======================  ========  ========
all modules             26 of 30  26
control logic           18 of 20  14
======================  ========  ========

The new survivor is mutant 6, ``cordic_vector.sv`` line 94, the
comparison ``y[i] >= 0`` read as ``y[i] >= 1`` in the logic of ``x``
alone. The two differ only at ``y[i] = 0``, where the step added to or
taken from ``x`` is ``y[i] >>> i = 0``, so ``x`` is the same either
way. By this reasoning it is equivalent; the tool's proof did not
finish on the full design, and no proof was run by other means. In the
earlier draw the same comparison also steered the angle, and the
``corners`` run caught it. The other five survivors are those listed
above.

proofs-1: three survivors proved at module level
-------------------------------------------------

``make prove-mutants`` (``tests/prove_mutants.sh``) proves three of the
six survivors with SymbiYosys. Each mutant is a patch in
``tests/cases/mutants/`` that makes the one change the draw describes
in a copy of the RTL module. A harness reads the copy beside the RTL
module and compares the two. Each proof also runs on a bad input, a copy with a
change that is not equivalent, and must fail there with a
counterexample.

=========  =====================  =========================================  =====================
mutant     engine, result         what is proved                             bad input, result
=========  =====================  =========================================  =====================
6          smtbmc k-induction,    every stage register and output equal,     ``y`` also steered by
           passed in 4 to 6 s     from any state with equal stage            ``>= 1``, fails at
                                  registers, with no input assumption        step 1
7          smtbmc k-induction,    from reset, ``ready`` equal at every       sign loaded in phase
           passed in 2 s          cycle and ``fraction`` equal while         4, fails at step 9
                                  ``ready`` is high
14         abc pdr, passed in     ``out`` equal while reset is released and  neither stage reset,
           under 1 s              after the first clock edge inside each     fails at step 2
                                  reset
=========  =====================  =========================================  =====================

Mutant 6 changes ``x`` in every stage, so the proof covers whichever
stage the draw changed. For mutant 7 the mutated compare in the tool's
netlist tests ``phase`` against 1 instead of 3, and the copy does the
same. Its ``fraction`` output does differ for two cycles of each fit,
while ``ready`` is low. The correlator reads ``fit_fraction`` only
inside ``if (fit_ready)``, which was read in the RTL and not proved.
Mutant 14 needs one assumption, that each reset holds at least one
clock edge at which reset was already low. The core reset synchronizer
keeps its output low across two ``core_clk`` edges, and *Interface*,
Resets asks for two cycles. Without the assumption the proof fails at
step 1. Between the assertion of reset and the first edge the two
outputs can still differ. The patch loader takes the synchronized
enable only into registers that the same reset clears, which was read
in the RTL and not proved.

Mutants 21, 95 and 99 (unwrapper regions, correlator start, patch store
bank enable) depend on the protocol of other units and remain reasoned,
not proved.

proofs-2: mutant 99 proved, mutants 21 and 95 still open
---------------------------------------------------------

The three open survivors were taken from the mutation report of
signoff-6, which ran on the same RTL:

======  ========================================================================
mutant  change in the tool's netlist
======  ========================================================================
21      ``unwrapper.sv`` line 559, ``regions[0]`` stuck at 0 on the hold input
        of ``if (start)``, so a clock edge in ``IDLE`` without ``start`` clears it
95      ``correlator.sv`` line 651, ``start`` stuck at 0 as the condition of
        ``if (start)`` for ``tile_zero``, so a tile is also recorded in a cycle
        of ``start``
99      ``patch_store.sv`` line 78, ``address[9]`` stuck at 1 in the enable of
        the second bank of buffer 1, so that bank is enabled with every access
        to the buffer
======  ========================================================================

Mutant 99 is proved with SymbiYosys (``patch_store_m99`` in
``tests/prove_mutants.sh``). The harness instantiates the RTL module and
the patched copy with the same inputs, and it replaces each of the
eight buffer macros by a model of one word at a free address that is
equal in all eight. The model writes under the bit mask and holds
``A_DOUT`` on a write with ``A_REN`` low, as the kit model does. The
assumptions come from *Interface*, Image streams and Where requests
meet, and from *Engine plan*, Patch buffers:

* the run starts in reset, with the registers that have no reset and the
  macro words equal in both copies;
* each buffer is written with beats 0 to 1023 in order, and a reset
  starts every buffer again at beat 0;
* a buffer is read only after its beat 1023 was written and before the
  next write to it, and never in the cycle of a write to it.

=============  ==================  ==================================  ======================
mutant         engine, result      what is proved                      bad input, result
=============  ==================  ==================================  ======================
99             smtbmc k-induction  each capture register equal in the  first bank of buffer 1
               depth 4, passed     cycle after the third edge that     enabled for reads
               in 2 s              follows a read of the watched       only, fails at step 3
                                   address
=============  ==================  ==================================  ======================

The induction needs helper assertions: the address, enable, write and
bank registers and the write data register are equal, the words of the
three other banks are equal, and the changed word is equal while
buffer 1 holds a whole patch or once beat 512 plus the watched address
has been written. The capture registers themselves can differ, because
the mutant also reads the second bank and a read of any other address
gives a free value, so they are compared only where a consumer takes
them. That the correlator and the resampler take the word at the fourth
edge is shown on the netlist by ``buffer_read.py`` and not here.

To see that the harness is not vacuous, it was also run by hand on two
more copies. In the mirror of the mutant the first bank of buffer 1 is
enabled with every access, so beats 512 to 1023 overwrite the first
half, and the changed-word assertion failed in the induction step. In
the other copy the output mux of buffer 1 selects the wrong bank, and
the compare of the capture register failed in the induction step. Both
ended UNKNOWN, which the script counts as a failure. Their
counterexamples lie more than 512 beats from reset, beyond the depth of
the base case, so the committed bad input is the shallower one in the
table.

The two passes of ``tests/prove_mutants.sh`` (the commands of ``make
prove-mutants``, with ``ICB_FORMAL_WORK`` set to a folder of its own)
took 8 to 9 s for the four proofs and 4 to 5 s for their bad inputs,
about 2 s more in each pass than before.

Mutant 95 is not proved. A harness on the RTL correlator alone assumed
``start`` only while ``free`` is high (the loader stages only on
``free`` or ``take`` and commits three edges later, *Engine plan*, Unit
interfaces) and ``take`` only while ``done`` is high, and asserted that
``start`` never comes while the tile results are collected
(``post_state`` is ``POST_TILE``). After Yosys had removed the logic
that the assertion does not read, the harness held 28 registers and no
clock gate, so the single-clock model is exact there. ABC's pdr was
still undecided after 400 s, in its eleventh pass at frame 362, so it
counts as a failure and was not committed. The condition depends on
the last tile's results being collected within the 96-cycle tail that
follows a step sequence of 8,640 cycles, which needs invariants on the
step and tail counters that were not written.

Mutant 21 was not tried. Its change acts only on an edge of the
unwrapper's gated clock while the unwrapper is idle and not started.
Showing that no such edge falls between a start and the push of trailer
word 6 needs the gate modelled with more than one clock, and comparing
``regions`` in two copies needs the other registers and both map
macros of the two copies shown equal as well. Both mutants remain
reasoned, as in the survivors list above.

proofs-3: mutants 21 and 95 proved
----------------------------------

Mutants 21 and 95 are now proved with SymbiYosys as well
(``unwrapper_m21`` and ``correlator_m95`` in ``tests/prove_mutants.sh``),
so all six survivors of the mutation run are proved at module level.
Each harness instantiates the RTL module and the patched copy with the
same inputs.

Both units run on gated clocks. The harnesses model the kit's
``sg13g2_slgcp_1`` as a latch that is open while the clock is low and an
AND gate. Yosys (``formalff -declockgate``) then clocks every gated
register from ``clk`` with the enable of its gate. This is exact for a
latch-based gate, and the script checks that no latch is left. In the
correlator the lag sums sit behind two gates, so the pass runs twice.

======  ==================  ====================================  ==========================
mutant  engine, result      what is proved                        bad input, result
======  ==================  ====================================  ==========================
21      smtbmc k-induction  ``regions`` equal while the           ``regions`` set to 1 at
        depth 3, passed     unwrapper is busy and from ``done``   ``start``, fails at step 2
        in 25 s             until the last trailer word is
                            pushed, every other register equal
95      smtbmc k-induction  ``tile_zero`` equal in every cycle,   tile zero flag recorded
        depth 2, passed     every other register equal            at every ``start``, fails
        in 45 to 51 s                                             at step 1
======  ==================  ====================================  ==========================

In ``IDLE`` the unwrapper's own gate passes an edge only with ``start``
or a map write, because ``busy`` is low there. So mutant 21 differs only
after a map write, and the next ``start`` clears ``regions`` in both
copies. The phase map and the fill queue are replaced by a model whose
reads return a free word, equal in both copies, and whose output holds
between reads. Both copies give the macros the same requests, which the
harness asserts, so only the read data had to be tied. The assumptions
come from *Interface*, Test and Where requests meet, from *Engine plan*,
Unit interfaces and Unwrapper and result stream, and from *Processing
and number formats*, Result record:

* the run starts in reset, with the registers that have no reset equal
  in both copies;
* ``test_mode`` is low;
* the result stream pushes the eight trailer words after ``done``, one
  in each cycle without ``stall``, and word 6 carries ``regions``;
* no map write and no ``start`` arrive from ``done`` until the last
  trailer word is pushed, because stage R of the next patch starts after
  the trailer.

The induction needs helper assertions. The state is a defined one,
``busy`` is high exactly outside ``IDLE``, ``done_q`` is high only while
the unit is busy, and the unwrapper stays in ``IDLE`` through the
trailer. In a run by hand with map writes allowed during the trailer,
the compare of ``regions`` failed in the induction step.

For mutant 95 the correlator has three lanes, as in the engine. The
assumptions come from *Interface*, Test, and from *Engine plan*, Unit
interfaces:

* the run starts in reset, with the registers that have no reset and
  ``tile_zero`` equal in both copies;
* ``test_mode`` is low;
* ``start`` comes only while ``free`` is high, and ``take`` only while
  ``done`` is high.

The helper assertions state the invariants on the step and tail counters
that the pdr attempt of proofs-2 lacked. Whenever ``free`` or ``done`` is
high, the correlator is quiet: no step or tail runs, no lag report is in
the pipeline and no tile result is being collected. In the step of tile
4 the step counter follows the tail count (``base`` is three times the
tail count), and the step ends at tail count 27. The report pipeline
empties stage by stage from tail count 28 to 34. From then on, the tail
count plus the edges still needed to collect the tile results is at most
94, the count at which ``done`` rises. So ``start`` never meets
``POST_TILE``.

The adders and multipliers of the lanes, the lane tree and the squarer
are cut in both copies and driven by free values, which are assumed
equal in both copies whenever their operands are. A cut only adds
behaviour, so the proof covers the RTL, but the equal-result assumption
is a model of that logic and not a rule of the specification. Without
the cuts the induction on the equal registers alone did not end within
5 minutes with yices or z3. The counterexample of the bad input starts
the correlator in the reset cycle, which the harness allows because
``free`` is high in reset. In a run by hand without the assumption on
``start``, the helper assertions failed in the induction step.

The two passes of ``tests/prove_mutants.sh`` now take about 85 s for the
six proofs and about 22 s for their bad inputs on an idle machine. The
correlator's proof took 74 s beside a flow run of 8 threads, so the
script now allows 300 s for each proof instead of 120 s.
