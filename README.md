# Songkhla-BC7E

Songkhla-BC7E is the BC7 texture encoder of a runtime compressor. It takes 4x4 RGBA8 blocks on a 256-bit
AXI4-Stream, tries each block as twelve mode 4 and mode 5 candidates with a least-squares refit, and returns
the best 128-bit BC7 block of each in input order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.064 GHz
(939.8 ps) as two levels: a tile (`bc7e_tile`) that encodes one block at a time and is placed eight times, and
a top (`bc7e_top`) with the stream interfaces, six 256x128 SRAMs, the feeder, the collector and the AXI4-Lite
registers. `LANES` is 1, so the array encodes a block every 48 cycles.

![Routed tile](runs/bc7e_tile_route.png)

The picture shows the routed tile of run "tile 8" in `runs/runs.rst`, with its pins on the south (spine)
edge. `runs/bc7e_top_route.png` shows the signed-off top of run "top 21" under its M8 and M9 mesh (made by
`flow/bc7e_top/picture.tcl`, the script of `make top-picture`).

## Status

Signed off at both levels on commit `27c253b`, in a resumed build: `SIGNOFF PASS bc7e_tile` (26 checks, run
"tile 11") and `SIGNOFF PASS bc7e_top` (28 checks, run "top 21"), and every project script passed on the same
databases (`runs/rebuild.rst`, "Run top 21"). The sign-off stamps of both levels still stand at `3c8d6a3`
(`scripts/signoff_stamp.py check` on run top 21's build). Since `27c253b` the hand-off views, the documents,
the stamp script and the flow's scripts have changed; the flow's change is the scan inputs' own hold margin,
off in `config.mk`, and with it off the ECO stage on run top 21's first route wrote a database byte for byte
equal to that run's (`runs/top_route_7.rst`). The design counts as signed off by one
`make signoff` run; this one was not from a clean checkout: it took run top 20's `build/` from a clone of
`ddae047`, whose layout inputs differ from `27c253b` only in the ECO's script and the top's `config.mk`, so the
tile and the top up to its first route were kept, and the ECO, both later routes, the final stage and both
sign-offs ran again. A clean `make signoff` of this commit has not been run. `make handoff` and
`make handoff-check` pass on the same databases at `d976933`, whose top models read the top's own SDC at each
sign-off corner (`runs/handoff.rst`).

Three changes since the previous run of record (`fe86644`, runs tile 10 and top 18) are in this result:

- The readies `s_axis_tready`, `s_axil_awready`, `s_axil_wready` and `s_axil_arready` are gated by their
  reset synchronizer (`9b9a409`), so no port accepts a transfer at edge 2 of a reset, when the logic behind it
  is already in reset. The bench's reset runs check it and failed on the earlier RTL (`runs/rtl_freeze.rst`).
- The typical-only SRAM is derated by the spread of the kit's own cells between corners: delays 1.55 late at SS
  and 0.70 early at FF, and 10% the other way, with its checks raised by the corner's late factor
  (`constraints/`, `scripts/sram_derate.py`). It was 10% each way. The flow checks SRAM hold at 1.10 up to the
  first route and at 1.55 at both corners in its ECO rounds (`27c253b`); on the signed-off top the worst SRAM
  input has +68.6 ps of hold at SS and +39.2 ps at FF (one-corner sessions on sign-off's extraction, not
  sign-off's own report).
- `make signoff` fails when the tile's sign-off or any of the tile's scripts fails. The whole command, run on
  `d8a262b` with an SLVT limit of 0% planted for the tile and run top 21's build, ended with "exit status of the
  tile's sign-off and scripts 2, top layout 0, top sign-off 0" and failed, and every top script passed in it
  (`runs/faults.rst`).

The figures in the table below are from runs tile 10 (tile 11 gave the same sign-off figures) and top 21 unless
a row names another run.

The RTL was frozen at commit `aba7718` and changed once after, at `9b9a409` (`runs/rtl_freeze.rst`, with the outlines of both levels as built: tile
131.76 x 131.76 um, top 695 x 400 um, the die area goals of the specification).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_block * LANES` | at most 48 | 48 (48 cycles per block, `LANES` 1) | bench `test=workload`, tile 10 and top 21 sign-off runs |
| Bench on RTL, both levels | every run passes | 16 of 16 top runs, 15 of 15 tile runs, with the reset handshake checks | tile 11; `make bench` on `9b9a409` |
| Coverage, lines and branches | at least 90% | passes at both levels (top: lines 100%, branches 99.7%) | tile 10 and top 21 sign-off runs |
| Mutants caught, tile | at least 85%, 70% in control | 90% (27 of 30), 85% (17 of 20), 6 survivors listed in `runs/signoff.rst`, of which 23 is proved equivalent | tile 10; `make equivalence` |
| Mutants caught, top | at least 85%, 70% in control | 86.7% (26 of 30), 85% (17 of 20); 7 survivors (9, 12, 16, 18, 90, 102, 108), as in run top 18. The kernel stopped one of the check's proof sessions (out of memory, as `scripts/oom_guard.py` intends) and the other ran over its time, so no survivor was tried for equivalence there; 12 is proved equivalent by the check's own proof in run top 19 (90% of all, 27 of 30, and 85% of control there; `runs/signoff.rst`), and 18 by `make equivalence` | top 21, top 19; `make equivalence` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; with `--release` 28 checks | tile 10; tile 11 (26 checks, same figures) |
| Tile setup and hold at SS, TT and FF, routed | no violation | met, 20.3 ps setup, 8.2 ps hold | tile 10 |
| Tile cells | at most 72,000 (1.5 x 48,000) | passes (73,582 synthesized; sign-off's count is under the limit) | tile 10 |
| Tile IR drop, DRC, LVS, gate-level bench | at most 1%, clean, clean, every run | 0.27%, pass, pass, 24 of 24 | tile 10 |
| Refit latency | at most 16 cycles | 16 (tile assertion in every bench run) | bench |
| Tile fanout, feeder bus and steering | at most 24 loads | 8 and 17 | tile 10, `scripts/reports/fanout.tcl` |
| Refit stage balance | 55% to 95% of the period | 67.5% to 89.7% | tile 10, `scripts/reports/stage_balance.tcl` |
| Tile SLVT share | at most 32% | 19.6% | tile 10, `flow/scripts/slvt_share.tcl` |
| Top setup at SS, TT and FF, routed | no violation | met, +13.8 ps at SS (`u_collector/drain_pointer[1]` to `head_last_q`), +137.5 at TT, +187.7 at FF | top 21 |
| Top hold at SS, TT and FF, routed | no violation | met, +9.5 ps at FF, +28.9 at SS, +19.6 at TT; SRAM inputs +68.6 ps at SS and +39.2 at FF (one-corner probe sessions, `runs/rebuild.rst`) | top 21 |
| Top port skew at SS, clock pin slew at TT | at most 47 ps, 60 ps | pass: port skew 41.2 ps, clock pin slew 53.9 ps (`u_feeder/quad_bounds_q[12]/CLK`; 33.4 ps in run top 18) | top 21 |
| Top max slew and capacitance at SS | 320 ps, 23.04 fF | pass: worst slew 264.3 ps at SS, 0 pins over at any corner; worst capacitance 16.0 fF (at FF) | top 21 |
| Top IR drop, static | at most 2% | 1.57% (11.0 mV, VSS), VDD 1.26% | top 21 |
| Top DRC | no class beyond a stock block's | passes (560 of 2,800 windows drawn) | top 21 |
| Top LVS, routing check, gate-level bench | clean, every run | pass, pass (0 router violations, 0 opens, 0 shorts), 24 of 24 | top 21 |
| Control outputs after reset | never unknown | passes at both levels (0 unknown samples) | tile 11, top 21, `make reset-x` |
| Top fanout, SLVT, routed wires, floorplan | at most 24 loads, at most 32%, no signal below M6 over a tile | 5 loads, 6.7%, 0 shapes, floorplan passes | top 21, `make top-reports` |
| Flat timing across the hierarchy, SS and FF, both modes, with slew | no violation | passes in both modes at both corners: setup +13.8 ps at SS, hold +8.2 ps at FF, 0 slew misses; into the tiles +15.4 ps setup at SS and +18.2 ps hold at FF | top 21, `make flat-timing` |
| Scan shift through every chain, both levels | no broken chain | 2 of 2 tile chains, 10 of 10 top chains | tile 11, top 21, `make scan-shift` |
| Sign-off at both levels | SIGNOFF PASS | tile `SIGNOFF PASS, 26 checks`; top `SIGNOFF PASS, 28 checks` | tile 11, top 21 |

Open items stand in the run records. `signoff/pending` is empty: no sign-off check of a whole run has failed on
a limit that misstates the specification, and the last whole runs of both levels pass. Still open:

- The sign-off of record is a resumed build (above). A `make signoff` from a clean checkout of this commit has
  not been run; the last clean one took 6 hours 10 minutes (`fe86644`). The top's layout took longer in runs
  top 20 and 21 (first route 73.3 min, second route 55.1 min, final round 60.9 min, against 47.0, 37.4 and 33.0
  in run top 17), which would put a clean run near 7 hours.
- The stamps of runs tile 11 and top 21 were written by the earlier `scripts/signoff_stamp.py`, which took the
  digest at the end of a run (in run top 21, 10 s before the next commit was pulled into the clone). The script
  now records the inputs at the run's start and stamps no run whose inputs changed meanwhile
  (`runs/faults.rst`, "Sign-off stamp taken at the run's start"); no whole sign-off run has been stamped by it.
- The tile's own sign-off times its inputs from a BUFx4 at an ideal edge, not at the 320 ps that the top may
  deliver; the views cover the top's side (`runs/tile_pin_slew.rst`).
- Hold buffers: the signed-off top carries 16,114 (12,561 after the tree, 1,021 at global route, 2,532 in the
  ECOs), against 11,663 in run top 18; 7,513 of the tree's lie on the way to scan inputs of the spine units. The
  plan's saving (review row R10) is not met (`runs/top_route_6.rst`). Run top 22 (`runs/top_route_7.rst`)
  repaired the scan inputs to a hold margin of 10 ps and every other endpoint to 25 ps, with the chains run one
  clock leaf at a time: 7,001 hold buffers after the tree and 10,086 in the final database (12,561 and 16,114 in
  runs top 20 and 21), and the top took 2 h 42 min from the first route to the GDS against 3 h 34 min.
  Sign-off's timing checks alone on its final database pass hold at every corner (+9.3 ps at FF) but fail
  setup by 2.7 ps at SS (run top 21's worst path) and port skew by 0.3 ps (47.3 against 47); it was not
  repaired and has no whole sign-off run, so the settings (`SCAN_HOLD_MARGIN_PS`, `SCAN_REORDER`) are off in
  `flow/bc7e_top/config.mk`.
- Margins of the signed-off top that are small: setup +13.8 ps at SS, hold +9.5 ps at FF, port skew 41.2 ps
  against 47, clock pin slew 53.9 ps against 60 (33.4 ps in run top 18). That pin is one of nine flops of
  `u_feeder/quad_clk` behind the leaf buffer `clkbuf_4_2_0_u_feeder/quad_clk` (BUFx12f), which the tree placed
  30 to 34 um from them: 10.9 ps at its output, 52 to 54 ps at the flops over 9.7 fF of wire (a session at TT
  on sign-off's extraction). No ECO moved or resized it.
- CI: `.ci/run` on `3c8d6a3` in a clean clone with an empty `HOME` passed in 26.1 minutes (36.9 on `bca989f`),
  set by its layout stream (tile placement 14.0 minutes; `runs/ci.rst`), against an aim of 20.
- Mutants with no test: the tile's six and the top's seven. Three are proved equivalent at their level's ports:
  tile 23 and top 18 by `make equivalence` (`tests/equivalence/README.rst`), and top 12 by the mutant check's own
  proof in run top 19. For the other ten, `runs/signoff.rst` gives the reason why no port shows them, from the
  RTL and from traces, not from a proof.

## Using the repository

You need the tools of the chip design machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, Verilator, OpenROAD, Python 3 and the project's sign-off command
`signoff`, which judges every level and is not part of this repository.

The test command is

    make ci

which runs the model's self-test, the sign-off stamp's test, the bench on the RTL for both levels, coverage, the mutants, the flows of
both levels through placement with their floorplan and scan checks, and `signoff run --early` on both levels.
It runs three streams side by side: the function checks and the mutants on cores 0 to 6, and the layout part
on cores 7 to 14. In streams it passed in 26.1 minutes in a clean clone with an empty `HOME` on `3c8d6a3`
(`runs/ci.rst`). `.ci/run` calls it.

| Target | What it does |
|---|---|
| `make model` | self-test of the reference model against the committed vectors |
| `make vectors` | writes `tests/cases/*.hex` from `model/gen_vectors.py` |
| `make stamp-test` | six played sign-off runs on a small project in a temporary folder, which `scripts/signoff_stamp.py` must stamp or refuse as stated |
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
