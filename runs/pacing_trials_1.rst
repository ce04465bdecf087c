Pacing trials against the latency misses
========================================

pacing-trials-1 tries RTL changes against the directed latency cases of ``make latency_cases``
that miss their bounds, one cause at a time. It starts from commit 91d5dbd, whose RTL is that of
commit 100d8fe, the frozen RTL of releases 1.0 and 1.1. None of these changes is in a release,
and every layout and sign-off run would have to be made again before one is.

Each attempt was a commit of its own on a trial branch, which is not merged. Its patches are in
``runs/pacing_trials_1/``, written by ``git format-patch`` from that branch, and apply in order to
commit 91d5dbd (``git am runs/pacing_trials_1/*.patch``). For each one you find the figures of
``make latency_cases`` (the simulator on one thread) and of both sign-off benches, run one at a
time::

   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine

A latency figure is the slot with the least margin to its own bound, as ``make latency_cases``
reports it, given as tile and engine. The bounds are 18 and 23 cycles plus the allowance of the
beat, so the dense cases have larger bounds.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - change
   * - base
     - 91d5dbd
     - the RTL of releases 1.0 and 1.1
   * - 1
     - 317ae45 (patch 0001)
     - ``space`` in the second cycle after an accept counts the charge of the beat in the ingress
       register, and the hold for a quarter of four or more boundaries is removed
   * - 2
     - e3d08f2 (patch 0002), taken back in 6fb32d5 (patch 0003)
     - an aged part-filled beat leaves only while both ``out_`` credits are free
   * - 3
     - 4b4070e (patch 0004)
     - a TLAST beat is charged 3 cycles more, in place of 2 (on attempt 1)
   * - 4
     - 02a4bea (patch 0005)
     - a date or timestamp field of fewer than 10 bytes goes to a lane as malformed
   * - 5
     - 4985164 (patch 0006)
     - attempt 1 rewritten so that the charge of the beat in the register is held against the
       room left under the limit, with no adder after the boundary count
   * - 6
     - d0fe55d (patch 0007)
     - a lane that takes a short date or timestamp gets the integer type, so that the premise of
       the proof of engine mutant 1 holds again

Latency, tile and engine, against the bound at each
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - base
     - 1
     - 2
     - 3
     - 4 to 6
   * - ``beat_latency``
     - 37/18, 37/23
     - 37/18, 37/23
     - 37/18, 39/23
     - 17/18, 22/23
     - 17/18, 22/23
   * - ``beat_gap_latency``
     - 19/18, 24/23
     - 17/18, 22/23
     - 18/18, 23/23
     - 16/18, 21/23
     - 16/18, 21/23
   * - ``dense_latency``
     - 22/23, 27/28
     - 22/23, 27/28
     - 21/23, 26/28
     - 22/23, 27/28
     - 22/23, 27/28
   * - ``empty_latency``
     - 34/34, 39/39
     - 34/34, 39/39
     - 32/34, 37/39
     - 34/34, 39/39
     - 34/34, 39/39
   * - ``sparse_latency``
     - 24/18, 29/23
     - 24/18, 29/23
     - 24/18, 29/23
     - 24/18, 29/23
     - 24/18, 29/23
   * - ``short_date_latency``
     - 366/76, 364/81
     - 366/76, 364/81
     - 366/76, 363/81
     - 366/76, 364/81
     - 34/76, 39/81
   * - ``mixed_date_latency``
     - 125/34, 127/39
     - 125/34, 127/39
     - 125/33, 127/38
     - 125/34, 127/39
     - 26/33, 31/38
   * - ``paced_latency``
     - 20/18, 25/23
     - 18/18, 23/23
     - 18/18, 23/23
     - 18/18, 23/23
     - 18/18, 23/23
   * - ``paced_plain_latency``
     - 18/18, 23/23
     - 17/18, 22/23
     - 17/18, 22/23
     - 17/18, 22/23
     - 17/18, 22/23
   * - ``paced_date_latency``
     - 20/18, 25/23
     - 18/18, 23/23
     - 19/18, 24/23
     - 18/18, 23/23
     - 18/18, 23/23
   * - runs within the bound
     - 6 of 20
     - 12 of 20
     - 10 of 20
     - 14 of 20
     - 18 of 20

Attempts 5 and 6 give the same figures as attempt 4 in every case. The last lines of the run of
attempt 6::

   latency: sparse_latency        csv_tile    24 against 18   over     beat 4
   latency: sparse_latency        csv_engine  29 against 23   over     beat 4
   latency: short_date_latency    csv_tile    34 against 76   within   beat 4
   latency: short_date_latency    csv_engine  39 against 81   within   beat 4
   latency: 20 runs, 18 within the bound, 2 over, 0 without a result

Sign-off benches
----------------

.. list-table::
   :header-rows: 1

   * - attempt
     - tile bench
     - tile fields per cycle (goal 3.0)
     - engine bench
     - engine fields per cycle (goal 24)
   * - base
     - 15 of 15 pass
     - 3.000
     - 16 of 16 pass
     - 24.005
   * - 1
     - 15 of 15 pass
     - 2.999
     - 16 of 16 pass
     - 23.995
   * - 2
     - 15 of 15 pass
     - 3.000
     - fails ``test=config``, tile 2 at 24 cycles against 23
     - 23.993
   * - 3
     - 15 of 15 pass
     - 2.999
     - 16 of 16 pass
     - 23.995
   * - 4
     - 15 of 15 pass
     - 2.999
     - 16 of 16 pass
     - 23.995
   * - 5
     - 15 of 15 pass
     - 2.999
     - 16 of 16 pass
     - 23.995
   * - 6
     - 15 of 15 pass
     - 2.999
     - 16 of 16 pass
     - 23.995

From attempt 1 on, both workload figures are under their goals, so the throughput goal is not met
by any attempt that fixes ``paced_latency``. See section Throughput.

Attempt 1: the charge of a beat still in the ingress register
-------------------------------------------------------------

The pacing adds a beat's charge above the floor two cycles after the accept, and ``space`` for the
second cycle is decided in the first. Before, ``space`` was held low in that cycle only for a beat
with four or more boundaries in a 16-byte quarter, so a beat of 12 boundaries (three a quarter)
let the next beat in behind 2 cycles of uncounted work. In the cycle after the accept the beat sits
in the ingress register and its counts are there, so the link now compares the work count plus
that charge with ``WORK_LIMIT``. The quarter totals are removed. The tile bench paces its input by
the top's rule, so its model (``pacing_step`` in the bench package) changes where the rule does,
and the specification's section Top and the interface's ``space`` rules say the same.

``paced_latency`` and ``paced_date_latency`` come to 18 and 23 cycles, exactly their bounds, and
``beat_gap_latency`` comes inside its bound as well. Both benches pass.

Attempt 2: the leave rule on the last credit (taken back)
---------------------------------------------------------

A trace of ``beat_latency`` in the tile bench showed streams of 15 integers and 7 fields leaving
as five beats of 3 to 6 slots once a backlog had formed. The leave age then closed the open beat at
every group, and the ``out_`` loop, one beat every 2 cycles, fell behind the lanes. With the aged
close allowed only while both ``out_`` credits are free, the same streams leave as beats of 8, 8
and 6, but the tile still ends one stream every 10 cycles against the 9 charged, and the wait grows
to 37 and 39 cycles. Slow-filling beats (``paced_date_latency``) wait for the second credit and
pass their bounds by a cycle, and the engine bench's ``config`` run misses at 24 cycles. The change
was taken back.

Attempt 3: the charge of a stream end
-------------------------------------

With the packer's beats full, a dump of the tile's back showed where the tenth cycle goes. While a
group that ends a stream is on its way to the packer, ``issue_allow`` counts the beats that the
committed groups may still close (two full beats, the stream end, the open beat behind it and
three unseen groups, 7 against ``OUT_DEPTH`` = 5), so dispatch stops for 2 cycles every stream with
the output store empty. The stream's last group also issues alone, and its last field ends at the
stream end, with no boundary byte to count. The 15 integers take 5 dispatch cycles, the 7 fields 3
and the hold 2, 10 cycles, while the charge was 5, 2 and 2. A TLAST beat now pays 3 cycles for the
stream end, the 2 cycles of the hold and up to one lane cycle for the last group, which also covers
the part-filled egress beat that the 2 cycles stood for before. The streams are charged 10 cycles,
what they take, and both ``beat_latency`` and ``beat_gap_latency`` come within their bounds with
the packer as it was.

Attempt 4: short dates to a lane
--------------------------------

A date or timestamp of fewer than 10 bytes, quotes included, can only be malformed, but the date
unit took a cycle for each while the pacing charged it as a boundary. The field queue now types it
as a numeric field with the bad flag that too long a field gets, so a lane gives it value 0 and the
malformed flag, and its slot keeps the date or timestamp type. The reference model already gives
such fields value 0 and malformed, so no case changes, and both benches pass. The date unit now
takes only fields of 10 bytes or more, which the pacing counts as long. A date that a quoted
boundary byte splits into pieces shorter than 10 bytes is still charged only as boundaries, and
no case covers it.

Synthesis of the tile (``make tile_synth`` on 2 threads) gives 51,779 cells at attempt 4 against
51,972 on the base, under the 52,000 of the limits file, with an estimate of -101.3 ps by ideal
clocks and fan-out wires against -114.8 ps.

Attempt 5: timing of the ``space`` decision
-------------------------------------------

Attempt 1 added the beat's charge to the work count in series after the boundary count, on the way
to the ``space`` flop. To see the cost, the ingress register, the boundary count and two tile links
were synthesized alone in a scratch wrapper (not in the repository), with the tile's synthesis
settings, ideal clocks and fan-out wires, and no port delays:

.. list-table::
   :header-rows: 1

   * - RTL
     - worst path
     - slack (ps)
     - SLVT
   * - base
     - ``beat_dest`` to ``count_total``
     - 14.8
     - 16.8%
   * - attempt 1
     - ``beat_dest`` to ``space``
     - -49.8
     - 47.2%
   * - attempt 5
     - ``beat_dest`` to ``space``
     - 7.7
     - 19.5%

Attempt 5 keeps the rule of attempt 1 and registers the boundary counts as before. The link works
out the room left under the limit from its own flops, WORK_LIMIT + 2 × ``LANES`` less the work
count and less the TLAST charge, and the beat fits when the room is at least the floor and neither
n nor ``LANES`` × d is above it. It gives the same figures as attempt 4 in every latency case.
These are estimates of synthesis alone. The top was not synthesized with the tile's view, and no
layout was run, so the path from the ingress register to ``space`` is not timed against the top's
layout.

Attempt 6: the premise of the lane proof
----------------------------------------

Engine mutant 1 survives in the converter lane and is proved equivalent only for requests of the
integer or fixed-point type, and ``make mutant_premises`` checks that premise in every run of both
benches. At attempt 5 it failed, in 5 of the 12 runs at each level::

   premise failed: csv_tile_tb.dut.u_back.g_lane[0].u_lane.u_premise_lane took a request of type 3 with valid 1
   mutant_premises: csv_tile: 7 of 12 runs passed
   mutant_premises: csv_engine: 7 of 12 runs passed

Only a short date or timestamp reaches a lane, so dispatch now gives a lane the integer type for
any field of those types, while the order keeps the field's own type for its slot. A request with
the bad flag gives value 0 and the malformed flag whatever its type, so no slot changes. With it,
``make mutant_premises`` passed all 24 runs, with 8,441 lane requests and 14 resets checked at the
tile and 52,833 requests and 128 resets at the engine, the shortest reset 8 cycles. The latency
figures are those of attempt 4.

``make mutant_proofs`` proved the step of tile mutant 20 in dispatch (``tile20_order``) equivalent
on this RTL. The run was stopped in its second step, because the other four steps read only files
that no attempt changed (the back, the packer, the output store, the extractor and the lane).

Sparse records: no attempt
--------------------------

``sparse_latency`` misses by 6 cycles on a beat that reaches an idle tile, so no pacing change
can reach it. The beat holds 63 boundaries and one slot, the locator takes four boundaries a
cycle, and the slot leaves in cycle 24. Only a locator that passes skip fields faster, or a bound
that counts them, would meet it, and neither is a pacing change.

Throughput
----------

The workload's fields are charged one unit each, exactly the lanes' rate, so the pacing holds each
tile at 3 fields per cycle and the figure sits at the edge of its goal. The figure counts the slots
of whole egress beats in a window that ends at the last accept. The changed rule admits no beat
ahead of its charge, so the last accept came 8 cycles later in the tile bench (cycle 1350 against
1342), the window grew from 1248 to 1256 cycles, and it held one slot fewer than 3 a cycle. The
tile's output did not change. In traces of the tile workload at the base and at attempt 5, the
counts of slots out differ by at most 7 in every cycle, less than one egress beat, in both
directions, and both reach all 4,000 slots in cycle 1362. At the engine the window was the same
1216 cycles and held 12 slots fewer than at the base, and the run ended a cycle earlier (1503
cycles against 1504). The goals are in the limits files and are not changed here, so this stays a
miss of every attempt from 1 on.

Coverage and mutants
--------------------

At attempt 6 both levels were run through coverage and mutants as well, one after the other::

   signoff run signoff/csv_tile.toml --only design,bench,coverage,mutants -j 2 --out build/signoff/function_tile
   signoff run signoff/csv_engine.toml --only design,bench,coverage,mutants -j 2 --out build/signoff/function_engine

.. list-table::
   :header-rows: 1

   * - level
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - survivors
   * - tile
     - 100%, 100%
     - 29 of 30
     - 19 of 20
     - tile mutant 20 and tile control 90, as in release 1.0
   * - engine
     - 99.919%, 99.351%
     - 28 of 30
     - 19 of 20
     - engine mutant 1 and control 108, as in release 1.0, and engine mutant 27, new

Both levels pass their bars, but the engine lost ground against release 1.0. A coverage run of the
base in a clone of its own gave 100% of lines and 99.561% of branches at the engine, with the same
two branches unreached (the configuration decoder's empty packet and the saturation of the work
count). At attempt 6 the engine runs no longer reach the output store's close of two beats in one
cycle while it holds beats (``csv_tile_egress``, the ``2'b11`` case of ``closed_next``), which the
tile runs still reach. Engine mutant 27 holds bit 2 of tile 3's age stamp at 0, which moves the
leave age of that tile's part-filled beats, and no engine run now notices it::

   survivor 27 (all): rtl/csv_tile.sv:42: u_tile3.stamp[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)

It needs a better test before any of these attempts lands. None was written here.

Not run
-------

Gate-level runs, equivalence, the top's synthesis and every layout and sign-off stage beyond
these were not run on any attempt, and coverage and mutants only at attempt 6. The rates of tiny
streams (the design review, open case 22), which the larger TLAST charge lowers further, were not
measured. If these changes are taken, the specification's table of changes, the design review and
the pending rows of the four fixed causes need new entries, which this record does not make.

Choice
------

Take attempts 3 to 6 on attempt 1 (the head of the branch): 18 of the 20 latency runs come
within their bounds, against 6, and only ``sparse_latency`` is left. It cannot be signed off while
the workload figures stay at 2.999 and 23.995, it needs a test that catches engine mutant 27, and
its ``space`` path needs the top's synthesis and layout to show that it closes.
