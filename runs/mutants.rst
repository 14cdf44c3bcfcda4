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
