Skip fields at the locator
==========================

sparse-trials-1 takes up the miss of ``sparse_latency`` (design review, section Open cases, and row
3 of section Review of the changes made while building). Its beats hold one record of 62 skip fields
and an integer, 63 boundaries and one slot (D = 1), and the slot left 24 cycles after its accept at
the tile against 18, and 29 against 23 at the engine. The branch ``trial`` starts from commit
a8cb66c, whose RTL is that of release 1.5. Nothing here is in a release, and no synthesis, layout,
equivalence check or gate-level run was made of this RTL.

Six attempts were committed, all in ``csv_field_locator`` with a new output of ``csv_schema_table``.
Attempts 1, 2, 5 and 6 build on each other and are kept. Attempt 3 was rejected for the depth of its
select and replaced by attempt 4, which is kept. A seventh commit adds the case ``skip_runs`` and
chains it and ``sparse_latency`` behind the sign-off bench runs. With the last commit
``sparse_latency`` leaves in 12 cycles at the tile and 17 at the engine, and every other figure of
the benches is as it was.

How the cycles were traced
--------------------------

A scratch copy of ``csv_tile_front``, made in the build folder and not committed, printed in every
cycle the locator's head, offset, column and fields taken, the field queue's count, the fields that
dispatch popped and saw, and the lane requests of the issue bundle. It ran in the tile bench with
``+test=sparse_latency +diagnose`` on 2 simulator threads. Its cycle count is one above the bench's
own trace, which has ``in_valid`` of beat 4 in cycle 112 and ``out_valid`` in 136.

Cause
-----

At commit a8cb66c the locator takes the beat's boundaries four a cycle, the lower word's 32 in
cycles 115 to 122 and the upper word's 31 in 123 to 130. The integer ends at rank 30 of the upper
word, the 63rd boundary, and is taken in the 16th locator cycle::

   cycle 113  in_valid 1  locator 0 offset  0 column  0 taken 0  queue 0  popped 0  number xxxx  lanes 000
   cycle 115  in_valid 0  locator 1 offset  0 column  0 taken 4  queue 0  popped 0  number xxxx  lanes 000
   cycle 116  in_valid 0  locator 1 offset  4 column  4 taken 4  queue 4  popped 4  number 0000  lanes 000
   cycle 122  in_valid 0  locator 1 offset 28 column 28 taken 4  queue 4  popped 4  number 0000  lanes 000
   cycle 123  in_valid 0  locator 1 offset  0 column 32 taken 4  queue 4  popped 4  number 0000  lanes 000
   cycle 130  in_valid 0  locator 1 offset 28 column 60 taken 3  queue 4  popped 4  number 0000  lanes 000
   cycle 131  in_valid 0  locator 0 offset  0 column  0 taken 0  queue 3  popped 3  number 0100  lanes 000
   cycle 133  in_valid 0  locator 0 offset  0 column  0 taken 0  queue 0  popped 0  number 0000  lanes 001

The field queue received four skip fields a cycle, and dispatch popped them a cycle later, four a
cycle, as groups that carry no slot. Dispatch saw the integer in cycle 131, its group was registered
in 132 and its lane request was in the issue bundle in 133, and ``out_valid`` followed four cycles
later, 24 cycles after ``in_valid``. This confirms the review's reading, 16 locator cycles for the
beat's 64 boundaries, with one addition. The field queue and dispatch also take only four fields a
cycle, so a locator that only ran faster would have left the same 16 cycles in dispatch. The change
therefore passes a run of skip fields as one field.

The model and the egress expect nothing of a skip field that does not end its record. One that ends
its record gives a marker with its column, 63 past column 63 (``close_field`` in the reference
model, and ``order_column`` in the specification, section Tile). Dispatch keeps the history from the
start word of the first field it sees when none needs bytes, so a field that stands for a run must
start where the run's first field starts. The open field's start register gives exactly that.

Attempt 1: jump over a run of skip columns (kept)
-------------------------------------------------

