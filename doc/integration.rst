================================
Songkhla-BC7E integration guide
================================

``bc7e_top`` is a hard block of 695 x 400 um in ASAP7, signed off at 1.064 GHz (939.8 ps). It holds eight
placements of the tile ``bc7e_tile``, six 256x128 SRAMs and the spine logic between them, and it is placed in
the SoC whole. The stream input from the DMA front end enters its west edge, the stream output to the
write-back unit leaves its east edge, and the AXI4-Lite slave, the clocks, the resets and the test pins enter
its north edge. What the ports and registers do is given in the interface guide.

Every figure below names the run that produced it, as the run table calls it. The top of record is run
"top 11" after its slew round, built on the tile of run "tile 8". Where a figure comes from the sign-off
command's report of such a run and not from a run record, the text says so.

Outline and placement
=====================

The block's origin is its lower-left corner, and its outline is 0 0 695 400 um, with the core from
(5.022, 5.130) to (689.958, 394.740) um (run "top 11"). Place it in orientation R0, so that each stream faces
its neighbour and the north pins face your register bus and clock source. No other orientation has been
checked.

The tiles stand in two rows of four, 12 um apart, with the spine of SRAMs and top logic between the rows. A
tile is 131.76 um square (run "tile 8") and has every signal pin on its own south edge. The north row is placed
R0 and the south row MX, mirrored about the x axis, so that in both rows the pins face the spine. The positions
below are read from the final database of run "top 11".

==========  ===========  ==================  ==================
Instance    Orientation  Lower left (um)     Upper right (um)
==========  ===========  ==================  ==================
u_tile0     R0           126.912, 262.980    258.672, 394.740
u_tile1     R0           270.672, 262.980    402.432, 394.740
u_tile2     R0           414.432, 262.980    546.192, 394.740
u_tile3     R0           558.192, 262.980    689.952, 394.740
u_tile4     MX           84.048, 5.130       215.808, 136.890
u_tile5     MX           270.672, 5.130      402.432, 136.890
u_tile6     MX           414.432, 5.130      546.192, 136.890
u_tile7     MX           558.192, 5.130      689.952, 136.890
==========  ===========  ==================  ==================

The four input SRAMs stand at the west end of the spine and the two collector SRAMs at its east end, all
between y = 157.68 and 241.68 um.

The abstract (``bc7e_top.lef``) obstructs M1 to M9 over the whole block above y = 5.107 um, so no wire of the
SoC may cross the block. The keep-out is not opened in the abstract (see `Keep-out`_).

Pins
====

Signal pins are 0.3 um long and one track wide, on the die edge. Spans are the pin centres along the edge, from
the abstract of run "top 11".

===================================================  =====  =====  =======================================
Ports                                                Edge   Layer  Span (um)
===================================================  =====  =====  =======================================
``s_axis_*`` (259 pins)                              west   M4     y = 141.13 to 258.73
``m_axis_*`` (131 pins)                              east   M4     y = 141.32 to 258.54
``core_clk``                                         north  M5     x = 408.444
``cfg_clk``, resets, ``scan_*``, ``test_mode``,      north  M5     x = 8.46 to 122.46
``s_axil_*`` (123 pins)
===================================================  =====  =====  =======================================

The handshake pins of each stream sit in the middle of its data pins. ``core_clk`` enters above the feeder,
between ``u_tile1`` and ``u_tile2``. ``cfg_clk`` enters over the north-west corner beside the register block,
about 400 um west of ``core_clk``. The supply pins are given under `Supply`_.

Keep-out
========

The keep-out for the SoC's thermal and process monitor is 40 x 40 um, from (223.25, 51.01) to
(263.25, 91.01) um in block coordinates (floorplan log of run "top 11"). It lies in the south row between
``u_tile4`` and ``u_tile5``, about 7.4 um from each. The block places no cell there, its rows are cut at the
keep-out so that no tap or filler lands in it, and M1 to M4 are blocked over it.

