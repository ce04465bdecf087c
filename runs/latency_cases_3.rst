Latency cases on the two-word history step
==========================================

latency-cases-3 fixes the first of the two misses of latency-cases-2 at its cause, and tries
three changes against the second. The RTL before is commit 3aec9fb (release 1.3's pacing RTL),
and the RTL after is commit d1c5c26, with the same ``RX_DEPTH`` = 2. Every figure below is the
worst latency against the bound with the beat's allowance, from ``make latency_cases
SIM_THREADS=4`` or a scratch copy of the RTL in a folder outside the repository.

Cause
-----

Dispatch issues a group only when its first field starts in the oldest history word or the next
one, and the history moved one word a cycle, only once no visible field needed the older word.
In ``split_group_latency`` the upper word's two 15-digit integers join the group that began in
the lower word, so the next beat's first group starts two words on. Dispatch then spent one
cycle with no group while the history shifted, and a beat took 7 dispatch cycles while the
pacing charges n / ``LANES`` = 6. Each beat left one cycle of work that the work count did not
know of, and the next beat was let in a cycle early.

Fix
---

Commit d1c5c26 lets a group start in the first stored word past the history, and moves the
history two words in that cycle (``history_skip``): the stored word goes low and the next
stored word high, and the store gives up both. The same step serves whenever the oldest
needed word is two to seven words ahead, so a long skip field also moves the history faster.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - before (3aec9fb)
     - two-word step (d1c5c26)
   * - ``split_group_latency``
     - tile / engine
     - 42/18, 44/23
     - 18/18, 23/23
   * - ``record_burst_latency``
     - tile / engine
     - 34/33, 39/38
     - 30/33, 35/38
   * - ``random_numeric_latency``
     - tile / engine
     - 19/18, 23/23
     - 14/18, 20/23
   * - ``quoted_numeric_latency``
     - tile / engine
     - 18/18, 23/23
     - 18/18, 23/23

With the step, 26 of the 32 runs of ``make latency_cases`` meet their bounds. The six that miss
are ``sparse_latency`` (24/18, 29/23), ``date_run_latency`` (32/18, 37/23) and
``quoted_date_latency`` (31/18, 36/23), as before. The workload runs give 3.000000 fields per
cycle at the tile and 24.000000 at the engine, and their worst latencies are 15 cycles at the tile
and 21 at the engine's ports. Both sign-off benches pass with the four new cases chained (16 of 16
runs at the engine, 15 of 15 at the tile).

The out link loop
------------------

The second miss of latency-cases-2 (``record_burst_latency``, 39 against 38 at the engine) was
traced to the ``out_`` link's two credits on a loop of 4 cycles, with the packer closing
part-filled beats once their oldest slot is ``LEAVE_AGE`` old. With the two-word step alone the
case meets its bound. Three changes at the loop were tried, each in a scratch copy:

.. list-table::
   :header-rows: 1

   * - change
     - ``record_burst_latency``
     - other runs
   * - ``RX_DEPTH`` = 3, without the two-word step
     - 31/33, 36/38
     - ``split_group_latency`` 40/18, 44/23
   * - ``RX_DEPTH`` = 3, with the step
     - 30/33, 35/38
     - engine sign-off bench 13 of 16: ``dense`` 29/23 (tile 1, beat 28), ``config`` 24/23
       (tile 5, beat 22), and the ``full_first`` check, which expects two receiver entries
   * - early close only with a second credit free, with the step
     - 33/33, 38/38
     - ``paced_latency`` 21/18 and 26/23, ``paced_plain_latency`` 20/18, ``paced_date_latency``
       19/18
   * - early close of an aged beat with slots in flight only with a second credit free, with
       the step
     - 33/33, 38/38
     - ``paced_date_latency`` 19/18 and 24/23

A third receiver entry lets a part-filled beat wait up to three cycles behind the other tile's
full beats at the arbiter, and the spare-credit rules hold aged slots back. None was taken, and
the loop stays as it was. The design review keeps it as open case 26: no run here shows a
backlog that does not drain, but a source whose slots come faster than 3 a cycle behind
part-filled beats was not ruled out.

Not run
-------

The layout of the new RTL is recorded in release-6. Gate-level runs, coverage and mutants of
this RTL were left to the sign-off command in that run.