Commit a6950ea. ``csv_schema_table`` gives the 64 columns whose type yields no value (0 and 5 to 7).
Every cycle the locator shifts these by its column register, with every column past 63 counted as
skip, counts the run of skip columns from bit 0 and registers the run's first and last column. It
also registers the rank of the first line end of the head word behind the open field's start (of the
next word on a retire), or the word's last boundary when there is none. In a cycle where both
registers leave at least six fields from the offset, the cycle takes no field and moves the offset
and the column to the run's last field. The next cycle takes that field as one skip field from the
open field's start, a marker when it ends the record. The run stays in the head word and has no line
end before its last field. ``sparse_latency`` fell to 13 and 18 cycles. Records of k skip fields and
an integer, many to a beat, gained only for k of about 30 or more, because both registers go stale
at every record end.

Attempt 2: keep the jump open across record ends (kept)
-------------------------------------------------------

Commit d49c284. The locator also registers the skip run from column 0, which depends on the schema
alone, and the second line end, found with the first by one prefix count that stops at two. The tile
then meets its bound from k = 14.

Attempt 3: pass the next record's skip run (rejected)
-----------------------------------------------------

Commit 1ce6348. A cycle whose fields include the line end at the limit moves the offset and the
column to the last field of the next record's run from column 0, bounded by the next line end, so
such records take one locator cycle and not two. The limits grow to three line ends. The tile meets
its bound from k = 6. The select compared the field count with the run's end less the offset, about
25 levels from the limit registers, so it reached the offset and column flops after their own data.

Attempt 4: the same pass, judged from registers (kept)
------------------------------------------------------

Commit 6e08e47. The pass needs a cycle that takes four fields, which is the last take enable. For
each of the two pairs of line ends, three compares of registers tell whether the line end lies
within the four fields and whether the run and the next line end reach at least two fields past
them. The offset picks the pair. Such a run ends in the head word, so the pass needs no retire term.
Every figure equals attempt 3's.

Attempt 5: let a jump cycle take its fields (kept)
--------------------------------------------------

Commit 8058432. A jump reaches at least five fields past the offset, so the four fields that the
cycle may take lie before the run's last field. A scratch copy with the jump term removed from the
take enables passed every random skip mix, and reasoning showed it correct. The take enables are as
in the base again, and the jump only selects the offset and the column. Every figure equals attempt
4's.

Attempt 6: jump in the first cycle of a head word without a line end (kept)
---------------------------------------------------------------------------

Commit 9d9afd4. A head word that came straight from the incoming word has no limit in its first
cycle. When its line-end mask is empty it needs none, and the limit is its last boundary.
``sparse_latency`` fell to 12 and 17, and its beats now pass the tile bench's check that a lone
beat's slots leave an empty tile within 8 + 3 + D cycles, which ``make latency_cases`` does not
apply (13 against 12 in attempt 5).

The case ``skip_runs``
----------------------

Commit 064b9ef is there because no case of either sign-off bench made the locator jump or pass a
run, as a scratch count in the locator showed for every tile bench case. ``skip_runs`` sends records
over random schemas of runs of skip columns on tiles 0, 2, 4 and 6, with quoted skip fields that
hold delimiters and line ends, records of up to 80 fields, stream ends and new schemas, then records
of ten skip fields and an integer. On tile 0 it makes 37 jumps and 14 record passes.
``sparse_latency`` now meets its bound, so it is chained behind ``empty_latency``, as the test cases
document asks of such a case (section Latency cases).

Results
-------

