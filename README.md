# Songkhla-BC7E

Songkhla-BC7E is the BC7 texture encoder of a runtime compressor. It takes 4x4 RGBA8 blocks on a 256-bit
AXI4-Stream, tries each block as twelve mode 4 and mode 5 candidates with a least-squares refit, and returns
the best 128-bit BC7 block of each in input order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.064 GHz
(939.8 ps) as two levels: a tile (`bc7e_tile`) that encodes one block at a time and is placed eight times, and
a top (`bc7e_top`) with the stream interfaces, six 256x128 SRAMs, the feeder, the collector and the AXI4-Lite
registers. `LANES` is 1, so the array encodes a block every 48 cycles.

![Routed tile](runs/bc7e_tile_route.png)

The picture shows the routed tile of run "tile 8" in `runs/runs.rst`, with its pins on the south (spine)
edge. `runs/bc7e_top_route.png` shows the top of run "top 17", which is not signed off, under its M8 and M9
mesh.

## Status

Not signed off as a whole. The design counts as signed off when one `make signoff` run from a clean checkout
gives `SIGNOFF PASS` at both levels and the project's scripts pass on the same databases. That has not happened.

- Tile: the clean rebuild of commit `b7c87ec` (run "tile 9", `runs/rebuild.rst`) gave `SIGNOFF PASS, 26 checks`
  with `--record`, figures identical to run "tile 8", and every project script passed. Its release run passed 28
  checks, the six planted faults of the tile's own checks among them (`runs/release.rst`).
- Top: flat timing of the rebuilt top found 729 pins over the 320 ps slew limit at SS, nearly all of them the first
  cell behind a tile input at the end of a long feeder net (up to 940 ps). The tile views had no slew limit on
  their inputs and gave setup at an ideal edge, so neither level's sign-off saw them (`runs/tile_pin_slew.rst`).
  Every earlier top, run "top 11" with its whole `SIGNOFF PASS` among them, was built and judged on such views.
  The views now carry the limit and tabulate setup and hold over the pin's slew, and flat timing fails on any
  slew miss.
- Run "top 17" is the top rebuilt on those views, on the tile of run tile 9, in a clone of commit `f8f9c1b`
  with later flow commits pulled in (`runs/rebuild.rst`). Its whole sign-off run at `-j 6` failed the electrical
  check on 2 pins over the slew limit (334.4 and 332.1 ps), which the last ECO round's route of every net had
  moved over. Setup (+1.5 ps at SS) and hold (+11.5 ps at FF) pass, and so do LVS, IR drop, the routing check,
  the gate-level bench, the mutants and DRC (`SIGNOFF FAIL`, 27 checks passed). The run took 83 minutes. Flat timing agrees: 2 slew misses at SS, none at FF, and hold
  across the tile boundary at FF within 4.6 ps of the view-based top, both positive. Commits `40d3d48` and
  `028bd62` make that round repair slew to 15% under the limit and setup to 20 ps, which has not been run.

A clean `make signoff` of the present flow should reach the top's GDS in about 3 hours 45 minutes (tile 64
minutes, top 156 minutes after it in run top 17) and end about 85 minutes later, as the top's whole sign-off of
run top 17 did at `-j 6`. That is within the aim of six hours but has not been run. The top's scan shift
simulation of run top 17 had not ended when that run was stopped.

The figures in the table below are from runs tile 8 and top 11 unless a row names another run; tile 9 gave the
same sign-off figures as tile 8. Top 11's figures rest on tile views without input slew limits.

