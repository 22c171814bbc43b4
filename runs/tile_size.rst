=========
Tile size
=========

The tile of run "tile 7" was open on one sign-off item, its cell count: 77,220 cells as the ``size`` check
counts them (82,968 synthesized, buffers and ties included) against 72,000, which is 1.5 times the 48,000
planned. This record breaks the count down and compares synthesis settings and RTL changes on the synthesized
and placed tile. Each variant ran the tile's flow in a work folder of its own, with one thread, and sign-off
counted its netlist (``signoff run signoff/bc7e_tile.toml --only size -D results=FOLDER``). Rerun with the
settings of "tile 7", the flow gave the same netlist and the same placement, to the picosecond.

Where the cells go
------------------

==================  ===========  =====  =====  ==========  =======
Unit                Logic cells  Share  Flops  Inverters   Buffers
==================  ===========  =====  =====  ==========  =======
``u_refit``         49,926       64.7%  4,102  4,545       4,217
lane 0              10,359       13.4%  820    1,038       632
``u_endpoints``     6,028        7.8%   777    1,171       474
``u_tile_in``       2,991        3.9%   1,466  1,447       8
``u_lsq_acc``       2,462        3.2%   374    449         114
``u_sequencer``     2,287        3.0%   563    484         81
``u_best``          1,848        2.4%   560    513         79
others              1,319        1.7%   159    187         124
==================  ===========  =====  =====  ==========  =======

Two refit stages hold most of the refit: stage 1, the products of the sums, with 15,876 gates, and stage 5,
the eight products of a numerator and the reciprocal, with 18,120. Of the 9,835 inverters, 6,126 follow a
flop's QN output, since the kit's scan flop has no Q.

Synthesis settings
------------------

"Placed" is the worst setup slack at SS of the placed tile, with placement parasitics and ideal clocks.

================================================  ===========  ==========  ==========  ===========
Variant                                           Cells        Area (um2)  Placed      Tile side
================================================  ===========  ==========  ==========  ===========
``-noabc -booth`` (tile 7)                        77,220       10,272      -14.9 ps    137.16 um
``-booth`` (the ABC pass as well)                 76,930       10,229      not placed
``ABC_AREA = 1``                                  112,099      13,331      not placed
the kit's adder map                               76,724       9,497       not placed
flat synthesis                                    76,261       10,284      not placed
``-noabc`` (no Booth recoding)                    69,424       9,394       -4.7 ps     131.76 um
Yosys's default ABC script                        66,326       9,000       -100.2 ps   129.06 um
================================================  ===========  ==========  ==========  ===========

The refit multiplies by slices of 3 to 6 bits, where Booth recoding only adds logic. Without it, stage 1 has
5,700 fewer gates and stage 5 3,400 fewer, and the placed tile is 10 ps faster. After the clock tree and the
flow's repair, that tile had 8.3 ps of setup slack against 6.0 ps for the tile of run "tile 7". The default ABC
script saves 4% more cells but misses the clock by 100 ps. So the tile's synthesis drops ``-booth``
(``flow/bc7e_tile/config.mk``). With 60% starting utilization, the tile then measures 131.76 um a side, so
the top's die is derived again from the new abstract.

RTL changes
-----------

Three changes to the refit were tried as prototypes, outside the repository. Each kept the four channels in
parallel and passed the top bench at ``LANES = 1``:

- A: the context and first-pass endpoints are held once, behind a clock gate, instead of being shifted through
  up to ten stages, and the two top bits of the reciprocal, which are always 10 or 01, are folded into one row.
  With no Booth recoding: 64,959 cells, placed at -23.7 ps.
- B, on top of A: each channel's two endpoints share one reciprocal multiplier, one cycle apart. The refit
  latency becomes 11 cycles, which still fits the 16-cycle bound. With no Booth recoding: 58,687 cells, placed
  at +18.7 ps.
- C, on top of B: the texel buffers are stored inverted, which removes an inverter on each side of the QN-only
  flops. 56,402 cells.

None of them has been routed, checked for equivalence or run at ``LANES = 2`` or 4, and the holding scheme of
A is valid only while refit inputs come at least ten cycles apart, that is at ``LANES`` 1 or 2. They are not
part of the RTL. The setting change alone meets the limit with 3.6% to spare.

While the prototypes were tested, a fault planted on the refit's singular-system path (the first-pass
endpoints swapped) passed all 15 bench items. Swapped endpoints give the same palette in reverse order, and the
anchor fix then restores the same 128 bits, unless a texel ties between two palette entries. The edge set now
has 13 blocks whose winner keeps singular endpoints with a tied texel (``model/gen_vectors.py``), and with the
same fault planted the bench fails its edge and back-pressure runs, at the blocks that the model predicts.
