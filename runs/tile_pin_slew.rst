==========================
Slew at the tile inputs
==========================

Run "top 15" read setup into the tiles at SS as +4.6 ps in flat timing and +109.8 ps with the tile views, on
the same routed database (``runs/rebuild.rst``). The gap was traced on that database (``5_route_rerouted.odb``
with sign-off's extraction of it, the tiles of run "tile 9") with OpenSTA sessions on the view-based top, the
tile alone and the flat top, at SS in ``func``.

Cause
-----

The top's feeder nets to the far tiles are long and resistive, and they reached the tile pins with up to 940 ps
of slew. The worst setup path of the flat top ends at ``u_tile7/fb_data[104]``:

.. code-block:: text

   net13136 from place13137/Y (BUFx10)   342 um (M2 165, M3 14, M4 145, M5 18), 64.9 fF of wire,
                                         8,235 ohm from the driver to u_tile7
   slew at the tile pin                  921.8 ps, wire delay 306.3 ps
   first cell in the tile                u_tile7/hold11319 (BUFx2), 152.7 ps (20.4 ps at an ideal edge)
   slack, flat                           +4.6 ps
   slack, view-based                     +162.0 ps

Flat timing charges the slew to the first cell inside the tile. The view did not, for two reasons:

- ``write_timing_model`` writes each input's setup and hold value as one number at the session's input
  transition, which was 0 ps, because the views are written without the driving cells. The same command at
  921.7 ps gives a setup value of -10.0 ps against -144.0 ps.
- The view's pins carried no ``max_transition`` and the top's SDC sets none, so neither the top's repair nor its
  sign-off checked the slew at the tile pins.

The tile's part of the net is 1.7 um (0.2 fF), already in the view's pin capacitance of 0.71 fF, so the lumped
pin is not the cause. Over the 2,104 tile input pins timed both ways, the view read setup about 24 ps plus 0.09
times the pin's slew better than flat timing.

With ``report_check_types -max_slew -violators`` the flat top has 729 pins over the 320 ps limit:

.. code-block:: text

   tile input, first cell an input buffer     653
   tile input, first cell a hold buffer        70
   inside a tile past its first cell            0
   top level (also in the top's sign-off)       6

They are in ``u_tile7`` (238), ``u_tile3`` (208), ``u_tile6`` (167), ``u_tile2`` (109) and ``u_tile1`` (1).
Of the pins more than 2 kohm from their driver, 721 of 898 are over the limit. A stronger driver does not help,
since the wire sets the slew: the ECO of run "top 16" repaired slew to 256 ps by driver strength on the first
route's extraction, and after three rounds 686 pins were still over, 159 of them behind a BUFx24.

Flat timing itself passed this database, because it checked no slew. Cell delays above 320 ps of input slew
are extrapolated from the kit's tables.

Fix
---

- The tile views now carry ``max_transition : 320`` on every signal input, so that the top's ``repair_design``
  buffers the feeder nets and the top's sign-off checks the slew at the tile pins (commit ``72de4b4``).
- Every setup and hold value of a view is a table over the constrained pin's transition, from models written at
  0, 40, 80, 160 and 320 ps (commit ``b37e0b6``). A single value at 320 ps was tried first: it made the top's
  repair after the tree read ``u_tile7/scan_in[0]`` 33 ps short, where the pin saw 106 ps of slew.
- Flat timing fails on any pin over its slew limit (commit ``93760a2``). On the top of run "top 16" it failed with
  570 pins, the worst 661 ps over (``runs/faults.rst``).

For ``fb_data[104]`` the tile's own path, in the view's context, keeps 57.3 ps of setup at 320 ps of port slew
against 121.5 ps at an ideal edge. The tile's own sign-off still times its inputs from a BUFx4 at an ideal edge;
timing them at the 320 ps budget needs a rebuild of the tile and was not done.

Not checked
-----------

FF and ``shift`` were not traced. The top placed with the new views added 379 buffers in 301 nets in its first
``repair_design`` (102 in 43 nets before); how the routed top meets the limit is in the record of its run.
