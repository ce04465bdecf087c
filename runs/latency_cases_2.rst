Latency cases for split groups and record bursts
================================================

latency-cases-2 adds two directed latency cases on which the RTL of commit 3aec9fb misses the
bounds of the interface specification (section Latency and throughput), 18 cycles plus the
allowance at the tile and 23 plus the allowance at the engine. The RTL is not changed. The cases
are commit 1cb2574, their runs in ``make latency_cases`` are commit cade751, and their chaining
into the sign-off benches is commit 403134a, which fails on this RTL.

New cases
---------

Both cases send to tile 0 alone with the registers at their reset values, so every column is an
integer, egress ``tready`` stays high and tile 1 is idle. Every beat is offered as soon as
``space`` allows, and both cases end on a TLAST beat with no byte.

``split_group_latency`` sends 24 copies of the beat of the specification's latency table::

   1,1,1,1,1,1,1,1,1,1,1,1,1,1,1,1,123456789012345,123456789012345\n

The lower word holds the 16 one-digit integers and the upper word the two 15-digit ones, so D is
6 and the beat has no allowance. ``record_burst_latency`` sends two beats of four 15-digit
integers (D = 2) and then a beat of ``3`` and 63 line ends, which ends 63 records (D = 21, an
allowance of 15 cycles), eight times in a row. The field contents are fixed, so the generator's
seed plays no part.

Worst latency of each beat in cycles, from a scratch copy of the bench package in the build
folder that printed every slot's latency (not committed). Beats are numbered from 0 as in the
case files, and the last, empty TLAST beat ends no slot.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - beats 0 to 11
     - beats 12 to 23
   * - ``split_group_latency``
     - tile
     - 15 18 18 20 20 22 22 24 24 26 26 28
     - 28 30 30 32 32 36 38 38 38 39 42 40
   * - ``split_group_latency``
     - engine
     - 20 23 23 25 25 27 27 29 29 31 31 33
     - 33 35 35 37 37 41 43 43 43 44 43 42
   * - ``record_burst_latency``
     - tile
     - 12 10 30 14 12 34 13 14 32 11 13 31
     - 14 12 30 13 11 30 13 11 30 13 11 30
   * - ``record_burst_latency``
     - engine
     - 17 15 35 19 17 39 18 19 37 16 18 36
     - 19 17 35 18 16 35 18 16 35 18 16 35

In ``split_group_latency`` the wait grows by about one cycle a beat from the third beat on and
levels off at 42 to 44 cycles from beat 18. Why it levels off was not traced. In
``record_burst_latency`` only the second 63-record beat (beat 5) is over its bound, by one cycle
at both levels (39 against 38 and 34 against 33), and the later bursts settle at 35 and 30.

Results
-------

``make latency_cases`` with the simulator on 4 threads, 28 runs in 6.8 s::

   latency: split_group_latency   csv_tile    42 against 18   over     beat 22
   latency: split_group_latency   csv_engine  44 against 23   over     beat 21
   latency: record_burst_latency  csv_tile    34 against 33   over     beat 5
   latency: record_burst_latency  csv_engine  39 against 38   over     beat 5
   latency: 28 runs, 18 within the bound, 10 over, 0 without a result

The other 24 runs gave the figures of review-cases-1. The engine logs of the new cases end with::

   LATENCY tightest 44 cycles against a bound of 23 (record 392: column 14 type 1 malformed 0 eor 0 value 1 (0x0000000000000001), beat 21)
   FIGURE latency_margin -21
   BENCH FAIL 333 slots over the latency bound of 23, the first record 69: column 15 type 1 malformed 0 eor 0 value 1 (0x0000000000000001), beat 3 at 25 cycles

   LATENCY tightest 39 cycles against a bound of 38 (record 140: column 0 type 1 malformed 1 eor 1 value 0 (0x0000000000000000), beat 5)
   FIGURE latency_margin -1
   BENCH FAIL 2 slots over the latency bound of 23, the first record 140: column 0 type 1 malformed 1 eor 1 value 0 (0x0000000000000000), beat 5 at 39 cycles

