===========================
Songkhla-BC7E specification
===========================

Songkhla-BC7E encodes 4x4 RGBA8 texture blocks into 128-bit BC7 blocks in mode 4 or mode 5. It is the
texture encoder of a runtime compressor and is built at 1.064 GHz (939.8 ps) as two levels. The top
(``bc7e_top``) holds the stream interfaces, six SRAMs, the feeder, the collector and the registers. The tile
(``bc7e_tile``) encodes one block at a time and is hardened once and placed eight times. The ports and
registers that you see from outside are given in the interface description. This document gives the
arithmetic, the tile and its schedule, the floorplan and the clocking.

Data formats
============

A texel is 32 bits with red in bits 7:0, green in 15:8, blue in 23:16 and alpha in 31:24. A block is 16
texels in raster order, texel ``t = 4y + x``, and texel ``t`` occupies bits ``32t+31:32t`` of the 512-bit
block. The input stream carries texels 0 to 7 in its first beat and texels 8 to 15 in its second. An encoded
block is 128 bits, and bit 0 of the block is the first bit of the BC7 bit stream (bit 0 of byte 0).

Candidates
==========

Every block is tried as twelve candidates, numbered 0 to 11.

=========  ======  ===============  ==========  ============  ============  ============
Candidate  Mode    Rotation         Selector    Color bits    Alpha bits    Index bits
=========  ======  ===============  ==========  ============  ============  ============
0 to 7     4       ``c >> 1``       ``c & 1``   5             6             2 and 3
8 to 11    5       ``c - 8``        0           7             8             2 and 2
=========  ======  ===============  ==========  ============  ============  ============

Rotation 0 leaves the texel as it is. Rotation 1 swaps red and alpha, rotation 2 swaps green and alpha and
rotation 3 swaps blue and alpha, exactly as a BC7 decoder undoes it. After rotation the first three channels
are the color plane and the fourth is the alpha plane. In mode 4 the selector chooses the index widths. With
selector 0 the color plane uses 2-bit indices and the alpha plane 3-bit indices. With selector 1 the color plane
uses 3-bit indices and the alpha plane 2-bit indices. In mode 5 both planes use 2-bit indices.

A candidate is enabled when the enable of its mode is set. A block that is sent with both enables clear is
encoded with every candidate enabled. A disabled candidate is still computed in its slot but is never chosen.

Arithmetic
==========

Every quantity below is an integer, and every step is exact. ``>>`` is an arithmetic shift right (floor
division by a power of two), and a channel value is 8 bits unsigned. The hardware must give exactly the
results of these formulas for every input. The reference model implements them as written.

Quantization and expansion
--------------------------

An 8-bit value ``v`` is quantized to ``n`` bits (``n`` is 5, 6, 7 or 8) by rounding ``v * (2^n - 1) / 255``
half up::

    t = v * (2^n - 1) + 128
    q = (t + (t >> 8)) >> 8

The quantized value ``q`` is expanded back to 8 bits by bit replication::

    x = (q << (8 - n)) | (q >> (2n - 8))     for n < 8
    x = q                                     for n = 8

The pair is consistent. Quantizing an expanded value gives back the same ``q``, and ``q`` is always the code
whose expansion lies nearest ``v``.

Palette
-------

The palette weights are those of the format, 0, 21, 43 and 64 for 2-bit indices and 0, 9, 18, 27, 37, 46,
55 and 64 for 3-bit indices. For expanded endpoints ``x0`` and ``x1`` of one channel, entry ``i`` is::

    p[i] = ((64 - w[i]) * x0 + w[i] * x1 + 32) >> 6

The color palette has 4 or 8 entries of three channels, and the alpha palette has 4 or 8 entries of one
channel.

First-pass endpoints
--------------------

The first-pass endpoints are the rotated bounding box of the block. For each rotated channel ``ch`` the low
endpoint is the minimum over the 16 texels and the high endpoint is the maximum. Endpoint 0 is the low one and
endpoint 1 the high one in every channel. Both are quantized to the channel's width (5 or 7 bits in the color
plane, 6 or 8 in the alpha plane) and expanded, and the first palette is built from the expanded values.

Index choice
------------

