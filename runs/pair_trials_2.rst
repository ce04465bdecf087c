Two-tile egress misses on release 1.7's RTL (pair-trials-2)
===========================================================

This record looks for the cause of the slots that leave one cycle over the engine's bound when
both tiles of a channel are loaded (design review, open case 29; pending row
``channel_pair_latency``), on the RTL of commit 06ef67c, and records the trials that followed. None
of them is a mend, and none is in a release.

Cause
-----

The engine's bound is the tile's bound plus the top's five registers, so a slot that leaves its
tile at the tile's own bound has no cycle left to wait for the channel's egress. With both tiles
of a channel loaded, both dispatch at full rate, their aged beats leave part-filled at 6.4 to 6.6
slots a beat, and the channel is idle only about one cycle in 15. Of the 120 random two-tile runs
of the ``pairs`` set (indices 0 to 119 of ``runs/latency_sweep_1/sweep.py``), 108 end exactly at
the bound. Each slot that went over had reached the receiver at a tile latency of 17 or 18 and met
a beat of the other tile that was due as early.

In ``sweep_pairs_013`` (now the engine case ``pair_mix_latency``), tile 0's beat 184, accepted in
cycle 192 with D = 6, is due by cycle 215. Its last group closed at once as an aged part-filled
beat of 6 slots and was on ``out_`` in cycle 212. In cycle 213 the arbiter compared it (due stamp
54) with tile 1's 8-slot beat of the 63-line-end burst (due stamp 53). They arrived in the same
cycle and the lead was 1, so the earlier stamp went first, and beat 184 left in cycle 216, 24
against 23. Four beats of the two tiles were due by cycle 221 with only cycles 219 to 221 left.

``bench_trace.patch`` adds a trace of one channel to the engine bench (``+trace_slots
+trace_channel=K``: accepts, packer groups, ``out_`` beats, arbiter inputs and choices, egress
beats and each slot's latency). ``feas.py`` reads such a trace and orders the channel's observed
beats earliest deadline first, each tile in order, each beat available three cycles after its
``out_`` beat and due by its tightest slot's bound. Over all 240 channel runs of indices 0 to 59,
every channel that missed misses by one cycle under that order too, so no arbiter order of the
same beats meets the bound. The check keeps the observed arrival times and leaves out the credit
feedback.

Trials
------

Runs over the bound among the ``pairs`` set, indices 0 to 119. Which runs miss changes with every
change, so a difference of a few runs is within the set's noise.

.. list-table::
   :header-rows: 1

   * - trial
     - runs over
   * - RTL of commit 06ef67c
     - 9 (013, 039, 053 and 059 among 0 to 59)
   * - arbiter lead of 1, 2 or 4 cycles for a due stamp to go first (3 in the RTL)
     - 12, 9, 11
   * - due stamp counting markers at four a cycle
     - the same 4 among 0 to 59
   * - due stamp with a floor from each beat's line ends
     - 17
   * - packer holds an aged beat a cycle when the next group fills it
     - 51 among 0 to 59
   * - packer holds only to keep a beat's tail together
     - 16
   * - the yield of release 1.8 (a cycle of work in the compare)
     - 7
   * - work limit 3 units lower while the partner holds more than a cycle of work
     - 3, but ``channel_mix_rate`` tile 0 falls to 2.811 fields a cycle, under its least
   * - work limit 2 units lower while the partner holds more than a cycle of work
       (``0001-Trial-a-tile-takes-two-units-less-work-while-its-cha.patch``)
     - 5; 7 with the yield of release 1.8

The last trial met ``make latency_cases`` as before except ``pair_latency`` at the engine (22
against 23 where it gave 23), ``make rate_cases`` (``channel_mix_rate`` 3.008 and 2.987) and
every sign-off bench chain, but it only lowers the misses, and it puts a selected limit into the
path to ``space``, the top's worst, without synthesis or timing. It was not taken.

Not run
-------

- Synthesis, timing or equivalence of any trial, and the ``beats`` and ``fields`` sets.
- A directed case built from the reported cycles 2593 to 2618 of channel 2 did not reproduce the
  miss in 40 seeds (29 of them ended exactly at the bound); it became ``pair_load_latency``, which
  meets the bound.
