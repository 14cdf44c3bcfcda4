Interface
=========

You connect the engine to two image sources, a result receiver, an
AHB-Lite master on the fabric clock and the raw element bus of the
receive front end. This chapter specifies what is seen at the ports
and registers. The number formats and the result record are defined in
*Processing and number formats*.

Ports
-----

====================  ====  =====  ==========  ============================================
port                  dir   width  clock       function
====================  ====  =====  ==========  ============================================
``core_clk``          in    1                  processing clock, 118 MHz
``core_rst_n``        in    1      async       core reset, active low
``img_a_valid``       in    1      core_clk    array A beat valid
``img_a_ready``       out   1      core_clk    array A beat accepted
``img_a_data``        in    64     core_clk    two pixels of array A
``img_b_valid``       in    1      core_clk    array B beat valid
``img_b_ready``       out   1      core_clk    array B beat accepted
``img_b_data``        in    64     core_clk    two pixels of array B
``res_valid``         out   1      core_clk    result word valid
``res_ready``         in    1      core_clk    result word accepted
``res_data``          out   32     core_clk    result word
``hclk``              in    1                  fabric clock, 50 MHz
``hresetn``           in    1      hclk        AHB reset, active low, released on an hclk edge
``hsel``              in    1      hclk        slave select
``haddr``             in    12     hclk        byte address
``htrans``            in    2      hclk        transfer type
``hwrite``            in    1      hclk        write
``hsize``             in    3      hclk        transfer size
``hwdata``            in    32     hclk        write data
``hready``            in    1      hclk        bus ready
``hreadyout``         out   1      hclk        slave ready
``hrdata``            out   32     hclk        read data
``hresp``             out   1      hclk        0 OKAY, 1 ERROR
``pass_clk``          in    1                  front-end clock, 100 MHz
``pass_rst_n``        in    1      pass_clk    pass-through reset, active low, released on a
                                               pass_clk edge
``pass_in_valid``     in    1      pass_clk    raw element bus valid
``pass_in_data``      in    128    pass_clk    raw element bus
``pass_out_valid``    out   1      pass_clk    valid, two cycles later
``pass_out_data``     out   128    pass_clk    data, two cycles later
``scan_en``           in    1                  scan shift enable, 0 in functional mode
``test_mode``         in    1                  test mode, 0 in functional mode
``scan_in``           in    10                 scan chain inputs
``scan_out``          out   10                 scan chain outputs
====================  ====  =====  ==========  ============================================

All outputs are driven from registers. No input reaches an output
through logic alone.

Image streams
-------------

Each image stream carries one patch as 1,024 beats in beat order, then
the next patch. A beat is transferred at a rising edge of ``core_clk``
when ``valid`` and ``ready`` are both high. A source must hold
``valid`` and the data until the beat is transferred. No port marks the
first beat of a patch: patches are framed by counting.

``ready`` is high when the core is out of reset, the engine is enabled
(``CTRL.ENABLE`` as seen through the synchronizer) and the array has a
free buffer. Each array has two buffers, so a source can run one patch
ahead of the processing and one array can run up to a patch ahead of
the other. A buffer is freed when stage R of its patch ends.

The two streams are paired by order: the n-th patch of A is processed
with the n-th patch of B.

Result stream
-------------

Each patch gives one record of 648 words: 128 coherence words, 512
phase words and 8 trailer words, in patch order. A word is transferred
when ``res_valid`` and ``res_ready`` are both high. ``res_valid`` stays
high, with the word unchanged, until the word is transferred. The
engine can be stopped at any word by holding ``res_ready`` low, and it
then stops its resampler, interferogram and unwrapper until the result
FIFO drains.

Latency
-------

The latency of a patch is counted in ``core_clk`` cycles from the edge
at which the later of its two last beats is accepted to the edge at
which the last word of its record is transferred. With the engine
enabled and ``res_ready`` held high it is exactly as the schedule in
*Engine plan* gives, and the reference model computes it for every
patch, including the data-dependent fill. With ``res_ready`` low at
times, the latency is only longer.

Registers
---------

The slave decodes ``haddr[11:0]``. Only 32-bit transfers to aligned
addresses are supported.

==========  ================  ======  ===========  ==========================================
address     register          access  reset        fields
==========  ================  ======  ===========  ==========================================
0x000       ``CTRL``          RW      0            ``[0]`` ENABLE
0x004       ``CUT_CAP``       RW      0x400        ``[10:0]`` limit of cut cells a patch
0x008       ``PHASE_OFFSET``  RW      0            ``[11:0]`` phase subtracted from every
                                                   cell, 2 pi = 4,096
0x00C       ``FIT``           RW      1            ``[0]`` sub-pixel fit enable
0x010       ``STATUS``        RO      0x0000_0001  ``[0]`` BUSY, ``[31:16]`` records
                                                   completed since the core reset
0x014       ``ID``            RO      0x1CB0_0001  block identifier
==========  ================  ======  ===========  ==========================================

Unused bits read as 0 and are ignored on writes.

Transfers
~~~~~~~~~

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. ``IDLE`` and ``BUSY`` transfers get a zero-wait
OKAY and have no effect. A taken transfer gets one of two responses in
its data phase:

* OKAY with no wait state. A read returns its data in this cycle, and a
  write takes ``hwdata`` in this cycle.
* ERROR in two cycles: ``hreadyout`` low and ``hresp`` high, then both
  high. A write that gets ERROR changes nothing.

A transfer gets ERROR when:

* its address is not one of the six registers, ``haddr[1:0]`` is not 0,
  or ``hsize`` is not 2;
* it writes ``STATUS`` or ``ID``;
* it writes ``CUT_CAP``, ``PHASE_OFFSET`` or ``FIT`` while ``ENABLE`` is
  1 or ``STATUS.BUSY`` is 1.

