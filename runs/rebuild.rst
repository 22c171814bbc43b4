=============================
Rebuild from a clean checkout
=============================

Runs "tile 11" and "top 20": reset readies and SRAM derate (commits f838982 to 1d15a0f)
----------------------------------------------------------------------------------------

These runs rebuilt both levels in a fresh clone with an empty ``build/`` after three changes: the readies of
``s_axis`` and of the AXI4-Lite AW, W and AR channels are gated by their reset synchronizer (``9b9a409``), the
typical-only SRAM is derated by the kit's spread between corners (``45ed98c``, ``00380ab``, ``3f0ac9f``), and
``make signoff`` keeps the exit status of the tile's scripts (``45ed98c``, ``1d15a0f``). It is not a run of
record. The clone started at ``f838982`` at 22:56 UTC on 2026-12-26 with ``make tile-final``, and took each
commit below as it landed with ``git pull``. The tile's layout inputs are the same at every one of them, so its
stages stand for all. Memory was sampled every 30 s by a shell loop outside the project. The table is
``scripts/stage_report.py``'s output on the clone's ``build/stage_times.tsv``, cut to the stages that ran.

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status  Commit
   tile-place            22:56:03     23:15:31   19.5     ok      f838982 (tile, unchanged since)
   top-synth             23:19:19     23:20:46   1.4      ok      45ed98c
   top-floorplan         23:20:46     23:21:28   0.7      exit 2  45ed98c, scan_swap (below)
   top-synth             23:33:10     23:34:34   1.4      ok      9b9a409
   top-floorplan         23:34:34     23:36:37   2.0      ok
   top-place             23:36:37     23:46:27   9.8      ok
   tile-route            23:34:50     00:22:20   47.5     ok
   tile-finish           00:22:20     00:29:10   6.8      ok
   signoff-tile          00:29:16     01:46:59   77.7     ok      make signoff of 00380ab
   top-cts               00:35:39     00:46:17   10.6     exit 2  00380ab, hold-buffer cap (below)
   top-cts               01:12:55     01:22:53   10.0     exit 2  3f0ac9f, hold-buffer cap
   top-cts               01:25:54     01:37:12   11.3     ok      ddae047
   tile scripts          01:47:00     01:57:58   11.0     ok      fanout, stage balance, SLVT, floorplan, reset, scan
   top-grt               01:37:12     02:15:54   38.7     ok      0 overflow

Tile
~~~~

``SIGNOFF PASS bc7e_tile: 26 passed``, with ``--record``, in 77.7 minutes on cores 0 to 3 (58.4 in run tile 10;
the top's layout and the bench runs of the new tests shared the machine). The figures equal those of runs tile 8
to tile 10: 73,582 synthesized cells, worst setup +20.3 ps at SS, worst hold +8.2 ps at FF, IR drop 0.27%,
21.07 mW. Every tile script passed (fanout 17 loads against 24, every refit stage between 516.9 and 892.8 ps,
SLVT 19.6%, floorplan, four-state reset, scan shift through 2 of 2 chains).

Top, to global route
~~~~~~~~~~~~~~~~~~~~

- The first floorplan, on ``45ed98c``, stopped in ``scan_swap``: ``u_regs/s_axil_arready$_DFF_PN0_ is a
  DFFASRHQNx1_ASAP7_75t_L, which has no scan twin``. The asynchronous clear of that commit had made the four
  ready flops cells that no scan flop replaces, so ``9b9a409`` gates the readies instead and every flop stays
  a scan flop with a synchronous reset.
- ``signoff run --early`` on the placed top stopped in the SDC: ``no SRAM derate for corner SS``. Sign-off
  names its corners SS, TT and FF, which ``00380ab`` takes. It then passed ``sdc`` (21 of 21), ``constrained``
  and ``exceptions``, and each corner's session printed its own factors.
- On the placed top, with ideal clocks and placement parasitics, the worst path from an SRAM output has
  +354.6 ps of setup at SS with the new derate (337.9 ps from clock to ``rd_out``), and the worst path into an
  SRAM input +572.0 ps. The new derate does not set the top's worst paths.
- The tree's repair stopped twice at OpenROAD's default cap of hold buffers, 20% of the instances:
  ``[INFO RSZ-0032] Inserted 10528 hold buffers.`` then ``[ERROR RSZ-0060] Max buffer count reached.`` The first
  time the flow also raised the SRAM's hold checks by 1.55 at FF, because the flow times both corners in one
  session (6,091 endpoints under the 25 ps margin). With the flow's SRAM hold checks at 1.10 (``3f0ac9f``; an
  early ``-cell_check`` derate moves hold checks and a late one setup checks, tried on the placed top) 5,821
  endpoints remained, against 5,297 to 5,436 in runs top 17 to 19, and the cap stopped the repair again.
  ``ddae047`` raises the cap to 30%. The repair then inserted 12,561 hold buffers (9,249 in run top 19).
- Of the 11,403 instances named ``hold*`` after the tree, 7,400 feed a scan input (``SI``) in the spine
  units (``u_stream_in`` 3,046, ``u_collector`` 2,695, ``u_feeder`` 1,160, ``u_input_buffer`` 499), counted by
  following each buffer chain to its sink on ``4_cts.odb``. The chains are stitched in placement strips after
  global placement (``SCAN_REORDER`` is 0), so links cross clock leaves; this placement, from new RTL, gave more
  such links under the margin than those of runs top 17 to 19. The cause was not analysed further.
- Global route: 0 overflow, 1,021 hold buffers for 853 endpoints, worst setup after its repair -63.5 ps on
  ``u_tile7/scan_in[0]`` (placement-style estimate on global routes), the same path family as run top 19's
  sign-off miss (``scan_in[3]`` to ``u_tile3/scan_in[0]``).

Top, route and ECO
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status
   top-route             02:15:54     03:29:12   73.3     ok      0 violations (42.0 minutes in run top 19)
   top-eco-extraction    03:29:13     03:31:31   2.3      ok
   top-eco               03:31:31     03:35:02   3.5      ok      2,217 cells added, 56 resized
   top-unroute           03:35:03     03:35:25   0.4      ok      then stopped (below)

