==========
RTL freeze
==========

The RTL of both levels was frozen at commit ``aba7718``. One change followed, listed below. On the frozen RTL
the tile of run "tile 8" is ``SIGNOFF PASS`` (``runs/signoff.rst``), and the top's bench, coverage, mutants,
equivalence and gate-level runs pass (runs "top 9" and "top 11"). The top's open items are physical: timing,
clock and electrical figures of the routed top, which the flow and its ECO are to close.

A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, named in its
commit message and added here.

Outlines as built
-----------------

=======  ===================================  ======================================  ========================
Level    Die (um)                             Core (um)                               Run
=======  ===================================  ======================================  ========================
tile     0 0 131.76 131.76                    1.080 1.080 130.680 130.680             tile 8
top      0 0 695 400                          5.022 5.130 689.958 394.740             top 11
=======  ===================================  ======================================  ========================

The tile's side comes from its synthesized cell area at 60% utilization (``TILE_UTILIZATION`` in
``flow/bc7e_tile/config.mk``, with a 1.08 um core margin). The top's die is derived from the tile's side by
``flow/bc7e_top/config.mk``: the south row east of the keep-out (three tiles, two channels, a gap and a margin)
sets the width at 65% of it, and two tile rows with the spine set the height. A new tile outline therefore
moves the top's. The figures are the floorplan logs (``2_1_floorplan.log``) of the runs named.

Changes after the freeze
------------------------

=========  =======================================================================================================
Commit     Change and reason
=========  =======================================================================================================
9b9a409    ``s_axis_tready`` and the AXI4-Lite AW, W and AR readies are gated by their domain's reset synchronizer
           (``bc7e_stream_in``, ``bc7e_regs``, one new port on ``bc7e_stream_in``). The readies took their reset
           from the registered reset one edge after the synchronizer had asserted, so a port accepted a transfer
           at edge 2 of a reset and the logic behind it dropped it, against the requirement that no port accepts
           a transfer while the logic behind it is in reset. The bench's reset runs failed on the frozen RTL
           once they checked for it (``core_reset``, ``cfg_reset``, ``resets``, ``tlast``). The tile's RTL is
           unchanged, and the top is laid out again from synthesis.
=========  =======================================================================================================

Commit ``45ed98c`` made the same mend with an asynchronous clear of the four ready flops. Those flops became
DFFASRHQNx1 cells, which have no scan twin, and the top's floorplan stopped in ``scan_swap``, so ``9b9a409``
replaced it before any layout used it.
