Trials against the ``out_`` link's loop (loop-trials-1)
=======================================================

The ``out_`` link gives a tile two receiver entries (``RX_DEPTH`` = 2) on a loop of four cycles.
The packer closes a part-filled beat once its oldest slot is ``LEAVE_AGE`` cycles old and a credit
is free, so under a backlog half the beats can leave with 4 slots and the loop then carries only
3 slots a cycle (design review, open case 26). These trials changed the RTL of commit caa3b67 in a
scratch clone and judged each change by simulation only: ``make latency_cases`` at both levels,
the sign-off command's ``design`` and ``bench`` checks at both levels (``--only design,bench``),
and random sources that obey ``space``, built with the case generator outside the repository. No
trial was synthesized or laid out, and none is in the design.

A new directed case, ``marker_burst_latency``, reproduces the loop: a beat of 16 one-digit and two
15-digit integers, a beat of ``3`` and 63 line ends, and a beat of 16 records of an integer and a
skipped field, eight times back to back to tile 0. The aged burst slots leave in beats of 4 and 8
slots, and the markers behind them come 4 a cycle. On caa3b67 it misses by one cycle::

   latency: marker_burst_latency    csv_tile    21 against 20   over     beat 3
   latency: marker_burst_latency    csv_engine  26 against 25   over     beat 3

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - baseline
     - caa3b67
     - ``marker_burst_latency`` 21/20 and 26/25; engine bench 16 of 16; 14 of 260 random one-tile
       mixes miss
   * - D
     - ``RX_DEPTH`` = 3 alone
     - every directed case within, but the engine bench fails ``dense`` (29/23), ``config``
       (24/23) and ``full_first``, and 30 of 30 random cases loading both tiles of each channel
       miss
   * - F
     - ``RX_DEPTH`` = 3, and a part-filled beat closes early only while two credits are free
     - ``marker_burst_latency`` 20/20 and 25/25; engine bench 15 of 16 (``full_first``)
   * - G
     - F with the arbiter choosing by waiting age
     - as F; 12 of 30 two-tile cases miss
   * - H
     - ``RX_DEPTH`` = 3 with every credit free for an early close
     - ``paced_latency`` 21/18, ``paced_plain_latency`` 20/18, ``paced_date_latency`` 19/18
   * - B, C
     - hold an aged beat while it would fill within 3 cycles, or 1
     - ``record_burst_latency`` 33/33 and 37 of 60 random cases miss (B); 6 of 60 miss (C)
   * - I2, I2b
     - hold while the next groups come from the same input beat
     - ``paced_latency`` 19/18
   * - J
     - F, with the two-credit rule only while fields are in flight behind the open beat
     - ``marker_burst_latency`` 20/20 and 25/25, ``paced_latency`` 17/18, ``paced_plain_latency``
       16/18; engine bench 15 of 16 (``full_first``), tile bench 15 of 15; throughput 3.000000 and
       24.000000; 3 of 260 one-tile mixes miss
   * - K
     - J with no early close within 2 cycles of a previous beat
     - 13 of 60 one-tile and 30 of 30 two-tile cases miss
   * - L
     - J with the reserve waived at an age of 16 or more
     - ``dense`` 29/23 in the engine bench, 30 of 30 two-tile cases miss

J is the best trial. Its diff against caa3b67 is ``loop_trials_1/third_entry.patch`` (``git
diff`` of the trial's RTL). It adds one 609-bit entry and three pointer and valid bits to each of
the eight receivers, about 4,900 flops in the spine, and a three-way entry select in the arbiter.
Every other directed case keeps its figure, and the six listed misses stay as they were.

``full_first`` holds ``egress`` ``tready`` low until both tiles back up, then expects beats 2 to 5
to come back to back, two from each tile. It is written for two receiver entries, and with three
its set-up fails ("3 and 1 beats of tiles 2 and 3"). Scaling its counts to ``RX_DEPTH`` did not
mend it, because its premise that a freed entry's next beat arrives only after the held beats
have left does not hold for six held beats. The case needs rework before J can be taken.

Random sources
--------------

.. list-table::
   :header-rows: 1

   * - set
     - baseline
     - J
   * - 260 one-tile beat mixes
     - 14 miss
     - 3 miss
   * - 120 one-tile mixes with dates, quotes and skip fields
     - 16 miss
     - 9 miss
   * - 30 cases loading both tiles of every channel
     - 15 miss
     - 13 miss

Two further causes came out of the traces. The packer's 5-bit slot stamp wraps at 32 cycles, so a
slot of a beat with D of 20 or more that reaches the packer 32 cycles after its beat looks young
and is held (one traced beat waited 2 more cycles). A 6-bit stamp in a scratch copy cut the
misses of the second set from 16 to 11 on the baseline and from 9 to 3 with J (design review, open
case 28). With both tiles of a channel busy, each sends aged beats of 6 slots in turn and the two
fill the channel's one beat a cycle exactly, so a backlog does not drain (open case 29). The
testbench counts those arbiter waits in a slot's latency, while the interface specification
counts a cycle in which the channel cannot take a beat as backpressure. Six of the random one-tile
cases miss at 34 against 33 on every RTL tried: bursts of D = 21 queued behind 2 to 3 cycles of
work, whose last slots wait 1 to 2 cycles for a credit.

Not run
-------

Synthesis, layout, gate-level runs, coverage, mutants and the mutant proofs of any trial. The
proof harnesses ``tile20_reader`` and ``tile90_reset`` use ``csv_tile_back``, whose ports J
changes.
