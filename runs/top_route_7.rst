==========================================
Top tree, seventh: scan inputs' own margin
==========================================

Runs "top 22" and "top 22b" took the placed top of run "top 20" (``3_place.odb`` and the tile views of run tile 11,
copied from its build) through the tree step and global route again, each in a clone of its own, with the
flow's own commands (``do-cts``, ``do-grt``, 11 threads on cores 4 to 14, the thread count of ``make signoff``).
Figures are from each run's ``4_1_cts.log`` and ``5_1_grt.log``, and hold buffers are counted by name
(``hold`` and a number) on each stage's database.

Cause
-----

Every endpoint was repaired to ``HOLD_SLACK_MARGIN`` of 25 ps in the tree step. Of run top 20's 12,561 hold
buffers after the tree, 7,513 sit on the way to a scan input (``SI``) of the spine units, found by following
each buffer chain to its sink. The chains are stitched by location after global placement, so that links
cross clock leaves. Run top 13 (``runs/top_route_6.rst``) showed that a QN to SI link within one leaf keeps 15
to 25 ps of hold at FF with no buffer, so that the margin, more than the order, bought those buffers. A scan
link's wire is short and its two flops share a leaf once the chain is reordered, so routing changes its hold
little, while the 25 ps stand for the long data and SRAM wires that detailed routing lengthened in run top 8.

Change
------