For each texel, the color index is the palette entry with the least squared distance over the three color
channels, ``sum over ch of (texel[ch] - p[i][ch])^2``. The alpha index is the entry with the least
``(texel[a] - pa[i])^2``. A tie goes to the lower index. The texel's error is the sum of the two least
distances, so error is unweighted over the four channels.

Least-squares sums
------------------

In the first pass, each plane accumulates over the 16 texels, with ``w`` the weight of the texel's chosen
index in that plane and ``x`` the texel's value in the channel::

    Sw  = sum of w                (at most 1,024, 11 bits)
    Sww = sum of w * w            (at most 65,536, 17 bits)
    Sx  = sum of x                (at most 4,080, 12 bits, one per channel)
    Swx = sum of w * x            (at most 261,120, 18 bits, one per channel)

The color plane has one ``Sw`` and one ``Sww`` and three ``Sx`` and ``Swx``. The alpha plane has one of each.

Refit
-----

Each plane is refit on its own, and every channel of a plane shares the plane's determinant. The
least-squares fit of ``x = ((64 - w) * e0 + w * e1) / 64`` over the 16 texels has the determinant
``4096 * V`` with::

    V  = 16 * Sww - Sw * Sw                  (0 to 262,144, 19 bits unsigned)

If ``V`` is 0 every texel of the plane has the same weight, the system is singular, and the plane keeps its
first-pass quantized endpoints. Otherwise, for each channel of the plane::

    N0 = Sx * Sww - Sw * Swx                 (30 bits signed)
    N1 = N0 + 64 * (16 * Swx - Sw * Sx)      (31 bits signed)

and each endpoint ``e = N / V`` is computed through a reciprocal table. A nonzero ``V`` is at least 1,215
(one texel 9 weight steps from the other fifteen), so the position ``k`` of its leading one is 10 to 18. Let
``m = (V << (18 - k)) >> 10`` be the 9-bit mantissa (256 to 511) and ``i = m - 256`` the table address. The
table holds 256 entries of 17 bits::

    R[i] = (2^25 + 256 + i) / (2 * (256 + i))          (integer division, round(2^24 / (256 + i)))

The numerator is first scaled by the same power of two as the mantissa, and the endpoint is rounded half up
and clamped::

    s = N >> (k - 10)
    e = (s * R[i] + 2^25) >> 26
    e = 0 if e < 0, 255 if e > 255

A negative ``s`` always gives 0 and an ``s`` of 2^19 or more always gives 255, so only a 19-bit unsigned
``s`` needs the product. The scaling drops at most ``k - 10`` low bits of ``N``, and the result differs from
the correctly rounded ``N / V`` by at most one.

The refit endpoints are then quantized to the channel's width and expanded, and the refit palette is built from
them as in the first pass. The second pass uses only the refit palette.

Second pass, best candidate and anchor fix
------------------------------------------

The second pass chooses every texel's indices again with the refit palette and sums the texels' errors into
the candidate's error (at most 4,161,600, 23 bits). The best candidate is the enabled candidate with the least
error, and a tie goes to the lower candidate number.

Before packing, each plane of the best candidate is fixed at its anchor. If the index of texel 0 in a plane has
its most significant bit set, the plane's two quantized endpoints are swapped in every channel of the plane and
every index ``i`` of the plane becomes ``2^b - 1 - i``, where ``b`` is the plane's index width. The palette
weights are symmetric, so the decoded block and its error do not change.

Packing
-------

Fields are packed from bit 0 upward, each with its least significant bit first. Endpoint fields hold the
rotated channels, so the field named red holds alpha under rotation 1. An index field holds texel 0 with one
bit less than the others (its most significant bit is zero after the anchor fix), followed by texels 1 to 15.

========  ==========================================  ==========================================
Bits      Mode 4                                      Mode 5
========  ==========================================  ==========================================
mode      0 to 4, value ``10000`` (bit 4 set)          0 to 5, value ``100000`` (bit 5 set)
rotation  5 to 6                                      6 to 7
selector  7                                           none
color     8 to 37: R0 R1 G0 G1 B0 B1, 5 bits each     8 to 49: R0 R1 G0 G1 B0 B1, 7 bits each
alpha     38 to 49: A0 A1, 6 bits each                50 to 65: A0 A1, 8 bits each
indices   50 to 80: 2-bit plane, 81 to 127: 3-bit     66 to 96: color plane, 97 to 127: alpha plane
========  ==========================================  ==========================================

