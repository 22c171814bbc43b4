===========
Release 1.0
===========

The release is made from the databases of the clean rebuild of commit ``b7c87ec`` (``runs/rebuild.rst``): a
fresh clone with an empty ``build/``, ``make signoff`` from 12:50 UTC on 2026-12-25. Every command below ran in
that clone, on its databases.

Tile
----

``signoff run signoff/bc7e_tile.toml --release -j 3 --out build/signoff/release_tile`` ran after the tile's
sign-off run of record and its scripts had ended (15:08 to 16:41 UTC, cores 0 to 6, beside the top's layout).
Verdict:

.. code-block:: text

   N/A   lock         (no locked copy of the limits lies beside a clone, so nothing was compared)
   N/A   frozen, rebuilt, antenna, macros, levels
   PASS  placement, size, structure, design, grid, lvs, crossings, electrical, parasitics, slack (30 of 30),
         corners, equiv, power, rtl, routing, bench (15 of 15), ir, coverage, exceptions, constrained, clocks,
         sdc, drc, gatesim (24 of 24), mutants, goals
   PASS  faults       6 of 6 items passed, 1074 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bc7e_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

The six planted faults of the tile's own checks each turned a passing check into a failing one:

.. code-block:: text

   steering_overload   the command exited with 1 and printed 'registers drive more than 24 loads'
   slvt_over_limit     the command exited with 1 and printed 'SLVT 40.0% is over the limit of 32%'
   port_off_edge       the command exited with 2 and printed '1 off the south edge rs_valid'
   reset_cut           the command exited with 1 and printed 'FAIL rs_valid is x in core_clk cycle 16'
   refit_stage_slow    the command exited with 1 and printed 'of 10 stages outside 516.9 to 892.8 ps'
   scan_link_broken    the command exited with 1 and printed 'FAIL chain 0: scan_out[0] never repeats scan_in[0]'

The tile's figures are those of run "tile 8" (``record`` compares them with ``runs/signoff.csv``, and the
rebuild's ``--record`` left that file unchanged): 73,582 synthesized cells, die 17,361 um2, 21.07 mW, worst
setup +20.3 ps (SS) and worst hold +8.2 ps (FF) over SS, TT and FF in both modes.

The project's scripts on the same databases, from ``make signoff``: fanout (17 loads against 24), stage balance
(every refit stage between 516.9 and 892.8 ps), SLVT share, floorplan check, four-state reset (0 unknown samples)
and scan shift (2 of 2 chains) pass. ``make tile-handoff`` wrote the tile's views from the same databases and
sign-off run, and ``scripts/handoff/check.py`` read them back: LEF and Liberty at SS, TT and FF in OpenROAD, and
the GDS against the LEF's outline and 410 pins in KLayout, ``PASS``.

Top
---

No release run of the top was made. The top of the rebuild ended its slew round with 62 routing violations
(``runs/rebuild.rst``, "Where the run stood"), so it cannot pass sign-off's routing checks, and neither its whole
sign-off run nor ``signoff run --release`` was run on it; nor was ``make top-handoff``.

Release 1.0 is therefore not complete. What stands for the top is run "top 11" after its slew round, whose
whole sign-off run passed (``SIGNOFF PASS, 29 checks``, ``runs/signoff.rst``) and whose views ``make handoff``
wrote and read back (``runs/handoff.rst``). That database was assembled from several runs of an earlier flow and
not from one clean checkout, and ``--release`` was not run on it. Its top-level faults (``wire_over_tile`` and
``tile_clock_late``, ``runs/faults.rst``) were planted by hand, not by a release run.
