==================================
Hold across the hierarchy at FF
==================================

On run "top 11" after its slew round, flat timing read +1.9 ps of hold at FF and the view-based sign-off
+7.2 ps, on the same path out of a tile: ``u_tile4/fb_done`` to ``u_feeder/fb_done_q[4]/D``. The record of run
"top 9" had named the clock slew at the tile's clock pin (260 ps at FF) as the likely cause. That slew belongs to
the tree of run top 9. Since the tiles got their own trunk with a buffer 20 um from each pin, flat timing of run
top 11 reads 30 to 31 ps at FF and 35 to 36 ps at SS at the tiles' first clock buffer.

Cause
-----

The tile alone was timed at FF in OpenSTA: the FF libraries, the routed netlist of run "tile 8" with sign-off's
extraction, ``core_clk`` propagated with an ideal or a 30 ps edge at its port, no derate, 5 fF on ``fb_done``,
and ``report_checks -path_delay min`` and ``max`` to that port. Clock pin to ``fb_done``, in ps:

.. code-block:: text

   Clock edge at the pin   Early path   Late path
   ideal                   192.35       202.31
   30 ps                   197.96       207.83

   View of run tile 8 (ideal edge), cell_rise / cell_fall at 5.76 fF: 201.70 / 202.39

The early path is 10 ps shorter because the pins' capacitance ranges of the ASAP7 Liberty make the tile's own
clock tree 7 ps faster on the early path (122.95 against 129.99 ps at the leaf), and because the early edge of
``fb_done`` is the faster one. ``write_timing_model`` gives each output one arc, taken from the late path, so
the top's hold check reads the tile's launch 10 ps late. The ideal edge of the view takes about 6 ps off the same
arc, and the two together make the view-based top read hold out of the tiles about 4 ps better than flat timing.

Fix
---

``flow/scripts/block_views.tcl`` now drives the tile's clock pin with the top's edge (36, 33 and 31 ps at SS, TT
and FF), and the fast view, whose corner binds hold, takes the early arrival at each load of every
clock-to-output table (``flow/scripts/early_arcs.tcl``). The script checks its reading of the load index against
the arcs that the tool wrote: 1,836 of the 1,988 table entries of the fast view agree with its own late
arrivals within 1 ps, and the rest, at the smallest loads of a few ``rs_data`` bits, within 8.5 ps. Where the
written arc is below the early arrival, the smaller value is kept. The slow and typical views keep the late arcs,
since setup is signed off at SS.

The same database was timed again in OpenSTA with sign-off's FF extraction of both levels and the effective SDC
that sign-off wrote for ``func`` at FF, once with each fast view of the tile:

.. list-table::
   :header-rows: 1

   * - Hold at FF, ps
     - View of run tile 8
     - New view
     - Flat timing
   * - ``u_feeder/fb_done_q[4]/D``, worst path out of a tile
     - +7.2 (sign-off: +7.247)
     - +3.7
     - +1.9
   * - Worst path into a tile (``u_tile0/fb_data[50]``)
     - +20.9
     - +15.3
     - +17.1 (worst into any tile)

Flat and view-based timing now agree within 2 ps at FF on the paths across the tile boundary, and both keep
positive hold. The run of record after this commit builds the top on the new views, so its repair sees the
shorter launch and keeps its hold margin on these paths.

Not done
--------

At SS the views keep the late arcs, and hold out of the tiles reads better view-based than flat by the same
mechanism (+22.0 against +16.5 ps on run top 11, before the new edge, which widens the gap by about 6 ps). No
Liberty arc can carry both an early and a late value, and sign-off reads one view per corner. The new views were
not read by a whole sign-off run in this record; the run of record does that.

On a top built on the new views
-------------------------------

Run "top 15", the clean rebuild of commit ``b7c87ec`` (``runs/rebuild.rst``), built the top's tree and repairs on
the new views. On its routed database before the slew round, with sign-off's extraction of both levels, flat
timing (``scripts/flat_timing/run.tcl``) and the same database with the tiles as their views
(``scripts/reports/boundary_views.tcl``, on the effective SDC that sign-off wrote for ``func`` at each corner)
read, in ps:

.. code-block:: text

                            flat    views
   FF hold into the tiles   +20.6   +18.6
   FF hold out of them      +13.8   +16.0
   SS hold into the tiles   +67.3   +64.2
   SS hold out of them      +37.2   +56.0
   SS setup into the tiles   +4.6  +109.8

At FF, where hold binds, the two agree within 2.2 ps on both sides of the boundary and keep positive hold. At
SS the late arcs of the slow view still read hold out of the tiles 19 ps better than flat timing, as expected
above, and setup into the tiles 105 ps better: flat timing finds its worst setup path of the whole top there
(+4.6 ps), where the views see +109.8 ps. The cause of the setup gap was not examined; both pass.