In mode 4 the 2-bit field always comes first. It holds the color plane when the selector is 0 and the alpha
plane when the selector is 1.

Tile
====

Ports
-----

Every tile port is registered inside the tile next to its pin, and all pins lie on the tile's south edge,
which faces the spine.

==============  =========  =====  ==================================================================
Port            Direction  Width  Use
==============  =========  =====  ==================================================================
core_clk        in         1      clock
core_rst_n      in         1      synchronous reset, active low, driven by a register at the top
fb_valid        in         1      a feeder bus beat is for this tile
fb_beat         in         2      beat number, 0, 1 or 2
fb_data         in         256    beat data, shared by all tiles
fb_done         out        1      one-cycle pulse, a texel buffer was released
rs_valid        out        1      a result is held, until granted
rs_data         out        128    encoded block
rs_tag          out        10     collector slot (bits 8:0) and the frame's last flag (bit 9)
rs_grant        in         1      one-cycle pulse, the result was taken
scan_en         in         1      scan shift enable
test_mode       in         1      test mode
scan_in         in         2      scan chain inputs
scan_out        out        2      scan chain outputs
==============  =========  =====  ==================================================================

Feeder bus
----------

A block crosses the feeder bus in three consecutive beats with ``fb_valid`` high for one tile. Beat 0 carries
texels 0 to 7 and beat 1 texels 8 to 15, in the texel layout above. Beat 2 carries the block's information.

==========  =====================================================
Bits        Beat 2 field
==========  =====================================================
7:0         minimum red
15:8        minimum green
23:16       minimum blue
31:24       minimum alpha
39:32       maximum red
47:40       maximum green
55:48       maximum blue
63:56       maximum alpha
72:64       collector slot
73          last block of its frame
74          mode 4 enable
75          mode 5 enable
255:76      zero
==========  =====================================================

The feeder holds a credit count for each tile, two after reset. It takes one credit for each block it sends
and returns one for each ``fb_done`` pulse, so a tile never holds more than two blocks. A tile holds its result
with ``rs_valid`` high until ``rs_grant``, and the collector ignores that tile's ``rs_valid`` for the round trip
after a grant.

Units and their interfaces
--------------------------

Endpoint fields are 32 bits with rotated channel ``ch`` in bits ``8ch+7:8ch`` (channel 3 is the alpha plane)
and a quantized value in the low bits of its byte. A color palette is 192 bits with entry ``e``, channel ``ch``
in bits ``24e+8ch+7:24e+8ch``. An alpha palette is 64 bits with entry ``e`` in bits ``8e+7:8e``. A 2-bit plane
uses entries 0 to 3 only, and its entries 4 to 7 are not defined. Index fields are 48 bits with texel ``t`` in
bits ``3t+2:3t``, and a 2-bit plane uses the low two bits of each. Every unit carries the context word
(``ctx_t`` in the shared package) from input to output with its data.

=====================  ==================================================================================
Unit                   Interface (latency from the shared package)
=====================  ==================================================================================
``bc7e_endpoints``     in: ``in_valid``, ``in_ctx``, ``in_min`` and ``in_max`` (unrotated, red in bits 7:0).
                       out after ``ENDPOINTS_LATENCY``: ``out_valid``, ``out_ctx``, ``out_q0``, ``out_q1``,
                       ``out_color_palette``, ``out_alpha_palette`` (first-pass endpoints and palette)
``bc7e_refit``         in: ``in_valid``, ``in_ctx``, ``in_color_sw`` [10:0], ``in_color_sww`` [16:0],
                       ``in_color_sx`` [35:0] (three 12-bit sums), ``in_color_swx`` [53:0] (three 18-bit
                       sums), ``in_alpha_sw``, ``in_alpha_sww``, ``in_alpha_sx`` [11:0], ``in_alpha_swx``
                       [17:0], ``in_q0``, ``in_q1`` (first-pass quantized endpoints, for the singular case).
                       out after ``REFIT_LATENCY``: ``out_valid``, ``out_ctx``, ``out_q0``, ``out_q1``,
                       ``out_color_palette``, ``out_alpha_palette``