Inside the square the monitor may use the device layers and M1 to M4. Above M4 the block keeps its supply
there, and in the final database of run "top 11" nothing else:

- M5 straps of VDD and VSS, 0.12 um wide, 5.4 um apart for each net,
- via stacks from M5 to M8, with their M6 and M7 landing pads,
- the M8 and M9 mesh.

No signal wire of the block crosses the keep-out on any layer in that database. Only M1 to M4 are kept clear by
the flow and checked in every run (``make top-reports``). A signal wire on M5 to M7 over the keep-out would be
legal for the flow and would not be reported.

The block has no pins, channel or supply taps for the monitor. Its connections must reach it from above
through the block's M5 to M9, or through M1 to M4 under the block, and neither is provided (see
`Known limits and open items`_).

Supply
======

``VDD`` and ``VSS`` are pins on M9 only. Each net has 114 straps, 1.8 um wide at a 6 um pitch, running north to
south from y = 5.12 to 395.03 um, and the straps of the two nets alternate 3 um apart (run "top 11"). The tiles
take their supply on their own M5 straps, fed from the top's M8 mesh through stacks of eight cut rows.

The SoC's supply connection is not specified, so sign-off feeds the block on its M9 straps at fixed
points instead. The points lie under pads 16 um wide on a 50 um grid, VSS offset from VDD by 25 um in x, and
every M9 strap under a pad is fed at the pad's centre. That gives 296 points for VDD and 280 for VSS, which
sign-off treats as ideal supplies. The points are written to ``signoff/bc7e_top.feed.toml`` by
``flow/bc7e_top/feed_points.tcl`` (``make top-feed-points``). Your connection must feed the M9 straps at least
as densely, and the drop in your own grid up to the straps is not part of the block's budget.

The specification allows 3% of static drop on each rail. Because the drops of the two levels add, it shares
them out, 1% inside the tile and 2% in the top up to the tile's M5 pins. The tile's drop is computed with its M5 pins
as ideal supplies. The top's drop is computed with each tile drawing the power of its own sign-off run on the
workload and each SRAM drawing 3 mW. Drops are given against the 0.7 V nominal supply.

=====  =====  ===============================  ===============================  =============================
Level  Limit  VDD                              VSS                              Run
=====  =====  ===============================  ===============================  =============================
tile   1%     0.27% (1.87 mV)                  0.25% (1.78 mV)                  tile 8
top    2%     1.26% (8.84 mV, ``u_tile4``)     1.57% (11.0 mV, ``u_tile7``)     top 11 after its slew round
=====  =====  ===============================  ===============================  =============================

Added as if the worst points coincided, the drop is at most 1.53% on VDD and 1.83% on VSS. These figures come
from the ``ir`` check in the sign-off report of each run. No run record gives them yet.

==========================  =========  ===============================================
Power on ``test=workload``  Figure     Run
==========================  =========  ===============================================
one tile                    21.07 mW   tile 8, sign-off at TT, ``func``
whole block                 214.7 mW   top 11 after its slew round, sign-off at TT
==========================  =========  ===============================================

The activity comes from a bench run without cell delays, so glitch power is left out. The block's total and
its drop rest on the SRAM's assumed 3 mW and are estimates (see `SRAM assumptions`_).

Clocks
======

``core_clk`` runs at 939.8 ps. ``cfg_clk`` runs at 1879.7 ps and is ``core_clk`` divided by two outside the
block, so the two are synchronous and no path between them has a synchronizer. You must deliver each rising
edge of ``cfg_clk`` within 50 ps either side of the ``core_clk`` rising edge that it comes with, measured at
the two pins. The constraints add that window to the uncertainty of the paths between the clocks, each way:

============================  =========  ========
Path                          Setup      Hold
============================  =========  ========
within ``core_clk``           30 ps      8 ps
within ``cfg_clk``            60 ps      8 ps
``core_clk`` to ``cfg_clk``   110 ps     58 ps
``cfg_clk`` to ``core_clk``   80 ps      58 ps
============================  =========  ========