The detailed route's first pass ended with 11,849 violations and its first repair pass took 27 minutes, so the
route took 73.3 minutes. The bench runs of the new tests, the early sign-off and the planted-failure run of the
tile scripts shared the machine during it. The ECO read sign-off's SS and FF extraction of the first route with
the flow's SDC (SRAM delays 1.55 late and 0.70 early, SRAM setup checks 1.55 and hold checks 1.10):

.. code-block:: text

   eco: before, slow corner: worst setup slack -22.70 ps, worst hold slack -93.09 ps, 169 hold endpoints below 0
   eco: before, fast corner: worst setup slack 203.74 ps, worst hold slack -62.22 ps, 652 hold endpoints below 0
   eco: after repair, on the parasitics read and estimates for changed nets, slow corner: worst setup slack 45.57 ps, worst hold slack 28.29 ps, 0 hold endpoints below 0
   eco: after repair, on the parasitics read and estimates for changed nets, fast corner: worst setup slack 183.76 ps, worst hold slack 20.00 ps, 0 hold endpoints below 0

Run top 18, with the SRAM at 10% each way, read -5.59 ps of setup at SS, -77.21 ps of hold at SS and -58.65 ps
at FF at the same point. The second route of the ECO's placement was stopped at 03:35, at its start, because
the route, the final round, the final stage and the top's sign-off could not end within the session. The top
was therefore not routed after its ECO, and sign-off did not run on it.

Not run in runs tile 11 and top 20: the top's second route, final round, final stage and sign-off, the top's
scripts (reports, flat timing, four-state reset, scan shift), sign-off's timing with the SRAM derate on any
routed top, and ``make signoff`` as a whole with a planted failure of a tile script.

Run of record: commit fe86644 (runs "tile 10" and "top 18")
-----------------------------------------------------------

``make signoff`` ran in a fresh clone of commit ``fe86644`` on this machine (15 cores, 47 GB), with an empty
``build/``, from 01:09 UTC on 2026-12-26. In this record its tile is run "tile 10" and its top run "top 18".
Every stage wrote its time to ``build/stage_times.tsv``; the table below is ``scripts/stage_report.py``'s output
on that file, cut to what this record needs. Memory in use was sampled every 30 s by a shell loop outside the
project. Nothing in the clone was changed while the run went on.

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status
   tile-place            01:09:14     01:24:39   15.4     ok
   top-synth             01:27:23     01:28:35   1.2      ok
   tile-cts              01:24:39     01:29:05   4.4      ok
   top-floorplan         01:28:35     01:30:04   1.5      ok
   top-place             01:30:04     01:37:04   7.0      ok
   tile-grt              01:29:05     01:39:45   10.7     ok
   tile-route            01:39:45     02:14:19   34.6     ok
   tile-finish           02:14:20     02:19:00   4.7      ok
   top-cts               02:23:38     02:30:08   6.5      ok
   top-grt               02:30:08     02:43:59   13.8     ok
   signoff-tile          02:19:04     03:17:29   58.4     ok
   tile-fanout           03:17:30     03:17:33   0.1      ok
   tile-stage-balance    03:17:33     03:19:33   2.0      ok
   reset-x-tile          03:19:33     03:19:51   0.3      ok
   scan-shift-tile       03:19:51     03:27:10   7.3      ok
   tile-slvt             03:27:10     03:27:14   0.1      ok
   tile-floorplan-check  03:27:14     03:27:31   0.3      ok
   top-route             02:43:59     03:33:37   49.6     ok
   top-eco-extraction    03:33:37     03:35:20   1.7      ok
   top-eco               03:35:20     03:37:28   2.1      ok
   top-unroute           03:37:29     03:37:48   0.3      ok
   top-reroute-grt       03:37:48     03:41:32   3.7      ok
   top-reroute-drt       03:41:32     04:31:39   50.1     ok
   top-slew-extraction   04:31:39     04:33:28   1.8      ok
   tile-handoff-slow     04:44:29     04:46:07   1.6      ok
   tile-handoff-typical  04:46:08     04:47:49   1.7      ok
   tile-handoff-fast     04:47:49     04:49:36   1.8      ok
   tile-fanout           04:49:36     04:49:40   0.1      ok
   tile-stage-balance    04:49:40     04:51:50   2.2      ok
   top-slew-eco          04:33:28     05:19:22   45.9     ok
   top-finish            05:19:22     05:34:30   15.1     ok
   top-fanout            05:59:38     05:59:44   0.1      ok
   top-routed-wires      05:59:44     06:00:42   1.0      ok
   top-slvt              06:00:42     06:00:46   0.1      ok
   top-floorplan-check   06:00:46     06:00:55   0.1      ok
   reset-x-top           05:59:38     06:02:40   3.0      ok
   flat-timing           05:59:38     06:30:44   31.1     exit 1
   signoff-top           05:34:39     07:18:25   103.8    exit 1
   scan-shift-top        05:59:38     07:19:06   79.5     ok

The tile-handoff rows and the second tile-fanout and tile-stage-balance rows are ``make tile-handoff``, run by hand
in the clone after the tile's release run (``runs/release.rst``); ``make signoff`` does not call it. The tile's
release run itself (03:27 to 04:43, cores 0 to 3) is not a stage and has no row. ``flat-timing`` and
``signoff-top`` end with exit status 1: flat timing fails at SS and the top's sign-off fails (below).

Duration: 6 hours 10 minutes (01:09:14 to 07:19:06), against the aim of six hours. The top's sign-off took
103.8 minutes (82.9 in run top 17, with the same ``-j 6``), and the top's scan shift, beside it, ended 41 s
after it. The tile's release run and hand-off, run by hand on cores 0 to 3 while the top's second route and
final round ran on cores 1 to 14, slowed those two routes (50.1 and 45.9 minutes, against 37.4 and 33.0 in run
top 17).

Tile
~~~~

The tile reached GDS in 69.8 minutes (01:09 to 02:19), 6 minutes more than run tile 9, since placement, the tree
and global route shared cores with the top's placement. Its whole sign-off run (``signoff run
signoff/bc7e_tile.toml -j 3 --record`` on cores 0 to 3, beside the top's layout) took 58.4 minutes and gave:

