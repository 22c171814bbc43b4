# Songkhla-BC7E

Songkhla-BC7E is the BC7 texture encoder of a runtime compressor. It takes 4x4 RGBA8 blocks on a 256-bit
AXI4-Stream, tries each block as twelve mode 4 and mode 5 candidates with a least-squares refit, and returns
the best 128-bit BC7 block of each in input order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.064 GHz
(939.8 ps) as two levels: a tile (`bc7e_tile`) that encodes one block at a time and is placed eight times, and
a top (`bc7e_top`) with the stream interfaces, six 256x128 SRAMs, the feeder, the collector and the AXI4-Lite
registers. `LANES` is 1, so the array encodes a block every 48 cycles.

![Routed tile](runs/bc7e_tile_route.png)

The picture shows the routed tile of run "tile 8" in `runs/runs.rst`, with its pins on the south (spine)
edge. `runs/bc7e_top_route.png` shows the top of run "top 18", the run of record, which is not signed off, under its
M8 and M9 mesh.

## Status

Not signed off as a whole. The design counts as signed off when one `make signoff` run from a clean checkout
gives `SIGNOFF PASS` at both levels and the project's scripts pass on the same databases.

Since the last run of record, three changes came in, and the top must be laid out and signed off again on them:

- The readies `s_axis_tready`, `s_axil_awready`, `s_axil_wready` and `s_axil_arready` are gated by their
  reset synchronizer (`9b9a409`), so no port accepts a transfer at edge 2 of a reset, when the logic behind it
  is already in reset. The bench's reset runs check it and failed on the earlier RTL (`runs/rtl_freeze.rst`).
- The typical-only SRAM is derated by the spread of the kit's own cells between corners: delays 1.55 late at SS
  and 0.70 early at FF, and 10% the other way, with its checks raised by the corner's late factor
  (`constraints/`, `scripts/sram_derate.py`). It was 10% each way.
- `make signoff` fails when the tile's sign-off or any of the tile's scripts fails (`runs/faults.rst`).

Runs "tile 11" and "top 20" of this work (`runs/rebuild.rst`, commits `f838982` to `1d15a0f`, not a run of
record):

- Tile: `SIGNOFF PASS, 26 checks` with `--record`, the same figures as run tile 10, and every tile script passed.
  The tile's RTL, constraints and flow did not change.
- Top: placed, tree, global route (0 overflow), first detailed route (0 violations) and the ECO's repair, which
  was not routed: the second route was stopped at its start to end the session. Its tree needed 12,561
  hold buffers (9,249 in run top 19) and the hold repair's cap was raised to 30% of the instances (`ddae047`).
  The top was not signed off in this run.

The run of record is still `make signoff` of commit `fe86644` (runs tile 10 and top 18): tile `SIGNOFF PASS`,
top `SIGNOFF FAIL` on 3 pins over the slew limit by at most 4.5 ps, in 6 hours 10 minutes. Its top predates the
three changes above, so its figures no longer describe the design as committed.

- Run "top 19" (not of record, commit `bcb24fc`): `SIGNOFF FAIL` with 27 checks passed, electrical among them
  (worst slew 250.5 ps at SS), and only `slack` failed: setup at SS misses by 127.7 ps on one path, `scan_in[3]`
  to `u_tile3/scan_in[0]`, through BUFx2 buffers that the ECO rounds' long-wire repair inserted with no wire on
  their new nets. Commits `d40ba72` and `6bc6699` took the long-wire repair out of the ECO rounds.
- The top is built on tile views that carry the 320 ps slew limit on every input and tabulate setup and hold
  over the pin's slew, and flat timing fails on any slew miss (`runs/tile_pin_slew.rst`).

The figures in the table below are from runs tile 10 and top 18 of commit `fe86644` unless a row names another
run; tiles 10 and 11 gave the same sign-off figures as tiles 8 and 9. The top's rows predate the gated readies
and the SRAM derate.

