=============
Design review
=============

The architecture was reviewed against the requirements before design work began, and a second set of cases was
raised against the plan afterwards. Each row gives the failing case, its severity, the fix that the design
carries (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the top-level testbench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A level ``fb_free`` inside a three-cycle loop lets the feeder send a second block to a tile that was freed only a cycle earlier, which overwrites a texel buffer in use. A level ``rs_ready`` could take a result twice.
     - serious
     - Two credits per tile, returned by a one-cycle ``fb_done``. Results use a one-cycle ``rs_grant``, and the collector masks the granted tile for the round trip.
     - ``test=backpressure`` and ``test=random``, with RTL assertions that no tile is given a third block, no texel buffer is loaded while in use and no collector slot is written twice
   * - R2
     - The shared mode, rotation and selector registers change at a window boundary while earlier texels are still in the lanes, and a refilled texel buffer overwrites a tag before its block is packed.
     - serious
     - A context word travels with the data through the lanes, accumulators, refit and best compare. Tag and enables are kept per block until the result is granted.
     - ``test=workload``, ``test=random`` and ``test=edge``, every block compared with the model at full rate
   * - R3
     - Counters on ``cfg_clk`` miss events, because at full rate a block completes every second core cycle in one ``cfg_clk`` phase.
     - serious
     - Counters count on ``core_clk`` where the events are seen and are read over the synchronous path.
     - Counter checks at the end of ``test=workload`` and ``test=backpressure``
   * - R4
     - ``tlast`` on a first beat shifts the beat pairing, so no later frame ends. A core reset between two beats does the same.
     - serious
     - ``tlast`` on a first beat ends the frame, and the block is completed as in row S2. A core reset discards a half block.
     - ``test=tlast``
   * - R5
     - A one-cycle ``cfg_clk`` flush is seen in two core cycles and hands over both sides. A flush after a first beat orphans that beat.
     - serious
     - Write pulses cross as toggles and become one core pulse. A flush acts at a block boundary and hands over the filling side only if it holds a complete block.
     - ``test=flush``
   * - R6
     - At 0.12 um2 a cell the tile's flops alone exceed the planned tile area.
     - serious
     - Sizes are taken from synthesis, and the floorplan follows them.
     - First synthesis record in the run records
   * - R7
     - Refitting the four channels on shared multipliers adds three cycles to a chain that already fills the 16-cycle gap.
     - moderate
     - Channels are refit in parallel, and the specification gives a stage-by-stage latency table within 16 cycles.
     - Tile assertion on the refit latency in every bench run, and the stage-balance report
   * - R8
     - With both mode enables clear no candidate can be chosen.
     - moderate
     - Both enables are set at reset. A block sent with neither set is encoded with every candidate enabled.
     - ``test=enables``
   * - R9
     - A generated ``cfg_clk`` on its own port gets no source latency, so the timer assumes that both clocks' edges coincide.
     - moderate
     - The SoC delivers the ``cfg_clk`` edge within 50 ps of the ``core_clk`` edge, and the constraints add the window to the uncertainty of the paths between the clocks, each way.
     - Sign-off timing of run "top 11" after its slew round, with the window in the constraints. Setup and hold pass at SS, TT and FF in ``func`` and ``shift``, by +41.3 ps and +7.2 ps at the worst corner. Flat timing of the same database passes by +9.9 ps and +1.9 ps.
   * - R10
     - Every SRAM input needs 55 ps of hold, which would cost about 2,900 hold buffers.
     - moderate
     - SRAM clock pins are planned about 50 ps ahead of the register tree.
     - Hold at FF after the clock tree and the hold-buffer count, in runs "top 5" to "top 14". In run "top 11" the SRAM clocks came out 63.4 to 77.5 ps ahead of the register mean, and hold repair still inserted 9,126 buffers after the tree and 641 at global route. Its ECO round added 2,196 cells, and its final database holds 11,937 hold buffers. Sign-off hold at FF then passes (+7.2 ps after the slew round). Of the buffers after the tree, 3,698 drive scan inputs, not SRAM inputs, and the tree is balanced at SS only (run record "Top tree, sixth"). In the clean rebuild of commit ``b7c87ec`` (run "top 15", ``runs/rebuild.rst``), on the tile views with the top's clock edge and early arcs, hold repair inserted 9,234 buffers after the tree and 636 at global route, the ECO 2,641 cells, and the routed database before the slew round holds 12,487 hold buffers; that run's top was not signed off. Run "top 17", rebuilt on tile views with input slew limits (``runs/rebuild.rst``), inserted 9,322 after the tree, 685 at global route and 608 in its ECO, and its final database holds 11,663 hold buffers, with sign-off hold at FF of +11.5 ps. The run of record, run "top 18" (clean rebuild of commit ``fe86644``, ``runs/rebuild.rst``), gave the same counts (9,322, 685, 608 and 11,663 in the final database) and sign-off hold at FF of +11.5 ps. Run "top 21", the run of record since (``runs/rebuild.rst``), holds 16,114 hold buffers (12,561 after the tree, 7,513 of them on the way to scan inputs), with sign-off hold at FF of +9.5 ps. Run "top 22" (``runs/top_route_7.rst``) repaired the scan inputs to 10 ps and ran the chains one clock leaf at a time: 7,001 hold buffers after the tree and 7,868 after global route; it has no sign-off run. The plan's saving is not met in effect.
   * - R11
     - Copying the south row's columns leaves a 90 um channel in the north row.
     - minor
     - Tiles 1 to 3 stand over tiles 5 to 7, and tile 0 stands one channel west of tile 1.
     - Floorplan check in CI on channel widths
   * - R12
     - A divide-by-two ``cfg_clk`` of a 10 ns ``core_clk`` is 20 ns in ``shift``.
     - minor
     - In ``shift`` the divider is bypassed and ``cfg_clk`` is its own 10 ns clock in phase with ``core_clk``.
     - ``signoff run --early`` in ``shift``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's 2% drop budget counts six SRAMs at 3 mW each but not the eight tiles, whose current crosses the same M8 and M9 mesh.
     - serious
     - None in the design. The top's drop check loads each hardened tile with the power of its own sign-off run on the top's workload, and the top's configuration sets no tile power that would replace it.
     - Top-level sign-off ``ir`` check, with each tile at the power of its own run on the workload. Run "top 8" missed the 2% limit (2.73% on VDD), and the M8 and M9 mesh was widened from run "top 9" on. Run "top 11" after its slew round passes with 1.26% on VDD and 1.57% on VSS, each tile at the 21.07 mW of run "tile 8".
   * - S2
     - A frame that ends on a first beat leaves its earlier blocks in the input buffer, because no hand-over condition holds. After 128 blocks and a pause, the frame's end mark has no block left to travel with.
     - serious
     - The half block is not dropped. Its first beat is repeated as the second, the block is stored as the frame's last block, and the protocol error is counted. The normal hand-over at a frame end then applies.
     - ``test=tlast``, with a frame of ten blocks and a lone first beat, and a frame of 128 blocks followed by a pause and a lone first beat
   * - S3
     - A reset of ``cfg_clk`` alone returns the clear and flush toggles to 0, so after an odd number of writes the core sees a change and clears every counter or flushes a side.
     - serious
     - The synchronized ``cfg_clk`` reset is carried into ``core_clk``. While either reset is active the core-side copy follows the toggle and no pulse is made.
     - ``test=cfg_reset``, after an odd number of clear and flush writes