.. code-block:: text

   SIGNOFF PASS bc7e_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The figures equal those of runs tile 8 and tile 9 (the tile's inputs are unchanged since ``b7c87ec``): 73,582
synthesized cells, die 17,361 um2 (goal 17,361), 21.07 mW, worst setup +20.3 ps at SS and worst hold +8.2 ps at
FF over SS, TT and FF in both modes, 0 DRC and router violations, IR drop 0.27%.

The project's scripts on the same databases (``make tile-scripts``, 10 minutes): fanout PASS (17 loads against
24), stage balance PASS (every refit stage between 516.9 and 892.8 ps), four-state reset PASS (0 unknown
samples), scan shift PASS (2 of 2 chains), SLVT share PASS, floorplan check PASS (408 signal pins on the south
edge, 2 chains of 4,333 flops, utilization 59.39% at the floorplan).

Top
~~~

The top's stages up to the ECO gave the same counts and slacks as run top 17, whose inputs they share: 9,322 hold
buffers after the tree (5,297 endpoints under the margin), 685 at global route (565 endpoints), and in the ECO
on sign-off's extraction of the first route SS setup -5.59 ps, SS hold -77.21 ps and FF hold -58.65 ps before
repair, 1,741 cells added and 32 resized.

.. code-block:: text

   Sign-off's extraction of           SS setup   SS hold   FF hold   Pins over 320 ps
   the first route (before the ECO)    -5.59     -77.21    -58.65
   the ECO session, after repair      +42.11     +22.69    +20.00    (estimates for new nets)
   the second route                    -3.55     +22.66    +11.61    11, up to 361.0 ps
   the final round, after repair      +32.92     +22.66    +11.61    (estimates for new nets)

The route of the ECO's placement took 50.1 minutes at 14 threads (37.4 in run top 17): the tile's release run
shared cores 1 to 3 with it from 03:27. The second route's figures equal run top 17's.

The final ECO round of commit ``028bd62`` (``make top-final-eco``) ran for the first time here. On sign-off's
extraction of the second route, ``repair_design`` at a slew margin of 15% found 53 slew violations and inserted
43 buffers in 53 nets; the drive rounds to 272 ps made 14 drivers stronger and left 2 pins behind BUFx24
drivers (``wire26542``, ``wire26543``) that have no stronger buffer; setup repair by resizing took the worst
setup at SS from -3.55 to +32.92 ps (22 cells resized, 18 of them to a faster Vt); hold needed nothing. The round
then took the wires off every signal net and routed all of them again on the kept global routes: 0 violations,
45.9 minutes at 14 threads. The final stage took 15.1 minutes. The final database holds 11,663 instances named
holdN, as in run top 17.

``make signoff`` then ran the top's whole sign-off (``signoff run signoff/bc7e_top.toml -j 6 --record`` under
``scripts/oom_guard.py``) from 05:34, with the project's scripts beside it after 25 minutes. The checks as they
ended:

.. code-block:: text

   PASS  size, crossings, structure, design, equiv, grid, parasitics, bench (16 of 16), rtl, slack (42 of 42),
         corners, placement, clocks, exceptions, constrained, sdc, power, macros, coverage, gatesim (24 of 24),
         lvs, ir, routing, mutants, drc (560 of 2,800 windows), levels, goals
   FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over; worst place13767/A 0.3245 ns,
                      u_tile6/fb_data[53] 0.3231 ns (at most 0.32); u_tile3/fb_data[2] 0.3212 ns in max_slew.rpt
   N/A   lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL bc7e_top (not signed off): 27 passed; failed: electrical

Sign-off's timing of this top: setup +32.7 ps at SS, +151.3 ps at TT and +211.8 ps at FF; hold +22.0 ps at SS,
+15.7 ps at TT and +11.5 ps at FF (``func``; ``shift`` gives the same hold and more than 6.2 ns of setup). The
final round's setup repair held through its route: +32.7 ps against +32.9 ps on the round's estimate and +1.5 ps
in run top 17. The mutant check passed at 86.7% of all (26 of 30) and 85% of control (17 of 20), with 7 survivors (9, 12, 16,
18, 90, 102, 108). In the run's first minutes the kernel stopped the check's equivalence proof (Yosys, exit -9),
as ``scripts/oom_guard.py`` intends, so no survivor was tried for equivalence. Survivor 12 (``rtl/bc7e_pkg.sv:47``,
``stage9_ctx[5]`` stuck at 0 in ``!ctx.mode5``) is not among the survivors of earlier runs in ``runs/signoff.rst``;
no test or reason for it was worked out. Memory in use peaked at 42.1 GB at 05:44. ``--record`` wrote the run's figures to the clone's ``runs/signoff.csv``, which is not committed,
since the run failed.

The project's scripts on the same database, beside the sign-off run:

.. code-block:: text

   top-reports      fanout PASS (5 loads against 24), SLVT 8.1%, routed wires PASS (0 shapes below M6 over
                    the tiles, 0 in the keep-out), floorplan PASS
   reset-x-top      PASS (0 unknown samples)
   flat timing      Mode   Corner  Setup WNS  Hold WNS  In setup  In hold  Out setup  Out hold  Slew misses  Result
                    func   slow       26.5      18.3      37.8     62.4     133.4      32.2        3         FAIL
                    func   fast      211.8       8.2     340.9      8.2     341.7      13.5        0         PASS
                    shift  slow    6287.6       18.3    6311.3     62.4    6287.6      32.2        3         FAIL
                    shift  fast      PASS (0 slew misses)
   scan-shift-top   PASS, 10 of 10 chains (translation 1,123 s, compilation 1,993 s)
   tile scripts     as above, all PASS

``scripts/reports/boundary_views.tcl`` on the same database and sign-off's extraction, with the tiles as their
views, against the flat sessions:

.. code-block:: text

   Corner  Side, check    Views   Flat
   FF      into, hold      12.7    8.2
   FF      out of, hold    15.7   13.5
   SS      into, setup     53.6   37.8
   SS      into, hold      71.4   62.4
   SS      out of, setup  129.6  133.4

