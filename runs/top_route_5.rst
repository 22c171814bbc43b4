================
Top route, fifth
================

Run "top 10"
------------

Run "top 10" took the placed top of run "top 9" (tile 7's views, 720 x 410 um die) through the tree of commit
``0e3d473``: the tiles' clock pins on a trunk of their own along the spine, lined up with the top's registers,
and the SRAM clocks aimed early and held back by delay buffers. After the tree it had 314 hold buffers (775 in
run "top 9"), and at global route setup +0.22 ps, overflow 0 and 326 more hold buffers. It was stopped in
detailed routing when the machine was replaced, and none of its results were kept beyond these log figures.

Run "top 11"
------------

Run "top 11" rebuilt both levels from a clean ``build/`` on the replacement machine: the tile as run "tile 8"
(synthesis without Booth recoding, 131.76 um square), and the top from synthesis on that tile's views. The top
die that ``flow/bc7e_top/config.mk`` derives from the tile's side is 695 x 400 um (720 x 410 with tile 7), and
``signoff/bc7e_top.feed.toml`` was generated again for it. The tile trunk lines the tiles' registers up 228.5 ps
behind their pins, the SS mean of the routed tile 8 (``scripts/reports/clock_latency.tcl``; 219 ps on tile 7).
Synthesis, floorplan and placement took the placed tile's views on cores 0 to 6 while the tile was routed on
cores 7 to 14; the tree and later stages took the routed tile's views.

Placement passed ``scripts/check_floorplan_top.py`` (ports east 131, north 124, west 259; cells at 56.7% of
the core) and ended at -52.8 ps of setup, on a scan-shift path from ``u_collector`` to ``u_stream_in`` that
the stitching lays across the die; it is timed at the functional clock in the flow's SDC.

Clock tree
~~~~~~~~~~

The tree took four tries on the same placement. The log lines are from ``4_1_cts.log`` of each.

1. With the committed leaf rounds (a late leaf moves to an earlier tap, through repeaters where far) the leaf
   groups diverged: the worst group went from 59.6 to 114.7, 174.3, 205.5 and 200.9 ps off the target in five
   rounds. Several leaves of the gated feeder branch ``u_feeder/north_clk`` joined that branch's clock gate
   output and root through repeater chains, and the added load made the whole branch 90 to 115 ps late. Hold
   repair then stopped at its buffer limit (RSZ-0060, 9,262 buffers).
2. Leaves were then only delayed, up to the latest leaf (``target 678.0 ps``). The worst group stayed 87 ps
   off: five leaves hang below last-level buffers that also drive registers, and both were delayed, so those
   leaves were delayed twice (3 delay buffers for -52 ps ended at +80 ps). This try was stopped in global
   route.
3. Groups were then planned from the root down, each taking its ancestors' delay off its own need. The worst
   group stayed 61 ps off, at 15 buffers held back for a group below them, and hold repair stopped again at
   RSZ-0060 (9,462 buffers).
4. A buffer held back for a group below it now hands its own registers to a delay chain of their own, and the
   SDC is read again after every clock edit, so that the port budgets refer to a register near the mean of the
   finished tree. This try is the one of the run:

.. code-block:: text

   balance_clock: leaf round, register mean 628.3 ps, target 678.0 ps, worst group 91.6 ps off, 474 delayed, 15 held to a group below
   balance_clock: leaf round, register mean 675.3 ps, target 678.0 ps, worst group 24.1 ps off, 39 delayed, 0 held to a group below
   balance_clock: leaf round, register mean 676.4 ps, target 678.0 ps, worst group 10.0 ps off, 0 delayed, 0 held to a group below
   tile_clock: tile registers at 682.8 ps, top registers at 685.8 ps
   post_cts: cfg_clk registers 600.4 ps ahead of core_clk            (29 root delay buffers, gap 2.9 ps)
   post_cts: SRAM clocks 63.4 to 77.5 ps ahead of the register mean
   [INFO RSZ-0032] Inserted 9126 hold buffers.          (after the tree)
   [INFO RSZ-0032] Inserted 641 hold buffers.           (at global route)

The leaf groups end within 10 ps of each other at SS, but the tree is 686 ps deep at SS (631 ps in run
"top 10"), and hold repair after the tree added 9,126 buffers against 314 in run "top 10". A probe on the
tree's database with the hold buffers taken out (not committed) read the worst FF hold at -97 ps from
``s_axis_tdata`` into ``u_stream_in/in_data_q``: the port's budget refers to ``u_collector/m_axis_tdata[76]``
on the east side, the capturing register is on the west side, and neither the OCV derates (5% each way on
about 550 ps at FF) nor the east-west difference at FF share a common path that pessimism removal could
credit. 2,470 endpoints were below 0 at FF in that probe, most of them register inputs in ``u_stream_in``,
``u_feeder`` and ``u_collector`` and scan inputs. Why run "top 10" needed so few buffers was not examined.

Routing
~~~~~~~

.. code-block:: text

   grt      worst slack max 4.65 ps, hold 23.9 ps (margin 25), overflow 0, 5.50% of the tracks
   route    [INFO DRT-0199]   Number of violations = 0.   (51 minutes, 8 threads, 19.9 GB peak)
   finish   worst slack max 0.34, hold violation count 287, max slew violation count 9 (flow's extraction)

The tree step took 6 minutes, global route 10 and detailed route 51.

Sign-off before the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/signoff.rst`` gives the sign-off run on a copy of this routed top: setup and port skew pass, hold misses
by 88.2 ps at SS and 47.5 ps at FF, max slew by 32 ps on 9 pins.

Routed-database ECO
~~~~~~~~~~~~~~~~~~~

``make top-eco TOP_ECO_ROUNDS=1`` took sign-off's extraction of the routed top and repaired it:

.. code-block:: text

   eco: before, slow corner: worst setup slack 0.34 ps, worst hold slack -88.23 ps, 155 hold endpoints below 0
   eco: before, fast corner: worst setup slack 209.09 ps, worst hold slack -47.51 ps, 179 hold endpoints below 0
   eco: after repair, on the parasitics read and estimates for changed nets, slow corner: worst setup slack 42.59 ps, worst hold slack 24.08 ps, 0 hold endpoints below 0
   eco: after repair, on the parasitics read and estimates for changed nets, fast corner: worst setup slack 206.14 ps, worst hold slack 20.01 ps, 0 hold endpoints below 0
   eco: 2196 cells added, 69 cells resized
   eco: 4100 nets to route again

Its router stopped ten minutes in on a pin without an access point (DRT-1231,
``u_collector/slot_written_q[444]/SE``). ``flow/scripts/eco.tcl`` now reads the pin from the log, takes the wires
off every net of its cell and routes again, up to ``ECO_ROUTE_TRIES`` times. The round was then run again by
hand with the make target's own commands on the extraction already made (the target skips a round once
``5_route_routed.odb`` exists). Its second try stopped on ``u_collector/write_data_q[81]/SI`` and went on to a
third, which had not ended when the machine's session ended.

The round was run once more, whole, in the next session (by a script outside the repository with the
target's commands, on the same extraction), with the same repair (2,196 cells added, 4,100 nets). It stopped
twice on the same two pins and its third try ran to the end of its 64 iterations, but stalled:

.. code-block:: text

   try 2   [INFO DRT-0199]   Number of violations = 8704.   (0th iteration)  ... 3367, 3262, 2949
   try 3   [INFO DRT-0199]   Number of violations = 2928.   (4th iteration, and the same to the 64th)
           Short 1057 on M2, 380 on M4, 164 on M3, 121 on M6; eolKeepOut 366 on M2; Metal Spacing 196 on M2

``eco: written`` followed, and the finish stage and GDS ran on that database, which therefore has 2,928 routing
violations. ``make top-eco`` now marks each finished round (``eco_N.done``) and runs a stopped round again from
its own input.

Routed again
~~~~~~~~~~~~

``flow/scripts/eco_unroute.tcl`` took the wires of all 41,213 signal nets and the fillers off that database and
wrote it as ``4_cts.odb`` of a work folder of its own, which the flow's global route (with
``SKIP_INCREMENTAL_REPAIR = 1``, so that nothing undoes the ECO) and detailed route then routed from the start
(``make top-reroute``; run by hand with its commands in ``build/bc7e_top11r``, which ``build/bc7e_top_final``
points to). Global route: overflow 0, 5.55% of the tracks, 823,468 um; the flow's estimate there read setup
-48.05 ps on ``scan_in[7]`` into ``u_tile7`` (TNS -1.30 ns).

Detailed route of the whole top took 55 minutes on 8 threads beside the top's mutant run and ended at 0
violations (11,498 after the first iteration). The flow's final report read setup +41.3 ps, 0 hold violations and
8 max slew violations (352.7 ps on ``place12285/A``). ``runs/signoff.rst`` gives its whole sign-off run: setup,
hold, DRC, LVS and the rest pass, and slew misses on those 8 pins.