``bc7e_pack``          in: ``in_valid``, ``in_ctx`` (the best candidate), ``in_q0``, ``in_q1``,
                       ``in_color_index``, ``in_alpha_index``. out after ``PACK_LATENCY``: ``out_valid``,
                       ``out_block`` [127:0], anchor fix included
=====================  ==================================================================================

The refit registers are named ``stage<N>_*`` (``stage1_`` to ``stage10_``) and are kept through synthesis, so
that the stage-balance report finds them.

Schedule
========

The tile runs its lanes in fixed slots. A window lasts ``W = 16 / LANES`` cycles and is one pass of one
candidate over the 16 texels. In cycle ``c`` of a window, lane ``l`` fetches texel ``c * LANES + l``. A
first-pass window (P1) takes the next candidate in order, across block boundaries. A second-pass window (P2)
takes the candidate whose last first-pass fetch came 17 cycles before the window's first fetch, so that 16
cycles lie between the two passes and no window waits. The pattern repeats with a fixed period.

=====  ======  ======  =================  ============================  ================
LANES  Window  Period  Windows in period  Second pass of the P1 window  Cycles per block
=====  ======  ======  =================  ============================  ================
1      16      64      P1 P1 P2 P2        two windows earlier           384
2      8       16      P1 P2              three windows earlier         192
4      4       8       P1 P2              five windows earlier          96
=====  ======  ======  =================  ============================  ================

With two or four lanes the windows alternate, P1(k), P2(k - LANES / 2), P1(k + 1), and so on. A single lane
has 16-cycle windows, and strict alternation would leave 32 cycles between the passes of a candidate, so it
runs its windows in pairs and keeps the gap at one window. A tile takes ``12 * 2 * W`` cycles per block, and
eight tiles encode a block every ``48 / LANES`` cycles. Three lanes are not legal because 16 texels do not
divide into three lanes. A window would take 6 cycles and a block 144, which gives 18 cycles per block over
eight tiles against the 16 that three lanes must reach, and the 16-cycle gap is not a whole number of windows.

The table shows a block boundary at ``LANES = 2``, with block n in buffer A and block n + 1 in buffer B.

======  ======  ==============  ======
Cycles  Window  Candidate       Buffer
======  ======  ==============  ======
0-7     P1      block n, 11     A
8-15    P2      block n, 10     A
16-23   P1      block n + 1, 0  B
24-31   P2      block n, 11     A
32-39   P1      block n + 1, 1  B
40-47   P2      block n + 1, 0  B
======  ======  ==============  ======

Buffer A is released after cycle 31, and ``fb_done`` is high in cycle 32. With a single lane the same
boundary runs in pairs of windows.

======  ======  ==============  ======
Cycles  Window  Candidate       Buffer
======  ======  ==============  ======
0-15    P1      block n, 10     A
16-31   P1      block n, 11     A
32-47   P2      block n, 10     A
48-63   P2      block n, 11     A
64-79   P1      block n + 1, 0  B
80-95   P1      block n + 1, 1  B
======  ======  ==============  ======

Buffer A is released after cycle 63, and ``fb_done`` is high in cycle 64.

A first-pass window with no candidate is a bubble. Its valid bit is clear, and the second-pass window that
belongs to it is a bubble as well. The context word and a valid bit travel with every texel through the lanes,
with the sums through the accumulators and the refit, and with the error into the best-candidate compare, so a
window boundary never changes the meaning of data in flight.

First-pass candidates
---------------------

The sequencer decides the candidate of a first-pass window ``ENDPOINTS_LATENCY + 1`` cycles before the
window's first fetch, and launches ``bc7e_endpoints`` in the next cycle. The candidate is the next one of the
current block. After candidate 11 it is candidate 0 of the next block, provided that the block's buffer is
loaded and that the tile holds fewer than two blocks that are started and not granted. Otherwise the window is
a bubble. The first-pass palette is valid in the cycle of the window's first fetch, and the lane palette
registers take it at the same edge as the first texel. The first-pass quantized endpoints are kept for the
refit in two entries, selected by bit 0 of the candidate number.

