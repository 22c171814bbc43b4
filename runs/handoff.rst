========
Hand-off
========

``make handoff`` wrote the views of both levels from the databases of record, run "tile 8"
(``build/bc7e_tile/results/asap7/bc7e_tile/base/6_final.odb``) and run "top 11" after its slew round
(``build/bc7e_top_final/results/asap7/bc7e_top/base/6_final.odb``), with the extraction and constraints of each
level's sign-off run of record (both ``SIGNOFF PASS``). ``make handoff-check`` then read every LEF, Liberty model
and GDS back. The release run will write and check the views again on its own databases.

Cause and fix
-------------

The hand-off targets depended on ``tile-final`` and ``top-final-eco``, whose chains reach the flow's own make
for synthesis and placement. On the top of record the flow judges its stages by file dates, and ``config.mk`` is
newer than run top 11's synthesis, so ``make top-handoff`` would have rebuilt the top (run record "Sign-off").
The targets now take the result files as plain prerequisites and call no flow stage. ``make -n handoff`` lists
only the view sessions, copies, the fanout and stage-balance reports and the README, and a missing result stops
make with "No rule to make target". Since the SPEF and SDC now come from the sign-off run,
``scripts/handoff/same_run.py`` compares the SHA-256 of every built result and constraint file that the run's
``report.json`` lists with the files present, and stops the hand-off on any difference. With the digest of the
top's database altered in a copy of its report, it fails:

.. code-block:: text

   same_run: build/bc7e_top_final/results/asap7/bc7e_top/base/6_final.odb CHANGED
   same_run: FAIL, 1 of 10 inputs differ from the sign-off run in .../bad_report, first build/bc7e_top_final/results/asap7/bc7e_top/base/6_final.odb

The read-back found the Liberty models of the earlier hand-off at odds with their LEF at both levels and all
three corners. ``write_timing_model`` gives ``VDD`` and ``VSS`` as signal inputs, and the LEF gives them as
supply pins:

.. code-block:: text

   check_views: bc7e_tile bc7e_tile_slow.lib: MISS, pin VSS is ground in the LEF and input in the Liberty
   check_views: bc7e_tile bc7e_tile_slow.lib: MISS, pin VDD is power in the LEF and input in the Liberty
   check_views: bc7e_top bc7e_top_fast.lib: MISS, pin VDD is power in the LEF and input in the Liberty

``flow/scripts/block_views.tcl`` now rewrites both as ``pg_pin`` with a ``voltage_map`` at the corner's
voltage when ``VIEW_SUPPLY_PINS=1``. Only the hand-off sets it, so the tile views that the top's flow reads are
written as before.

Extraction of the tile's models
-------------------------------

