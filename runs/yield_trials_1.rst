Yield to the lighter tile
=========================

yield-trials-1 takes up row 3 of the design review, section Review of the pacing ECO. In the engine
case ``channel_mix_rate`` the even tile of every channel gets beats of 7 integers and the odd tile
beats of 15 short integers, each as fast as ``space`` allows, and tile 0 took 2.827 fields a cycle
against the least rate of 2.9. The branch ``trial`` starts at commit 8de369b, whose RTL is that of
release 1.5. Nothing here is in a release, and no layout was made of this RTL.

Two attempts were made, and both are kept. They touch only the top (``csv_tile_link`` and
``csv_engine``) and leave the tile as it was. The second registers the first one's decision one
stage earlier and gives its figures line for line. The patches of both commits are in
``runs/yield_trials_1/`` and apply with ``git am`` to commit 8de369b.

How the traces were taken
-------------------------

A scratch copy of the engine bench, made in the build folder and not committed, printed in every
cycle the handshake of channel 0, each tile link's work count, ``space``, accept and yield, and the
lane requests of tiles 0 and 1 (``issue_valid`` and ``lane_valid`` of each ``csv_tile``). As in
pacing-trials-3, it also counted the cycles in which a tile had fewer than ``LANES`` requests. A
plusarg of the copy sets which beat its sources send when both tiles of a channel have ``space``:
the older beat, as the committed bench does, the newer one, the even tile's, the odd tile's, or the
two tiles in turn. The copies ran with the simulator on one thread.

The figures of the unchanged RTL were taken on the same machine with the same commands, from a
worktree of commit 8de369b in the build folder.

Cause
-----

The review's reading is right about the order of the beats but not about the yield, which acts
after every other accept of tile 0. The lines of channel 0 on the RTL of commit 8de369b::

   cycle 44  tvalid 1  tdest 1 | tile 0  work  4  space 1  accept 0  yield 0  lanes 3 | tile 1  work  9  space 1  accept 1  yield 0
   cycle 45  tvalid 1  tdest 0 | tile 0  work  2  space 1  accept 1  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 0
   cycle 46  tvalid 0          | tile 0  work  6  space 0  accept 0  yield 0  lanes 2 | tile 1  work  9  space 0  accept 0  yield 1
   cycle 47  tvalid 1  tdest 0 | tile 0  work  3  space 1  accept 1  yield 0  lanes 3 | tile 1  work 15  space 0  accept 0  yield 0
   cycle 48  tvalid 0          | tile 0  work  7  space 0  accept 0  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 0
   cycle 49  tvalid 1  tdest 1 | tile 0  work  4  space 1  accept 0  yield 0  lanes 3 | tile 1  work  9  space 1  accept 1  yield 0
   cycle 50  tvalid 1  tdest 0 | tile 0  work  2  space 1  accept 1  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 0
   cycle 51  tvalid 0          | tile 0  work  6  space 0  accept 0  yield 0  lanes 2 | tile 1  work  9  space 0  accept 0  yield 1

A yield shown in cycle c holds ``space`` low in cycle c+1. Tile 0's beats are charged 7 units, one
above the floor. After its accept in cycle 45, made with 2 units, its count is 6, at the floor, so
tile 1 yields and tile 0 takes its next beat alone in cycle 47. The count after that accept is 7,
because the unit above the floor of the beat of cycle 45 lands in the same cycle, and the yield
does not act. In cycle 49 both tiles' ``space`` is high, since tile 0's beat fits and tile 1's
count has fallen to the limit of 9 units. The bench's source sends the older beat, tile 1's, and
tile 0 takes its own a cycle later with 2 units. Tile 0 so receives two beats, 14 fields, every 5
cycles, and its lanes make two requests in place of three once every 5 cycles (cycles 41, 46, 51
and on). The 2.8 fields a cycle read as 2.827 over the bench's window of cycles 47 to 307.

The order depends on the source. With the scratch copy's other choices on the same RTL, tile 0
misses at 2.827 with the tiles in turn and at 2.838 with the odd tile first, and passes at 3.008
with the newer beat first and 2.992 with the even tile first.

Attempt 1: yield to the partner with less work (kept)
-----------------------------------------------------

