Engine plan
===========

The interferometric coregistration and bathymetry engine takes focused
complex images from the two receive arrays of a sonar (A and B) in
patches of 32 range pixels by 64 azimuth lines. For each patch pair it
finds the fine offset of B against A, resamples B onto A, forms the
interferogram and returns coherence and unwrapped phase on a 32-bit
result stream. The module is ``icb_engine``. It is implemented flat on
IHP SG13G2 at 118 MHz, with ten SRAM macros of the kit and about 32,000
standard cells.

The ports and registers are specified in *Interface*, and every
computation in *Processing and number formats*. This chapter covers the
units, the memories, the schedule to the cycle, and the floorplan and
clocking that follow from them.

Units and data flow
-------------------

==================  ==========  ===================================================
unit                clock       function
==================  ==========  ===================================================
``patch_loader``    core        accepts both image streams, writes the free buffer
                                of each array, tracks buffer ownership, stages the
                                configuration and starts each patch
``patch_store``     core        one per array: four ``sram_512x64``, an address
                    (x2)        register and a 64-bit capture register per buffer,
                                the bank mux ahead of each capture register
``correlator``      core        ``LANES`` x ``corr_lane``, lag sums, the squared
                                magnitude table, peak pick, ``subpixel_fit``
                                and the patch offset
``resampler``       core        range filter, a line buffer of four filtered lines
                                in registers, azimuth filter, one pixel pair a
                                cycle to the interferogram
``interferogram``   core        products, 2 by 2 multilook, ``cordic_vector``,
                                coherence divider, phase map writes
``unwrapper``       core        residues, branch cuts, flood fill and sweep, on the
                                phase map and queue macros
``result_stream``   core        result FIFO, trailer, ``res_*``
``ahb_regs``        hclk        AHB-Lite slave, configuration and status,
                                enable and status crossings
``pass_pipe``       pass        two 129-bit stages of the receive front end
==================  ==========  ===================================================

The wrappers ``sram_512x64``, ``sram_2p_512x16``, ``clock_gate``,
``cdc_sync`` and ``reset_sync`` hold the macros, the kit's clock-gate
cell and the synchronizers.

Memories
--------

=====================  ====================================  =====  ====================================
use                    macro                                 count  organization
=====================  ====================================  =====  ====================================
image buffers A and B  ``RM_IHPSG13_1P_512x64_c2_bm_bist``   8      per array: buffers 0 and 1, each of
                       (784.48 x 191.34 um)                         bank 0 (lines 0 to 31) and bank 1
                                                                    (lines 32 to 63)
phase map              ``RM_IHPSG13_2P_512x16_c2_bm_bist``   1      one word per cell
                       (402.61 x 219.77 um)
fill queue             ``RM_IHPSG13_2P_512x16_c2_bm_bist``   1      residue list, then the fill queue:
                                                                    cell in ``[8:0]``, ``k`` in
                                                                    ``[15:9]``
=====================  ====================================  =====  ====================================

The 1024 x 64 macro of the earlier memory release is withdrawn and is
never instantiated. The BIST inputs of every macro are tied inactive,
and ``A_DLY`` and ``B_DLY`` are tied to 1.

Buffer read path
~~~~~~~~~~~~~~~~

A read of a patch buffer takes exactly three cycles from the address
register to the register of the consumer, as before the release:

#. The address register drives the macro pins, and the macro samples
   them at the end of the cycle.
#. The macro access runs through the bank mux into the capture
   register of the buffer. The bank select is the address bit 9 of the
   previous cycle, held in a register beside the address.
#. The buffer select picks one of the two capture registers into the
   row registers of the correlator or the tap registers of the
   resampler.

The two banks of a buffer face each other across a pin channel, so the
bank mux and the capture register sit between their pins.

Phase map and queue
~~~~~~~~~~~~~~~~~~~