The runs ran one after the other with the simulator on 2 threads, or 1 for the random mixes. The
bench figures are from these runs::

   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make latency_cases``
     - ``sparse_latency``, tile and engine
     - sign-off benches
     - random skip mixes
     - skip runs that meet the tile's bound
   * - commit a8cb66c
     - 34 of 36 within
     - 24/18 and 29/23
     - tile 15 of 15, engine 16 of 16
     - 0 failed, 2 over
     - none
   * - attempt 1
     - 36 of 36 within
     - 13/18 and 18/23
     - tile 15 of 15, engine 16 of 16
     - 0 failed, 1 over
     - k = 30 up
   * - attempt 2
     - 36 of 36 within
     - 13/18 and 18/23
     - tile 15 of 15, engine 16 of 16
     - 0 failed, 1 over
     - k = 14 up
   * - attempts 3, 4 and 5
     - 36 of 36 within
     - 13/18 and 18/23
     - tile 15 of 15, engine 16 of 16
     - 0 failed, 0 over
     - k = 6 up
   * - attempt 6
     - 36 of 36 within
     - 12/18 and 17/23
     - tile 15 of 15, engine 16 of 16
     - 0 failed, 0 over
     - k = 6 up
   * - case commit
     - not run again
     - 12/18 and 17/23 in the sign-off benches
     - tile 15 of 15, engine 16 of 16, with ``skip_runs`` and ``sparse_latency``
     - not run again
     - not run again

In every row the other 34 latency runs give the figures of commit a8cb66c, line for line. ``make
rate_cases`` gives ``quoted_date_tile_rate`` 3.000 fields per cycle and ``timestamp_skip_rate``
32.000 bytes per cycle, both met, and ``channel_mix_rate`` 2.827 on tile 0, under, in every row. The
workload runs give 3.000000 and 24.000000 fields per cycle, and the benches' latency margin figures
are 3 and 2. The random mixes of ``runs/latency_sweep_1/sweep.py`` (its copy at commit a8cb66c) with
``--set fields --count 30 --jobs 1`` and ``--set beats --count 30 --jobs 1`` give 0 of 60 runs over
each, with every run's worst latency as at commit a8cb66c. ``make model_test``, ``make cases_check``
and ``make xcheck`` pass on attempt 6.

The random skip mixes and the skip runs come from ``runs/sparse_trials_1/skip_sweep.py``, which
writes its cases into the case folder, runs them in both benches with ``+diagnose`` and removes them
again. ``--set mixes --count 30`` holds random schemas and records like ``skip_runs``. Every over
run was at the engine, 24 against 23. The one of attempts 1 and 2 (seed 5, tile 6) was traced to the
packer, which closed a part-filled beat early and left the last marker waiting for an ``out_``
credit, and not to the locator. The two of commit a8cb66c were not traced. ``--set runs`` sends
records of k skip fields and a one-digit integer, as many as fill a beat, four beats alone and then
32 back to back, like ``sparse_latency``. Its worst latencies against the bound:

.. list-table::
   :header-rows: 1

   * - k
     - commit a8cb66c, tile and engine
     - attempt 1
     - attempt 2
     - attempts 3 to 5
     - attempt 6
   * - 1
     - 20/19, 25/24
     - 20/19, 25/24
     - 20/19, 25/24
     - 20/19, 25/24
     - 20/19, 25/24
   * - 2 and 3
     - 22/18, 27/23
     - 22/18, 27/23
     - 22/18, 27/23
     - 22/18, 27/23
     - 22/18, 27/23
   * - 4
     - 23/18, 28/23
     - 23/18, 28/23
     - 23/18, 28/23
     - 20/18, 25/23
     - 20/18, 25/23
   * - 5
     - 23/18, 28/23
     - 23/18, 28/23
     - 23/18, 28/23
     - 19/18, 24/23
     - 19/18, 24/23
   * - 6
     - 23/18, 28/23
     - 23/18, 28/23
     - 23/18, 28/23
     - 18/18, 23/23
     - 18/18, 23/23
   * - 8
     - 23/18, 28/23
     - 23/18, 28/23
     - 22/18, 27/23
     - 18/18, 22/23
     - 18/18, 22/23
   * - 10
     - 24/18, 29/23
     - 23/18, 28/23
     - 20/18, 25/23
     - 17/18, 22/23
     - 17/18, 22/23
   * - 14
     - 24/18, 29/23
     - 20/18, 25/23
     - 17/18, 22/23
     - 15/18, 20/23
     - 15/18, 20/23
   * - 20
     - 24/18, 29/23
     - 19/18, 24/23
     - 18/18, 23/23
     - 15/18, 20/23
     - 15/18, 20/23
   * - 30
     - 24/18, 29/23
     - 14/18, 19/23
     - 13/18, 18/23
     - 13/18, 18/23
     - 13/18, 18/23
   * - 62
     - 24/18, 29/23
     - 13/18, 18/23
     - 13/18, 18/23
     - 13/18, 18/23
     - 12/18, 17/23