Refit latency
-------------

The last first-pass texel of a candidate enters the lanes in cycle 0, when it is loaded into lane stage 0.
The 16 cycles that follow hold the rest of the first pass and the whole refit, and in cycle 17 the first
second-pass texel of the candidate enters lane stage 0 while its refit palette enters the lane palette
registers. The refit palette is valid at the refit output in cycle 16, the cycle in which that texel is fetched.

=======  ======================  ================================================================
Cycle    Register                Work of the cycle before
=======  ======================  ================================================================
1        lane stage 1            absolute differences to every color and alpha entry
2        lane stage 2            color distances as sums of three squares, nearest alpha entry
3        lane stage 3            nearest color entry, least alpha distance
4        lane stage 4            weights, their squares, weighted texels, texel error, indices
5        accumulators            sums over the lanes and the window
6        held sums               none, the sums wait for the refit slot
7        refit stage 1           products of the sums in rows of four multiplier bits
8        refit stage 2           whole products and determinants
9        refit stage 3           first numerators, differences and table addresses
10       refit stage 4           reciprocals and scaled numerators
11       refit stage 5           split products of numerator and reciprocal
12       refit stage 6           low parts of those products joined
13       refit stage 7           quotient windows
14       refit stage 8           refit endpoints, quantized and expanded
15       refit stage 9           span multiples
16       refit stage 10          palettes
=======  ======================  ================================================================

The sums are held for ``16 - 5 - REFIT_LATENCY`` cycles, one with a 10-stage refit. They are captured once
and only their valid bit is delayed, because the next window's sums arrive at least eight cycles later. The
tile does not elaborate if the lanes, the accumulator and the refit need more than 16 cycles. An assertion
in ``bc7e_tile`` checks in every cycle that the refit output is valid exactly 17 cycles after the last
first-pass texel of a candidate was fetched, for the same candidate, and exactly when the first texel of that
candidate's second-pass window is fetched. A second assertion checks the first-pass palette against the first
fetch of each first-pass window.

Second-pass indices are collected by texel. The best-candidate compare copies them in the cycle after the
accumulator has the error, the same cycle in which the first texel of a following second-pass window may
already overwrite texel 0, which the copy does not see. The refit endpoints are kept in two entries, selected
by bit 0 of the candidate number.

Buffers, credits and results
----------------------------

The two texel buffers are loaded alternately, and blocks start in the order in which they were loaded. A
buffer is in use from its third beat until it is released. It is released in the cycle after the fetch of the
last second-pass texel of candidate 11, and ``fb_done`` is high for that one cycle. The feeder's credits
guarantee that no beat reaches a buffer in use, and an assertion in ``bc7e_tile_in`` checks it. When a block
starts, its tag and its enables are copied into a register of its buffer's slot, so that the buffer can be
loaded again before the block's result is granted. A block sent with both enables clear gets both enables set
at that copy.

A block starts only while fewer than two blocks are started and not granted. The tile has two places for a
finished block, the best-candidate registers and the result register, so a block that finishes always finds a
place and the sequencer never stalls inside a block. The best-candidate registers keep a finished block until
the result register is empty. Packing then starts, and the packed block is loaded into the result register,
which drives ``rs_valid``, ``rs_data`` and ``rs_tag`` directly and holds them until ``rs_grant``. The grant is
registered at its pin, so ``rs_valid`` falls in the second cycle after the cycle in which ``rs_grant`` is high,
and it stays low for at least ``PACK_LATENCY + 1`` cycles before the next result. A grant frees the block's
place in the start rule in the same cycle in which ``rs_valid`` falls.

Steering registers
------------------

The registers that reach every lane sit in ``bc7e_sequencer``, one copy per lane, so that each copy can be
placed by its lane. Each copy is written by its own ``always_ff`` block with the ``keep`` attribute, because
synthesis merges registers with equal inputs otherwise.

=================================================================  ====================================  =====
Register in ``gen_lane[l]``                                        Use                                   Loads
=================================================================  ====================================  =====
``copy_select_low``, ``copy_select_high``                          one-hot texel select, one bit per     16
                                                                   buffer and cycle of the window