During the interferogram the phase map is written once per cell. The
unwrapper then owns both 2P macros. During the fill, port A of the map
reads the neighbor under examination and port B reads the word of the
next cell to be processed. The visited flags are kept in a 512-bit
register array beside the fill logic, so no map write is needed during
the fill and no read meets a write on one address. The neighbor read
stays unregistered: the map output drives the mask, cut and visited
check, which sets the visited flag at the next edge. The neighbor's
phase is registered there too, and the queue entry, with its ``k`` from
the wrapped-difference compare, is written one edge later. A fetch of
the queue slot that is being written takes the entry from that
register, and a cell queued into an empty queue goes straight into the
head register, so the slot rules below hold unchanged.

Schedule
--------

Three stages work on consecutive patches: the correlator (stage C),
the resampler with the interferogram (stage R), and the unwrapper with
the trailer (stage U). A patch passes C, R and U in order. Stage R of a
patch waits until stage U of the previous patch has finished its
trailer, because both use the phase map. The correlator of the next
patch runs meanwhile on the other buffer of each array.

The stage lengths are fixed, except for the unwrapper:

==============  ===================================================
stage           cycles
==============  ===================================================
C               ``T_C = 13 + 320 * ceil(80 / LANES) + 96``
                (6,509 with four lanes)
R               ``T_R = 2,176``
U               ``T_U = 1 + 513 + T_cut + T_sweep``, from the data
==============  ===================================================

Stage R and stage U stop in every cycle in which the result FIFO holds
eight words or more, which happens only when ``res_ready`` is low.

Cycle rules
~~~~~~~~~~~

Edges are rising edges of ``core_clk``. A beat is accepted at an edge
when ``valid`` and ``ready`` were both high in the cycle before it.
With the engine enabled throughout and ``res_ready`` held high, the
schedule of patch pair ``n`` is:

======================================  ========================================================
event                                   edge
======================================  ========================================================
last beat of the pair                   ``L(n)``, the later of the two arrays' last beats
configuration staged                    ``G(n) = max(L(n) + 2, S_R(n-1))``
stage C starts                          ``S_C(n) = G(n) + 3``
stage C done                            ``E_C(n) = S_C(n) + T_C``
stage R starts, correlator freed        ``S_R(n) = max(E_C(n), E_U(n-1) + 8)``
stage R done, buffers released          ``E_R(n) = S_R(n) + T_R``
stage U starts                          ``S_U(n) = E_R(n)``
stage U done                            ``E_U(n) = S_U(n) + T_U(n)``
trailer words pushed                    ``E_U(n) + 1`` to ``E_U(n) + 8``
last record word transferred            ``W(n) = E_U(n) + 9``
======================================  ========================================================

The latency of a patch is ``W(n) - L(n)``. Terms of patch ``-1`` are
taken as minus infinity. Beats of pair ``n + 2`` go into the buffers of
pair ``n``, and the first of them can be accepted at ``E_R(n) + 1``.
Each array fills its two buffers independently, so one array can run
up to a pair ahead of the other.

The staging edge also needs the synchronized enable. The configuration
is copied at ``G(n)`` and committed at ``G(n) + 3`` only if the
synchronized enable was high at ``G(n) + 1``, ``G(n) + 2`` and
``G(n) + 3``. Otherwise the copy is discarded, the pair stays in its
buffers and staging is tried again at the next edge with the enable
high. Each stage keeps its own copy of the fields that it uses and
hands the copy on with the patch, so a new copy never changes a patch
in flight.

Unwrapper cycles
~~~~~~~~~~~~~~~~

The unwrapper spends one cycle clearing the visited flags and 513
cycles scanning the map for residues (one read a cycle, and one cycle
for the last loop).

In the cut phase each pair costs two cycles to fetch its ends from the
queue, plus one cycle for each cut cell written. The odd last residue
costs one cycle plus its cells. When ``CUT_CAP`` stops the phase, no
further cycle is spent. A pair or odd last residue that is fetched
after the count has reached the limit still costs its fetch cycles,
and the phase then ends. ``T_cut`` is the sum.

The sweep counts slots from 0. Let ``t`` be the next free slot. For
each cell ``s`` in index order:

* a visited cell takes one slot (``t = t + 1``);
* an unvisited cell takes two slots, read and decision
  (``t = t + 2``). A masked or cut cell is reported in the decision
  slot. A seed is reported too, and its fill starts.

In a fill, cell ``c`` is processed from slot ``P(c)``. The seed has
``P = t``, the slot after its decision. Neighbor ``j`` (0 to 3) of
``c`` is read in slot ``P(c) + j`` and examined in slot
``P(c) + j + 1``, and a neighbor that is queued there has
``Q(n) = P(c) + j + 1``. The next cell processed has
``P(next) = max(P(c) + 4, Q(next) + 1)``. When the queue is empty after
the examination of neighbor 3 of ``c``, the sweep goes on with
``t = P(c) + 5``. ``T_sweep`` is the value of ``t`` after cell 511.

Unit interfaces
---------------

Every core unit has ``clk`` (``core_clk``), ``rst_n`` (the synchronized
core reset, active low) and ``test_mode``. A pulse is high for one
cycle. An event "at edge E" is signalled by a pulse or level that is
high in the cycle that ends with edge E, so the receiving register
samples it at E. For example, ``start`` of the correlator is high in
the cycle before ``S_C``, and ``done`` of the correlator is high in
every cycle from the one before ``E_C`` until ``take`` is sampled.

The handshakes of the schedule are:

* the loader may stage at an edge when the correlator's ``free`` or its
  ``take`` is high in the cycle before it;
* stage R starts (``take``) at an edge when the correlator's ``done`` and
  ``map_free`` are high in the cycle before it;
* ``map_free`` is high from the cycle before ``E_U + 8`` of the last
  patch, and while no patch has reached stage U;
* the resampler pulses ``release`` and the unwrapper's ``start`` at
  ``E_R``, and the unwrapper pulses ``done`` at ``E_U``;
* the result FIFO shows a word pushed at edge ``p`` on ``res_data`` in
  the next cycle, so with ``res_ready`` high it is transferred at
  ``p + 1``.

Patch buffers
~~~~~~~~~~~~~

``patch_store`` (one per array):

=====================  =====  ==================================================
port                   dir    meaning
=====================  =====  ==================================================
``wr_en``              in     write request this cycle
``wr_buf``             in     buffer of the write
``wr_addr[9:0]``       in     word address (beat number)
``wr_data[63:0]``      in     beat
``cor_rd_en``          in     correlator read request this cycle
``cor_buf``            in     buffer of the correlator
``cor_addr[9:0]``      in     word address
``res_rd_en``          in     resampler read request this cycle
``res_buf``            in     buffer of the resampler
``res_addr[9:0]``      in     word address
``cap_data0[63:0]``    out    capture register of buffer 0
``cap_data1[63:0]``    out    capture register of buffer 1
=====================  =====  ==================================================

A request in cycle ``t`` is taken into the buffer's address register
at edge ``t + 1``. The word is in the capture register after edge
``t + 3``, and the consumer takes it into its own register at edge
``t + 4`` through its buffer select. The schedule gives each buffer one
user at a time: the loader while it fills, then the correlator, then
the resampler.

Loader and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

``patch_loader`` drives the stream ``ready`` outputs and the write
ports of both stores. It also starts stage C:

=====================  =====  ==================================================
port                   dir    meaning
=====================  =====  ==================================================
``en_sync``            in     synchronized enable
``cfg_fit``            in     ``FIT`` register (hclk domain, held while enabled)
``cfg_phase[11:0]``    in     ``PHASE_OFFSET``
``cfg_cut_cap[10:0]``  in     ``CUT_CAP``
``cor_free``           in     the correlator can take a patch
``cor_start``          out    pulse at the commit edge
``cor_buf``            out    buffer of the pair (held)
``cor_cfg_fit``        out    copies handed with the patch (held until the next
``cor_cfg_phase``             start)
``cor_cfg_cut_cap``
``cor_seq[31:0]``      out    sequence number of the patch
``release``            in     pulse: stage R is done with buffer ``release_buf``
``release_buf``        in
``busy``               out    a copy is staged
=====================  =====  ==================================================