A scratch count in the locator gave these tile bench figures, locator cycles with a head word and
fields written to the field queue, on commit a8cb66c and attempt 6:

.. list-table::
   :header-rows: 1

   * - case
     - commit a8cb66c
     - attempt 6
   * - ``sparse_latency``
     - 576 cycles, 2,268 fields
     - 144 cycles, 501 fields, 72 jumps
   * - skip run k = 6
     - 504 cycles, 2,016 fields
     - 360 cycles, 1,366 fields, 216 record passes
   * - ``skip_runs``
     - 249 cycles, 859 fields
     - 208 cycles, 645 fields
   * - three random skip mixes
     - 193, 196 and 154 cycles
     - 164, 171 and 141 cycles
   * - ``long_skip``, ``basic``
     - 739 and 149 cycles
     - the same, no jump

The sweep and the case were seen to fail on scratch copies of the locator with one fault each. With
no line limit on the jump all 60 mixes failed, and with a jump run one field too long 35 of them,
with values from wrong fields. A run from column 0 one field too long failed 7, a second line limit
one field too far 12, a record pass one field too long 12 mixes and 28 of the 38 skip runs, and a
pass past the next line end 20 mixes. ``skip_runs`` failed at both levels on the too long pass and
on the too long jump run. Four other copies passed and were found equivalent. Two of them let the
jump reach the next word's first boundary or ignore a stream end's boundary, which can only be the
run's last field. One allowed jumps one field shorter, and the fourth, which took the jump term off
the take enables, became attempt 5.

The new logic and its depth
---------------------------

The locator gains 74 flops. The depths are counted in gate levels from the RTL and were not timed.
The tile's sign-off timing of release 1.5 (release-9) gives the endpoints that the change touches
+69.6 ps at ``offset`` and +59.2 ps at ``column`` at SS, +41.6 ps for the locator's worst path from
``offset`` to the field queue's ``used`` and +47.8 ps into the locator's word queue.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - path
     - levels
     - content
   * - ``column`` to ``run_last``, ``run_reach``
     - about 24
     - a 7-stage shift of the skip columns to 37 bits, a prefix AND, the length's encoder, and an
       add to the column, into new flops only
   * - schema types to ``start_last``, ``start_reach``
     - about 16
     - the skip compare, a prefix AND and encoder from column 0, into new flops only
   * - ``open_start``, head and next word to ``line_limit``, ``line_reach``
     - about 31
     - the threshold of the open field's start, a prefix count that stops at three, three
       33-way selects of the ranks for each word, less JUMP_MIN, and the select by ``retire``,
       into new flops only. It is the deepest new path.
   * - registers to the jump select
     - about 9
     - compares of the offset and column with the run and limit registers, and an OR of the head's
       line-end bits. It drives only the select ahead of ``offset`` and ``column``.
   * - registers to the pass select
     - about 14
     - sums and compares of the limit registers with the offset, ANDed with the last take enable
   * - registers to the jump and pass targets
     - about 23
     - subtracts, a minimum and adds into the same selects
   * - ``offset`` and ``column`` D inputs
     - 1 to 2 more
     - one three-way select (jump, pass, the normal update), whose selects arrive before the
       normal data

The selects, the take enables and the field queue's paths are as in the base, so the deepest
existing locator paths keep their logic. They gain load, though. The column flops drive the shift's
selects, tens of loads a bit after buffering. The offset flops drive about ten more compares, and
every rank and line-end bit of the head and next word drives one more AND. The worst path from
``offset`` into the field queue could lose a few ps from this load. The area is about 3,300 cells by
an estimate from the RTL's structure, not by synthesis, most in the six rank selects and the two
prefix counts, against 64,142 cells of the tile in release 1.5. Only synthesis and a layout can tell
whether the tile still closes. If the line-limit path does not, dropping the next word's limits
(three rank selects and a prefix count) costs one cycle a word, in the first cycle after a retire.