The tile's Liberty models are now written from sign-off's extraction, which sets via resistances of its own and
differs from the flow's. Against the tile views of the top's flow and sign-off (``build/bc7e_top/tile_views``,
from the flow's extraction), the tables move with the clock tree delay inside the tile. The figures are the mean
change of each kind of table over its entries (for the clock tree path, the range over its four tables), from a
comparison made once and not committed:

=========================  ================  ================  ================
Table                      SS (ps)           TT (ps)           FF (ps)
=========================  ================  ================  ================
clock-to-output            +10.29            +8.17             -1.70
setup constraint           -10.12            -7.77             -5.73
hold constraint            +10.05            +7.67             +5.64
clock tree path            +10.31 to +11.16  +8.21 to +10.06   +6.16 to +8.10
=========================  ================  ================  ================

The fast clock-to-output tables hold the early arrivals, which move from -7.6 to +6.2 ps. The top's timing of
record, setup +41.3 ps and hold +7.2 ps, was read on the flow's views. At FF the tile's hold requirement is
5.6 ps higher on sign-off's extraction, which is close to the gap between that hold and the flat hold of +1.9 ps
(run record "Sign-off"). Whether it accounts for the gap has not been checked. The top's own models are
unchanged by the extraction: its slow and typical models equal those of the earlier hand-off entry by entry.

The fast models carry the early clock-to-output arcs (``flow/scripts/early_arcs.tcl``). At the top they are up to
148 ps earlier than the late arcs on the ``scan_out`` pins of the chains through the tiles, and at most 13 to 31
ps earlier on each stream and AXI4-Lite output. The earlier hand-off's top fast model was written without them.
The script's own test of its load index reads 184 of 2,520 late arrivals of the top more than 1 ps from the
written arcs, at most 135.3 ps, on the flow's extraction as on sign-off's. That is within its bound of 10% and was
not examined.

Read-back
---------

``make handoff-check`` (``scripts/handoff/check.py``) reads each level's LEF with each Liberty model in an
OpenROAD session of its own, after the kit's technology LEF and the R, L and SL cell LEFs, and links a wrapper
with one instance of the block. It then reads the GDS in KLayout. Both levels pass:

.. code-block:: text

   check_views: bc7e_tile bc7e_tile_fast.lib: clock pins core_clk; 142 of 142 outputs with a clock-to-output arc, 263 of 265 inputs with setup and hold arcs
   check_views: bc7e_tile bc7e_tile_fast.lib: PASS, 410 pins alike in LEF and Liberty, 12 sample ports with their arcs
   check_gds: bc7e_tile: 456 LEF pin shapes compared; 46 supply shapes carry no label of their own
   check_views: bc7e_top bc7e_top_slow.lib: clock pins cfg_clk, core_clk; 180 of 182 outputs with a clock-to-output arc, 291 of 330 inputs with setup and hold arcs
   check_gds: bc7e_top: bounding box (0,0;695,400) equals the LEF's SIZE
   check_gds: bc7e_top: M9: 228 pin shapes, 2 labels
   handoff_check: PASS, bc7e_top: LEF and Liberty at slow, typical, fast, GDS and LEF

The inputs without setup and hold arcs are ``scan_en`` and ``test_mode`` at the tile, and at the top the two
resets (their hold check is dropped in the constraints) and the 35 AXI4-Lite input bits that the register map
leaves unread; at the top ``scan_en`` and ``test_mode`` have both since the models read the top's own SDC (below).
The figures above are those of the hand-off of runs tile 8 and top 11. The top's two outputs without an arc are ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are
constant. Each supply of a level carries one label, on one of its straps, so the check requires that label on
one strap and every other strap on a pin shape of its layer.

A LEF of the tile with ``fb_done`` renamed ``fb_done_renamed`` (``tests/handoff/rename_pin.py``, written at run
time into ``build/handoff_bad``) fails every session (``make handoff-check-test``):

.. code-block:: text

   check_views: bc7e_tile bc7e_tile_slow.lib: MISS, LEF pin fb_done_renamed has no Liberty pin
   check_views: bc7e_tile bc7e_tile_slow.lib: MISS, Liberty pin fb_done has no LEF pin
   check_views: bc7e_tile bc7e_tile_slow.lib: MISS, no clock-to-output arc from core_clk to fb_done (arcs found: )
   check_gds: bc7e_tile: MISS, label fb_done on M5 names no LEF pin
   check_gds: bc7e_tile: MISS, LEF pin fb_done_renamed: its M5 shape (63.168, 0, 63.192, 0.3) lies on no GDS pin shape labelled fb_done_renamed (labels there: fb_done)
   handoff_check: FAIL, bc7e_tile: 17 faults

=======================================  ===================================  ====================================
Item                                     Earlier hand-off                     This run
=======================================  ===================================  ====================================
``make -n handoff``                      reaches the flow's stages            no flow stage
SPEF                                     flow's extraction, one file          sign-off's, one file a corner
SDC                                      flow's, test controls free           sign-off's as read, by mode and corner
Liberty supply pins                      signal inputs, check fails           ``pg_pin``, check passes
Tile Liberty extraction                  flow's                               sign-off's
Fanout and stage-balance reports         not in the hand-off                  copied next to the views
``make handoff-check``                   no check                             passes at both levels
=======================================  ===================================  ====================================

What was not read back
----------------------

The netlists, SPEF and SDC were not read back by ``make handoff-check``. The Liberty sessions of ``make handoff``
read each level's database with sign-off's SPEF, and every driver with a load was annotated: the 928 drivers of
the tile and 460 of the top without annotation drive no load (the clock tree's dummy loads, and the unread
inputs ``test_mode`` of the tile and 35 AXI4-Lite bits of the top). The SDC files are the sign-off command's
own record of what its timer read. The check compares names, directions and the arcs of a sample of ports. It
does not compare the delays of the models with timing of the netlist, and it does not compare the LEF's
obstructions with the GDS.

Run times and memory
--------------------

On cores 5 and 6, one thread a session, beside the layout runs of the machine (``build/stage_times.tsv`` and
``/usr/bin/time``):

==============================================  ===================  =====================
Step                                            Time                 Largest process
==============================================  ===================  =====================
tile views, SS, TT and FF sessions              107, 72 and 67 s     1.47 GB
tile fanout and stage-balance reports           1 and 121 s
top views, SS, TT and FF sessions               59, 25 and 38 s      1.38 GB
top fanout report                               4 s
``make handoff``, both levels                   about 8 minutes      1.47 GB
``make handoff-check``, both levels             38 s                 0.91 GB
``make handoff-check-test``                     13 s                 0.59 GB
==============================================  ===================  =====================

The stage-balance report prints 1,856 warnings about objects named ``NULL``, two for each of the tile's 928
drivers without annotation, while it sorts out the drivers without loads. The same script runs in
``make reports``. The cause was not examined.

Top views at each sign-off corner (run "top 21")
------------------------------------------------

The top's Liberty models were written from the flow's ``6_final.sdc``, which the flow writes from a session that
times slow and fast at once, so that its SRAM derates are those of both corners together (delays 0.70 and
1.55, checks 1.10 and 1.55), and which takes the resets, ``scan_en`` and ``test_mode`` out of setup. Since
commit ``d976933`` each model reads the top's own functional SDC with the corner named
(``VIEW_SIGNOFF_CORNER``), on the built tree, as sign-off reads it, with ``scan_en`` and ``test_mode`` left free
(``TEST_CONTROLS_FREE``) so that the scan arcs stay in the model.

Before the change, both ways were run once at SS on the final database of run top 21 with sign-off's SS
extraction, outside the project's targets. The 770 timing arcs that both models hold have the same values. The
model from the SDC holds 16 more: setup of ``core_rst_n``, ``cfg_rst_n``, ``scan_en`` and ``test_mode`` against
their clocks, combinational arcs from the resets and ``test_mode`` to ``s_axis_tready`` and the AW, W and AR
readies (the readies fall with the reset pin through the synchronizer's asynchronous clear), and the clock tree
arcs of ``core_clk`` against ``cfg_clk``.

``make handoff`` and ``make handoff-check`` then ran in the clone of run top 21 on ``d976933``. Both levels
pass; the top's inputs with setup and hold arcs are now 293 of 330 (``scan_en`` and ``test_mode`` gained them;
the resets have setup arcs only, since their hold check is dropped):

.. code-block:: text

   check_views: bc7e_top bc7e_top_slow.lib: clock pins cfg_clk, core_clk; 180 of 182 outputs with a clock-to-output arc, 293 of 330 inputs with setup and hold arcs
   check_views: bc7e_top bc7e_top_fast.lib: PASS, 516 pins alike in LEF and Liberty, 15 sample ports with their arcs
   check_gds: bc7e_top: PASS, outline and 516 pins of the LEF found in the GDS
   handoff_check: PASS, bc7e_top: LEF and Liberty at slow, typical, fast, GDS and LEF
