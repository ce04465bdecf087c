Latency cases in the sign-off benches
=====================================

latency-benches-1 brings the directed latency cases into the sign-off benches of branch
``ecortl``. On this branch's RTL, 18 of the 20 runs of ``make latency_cases`` meet their bounds,
and ``sparse_latency`` misses at both levels. Until now the sign-off command judged none of these
cases, and each bench already had its twelve runs. The change is commit 92b53f2, which touches
only the benches, the design files and the notes on the cases. The RTL is not changed.

Chained cases
-------------

Both benches now take ``+then=`` with a list of cases separated by commas. The bench resets the
design after each case and sends the next with the options of the run, so the bound is asserted
in every chained case unless the run itself holds egress back. The tile bench had no ``+then=``
before and gets the same sequence as the engine bench. The nine cases that meet their bounds are
placed behind five runs that assert the bound, with the same split at both levels:

.. list-table::
   :header-rows: 1

   * - sign-off run
     - chained cases
     - least margin of the run, tile (cycles)
     - least margin of the run, engine (cycles)
   * - ``+test=basic``
     - ``beat_latency``
     - 1
     - 0 (``basic`` itself)
   * - ``+test=rates``
     - ``beat_gap_latency``
     - 2
     - 2
   * - ``+test=groups``
     - ``paced_latency``, ``paced_plain_latency``, ``paced_date_latency``
     - 0
     - 0
   * - ``+test=dense``
     - ``dense_latency``, ``empty_latency``, behind ``leave_age`` at the engine
     - 0
     - 0
   * - ``+test=config``
     - ``short_date_latency``, ``mixed_date_latency``
     - 0 (``config`` itself)
     - 0 (``config`` itself)

``sparse_latency`` stays out of the sign-off runs and is run only by ``make latency_cases``, where
it is still a listed miss (24 cycles against 18 at the tile and 29 against 23 at the engine). The
workload run chains nothing, so ``bench_fields_per_cycle`` and ``bench_cycles`` come from the same
run as before.

Margin figure
-------------

Every run that asserts the bound on some slot prints ``FIGURE latency_margin N`` after its last
case. N is the least margin in cycles, the slot's bound with its allowance less its latency,
over the asserted slots of all the cases of that run. Runs with egress stalls, random credits or
random ``tready`` assert no bound and print no such line. The sign-off command takes the workload
run's line as ``bench_latency_margin`` and reports ``bench_min_latency_margin`` and
``bench_max_latency_margin`` over all the runs that print it, as it does for ``FIGURE cycles``.
``bench_min_latency_margin`` is therefore the one figure of each level that covers the chained
cases.

Bench runs
----------

Both levels were run from commit 92b53f2, started together, on a machine shared with other work
(load average about 12 on 15 cores during the second pair)::

   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   signoff run signoff/csv_engine.toml --only design,bench -j 3 --out build/signoff/bench_engine

Both passed ``design`` and ``bench``, every run with ``BENCH PASS``::

   PASS  bench        15 of 15 items passed, 34 s
   figures: bench_fields_per_cycle=3 bench_cycles=1436 bench_latency_margin=3
   PASS  bench        16 of 16 items passed, 83 s
   figures: bench_fields_per_cycle=24 bench_cycles=1514 bench_latency_margin=2

.. list-table::
   :header-rows: 1

   * - figure
     - tile before
     - tile after
     - engine before
     - engine after
   * - ``bench_fields_per_cycle`` (workload line)
     - 3.000000
     - 3.000000
     - 24.000000
     - 24.000000
   * - ``bench_cycles``
     - 1436
     - 1436
     - 1514
     - 1514
   * - ``bench_max_cycles``
     - 1436
     - 3613
     - 1756
     - 3647
   * - ``bench_latency_margin`` (workload run)
     - none
     - 3
     - none
     - 2
   * - ``bench_min_latency_margin``
     - none
     - 0
     - none
     - 0
   * - ``rtl_simulation_s``
     - 0.255
     - 0.340
     - 1.577
     - 2.305
   * - bench check time (s)
     - 26.2
     - 22.2
     - 66.0
     - 53.1

The "before" columns come from the same commands on commit 882828b, and the "after" columns from
the first pair of runs on the tree of commit 92b53f2, before its notes were edited. The load of
the machine was not controlled in either pair. The second pair on the
commit itself gave the same figures, with 33.5 s and 83.2 s for the bench checks and 0.542 s and
3.394 s of simulation under the heavier load. The bench check time is mostly the simulator's
build, so the chained cases add under a second of simulation at the engine and less at the
tile. The least margin of 0 cycles comes from ``paced_latency``, ``paced_date_latency``,
``empty_latency`` and ``config`` at both levels, and at the engine also from ``basic`` and
``mismatch``.

``make latency_cases`` with the benches of commit 92b53f2 (the simulator on 4 threads) gave the
figures of pacing-trials-3 case for case::

   latency: sparse_latency        csv_tile    24 against 18   over     beat 4
   latency: sparse_latency        csv_engine  29 against 23   over     beat 4
   latency: 20 runs, 18 within the bound, 2 over, 0 without a result

Bad input
---------

To see that each chained case fails its run when its bound is broken, a scratch copy of both
benches in the build folder, not committed, took ``+cut_case=NAME +cut=N`` and lowered the bound
of that case alone by N cycles. Each of the nine cases was run in its own sign-off run with the
simulator, once with N equal to its margin and once with N one larger, so that its tightest slot
lay exactly one cycle over the bound. All 18 runs at the margin passed, and all 18 runs one cycle
past it ended in ``BENCH FAIL`` in the chained case, for example::

   csv_tile +test=dense +then=dense_latency,empty_latency | empty_latency cut 1
   BENCH FAIL tile 0 slot 0: latency 34 cycles is over the bound of 17 for record 447: column 63 type 1 malformed 1 eor 1 value 0 (0x0000000000000000), beat 6
   csv_engine +test=groups +then=paced_latency,paced_plain_latency,paced_date_latency | paced_date_latency cut 1
   BENCH FAIL tile 0 slot 0: latency 23 cycles is over the bound of 22 for record 10: column 0 type 3 malformed 0 eor 1 value 7444 (0x0000000000001d14), beat 2

The same scratch copies were also built with Verilator from the sign-off command's own build
line, and ``+test=dense`` with ``empty_latency`` cut by 0 and 1 cycle gave ``BENCH PASS`` and
``BENCH FAIL`` at both levels.

The failure message prints the base bound less the cut and leaves out the beat's allowance (16
for ``dense_latency``, whose slot's bound with the allowance was 21 in that run). The verdict uses
the full bound, so only the text is short. This is older than the change and was not altered.

Not run
-------

Coverage, mutants and gate-level simulation were not run. These checks repeat every run, so the
chained cases will lengthen them by about the rise in simulation time in the table, a third at
the tile and a half at the engine. The ``make ci`` target as a whole and ``make mutant_premises`` were not run. The
design review and the top-level README still say that the sign-off command does not judge the
latency cases, and they were not changed here.
