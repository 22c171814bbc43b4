=============================
Songkhla-BC7E interface guide
=============================

``bc7e_top`` takes 4x4 RGBA8 blocks on a 256-bit AXI4-Stream, encodes each one into a 128-bit BC7 block in
mode 4 or mode 5, and returns the results in input order on a 128-bit AXI4-Stream. An AXI4-Lite slave on
its own clock holds the mode enables, the commands and the counters. This guide describes everything you can
see at the ports and registers of ``bc7e_top``. The arithmetic of the encoding is given in the
specification, and the expected results of every block are those of the reference model.

Inside the block, the stream fills one side of a ping-pong input buffer of 128 blocks while a feeder passes
the blocks of the other side to eight tiles. A collector puts the results back in order and drains them to
the output.

Ports
=====

Every input port is captured by a register directly behind its pin, and every output port is driven by a
register. Three ready inputs are the exception. ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready``
also select the next value of their channel's output registers in the same cycle, because the handshake
rules require the next data to follow a transfer at once. The reset pins are the other exception.
``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` fall as soon as the reset pin
of their domain falls (see `Resets`_).

Clocks, resets and test
-----------------------

=============  =========  =====  ==============================================================================
Port           Direction  Width  Use
=============  =========  =====  ==============================================================================
core_clk       in         1      core clock, 939.8 ps
cfg_clk        in         1      register clock, ``core_clk`` divided by two outside the block, 1879.7 ps
core_rst_n     in         1      core reset, active low, asserted asynchronously
cfg_rst_n      in         1      register reset, active low, asserted asynchronously
scan_en        in         1      scan shift enable
test_mode      in         1      test mode, bypasses both reset synchronizers
scan_in        in         10     scan chain inputs
scan_out       out        10     scan chain outputs
=============  =========  =====  ==============================================================================

Stream input (AXI4-Stream slave, ``core_clk``)
----------------------------------------------

=============  =========  =====  ==============================================================================
Port           Direction  Width  Use
=============  =========  =====  ==============================================================================
s_axis_tvalid  in         1      beat valid
s_axis_tready  out        1      beat accepted when high together with ``s_axis_tvalid``
s_axis_tdata   in         256    eight texels
s_axis_tlast   in         1      last beat of a frame
=============  =========  =====  ==============================================================================

Stream output (AXI4-Stream master, ``core_clk``)
------------------------------------------------

=============  =========  =====  ==============================================================================
Port           Direction  Width  Use
=============  =========  =====  ==============================================================================
m_axis_tvalid  out        1      block valid
m_axis_tready  in         1      block taken when high together with ``m_axis_tvalid``
m_axis_tdata   out        128    encoded BC7 block
m_axis_tlast   out        1      last block of a frame
=============  =========  =====  ==============================================================================

Register interface (AXI4-Lite slave, ``cfg_clk``)
-------------------------------------------------

==============  =========  =====  =============================================================================
Port            Direction  Width  Use
==============  =========  =====  =============================================================================
s_axil_awvalid  in         1      write address valid
s_axil_awready  out        1      write address ready
s_axil_awaddr   in         8      write byte address
s_axil_wvalid   in         1      write data valid
s_axil_wready   out        1      write data ready
s_axil_wdata    in         32     write data
s_axil_wstrb    in         4      write byte strobes
s_axil_bvalid   out        1      write response valid
s_axil_bready   in         1      write response ready
s_axil_bresp    out        2      write response
s_axil_arvalid  in         1      read address valid
s_axil_arready  out        1      read address ready
s_axil_araddr   in         8      read byte address
s_axil_rvalid   out        1      read data valid
s_axil_rready   in         1      read data ready
s_axil_rdata    out        32     read data
s_axil_rresp    out        2      read response
==============  =========  =====  =============================================================================

The interface has no protection ports. Each channel follows the AXI4-Lite handshake, and the block never
waits for a ready before it raises a valid.

Data formats
============

A texel is 32 bits with red in bits 7:0, green in 15:8, blue in 23:16 and alpha in 31:24. A block is 16 texels
in raster order and takes two beats on ``s_axis``. The first beat carries texels 0 to 7 and the second beat
texels 8 to 15, with texel ``t`` of a beat in bits ``32t+31:32t``. Bit 0 of ``m_axis_tdata`` is bit 0 of the
encoded block (bit 0 of byte 0 of the BC7 bit stream).

A frame is a run of blocks that ends with ``s_axis_tlast`` on the second beat of its last block. The encoded
blocks leave ``m_axis`` in exactly the order in which their blocks were accepted, across frames, and
``m_axis_tlast`` is high on the block that ended its frame and low on every other block. Beyond that order
and the cases given in this guide, the time at which a block leaves is free. While ``m_axis_tvalid`` is low,
``m_axis_tlast`` is low.

Normal operation
================

The stream input accepts one beat per ``core_clk`` cycle while the side that is filling has room, except that
``s_axis_tready`` can be low for one cycle after a protocol-error beat and when a flush acts, because each
takes a cycle of the input stage. The input buffer hands a side to the feeder when it holds 128 blocks, when a
block ends a frame, or when a flush command acts (see `Flush`_). A block leaves the block only after its side
has been handed over, so you must end every frame with ``s_axis_tlast`` or write a flush, or the last blocks
of a partly filled side wait for more input. The stream stalls (``s_axis_tready`` low) while both sides are
held by the feeder and the two beats in flight fill the input stage.

In steady state, with beats offered faster than they can be encoded and ``m_axis_tready`` high, the block
encodes one block every ``48 / LANES`` ``core_clk`` cycles, 48 cycles at the delivered ``LANES = 1``. At
``LANES = 1`` this holds for any frame lengths. With more lanes it holds only while every side is handed over
with 128 blocks, because a long frame behind a short one can leave the tiles idle. While that rate holds, every
tile runs a fixed schedule, and each block leaves ``m_axis`` ``8 * 48 / LANES`` cycles after the block eight
places before it.

The collector holds up to 512 results. When ``m_axis_tready`` stays low, the results, the tiles and then the
input buffer fill up, and ``s_axis_tready`` falls. With sides of 128 blocks this happens after 769 blocks,
because the tiles hold no block beyond the collector's slots. No block is ever dropped or reordered because of
back-pressure.

Mode enables
------------

The enables ``MODE4_ENABLE`` and ``MODE5_ENABLE`` select the candidates that a block may be encoded with. Both
are set after reset, and every block is then encoded with the best of its twelve candidates. A block that is
encoded with both enables clear is encoded exactly as with both set.

Each side of the input buffer takes the enables once, with its first beat. A beat accepted on ``s_axis`` at
``core_clk`` edge ``p`` samples the enables as they are just before edge ``p+1``. A write to ``CONTROL`` takes
effect at the ``cfg_clk`` edge ``W`` at which its ``s_axil_bvalid`` rises. So a side whose first beat is
accepted at edge ``W`` or later uses the new enables, and a side whose first beat was accepted before ``W``
uses the old ones for all its blocks. A side starts with the first beat after a hand-over, and hand-overs
follow from the beat sequence alone (128 blocks, the end of a frame) except for a flush.

Registers
=========

Addresses are byte addresses on 8 bits, and each register is 32 bits wide. Address bits 1:0 are ignored. A
field not listed reads as zero and ignores writes.

=======  ================  ======  ===========================================================================
Address  Name              Access  Contents
=======  ================  ======  ===========================================================================
0x00     ID                RO      bits 31:16 ``0xBC7E``, bits 15:8 revision ``0x01``, bits 7:0 ``LANES``
0x04     CONTROL           RW      enables and commands, below
0x08     STATUS            RO      state of the core, below
0x0C     BLOCKS_IN         RO      blocks stored by the stream input
0x10     BLOCKS_OUT        RO      blocks transferred on ``m_axis``
0x14     STALL_CYCLES      RO      ``core_clk`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
0x18     MODE4_CHOSEN      RO      blocks transferred on ``m_axis`` in mode 4
0x1C     MODE5_CHOSEN      RO      blocks transferred on ``m_axis`` in mode 5
0x20     PROTOCOL_ERRORS   RO      beats with ``s_axis_tlast`` that were the first beat of a block
=======  ================  ======  ===========================================================================

