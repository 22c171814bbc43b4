# Songkhla-BC7E

Songkhla-BC7E is the BC7 texture encoder of a runtime compressor. It takes 4x4 RGBA8 blocks on a 256-bit
AXI4-Stream, tries each block as twelve mode 4 and mode 5 candidates with a least-squares refit, and returns
the best 128-bit BC7 block of each in input order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.064 GHz
(939.8 ps) as two levels: a tile (`bc7e_tile`) that encodes one block at a time and is placed eight times, and
a top (`bc7e_top`) with the stream interfaces, six 256x128 SRAMs, the feeder, the collector and the AXI4-Lite
registers. `LANES` is 1, so the array encodes a block every 48 cycles.

![Routed tile](runs/bc7e_tile_route.png)

The picture shows the routed tile of run "tile 8" in `runs/runs.rst`, with its pins on the south (spine)
edge. `runs/bc7e_top_route.png` shows the final top (run "top 11" after its slew round), under its M8 and M9
mesh.

## Status

Both levels are signed off. The figures below come from the flow of commit `1346032` (RTL of `aba7718`) and
the project's scripts of commit `f931695`, and are recorded run by run in `runs/`. The bench gained checks in
commits `a6151e5` and `042417f`, after the whole runs of record, to catch three surviving mutants (blocks of two
tiles that finish together leave back to back, each block leaves one round of the tiles after the block eight
places earlier, and refit endpoints just below a rounding step). The checks that read the bench (bench,
coverage, gate-level bench and mutants) passed again on the same databases of both levels (`runs/signoff.rst`,
last section).

The tile (run "tile 8", synthesized without Booth recoding, 131.76 um square) is `SIGNOFF PASS`: its whole
sign-off run, both modes, passed 26 checks (`runs/signoff.rst`). Its scan shift simulation, four-state reset
simulation and the project's reports pass on the same netlist.

The RTL is frozen at commit `aba7718` (`runs/rtl_freeze.rst`, with the outlines of both levels as built: tile
131.76 x 131.76 um, top 695 x 400 um).

The top of record is run "top 11" (`runs/top_route_5.rst`): routed on the tile 8 views, repaired in one ECO
round on sign-off's extraction, routed again from the start on the ECO's placement (the round's own incremental
routing stalled at 2,928 violations), and then repaired for slew alone in a last round (`make top-final-eco`: 4
buffers, 5 drivers made stronger, 8 nets routed again, 0 routing violations). Its whole sign-off run, both
modes, is `SIGNOFF PASS, 29 checks` (`runs/signoff.rst`). On the same database the project's flat timing, scan shift
simulation, four-state reset simulation and reports pass.

`make signoff` in a clean checkout rebuilt the tile bit for bit (databases, netlist and DEF by SHA-1, GDS by
geometry) and signed it off again, and built the top identically through its first route and its ECO round's
repair before it was stopped (`runs/rebuild.rst`).

Three runs on top 11's placement tried to cure the cause of its many hold buffers, a tree balanced on a clock
wire estimate that sign-off's extraction does not bear out (`runs/top_route_6.rst`). None of them was routed,
and their settings are committed but off.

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
| Top max slew and capacitance at SS | 320 ps, 23.04 fF | pass (352.7 ps on 8 pins before the slew round) | top 11 after its slew round |
| Top IR drop, static | at most 2% | passes | top 11 after its slew round |
| Top DRC | no class beyond a stock block's | passes (560 of 2,800 windows drawn) | top 11 after its slew round |
| Top LVS, routing check, gate-level bench | clean, every run | pass, 24 of 24 | top 11 after its slew round (gate-level bench again at `042417f`) |
| Control outputs after reset | never unknown | passes at both levels | tile 8, top 11 after its slew round, `make reset-x` |
| Top fanout, SLVT, routed wires, floorplan | at most 24 loads, at most 32%, no signal below M6 over a tile | 5 loads, 8.1%, 0 shapes, floorplan passes | top 11 after its slew round, `make top-reports` |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | met: setup +9.9 ps, hold +1.9 ps | top 11 after its slew round, `make flat-timing` |
| Scan shift through every chain, both levels | no broken chain | 2 of 2 tile chains, 10 of 10 top chains | tile 8, top 11 after its slew round, `make scan-shift` |
| Sign-off at both levels | SIGNOFF PASS | tile `SIGNOFF PASS`; top `SIGNOFF PASS, 29 checks` | tile 8, top 11 after its slew round |

Open items stand in the run records; `signoff/pending` is empty. Still open:

- CI took 73 minutes on its last recorded run, against an aim of 20. It now runs in three streams, and a whole
  `.ci/run` in a clean clone on a quiet machine passed in 25.6 minutes. The mutant check sets that time: its
  two proof sessions of the whole top take the first 14 minutes of its 25.6 (`runs/ci.rst`).
- `make signoff` from a clean checkout rebuilt the tile bit for bit and signed it off (`SIGNOFF PASS`), and
  rebuilt the top identically through its first detailed route and its ECO round's repair; it has not been
  seen to run through the top's second route, slew round and sign-off (`runs/rebuild.rst`). The ECO round's
  incremental detailed route takes about two hours, and `make top-reroute` throws its wires away.
- The top's tree is balanced at SS alone and carries about 9,000 hold buffers (`runs/top_route_6.rst`).
- Flat hold at FF is +1.9 ps, where the view-based run reads +7.2 ps, so the tiles' inputs have little margin.
- Twelve mutants, six at each level, survive with no test. Two of them (tile 23, top 18) are proved
  equivalent at their level's ports by `make equivalence` (`tests/equivalence/README.rst`). For the other ten,
  `runs/signoff.rst` gives the reason why no port shows them, from the RTL and from traces, not from a proof.
- On a 47 GB machine a whole top sign-off run needs `-j 2` and nothing heavy beside it, and even then the
  kernel stopped one mutant proof (`runs/signoff.rst`).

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
| `make top-reroute`, `make top-final-eco` | the ECO's placement routed once from the start in `build/bc7e_top_final`, then a round on sign-off's extraction that repairs slew alone and routes only what it changed, and the final stage; sign-off, the reports and the hand-off read that folder |
| `make top-clock-fit` | clock arrivals of the routed top from sign-off's extraction against the placement estimate (`scripts/reports/clock_arrivals.tcl`, `clock_fit.py`) |
| `make tile-checks`, `top-checks` | floorplan, scan and SLVT checks on the placed levels |
| `make reports` | fanout, refit stage-balance, SLVT, floorplan and routed-wire reports on the routed levels |
| `make flat-timing` | flat timing of the routed top with every tile flat, at SS and FF in both modes, on sign-off's extraction of each level |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, sign-off's SPEF for each corner, SDC for `func` and `shift` at each corner, the fanout and stage-balance reports and a README for each level in `build/handoff`, from the existing databases and sign-off runs; builds no flow stage |
| `make handoff-check` | reads the hand-off views back: LEF and Liberty in OpenROAD through a one-instance wrapper, GDS in KLayout |
| `make handoff-check-test` | runs the same check on a tile LEF with one pin renamed, which must fail |
| `make signoff` | rebuilds both levels to GDS and runs `signoff --record` at both levels with the project's scripts (reports, flat timing, four-state reset and scan shift); the top is placed while the tile is routed, and laid out while the tile is signed off; hours, outside CI |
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