At the tile, 333 slots of ``split_group_latency`` and 2 of ``record_burst_latency`` are over
their bounds, as at the engine. Each run of one case took 0.4 to 0.5 s.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - worst latency (cycles)
     - bound with allowance (cycles)
     - slots over
   * - ``split_group_latency``
     - tile
     - 42
     - 18
     - 333 of 432
   * - ``split_group_latency``
     - engine
     - 44
     - 23
     - 333 of 432
   * - ``record_burst_latency``
     - tile
     - 34
     - 33
     - 2 of 568
   * - ``record_burst_latency``
     - engine
     - 39
     - 38
     - 2 of 568

Random and quoted numeric traffic
---------------------------------

Two more cases load more than one tile with the registers at their reset values, each sent as
fast as ``space`` allows and ending on a TLAST beat. ``random_numeric_latency`` sends records of 1
to 10 integers of 1 to 15 digits to tiles 0, 2, 4 and 6, and ``quoted_numeric_latency`` sends
records of 2 to 8 quoted integers of 1 to 6 digits to all eight tiles, 200 beats a tile. The cases
are commit 566c6fb and their runs in ``make latency_cases`` commit e07c81f.

On the RTL of commit 3aec9fb, ``make latency_cases`` with the simulator on 2 threads gave::

   latency: random_numeric_latency  csv_tile    19 against 18   over     beat 344
   latency: random_numeric_latency  csv_engine  23 against 23   within   beat 547
   latency: quoted_numeric_latency  csv_tile    18 against 18   within   beat 856
   latency: quoted_numeric_latency  csv_engine  23 against 23   within   beat 587

``random_numeric_latency`` misses at the tile by one cycle and meets the engine bound with no
margin. ``quoted_numeric_latency`` meets both bounds with no margin, so it does not show the
24 cycles at the engine that this traffic was said to give. Two variants made in a scratch copy
and not committed also stayed at 23 against 23 at the engine: 1 to 16 quoted fields a record over
400 beats a tile, and quoted fields of 1 to 3 digits. The first variant's random traffic over 400
beats gave 21 against 18 at the tile. Neither new case is chained into a sign-off bench.

Sign-off benches
----------------

``record_burst_latency`` is chained behind ``beat_latency`` in the run ``+test=basic``, and
``split_group_latency`` behind ``beat_gap_latency`` in the run ``+test=rates``, at both levels.
Each new case goes into a run of its own, so that one miss does not hide the other. On this RTL
both runs fail in the new case at both levels, after the cases ahead of them pass::

   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   FAIL  bench        13 of 15 items passed, 32 s
   figures: bench_fields_per_cycle=3 bench_cycles=1436 bench_latency_margin=3
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine
   FAIL  bench        14 of 16 items passed, 70 s
   figures: bench_fields_per_cycle=24 bench_cycles=1514 bench_latency_margin=2

The two failing runs end with these lines at the engine::

   BENCH FAIL tile 0 slot 0: latency 39 cycles is over the bound of 23 for record 140: column 0 type 1 malformed 1 eor 1 value 0 (0x0000000000000000), beat 5
   BENCH FAIL tile 0 slot 0: latency 25 cycles is over the bound of 23 for record 69: column 15 type 1 malformed 0 eor 0 value 1 (0x0000000000000001), beat 3

and at the tile with 34 and 20 cycles against 18. The message gives the bound without the
beat's allowance (33 and 38 with it for beat 5), as latency-benches-1 notes. The workload figures
are those of latency-benches-1. The runs were made one after the other on an otherwise idle
machine, 34 s and 72 s in all.

Case files
----------

The tree of commit 3aec9fb held the workload case as the generator wrote it before the ECO's
change to whole blocks, and lacked the files of ``leave_age``, ``date_run_latency`` and
``quoted_date_latency``, so ``make cases_check`` failed on ``workload.in.hex``. Commit 4f9f808
adds the generator's output for these four cases unchanged, and ``make cases_check`` and ``make
model_test`` now pass.

Not run
-------

Both cases are listed misses at both levels. Their cause was not traced and no fix was tried,
so neither case has been seen to pass. Until the RTL meets them, the sign-off benches fail at both
levels. ``signoff/pending``, the specification's latency table, the design review and the
top-level README do not list the two misses and were not changed here. Coverage, mutants,
gate-level simulation, ``make ci`` and ``make mutant_premises`` were not run.
