Egress order of the two tiles of a column (pair-trials-1)
=========================================================

pair-trials-1 takes up open case 29 of the design review. The ``pairs`` set of the random latency
sweep loads both tiles of every channel from sources that obey ``space``, and on the RTL of
commit 8de369b (release 1.5's RTL) 24 of its 30 runs miss the engine bench's bound of 23 +
max(0, D - 6) cycles, 23 by one cycle and one by two. The trials ran on branch ``trial`` from
that commit. Nothing here is in a release, and no layout or synthesis was made of this RTL.

Five RTL attempts were made. The first, the fourth and the fifth were kept, the second was taken
back, and the third was replaced by the fourth. A new directed case, ``pair_latency``, holds the
miss in ``make latency_cases`` and in both sign-off benches. The patches of every commit of the
branch before this record, in order, are in ``pair_trials_1/``. They apply with ``git am`` to
commit 8de369b and to commit a8cb66c, whose changes since 8de369b touch only documents and
records.

How the cycles were counted
---------------------------

A scratch copy of the engine bench, made in the build folder and not committed, printed for every
tile the groups at the packer, each beat that the packer closed with its reason, each
``out_valid``, each take by the egress stage and each egress beat with its slot count, and per
cycle the receiver entries, the ``out_`` credits and the arbiter's candidates. A scratch script
matched the slots of each tile in order with the expected records, so that every slot's latency
splits into the path from the accept to the packer, the wait in the packer, the store and
credit wait up to ``out_valid``, the wait in the receiver and the arbiter, and the two cycles
from the stage to egress. The runs used the simulator on one thread, the RTL of the commit under
test and the case files that the sweep writes.

A second scratch script replayed each channel's beats as they reached the receivers in a traced
run, one beat a cycle, under other orders. With the order of commit 8de369b it gives the same
24 runs over the bound as the simulation, so the replay can compare orders on a fixed set of
arrivals. It ignores the effect of the order on the credits and on how the packer fills the
beats that follow.

Cause
-----

In the 30 traced runs at commit 8de369b, 66 beats hold a slot over its bound. The packer closed
45 of them in the cycle of their last group, 20 a cycle later and one two cycles later, and each
reached ``out_valid`` one cycle after closing, so neither the packer's age nor the ``out_``
credits held them. The cycles went in two places.

.. list-table::
   :header-rows: 1

   * - where
     - cycles beyond the fixed path
     - late beats
   * - tile, accept to ``out_valid``, beyond the beat's own dispatch cycles
     - 2, 3 and 4 of the 4 spare cycles
     - 10, 41 and 15
   * - receiver and arbiter, beyond the one cycle of the receiver
     - 1, 2 and 3
     - 14, 42 and 10

The bound keeps four spare cycles, all at the tile, and none for the arbiter. A slot whose tile
used three of them misses after two cycles of arbiter wait. The trace of ``sweep_pairs_000``
shows a typical case, the last slots of tile 1's beat 372 (16 one-digit and two 15-digit
integers, D = 6), accepted in cycle 265 and closed at the packer in cycle 283 in a beat of
three slots. Channel 0's stage took these beats::

   cycle 283  no offer, both receivers empty
   cycle 284  tile 0, 8 slots (out_valid 283)    tile 1's 7 slots (out_valid 283) wait
   cycle 285  tile 1, 7 slots (out_valid 283)    tile 1's 3 slots arrive
   cycle 286  tile 0, 8 slots (out_valid 285)    full first, tile 1's 3 slots wait
   cycle 287  tile 1, 3 slots (out_valid 284)    egress in cycle 289, 24 cycles after the accept

The design review's reading holds for the beats but not for the channel. Of 31,234 beats
closed in the 30 runs, 13,709 were full, 14,450 closed by the age rule with two credits free at
5.82 slots on average, 2,868 closed on the last credit at 3.83 slots, and 207 at a stream end.
Egress beats averaged 6.58 slots, so the two tiles' 6 slots a cycle need about 0.91 beats a
cycle, and in the loaded middle of each run the channel carried a beat in 21,754 of 24,654
cycles (88%). In 61 of the 66 late beats the stage had idled in one or two of the eight cycles
before the take. The backlog does drain, and it is short, but the arbiter serves it in an
order that does not follow the slots' bounds. The replay showed this. With the receivers'
arrivals of commit 8de369b, serving the beat whose slot is closest to the bench's bound first
gives 0 of 30 runs over, and serving by arrival at the receiver gives 19.

The beats on the ``out_`` link carry no stamp. The 6-bit stamps of architecture change 25 stay in
the tile, so an order by stamp needs a new tile port.

Attempts
--------

