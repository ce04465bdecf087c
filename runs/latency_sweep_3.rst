Latency and rate figures of the RTL of release 1.6 (latency-sweep-3)
====================================================================

This record gives the simulation figures of architecture changes 29 to 31 (the yield compare, the
locator's jump and record pass, and the due stamp on ``out_due``) on the RTL of commit c85060a,
which is the RTL of release 1.6. Each change was made and simulated in a trial of its own
(yield-trials-1, sparse-trials-1, pair-trials-1), and the three were laid out together in
layout-trials-1. The figures below were made again on the RTL as committed.

Directed cases
--------------

``make latency_cases`` and ``make rate_cases`` ran on commit c85060a. Every latency case meets its
bound at both levels except ``skip_run_latency``, a listed miss, and every rate case meets its
least rate.

.. code-block:: text

   latency: sparse_latency          csv_tile    12 against 18   within   beat 4
   latency: sparse_latency          csv_engine  17 against 23   within   beat 4
   latency: pair_latency            csv_tile    31 against 33   within   beat 16
   latency: pair_latency            csv_engine  23 against 23   within   beat 279
   latency: record_pass             csv_tile    18 against 18   within   beat 42
   latency: record_pass             csv_engine  23 against 23   within   beat 42
   latency: skip_run_latency        csv_tile    24 against 18   over     beat 89
   latency: skip_run_latency        csv_engine  29 against 23   over     beat 89
   rate: channel_mix_rate        tile 1  2.987 fields per cycle against at least 2.900
   rate: channel_mix_rate        tile 0  3.017 fields per cycle against at least 2.900

The other 17 latency cases give at both levels what they gave on release 1.5's RTL
(latency-sweep-2), except ``quoted_numeric_latency`` at the engine, which gives 22 against 23
where it gave 23. The
two new cases are ``record_pass``, which records of 1 to 6 skip columns from column 0 and 1 to
4 integers drive through the locator's record pass at both line limits, and ``skip_run_latency``.

``skip_run_latency`` sends records of a one-digit integer and 5 to 22 empty skip fields. Its worst
slot is in the records of 8 skip fields. The locator measures a run from the open field's column
a cycle before it can jump, and does not jump a run that ends within 5 fields of the line end, so
it takes these records at four boundaries a cycle. Measured by hand with one run length a case on
tile 0, the worst latency at the tile was 22 to 24 cycles for runs of 5 to 12 skip fields, 20 to 21
for 13 to 17 and 19 for 18 to 22, and within 18 from 23 on.

Random sources
--------------

``runs/latency_sweep_1/sweep.py`` ran with ``--count 30 --jobs 2`` for each set on commit c85060a.

.. list-table::
   :header-rows: 1

   * - set, level
     - runs
     - over the bound, release 1.5 (latency-sweep-2)
     - over the bound, release 1.6
   * - ``beats``, engine and tile
     - 60
     - 0
     - 0
   * - ``fields``, engine and tile
     - 60
     - 0
     - 0
   * - ``pairs``, engine
     - 30
     - 24, 23 by 1 cycle and 1 by 2
     - 1, by 1 cycle (``sweep_pairs_013``, 24 against 23)

Mutants
-------

The trial tile's sign-off run (layout-trials-1) left two new survivors in the locator. Mutant 3
holds bit 5 of ``rest`` at 1 in the record pass's compare ``rest < later`` for the second line
limit, so that a pass runs to the next line end and drops integers. No bench case reached it, and
``record_pass`` was written for it: with the edit made by hand in a copy of the RTL outside the
repository, the tile bench fails the case on a wrong slot, and the unedited RTL passes it.

Control 105 holds ``line_near[1] & line_fit[1]`` at 0 in the jump, so that no cycle jumps at the
second line limit. The jump only saves cycles, so only a latency bound can catch it. With the edit
made by hand, 24 shapes of records behind a skip run from column 0 and 100 random sparse mixes
showed up to 3 cycles more latency on some slots, but none crossed its bound where the unedited
RTL met it, and the tile bench asserts no rate. No test that catches it was found, and the control
stays a survivor.

After release-11, the top's mutant check of that run left mutant 16, the egress arbiter's ``later``
compare (``csv_egress_arbiter.sv`` line 101) held at 0 in the order of one pair of channel 1's
receiver entries. With the compare held at 0 in every pair of channel 1, edited by hand in a copy of
the RTL outside the repository, ``pair_latency`` met its bound, and 8 of the first 20 ``pairs``
mixes of the sweep went over it where the unedited RTL met it. With the compare held at 0 in every
pair of all four channels, 25 of the 29 that it meets went over. The mix of seed 5099 became the
engine case ``pair_order_latency``, chained behind ``pair_latency``: 23 against 23 at the engine and
16 against 18 at the tile on commit bc06f41, where ``make latency_cases`` gives 44 runs, 42 within
the bound and the two of ``skip_run_latency`` over. The hand edit fails the chained run at 24
against 23. The sign-off command's mutant 16 itself, run from the mutant check's own bench build
with its selector, gives the same tightest latency as the design in that case and in each of the 30
``pairs`` mixes, so no test that catches it was found and it stays a survivor.

Not run
-------

- The proof harnesses of ``make mutant_proofs`` on the changed RTL.
- The random shapes used to look for a test for control 105 were not committed.