CONTROL
-------

====  ===============  ======  =====  ========================================================================
Bit   Field            Access  Reset  Meaning
====  ===============  ======  =====  ========================================================================
0     MODE4_ENABLE     RW      1      mode 4 candidates may be chosen
1     MODE5_ENABLE     RW      1      mode 5 candidates may be chosen
2     FLUSH            W1P     0      writing 1 hands over the filling side, reads as 0
3     CLEAR_COUNTERS   W1P     0      writing 1 clears the six counters, reads as 0
====  ===============  ======  =====  ========================================================================

Every field lies in byte 0, so a write with ``s_axil_wstrb[0]`` clear changes no enable and starts no command.
One write may change the enables and start both commands, and each then acts as if it had been written
alone.

STATUS
------

====  ==========  ============================================================================================
Bit   Field       Meaning
====  ==========  ============================================================================================
0     CORE_RESET  the core logic is held in reset
1     IDLE        every block accepted on ``s_axis`` has been transferred on ``m_axis``, and no beat is held
2     PENDING     the filling side holds a complete block that has not been handed over. Beats that wait in
                  the input stage while the feeder holds both sides do not count.
3     PARTIAL     the first beat of a block has been accepted with ``s_axis_tlast`` low and its second beat
                  has not
====  ==========  ============================================================================================