In scan shift both clocks run at 10 ns and in phase. Your divider must be bypassed in test, so that
``cfg_clk`` is a clock of its own and not ``core_clk`` divided by two. The shift constraints keep the same
50 ps window.

Every port budget counts from the mean clock arrival at the top's own registers (the tiles and SRAMs aside), not
from the clock pins. Your clock tree must therefore clock the registers on your side of each interface as late as
the block clocks its own. The mean arrivals below come from the sign-off report of run "top 11" after its slew
round. The ``core_clk`` values at SS and FF are also given in its run record, from the flat timing discussion.

=============  =========  =========  =========
Clock          SS         TT         FF
=============  =========  =========  =========
``core_clk``   641.3 ps   492.3 ps   407.9 ps
``cfg_clk``    632.9 ps   457.0 ps   353.2 ps
=============  =========  =========  =========

The tree is balanced at SS, where the two clocks' registers lie within 9 ps of each other. At FF the
``cfg_clk`` registers are clocked 55 ps before the ``core_clk`` registers, so budget the AXI4-Lite interface from
the ``cfg_clk`` row. The port registers of each clock lie within 40.3 ps (``core_clk``, limit 47 ps) and 3.0 ps
(``cfg_clk``, limit 94 ps) of that mean at SS in the same run.

Resets
======

Both resets are active low. Each has its own two-flop synchronizer, which asserts the reset asynchronously and
releases it on the reset's own clock, and behind it every flop resets synchronously. The readies
``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are also gated by the
synchronizer, so they fall as soon as the reset pin falls. ``test_mode`` bypasses both synchronizers. Both clocks must run while a reset is held, and you
must assert both resets at power-up.

==============  ============  ==================================  ========================================
Reset           Clock         Minimum length                      Bench runs at that length
==============  ============  ==================================  ========================================
``core_rst_n``  ``core_clk``  16 ``core_clk`` cycles              ``test=core_reset``, ``test=resets``
``cfg_rst_n``   ``cfg_clk``   4 ``cfg_clk`` cycles                ``test=cfg_reset``, ``test=resets``
==============  ============  ==================================  ========================================

The lengths, and what a reset of one domain alone does to the ports and registers, are given in the interface
guide, section "Resets". The bench runs above passed on the RTL and on the synthesized and routed netlists in the
sign-off run of run "top 11" after its slew round (checks ``bench`` and ``gatesim``).

The reset inputs may come from any clock or none. The constraints time each from the clock edge with no outside
delay, bound its path to the synchronizer to one ``core_clk`` period (10 ns in shift), and check no hold on it.

Port budgets
============

The outside delay is the part of the period that belongs to the SoC, counted from the mean clock edge at the
top's registers. For an input it is the latest arrival at the pin. For an output it is the time from the pin to
your capturing register, with its setup. A minimum of 0 means that no hold time is shared out. An input must not
change before that clock edge, and your path from an output pin must cover the hold of your own register. Every
input is taken to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to drive 4 fF.

Mode ``func``:

=======================================================  ============  ============  ============
Ports                                                    Clock         Max (ps)      Min (ps)
=======================================================  ============  ============  ============
``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``    ``core_clk``  380           0
``s_axis_tready``                                        ``core_clk``  380           0
``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``    ``core_clk``  470           0
``m_axis_tready``                                        ``core_clk``  470           0
``s_axil_*``, inputs and outputs                         ``cfg_clk``   850           0
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    ``core_clk``  94            0
=======================================================  ============  ============  ============

The resets are timed as given under `Resets`_.

The test ports are static while the block runs, so they get a tenth of the period.

In mode ``shift`` every port of both clocks has 3 ns each way (maximum 3,000 ps, minimum 0), except
``scan_en`` and ``test_mode``, which are held high as constants.

In run "top 11" after its slew round, setup and hold pass at SS, TT and FF in both modes, with +41.3 ps of setup
and +7.2 ps of hold at the worst corner. Flat timing of the same database with every tile flat passes with
+9.9 ps of setup and +1.9 ps of hold, the hold at FF.

