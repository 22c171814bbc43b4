=============================
Rebuild from a clean checkout
=============================

``make signoff`` ran in a fresh clone of commit ``c477077`` on this machine, with an empty ``build/``, from
04:32 UTC. Its first two steps build the tile to GDS while the top is placed on the placed tile's views, then
sign the tile off while the top is laid out on the routed tile's views, repaired in its ECO round, routed again
and repaired for slew. The run was stopped at 08:06 in the top's ECO round, so the top's second route, slew
round and sign-off did not run (see below).

Tile
----

The tile reached GDS in 63 minutes. Every result matches run "tile 8", the tile of record, built on
2026-12-24 from the same files:

.. list-table::
   :header-rows: 1

   * - Result
     - Against run tile 8
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``
     - identical (SHA-1)
   * - ``6_final.v``, ``6_final.def``, ``6_final.sdc``, ``route.guide``
     - identical (SHA-1)
   * - ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``6_final.gds``
     - same geometry in all 212 cells (KLayout ``LayoutDiff``); only the structures' time stamps differ
   * - ``1_2_yosys.v``
     - same but for the source paths in its attributes, which name the clone
   * - ``5_1_grt.odb``
     - 12 bytes longer; the route guides written from it are identical

The tile's whole sign-off run (``signoff run signoff/bc7e_tile.toml -j 3``, 57 minutes beside the top's layout)
gave ``SIGNOFF PASS bc7e_tile: 26 passed``, with the figures of run tile 8 (73,582 synthesized cells, 21.07 mW,
eight mutant survivors). ``lock`` was not applicable in the clone.

Top
---

The top's synthesis, floorplan, placement, clock tree, global route and first detailed route match run "top
11" (``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` identical by SHA-1; the last against
run top 11's ``5_route_routed.odb``). The top was placed by 04:56, its first route ended at 06:57, and the
flow wrote that route's GDS at 07:09.

Its ECO round (``make top-eco``) read sign-off's extraction of that route and repeated run top 11's round
line for line as far as it went: the same slack before repair (setup +0.34 ps, hold -88.23 ps at SS), the same
repair (2,196 cells added, 69 resized, with the same legalization moves) and the same violation counts in the
first two iterations of its incremental detailed route (8,293 and 2,979). Run top 11's round then stalled at
2,928 violations up to its 64th iteration (112 minutes for the whole round), and its wires are thrown away by
``make top-reroute``, which routes the ECO's placement again from the start. With that route at its fifth
iteration, 55 minutes into the round and beside other runs, it was stopped so that the CI could be timed on a
quieter machine.

Not shown by this run: that the second route, the slew round and the top's sign-off repeat run top 11's
results from a clean checkout. The ECO round's detailed route is the slowest step of the rebuild and gives
nothing that the later steps keep.

The current ``flow/bc7e_top/config.mk`` is newer than run top 11's synthesis, and its content changed since
(commit ``a56809d`` set it back to run top 11's settings and kept the later ones as settings that are off).
This run built the top from the current file and matched run top 11 through the ECO's repair.