In the cycle after the other tile's accept, a tile link now lowers ``space`` for one cycle when its
own work is above the other tile's, in place of only when the other tile's count is at the floor.
The counts compared are those that the two links hold in that cycle. They are the other tile's
work base plus the floor of the beat it has just taken, and the link's own work base, since the
link took no beat in the same cycle. The compare is made in the cycle of the accept and registered, so
``space`` sees that flop and the other tile's fresh-beat flag. The floor rule is a case of this
one, because a tile's count after an accept is never below the floor. Each link passes its work
base (the count after this cycle's decrement and landing charge) to the other link of its channel
as ``work_base``, and the ``starved`` output is removed. The change is commit 89f8baa.

The same lines with attempts 1 and 2. Tile 0 now takes its beats with 4 to 8 units, and no lane
request is missing::

   cycle 46  tvalid 1  tdest 0 | tile 0  work  8  space 1  accept 1  yield 0  lanes 3 | tile 1  work  9  space 0  accept 0  yield 0
   cycle 47  tvalid 0          | tile 0  work 12  space 0  accept 0  yield 0  lanes 3 | tile 1  work  6  space 0  accept 0  yield 0
   cycle 48  tvalid 0          | tile 0  work  9  space 0  accept 0  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 0
   cycle 49  tvalid 1  tdest 1 | tile 0  work  7  space 1  accept 0  yield 0  lanes 3 | tile 1  work  9  space 1  accept 1  yield 0
   cycle 50  tvalid 1  tdest 0 | tile 0  work  4  space 1  accept 1  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 0
   cycle 51  tvalid 0          | tile 0  work  7  space 0  accept 0  yield 0  lanes 3 | tile 1  work  9  space 0  accept 0  yield 1
   cycle 52  tvalid 1  tdest 0 | tile 0  work  4  space 1  accept 1  yield 0  lanes 3 | tile 1  work 15  space 0  accept 0  yield 0
   cycle 53  tvalid 0          | tile 0  work  8  space 0  accept 0  yield 0  lanes 3 | tile 1  work 12  space 0  accept 0  yield 1
   cycle 54  tvalid 1  tdest 0 | tile 0  work  5  space 1  accept 1  yield 0  lanes 3 | tile 1  work  9  space 0  accept 0  yield 0
   cycle 55  tvalid 1  tdest 1 | tile 0  work  9  space 0  accept 0  yield 0  lanes 3 | tile 1  work  6  space 1  accept 1  yield 0

Both tiles' ``space`` is still high together in cycle 49. After tile 0's accept in cycle 46 the
rule did not act, because tile 0 then held the more work (12 units in cycle 47 against 6). Tile
1's count did not yet hold the charge above the floor of its beat of cycle 45, which lands in
cycle 48, so the compare sees a tile's beat in flight only by its floor. Tile 0 still had 7 units
when it went second in cycle 49, and its lanes stayed busy.

A tile that yields is not starved in turn, by reasoning and not by a check. It yields at most
once per accept of the other tile, which takes a beat at most every second cycle, so its
``space`` is free of the yield in at least every second cycle.

Attempt 2: register the yield (kept)
------------------------------------

The yield flop now takes the other tile's accept from the ingress slice (``accept_data``) together
with the compare, so ``space`` meets one flop through the gate that the yield already had. The
decisions are the same in every cycle, and every figure below is that of attempt 1, line for line,
in every log's ``LATENCY``, ``RATE``, ``WINDOW``, ``FIGURE`` and ``BENCH`` lines and in both
sweeps. The change is commit e8a0bc9.

Results
-------

The figures come from these commands, run in this order from the clone's root::

   make rate_cases SIM_THREADS=2
   make latency_cases SIM_THREADS=2
   signoff run signoff/csv_engine.toml --only design,bench -j 2 --out build/signoff/bench_engine
   signoff run signoff/csv_tile.toml --only design,bench -j 2 --out build/signoff/bench_tile
   python3 runs/latency_sweep_1/sweep.py --set pairs --count 30 --jobs 1
   python3 runs/latency_sweep_1/sweep.py --set beats --count 30 --jobs 1

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make rate_cases``
     - ``make latency_cases``
     - engine bench
     - tile bench
     - ``pairs`` sweep
     - ``beats`` sweep
   * - commit 8de369b
     - 2 of 3 met; ``channel_mix_rate`` 2.827 on tile 0 (under) and 3.000 on tile 1
     - 34 of 36 within
     - 16 of 16 pass, 24.000000, least margin 2
     - 15 of 15 pass, 3.000000, least margin 3
     - 24 of 30 over, 23 by 1 cycle and one by 2
     - 0 of 60 over
   * - attempt 1, commit 89f8baa
     - 3 of 3 met; ``channel_mix_rate`` 3.017 on tile 0 and 2.987 on tile 1
     - 34 of 36 within
     - 16 of 16 pass, 24.000000, least margin 2
     - 15 of 15 pass, 3.000000, least margin 3
     - 23 of 30 over, all by 1 cycle
     - 0 of 60 over
   * - attempt 2, commit e8a0bc9
     - as attempt 1
     - as attempt 1
     - as attempt 1
     - as attempt 1
     - as attempt 1
     - as attempt 1

The two misses of ``make latency_cases`` are ``sparse_latency`` at both levels, as before. One line
changed, in a case that loads both tiles of every channel in turn::

   latency: quoted_numeric_latency  csv_engine  23 against 23   within   beat 72     (commit 8de369b)
   latency: quoted_numeric_latency  csv_engine  22 against 23   within   beat 32     (attempts 1 and 2)

In the engine bench the run behind ``config``, which holds that case, gained a cycle of margin
(1 in place of 0), and every other run kept its margin. The tile bench's runs are unchanged, as its
RTL is. In the ``pairs`` sweep four runs moved from over to within (000, 005, 008 and 026), three
from within to over (015, 016 and 017), and run 013 is over by 1 cycle in place of 2. The 60 lines
of the ``beats`` sweep are unchanged.

The scratch copy gave no short lane cycle in the engine workload's window (cycles 172 to 1387)
with any of its five source choices, on commit 8de369b and on attempt 1, and 24.000000 in each.
With attempt 1, ``channel_mix_rate`` passes with all five choices, the least rate being 2.987.

Other mixes
-----------

To see whether the rule holds beyond the one case, the scratch copy ran 40 more mixes, written by
a scratch script with the case generator's functions and not committed. One tile of every channel
gets beats of L integers (L of 7 to 11) and the other beats of H (H of 12, 15, 18 or 21), each
beat one 64-byte record. The lighter tile is even in half of the mixes and odd in the other half,
2.9 fields a cycle are asserted on tiles 0 and 1, and the bench's latency bound is measured with
``+diagnose``.

.. list-table::
   :header-rows: 1

   * - RTL
     - rate misses, older beat first
     - rate misses, other three source choices
     - least rate, all choices
     - latency misses, older beat first
   * - commit 8de369b
     - 2 of 40 (L = 7, H = 15)
     - 3 of 120 (L = 7, H = 15)
     - 2.821
     - 8 of 40, by 1 cycle
   * - attempt 2
     - 0 of 40
     - 0 of 120
     - 2.974
     - 6 of 40, by 1 cycle

The latency misses are the mixes with H = 21 and L of 7, 8 or 9, and with L = 11 and H = 18, both
parities each, and attempt 2 removes the two with L = 7. Both tiles of the channel are busy there,
as in open case 29, and the misses were not traced. On commit 8de369b the two mixes of L = 7 and
H = 15 stopped at their rate miss and gave no latency result. In four mixes that pass on both RTLs
the least margin fell by a cycle with attempt 2, those of L = 8 with H = 12 and of L = 9 with
H = 15 in one parity each and of L = 11 with H = 12 in both.

The ``space`` path
------------------

Before the change, the yield term at the ``space`` flop was the other tile's fresh-beat flag
(``beat_fresh``, ``beat_user`` and ``beat_dest`` of the ingress slice) and two compares of 8 bits
with the floor, one on each link's work flop. With attempt 2 the only term of the yield that
reaches ``space`` is the ``space_yield`` flop, through the gate that takes it into the flop's input.
In attempt 1 the yield was a registered compare ANDed with the other tile's fresh-beat flag, which
comes from the three flops of the ingress slice named above. No other term of ``space`` changed.

The yield flop's own input holds the other tile's ``accept_data`` (``tvalid``, ``tdest`` and
``tuser`` at the pins with the ``tready`` flop, a term that already reaches ``space`` and the work
count) and a compare of 9 bits of the other link's work base plus 6 against the link's own. The
work base comes from the work and landing charge flops through the decrement and the landing add,
and it also feeds ``room``, on the side of the ``space`` compares that does not come from the
boundary count. The compare adds load to both links' work base. No synthesis was run, so neither
that load nor the flop's own path is timed.

Not run
-------

No synthesis, layout, gate-level run, equivalence check or sign-off check beyond ``design`` and
``bench`` was run on this RTL, so the ``space`` path is not timed against a layout, and coverage
and mutants were not run at either level. ``make xcheck`` passed on attempt 2. The specification,
the interface specification and the design review still describe the floor rule, and they were not
changed. ``channel_mix_rate`` still runs only in ``make rate_cases``, so no sign-off bench run
guards the rule, and a mutant that stops the yield could survive the top's mutant check. The
latency misses of the mixes with heavy beats were found by these scratch runs and are not listed
elsewhere.

Layout of attempt 2
-------------------

The top was laid out once with both patches applied to commit a8cb66c, by ``make tile_final
engine_final`` in a scratch clone at 8 threads, beside the top's sign-off run of release-10. The
tile is the same as release 1.5's. The top synthesized to 64,253 cells (64,821 in release 1.5)
and the flow stopped in its ECO:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.5 (release-10)
     - attempt 2
   * - detailed route, setup at SS
     - -24.1 ps, TNS -122.2 ps
     - -177.0 ps, TNS -60,097.5 ps
   * - ECO, tiles' ``scan_in`` pins after route
     - -83.9 ps
     - -230.8 ps
   * - ECO, clock gates resized for slew at TT
     - 4
     - 30
   * - ECO route
     - closed
     - 85,968 router violations on 19,033 nets, the flow stops

The worst path at detailed route runs from ``ingress0_tdata[374]`` to a boundary mark flop of
``g_ingress[0]`` through five hold buffers. The ten worst ends at SS are the ingress marks, the
group parities and a ``tready`` flop, all fed from the ingress pins, and none is a yield or
``space`` flop; the ends beyond those ten were not read. The small change moved
the placement of the ingress marks and of the tiles' scan inputs, which the flow's hold repair
and ECO handle poorly. Before the trial can go into a release, the top's flow must close on it,
which this run does not show.