The RTL is frozen at commit `aba7718` (`runs/rtl_freeze.rst`, with the outlines of both levels as built: tile
131.76 x 131.76 um, top 695 x 400 um, the die area goals of the specification).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_block * LANES` | at most 48 | 48 (48 cycles per block, `LANES` 1) | bench `test=workload` |
| Bench on RTL, both levels | every run passes | 16 of 16 top runs, 15 of 15 tile runs | top 11 and tile 8, function checks of `042417f` |
| Coverage, lines and branches | at least 90% | passes at both levels | tile 8 and top 11 sign-off runs |
| Mutants caught, tile | at least 85%, 70% in control | 90% (27 of 30), 85% (17 of 20), 6 survivors listed in `runs/signoff.rst`, of which 23 is proved equivalent | tile 8, function checks of `042417f`; `make equivalence` |
| Mutants caught, top | at least 85%, 70% in control | 90% (27 of 30), 85% (17 of 20), 6 survivors listed in `runs/signoff.rst`, of which 18 is proved equivalent | top 11, function checks of `042417f`; `make equivalence` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile 8 |
| Tile setup and hold at SS, TT and FF, routed | no violation | met, 20.3 ps setup, 8.2 ps hold | tile 8 |
| Tile cells | at most 72,000 (1.5 x 48,000) | passes (73,582 synthesized; sign-off's count is under the limit) | tile 8 |
| Tile IR drop, DRC, LVS, gate-level bench | at most 1%, clean, clean, every run | pass, 24 of 24 | tile 8 (gate-level bench again at `042417f`) |
| Refit latency | at most 16 cycles | 16 (tile assertion in every bench run) | bench |
| Tile fanout, feeder bus and steering | at most 24 loads | 8 and 17 | tile 8, `scripts/reports/fanout.tcl` |
| Refit stage balance | 55% to 95% of the period | 67.5% to 89.7% | tile 8, `scripts/reports/stage_balance.tcl` |
| Tile SLVT share | at most 32% | 19.6% | tile 8, `flow/scripts/slvt_share.tcl` |
| Top setup at SS, TT and FF, routed | no violation | met, +41.3 ps | top 11 after its slew round |
| Top hold at SS, TT and FF, routed | no violation | met, +7.2 ps | top 11 after its slew round |
| Top port skew at SS, clock pin slew at TT | at most 47 ps, 60 ps | pass | top 11 after its slew round |
| Top max slew and capacitance at SS | 320 ps, 23.04 fF | pass on the top's own pins; the tile inputs were not checked, and flat timing of a top of the same flow found 729 over the limit | top 11 after its slew round; top 15 (`runs/tile_pin_slew.rst`) |
| Top IR drop, static | at most 2% | passes | top 11 after its slew round |
| Top DRC | no class beyond a stock block's | passes (560 of 2,800 windows drawn) | top 11 after its slew round |
| Top LVS, routing check, gate-level bench | clean, every run | pass, 24 of 24 | top 11 after its slew round (gate-level bench again at `042417f`) |
| Control outputs after reset | never unknown | passes at both levels | tile 8, top 11 after its slew round, `make reset-x` |
| Top fanout, SLVT, routed wires, floorplan | at most 24 loads, at most 32%, no signal below M6 over a tile | 5 loads, 8.1%, 0 shapes, floorplan passes | top 11 after its slew round, `make top-reports` |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | met: setup +9.9 ps, hold +1.9 ps, with no slew check at the time | top 11 after its slew round, `make flat-timing` |
| Scan shift through every chain, both levels | no broken chain | 2 of 2 tile chains, 10 of 10 top chains | tile 8, top 11 after its slew round, `make scan-shift` |
| Sign-off at both levels | SIGNOFF PASS | tile `SIGNOFF PASS`; top `SIGNOFF PASS, 29 checks` | tile 8, top 11 after its slew round |

Open items stand in the run records; `signoff/pending` is empty, since no sign-off check of a whole run has failed
on a limit that misstates the specification. Still open:

- The design is not signed off by one clean run. Release 1.0 is complete for the tile only (`runs/release.rst`).
- No top built on views with input slew limits has a whole `SIGNOFF PASS` yet (run top 17 above).
- The final ECO round's setup and hold repair (commit `40d3d48`) has not been seen to run.
- The tile's own sign-off times its inputs from a BUFx4 at an ideal edge, not at the 320 ps that the top may
  deliver; the views cover the top's side (`runs/tile_pin_slew.rst`).
- The top's tree is balanced at SS alone and carries 11,663 hold buffers in run top 17 (9,322 after the tree,
  685 at global route, 608 in the ECO); the plan's saving (review row R10) is not met in effect
  (`runs/top_route_6.rst`). No new tree was tried after runs top 12 to 14.
- CI passed in 26.6 minutes on commit `cccc0be`, against an aim of 20. The mutant check's two proof sessions of the
  whole top set it, and seven jobs for its mutant runs did not cure it (`runs/ci.rst`).
- Twelve mutants, six at each level, survive with no test. Two of them (tile 23, top 18) are proved
  equivalent at their level's ports by `make equivalence` (`tests/equivalence/README.rst`). For the other ten,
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
| `make signoff` | rebuilds both levels to GDS and runs `signoff --record` at both levels with the project's scripts (reports, flat timing, four-state reset and scan shift); the top is placed while the tile is routed, and laid out while the tile is signed off; the top's sign-off runs at `-j 6` with the project's scripts beside it; outside CI |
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