``PARTIAL`` follows the beats at the port exactly, one ``core_clk`` edge after the beat. ``IDLE`` and
``PENDING`` follow the internal buffers, and they are settled six ``core_clk`` cycles after the last transfer
on either stream, the last rise of ``s_axis_tready`` and the ``s_axil_bvalid`` edge of a flush.

Counters
--------

The six counters are 32 bits wide, count on ``core_clk`` in the units that see their events, and wrap
modulo 2^32. An event is a handshake or cycle at the ports at a ``core_clk`` edge, and it is counted two
edges later.

================  ============================================================================================
Counter           Event at edge ``p``
================  ============================================================================================
BLOCKS_IN         a second beat is accepted, or a first beat is accepted with ``s_axis_tlast`` high
BLOCKS_OUT        a block is transferred on ``m_axis``
STALL_CYCLES      ``s_axis_tvalid`` is high and ``s_axis_tready`` is low
MODE4_CHOSEN      a block is transferred on ``m_axis`` with ``m_axis_tdata[4:0]`` equal to ``10000``
MODE5_CHOSEN      a block is transferred on ``m_axis`` with ``m_axis_tdata[5:0]`` equal to ``100000``
PROTOCOL_ERRORS   a first beat is accepted with ``s_axis_tlast`` high
================  ============================================================================================

``CLEAR_COUNTERS`` written with ``s_axil_bvalid`` rising at edge ``W`` clears every counter at ``core_clk``
edge ``W+2``, so events at edges ``W+1`` and later are counted and events up to ``W`` are discarded. A
``core_clk`` reset clears them too.

AXI4-Lite transactions
----------------------