The RTL was frozen at commit `aba7718` and changed once after, at `9b9a409` (`runs/rtl_freeze.rst`, with the outlines of both levels as built: tile
131.76 x 131.76 um, top 695 x 400 um, the die area goals of the specification).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_block * LANES` | at most 48 | 48 (48 cycles per block, `LANES` 1) | bench `test=workload`, tile 10 and top 18 sign-off runs |
| Bench on RTL, both levels | every run passes | 16 of 16 top runs, 15 of 15 tile runs, with the reset handshake checks | tile 11; `make bench` on `9b9a409` |
| Coverage, lines and branches | at least 90% | passes at both levels | tile 10 and top 18 sign-off runs |
| Mutants caught, tile | at least 85%, 70% in control | 90% (27 of 30), 85% (17 of 20), 6 survivors listed in `runs/signoff.rst`, of which 23 is proved equivalent | tile 10; `make equivalence` |
| Mutants caught, top | at least 85%, 70% in control | 86.7% (26 of 30), 85% (17 of 20); 7 survivors (9, 12, 16, 18, 90, 102, 108). The kernel stopped the check's equivalence proof (out of memory, as `scripts/oom_guard.py` intends), so no survivor was tried for equivalence, and 12, not among the survivors of earlier runs in `runs/signoff.rst`, is proved equivalent by the check's own proof in run top 19 (90% of all, 27 of 30, and 85% of control there; `runs/signoff.rst`); 18 is proved equivalent by `make equivalence` | top 18, top 19; `make equivalence` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; with `--release` 28 checks | tile 10; tile 11 (26 checks, same figures) |
| Tile setup and hold at SS, TT and FF, routed | no violation | met, 20.3 ps setup, 8.2 ps hold | tile 10 |
| Tile cells | at most 72,000 (1.5 x 48,000) | passes (73,582 synthesized; sign-off's count is under the limit) | tile 10 |
| Tile IR drop, DRC, LVS, gate-level bench | at most 1%, clean, clean, every run | 0.27%, pass, pass, 24 of 24 | tile 10 |
| Refit latency | at most 16 cycles | 16 (tile assertion in every bench run) | bench |
| Tile fanout, feeder bus and steering | at most 24 loads | 8 and 17 | tile 10, `scripts/reports/fanout.tcl` |
| Refit stage balance | 55% to 95% of the period | 67.5% to 89.7% | tile 10, `scripts/reports/stage_balance.tcl` |
| Tile SLVT share | at most 32% | 19.6% | tile 10, `flow/scripts/slvt_share.tcl` |
| Top setup at SS, TT and FF, routed | no violation | met, +32.7 ps at SS, +151.3 at TT, +211.8 at FF; run top 19 (commit `bcb24fc`, not of record) **misses** at SS by 127.7 ps on one path (`scan_in[3]` to `u_tile3/scan_in[0]`) | top 18, top 19 |
| Top hold at SS, TT and FF, routed | no violation | met, +11.5 ps at FF, +22.0 at SS, +15.7 at TT | top 18 |
| Top port skew at SS, clock pin slew at TT | at most 47 ps, 60 ps | pass: port skew 37.6 ps, clock pin slew 33.4 ps | top 18 |
| Top max slew and capacitance at SS | 320 ps, 23.04 fF | **misses**: 3 pins over 320 ps at SS (324.5, 323.1 and 321.2 ps), each at the far end of a long feeder net; capacitance passes. Run top 19 (commit `bcb24fc`, not of record) passes, worst slew 250.5 ps | top 18, top 19 |
| Top IR drop, static | at most 2% | 1.57% (11.0 mV) | top 18 |
| Top DRC | no class beyond a stock block's | passes (560 of 2,800 windows drawn) | top 18 |
| Top LVS, routing check, gate-level bench | clean, every run | pass, pass (0 router violations), 24 of 24 | top 18 |
| Control outputs after reset | never unknown | passes at both levels (0 unknown samples) | tile 10, top 18, `make reset-x` |
| Top fanout, SLVT, routed wires, floorplan | at most 24 loads, at most 32%, no signal below M6 over a tile | 5 loads, 8.1%, 0 shapes, floorplan passes | top 18, `make top-reports` |
| Flat timing across the hierarchy, SS and FF, both modes, with slew | no violation | **misses** at SS on the same 3 slew pins; setup +26.5 ps at SS, hold +8.2 ps at FF; FF passes in both modes. Run top 19: no slew miss; setup at SS -144.6 ps on the same path as its sign-off's miss, hold +8.2 ps at FF | top 18, top 19, `make flat-timing` |
| Scan shift through every chain, both levels | no broken chain | 2 of 2 tile chains, 10 of 10 top chains | tile 10, top 18, `make scan-shift` |
| Sign-off at both levels | SIGNOFF PASS | tile `SIGNOFF PASS, 26 checks`; top `SIGNOFF FAIL`, 27 checks passed, failed: electrical | tile 10, top 18 |

Open items stand in the run records. `signoff/pending` is empty: no sign-off check of a whole run has failed on
a limit that misstates the specification, the top's slew limit was met at its third attempt on the present views
(run top 19, after runs top 17 and top 18 missed it), and the setup miss of run top 19 has had one attempt. Still open:

- The design is not signed off. The top has not been laid out and signed off with the gated readies and the
  SRAM derate; the next `make signoff` from a clean checkout at the start of a session is the run that can
  close it. The run of record failed the top's electrical check on 3 slew pins (up to 324.5 ps against 320).
  Release 1.0 is complete for the tile only (`runs/release.rst`).
- Whether the routed top meets the SRAM derate is not known. On the placed top with ideal clocks the worst path
  from an SRAM output has +354.6 ps of setup at SS. On the first route of run top 20, on sign-off's extraction
  and before the ECO's repair, the top read setup -22.7 ps at SS, hold -93.1 ps at SS and -62.2 ps at FF, against
  -5.6, -77.2 and -58.7 ps in run top 18 with the old derate (the worst paths were not looked at). The ECO's
  repair read +45.6 ps of setup at SS and +20.0 ps of hold at FF, with estimates for its new nets, and was not
  routed. Sign-off's timing check alone ran on that first route, before the ECO (`runs/rebuild.rst`): with the
  derate of each corner the worst path from an SRAM output has +0.27 ns of setup at SS and the worst SRAM input
  +0.38 ns, and the SRAMs' write-data inputs of `u_collector` miss hold at SS by 0.03 ns, where sign-off raises
  the hold check by 1.55 and the flow by 1.10 only. Whether the ECO's 25 ps hold margin covers that 22.5 ps gap at
  SS was not seen, since the top was not routed after its ECO and no whole sign-off ran, so no miss stands in
  `signoff/pending`.
- `make signoff` with a planted failure of a tile script was not run whole; `make signoff-tile` was, and
  failed as it must (`runs/faults.rst`).
- `scripts/signoff_stamp.py` takes the digest of a level's inputs when it stamps a run, at the end of the run,
  not at its start, so a source changed while a sign-off run goes on would be stamped as if the run had read
  it. In run tile 11 the top's SDC changed during the tile's sign-off; the tile's checks do not read it.
- Cause of the slew misses (`runs/rebuild.rst`): the slew of a long feeder net to a tile input is its wire's
  own, and the placement estimate misses it by up to 2.1 times (a bus wire coupled to its neighbours over its
  whole length), so placement repair (target 256 ps) left such nets with one driver; and the final ECO round
  judged the nets that it creates with no wire at all (OpenROAD's EST-0027), and put a BUFx2 on a 132 um net.
  Fixed at the cause by `bcb24fc` (wires over 80 um are buffered at placement and global route) and `6bc6699`
  (ECO nets get a placement wire estimate). Run top 19 met the slew limit with the first of them; the flow as
  now committed has not run end to end, and its first whole run is the next run of record.
- Run top 19 took 31 minutes at global route (14 in run top 18), of which 27 in the long-wire and timing
  repair, which puts a whole `make signoff` near the six-hour aim.
- The tile's own sign-off times its inputs from a BUFx4 at an ideal edge, not at the 320 ps that the top may
  deliver; the views cover the top's side (`runs/tile_pin_slew.rst`).
- The top's tree is balanced at SS alone and carries 11,663 hold buffers in run top 18 (9,322 after the tree,
  685 at global route, 608 in the ECO; 12,264 in run top 19); the plan's saving (review row R10) is not met in effect
  (`runs/top_route_6.rst`). No new tree was tried after runs top 12 to 14. Run top 20 needed 12,561 after the
  tree and 1,021 at global route, 7,400 of the tree's on scan links of the spine units (`runs/rebuild.rst`).
- CI: `.ci/run` on `1d15a0f` in a clean clone with an empty `HOME` passed in 39.5 minutes, set by its layout
  stream (`runs/ci.rst`), against an aim of 20. It passed in 29.2 minutes on commit `fe86644`. On `cccc0be` (26.6 minutes) the mutant
  check's two proof sessions of the whole top set it; the parts of the later run were not timed (`runs/ci.rst`).
- Mutants with no test: the tile's six and the top's seven of the run of record (top 12 first survived there).
  Three are proved equivalent at their level's ports: tile 23 and top 18 by `make equivalence`
  (`tests/equivalence/README.rst`), and top 12 by the mutant check's own proof in run top 19. For the other ten,
  `runs/signoff.rst` gives the reason why no port shows them, from the RTL and from traces, not from a proof.

## Using the repository

You need the tools of the chip design machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, Verilator, OpenROAD, Python 3 and the project's sign-off command
`signoff`, which judges every level and is not part of this repository.

The test command is

    make ci

which runs the model's self-test, the bench on the RTL for both levels, coverage, the mutants, the flows of
both levels through placement with their floorplan and scan checks, and `signoff run --early` on both levels.
It runs three streams side by side: the function checks and the mutants on cores 0 to 6, and the layout part
on cores 7 to 14. Run one after the other, the same work took 73 minutes in the last recorded CI run; in
streams it passed in 25.6 minutes in a clean clone here (`runs/ci.rst`). `.ci/run` calls it.

| Target | What it does |
|---|---|
| `make model` | self-test of the reference model against the committed vectors |
| `make vectors` | writes `tests/cases/*.hex` from `model/gen_vectors.py` |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make coverage`, `make mutants` | the coverage and mutant checks on the top bench |
| `make equivalence` | Yosys proofs that surviving mutants change no port (`tests/equivalence/README.rst`), outside CI |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` | tile flow stages in `build/bc7e_tile` |
| `make top-place`, `top-cts`, `top-grt`, `top-route` | top flow stages in `build/bc7e_top`; synthesis and placement take the placed tile's views, the later stages those of `TILE_VIEW_STAGE` (`final` takes the routed tile's); `make top-final` finishes the first route for a look, and `make signoff` does not call it |
| `make top-eco` | the routed top's ECO: sign-off's SS and FF extraction of the first route, clock drivers made stronger where their nets are slow, slew, setup and hold repair and legalization; it writes the placement as `5_4_eco.odb` and routes nothing |
| `make top-reroute`, `make top-final-eco` | the ECO's placement routed once from the start in `build/bc7e_top_final`, then a round on sign-off's extraction that repairs slew, setup by resizing and hold, and where it changed a cell routes every net again on the kept global routes, and the final stage; sign-off, the reports and the hand-off read that folder |
| `make top-clock-fit` | clock arrivals of the routed top from sign-off's extraction against the placement estimate (`scripts/reports/clock_arrivals.tcl`, `clock_fit.py`) |
| `make tile-checks`, `top-checks` | floorplan, scan and SLVT checks on the placed levels |
| `make reports` | fanout, refit stage-balance, SLVT, floorplan and routed-wire reports on the routed levels |
| `make flat-timing` | flat timing of the routed top with every tile flat, at SS and FF in both modes, on sign-off's extraction of each level |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, sign-off's SPEF for each corner, SDC for `func` and `shift` at each corner, the fanout and stage-balance reports and a README for each level in `build/handoff`, from the existing databases and sign-off runs; builds no flow stage |
| `make handoff-check` | reads the hand-off views back: LEF and Liberty in OpenROAD through a one-instance wrapper, GDS in KLayout |
| `make handoff-check-test` | runs the same check on a tile LEF with one pin renamed, which must fail |
| `make signoff` | rebuilds both levels to GDS and runs `signoff --record` at both levels with the project's scripts (reports, flat timing, four-state reset and scan shift); the top is placed while the tile is routed, and laid out while the tile is signed off; the top's sign-off runs at `-j 6` with the project's scripts beside it; it fails when any sign-off run or script fails; outside CI |
| `scripts/stage_report.py build` | the start, end and elapsed time of each stage of `make signoff` (`build/stage_times.tsv`) and of each flow step |

The sign-off command `signoff` is a tool that the project needs and does not contain. Only its
`SIGNOFF PASS` counts as signed off.

`build/` is a plain folder in a fresh checkout. On a development machine you can make it a link to a cache.
The flow redoes a stage when a source is newer than its result. Each top-level `make` first gives every source
whose content is unchanged the date that it had at the last call (`scripts/keep_dates.py`, which records them
in `build/source_dates.json`), so a checkout or an undone edit redoes no stage. To redo a stage, delete its
result. A level's whole sign-off run is made again only when it did not end in `SIGNOFF PASS` or the content of
one of its inputs changed (`scripts/signoff_stamp.py`), so `make signoff`, stopped at any point, goes on from
the last stage that ended. The top's sign-off runs under `scripts/oom_guard.py`, which makes the kernel stop
the run's helpers before the sign-off process itself when memory runs out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file, with the shared package `bc7e_pkg` |
| `tb/` | the top-level testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model, a BC7 decoder, the vector generator and its self-test |
| `tests/cases/` | generated test vectors, and the SDC lines of a planted flat-timing fault |
| `tests/faults/` | generators that plant a fault in a copy of the build for each of the project's own layout and netlist checks (`[[fault]]` entries in `signoff/`, record in `runs/faults.rst`) |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels, and shared flow scripts |
| `scripts/` | the project's own checks and reports: floorplan, fanout, stage balance, routed wires, flat timing, scan shift and four-state simulation |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface guide and design review |
| `runs/` | run table, run records and layout pictures |
