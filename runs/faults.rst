==========================================
Planted faults of the project's own checks
==========================================

Each of the project's own layout and netlist checks was run twice on the routed results of run "tile 8" and
of run "top 11" after its slew round: once as built, and once on a copy of the build into which one fault
was planted. The faults are the ``[[fault]]`` entries of ``signoff/bc7e_tile.toml`` and
``signoff/bc7e_top.toml``. Each names the generator that plants it (``tests/faults``, with the SDC lines of
``tests/cases/tile_clock_late.sdc``), the command of the check as ``make`` runs it, and the text that the
check prints when it catches the fault. They carry ``release = true``, so ``signoff run --release`` plants them
in its own copy of the project and needs the check to pass without the fault and fail with it.

Earlier records
---------------

``runs/tile_place_1.rst`` states that the floorplan check failed on a routing layer of M7 and on a clock pin
moved to the west edge, and the SLVT count on a limit of 20%, and keeps no output of those runs. The routed-wire
check failed on run "top 7" (254 signal shapes over the tiles) and flat timing missed hold on runs "top 8",
"top 9" and "top 11" (``runs/signoff.rst``), on real databases whose faults were then fixed, so none of them
can be repeated. No record showed a failure of the fanout, stage-balance, scan shift or four-state reset
checks.

Runs
----

Every command ran by hand as sign-off runs it (``bash -eo pipefail`` from the project's root) on cores 5 and
6. The good runs read the unchanged results, the bad runs a fresh copy of the project and its build after the
fault's ``build`` line. Times are the command's own, without the build line, which took under 10 s each.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Planted fault
     - Bad input
     - Good input
     - Time, good / bad (s)
   * - Floorplan
     - tile
     - port ``rs_valid`` moved to the north edge
     - fails
     - passes
     - 18 / 33
   * - Fanout
     - tile
     - 30 NAND2 loads added to a palette steering register (47 in all)
     - fails
     - passes
     - 2 / 5
   * - Stage balance
     - tile
     - late derate of 1.20 in place of 1.05 in a copy of the tile's ``func`` SDC
     - fails
     - passes
     - 161 / 275
   * - SLVT share
     - tile
     - 15,892 LVT and RVT cells swapped to their SLVT twins, 40.0% of cells
     - fails
     - passes
     - 4 / 7
   * - Scan shift
     - tile
     - scan input of flop 2,167 of chain 0 tied to 0 in a copy of the netlist
     - fails
     - passes
     - 643 / 539
   * - Four-state reset
     - tile
     - reset input of the gate in front of the ``rs_valid`` register tied high
     - fails
     - passes
     - 37 / 44
   * - Routed wires
     - top
     - 10 um special wire on M4 over ``u_tile2``
     - fails
     - passes
     - 47 / 75
   * - Flat timing
     - top
     - buffer of ``u_tile0``'s clock derated 8 times on clock paths, ``func`` at SS
     - fails
     - passes
     - 628 / 520

Some runs shared the two cores with another: the bad floorplan, fanout and SLVT runs with the good
stage-balance run, and the good scan shift run with the bad stage-balance and four-state runs (its Verilator
translation took 271 s, against 107 s for the bad scan shift run alone). The largest process was the flat
timing session at 6.8 GB.

What the checks printed on the bad inputs:

.. code-block:: text

   check_floorplan: pin_side       FAIL  408 signal pins, 1 off the south edge rs_valid
   fanout: FAIL, 1 of 635 registers drive more than 24 loads, worst 47 (u_sequencer/palette_source[0]$_DFF_P_)
   stage_balance: stage  1   950 registers    962.9 ps  102.5%  slack  -113.6 ps  MISS
   stage_balance: FAIL, 6 of 10 stages outside 516.9 to 892.8 ps (stage 1, 2, 3, 4, 5, 8)
   slvt_share: FAIL, SLVT 40.0% is over the limit of 32%
   scan_shift: FAIL chain 0: scan_out[0] never repeats scan_in[0] at lags 0 to 5432 (last 512 bits: 512 ones, 0 unknown), expected 4333 flops
   scan_shift: chain 1: 4333 flops inverting, as expected
   reset_x: FAIL rs_valid is x in core_clk cycle 16, after its reset was released
   routed_layout: FAIL, 1 signal shapes below M6 over tiles, such as net14140 on M4 over u_tile2
   flat_timing: hold WNS -144.9 ps, TNS -29657.2 ps, 261 endpoints failing
   FAIL: func slow misses timing

The late clock put the mean arrival at the registers of ``u_tile0`` at 812.5 ps, against 598.5 to 626.8 ps at
the other tiles, and the hold misses are the paths into ``u_tile0`` (-144.9 ps there, 67.3 ps or more at the
other tiles).

On the unchanged results each printed its pass line, for example ``stage_balance: PASS, every stage between
516.9 and 892.8 ps``, ``SCAN SHIFT PASS (0 of 2 chains fail)`` and ``flat_timing: PASS`` (setup 9.9 ps, hold
16.5 ps).

Choices and limits
------------------

The stage-balance figure is the data path delay of each stage, so a changed period does not move it, and the
script stops on any ``core_clk`` period but 939.8 ps before it measures anything. The fault therefore raises
the late derate of the copied SDC, which lengthens every stage by the same factor.

The SLVT share line used to print only ``slvt_share: FAIL``. It now gives the share and the limit, so that a
fault's text can tell this miss from a file that cannot be read.

Flat timing in a fault reads the flow's SPEF of each level and times ``func`` at SS only. A copy of the project
holds only the report of a sign-off run, not its extraction, and one session takes about 10 minutes and 6.8 GB.
On the unchanged results it gives the same worst setup and hold slack at SS (9.9 ps and 16.5 ps) as
``make flat-timing`` on sign-off's extraction of the same results (``runs/signoff.rst``, run "top 11" after its
slew round).