Scan
====

The block has ten scan chains. Chains 0 to 7 each run through both chains of one tile, chain 8 through the
top's own ``core_clk`` flops and chain 9 through its ``cfg_clk`` flops. Chains are separated by clock, so none
needs a lockup latch. The lengths and polarities are those of the scan shift simulation of run "top 11" after
its slew round with the tiles of run "tile 8" (``make scan-shift``, 11,360 cycles at 10 ns, all chains
passing).

=========  ============  ======  ==============================
Chain      Clock         Flops   Scan out against scan in
=========  ============  ======  ==============================
0 to 7     ``core_clk``  8,666   not inverted
8          ``core_clk``  4,005   inverted
9          ``cfg_clk``   84      not inverted
=========  ============  ======  ==============================

For shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at 10 ns. ``scan_en`` selects the scan
input of every flop and holds every clock gate open. ``test_mode`` bypasses the reset synchronizers, so both
reset pins then drive their reset nets directly. The scan shift simulation held both resets high, and a shift
with a reset asserted has not been simulated. In ``func`` hold ``scan_en`` and ``test_mode`` low. The longest
chain takes 8,666 shift cycles to load.

Chain continuity is all that was simulated. The project makes no test patterns.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/bc7e_tile`` and ``build/handoff/bc7e_top``
from the routed databases and the sign-off run of each level, and ``make handoff-check`` reads them back. The
targets build no flow stage: every input must exist, and ``scripts/handoff/same_run.py`` stops the hand-off when
the sign-off run judged another database or other constraints than those present. The present views come from
run "tile 8" and run "top 11" after its slew round (run record "Hand-off").

================================  ==============================================================================
View                              Contents
================================  ==============================================================================
``NAME.gds``                      layout, the top's with the tile's inside and an empty cell for the SRAM
``NAME.lef``                      abstract with pins and supply pins, every used layer obstructed
``NAME_CORNER.lib``               timing model at ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C)
                                  and ``fast`` (FF, 0.77 V, 0 C), with ``VDD`` and ``VSS`` as ``pg_pin``
``NAME.v``                        routed netlist, the top's with ``bc7e_tile`` and ``fakeram_256x128`` as instances
``NAME_CORNER.spef``              sign-off's own extraction for that corner
``NAME_MODE_CORNER.sdc``          the constraints of mode ``func`` or ``shift`` as sign-off read them at that corner
``NAME_fanout.rpt``               feeder bus and steering fanout
``bc7e_tile_stage_balance.rpt``   refit stage balance, for the tile only
``README``                        the files with their sizes and SHA-256, the corners and the estimates
================================  ==============================================================================

Each Liberty model is written in an OpenROAD session of its own corner, from the routed database, sign-off's
extraction and the flow's constraints without ``set_driving_cell``, with the clock source latency set to zero.
The tile's models take the clock slew that the top delivers at ``core_clk`` at each corner, and the fast models
of both levels carry early clock-to-output arcs, because that corner binds hold. Every signal input of a model
carries a max_transition of 320 ps, the kit's limit, and its setup and hold values are tables over the slew at
the pin, from 0 to 320 ps. You must keep the slew at the pins under that limit, because the tables end there. Use the fast model for
hold and the slow model for setup. The top's models are written with the tile views that its sign-off read
(``build/bc7e_top/tile_views``).

ASAP7 has one set of RC rules, so the three SPEF files of a level hold the same parasitics.

The SDC files are ``constraints/NAME_func.sdc`` and ``constraints/NAME_shift.sdc`` as the sign-off command read
them, written out by its timer. The port budgets there count from the register nearest the mean clock arrival,
and that register differs between corners, so each corner has a file of its own. Use the file of the corner
that you time. The clocks are propagated in these files.

