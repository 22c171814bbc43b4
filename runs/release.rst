===========
Release 1.0
===========

The release is made from the databases of the clean rebuild of commit ``fe86644`` (``runs/rebuild.rst``, runs
"tile 10" and "top 18"): a fresh clone with an empty ``build/``, ``make signoff`` from 01:09 UTC on 2026-12-26.
Every command below ran in that clone, on its databases. The commits after ``fe86644`` change records and
documents only.

Tile
----

``signoff run signoff/bc7e_tile.toml --release -j 3 --out build/signoff/release_tile`` ran after the tile's
sign-off run of record and its scripts had ended (03:27 to 04:43 UTC, cores 0 to 3, beside the top's layout,
at the lowest scheduling priority from 04:23). Verdict:

.. code-block:: text

   N/A   lock         (no locked copy of the limits lies beside a clone, so nothing was compared)
   N/A   frozen, rebuilt, antenna, macros, levels
   PASS  placement, design, size, structure, lvs, equiv, grid, crossings, electrical, parasitics, slack (30 of 30),
         corners, routing, power, ir, bench (15 of 15), exceptions, constrained, clocks, sdc, coverage, rtl,
         drc, gatesim (24 of 24), mutants, goals
   PASS  faults       6 of 6 items passed, 863 s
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

The check noted that the project is over 3 GB, so the copies it planted the faults in lacked 91 built files of
over 1 MB; every fault still failed its check.

The tile's figures are those of runs "tile 8", "tile 9" and "tile 10" (``record`` compares them with
``runs/signoff.csv``): 73,582 synthesized cells, die 17,361 um2, 21.07 mW, worst setup +20.3 ps (SS) and worst
hold +8.2 ps (FF) over SS, TT and FF in both modes.

The project's scripts on the same databases, from ``make signoff``: fanout (17 loads against 24), stage balance
(every refit stage between 516.9 and 892.8 ps), SLVT share, floorplan check, four-state reset (0 unknown samples)
and scan shift (2 of 2 chains) pass.

``make tile-handoff`` then wrote the tile's views from the same databases and sign-off run (04:44 to 04:52, cores
0 to 3, at the lowest priority), and ``scripts/handoff/check.py`` read them back (the tile's line of ``make
handoff-check``, run by hand): LEF and Liberty at SS, TT and FF in OpenROAD, and the GDS against the LEF's
outline and 410 pins in KLayout, ``PASS``.

Top
---

The top of the run of record, run "top 18", failed its whole sign-off run on the electrical check: 3 pins over
the 320 ps slew limit at SS, by at most 4.5 ps (``runs/rebuild.rst``). ``signoff run --release`` allows nothing
open, and the top's whole sign-off run ended at 07:18, too late for a release run (about 85 minutes) within
the working session, so no release run of the top was made.

Release 1.0 is therefore not complete, and the top is not signed off. The best routed database of the top is
that of run top 18: every sign-off check but the electrical one passed on it (``runs/rebuild.rst``), and it is
the only top built on tile views that carry the slew limit on their inputs. Run "top 11" passed a whole sign-off
run, but on tile views without that limit, and flat timing of a top of its flow found 729 pins over the limit
behind the tile inputs (``runs/tile_pin_slew.rst``); its figures no longer stand for the design.

``make top-handoff`` was not run on run top 18: its views would rest on a top that is not signed off, and it
was not run before the session's work was landed. The top's hand-off views of run "top 11" (``runs/handoff.rst``) were written from views without
input slew limits.