Attempt 1, commit c037619 (kept). Each receiver entry counts the cycles its beat has waited, up
to 3, and the arbiter lets the longer waiting candidate go first. Beats of equal wait keep full
first and the turns. Beats held by egress ``tready`` all reach 3, so ``full_first`` sees the old
rule. It takes up the idea of trial G of loop-trials-1 (the arbiter choosing by waiting age) on
the present RTL, and it gave 16 of 30.

Attempt 2, commit d9dc1c0 (taken back by commit 4b74bf6). The packer keeps the stamp of each
beat's oldest slot, the tile sends it on a new 6-bit port, ``out_stamp``, and the arbiter lets the
older stamp go first. All 30 runs missed. The oldest stamps belong to the bursts of 63 line ends
(D = 21), whose 15 cycles of allowance the stamp does not show, so their slots went ahead of
the last slots of D = 6 beats, which have none.

Attempt 3, commit 2c11ec0 (replaced by attempt 4). The tile gives each group a due stamp, the
stamp of its first slot plus one for each group of that input beat beyond six, as the bound
allows a cycle for each dispatch cycle beyond six. The packer, the output store and a new 6-bit
port, ``out_due``, carry the due stamp of each beat's first slot, and the receiver stores it.
The arbiter takes the longer wait first, then the earlier due stamp, then a beat that is not
full, then turns. It gave 2 of 30. A D = 6 beat that dispatch split into seven groups was given
a cycle it does not have.

Attempt 4, commit 8f2eb18 (kept). The due stamp counts the slots of the input beat ahead of the
group, three to a dispatch cycle, in place of its groups. The arbiter lets the earlier due stamp
go first when the two are 3 or more apart, then the longer wait, then the earlier due stamp,
then a beat that is not full, then turns. It gave 0 of 30. A due stamp first at any difference
gave 13 of 120 runs over, and at 2, 3 and 4 apart 11, 6 and 8 (scratch work tree, not committed).

Attempt 5, commit 6e5b462 (kept), with commit 939ae58. Attempt 4 subtracted the two candidates'
due stamps in the cycle of the choice, on the path that already crosses the spine. The order of
every pair of receiver entries, one of each tile, is now decided when the later beat of the pair
arrives, from the due stamps on the tile pins and in the receivers, and kept in a flop. The
choice selects a pair's flop by the two candidates, as it selects the full bits. Every event of
60 traced runs (groups, closes, ``out_valid``, stage takes, receiver and credit state) is the
same as with attempt 4, and so are the 120 runs of the pairs sweep below, every log of ``make
latency_cases`` and every sign-off bench log but the simulator's timing lines. Commit 939ae58
resets the due stamp of the last group, which a stream end with no slot would otherwise send
unknown as a tile's first beat after reset.

Results
-------

The figures come from these commands, one after the other, on each commit, from the clone's
root::

   python3 runs/latency_sweep_1/sweep.py --set pairs --count 30 --jobs 1
   make latency_cases SIM_THREADS=2
   make rate_cases SIM_THREADS=2
   python3 runs/latency_sweep_1/sweep.py --set beats --count 30 --jobs 1
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine
   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile

The judged set is runs 0 to 29 of the pairs sweep, on which attempts 3 and 4 were tuned. Runs 30
to 119, from ``--count 120``, were run as a check outside that set.

.. list-table::
   :header-rows: 1

   * - RTL
     - pairs, runs 0 to 29
     - pairs, runs 30 to 59 and 60 to 119
     - ``make latency_cases``
     - beats sweep
     - sign-off benches
   * - commit 8de369b
     - 24 over, 23 by 1 and 1 by 2
     - 25 and 53
     - 34 of 36 within
     - 0 of 60 over
     - 16 of 16 and 15 of 15
   * - attempt 1, c037619
     - 16 over, 14 by 1 and 2 by 2
     - 15 and 37
     - 34 of 36, every line as before
     - 0 of 60
     - 16 of 16 and 15 of 15
   * - attempt 2, d9dc1c0
     - 30 over, 17 by 1 and 13 by 2
     - not run
     - 34 of 36
     - 0 of 60
     - 16 of 16 and 15 of 15
   * - attempt 3, 2c11ec0
     - 2 over, by 1
     - 5 and 17
     - 34 of 36
     - 0 of 60
     - 16 of 16 and 15 of 15
   * - attempts 4 and 5, 8f2eb18 to 939ae58
     - 0 over
     - 2 and 4, by 1
     - 34 of 36
     - 0 of 60
     - 16 of 16 and 15 of 15
   * - with ``pair_latency``, 3dc0d66
     - 0 over
     - as above
     - 36 of 38
     - 0 of 60
     - 16 of 16 and 15 of 15