The four-state simulation judges only the tile's two control outputs, ``fb_done`` and ``rs_valid``, over 64
cycles with idle inputs. The planted cut is at the register of ``rs_valid``, whose next state holds its own
unknown value. A cut reset deeper in the tile is caught only if its unknown reaches one of those outputs in
that time, and no such fault was tried.

Slew limits in flat timing
--------------------------

Flat timing now also fails on any pin over its slew limit (``slew.rpt`` beside the path reports, and the
columns "Slew misses" and "Slew slack" in the summary). Each level's sign-off checks slew on its own side of
the tile pins only, and up to then the tile views carried no limit on their inputs. The check was first run
on a real bad input: the top of commit ``a2581e6`` routed after its ECO (run "top 16" in ``runs/runs.rst``,
``5_route_rerouted.odb`` with sign-off's extraction of it, before its slew round), with the tiles of run
"tile 9", in ``func`` at SS:

.. code-block:: text

   Mode  Corner  Setup WNS  Hold WNS  Slew misses  Slew slack  Result
   func  slow    8.2        12.3      570          -661.0      FAIL
   FAIL: func slow misses timing or a slew limit

On run "top 17", built on tile views with input slew limits, the same check gave the good and the bad case on
one database: ``func`` at FF passed with no slew miss, and ``func`` at SS failed on the 2 pins that sign-off's
electrical check also failed (worst 14.4 ps over the limit).

Sign-off's faults check
-----------------------

``signoff run --release`` refuses ``--only``, so the six tile faults went through the faults check in a copy
of ``signoff/bc7e_tile.toml`` without its ``release = true`` lines, with ``--only faults -j 2`` on cores 5 and
6 (1,352 s). The check ran each command on a clean copy of the project and on a copy with the fault planted:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 1352 s
           pass steering_overload: the command exited with 1 and printed 'registers drive more than 24 loads'
           pass port_off_edge: the command exited with 2 and printed '1 off the south edge rs_valid'
           pass slvt_over_limit: the command exited with 1 and printed 'SLVT 40.0% is over the limit of 32%'
           pass refit_stage_slow: the command exited with 1 and printed 'of 10 stages outside 516.9 to 892.8 ps'
           pass reset_cut: the command exited with 1 and printed 'FAIL rs_valid is x in core_clk cycle 16'
           pass scan_link_broken: the command exited with 1 and printed 'FAIL chain 0: scan_out[0] never repeats scan_in[0]'

Exit status of make signoff on a failed tile script
---------------------------------------------------

``make signoff-tile`` runs the tile's sign-off, unless a stamped pass of the same inputs stands, and then the
tile's scripts under ``make -k``. Its recipe used to discard their exit status. The planted failure is an SLVT
limit of 0% (``TILE_SLVT_LIMIT_PCT=0``). The run used a fresh clone of commit ``1d15a0f`` with a copy of the
tile's build and stamped sign-off of run tile 11, on cores 0 to 3, from 02:15 to 02:28 UTC on 2026-12-27:

.. code-block:: text

   signoff_stamp: build/signoff/bc7e_tile: SIGNOFF PASS on the same inputs stands
   slvt_share: FAIL, SLVT 19.6% is over the limit of 0%
   make[1]: *** [Makefile:102: tile-slvt] Error 1
   check_floorplan: PASS
   reset_x: PASS bc7e_tile
   scan_shift: PASS bc7e_tile
   make[1]: Target 'tile-scripts' not remade because of errors.
   make: *** [Makefile:258: signoff-tile] Error 2

The same run on commit ``ddae047``, where the SLVT check and the floorplan check still shared a recipe,
skipped the floorplan check after the SLVT failure. ``1d15a0f`` gives each report check a target of its own.

``make signoff`` runs ``make signoff-tile`` beside the top's layout and exits with a failure when the tile's
part failed, after it has run the top's sign-off (``Makefile``, target ``signoff``). The whole ``make signoff``
ran with the planted failure (``make signoff TILE_SLVT_LIMIT_PCT=0 TOP_SCRIPTS_DELAY_S=0``) in a fresh clone of
commit ``d8a262b`` with a copy of run top 21's ``build/``, from 11:35:44 to 13:25:42 UTC on 2026-12-27. Every
flow stage of both levels was up to date, and both sign-off runs stood on their stamps, so the run consisted of
the tile's scripts and then the top's; the delay before the top's scripts, which waits for a sign-off run's
extraction, was set to 0, since no sign-off run was made. Lines of its log:

.. code-block:: text

   slvt_share: FAIL, SLVT 19.6% is over the limit of 0%
   make[2]: *** [Makefile:102: tile-slvt] Error 1
   scan_shift: PASS bc7e_tile
   make[2]: Target 'tile-scripts' not remade because of errors.
   make[1]: *** [Makefile:258: signoff-tile] Error 2
   signoff_stamp: build/signoff/bc7e_tile: SIGNOFF PASS on the same inputs stands
   signoff_stamp: build/signoff/bc7e_top: SIGNOFF PASS on the same inputs stands
   scan_shift: PASS bc7e_top
   signoff: exit status of the tile's sign-off and scripts 2, top layout 0, top sign-off 0
   make: *** [Makefile:250: signoff] Error 1

The top's scripts all passed on run top 21's databases in that run: SLVT, fanout (5 loads), floorplan, routed
wires, four-state reset, flat timing in both modes at SS and FF (setup +13.8 ps at SS, hold +8.2 ps at FF, the
figures of run top 21) and scan shift through 10 of 10 chains (98 minutes, 37 of them compiling).

Sign-off stamp taken at the run's start
---------------------------------------

``scripts/signoff_stamp.py`` took the digest of a level's inputs when it stamped a run, at the run's end, so a
source changed while the run went on would have been stamped as if the run had read it. ``make signoff`` now
calls ``signoff_stamp.py begin`` before each level's sign-off run, which records the content of the project's
files and of the inputs of the folder's last report, and the time; ``write`` stamps only when those inputs
still have that content and every other input of the new report is older than that time.
``scripts/test_signoff_stamp.py`` (``make stamp-test``, part of ``make ci``) plays six runs on a small project in
a temporary folder. On the new script all six give the expected result; on the script of commit ``d8a262b``
(``STAMP_SCRIPT=`` that copy) four fail, as they must:

.. code-block:: text

   pass inputs unchanged: write said 'signoff_stamp: build/signoff/level stamped'; check exited 0
   FAIL RTL edited while the run went on: write said 'signoff_stamp: build/signoff/level stamped'; check exited 0
   FAIL a listed input written while the run went on: write said 'signoff_stamp: build/signoff/level stamped'; check exited 0
   FAIL no begin record: write said 'signoff_stamp: build/signoff/level stamped'; check exited 0
   pass run failed: write said 'signoff_stamp: build/signoff/level: verdict FAIL, not stamped'; check exited 1
   FAIL constraint edited after the stamp, then write again without begin: write said 'signoff_stamp: build/signoff/level stamped'; check exited 0
   test_signoff_stamp: 2 of 6 cases as expected

On a copy of run top 21's build, ``begin`` and ``write`` on the top's sign-off folder took 1.6 and 1.5 s and wrote
a stamp equal to the one of that run, and ``check`` then found that it stands. No whole sign-off run has been
stamped with the new script yet.

Not run
-------

The two top faults were not run through sign-off's faults check. Their commands ran only by hand, as above. Flat timing of the fault ran
in ``func`` at SS alone, not in ``shift`` or at FF. The top's floorplan check (``check_floorplan_top.py``) and
the top's branch of the fanout report have no fault of their own and have not been seen to fail. The SLVT
script is the same at both levels.