Correlator
~~~~~~~~~~

===========================  =====  ===============================================
port                         dir    meaning
===========================  =====  ===============================================
``start``, ``start_buf``     in     from the loader, with its copies and sequence
``cfg_fit`` ...
``a_rd_en``, ``a_addr``      out    read requests to both stores (buffer
``b_rd_en``, ``b_addr``             ``start_buf``)
``a_word[63:0]``             in     selected capture register of A
``b_word[63:0]``             in     selected capture register of B
``free``                     out    high when no patch is held
``done``                     out    high from ``E_C`` until ``take``
``take``                     in     pulse: stage R starts with this patch
``offset_x``, ``offset_y``   out    ``OX``, ``OY`` (signed 16 bits)
``tile_edge[3:0]`` ...       out    trailer fields 2 and 7, and the patch's copies
===========================  =====  ===============================================

``corr_lane`` forms one complex product a cycle and keeps five complex
accumulators, one for each ``dx``. Step ``(tile, dy, row)`` takes
``ceil(80 / LANES)`` cycles. Product ``k`` of a step (``k = 16*(dx+2) +
pixel``) goes to lane ``k % LANES`` in cycle ``k / LANES`` of the step.
``subpixel_fit`` takes three magnitudes and returns the fraction.

Resampler and interferogram
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler starts stage R with ``take`` to the correlator, reads
both buffers, and streams pixel pairs to the interferogram in raster
order (line 0 to 63, range 0 to 31), with the mask bit of each pixel.
It counts the stage length, pulses ``release`` at ``E_R`` and starts
the unwrapper. The interferogram writes each cell to the map and pushes
coherence words to the result FIFO. Both units stop while ``stall`` is
high.

Unwrapper and result stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unwrapper owns both 2P macros and takes the interferogram's map
writes while it is idle. It pushes phase words to the result FIFO and,
at ``E_U``, pulses ``done`` with its trailer fields. The result stream
then pushes the eight trailer words, one a cycle. Its FIFO is 16 words
deep with a registered output, and ``stall`` is high while it holds
eight words or more.

Clocking and reset
------------------