The tile's Liberty models are written from sign-off's extraction, and the tile views that the top's flow and
sign-off read are written from the flow's. The two differ by the clock tree delay inside the tile: at FF the
hand-off model's hold requirement at the tile inputs is 5.6 ps higher and its setup requirement 5.7 ps lower, at
SS its clock-to-output arcs are 10.3 ps later (run record "Hand-off"). The top's timing of record rests on the
flow's views.

SRAM assumptions
================

The six SRAMs are the kit's ``fakeram_256x128``, each behind the wrapper ``bc7e_sram_256x128``.

=========================  ==================================================================================
Item                       Assumption
=========================  ==================================================================================
Timing model               typical only (0.7 V, 25 C), used at SS and FF as well
Derating                   delays 1.55 late at SS and 0.70 early at FF, 10% the other way and at TT; setup and
                           hold checks raised by the corner's late factor (both mode SDCs); these cover the
                           spread of the kit's own cells between corners (``scripts/sram_derate.py``)
Hold at every input        50 ps, 77.5 ps derated at SS and 55 ps at TT and FF; the flow repairs to 55 ps up to
                           the first route and to 77.5 ps at both corners in its ECO rounds
Clock pins                 planned 50 ps ahead of the register tree, 63.4 to 77.5 ps ahead after the tree of
                           run "top 11" (placement estimate)
Power                      3 mW each, for the top's power and drop checks (the specification's figure)
Layout                     none in the kit, so DRC and LVS take the SRAM as its LEF pins
Simulation model           ``tb/models/fakeram_256x128.sv``, with plain writes, because the kit's model ORs
                           each write into the stored word
=========================  ==================================================================================

Every figure that rests on this model is an estimate: setup and hold at the SRAM pins at SS and FF, the
top's SS and FF Liberty models (written with the SRAM's typical model at each corner), the block's power of
214.7 mW and its static drop. Figures of the tile do not involve the SRAM.

Known limits and open items
===========================

- Your supply connection is not known. The drop figures hold only for the feed points above.
- The keep-out is closed in the abstract, and the block offers the monitor no pins, routing channel or supply
  taps. How the monitor connects has not been designed.
- The SRAM has no layout and only a typical model, so the top's GDS is incomplete where the SRAMs stand and its
  SRAM timing, power and drop are estimates.
- The top of run "top 11", whose figures this guide gives, was built on tile models without input slew limits,
  and flat timing of a top of the same flow found 729 pins over the 320 ps limit behind the tile inputs
  (run record "Slew at the tile inputs"). The top of the run of record, run "top 18" of commit ``fe86644``
  (run record "Rebuild from a clean checkout"), built on the present models, left 3 pins over the limit at SS
  (up to 324.5 ps, on two long feeder nets to tile inputs) and is not signed off. Its other sign-off checks
  passed: setup +32.7 ps at SS, hold +11.5 ps at FF.
- Hold margins are thin. The view-based run reads +7.2 ps at FF and flat timing +1.9 ps (run "top 11"); run
  "top 18" reads +11.5 ps and +8.2 ps, with 11,663 hold buffers. The top's tree is
  balanced at SS alone, and the final database of run "top 11" holds 11,937 hold buffers (run record
  "Top tree, sixth").
- DRC ran on a drawn sample of windows: 560 of the top's 2,800 (run "top 11" after its slew round) and 40 of the
  tile's 196 (run "tile 8"). Markers in rules that stock blocks also break are set aside by the command.
- Antennas were not checked at either level. The sign-off command reports the check as not applicable.
- The kit has no LVS deck. LVS traced metal and vias to the cells' pins and extracted no device, and inside the
  top it traced each tile to its pins only.
- ``make signoff`` from a clean checkout of commit ``fe86644`` ran through both levels and both sign-off runs in
  6 hours 10 minutes (01:09:14 to 07:19:06): ``SIGNOFF PASS`` for the tile, ``SIGNOFF FAIL`` for the top on the 3 slew pins above (run record
  "Rebuild from a clean checkout").
- The top was timed at sign-off with tile views written from the flow's extraction, which reads the tile's
  hold requirement at FF 5.6 ps lower than sign-off's extraction does (see `Hand-off views`_).