``copy_rotation_color``, ``copy_rotation_alpha``                   one-hot rotation, one copy for the    8
                                                                   color channels and one for alpha
``copy_valid``, ``copy_ctx``, ``copy_first``, ``copy_last``        window valid bit, context, first and  1 to 4
                                                                   last cycle
``copy_position``                                                  cycle of the window                   1
``copy_color_palette``, ``copy_alpha_palette``                     lane palette, loaded at the first     about 5
                                                                   fetch of a window
=================================================================  ====================================  =====

The loads are counted per bit before buffering. ``palette_source`` has 32 copies, each choosing between the
first-pass and the refit palette for 8 palette bits. After routing, no steering register may drive more than
24 loads, counted through buffers and inverters (``scripts/reports/fanout.tcl``). Copies of 16 palette bits
drove 33 loads, and a single rotation copy 25, in run "tile 5". Lane 0 keeps 13 copies of its window-start flag in stage
4, one for each accumulated sum and the error, so that the accumulators' restart has a low fanout.

Reset
-----

``core_rst_n`` is registered at its pin, and the register drives the synchronous reset of every control
register in the tile. If the pin register samples ``core_rst_n`` low at one edge, every control register
resets at the next edge. One edge low at the pin is the minimum length. From that edge ``fb_done`` and
``rs_valid`` are low. A beat is taken from the edge after the first edge that samples ``core_rst_n`` high.

A reset discards every block in the tile. The schedule phase returns to zero, every valid bit clears, both
buffers become free, the count of started blocks returns to zero, the best-candidate state and the result
register empty, and the units' valid pipelines clear. Texel buffers, palettes, sums, indices, ``rs_data`` and
``rs_tag`` carry no reset and keep stale values that no valid bit refers to. The feeder's credits and the
collector's view of the tile must be reset with the tile, which the top's core reset does.

Floorplan
=========

The die has a north tile row, a central spine and a south tile row. Tiles are square, hold logic only and
start at 60% utilization. Every tile pin lies on the tile's own south edge. The north row is placed R0 and
the south row MX, so that both rows face the spine.

Sizes
-----

The plan estimated 24,000 cells for a tile at ``LANES = 2`` and 12,000 for the top, about 204,000 for the
whole block. Both levels came out far larger. The table gives the levels as built, with the counts that
sign-off makes: synthesized cells, logic cells with buffers and ties aside (the ``size`` check), and placed
cells of the routed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Logic cells
     - Placed
     - Run
   * - tile, ``LANES = 1``
     - 24,000
     - 73,582
     - 69,424
     - 77,996
     - tile 8
   * - top, without the tiles' contents
     - 12,000
     - 21,433
     - 20,042
     - 39,441
     - top 11 after its slew round
   * - whole block
     - 204,000
     -
     - 575,434
     -
     - top 11 after its slew round

The synthesized counts stand in the sign-off records of both runs. The other counts come from the sign-off
reports of the same runs, the whole block's from the top's ``levels`` check (eight tiles and the top). The tile's
logic count is also the one that the tile size record gives for synthesis without Booth recoding.

The tile is about three times its estimate because the refit runs its four channels in parallel, with eight
endpoint multipliers and twelve numerator multipliers. Issuing the channels in turn on shared multipliers would
add three cycles that the 16-cycle refit bound does not have (design review, row R7). The refit held 64.7% of the
tile's logic cells in run "tile 7". The synthesis runs of the first sizing gave 67,750, 78,311 and 92,284 cells
at ``LANES`` 1, 2 and 4, so ``LANES`` is 1, the count nearest the estimate that still encodes a block every 48
cycles.

The top's synthesized count is 21,433, and no run record breaks it down. Most of its growth after synthesis
is hold buffers. Run "top 11" inserted 9,126 after the clock tree and 641 at global route, its ECO round added
2,196 cells, and its final database holds 11,937 hold buffers. The tree is balanced at SS on a clock wire
estimate that sign-off's extraction does not bear out, and three runs that tried to cure that were not routed.

These counts replace the plan's estimates. The design is not changed to meet them. No cell is added to reach a
size, and no function is cut. The ``size`` check holds each level to 1.5 times the planned count of its
limits, 48,000 cells for the tile and 24,000 for the top, so to 72,000 and 36,000 logic cells.