The pacing
----------

The top's charge was not changed. It charges every boundary 1/``LANES`` cycle, which covers a skip
field's cost before the change, a quarter cycle at the locator and at dispatch. After the change a
run of skip fields costs at most that, so the charge never counts less than the tile needs, and the
latency that it guards is kept. It counts more than the tile needs on beats of skip runs:
``sparse_latency``'s beats are still charged 63 units, 21 cycles, for 4 locator cycles, which holds
such beats at the port, where latency is not counted, and keeps such streams at the rate they had.
To charge the new cost the top would need each tile's skip columns and the column of every boundary
of the beat, a prefix count over 64 bytes on the path to ``space``, which ended the top's tightest
path in release 1.5 (+0.8 ps in flat timing at SS).

Misses and weaknesses left
--------------------------

- Records of 1 to 5 skip fields and an integer, many to a beat, still miss at both levels. They
  give 20, 22, 22, 20 and 19 cycles at the tile against 19, 18, 18, 18 and 18, and 25, 27, 27, 25
  and 24 at the engine against 24, 23, 23, 23 and 23. Such runs are too short for a jump past the
  four fields of a cycle.
- Lone beats of several records with skip runs can still leave later than the tile bench's
  empty-tile check allows, 8 + 3 + D cycles. The first form of ``skip_runs`` held records of ten
  empty skip fields and an integer, five to a beat, and the check failed on beat 196 on attempt 5
  and on commit a8cb66c (14 cycles against 13). The second form held records of an integer, 40 skip
  fields and an integer, and on attempt 6 the check failed on beat 236 (14 against 12), because a
  run that starts behind a typed column is found a cycle late: the run registers follow the
  previous cycle's column. Both forms passed the engine bench on attempts 5 and 6, and the first
  missed the engine's bound on commit a8cb66c (24 against 23 on tile 4). Both sections were left
  out of the committed case. Registering the runs from the column's next four columns as well
  would find such runs in time.
- A head word with a line end that comes straight from the incoming word has no limit in its first
  cycle, and a jump never leaves the head word.
- The run and limit registers follow a write of the schema one cycle late. The configuration
  decoder writes only to an idle tile, whose locator holds no word.
- The design review, the specification (section Latency) and the interface specification (section
  Latency and throughput) still describe ``sparse_latency`` as a miss and the locator as four
  boundaries a cycle. They were not changed.

Not run
-------

No synthesis, layout, timing, equivalence check, gate-level run or power run was made, and no
sign-off check beyond ``design`` and ``bench`` at either level, so coverage and the mutants of the
new logic are untested by the sign-off. ``make mutant_premises``, ``make mutant_proofs`` and the
``pairs`` random mixes were not run. The patches in ``runs/sparse_trials_1/`` are ``git
format-patch`` output of the seven commits from a8cb66c. They apply with ``git am`` to commit
80b2a9d, the head of ``main`` at the end of the trial, whose RTL, cases and designs are those of
a8cb66c.

Layout of the tile
------------------

The tile was laid out once with the seven patches applied to commit 6f63c83, by ``make
tile_final`` in a scratch clone at 8 threads, beside the top's sign-off run of release-10. The
flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (release-10)
     - sparse-trials-1
   * - synthesized cells
     - 53,388
     - 56,894
   * - cell area at finish
     - 10,753 um2, 61%
     - 11,065 um2, 61%
   * - setup at SS, finish
     - +23.1 ps
     - +12.4 ps (``u_back.u_date.days_8[20]``)
   * - hold, finish
     - +5.5 ps
     - +4.4 ps
   * - router violations
     - 0
     - 0

The next three ends at SS are two more date-unit flops (+20.0 ps) and a field-queue store flop
(+20.8 ps), so the locator's new paths are not among the four worst ends of the flow's report.
The sign-off command, the top's flow with this tile and the tile's hand-off views were not run.
