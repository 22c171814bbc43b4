===============
Top tree, sixth
===============

Runs "top 12", "top 13" and "top 14" took the placed top of run "top 11" (``3_place.odb`` copied into a work
folder of their own) through new clock tree steps. None of them was routed. Figures are from each run's
``4_1_cts.log`` and ``5_1_grt.log`` and from probes named below.

Why the routed top 11 missed hold
---------------------------------

Sign-off's worst hold path of run "top 11" (``runs/top_route_5.rst``) runs inside ``u_collector``, from
``skid_last_q`` to ``write_data_q[18]/SI``, with the capture clock 195 ps behind the launch clock at SS. The
clock arrival at every register, SRAM and tile clock pin of the routed database was compared, per clock gate
branch, between sign-off's SS extraction and the placement estimate of the same cells
(``scripts/reports/clock_arrivals.tcl`` and ``clock_fit.py``, ``make top-clock-fit``):

.. code-block:: text

   estimate      offset   rms a pin   spread of the core_clk branches' mean errors
   M5 (built)    +77.1    34.4 ps     117.5 ps  (skid gate +89.9, north gate +64.1, bounds gate -27.6)
   0.012, 0.11   -40.1    16.1 ps      36.7 ps  (skid gate +22.3, bounds gate -9.3; cfg_clk +48.8)

The tree is balanced on the estimate, so a branch whose estimate reads late is early once routed. The skid
gate and the feeder's north and south gates sit behind long wires, and sign-off extracts long clock nets at
about 0.11 fF/um where the estimate gives 0.18 (648 clock nets of the same database, 15 of them over 100 um).
Commit ``04de240`` balances on 12 ohm/um and 0.11 fF/um (``CLOCK_WIRE_RES``, ``CLOCK_WIRE_CAP``) after the tree
is built on the M5 values, and balances ``cfg_clk`` 49 ps late on that estimate.

Run "top 12"
------------

The fitted estimate alone. Hold repair after the tree stopped at its buffer limit (RSZ-0060, 9,672 buffers for
5,153 endpoints), and the run ended there. Of the hold buffers that the routed top 11's tree had taken, 3,698
drove scan inputs (probe on its ``4_cts.odb``, not committed).

Run "top 13"
------------

``flow/scripts/scan_reorder.tcl`` (commit ``8bdb438``) runs each chain one clock leaf at a time after the tree:
3,434 scan inputs moved, 497 leaves on the ``core_clk`` chain. Hold repair after the tree still found 4,965
endpoints and inserted 7,844 buffers. With those buffers taken off again (probe on the tree's database, not
committed), 4,880 endpoints were under the 25 ps margin at FF, 3,540 of them scan inputs, nearly all between
0 and 25 ps: a QN to SI link within one leaf keeps 15 to 25 ps of hold at FF with no skew, so the margin, not
the order, bought most of those buffers. The commit message of ``8bdb438`` gives these figures to run "top 12";
they are run "top 13"'s. The run was stopped in global route.

Run "top 14"
------------

Hold margin 10 ps, and 25 ps at the SRAM inputs by 15 ps of hold uncertainty on their clock pins in
``flow/bc7e_top/flow.sdc``. After the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 1274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3264 hold buffers.

Of the hold buffers by name, 558 drive ``u_stream_in`` register D inputs (``s_axis_tdata`` into
``in_data_q``) and 242 scan inputs. Setup after the tree read -1,783 ps on a scan input
(``u_stream_in/stall_cycles[8]/SI``): the reorder lays some links between leaves far apart, and the repair
buffered them; at global route the worst setup was -39.9 ps, on ``u_input_buffer/addr_q[8]/D``.

Global route had no overflow (800,665 um of wire). Hold repair there found 1,168 endpoints, from -92.0 ps, and
after 690 iterations and 2,037 buffers was still at -71.1 ps on ``u_collector/write_data_q[115]/D``, with the
total no longer falling (-2,766 ps). The run was stopped there, as not converging.

The probe of that path on the tree's database (placement estimate, fitted values, FF) shows the cause: the
launching branch (``result_gate``) reaches its registers through a chain of buffers, the capturing branch
(``write_data_gate``) through the skid gate's long wires and repeaters, and the two are balanced at SS only.
At FF the buffers speed up by about half and the wires do not, so the capture clock is 70 ps behind the
launch clock on the estimate, and further behind on global route's parasitics. Balancing at one corner
across branches of unlike make-up leaves this skew at the other; the tree steps do not yet balance at both.

What stands
-----------

The fitted estimate, the scan reorder and the lower margin are committed as settings of
``flow/bc7e_top/config.mk`` (``CLOCK_WIRE_RES`` and ``CLOCK_WIRE_CAP``, ``CFG_CLOCK_ESTIMATE_LEAD_PS``,
``SCAN_REORDER``, ``HOLD_SLACK_MARGIN`` with ``SRAM_HOLD_EXTRA_PS``), and left at run "top 11"'s values, since
none of them has a routed result. Run "top 11" with its ECO round stays the top of record, and the committed
flow builds it.