The slave handles one write and one read at a time. It raises ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` for single ``cfg_clk`` cycles, never in two cycles in a row. Each stays low from its own
handshake until the response of that transaction has been taken. Address and data of a write may arrive in
either order. A write takes effect at the ``cfg_clk`` edge at which ``s_axil_bvalid`` rises. A read samples
its register just before the ``cfg_clk`` edge at which ``s_axil_rvalid`` rises.

=====================================  ======================================================================
Access                                 Response
=====================================  ======================================================================
read of a listed register              OKAY (``00``), the register's value
write of ``CONTROL``                   OKAY, byte lanes with a clear strobe bit are not written
write of a read-only register          OKAY, the write is ignored
read or write of an unlisted address   SLVERR (``10``), a read returns zero and a write is ignored
=====================================  ======================================================================

Because ``cfg_clk`` is synchronous to ``core_clk``, counters and status are read directly, with no
synchronizer. A read whose ``s_axil_rvalid`` rises at ``cfg_clk`` edge ``E`` returns the counter as it is just
before edge ``E``. That is the count of events at ``core_clk`` edges up to ``E-3`` since the last clear. If the
last clear takes effect at ``E`` or later (``E <= W+2``), the read still returns the value from before that
clear.

Special cases
=============

Protocol error
--------------

A beat with ``s_axis_tlast`` high that is the first beat of a block ends the frame with a half block. The block
does not drop it. The beat is stored as both beats of the block (texels 8 to 15 equal texels 0 to 7), the block
is the last block of its frame, and ``PROTOCOL_ERRORS`` counts one. The side is then handed over as for any
block that ends a frame, so the frame's output ends with ``m_axis_tlast`` on the encoded repeated block. The
next beat starts a new block.

Flush
-----

A flush hands the filling side to the feeder without waiting for 128 blocks or the end of a frame. Written with
``s_axil_bvalid`` rising at ``cfg_clk`` edge ``W``, it covers every beat accepted at ``core_clk`` edges up to
``W+1``. It acts once those beats have been stored and no block is half stored. If the covered beats end with
the first beat of a block, the flush waits for that block's second beat, whenever it comes. When it acts, the
filling side is handed over if it holds at least one complete block, and otherwise the flush has no effect.
The side that it hands over ends with the last covered block, or with the block whose second beat it waited
for. Every block covered by a flush is therefore handed over, by the flush or earlier. A flush does not end a
frame and does not change ``m_axis_tlast``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register, with ``s_axil_rvalid`` and ``s_axil_bvalid`` rising at one
       edge
     - The read returns the value before the write. In general a read returns the new value exactly when its
       ``s_axil_rvalid`` rises after the write's ``s_axil_bvalid``.
   * - Read of a counter while it counts
     - The count just before the edge at which ``s_axil_rvalid`` rises, see `AXI4-Lite transactions`_.
   * - Counter event at the edge of a clear
     - The clear wins, and the event is not counted.
   * - Two writes of ``CONTROL`` in a row
     - Each acts at its own ``s_axil_bvalid``, in the order of the writes.
   * - Flush while a side is handed over for 128 blocks or the end of a frame
     - There is one hand-over only. The flush then finds its covered blocks already handed over and has no
       further effect.
   * - Flush while no side is filling, because the feeder holds both
     - The flush waits until its covered beats have been stored in the next side, then hands that side over.
   * - Second flush before the first has acted
     - The two merge, and the beats covered by the second count.
   * - Flush with an empty filling side
     - No effect.
   * - Flush or clear written during a ``core_clk`` reset
     - Accepted with OKAY, with no effect.
   * - Enables written while blocks are in flight
     - The side of each block decides, see `Mode enables`_.
   * - Zero enables
     - The blocks are encoded as with both enables set.
   * - Results of several tiles ready at once
     - They are taken one a cycle, lowest tile number first. The output order is still the input order.
   * - Results of two consecutive blocks ready at once in two tiles, with no other block in flight
     - The two blocks are transferred on ``m_axis`` in consecutive cycles while ``m_axis_tready`` is high.
   * - Collector write and drain read on one result SRAM in one cycle
     - The write wins and the drain retries in the next cycle. Order and data at ``m_axis`` are unchanged.
   * - Stream write and feeder read of the input buffer
     - Never on one SRAM, because they always use different sides.

Clocks
======

``cfg_clk`` is ``core_clk`` divided by two outside the block and is synchronous to it. Each rising edge of
``cfg_clk`` comes with a rising edge of ``core_clk``, and the SoC delivers it within 50 ps either side of that
``core_clk`` edge at the ports. Paths between the clocks are timed as synchronous paths and carry no
synchronizer. In the text, ``cfg_clk`` edges are numbered by the ``core_clk`` edge that they come with.

In scan shift, with ``scan_en`` and ``test_mode`` high, both clocks run at 10 ns in phase, and the SoC
bypasses its divider.

Resets
======

Each reset input has its own two-flop synchronizer with asynchronous assertion, and behind it every flop
resets synchronously. The ready outputs ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are also gated by the synchronizer, so they fall as soon as its reset pin falls, between
clock edges. ``test_mode`` bypasses both synchronizers. Both clocks must run while a reset is held.
Assert both resets at power-up.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Covers
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The synchronizer (2), the reset register (1), the row register and each tile's input register (2), the
       tiles' own reset registers, and the tiles' done and result outputs with their capture registers at the
       top
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The synchronizer (2), the reset register (1) and one edge of the register logic

Core reset alone
----------------

Number the ``core_clk`` edges after ``core_rst_n`` falls 1, 2 and so on. ``STATUS.CORE_RESET`` is set at edge
1. ``s_axis_tready`` is low from edge 1 on, so no beat is accepted at edge 2 or later while the core logic is
in reset. A beat can be accepted at edge 1 only if ``core_rst_n`` falls too close to that edge for the clear to
reach ``s_axis_tready``, and that beat is discarded with the rest. At edge 2 the core logic is reset, so
``m_axis_tvalid`` is low from edge 2 on and the counters read zero. A block transferred on ``m_axis`` at edge 1
or 2 still completes. Every block that was accepted and not yet transferred on ``m_axis`` is discarded,
including the first beat of a half block. So the next beat after the reset starts a new block, and a frame
that was cut by the reset gets no ``m_axis_tlast``. The registers keep their values, and the AXI4-Lite
interface keeps working. A flush or a counter clear written during the reset has no effect, and the reset
itself starts neither.

Number the ``core_clk`` edges after ``core_rst_n`` rises 1, 2 and so on. ``STATUS.CORE_RESET`` clears at edge
3, and the core runs again from edge 4. ``s_axis_tready`` first rises at edge 4, so the first beat can be
accepted at edge 5, and events at the ports from edge 4 on are counted. Each of these edges is one later when
the synchronizer takes one more cycle to resolve.

Register reset alone
--------------------

Number the ``cfg_clk`` edges after ``cfg_rst_n`` falls 1, 2 and so on. ``s_axil_awready``, ``s_axil_wready``
and ``s_axil_arready`` are low from edge 1 on, so no address or data is taken at edge 2 or later while the
register logic is in reset. An address or data beat can be taken at edge 1 only if ``cfg_rst_n`` falls too
close to that edge for the clear to reach its ready. At edge 2 the register logic is reset, so
``s_axil_bvalid`` and ``s_axil_rvalid`` are low from edge 2 on, and a transaction in progress, one taken at
edge 1 included, is discarded without a response. Reset the AXI4-Lite master together with the block, because
a transfer that is offered into the reset, or taken at edge 1, gets no response. ``CONTROL`` returns to its reset value at edge 2, so both enables
are set again, and a side that starts from then on takes them. The core keeps running, the counters keep
counting, and no flush or counter clear starts because of the reset. A flush or clear whose ``s_axil_bvalid``
rose before edge 2 still acts.

Number the ``cfg_clk`` edges after ``cfg_rst_n`` rises 1, 2 and so on. The register logic runs again from edge
4, when the ready outputs can first rise, so the first transfer can be made at edge 5. Each of these edges is
one later when the synchronizer takes one more cycle to resolve.

Both resets
-----------

Each reset acts as if it were alone, whatever their order and overlap.

Test
====

The block has ten scan chains. Chains 0 to 7 run through the tiles, and chains 8 and 9 hold the top's own
flops, on ``core_clk`` and ``cfg_clk`` respectively.

=========  ==========================================================================================
Chain      Path
=========  ==========================================================================================
0 to 7     ``scan_in[i]`` to tile ``i`` chain 0, tile chain 0 out to tile chain 1 in, tile chain 1 out
           to ``scan_out[i]``
8          ``scan_in[8]`` through the top's ``core_clk`` flops to ``scan_out[8]``
9          ``scan_in[9]`` through the top's ``cfg_clk`` flops to ``scan_out[9]``
=========  ==========================================================================================

Every chain is stitched at scan insertion, so in the RTL ``scan_out`` is tied low and ``scan_in`` is unused.
``scan_en`` enables the clock gates in shift.

Memories
========

=====================================  ========  ==============================================================
Instance                               Macro     Contents
=====================================  ========  ==============================================================
``u_input_buffer.u_input_a0.u_macro``  256x128   side A, bits 127:0 of each beat (texels 0 to 3 of the beat)
``u_input_buffer.u_input_a1.u_macro``  256x128   side A, bits 255:128 of each beat (texels 4 to 7)
``u_input_buffer.u_input_b0.u_macro``  256x128   side B, bits 127:0 of each beat
``u_input_buffer.u_input_b1.u_macro``  256x128   side B, bits 255:128 of each beat
``u_collector.u_result0.u_macro``      256x128   results of even collector slots, word ``slot >> 1``
``u_collector.u_result1.u_macro``      256x128   results of odd collector slots, word ``slot >> 1``
=====================================  ========  ==============================================================

Block ``n`` of a side occupies word ``2n`` (first beat) and word ``2n+1`` (second beat). Side A fills first
after a core reset, and the sides then alternate.
