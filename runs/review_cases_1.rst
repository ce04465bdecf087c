Review cases for dates
======================

review-cases-1 adds two directed latency cases for faults that the review of the pacing change
reports (Review of the pacing change, section Faults, rows 1 and 2), and corrects the benches'
latency bound for short dates (row 4). The RTL is not changed. The cases are commits 4ef0be8 and
5eb9bf7, and the bound is commit 5b1a03f.

New cases
---------

``date_run_latency`` sends 12 beats back to back to tile 0, each one record of four dates and ten
one-digit integers in exactly 64 bytes. The pacing charges each beat 14 units, but dispatch works
in slot order and takes one date a cycle, so the integers wait behind the dates and each beat
needs about 6 cycles. ``quoted_date_latency`` sends 12 beats of the records ``"Jan 1, 2024"``
with column 0 a date. The pacing ignores quotes and sees two pieces of 6 bytes, so it charges no
date, while the date unit takes every 13-byte field whole. In both cases the latency grows by
about 1.3 cycles a beat. Neither case meets its bound, so both run only from ``make
latency_cases`` and stay out of the sign-off bench runs.

Worst latency of each beat in cycles, from a scratch copy of the benches that printed every
slot's latency (not committed). Beat 12 is the TLAST beat.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - beats 1 to 12
   * - ``date_run_latency``
     - tile
     - 17 18 21 21 24 23 27 26 29 29 32 31
   * - ``date_run_latency``
     - engine
     - 22 23 26 26 29 28 32 31 34 34 37 36
   * - ``quoted_date_latency``
     - tile
     - 14 16 18 21 22 23 26 26 27 28 31 28
   * - ``quoted_date_latency``
     - engine
     - 19 21 23 26 27 28 31 31 32 33 36 33

The review's cycle model gave 31 and 30 cycles by the 12th beat at the tile. The benches measure
32 and 31, in beat 11.

Short dates in D
----------------

Since commit a11eb25 a date or timestamp field shorter than 10 bytes, quotes included, goes to a
lane, but the benches still counted its slot in the date term of D. The bound of a beat of 64
empty dates was 76 cycles, so a single such beat sent back to the date unit would still pass. The
benches now split each tile's text into fields as the reference model does, and count the short
date and timestamp slots with the integer and fixed-point slots. When the number of date and
timestamp fields that a beat's text ends differs from the beat's expected records, the case fails
to load. A scratch copy of ``mixed_date_latency.out.hex`` with one date record typed as an integer
gave::

   BENCH FAIL tests/cases/mixed_date_latency.in.hex line 1: the beat's text ends 21 date and timestamp fields, its records hold 20

Every one of the 26 cases loaded in the tile bench with the new split. A scratch copy of the RTL
with ``short_date`` tied to 0, so that short dates go back to the date unit, now misses the bound
at the tile::

   LATENCY tightest 366 cycles against a bound of 34 (record 510: ... beat 8)
   LATENCY tightest 125 cycles against a bound of 27 (record 639: ... beat 15)

.. list-table::
   :header-rows: 1

   * - case
     - level
     - latency
     - bound before
     - bound after
   * - ``short_date_latency``
     - tile
     - 34
     - 76
     - 34
   * - ``short_date_latency``
     - engine
     - 39
     - 81
     - 39
   * - ``mixed_date_latency``
     - tile
     - 26
     - 33
     - 26
   * - ``mixed_date_latency``
     - engine
     - 31
     - 38
     - 31

Results
-------

``make latency_cases`` with the simulator on 4 threads gave 18 of 24 runs within the bound::

   latency: sparse_latency        csv_tile    24 against 18   over     beat 4
   latency: sparse_latency        csv_engine  29 against 23   over     beat 4
   latency: date_run_latency      csv_tile    32 against 18   over     beat 11
   latency: date_run_latency      csv_engine  37 against 23   over     beat 11
   latency: quoted_date_latency   csv_tile    31 against 18   over     beat 11
   latency: quoted_date_latency   csv_engine  36 against 23   over     beat 11
   latency: 24 runs, 18 within the bound, 6 over, 0 without a result

The other cases gave the figures of pacing-trials-3, where only the bounds of the two short-date
cases differ. Both sign-off bench runs passed on commit 5b1a03f, with every
run ``BENCH PASS``::

   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   PASS  bench        15 of 15 items passed, 32 s
   figures: bench_fields_per_cycle=3 bench_cycles=1436 bench_latency_margin=3
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine
   PASS  bench        16 of 16 items passed, 71 s
   figures: bench_fields_per_cycle=24 bench_cycles=1514 bench_latency_margin=2

``bench_min_latency_margin`` is 0 at both levels, and ``make cases_check`` passes.

Not run
-------

``date_run_latency`` and ``quoted_date_latency`` are listed misses at both levels, and no fix to
the pacing or to dispatch was tried. Coverage, mutants, gate-level simulation, ``make ci`` and
``make mutant_premises`` were not run. The specification (sections Latency and Measured results)
and the design review still give the old bound of 76 for the empty dates and do not list the two
new misses. They were not changed here.