The tile's outline follows its synthesized cell area, with every flop counted as the scan flop (``SDFHx1``)
that replaces it. In run "tile 8" that area is 10,042 um2 with 8,818 flops (its floorplan log). At 60% it needs
a core of 129.6 um square (480 rows), and with a 1.08 um margin the die is 131.76 um square, against the 78 um
of the plan.

With tile side ``T``, channel ``c`` between tiles, a gap ``g`` on each side of the keep-out and an edge margin
``m``, the south row east of the keep-out sets the die width ``W``::

    0.65 W >= 20 + g + 3T + 2c + m

With ``T = 131.76``, ``c = 12``, ``g = 6`` and ``m = 5`` um this gives ``W >= 692.7``, and the die is 695 um wide
(rounded up to 5 um). The height is two rows and the spine, ``2 (m + T) + 124`` um, where the spine holds the
84 um SRAMs and a 20 um routing strip along each row, so the die is 400 um high. These are the outlines of runs
"tile 8" and "top 11", which the RTL freeze record lists as built.

Placement
---------

The south row is ``u_tile4``, the keep-out, then ``u_tile5`` to ``u_tile7`` against the east edge. In the
north row ``u_tile1`` to ``u_tile3`` stand over ``u_tile5`` to ``u_tile7``, and ``u_tile0`` stands 12 um west
of ``u_tile1``. Every channel between tiles is 12 um except the one that holds the keep-out. The free
north-west corner holds the north-edge port registers and ``bc7e_regs``.

The keep-out is 40 x 40 um, centred at 35% of the die width from the west edge and at the mid-height of the
south row. No cell is placed there, and M1 to M4 are blocked over it.

The spine holds the stream input and the four input SRAMs at its west end, the feeder in the middle and the
collector with its two SRAMs at its east end. The SRAMs stand upright in mirrored pairs whose pin edges face
a shared logic channel of 20 um.

=======================  ============  ============================================
Interface                Die edge      Ports
=======================  ============  ============================================
Stream in                west          ``s_axis_*``
Stream out               east          ``m_axis_*``
Registers, clocks, test  north         ``s_axil_*``, clocks, resets, ``scan_*``, ``test_mode``
=======================  ============  ============================================

Layers and supply
-----------------

=======  =============================================  ================================================
Level    Signals                                        Supply
=======  =============================================  ================================================
Tile     M1 to M5                                       M1 and M2 rails, M4 and M5 straps, pins on M5
Top      M1 to M7, over the tiles on M6 and M7 only     rails in the spine, M5 to M7 to reach the tiles
                                                        and SRAMs, main mesh on M8 and M9
=======  =============================================  ================================================

The top is fed on its M9 straps at points every 50 um for each rail. These points stand in for the SoC's
supply connection. The static drop is shared between the levels, 1% for the tile and 2% for the top, with
3 mW for each SRAM and each tile's own power on the top's workload.

The tiles draw most of the top's current, so the drop at the top is mostly in the mesh and in the via stacks
from M8 down to the tiles' M5 pins. The mesh straps are 1.8 um wide at a 6 um pitch for each net, which is as
wide as the deck allows without two-cut vias from below and at the wide-metal spacing. The stacks onto the
tiles have eight cut rows, and those elsewhere four, to leave M6 and M7 tracks free over the tiles.

Clocks, resets and modes
========================

``core_clk`` is 939.8 ps. ``cfg_clk`` is ``core_clk`` divided by two outside the block and enters as a port,
so in ``func`` it is a divide-by-two generated clock of ``core_clk`` at its port. Its edge arrives within 50 ps
either side of the ``core_clk`` edge. The constraints add that window to the clock uncertainty of the paths
between the two clocks, each way, because a source latency on a generated clock would replace the latency
that the timer computes. Paths
between the clocks are timed as synchronous single-cycle paths. The AXI4-Lite registers and their port logic
are the only ``cfg_clk`` logic, and the tiles are ``core_clk`` only.

=======  ============  ============  ================================================
Mode     ``core_clk``  ``cfg_clk``   Test controls
=======  ============  ============  ================================================
func     939.8 ps      1879.7 ps     ``scan_en`` and ``test_mode`` low
shift    10 ns         10 ns         ``scan_en`` and ``test_mode`` high, both clocks
                                     in phase