At FF the views read hold into the tiles 4.5 ps better than flat timing and out of them 2.2 ps better, both
positive.

The three slew misses, read in OpenSTA on the final database with sign-off's SS extraction and effective SDC
(``report_net`` and ``report_checks -fields {slew cap}``, by hand in the clone):

.. code-block:: text

   Pin                   Slew (ps)  Net       Driver                    Net capacitance  Slew at the driver
   place13767/A          324.5      net29018  wire29019 BUFx2, new      29.1 fF (27.8 of wire, 132 um across)  195.8
   u_tile6/fb_data[53]   323.1      net29018  (the same net)
   u_tile3/fb_data[2]    321.2      net12795  place12796 BUFx6f         43.5 fF (41.6 of wire, 176 um across)   45.6 (fall)

``wire29019`` is one of the 43 buffers that the final round's ``repair_design`` inserted; it is not in the
second route's database. The round judges a net that it creates with no wire at all (OpenROAD warns
EST-0027, "no estimated parasitics, using wire load models"), so a BUFx2 looked strong enough for a net of
132 um. Routed, its own output slew is 195.8 ps and the wire adds the rest. ``net12795`` was not changed by the
round: a BUFx6f drives 176 um of wire to two tile inputs, and the slew at its far end is the wire's own (45.6 ps
at the driver); a stronger driver does not make the wire faster. Its slew on the second route, before the round, was not read. The round's drive rounds make drivers stronger and insert no buffer along a wire. What would remove
both kinds of miss: a buffer at mid-length on each long feeder net to the tiles, placed before the first route,
and a wire estimate for every net that an ECO round creates. Neither was tried.