``flow/scripts/scan_hold_margin.tcl``: where ``SCAN_HOLD_MARGIN_PS`` is set, each of the flow's
``repair_timing_helper`` calls (the tree step's repair in ``post_cts.tcl``, the repair at global route) runs in
two passes: first as before, with ``SCAN_HOLD_MARGIN_PS`` as the hold margin of every endpoint, then hold alone
at ``HOLD_SLACK_MARGIN`` with the hold checks of the top's 4,089 SI pins taken out by ``set_false_path -hold``
for that pass and put back by ``unset_path_exceptions``. The stage's written SDC holds the same two
``set_false_path`` lines as before. ``flow/scripts/eco.tcl`` does the same in the first ECO round where
``SCAN_HOLD_MARGIN_PS`` lies below the round's margin (20 ps); the final round repairs every endpoint to 10 ps
as before. Run top 22 also sets ``SCAN_REORDER`` = 1 (``flow/scripts/scan_reorder.tcl``, from run top 13),
so each chain runs one clock leaf at a time after the tree.

Results
-------

.. code-block:: text

   run              settings                          hold buffers   of them on   after global   GRT hold   GRT setup (est.)   wire at GRT
                                                      after tree     a scan link  route          endpoints
   top 20 (base)    margin 25 everywhere              12,561         7,513        13,582         853        -63.5 ps           854,844 um
   top 22b          SI at 10, chains as placed         9,522         3,956             -         305 + 749  -72.5 ps           841,783 um
   top 22           SI at 10, one leaf at a time       7,001           717         7,868          72 + 690  -66.8 ps           830,406 um
   top 22c          as top 22, passes swapped          7,127           709             -         -          -                  -

The worst setup path after the tree and after global route is ``u_tile7/scan_in[0]`` in all three, the path
that the ECO rounds mend (run top 21: +13.8 ps at sign-off on another path). The tree's setup repair of run top
22b is the same as run top 20's (146 endpoints, the same final row), so the pass split changes hold alone.
Global route has no overflow in either run. The scan reorder moved 3,447 scan inputs over 480 clock leaves of
the ``core_clk`` chain and 8 of the ``cfg_clk`` chain, and took 75 buffers without a load out.

The repair's own "Inserted N hold buffers" lines give 3,544 and 1,878 in run top 22's two passes, 1,579 fewer
than the database holds (``hold20639`` to ``hold27640``, 7,001 cells); in run top 20 the line and the database
agree. The counts above are the database's.

Hold buffers that do not feed a scan input rose from 5,048 to 6,284. Run "top 22c" (a third clone, cores 0 to
3, tree step only) ran the two passes the other way round, the pass without the scan inputs first at 25 ps and
then every endpoint at 10 ps: 7,127 hold buffers after the tree, 709 of them on a scan link and 6,418 not. The
order of the passes is therefore not the cause of that rise, which was not analysed further.

The committed flow
------------------

``flow/bc7e_top/config.mk`` leaves ``SCAN_HOLD_MARGIN_PS`` empty and ``SCAN_REORDER`` at 0, as in run top 21,
since run top 22 has no whole sign-off run. Every line that the change adds to the flow's scripts is inside a
condition on a non-empty ``SCAN_HOLD_MARGIN_PS``. ``flow/scripts/eco.tcl`` is an input of the ECO stage's test,
so ``make`` on run top 21's build would redo the top from its ECO. With the committed files, the ECO stage
(``make top-eco``'s command, on a copy of run top 21's first route and its ECO extraction, cores 0 to 3) wrote
a ``5_4_eco.odb`` byte for byte equal to run top 21's (SHA-1 ``43e14521...``): 2,532 cells added, 56 resized.

Route and sign-off
------------------

Run top 22 went on in its clone with ``make signoff`` of the clone's commit ``7c84da9``: commit ``8822140`` with the
flow files of ``5b05410`` (comments of ``scan_hold_margin.tcl`` aside), and ``SCAN_HOLD_MARGIN_PS`` at 10 and
``SCAN_REORDER`` at 1 in ``flow/bc7e_top/config.mk``. Its tree step and global route are the ones
above, run by hand with the same two settings on the command line; ``make signoff`` kept them, as their
results were newer than their inputs, and built the first route and every later stage.

The first route (``make signoff``'s ``top-route``, 60.0 minutes, 73.3 in run top 20) ended with 0 violations
(9,556 after the first pass, 11,849 in run top 20). The ECO read sign-off's SS and FF extraction of it with the
flow's SDC:

.. code-block:: text

   run      corner  before the ECO (sign-off's extraction)                 after its repair (estimates for new nets)   cells added
   top 20   SS      setup -22.70 ps, hold -93.09 ps, 169 hold endpoints < 0  setup +45.57, hold +28.29                  2,532
            FF      setup 203.74 ps, hold -62.22 ps, 652 hold endpoints < 0  setup 183.76, hold +20.00
   top 22   SS      setup -16.36 ps, hold -70.81 ps, 178 hold endpoints < 0  setup +46.24, hold +10.83                  2,218
            FF      setup 207.57 ps, hold -63.68 ps, 559 hold endpoints < 0  setup 187.04, hold +8.47

With the scan inputs repaired to 10 ps in the tree step and at global route, sign-off's extraction of the first
route shows fewer hold endpoints below 0 at FF than run top 20's, and the ECO added 314 fewer cells. The ECO's
first pass repairs every endpoint to 10 ps and its second every endpoint but the scan inputs to 20 ps; after
it, the worst hold on its estimates is +8.47 ps at FF, under the 10 ps that the final round repairs to on
sign-off's extraction of the second route.

The second route of the ECO's placement took 43.2 minutes (55.1 in run top 21). On sign-off's extraction of it,
the final round read setup -13.23 ps at SS and hold +5.39 ps at FF with 0 hold endpoints below 0 (+3.59 and
+1.79 in run top 21), added 11 cells and resized 3, and routed every net again on the kept global routes; with
the final stage, 36.0 and 12.1 minutes. From the first route to the GDS the top took 2 hours 42 minutes, against
3 hours 34 minutes in runs top 20 and 21. The final database holds 10,086 hold buffers (16,114 in run top 21).

The whole sign-off run of the top would have ended after this session's time, so ``make signoff`` was stopped
when it began it (15:23 UTC), and sign-off's timing checks ran alone on the final database
(``signoff run signoff/bc7e_top.toml --only parasitics,corners,slack,clocks,electrical -j 5``, 4.5 minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 144 s
   FAIL  slack        41 of 42 items passed, 144 s
           fail setup/func/SS: -0.00267 ns (at least 0), u_collector/drain_pointer[1]$_SDFFE_PN0P_/QN to u_collector/head_last_q$_SDFF_PN0_/D; 1 of 11125 endpoints miss, by 0.00267 ns in all
   PASS  corners      11 of 11 items passed, 144 s
   FAIL  clocks       15 of 16 items passed, 270 s
           fail port_skew/func/SS/core_clk: 0.047307 ns (at most 0.04699), u_stream_in/in_data_q[254]$_DFF_P_/CLK at 0.7652, mean 0.7179; 7 of 394 port registers over
   SIGNOFF FAIL bc7e_top (not signed off): 3 passed; failed: slack, clocks; not run: lock, design, bench, ...

.. code-block:: text

   figure                 run top 21 (of record)   run top 22
   setup, SS / TT / FF    +13.8 / +137.5 / +187.7  -2.7 / +141.5 / +195.0 ps
   hold, SS / TT / FF     +28.9 / +19.6 / +9.5     +9.9 / +10.2 / +9.3 ps
   port skew, SS          41.2 ps                  47.3 ps (limit 47.0)
   clock pin slew, TT     53.9 ps                  57.2 ps (limit 60)
   hold buffers           16,114                   10,086

Hold passes at every corner with 6,028 fewer hold buffers. The setup miss is run top 21's worst path: its
launching flop is clocked 112 ps after the capturing one (819 against 707 ps, through eight and four balance
delay buffers), and ``drain_pointer[1]`` drives 36, 13, 44 and 66 loads through four buffers. The final round
had left it at +34.1 ps on its estimates, and its route on the kept global routes took that away. The port
skew miss is seven ``u_stream_in`` input registers clocked up to 47.3 ps after the mean of the 394 port
registers. Neither was repaired: another ECO round, its route, the final stage and a whole sign-off run take about three hours.

Run top 22 is not signed off, and the two settings stay off in the committed ``config.mk``. To finish it: an
ECO round on its final database that upsizes the drivers of ``drain_pointer[1]`` and moves the seven late port
registers to an earlier leaf, then the route and a whole ``make signoff``.