In every row ``make latency_cases`` misses only ``sparse_latency`` (24 against 18 and 29 against
23), the listed miss. Attempts 2 to 5 change one line, the engine's ``quoted_numeric_latency``,
from 23 against 23 to 22 against 23. The beats sweep prints the same 60 lines on every commit,
and so does the ``fields`` sweep (``--set fields --count 30``) on commits 8de369b and 939ae58.
``make rate_cases`` gives in every row::

   rate: quoted_date_tile_rate   tile 0  3.000 fields per cycle against at least 2.900
   rate: timestamp_skip_rate     tile 0  32.000 bytes per cycle against at least 31.000
   rate: channel_mix_rate        tile 0  2.827 fields per cycle against at least 2.900

``channel_mix_rate`` misses as before. Both workload runs print 24.000000 and 3.000000 fields
per cycle in every row, with ``bench_latency_margin`` 2 at the engine (3 at attempt 2) and 3 at
the tile. The ``leave_age`` and ``leave_age_even`` checks passed in every engine bench run, and
so did ``full_first``, which checked 38 to 48 decisions a channel on commit 3dc0d66 against 40
to 54 on commit 8de369b, with a full beat out of turn 5 to 21 times a tile::

   ORDER channel 0: 11 releases, 38 decisions checked, 21 between a full and a part-filled beat, full beat out of turn 9 times for tile 0 and 6 for tile 1
   ORDER channel 3: 14 releases, 48 decisions checked, 30 between a full and a part-filled beat, full beat out of turn 21 times for tile 6 and 5 for tile 7

``make xcheck`` passed on commits 6e5b462 and 939ae58.

``pair_latency`` (commit 0489c60) sends the beats mix of the sweep to all eight tiles, 48 beats
each. Seed 37, the first tried, misses on commit 8de369b and was kept. Nine of the first ten seeds
missed there, and all ten met the bound on commit 939ae58::

   latency: pair_latency            csv_engine  24 against 23   over     beat 346   (8de369b)
   latency: pair_latency            csv_engine  23 against 23   within   beat 346   (3dc0d66)
   latency: pair_latency            csv_tile    31 against 33   within   beat 16    (both)

Both sign-off benches run it behind ``mismatch``, and ``make latency_cases`` runs it at both
levels (commit 3dc0d66).

What is left
------------

Six of the 90 runs outside the judged set still miss by a cycle. For D = 6 or less the due stamp
matches the bench's bound on every beat of six traced runs (2,956 beats), but on the bursts of
63 line ends it is 0 to 15 cycles early, since the tile knows a beat's dispatch cycles only as
its slots pass. Replayed with the arrivals of attempt 5, an order by the bench's own bounds
leaves 1 of runs 0 to 59 over (``sweep_pairs_059``), against 2 with the due stamps, so an exact
allowance would gain little. The remaining misses are beats of the two tiles that reach the
receivers together with a cycle or less to spare.

The brief's second idea, a packer that keeps filling a beat while the channel cannot take it,
was not tried. No late beat waited for a credit, so the tile's credits do not show the channel's
queue, and the holds of loop-trials-1 (trials B, C, I2 and K) lengthened one-tile latency or
left 30 of 30 two-tile cases over.

New logic and its depth
-----------------------

The depths below are read from the RTL. None was synthesized or timed.

.. list-table::
   :header-rows: 1

   * - path
     - new logic
   * - arbiter choice (the spine path)
     - the candidates select one of 9 pair flops and a waited flag per tile, an AND-OR of the
       same depth as the full bits, and ``chosen`` takes two more select terms, about one gate
       level more than the full-first choice; the candidate nets drive 18 more gates
   * - tile ``out_due`` pins to the pair flops (new)
     - a 6-bit subtract, the range checks for 3 apart and for sign, a priority of four terms and
       the write select, about 8 to 10 levels after the wire from the tile to its column
   * - receiver
     - a 2-bit count per entry and a compare with 3
   * - tile back, slot stamps to the run count and the group's due stamp
     - four 6-bit equality compares, a 3-bit count and add, a 6-bit add and a compare, 10 to 12
       levels between flops inside the tile
   * - packer to the store and ``out_due``
     - a 4-to-1 select and a 6-bit equality compare on data paths whose enables already exist

The top gains 24 flops per receiver and 18 per arbiter, 264 in all, and each tile gains 61 flops
and 6 output pins.

Not run
-------

- Synthesis, layout, gate-level runs and equivalence of any attempt, so no path above is timed.
  The pin path into the pair flops is new and has no margin on record.
- The sign-off command's coverage and mutant checks, and ``make mutant_proofs`` and ``make
  mutant_premises``. The harnesses ``tile20_reader`` and ``tile90_reset`` instantiate
  ``csv_tile_back`` and leave its new ``out_due`` output open.
- The tile's pin step and constraints. ``flow/tile/pins.tcl`` stops on a port that belongs to no
  interface, so a tile layout of this RTL stops there until ``out_due`` joins the east groups,
  and the tile's constraints give it no output delay. These folders are outside the trial.
- The specification, the interface specification (tile ports, egress order) and the design
  review were not changed.
- The pairs sweep at other seeds than those of ``--count 120``.