``core_clk`` clocks every unit but ``ahb_regs`` and ``pass_pipe``. The
clock gates (``clock_gate``, the kit's ``sg13g2_slgcp_1``) stop the
correlator lanes, the resampler, the interferogram and the unwrapper
when idle or stalled, and the pass-through data stages when no beat is
valid. Since release 1.2 they also stop, outside their load cycles, the
result FIFO's words and output register, the stores' address, capture
and write registers, the loader, the patch registers at the top and the
status handshake of ``ahb_regs`` on the core side (see Power).
``test_mode`` enables every gate.

``core_rst_n`` is released through ``reset_sync`` (two stages, bypassed
in ``test_mode``). ``hresetn`` and ``pass_rst_n`` come from their
sources already released on an edge of their clocks, and their own
registers take them without a synchronizer. The enable crosses to the
core through ``cdc_sync``. The configuration registers cross as held
data, qualified by the staging check above. Status crosses to hclk as
held data with a toggle handshake. Its core side (the request, the held
busy and record count, and the acknowledge synchronizer) is reset by
``hresetn`` through a second ``reset_sync`` in ``core_clk``, together
with its hclk side, and never by the core reset. It loads new held data
only when the acknowledge has returned, so the held data never change
while the hclk side may capture them. The core reset clears the record
count between edges, so a register that sampled the count as it
cleared could hold bits of the count before and after. The count
therefore passes two registers of the handshake's reset domain at
successive edges, and a load takes the second only while both agree.

In ``shift`` mode every clock runs at 25 MHz from its own port. Chains
0 to 7 are on ``core_clk``, chain 8 on ``hclk`` and chain 9 on
``pass_clk``.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree, built after placement. The ``core_clk``
tree is an H-tree whose root stands at the centre of its registers,
which is close to the die centre, and it is fed from the port on the
south edge. Every buffer and clock gate drives at most eight loads,
because the library's fanout limit of 8 binds clock nets too.

The macro clock pins may lead the mean arrival at the registers of
their unit by at most 0.3 ns (0.5 ns at the map's read port), which
gives the read path from the macro into the capture register that much
more time. The address and write paths into the macros have several
nanoseconds to spare, so they pay for it. The tree stage estimates
clock wires at 0.5 ohm/um and 0.14 fF/um, the values that fit the
extracted arrivals of routed clock nets. The platform's estimate has
five times the resistance, and a tree balanced on it came out with the
branches of long wires early and the ungated registers late. The tree
builder balances each gated branch on its own, so after it has run the
flow (``flow/cts_balance.tcl``) puts buffers ahead of every clock gate
whose registers arrive more than 0.1 ns before the mean, and moves each
buffer macro's clock pin up its branch to lead its unit's registers by
about 0.15 ns, and the map's read port by about 0.35 ns. Timing repair
follows. The skew of the registers of one clock (latest minus earliest
arrival) should stay within 0.35 ns at each
corner, about 4% of the period. Sign-off holds the registers on port
paths within 0.5 ns of their clock's mean (0.6 ns on ``hclk``, 3% of
its period), the bar for a block with macros. ``make cts`` measures both with
``flow/clock_report.tcl``.

Power
-----

Release 1.1 draws 68.2 mW on the workload at the typical corner (run
release-3, runs/power.rst, power-1). A third of it goes to the clock
trees (23.1 mW), 28.7% to register clock pins (19.6 mW) and 13.2% to
the eight image buffer macros (9.0 mW). The logic, its buffers and the
register data take the remaining 24%. Release 1.2 must draw at most
58.0 mW, 15% less, with the same function, cycle schedule, outline and
timing margins, and aims at 54.6 mW, 20% less.

Levers
~~~~~~

Each lever was judged from power-1 before any run. The saving is the
share of release-3's 68.2 mW that it should remove.

==========================================  ===================================  =========  ==============
lever                                       what it acts on (power-1)            expected   in release 1.2
==========================================  ===================================  =========  ==============
gate the free-running registers             1,542 ``core_clk`` registers,         8 mW       yes
                                            7.6 mW, clocked at every edge,        (12%)
                                            and about 190 leaf buffers above
                                            the gates at 13 uW each
smaller clock buffers, no dummy loads       1,322 dummy loads (1.6 mW), leaf      6 mW       yes
                                            ``sg13g2_buf_8`` for eight            (9%)
                                            registers, ``sg13g2_buf_16`` in the
                                            trunks
line buffer as addressed memory             ``resample.lines`` and                3 mW       no
                                            ``ifg.line_delay``, 4,585 bits,       (4%)
                                            4.0 mW
finer gates on registers that load          lag sums, CORDIC and divider          1 mW       no
unchanged values                            stages under unit gates open 10 to    (1.5%)
                                            21% of the time
operand isolation of the correlator         correlator logic 4.7 mW, lanes        0.7 mW     no
lanes and interferogram multipliers         busy 84% of the time                  (1%)
interferogram in two wings                  logic of ``ifg`` 2.1 mW               none       no
drive-strength recovery on slack            logic and data buffers, 10.7 mW       0.5 mW     no
                                                                                  (0.7%)
==========================================  ===================================  =========  ==============

Registers that are clocked at every edge but load rarely cost 5.09 uW
each in their clock pin alone (21.6 fJ an edge). The largest group is
the result FIFO's word store (512 bits, 2.6 mW), written only on a push,
and after it come the capture, write and address registers of the two
stores, the loader's sequence and address registers and the top-level
patch registers. Each group goes behind a clock gate whose enable is
the group's own load condition, so no register loads in a cycle in
which it did not load before. A gate with 16 or more registers pays for
itself several times. The leaf buffers that fed these registers at the
full rate stop with them. The correlator's control, tile, mean and fit
registers (about 300, 1.2 mW) stay on the free clock, because their
gates left the mean offsets unknown in the four-state simulation after
reset (*Design review*, R25).

The tree builder put ``sg13g2_buf_16`` in the trunks and
``sg13g2_buf_8`` at the leaves, and added dummy loads to balance its
branches. A leaf drives at most eight register clock pins and about
40 um of wire, which ``sg13g2_buf_4`` drives with a slew well under the
limit. The trunks take ``sg13g2_buf_8`` with ``sg13g2_buf_16`` only at
the root, and the dummy loads are left out, since the flow balances
the gated branches itself afterwards. The cost is insertion delay,
which the port budgets follow, and the skew that the tree builder
leaves.

The line buffer is a shift chain of 48 words of 64 bits in the
resampler and 16 of 103 bits in the interferogram, all of whose bits
move at every shift. Written as addressed storage, only one word would
load, but each of the eight read taps would need a 16-way multiplexer
of its width, about 9,000 cells, 11% more logic in an outline fixed at
52% utilization, and those multiplexers would take back part of the
3 mW. It stays a shift chain. The lag sums and the CORDIC and divider
stages already sit behind gates that follow their valid cycles (open
10 to 21% of the time), so finer gates would save little. The
correlator lanes work in 84% of the cycles, so isolating their
operands in the rest would save at most 0.7 mW, and the interferogram's
multipliers take their operands from gated registers, which do not
change while the unit idles. Placing the interferogram in two wings
would lengthen its data wires and add switching power rather than
remove it. Downsizing cells on paths with slack would take margin that
the slow corner needs (+0.049 ns on release-3) for about 0.5 mW.

Review against the schedule and the modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new gates were checked against the cases below before the flow
ran. Each finding is a row of *Design review* (R22 to R28).

- Scan shift: every gate has ``test_mode`` on its test enable, so in
  ``shift`` mode each gated register is clocked at every edge and its
  chain shifts as before. The chains are flushed end to end on the
  final database.
- Reset in the middle of a patch: resets stay asynchronous and need no
  clock. Registers without a reset behind a new gate keep their last
  value until their next load, as they would have with their old load
  condition.
- Configuration writes while running: configuration is still copied
  only at a staging edge, and the loader's gate opens only at that
  edge or while the loader is busy.
- Stalls on the image streams: the loader's fill gate opens on an
  accepted beat or a release, so a stalled stream leaves it closed.
- Stalls on the result stream: ``res_ready`` now reaches the enables of
  the FIFO's word gates, its control gate and its output gate, so the
  port's input budget ends at a gate's enable pin instead of a
  register's data pin. Sign-off times that path like any other.

Floorplan
---------

The core area is the standard-cell area of the synthesized netlist with
scan flops, plus the 1,377,780 um2 of the ten macros, divided by the
starting utilization of 0.52. With the plan's estimate of 0.78 mm2 of
cells the core is about 4.15 mm2, 2,410 by 1,720 um at a width to height
ratio of 1.4. The outline is fixed from the measured area at RTL freeze.

The eight buffer macros stand in a west column (A) and an east column
(B), each of four macros. The two banks of a buffer face each other
across a pin channel of about 90 um (bank 0 unflipped, bank 1 mirrored
about the x axis), so bit ``i`` of both banks lines up across the
channel with its bank mux and capture register between them. The read
buses leave the channels towards the centre, where the loader, the
correlator and the resampler stand. The two 2P macros stand in the
south band, pins facing, with the unwrapper between them. The
pass-through crosses the south band: stage 1 by the west edge and stage
2 by the east edge, with a full pass_clk period between them.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

The pass-through pins and both stages are placed by script ahead of
global placement (``flow/pass_stages.tcl``), and kept FIRM through
placement, the clock tree and routing. They are placed after the rows
are cut at the macros, because the row cutter leaves a row that holds a
placed cell whole, and its supply rails would then cross the map
macros. Each bit has one
row of the south band, the same row at both edges, so its crossing runs
straight along the row from stage 1 to stage 2.

The band is derived from the pins and the rows. The west and east pins
take the core edge from its bottom (y 11.34 um) to the top of the phase
map (y 582.65 um), which holds 151 rows of 3.78 um. The 131 west slots
(128 data bits, the valid, ``pass_clk`` and ``pass_rst_n``) are centred
in it, in rows 10 to 140 (y 49.14 to 548.10 um), from the bottom:

=========  ==========================  ==========================
rows       west edge                   east edge
=========  ==========================  ==========================
10 to 73   ``pass_in_data[0:63]``      ``pass_out_data[0:63]``
74         ``pass_in_valid``           ``pass_out_valid``
75         ``pass_clk``                (stage 2 clock gate)
76         ``pass_rst_n``              none
77 to 140  ``pass_in_data[64:127]``    ``pass_out_data[64:127]``
=========  ==========================  ==========================

Each pin sits on the Metal3 track 2.10 um above its row's bottom. Each
register stands in the row of its own pin, and the clock gate of each
stage in the ``pass_clk`` row. A lane of 19.2 um (40 sites) at the core
edge is left for the port buffer of each row, the shared tie cells and
the leaf clock buffers, so stage 1 starts at x 29.28 um and stage 2
ends at x 2,866.56 um. A register is 16.8 um wide (17.28 um at drive
2), so every stage register lies within 36.5 um of its edge. The plan's
band is 40 um from the core edge (``ICB_PASS_BAND``), which leaves room
for a register to be resized, and the placed check fails if a stage
register lies farther in, or outside the row of its pin.

The crossing takes 128 of the 1,179 horizontal tracks that Metal3 and
Metal5 each have across the 495 um of the band. The phase map
and fill queue block Metal1 to Metal4 between x 1,246 and 1,649 um, so
the bits route over them on Metal5 or around them. The stage 2
registers are the output registers, so the east pins are driven from
the east lane, and the 2.6 mm crossing lies inside the 10 ns between
the stages instead of inside the chip's output budget.

Image pins are on the north edge (A in the west half, B in the east
half), the result stream, AHB-Lite, clocks, resets and test ports on
the south edge, ``pass_in_*`` on the west edge and ``pass_out_*`` on
the east edge. Signals use Metal1 to TopMetal1. The power grid uses
Metal1 rails, Metal5 straps and TopMetal1 straps, and TopMetal2 is left
to the chip.

Spare cells
~~~~~~~~~~~

Spare cells are placed for a later change in the metal layers only. A
cluster of twelve logic cells and four ties stands at each point of a grid of 7 columns by
5 rows over the core, 411 by 411 um apart, in the free row span nearest
the point, clear of the macros by 12 um (``flow/spare_cells.tcl``, ahead
of global placement):

=====================  =====  ===================================
cell                   count  use
=====================  =====  ===================================
``sg13g2_inv_2``           1  inversion
``sg13g2_nand2_2``         1  gates
``sg13g2_nor2_2``          1
``sg13g2_and2_2``          1
``sg13g2_a21oi_2``         1
``sg13g2_o21ai_1``         1
``sg13g2_xor2_1``          1
``sg13g2_mux2_2``          1  select
``sg13g2_buf_4``           1  buffering, delay
``sg13g2_buf_8``           1
``sg13g2_dfrbpq_1``        2  registers
``sg13g2_tielo``           4  ties of the cluster
=====================  =====  ===================================

The 35 clusters hold 420 logic cells, 0.5% of the logic cells, and 140
tie cells. Every input is tied low by the cluster's own ties, at most
eight pins each, so the flip-flops sit in reset with their clock low.
The outputs are left open. The cells are FIRM and marked do not touch,
so placement, buffer removal, repair and the tie sharing leave them as
placed, and they are plain flip-flops, which the scan swap and stitch do
not take. Every spare cell's name begins with ``spare_``, followed by
the cluster's column and row (``spare_3_2_mux2``).