How far the placement estimate of such nets is off was measured on the same run's databases: the slew at each of
the 2,147 signal inputs of the tiles, once in the placed top (``3_place.odb`` with ``estimate_parasitics
-placement``, the flow's wire model) and once in the final top with sign-off's SS extraction, both in OpenSTA at
SS (by hand, not a project script):

.. code-block:: text

   pins estimated over 100 ps                      1,185
   routed slew / estimated slew over those pins    median 1.04, 90th percentile 1.44, largest 2.10
   pins over 272 / 300 / 320 ps, routed            18 / 8 / 2 (the third slew miss is a cell input)
   largest routed, with its placement estimate     u_tile6/fb_data[53] 323.1 (253.9), u_tile3/fb_data[2] 321.2
                                                   (244.6), u_tile3/fb_data[56] 315.8 (152.4)

The error varies from net to net (a pin estimated at 152 ps routed at 316), so a wire model scaled to fit the
extraction, as ``make top-clock-fit`` does for the clock wires, would not remove it alone.

Read again in the next session (by hand, OpenSTA at SS on the same databases and on sign-off's extractions of
each route): over the tile inputs above 100 ps on the earlier route, the slew ratio of one route to the one
before goes from 0.29 to 2.93 between the first and the second route, and from 0.25 to 1.67 between the second
and the final route (10th to 90th percentile 0.87 to 1.07), so a net near the limit on one route can miss it on
the next. The net to ``u_tile3/fb_data[56]`` (``net12957``, a BUFx5 driving 133 um along the spine) has
3.96 kohm of wire and 30.8 fF, of which 22.7 fF couple to two neighbouring wires: the wire of a bus, whose slew
grows with the square of its length. That is the case for a length limit rather than a larger margin (run top 19
below).

Run top 19: the top rebuilt from placement with the long-wire limit (commit bcb24fc)
-------------------------------------------------------------------------------------

Not a run of record. Commit ``bcb24fc`` added the long-wire limit of ``MAX_WIRE_LENGTH_UM`` (80 um) to every
``repair_design`` of the top (``flow/scripts/long_wires.tcl``), after the slew misses of run top 18. To judge it
within a session, the clone of the run of record was moved on to ``bcb24fc`` and ``make signoff`` was run in it
again from 08:04 UTC on 2026-12-26, with the top's results from the repair after global placement onwards moved
aside (the databases of run top 18 are kept beside them). The tile is run tile 10 unchanged: its stages found
their results, its stamped ``SIGNOFF PASS`` stood and was not run again, and its scripts ran again and passed.
The top's placement up to global placement is run top 18's.

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Notes
   top-place             08:04:22     08:07:13    2.9     repair after global placement and legalization only
   top-cts               08:07:18     08:14:30    7.2
   top-grt               08:14:30     08:45:38   31.1     13.8 in run top 18
   top-route             08:45:38     09:27:35   42.0     11 threads, 0 violations
   top-eco-extraction    09:27:35     09:29:11    1.6
   top-eco               09:29:11     09:31:05    1.9
   top-unroute           09:31:06     09:31:21    0.3
   top-reroute-grt       09:31:21     09:34:50    3.5
   top-reroute-drt       09:34:50     10:11:19   36.5     14 threads, 0 violations
   top-slew-extraction   10:11:19     10:12:53    1.6
   top-slew-eco          10:12:54     10:49:00   36.1     final round with its route of every net, 0 violations
   top-finish            10:49:00     11:00:30   11.5
   signoff-top           11:00:36     12:36:46   96.2     -j 6; scripts beside it from 11:25

At placement the limit buffered 3,201 long wires (3,716 buffers on 3,204 nets, against 379 on 301 nets in run
top 18). Global route's repair buffered 1,121 more (1,158 buffers) and took 13.1 minutes for ``repair_design``
and 14.3 for ``repair_timing``, which is why the stage took 31 minutes; the route had no overflow. The tree took
9,249 hold buffers (5,436 endpoints under the margin) and global route 907 (596 endpoints).

.. code-block:: text

   Sign-off's extraction of           SS setup   SS hold   FF hold   Pins over 320 ps at SS
   the first route (before the ECO)   -14.09     -78.87    -52.02    0
   the ECO session, after repair      +34.31     +28.39    +20.00    (no wire on new nets)
   the second route                   -44.63     +27.42    +12.46    0
   the final round, after repair      +20.47     +27.42    +12.46    (no wire on new nets)
   sign-off of the final top         -127.7     +27.3      +9.6    0 (worst 250.5 ps)

The limit did what it was for: no pin of the first or the second route is over the slew limit at SS, where run
top 18 had 43 and 11 (``report_check_types`` in the ECO sessions), and sign-off's worst slew at SS is 250.5 ps
(``u_collector/_20137_/C``), against 324.5 ps in run top 18. The first ECO's ``repair_design`` found 9 slew
violations at its 256 ps target and 36 long wires (47 buffers); the final round found 1 at 272 ps and 14 long
wires.

``make signoff`` ran the top's whole sign-off (``-j 6``, 96 minutes) and the project's scripts beside it:

.. code-block:: text

   PASS  size, structure, equiv, design, crossings, grid, bench (16 of 16), rtl, placement, coverage, macros,
         power, parasitics, electrical (13 of 13), corners, gatesim (24 of 24), constrained, clocks,
         exceptions, sdc, lvs, ir, routing, mutants, drc (560 of 2,800 windows), levels, goals
   FAIL  slack        setup/func/SS: -0.12768 ns, scan_in[3] to u_tile3/scan_in[0]; 1 of 11125 endpoints
   N/A   lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL bc7e_top (not signed off): 27 passed; failed: slack

   func   setup +112.4 ps at TT, +211.5 ps at FF; hold +27.3 ps at SS, +24.1 ps at TT, +9.6 ps at FF
   shift  setup over 6.0 ns; hold as func

   top-reports      fanout PASS (5 loads), SLVT 7.2% PASS, routed wires PASS (0 shapes), floorplan PASS
   reset-x-top      PASS (0 unknown samples)
   flat timing      func slow FAIL (setup -144.6 ps on the same path, hold +18.3, 0 slew misses);
                    func fast PASS (setup +211.5, hold +8.2, into the tiles +8.3); shift slow and fast PASS
   scan-shift-top   PASS, 10 of 10 chains

The mutant check passed at 90% of all (27 of 30) and 85% of control (17 of 20); this time its own proofs ran,
and it found survivor 12 of run top 18 equivalent (``runs/signoff.rst``). ``--record`` wrote the clone's
``runs/signoff.csv``, which is not committed. The final database holds 12,264 instances named holdN.

The new miss is setup at SS on ``scan_in[3]`` to ``u_tile3/scan_in[0]``, a path of 600 um from the west edge
to the north-east tile that the tile's view times in ``func`` as well as in ``shift``. The final round's own
long-wire repair put BUFx2 buffers on it (``wire33885`` to ``wire33888``), judging the nets that it creates with
no wire (EST-0027), and legalization moved them by 20 to 66 um; the first ECO had put four more BUFx2 on the
same path (among ``wire31742`` to ``wire31750``). The round read +20.5 ps
on its figures; sign-off read -127.7 ps. Commits ``d40ba72`` and ``6bc6699`` answer both parts: the ECO rounds
no longer buffer long wires, and a net that a round creates or changes gets the placement wire estimate instead
of none (``estimate_parasitics -placement``, then sign-off's extraction read over it, just before the repair).
The rounds of ``6bc6699`` were rerun alone on this run's databases, with ``ECO_ROUTE = 0`` (trials, not routed):

.. code-block:: text

   Round, database                          Added  Resized  SS setup after repair (estimate)
   first ECO, first route                   1,872     30     +26.1 ps   (the run: 2,158 added, +34.3)
   final round, second route                    0      7     +21.2 ps, +28.8 on the scan path
   final round, final database of the run       0     10     +22.2 ps, +22.6 on the scan path

With the estimate but with the long-wire repair, the final round on the second route chose BUFx3 to BUFx6f for
those buffers and read -2.8 ps. Set where the extraction is first read, before the removal of the fillers and
the clock edits, the estimate left ``repair_design`` stopping on EST-0104 ("inconsistent parasitics state"):
in the first ECO until it was read again after the clock edits (``d40ba72``), and on the final database, whose
fillers the final stage had joined to the supplies, even then; ``6bc6699`` sets it just before the repair. The same round on the final database was also
started with its route, by hand, as an incremental route of the 11 nets that it changed (``ECO_ROUTE_FRESH``
= 0) on 6 threads: the router's first pass went over the whole die and left 211 violations after 31 minutes, and
the run was stopped in its second pass, since it could not end within the session. That ECO is not routed.

Earlier rebuild of commit b7c87ec (runs "tile 9" and "top 15") and later runs on it
-------------------------------------------------------------------------------------

``make signoff`` ran in a fresh clone of commit ``b7c87ec`` on this machine (15 cores, 47 GB), with an empty
``build/``, from 12:50 UTC on 2026-12-25. In this record the rebuild's tile is run "tile 9" and its top run "top
15". Every stage wrote its time to ``build/stage_times.tsv``; the tables below are ``scripts/stage_report.py``'s
output on that file and on the flow's step logs, cut to what this record needs. Memory in use was sampled every
30 s by a shell loop outside the project.

Stages
~~~~~~

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status
   tile-place            12:50:09     13:02:34   12.4     ok     (synthesis, floorplan, placement)
   top-synth             13:03:27     13:04:17    0.8     ok     (on the placed tile's views)
   top-floorplan         13:04:17     13:05:28    1.2     ok
   tile-cts              13:02:34     13:06:07    3.5     ok
   top-place             13:05:28     13:10:41    5.2     ok
   tile-grt              13:06:07     13:14:15    8.1     ok
   tile-route            13:14:15     13:49:00   34.8     ok     (peak 21.9 GB)
   tile-finish           13:49:00     13:53:53    4.9     ok
   top-cts               13:56:44     14:03:44    7.0     ok     (on the routed tile's views)
   top-grt               14:03:45     14:17:11   13.4     ok
   signoff-tile          13:53:56     14:58:03   64.1     ok     SIGNOFF PASS bc7e_tile: 26 passed
   tile-fanout           14:58:04     14:58:07    0.1     ok
   tile-stage-balance    14:58:07     15:00:00    1.9     ok
   reset-x-tile          15:00:00     15:00:18    0.3     ok
   scan-shift-tile       15:00:18     15:06:41    6.4     ok
   tile-slvt             15:06:41     15:06:43    0.0     ok
   tile-floorplan-check  15:06:43     15:06:57    0.2     ok
   top-route             14:17:11     15:21:46   64.6     ok     (first detailed route, peak 25.5 GB)
   top-eco-extraction    15:21:47     15:23:34    1.8     ok     (sign-off's extraction of the first route)
   top-eco               15:23:34     15:25:38    2.1     ok     (repair and legalization, no route)
   top-unroute           15:25:39     15:25:59    0.3     ok
   top-reroute-grt       15:25:59     15:29:53    3.9     ok
   top-reroute-drt       15:29:53     16:48:50   79.0     ok     (the ECO's placement routed once)
   top-slew-extraction   16:48:50     16:51:02    2.2     ok
   top-slew-eco          16:51:02     18:02:28   71.4     ok     (62 routing violations left)
   top-finish            18:02:28     18:14:05   11.6     ok     (final report, GDS)

The tile-handoff rows that ``stage_times.tsv`` also holds (15:31 to 15:37) are ``make tile-handoff``, run by
hand in the same clone after the tile's sign-off (``runs/release.rst``); ``make signoff`` does not call it.

Tile
~~~~

The tile reached GDS in 63.7 minutes. Its whole sign-off run (``signoff run signoff/bc7e_tile.toml -j 3
--record``, 64 minutes on cores 0 to 6 beside the top's layout) gave ``SIGNOFF PASS bc7e_tile: 26 passed``, with
``lock``, ``frozen``, ``macros``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable (a clone has no locked copy of the limits beside it; faults are planted only at a release). ``--record`` rewrote
``runs/signoff.csv`` with the figures that it already held, so the file is unchanged: 73,582 synthesized cells,
die 17,361 um2 (goal 17,361), 21.07 mW, worst setup +20.3 ps at SS, worst hold +8.2 ps at FF, 0 DRC and router
violations, mutants 90% and 85% in control with six survivors (0, 16, 23, 94, 97, 105). These are the figures of
run "tile 8".

The project's scripts on the same databases (``make tile-scripts``, 9 minutes): fanout PASS (17 loads against
24), stage balance PASS (every refit stage between 516.9 and 892.8 ps), four-state reset PASS (0 unknown
samples), scan shift PASS (2 of 2 chains of 4,333 flops), SLVT share PASS, floorplan check PASS (408 signal pins
on the south edge, 8,666 scan flops on the two chains).

Top
~~~

The top's tree and repairs, from the flow's logs and the ECO sessions of this run:

.. code-block:: text

   after the tree (4_1_cts.log)        5,196 endpoints below the hold margin, 9,234 hold buffers
   at global route (5_1_grt.log)         623 endpoints, 636 hold buffers
   first route, sign-off's extraction  setup +0.95 ps and hold -93.80 ps at SS (159 endpoints);
                                       hold -51.16 ps at FF (241 endpoints)
   ECO (repair, legalization)          2,641 cells added, 62 resized; on its own estimate setup +45.72 ps and
                                       hold +23.21 ps at SS, hold +20.00 ps at FF
   second route                        0 violations after 7 iterations (11,225 after the first)
   sign-off's extraction of it         setup +16.98 ps, hold +11.50 ps at SS; hold +6.82 ps at FF; 0 hold misses
   slew round                          3 cells added, 3 resized, 6 nets routed again

Run "top 11" took 9,126 hold buffers after the tree, 641 at global route and 2,196 cells in its ECO. The RTL, the
top's settings and the tile's databases are those of run top 11 and run tile 8; what differs is the tile views
of commit ``7dca5de`` (the top's clock edge at the tile pins and, at FF, the early clock-to-output arcs;
``runs/hold_views.rst``), which every stage from the tree on reads. Which of their changes moves each count was
not examined. The setup slack of the second route at SS, +17.0 ps on sign-off's extraction, is 24 ps below run
top 11's +41.3 ps.

Where the run stood
~~~~~~~~~~~~~~~~~~~

The slew round's detailed route of 6 changed nets first stopped in its first pass with DRT-1231 (a pin without
an access point, ``u_collector/m_axis_tdata[126]$_DFFE_PP_/SE``, on a cell that the round did not touch), and
``flow/scripts/eco.tcl`` took the wires of the 5 nets on that cell off and ran the router again. In that second
try each iteration covered the whole die: the first pass took about 28 minutes and left 338 violations, and
the second took about as long and left 197. The later iterations were short, but the count stalled at 62 from
about the fifth to the 60th, and the round wrote its database with 62 violations at 18:02 (48 metal spacing and
14 shorts, most on M2 and M4 against the supply rails, spread over the die; ``5_route_eco_drc.rpt``). Run top
11's slew round had routed its 8 nets clean. A top with 62 routing violations cannot pass sign-off's routing and
DRC checks.

The final stage wrote the top's GDS at 18:14. The run was stopped there on purpose, before its third step began
the top's sign-off, which could not have ended within the working session. The top's whole sign-off run and the
top's scripts (reports, four-state reset, scan shift, flat timing on the final netlist) were not run, so there
is no ``SIGNOFF`` verdict for the top of this run.

What was measured on the routed top before the slew round (``5_route_rerouted.odb``, with sign-off's own
extraction of it from ``top-slew-extraction`` and the effective SDC that the same run wrote), by the project's
own scripts run by hand in the clone:

.. code-block:: text

   view-based (sign-off's extraction, ECO session)  SS setup +16.98 ps, SS hold +11.50 ps, FF hold +6.82 ps,
                                                    0 hold misses; 6 pins over the 320 ps slew limit at SS,
                                                    up to 364.9 ps, which the slew round repairs
   hold buffers in the database                     12,487 instances named holdN (of 429,965 with fillers)

   scripts/flat_timing/run.tcl, func, every tile flat, netlist written from that database:
   Corner  Setup WNS  Hold WNS  In setup  In hold  Out setup  Out hold   Result
   fast    201.8      6.8       280.0     20.6     328.5      13.8       PASS
   slow      4.6      11.5        4.6     67.3     131.5      37.2       PASS

   scripts/reports/boundary_views.tcl, the same database with the tiles as their views:
   Corner  In setup  In hold  Out setup  Out hold
   FF      358.2     18.6     335.1      16.0
   SS      109.8     64.2     127.6      56.0

Hold across the tile boundary now agrees between the two within 2.2 ps at FF (into the tiles +20.6 flat against
+18.6 with the views, out of them +13.8 against +16.0), and both keep positive hold: the change of
``runs/hold_views.rst`` holds on a top built on the new views. Setup into the tiles at SS does not agree: flat
timing reads +4.6 ps, the worst setup of the whole flat top, where the views read +109.8 ps on the same
database. Both pass, but the view-based top overstates the setup margin at the tiles' inputs by about 105 ps at
SS. The cause was not examined in this run.

Time
~~~~

The run's elapsed times, against the aim of six hours for the whole ``make signoff``:

.. code-block:: text

   tile to GDS                                   63.7 min   (12:50 to 13:54)
   tile sign-off and scripts                     73 min     (13:54 to 15:07, beside the top's layout)
   top from the tile's GDS to its second route  175 min     (13:54 to 16:49)
   slew round                                    73.6 min   (16:49 to 18:02, 62 routing violations left)
   top's final stage                             11.6 min   (18:02 to 18:14)
   start to the top's GDS                        324 min    (12:50 to 18:14)
   top's sign-off and scripts                    not run

Three whole-die detailed routes carry the top's layout: the first route (64.6 min), whose only use is the
extraction that the ECO repairs on, the route of the ECO's placement (79.0 min), and the slew round's route of 6
nets (57 min of routing in its second try, after a first try stopped by DRT-1231). The top's whole sign-off
took 253 minutes at ``-j 2`` in run top 11; this commit runs it at ``-j 6`` with the layout-only scripts beside
it, which has not been seen to run. With 324 minutes to the top's GDS and at least an hour and a half of the
top's sign-off, a whole ``make signoff`` takes about seven hours on this machine or more, longer than a working
session, and the clean rebuild cannot end in one. The largest cuts left: a slew repair in the ECO round itself, so that the route of its
placement needs no slew round (the round changed 6 nets here and 8 in run top 11); and an ECO that repairs on
an estimate close enough to sign-off's extraction to drop the first route, which needs the tree's clock wire
estimate to match routed clock nets (``runs/top_route_6.rst``).

The same build resumed at commit a2581e6 (run "top 16")
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``a2581e6`` made two cuts of the top's flow: the ECO's drive rounds repair slew to 256 ps, 80% of the
limit, so that the route of its placement should need no slew round, and that route takes 14 threads. The
clone of this rebuild was moved to that commit and ``make signoff`` run again in it from 18:52. Every stage up to
the top's first route kept its result, so the tile is run "tile 9" and the top's tree, global route and first
route are those of run "top 15"; the ECO, the route of its placement and the slew round ran again. This is run
"top 16". It is a resumed build, not a clean one.

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status
   top-eco-extraction    18:52:14     18:54:03    1.8     ok
   top-eco               18:54:03     18:56:16    2.2     ok     2,641 cells added, 559 resized
   top-unroute           18:56:18     18:56:37    0.3     ok
   top-reroute-grt       18:56:37     18:59:48    3.2     ok
   top-reroute-drt       18:59:48     19:46:33   46.8     ok     0 violations, 14 threads (peak 27.1 GB)
   top-slew-extraction   19:46:33     19:48:36    2.1     ok

The ECO read the same figures as run top 15 before its repair (SS setup +0.95 ps, SS hold -93.80 ps, FF hold
-51.16 ps), so the resumed stages started from the same database. The drive rounds found 995 pins over 256 ps
and made 520 drivers stronger, then 718 and 425, then 686 and 239, and left 159 drivers at BUFx24 with pins
still over. The route of the ECO's placement took 46.8 minutes at 14 threads against 79.0 at 8.

Sign-off's extraction of that route, as the slew round read it: SS setup +20.65 ps, SS hold +12.31 ps, FF hold
+0.97 ps, and 2 pins over the 320 ps limit (346.0 and 321.4 ps, against 6 up to 364.9 ps in run top 15). The
drive rounds therefore did not remove the slew round. They cannot shorten a wire, and the two pins sit at the
far end of long top-level nets. The slew round added 1 cell and resized 2, and its incremental detailed route
again worked over the whole die: its first pass had 101 violations at 40% when the run was stopped at 20:00 to
free the machine. Flat timing of ``5_route_rerouted.odb`` with the new slew check failed (570 pins over their
limit, worst by 661 ps at SS, ``runs/faults.rst``), which led to the record ``runs/tile_pin_slew.rst``.

Commit ``b9d1a62`` then changed the slew round to route every signal net again on the kept global routes, in
place of the incremental route.

The top's DRC at ``-j 6`` was timed alone on run top 15's GDS (``signoff run signoff/bc7e_top.toml --only drc -j 6``
in a folder of its own, cores 0 to 5, from 20:13): 4,420 s, 560 windows, ``PASS``. The sign-off process held
4 GB and each window's KLayout 0.4 GB. The top's placement and first route of another run shared two of its
cores for most of that time. At ``-j 2`` the DRC of run top 11 ended 252 minutes into its whole run.

The top rebuilt on views with slew limits (run "top 17")
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of run top 16 showed 570 pins over the slew limit at the tile inputs, which neither level's sign-off
saw (``runs/tile_pin_slew.rst``). The tile views now carry the limit on their inputs and tabulate setup and hold
over the pin's slew. Since the views feed the top's synthesis, the top was rebuilt from synthesis in a fresh clone
of commit ``f8f9c1b`` from 20:21, on the tile of run "tile 9" (its databases and stamped sign-off copied in, so
that ``make signoff`` kept them), with the later commits up to ``01bde02`` pulled in before the stages that they
change. This is run "top 17". Like top 16 it is not a clean run.

.. code-block:: text

   Stage                 Start (UTC)  End (UTC)  Minutes  Status
   top-synth             20:23:45     20:24:44    1.0     ok     (five models a corner for each tile view)
   top-floorplan         20:24:44     20:26:02    1.3     ok
   top-place             20:26:02     20:34:38    8.6     ok     repair_design: 379 buffers in 301 nets (102 in 43)
   top-cts               20:39:18     20:45:33    6.2     ok     11 threads; 9,322 hold buffers
   top-grt               20:45:33     20:59:19   13.8     ok     685 hold buffers; 0 overflow
   top-route             20:59:19     21:46:21   47.0     ok     11 threads, 0 violations
   top-eco-extraction    21:46:21     21:47:58    1.6     ok
   top-eco               21:47:58     21:49:37    1.6     ok     1,741 cells added, 32 resized
   top-unroute           21:49:38     21:49:52    0.2     ok
   top-reroute-grt       21:49:52     21:52:28    2.6     ok
   top-reroute-drt       21:52:28     22:29:49   37.4     ok     14 threads, 0 violations
   top-slew-extraction   22:29:49     22:31:18    1.5     ok
   top-slew-eco          22:31:18     23:04:16   33.0     ok     8 cells added, 2 resized; every net routed again
   top-finish            23:04:16     23:14:56   10.7     ok

The top's layout took 171 minutes from synthesis to GDS. With the tile's 64 minutes ahead of the top's tree, a
clean ``make signoff`` would reach the top's GDS in about 3 hours 45 minutes.

.. code-block:: text

   Sign-off's extraction of           SS setup   SS hold   FF hold   Pins over 320 ps
   the first route (before the ECO)    -5.59     -77.21    -58.65    86 (repair_design's count)
   the ECO session, after repair      +42.11     +22.69    +20.00    (estimates for new nets)
   the second route                    -3.55     +22.66    +11.61    11, up to 361.0 ps (u_tile3/fb_data[33])

The tree step could not repair one setup path, the scan link from ``scan_in[7]`` across the die to
``u_tile7/scan_in[0]`` (-18.3 ps after the tree, -22.2 ps after global route, on estimates); the ECO met it. The
second route lost 45.7 ps of setup against the ECO session, on the ``m_axis_tdata`` registers behind
``m_axis_tready``, where runs top 15 and 16 lost 29 and 25 ps. The slew round of this run repaired slew alone
(margins of -100 ps for setup and hold), added 8 buffers and resized 2 drivers, and routed all 41,608 signal nets
again on the kept global routes: 0 violations after about 30 minutes, where the incremental route of runs top 15
and 16 had worked over the whole die and stalled. Commit ``40d3d48`` makes that round repair setup to 20 ps by
resizing and hold to 10 ps as well. The final database holds 11,663 instances named holdN (run top 15: 12,487
before its slew round).

``make signoff`` then ran the top's whole sign-off (``signoff run signoff/bc7e_top.toml -j 6 --record`` under
``scripts/oom_guard.py``) from 23:15, with the project's scripts beside it after 25 minutes. In its first
minutes the kernel stopped one of the mutant check's two proof sessions (Yosys at about 15 GB), as the guard intends.
The checks as they ended:

.. code-block:: text

   PASS  size, structure, design, equiv, placement, grid, bench (16 of 16), parasitics, slack (42 of 42),
         crossings, corners, rtl, coverage, power, clocks, constrained, exceptions, macros, sdc,
         gatesim (24 of 24), lvs, ir, routing (31.6 min), mutants (38.1 min)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 2 pins over; worst place13040/A 0.3344 ns,
                      u_tile2/fb_data[83] 0.3321 ns (at most 0.32)
   PASS  drc (560 of 2,800 windows, 82.8 min), levels, goals
   N/A   lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL bc7e_top (not signed off): 27 passed; failed: electrical

The whole run took 82.9 minutes (23:15:02 to 00:37:56) at ``-j 6`` with the scripts beside it, against 253
minutes at ``-j 2`` in run top 11. ``--record`` wrote the run's figures to the clone's ``runs/signoff.csv``,
which is not committed, since the run failed.

Sign-off's timing of this top: setup +1.5 ps at SS, +129.7 ps at TT and +203.6 ps at FF; hold +21.9 ps at SS,
+15.5 ps at TT and +11.5 ps at FF (``func``; ``shift`` gives the same hold and more than 6 ns of setup). The two
slew misses are pins that the slew round's route of every net moved over the limit; the round had repaired only
pins above 304 ps. The tile input among them is now checked at all, which no earlier top was.

The project's scripts on the same database:

.. code-block:: text

   top-reports      fanout PASS (5 loads against 24), SLVT 8.1%, routed wires PASS (0 shapes below M6 over
                    the tiles or in the keep-out), floorplan PASS
   reset-x-top      PASS (0 unknown control outputs after reset)
   flat timing      Mode   Corner  Setup WNS  Hold WNS  In setup  In hold  Out setup  Out hold  Slew misses  Result
                    func   slow       1.5       18.3      43.0     63.2     140.0      28.3        2         FAIL
                    func   fast     203.6        8.2     330.7      8.3     347.3      11.3        0         PASS
                    shift  slow    6294.2       18.3    6300.4     63.2    6294.2      28.3        2         FAIL
                    shift  fast    6484.9        8.2    6484.9      8.3    6501.5      11.3        0         PASS
   scan-shift-top   not ended: compiled in 1,421 s, 4,096 of 11,360 shift cycles simulated when the run was
                    stopped at 00:38 to end the working session, so no verdict

``scripts/reports/boundary_views.tcl`` on the same database and sign-off's extraction, with the tiles as their
views, against the flat sessions above:

.. code-block:: text

   Corner  Side, check    Views   Flat
   FF      into, hold      12.9    8.3
   FF      out of, hold    13.4   11.3
   SS      into, setup     58.8   43.0
   SS      into, hold      72.1   63.2
   SS      out of, setup  136.2  140.0

At FF the views read hold into the tiles 4.6 ps better than flat timing and out of them 2.1 ps better, both
positive. At SS the views now read setup into the tiles 15.8 ps better than flat timing, against 105 ps with the
views of run top 15.

Earlier rebuild
~~~~~~~~~~~~~~~

A rebuild of commit ``c477077`` matched runs tile 8 and top 11 by SHA-1 through the top's first route and its
ECO repair, and was stopped in the ECO round's incremental route, which the flow no longer runs.
