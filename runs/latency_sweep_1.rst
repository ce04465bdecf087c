Loop, stamp and pacing changes of release 1.4, and a random latency sweep (latency-sweep-1)
===========================================================================================

This record covers the RTL changes of release 1.4 (architecture changes 24 to 26 in the
specification), the layout trials that chose the form of the pacing change, and random sources
that obey ``space``, run in both benches on the RTL of release 1.3 (commit cad6e94) and of release
1.4 (commit 00929fa). The release run of the new RTL is release-8 (runs/release_8.rst).

Changes
-------

- A third receiver entry per tile and the two-credit rule for an early close with fields in
  flight, taken from trial J of loop-trials-1 (``loop_trials_1/third_entry.patch``).
- The engine bench's ``full_first`` run, which its set-up tied to two receiver entries, now
  judges only beats 2 to 5 after a release, the beats that can only come from the receivers, and
  allows at most ``RX_DEPTH`` of each tile among them. It still catches the arbiter's mutants in
  the sign-off command's draw, and with two entries it makes the same check as before.
- A 6-bit cycle stamp (open case 28).
- The pacing charge ``n - d + LANES x p`` for long fields after long fields, and
  ``LANES x (d + q)`` with q the quote bytes halved, on tiles with a date column, with a hold of
  ``space`` in place of the sums on the path to it.
- A directed case, ``dispatch_window``, for the dispatch's two-word window (below).

Directed latency cases
----------------------

``make latency_cases`` on commit 00929fa gives 32 of 34 runs within their bounds. The two misses
are ``sparse_latency`` at both levels (24 against 18 and 29 against 23), as before. The cases that
changed, against commit cad6e94::

   latency: date_run_latency        csv_tile    18 against 18   within   beat 3     (was 32)
   latency: date_run_latency        csv_engine  23 against 23   within   beat 3     (was 37)
   latency: quoted_date_latency     csv_tile    15 against 18   within   beat 2     (was 31)
   latency: quoted_date_latency     csv_engine  20 against 23   within   beat 2     (was 36)
   latency: marker_burst_latency    csv_tile    20 against 20   within   beat 3     (was 21)
   latency: marker_burst_latency    csv_engine  25 against 25   within   beat 3     (was 26)

The other directed cases keep their figures.

Form of the pacing change
-------------------------

Each trial below was laid out with the project's flow at the top, on the tile of the first two
changes. The figures are the flow's own reports, at 8 threads, and not sign-off figures.

.. list-table::
   :header-rows: 1

   * - trial
     - quote handling and sums
     - result
   * - 1
     - the quote state as a prefix parity over the beat in the ingress register, in series with the
       boundary count, and the pair term as a sum on the path to ``space``
     - ``quoted_date_latency`` meets its bound; synthesis slack -511.6 ps by ideal clocks (against
       -310.6 ps without the change), placement -298.7 ps on the ``space`` flops; stopped
   * - 2
     - the parity worked out from the channel pins and loaded with the beat
     - ``space`` no longer worst, but the pins' paths into the parity flops missed by 204.9 ps at
       global route (``ingress2_tdata[147]``); stopped
   * - 3
     - no quote tracking: half the quote bytes charged as dates, and the sums for q and p
       compared on the path to ``space``
     - placement -243.4 ps on ``space`` through the quote count and its adders; stopped
   * - 4
     - as 3, with a hold of ``space`` in place of the sums
     - placement -73.1 ps on ``space``, through the select of the beat's characters by its
       destination
   * - 5
     - as 4, with the characters loaded with the beat
     - placement -16.2 ps on ``space`` and -63.5 ps worst (an ``egress2_tready`` path, repaired
       later); after detailed routing +18.7 ps setup and +5.2 ps hold, and +18.1 ps and +10.1 ps in
       the finish report. Taken.

Mutant of the dispatch window
-----------------------------

With the tile bench's pacing model following the new rules, the ``groups`` run with the stall no
longer met the timing that had caught tile mutant 26 (``near[11]`` of the dispatch stuck at 1,
that is ``near[2][3]``), and the sign-off command's mutant check at the tile listed it as a
survivor. The new case ``dispatch_window`` puts two empty integers, a 16-digit integer from a
word's last byte and a timestamp ending two words later behind a record that keeps dispatch busy.
With ``near[2][3]`` set to 1 by hand in a copy of the RTL outside the repository, the case fails
at both levels (the timestamp's slot comes out malformed with value 0) while the ``groups`` run
with the stall passes. In the sign-off command's mutant check at the tile on the final RTL, the
survivors are tile mutant 20 and control 90 again.

Random sources
--------------

``runs/latency_sweep_1/sweep.py`` writes cases with the case generator into a scratch clone's
``tests/cases``, runs each in the benches with ``+diagnose`` and prints the tightest slot
against its bound. Every source sends as fast as ``space`` allows, 48 beats a tile. It was run by
hand with ``--count 30`` for each set, on scratch clones of the two commits; it is not part of
the build or of continuous integration.

- ``beats``: tiles 0, 2, 4 and 6, each a random order of whole beats of the directed cases'
  kinds (16 one-digit and two 15-digit integers, a digit and 63 line ends, four 15-digit integers
  twice), random numeric records and quoted numeric records. The other tile of each channel is
  idle.
- ``fields``: tiles 0, 2, 4 and 6, random schemas of integer, fixed-point, date, timestamp and
  skip columns, with the random case's field generator (quotes, malformed and long values) and
  runs of empty lines.
- ``pairs``: the ``beats`` mixes on all eight tiles, at the engine only.

.. list-table::
   :header-rows: 1

   * - set, level
     - runs
     - over the bound, commit cad6e94
     - over the bound, commit 00929fa
   * - ``beats``, engine
     - 30
     - 19, by 1 cycle
     - 19, by 1 cycle
   * - ``beats``, tile
     - 30
     - 8, by 1 cycle
     - 8, by 1 cycle
   * - ``fields``, engine
     - 30
     - 0
     - 0
   * - ``fields``, tile
     - 30
     - 0
     - 0
   * - ``pairs``, engine
     - 30
     - 30, by 1 to 3 cycles
     - 30, by 1 to 2 cycles

Of the 150 runs, 125 give the same margin on both commits. The changes of release 1.4 mend the
directed cases above but not these misses, which have other causes:

- ``beats``: the worst slot is the last of a beat of 63 records (D = 21, bound 33 at the tile and
  38 at the engine) that the pacing let in behind 2 to 3 cycles of queued work, which the bound's
  four spare cycles must also cover for the upper word and the packer. A trace of
  ``sweep_beats_006`` at the tile shows the burst accepted in cycle 169 with 7 units (2.3
  cycles) of work queued and its last slot out 34 cycles later; the tile's egress meanwhile runs
  at the lanes' 3 slots a cycle (design review, open case 30). The engine runs whose worst slot
  lies in a beat of D = 6 or less (24 against 23) were not traced.
- ``pairs``: both tiles of a channel load it, and slots wait for the channel's one beat a cycle,
  which the testbench counts in the latency while the interface specification counts it as
  backpressure (open case 29).

Not run
-------

- Synthesis or layout of the trials beyond the stage named, and any sign-off check of the trials.
- The random sets at other seeds or sizes, and random mixes loading both tiles at the tile
  level, which its bench cannot do.
- The proof harnesses of ``make mutant_proofs`` on the changed RTL. The stamp ports that
  ``tile20_reader``, ``tile90_reset``, ``tile20_order`` and ``extractor_reset`` take were widened
  with it.
