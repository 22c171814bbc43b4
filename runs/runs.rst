====
Runs
====

Each row is one flow run. Timing is setup at SS in ``func`` with OCV, from the stage named. A dash means
that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile 1
     - tile
     - ``LANES = 2``, first RTL
     - synthesis
     - -143 (synthesis)
     - -
     - -
     - -
     - -
     - 12,006
     - First synthesis and sizing
   * - tile 2
     - tile
     - ``LANES = 1``, nine-stage refit
     - placement
     - -65.2
     - -1.90
     - -
     - -
     - -
     - 11,066
     - Tile placement, first run at one lane
   * - tile 3
     - tile
     - ten-stage refit, ``-booth``
     - placement
     - 0
     - 0
     - -
     - -
     - -
     - 10,826
     - Tile placement, first run at one lane
   * - top 1
     - top
     - ``LANES = 1``
     - placement
     - -213.8
     - -35.8
     - +12.7 (ideal clocks)
     - 0 (estimate)
     - -
     - 4,060
     - Top placement, first
   * - top 2
     - top
     - stream output, read path and feeder fixes
     - placement
     - -274.2
     - -52.7
     - -
     - -
     - -
     - 4,015
     - Top placement, second
   * - tile 4
     - tile
     - as tile 3
     - clock tree (stopped)
     - -
     - -
     - 5,754 hold buffers
     - -
     - -
     - -
     - Tile route, first
   * - tile 5
     - tile
     - as tile 3, 60 ps input hold budget
     - GDS
     - -3.8
     - -0.006
     - met (flow, FF)
     - 0
     - 0
     - 11,487
     - Tile route, first
   * - top 3
     - top
     - counters and idle registered once more
     - placement
     - -51.2
     - -1.69
     - -
     - -
     - -
     - 4,033
     - Top placement, fourth
   * - top 4
     - top
     - reset register copies
     - placement
     - 0
     - 0
     - -
     - -
     - -
     - 4,033
     - Top placement, fourth
   * - top 5
     - top
     - as top 4, tile 5 views
     - global route
     - -144.7
     - -55.8
     - 6,518 hold buffers
     - 0
     - -
     - -
     - Top route, first
   * - top 6
     - top
     - as top 5, corrected SRAM taps
     - detailed route (stopped)
     - -91.0 (global route)
     - -
     - 433 hold buffers
     - 0
     - -
     - -
     - Top route, first
   * - tile 6
     - tile
     - cloned steering registers
     - GDS
     - -18.5
     - -0.019
     - met (flow, FF)
     - 0
     - 0
     - 11,564
     - Tile route, second
   * - top 7
     - top
     - as top 6, tile 6 views
     - GDS
     - -59.4
     - -0.98
     - 404 endpoints fail (flow)
     - 0
     - 0
     - -
     - Top route, second
   * - top probe
     - top
     - as top 7, clock tree stage only
     - clock tree
     - met after repair (estimate)
     - -
     - 5,259 hold buffers
     - -
     - -
     - -
     - Top clock tree balancing
   * - tile 7
     - tile
     - reciprocal bit 15 not registered, leaf buffers moved, margins
     - GDS
     - 0
     - 0
     - met (flow, FF)
     - 0
     - 0
     - 11,399
     - Tile route, third
   * - top 8
     - top
     - balanced clock tree, tile 7 views
     - GDS
     - 0
     - 0
     - 52 endpoints fail at SS, 991 at FF (sign-off timing checks)
     - 0
     - 0
     - 163,601 (with macros)
     - Top route, third
   * - top 8 ECO 1
     - top
     - as top 8; routed-database ECO
     - GDS
     - -190 (sign-off, SS)
     - -2.0
     - 2 endpoints fail at FF, -2.7 ps (sign-off)
     - 0
     - 0
     - -
     - Top ECO, first runs
   * - top 8 ECO 2
     - top
     - as top 8; second ECO round
     - GDS
     - -25.5 (sign-off, SS)
     - -0.24
     - 1 endpoint fails at FF, -0.9 ps (sign-off)
     - 0
     - 0
     - -
     - Top ECO, first runs
   * - tile 7, rebuilt
     - tile
     - as tile 7, rebuilt on a new machine
     - GDS
     - 0
     - 0
     - met (flow, FF); sign-off figures equal to tile 7
     - 0
     - 0
     - 11,334 (sign-off)
     - Sign-off runs
   * - top 9
     - top
     - as top 8; wider mesh, 25 ps hold margin, slew and capacitance margins
     - GDS
     - 0
     - 0
     - 773 endpoints fail (flow); -33.4 ps at FF, 723 endpoints (sign-off extraction)
     - 0
     - 0
     - 164,052 (with macros)
     - Top route, fourth
   * - top 9 ECO 1
     - top
     - as top 9; one routed-database ECO round
     - GDS
     - -272.3 (sign-off, SS)
     - -
     - 220 endpoints fail at FF, -12.0 ps (sign-off)
     - 0
     - passes before the ECO
     - -
     - Top route, fourth
   * - top 10
     - top
     - as top 9; own tile trunk, SRAM clocks aimed early (commit ``0e3d473``), tile 7's views
     - detailed route (stopped: the machine was replaced)
     - +0.22 (global route)
     - 0
     - 314 hold buffers after the tree, 326 at global route
     - 0
     - -
     - -
     - Top route, fifth
   * - tile 8
     - tile
     - as tile 7; synthesis without Booth recoding
     - GDS
     - +18.2 (flow)
     - 0
     - met (flow)
     - 0
     - 0
     - 10,515
     - Tile size; Sign-off runs
   * - top 11
     - top
     - as top 10; tile 8's views, 695 x 400 um die, leaves held back to the latest (commit ``f27a125``)
     - GDS; ECO round routed again from the start, then a slew round
     - +41.3 (sign-off, after the ECO and after the slew round)
     - 0
     - before the ECO -88.2 ps at SS (sign-off); after it met, +8.3 ps (sign-off), +7.2 ps after the slew round; 9,126 hold buffers after the tree
     - 0
     - 0 routing violations; sign-off DRC passes after the ECO and after the slew round
     - -
     - Top route, fifth; Sign-off runs
   * - top 12
     - top
     - as top 11; tree balanced on the fitted clock wire estimate (commit ``04de240``)
     - clock tree (stopped: hold repair at its buffer limit, RSZ-0060)
     - -
     - -
     - 9,672 hold buffers for 5,153 endpoints after the tree, then stopped
     - -
     - -
     - -
     - Top tree, sixth
   * - top 13
     - top
     - as top 12; scan chains reordered by clock leaf after the tree (commit ``8bdb438``), hold margin 25 ps
     - global route (stopped)
     - -
     - -
     - 7,844 hold buffers for 4,965 endpoints after the tree
     - -
     - -
     - -
     - Top tree, sixth
   * - top 14
     - top
     - as top 13; hold margin 10 ps, 25 ps at the SRAM inputs (commit ``8bdb438``)
     - global route (stopped: hold repair not converging)
     - -39.9 (global route)
     - -
     - 3,264 hold buffers after the tree; at global route -71.1 ps after 2,037 more, total stalled at -2.77 ns
     - 0
     - -
     - -
     - Top tree, sixth
   * - tile 9
     - tile
     - as tile 8; clean rebuild of commit ``b7c87ec`` by ``make signoff``
     - GDS; sign-off run and release run
     - +20.3 (sign-off)
     - 0
     - met, +8.2 ps at FF (sign-off)
     - 0
     - 0
     - 10,452
     - Rebuild from a clean checkout; Release 1.0
   * - top 15
     - top
     - as top 11; clean rebuild of commit ``b7c87ec`` on tile 9's views (the top's clock edge, early arcs at FF)
     - GDS; the slew round's incremental route left 62 violations
     - +17.0 (sign-off's extraction, before the slew round)
     - 0
     - before the ECO -93.8 ps at SS (sign-off's extraction); after the second route +11.5 ps at SS, +6.8 ps at FF; 9,234 hold buffers after the tree, 12,487 in all
     - 0
     - 0 routing violations after the second route, 62 after the slew round
     - -
     - Rebuild from a clean checkout
   * - top 16
     - top
     - as top 15, resumed at commit ``a2581e6`` from the ECO (drive rounds to 256 ps, route at 14 threads)
     - second route; slew round stopped in its first pass
     - +20.7 (sign-off's extraction, second route)
     - 0
     - +12.3 ps at SS, +1.0 ps at FF after the second route; 2,641 cells added by the ECO
     - 0
     - 0 routing violations after the second route; flat timing 570 pins over the slew limit
     - -
     - Rebuild from a clean checkout; Slew at the tile inputs
   * - top 17
     - top
     - as top 16, rebuilt from synthesis on tile views with input slew limits and constraint tables (commits ``f8f9c1b`` to ``01bde02``), on tile 9
     - GDS; whole sign-off run at ``-j 6`` (see the record)
     - +1.5 (sign-off)
     - 0
     - met, +11.5 ps at FF, +21.9 ps at SS (sign-off); 9,322 hold buffers after the tree, 11,663 in all
     - 0
     - 0 routing violations; sign-off's electrical check failed on 2 pins over the slew limit (334.4 and 332.1 ps)
     - -
     - Rebuild from a clean checkout (run top 17); Slew at the tile inputs
   * - tile 10
     - tile
     - as tile 9; clean rebuild of commit ``fe86644`` by ``make signoff`` (run of record)
     - GDS; sign-off run, release run and hand-off views
     - +20.3 (sign-off)
     - 0
     - met, +8.2 ps at FF (sign-off)
     - 0
     - 0
     - 10,452
     - Rebuild from a clean checkout; Release 1.0
   * - top 18
     - top
     - as top 17; clean rebuild of commit ``fe86644`` by ``make signoff`` on tile 10 (run of record), first run of the final ECO round (slew to 272 ps, setup to 20 ps by resizing, hold to 10 ps)
     - GDS; whole sign-off run at ``-j 6`` (see the record)
     - +32.7 (sign-off)
     - 0
     - met, +11.5 ps at FF, +22.0 ps at SS (sign-off); 3 pins over the slew limit (up to 324.5 ps); 9,322 hold buffers after the tree, 11,663 in all
     - 0
     - 0 (560 of 2,800 windows)
     - -
     - Rebuild from a clean checkout
   * - top 19
     - top
     - as top 18, rebuilt in the same clone from the repair after global placement on commit ``bcb24fc``: every ``repair_design`` buffers wires over 80 um; tile 10 unchanged
     - GDS; whole sign-off run at ``-j 6`` (see the record)
     - -127.7 (sign-off, one path: ``scan_in[3]`` to ``u_tile3/scan_in[0]``)
     - -0.128
     - met, +9.6 ps at FF, +27.3 ps at SS, +24.1 ps at TT (sign-off); worst slew 250.5 ps at SS, 0 pins over the limit; 9,249 hold buffers after the tree, 12,264 in all
     - 0
     - 0 routing violations; DRC passes (560 of 2,800 windows); sign-off's slack check fails on that path alone
     - -
     - Rebuild from a clean checkout (run top 19)
   * - tile 11
     - tile
     - as tile 10 (tile RTL, constraints and flow unchanged); clone started at ``f838982``
     - GDS; whole sign-off run
     - +20.3 (sign-off)
     - 0
     - met, +8.2 ps at FF (sign-off)
     - 0
     - 0
     - as tile 10
     - Rebuild from a clean checkout (runs tile 11 and top 20)
   * - top 20
     - top
     - readies gated by the reset synchronizer (``9b9a409``); SRAM derated by the kit's corner spread; hold-buffer cap 30% (``ddae047``)
     - first detailed route, 0 violations; the ECO's repair written, not routed (stopped to end the session)
     - -63.5 (global route, flow estimate, ``u_tile7/scan_in[0]``); -22.7 on the first route (sign-off's extraction, flow SDC), +45.6 after the ECO's repair (estimates)
     - -
     - 12,561 hold buffers after the tree, 1,021 at global route; first route -93.1 ps at SS, -62.2 ps at FF (sign-off's extraction), +28.3 and +20.0 after the ECO's repair (estimates)
     - 0
     - 0 routing violations on the first route; no DRC run
     - -
     - Rebuild from a clean checkout (runs tile 11 and top 20)
   * - top 21
     - top
     - as top 20 (commit ``27c253b``): ECO rounds check SRAM hold at 1.55 at both corners; tile 11 unchanged. Resumed from run top 20's build: tree, global route and first route are top 20's
     - GDS; whole sign-off run at ``-j 6``: ``SIGNOFF PASS``, 28 checks
     - +13.8 (sign-off, SS)
     - 0
     - met, +9.5 ps at FF, +28.9 ps at SS, +19.6 ps at TT (sign-off); 0 pins over the slew limit (worst 264.3 ps); 12,561 hold buffers after the tree, 16,114 in all
     - 0
     - 0 routing violations; DRC passes (560 of 2,800 windows)
     - 5,967 (sign-off)
     - Rebuild from a clean checkout (run top 21)
   * - top 22b
     - top
     - as top 20's placement; scan inputs repaired to 10 ps, other endpoints to 25 (``SCAN_HOLD_MARGIN_PS``), chains as placed
     - global route, 0 overflow
     - -72.5 (global route, flow estimate, ``u_tile7/scan_in[0]``)
     - -
     - 9,522 hold buffers after the tree (3,956 on the way to a scan input)
     - 0
     - -
     - -
     - ``runs/top_route_7.rst``
   * - top 22c
     - top
     - as top 22, with the two repair passes in the other order
     - tree
     - -
     - -
     - 7,127 hold buffers after the tree (709 on the way to a scan input)
     - -
     - -
     - -
     - ``runs/top_route_7.rst``
   * - top 22
     - top
     - as top 20's placement (the clone's commit ``7c84da9``: ``5b05410``'s flow with the settings on); scan inputs repaired to 10 ps, other endpoints to 25, chains one clock leaf at a time (``SCAN_REORDER``)
     - GDS (``make signoff``, stopped as its top sign-off began); sign-off's timing checks alone: ``SIGNOFF FAIL`` (setup, port skew)
     - -2.7 (sign-off's timing checks, SS, ``u_collector/drain_pointer[1]`` to ``head_last_q``); -66.8 at global route (flow estimate)
     - -0.003
     - met, +9.3 ps at FF, +9.9 at SS, +10.2 at TT (sign-off's timing checks); 7,001 hold buffers after the tree (717 on the way to a scan input), 7,868 after global route, 10,086 in all; port skew 47.3 ps over 47.0
     - 0
     - 0 routing violations on the first route; no DRC run
     - -
     - ``runs/top_route_7.rst``
