==========
CI runtime
==========

``make ci`` ran its parts one after the other until commit ``c477077``: the model, the benches and coverage,
then the mutants at ``-j 2``, then the flows of both levels through placement with their checks and early
sign-off. The last landing's CI run passed in 4,380 s (73 minutes) against an aim of 20 minutes.

Where the time went
-------------------

The parts were timed alone in clean clones of commit ``c477077`` on this machine, while ``make signoff`` ran
beside them on other cores.

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Time
   * - ``make model``, ``make bench`` (both levels), ``make coverage``
     - 0 to 6
     - 6 s, 99 s, 49 s
   * - ``signoff run signoff/bc7e_top.toml --only mutants -j 5``
     - 0 to 6
     - 1,448 s
   * - ``make ci-layout-side`` (tile and top through placement, checks, early sign-off)
     - 0 to 6
     - 1,704 s

The mutant check opens two Yosys sessions of the whole top (``proof.json`` and ``spread.json``) at its start,
whatever ``-j`` is. They held 19 to 20 GB for 15 minutes and 17 to 18 GB for 10. At ``-j 2`` they took both
job slots, so the bench build and every mutant run waited behind them. At ``-j 5`` the bench build (28 s of
Verilator, 30 s of compilation) and the baseline runs finished within two minutes, the 51 mutant runs took five
minutes once the longer session had ended, and the survivors' proofs three more. The machine's memory in use
peaked at 40.7 GB, with the tile flow of ``make signoff`` beside the check.

Change
------

``make ci`` now runs three streams side by side. Cores 0 to 6 take the model, the benches and coverage, and
beside them the mutants at ``-j 5``, and cores 7 to 14 take the flows and the early sign-off runs. The flow keeps its thread
count (``NUM_CORES`` 8 for the tile, 7 for the top), so its results do not change with the cores it is pinned
to. The layout stream's time above was taken on seven cores for the tile's eight threads; on its own eight
cores it took under 23 minutes (below).

Whole command
-------------

``.ci/run`` in a clean clone of commit ``ae263ce``, with an empty ``HOME``, passed in 1,367 s (22.8 minutes).
The layout stream ended last. For its first 11 minutes ``make signoff``, stopped then, was still routing the top
on cores 7 to 14 with 22 GB, memory in use peaked at 43.7 GB, and the kernel stopped the mutant check's longer
proof session (the check noted that its survivors were not tried for equivalence, and passed). The mutant check
therefore took 935 s instead of the 1,448 s it took alone. On a quiet machine the function stream should take
about 27 minutes (2.5 for the model, benches and coverage, 24 for the mutants), which then sets the CI's time.

A second ``.ci/run``, on commit ``41874fc`` with the mutants started at once beside the model, benches and
coverage, ran on a quiet machine and passed in 1,537 s (25.6 minutes). The mutant check set that time (1,534 s,
with both proof sessions completed), the layout stream ended after 21.5 minutes and the function stream after
2.3. Memory in use peaked at 39.9 GB.

CI on the committed state
-------------------------

The CI run on commit ``52686a8`` passed in 1,482 s (24.7 minutes), against the aim of 20.

Commit ``5047598`` then made one attempt at the mutant check's time that keeps every check: the mutant runs and
the survivors' proofs take all seven cores of the function stream (``MUTANT_JOBS = 7`` in ``make ci``, 5 before).
It can shorten only the part after the two proof sessions of the whole top, which take about 14 of the check's
25 minutes whatever ``-j`` is. No ``.ci/run`` was made on it here: a whole run needs about 40 GB, and the machine
was running the clean rebuild of ``runs/rebuild.rst`` (21 to 25 GB in each detailed route). The CI run on commit ``cccc0be``, which holds it, passed in 1,597 s (26.6 minutes), so seven jobs did not bring the
check under the aim. CI stays over its aim of 20 minutes, and the cause is unchanged: the mutant check's two proof
sessions of the whole top, which run for about 14 minutes before any mutant is tried.

The CI runs of the landings since then passed as well, the last one, on commit ``fe86644``, in 1,749 s (29.2
minutes). No ``.ci/run`` was timed here on that commit, so its parts were not measured. The mutant check and its
configuration have not changed since ``cccc0be``; the layout stream has, since the tile's views are now written
as five models a corner (``runs/tile_pin_slew.rst``), which took about 1.3 minutes a corner on the routed tile.
Which stream set the 29.2 minutes is therefore not known.

``.ci/run`` in a clean clone of commit ``1e39ab1``, with an empty ``HOME``, passed in 1,711 s (28.5 minutes) on
an otherwise idle machine, with the top's placement now buffering wires over 80 um. Its parts were not timed
one by one.

``.ci/run`` in a clean clone of commit ``1d15a0f``, with an empty ``HOME``, passed in 2,370 s (39.5 minutes),
from 03:35:40 to 04:15:10 UTC on 2026-12-27. The layout stream set that time: tile placement took 21.1 minutes
beside the mutant check (which passed in 1,017 s with the same seven survivors as before), then the placed
tile's views, and the top's synthesis, floorplan and placement 11.9 minutes. From 04:07 a sign-off timing run on
another clone shared cores 0 to 6, which the function stream had left by then. Why tile placement took 21.1
minutes here was not analysed; the flow and the tile did not change.

``.ci/run`` in a clean clone of commit ``bca989f``, with an empty ``HOME``, passed in 2,212 s (36.9 minutes),
from 09:43:19 to 10:20:11 UTC on 2026-12-27, on an otherwise idle machine. The layout stream set that time again:
tile placement took 19.4 minutes beside the mutant check (which passed in 1,009 s), and the top's synthesis to
placement ended at 10:17:52. The parts were not analysed further.

``.ci/run`` in a clean clone of commit ``3c8d6a3`` (which adds ``make stamp-test`` to the function stream), with
an empty ``HOME``, passed in 1,568 s (26.1 minutes), from 15:34:39 to 16:00:47 UTC on 2026-12-27, on an
otherwise idle machine. Tile placement took 14.0 minutes and the top's synthesis to placement 8.1 minutes; the
mutant check passed in 1,266 s with the same survivors, and its survivors were not tried for equivalence (its
proof session had not finished within the check's time). Why tile placement took 19.4 minutes in the run on
``bca989f`` and 14.0 here was not analysed.