Every decision includes the write that is still in its data phase. A
read right after a write to the same register returns the new value,
and a configuration write right after a write that sets ``ENABLE`` gets
ERROR, with no idle cycle between them in either case.

Configuration
~~~~~~~~~~~~~

``CTRL.ENABLE`` can be written at any time. The configuration registers
can only be written while the engine is disabled and idle, so the core
reads them as held data. A write of ``CUT_CAP`` above 1,024 is stored
as written and acts as 1,024.

The core takes a copy of the configuration as it stages each patch and
commits it three cycles later, only if the enable was still high (see
*Engine plan*). Every stage keeps the copy of its patch, so a patch
runs to the end on the configuration it started with, whatever
happens to the registers.

Status
~~~~~~

The core is busy while a copy is staged, a patch is in any stage, a
trailer is being written or the result FIFO holds a word. Patches that
are only partly loaded do not count. A record counts as completed when
its last trailer word enters the result FIFO.

The core sends its status to the hclk domain whenever the previous
transfer has been acknowledged, so a new value arrives within about
90 ns. The record count is first sampled at two successive ``core_clk``
edges, and a transfer starts only while both samples agree, so a count
that has just changed waits two cycles. A ``STATUS`` read shows the
core as it was at most two status transfers earlier (about 180 ns),
and the record count up to two cycles before that. ``STATUS.BUSY``
reads 1:

* from ``hresetn`` until the second status transfer after the release
  completes;
* after every write that changes ``ENABLE``, until the second status
  transfer after that write completes, because the first may carry a
  status sampled before the change;
* while the last status received is busy.

``STATUS[31:16]`` reads 0 from ``hresetn`` until the first status
transfer completes. The record count is cleared only by the core reset.

Software that wants to change the configuration writes ``ENABLE`` to 0
and polls ``STATUS`` until ``BUSY`` is 0. A patch that started around
the disable, whether the disable came from ``ENABLE`` or from
``hresetn``, keeps ``BUSY`` at 1 until its record is out.

Where requests meet
-------------------

================================================  ==============================================
case                                              outcome
================================================  ==============================================
AHB write in its data phase and the next          the next transfer sees the written value (read
transfer's address phase                          data, ERROR decision)
Disable while a patch is staged                   the copy is discarded and the patch does not
                                                  start; it starts when the engine is enabled
                                                  again
Disable while a patch is in a stage               the patch and every patch already started
                                                  finish and deliver their records
``hresetn`` while the core stages a patch         as a disable: the copy, which may be torn, is
                                                  discarded
Both image streams deliver their last beats at    the pair is complete at that edge; the order
one edge                                          is free
Buffer fill and buffer read                       never on one buffer: the schedule gives each
                                                  buffer to one user at a time
Interferogram and unwrapper on the phase map      never together: stage R of a patch starts
                                                  after stage U of the previous one
Coherence, phase and trailer words                pushed in record order; stage R of the next
                                                  patch starts after the trailer
Status transfer and a change of ``ENABLE``        ``BUSY`` is held until the second transfer
                                                  after the change
Status transfer and ``hresetn``                   both sides of the transfer restart; ``BUSY``
                                                  is held until the second transfer after the
                                                  release
Status transfer and ``core_rst_n``                the transfer completes with the status held
                                                  before the reset; a later transfer carries
                                                  the core after it; a count sampled as the
                                                  reset clears it is never sent
================================================  ==============================================

Resets
------

Each reset is asserted asynchronously and active low. A port never
accepts a transfer while the logic behind it is in reset.

``core_rst_n`` clears the core: every partly loaded patch, every patch
in a stage, the result FIFO and the sequence number. The core leaves
reset two ``core_clk`` edges after the release, and ``img_*_ready`` and
``res_valid`` stay low until then. ``ready`` rises again once the
enable has crossed, two more edges later. The record in progress is
abandoned. After a core reset both image sources must restart at beat
0 of a new patch and the result receiver at word 0 of a new record,
whatever was in flight, because no port marks the start of a patch or
record. The hclk registers and the core side of the status transfer
keep their values, so a transfer in progress completes with the status
held before the reset, and the next transfers carry the count before
the reset or 0, never a mix of the two. The minimum length is two
``core_clk`` cycles.

``hresetn`` returns ``CTRL`` and the configuration registers to their
reset values and restarts the status transfer on both sides, the core
side through a reset synchronizer in ``core_clk``. The core sees only a
disable: patches already started finish on their copies and their
records are delivered, and no new patch starts until software writes
the configuration and sets ``ENABLE`` again. A partly loaded patch
stays in its buffer and loading resumes after the enable. The first
transfer after the release is taken. The minimum length is two
``core_clk`` cycles.

``pass_rst_n`` clears the valid bits of both pass-through stages. The
data registers keep their contents. A beat presented in the first cycle
after the release is passed. The minimum length is one ``pass_clk``
cycle.

The resets are independent, and any combination can be asserted
together.

Pass-through
------------

The raw element bus of the receive front end crosses the block from
west to east through two of that block's pipeline stages.
``pass_out_valid`` and ``pass_out_data`` follow ``pass_in_valid`` and
``pass_in_data`` two ``pass_clk`` cycles later. The data registers load
only with a valid beat, so ``pass_out_data`` keeps the last valid beat
while ``pass_out_valid`` is low.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. With
``test_mode`` high, the core reset bypasses its synchronizer and every
clock gate is enabled. With ``scan_en`` high, the flip-flops shift
from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``core_clk``,
chain 8 on ``hclk`` and chain 9 on ``pass_clk``, each clocked by its own
port at 25 MHz.