=======  ============  ============  ================================================

Uncertainty is 30 ps for setup and 8 ps for hold on ``core_clk``, and 60 ps and 8 ps on ``cfg_clk``. OCV is 5%
early and late on cells and nets. The SRAM has only a typical view, so its delays are derated by the spread of the kit's own cells between
corners: 1.55 late at SS and 0.70 early at FF, and 10% the other way. Its setup and hold checks are raised by
the late factor.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The tile's ports are registered next to their pins. The boundary budget gives the tile 25% of the period and
the top 75%, so the tile's constraints put 705 ps of outside delay on every tile port. For hold, the top must
keep every tile input stable for 60 ps after the mean clock arrival at the tile's registers. The feeder bus
is shared by all eight tiles, so its hold delay is added once at the top and not in each copy of the tile.
The first tile run that put the hold delay inside the tile needed 5,754 hold buffers, most of them on the
feeder bus inputs (run tile 4, clock tree stage).

``core_clk`` enters the north edge above the feeder, drops to the centre of the spine and runs along the spine
as a trunk. ``cfg_clk`` enters over the north-west corner, next to the register block that holds all of its
registers. Every tile clock pin lies on the spine edge, next to the trunk. The top's registers and SRAMs are
balanced to the tiles' insertion delay, and the SRAM clock pins are planned about 50 ps ahead of the register
tree, because every SRAM input needs 50 ps of hold.

The tree builder builds only the tree of the top's registers and clock gates. The tile and SRAM clock pins are
taken off the clock net before it runs, because it hung the tiles on long wires, with up to 260 ps of slew at
a tile pin and 90 ps between the tiles (run top 9). The tiles get a trunk of their own. Below the port's
repeaters, a buffer at the centre of the spine drives one buffer on the spine to the west and one to the east,
and each of these drives a buffer 20 um from each of its tiles' pins. Early tile branches are held back with
delay buffers until the eight pins arrive within one delay buffer of each other. The trunk, or else the root
of the register tree, is then delayed until the tiles' registers, which are clocked 219 ps after their pin at
SS, line up with the top's registers within 10 ps. Each SRAM clock pin then gets a buffer of its own, joins the
register tree at a point chosen to come about 110 ps early by the placement estimate, which reads new
branches early, and is held back with delay buffers towards 50 ps ahead of the register mean.

The tree builder leaves the branches behind clock gates, and the registers at the east edge, later than the
rest of the top's registers, by up to 190 ps. After the tree is built, the top's flow therefore moves each clock
gate, and then each last-level buffer, to another point of the tree or holds it back with delay buffers, until
the registers behind it lie within 12 ps (clock gates) or 20 ps (leaves) of the register mean. A buffer behind
a clock gate stays in that gate's branch, and a group with no earlier point within 60 um gets a chain of
repeaters. At both levels, a last-level buffer more than 15 um from the middle of its registers is moved there,
because the builder can leave the last buffer of a small gated branch 40 um away, above the clock pin slew
limit.

The routed top is then repaired on its routed database, in rounds. Each round reads the SS and FF parasitics of
the sign-off extraction, gives a stronger cell to every clock buffer or gate whose net has a pin slower than
60 ps at SS, reads the SDC again so that the port budgets follow the changed tree, gives a stronger cell to each
buffer that drives a pin over the slew or capacitance limit, repairs setup to a 45 ps margin and hold to a 20 ps
margin while keeping 40 ps of setup, and routes only the nets whose pins changed or moved. The margins stand
for the wire that a new net does not have until it is routed: after one round, sign-off read up to 43 ps less
setup than the repair had left.

Each top reset has its own two-flop synchronizer, bypassed by ``test_mode``, and every flop behind it resets
synchronously. The readies of ``s_axis`` and of the AXI4-Lite address and data channels are also gated by
the synchronizer, so they fall as soon as the reset pin falls. The core reset reaches each unit of the spine and each tile row through a register copy of its own, placed next to the flops that it resets. Scan chains are separated by
clock domain, so no lockup latch is needed. Clock gates are ``ICGx1`` cells with their test enable on
``scan_en``.
