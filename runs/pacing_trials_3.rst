Lane bubbles at the engine
==========================

pacing-trials-3 takes up the lane bubbles that pacing-trials-2 found in the engine workload on
branch ``eco``. The branch is release 1.2 with the patches of pacing-trials-1 and the
``leave_age`` case of pacing-trials-2 applied (commit de24ea1), so its RTL is that of attempt 6.
Nothing here is in a release, and no layout was made of this RTL.

One attempt was made, and it was kept. Its change is commit 2c2c52d, which touches only the top
(``csv_tile_link`` and ``csv_engine``), adds no register and leaves the tile as it was. The tile
bench's model of the pacing is not changed, because it paces a tile alone.

How the bubbles were counted
----------------------------

A scratch copy of each bench, made in the build folder and not committed, samples the lane
requests of every tile at the falling clock edge (``issue_valid`` and ``lane_valid`` of each
``csv_tile``) and, after the workload's figure, prints the cycles of the measuring window in which
a tile had fewer than ``LANES`` requests. The copies ran with the simulator on 2 threads on the
branch's RTL (``+test=workload``). The same copies printed the link and front registers named
below for the traces.

Cause
-----

At commit de24ea1 the engine workload gave four short tile-cycles, and the tile workload none::

   SHORT tile 0: 1 cycles with fewer than 3 lane requests in cycles 172 to 1387; 1204:2
   SHORT tile 1: 1 cycles with fewer than 3 lane requests in cycles 172 to 1387; 237:2
   SHORT tile 6: 2 cycles with fewer than 3 lane requests in cycles 172 to 1387; 237:2 1279:2

All four come about in the same way. In tile 1 before cycle 237 the locator had no word in cycle
234 and wrote no field, the field queue fell from 5 fields to 2, and dispatch issued a group of
two. The words were late because the beat that holds them (accepted in cycle 231) reached the
tile's pin only in cycle 233. Tile 1's work count at its accepts fell from 4 to 2 units over the
cycles before (4, 3, 3, 2), so by the count it was close to running dry, and its ``space`` was high
in every cycle in which it could take a beat. The beats still came every three cycles. The lines
of channel 0 (work count, ``space`` and accept of each tile)::

   cycle 229  tvalid 0          | tile 0  work  8  space 0  accept 0 | tile 1  work 6  space 0  accept 0
   cycle 230  tvalid 1  tdest 0 | tile 0  work  8  space 1  accept 1 | tile 1  work 3  space 1  accept 0
   cycle 231  tvalid 1  tdest 1 | tile 0  work 11  space 0  accept 0 | tile 1  work 2  space 1  accept 1
   cycle 232  tvalid 0          | tile 0  work  8  space 0  accept 0 | tile 1  work 6  space 0  accept 0
   cycle 233  tvalid 1  tdest 0 | tile 0  work  8  space 1  accept 1 | tile 1  work 3  space 1  accept 0
   cycle 234  tvalid 1  tdest 1 | tile 0  work 11  space 0  accept 0 | tile 1  work 4  space 1  accept 1

Tile 0 is paced at its limit on beats of 9 to 10 fields, so its ``space`` returns in the second
cycle after its own accept, which is also the second cycle after tile 1's accept, when tile 1's
``space`` returns. The bench's source then sends the older beat, tile 0's, and tile 1 takes its
beat a cycle later. Each tile gets a beat every three cycles, and the channel idles in the third.
Tile 1's beats held 8 to 10 fields (9, 9, 8, 9, 8 and 10 boundaries from cycle 215), fewer than
3 fields a cycle at that spacing, so its lanes ran dry. Tile 6 in cycles 237 and 1279 and tile 0
in cycle 1204 show the same lines, with their own counts at 2 to 4 units and the other tile's at 7
to 12. The bubbles come from the order of two tiles on a channel, not from the limit, so they do
not show at the tile, whose bench has no second tile.

Attempt 1: yield to a starved partner (kept)
--------------------------------------------

In the cycle after a data beat for one tile of a channel is accepted, when that tile's work count
is at most the floor (2 × ``LANES``, so no work is queued ahead of the beat it has just taken) and
the other tile's count is above it, the other tile's ``space`` stays low in the next cycle. The
starved tile's beat then goes first, and the yielding tile, which holds more than 2 cycles of work,
takes its beat a cycle later. That beat waits on the port, where latency is not yet counted. The
rule needs a tile's fresh-beat flag from the ingress register and each link's work count compared
with the floor, all from flops, and each link passes its flag to the other (``starved``).

Three earlier forms were tried in the work tree before the commit, and none was committed:

- yield when the own count is above the partner's: one short cycle was left, in tile 3 in cycle
  631. Tile 3 had yielded in cycle 622 to a partner whose beat in the ingress register did not
  fit, the channel idled, and tile 3 took its next beat with a count of 2 units.
- the same, once the partner's beat fits: no short cycle, but the engine bench's ``mismatch`` run
  failed::

     fail run/test=mismatch: BENCH FAIL tile 2 slot 0: latency 24 cycles is over the bound of 23 for record 1758: column 15 type 1 malformed 0 eor 1 value 724 (0x00000000000002d4), beat 169

  Tile 2 there runs on short fields at its limit and tile 3 on long fields at the floor charge,
  and tile 2 yielded in most rounds, although tile 3's count stayed above the floor in them. Tile
  2's beat 169 then went in on the first cycle that its own rule allowed, cycle 77 with a count of
  9 units. Its slot left the tile 18 cycles later and waited a cycle at the egress arbiter behind
  a beat of tile 3. At commit de24ea1 tile 3's older beat held that accept back to cycle 78, with
  6 units of work ahead.

- the same with a partner count of at most 6 to 10 units as well: no short cycle, and
  ``mismatch`` passes at every one of these thresholds in the scratch copy. The committed rule
  leaves out the partner's fit, which comes from the boundary count, and takes the floor, 6 units,
  as the threshold. In every bench run it gives the same margins as this form at 6 units.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - engine short tile-cycles
     - tile short cycles
     - engine bench
     - tile bench
   * - commit de24ea1
     - 4 (tiles 0, 1 and 6)
     - 0
     - 16 of 16 pass, 23.995
     - 15 of 15 pass, 2.999
   * - own count above the partner's, not committed
     - 1 (tile 3)
     - 0
     - workload run only, 23.989
     - not run
   * - the same once the partner's beat fits, not committed
     - 0
     - 0
     - fails ``test=mismatch``, 24 against 23 on tile 2, 23.992
     - not run
   * - attempt 1, commit 2c2c52d
     - 0
     - 0
     - 16 of 16 pass, 23.997
     - 15 of 15 pass, 2.999

The bench figures of attempt 1 come from these runs, one after the other::

   signoff run signoff/csv_engine.toml --only design,bench -j 3 --out build/signoff/bench_engine
   signoff run signoff/csv_tile.toml --only design,bench -j 3 --out build/signoff/bench_tile

With every lane busy the figures stay under 24 and 3, because the window's ends fall among egress
beats of 8 slots, as pacing-trials-2 found. The tile's RTL did not change, and its bench gives
the figure of commit de24ea1.

``make latency_cases`` (the simulator on 2 threads) gives the figures of commit de24ea1 in every
case, line for line in every log's ``LATENCY`` lines, since the directed cases send traffic to one
tile and the rule never acts::

   latency: sparse_latency        csv_tile    24 against 18   over     beat 4
   latency: sparse_latency        csv_engine  29 against 23   over     beat 4
   latency: 20 runs, 18 within the bound, 2 over, 0 without a result

.. list-table::
   :header-rows: 1

   * - case
     - tile, against the bound
     - engine, against the bound
   * - ``beat_latency``
     - 17/18
     - 22/23
   * - ``beat_gap_latency``
     - 16/18
     - 21/23
   * - ``dense_latency``
     - 22/23
     - 27/28
   * - ``empty_latency``
     - 34/34
     - 39/39
   * - ``sparse_latency``
     - 24/18, listed miss
     - 29/23, listed miss
   * - ``short_date_latency``
     - 34/76
     - 39/81
   * - ``mixed_date_latency``
     - 26/33
     - 31/38
   * - ``paced_latency``
     - 18/18
     - 23/23
   * - ``paced_plain_latency``
     - 17/18
     - 22/23
   * - ``paced_date_latency``
     - 18/18
     - 23/23

The sign-off benches' runs were also made with ``+diagnose`` in the scratch copies, with each
tile's least margin to its bound printed, at commit de24ea1 and at attempt 1. Every tile of every
run kept its margin or gained, but for the run behind ``overflow`` (``full_first``), which stalls
egress and does not assert latency:

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - margin at de24ea1 (cycles)
     - margin at attempt 1 (cycles)
   * - engine ``workload``
     - 7
     - 1
     - 2
   * - engine ``groups``
     - 0 and 4
     - 3 and 4
     - 4 and 5
   * - engine ``mismatch``
     - 6 and 7
     - 5 and 0
     - 6 and 1
   * - engine ``full_first``, egress stalled
     - 3
     - -175
     - -176

The engine then ran through coverage and mutants as well::

   signoff run signoff/csv_engine.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/function_engine

It passed all four checks: coverage of 100% of lines and 99.567% of branches, with the two
branches unreached before (the configuration decoder's empty packet and the saturation of the work
count), mutants 29 of 30 and controls 20 of 20, with engine mutant 1 the survivor, as in release
1.0. None of the 30 mutants fell in the new lines. The benches do not notice the yield either: the
RTL of commit de24ea1 passes them, so only the scratch count of short cycles tells the two apart.
No committed check guards the rule.

``make mutant_premises`` passed all 24 runs, with 8,441 lane requests and 14 resets checked at the
tile and 60,463 requests and 144 resets at the engine, the shortest reset 8 cycles, and ``make
xcheck`` passed.

The space path
--------------

The yield meets the ``space`` flop's input from flops only, and the path from the boundary count
still holds the boundary sum and the two compares against the room of attempt 5. To see the cost
before a layout, the ingress register, the boundary count and two tile links of one channel were
synthesized alone in a scratch wrapper (not in the repository) with the top's libraries and cell
bars, 888 ps, 27 ps of uncertainty and 5% cell derates, ideal clocks and fan-out wires, on 3
threads, once with the links of commit de24ea1 and once with attempt 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - inputs
     - ``space`` of link 0 (ps)
     - ``space`` of link 1 (ps)
     - worst path of the wrapper (ps)
   * - commit de24ea1
     - no input delay
     - +28.3
     - +27.6
     - +14.6, to ``count_total[5]``
   * - attempt 1
     - no input delay
     - +23.5
     - +13.4
     - +12.8, to ``count_total[5]``
   * - commit de24ea1
     - 356 ps on the stream inputs
     - +21.7
     - +11.3
     - +11.3, to ``space`` of link 1
   * - attempt 1
     - 356 ps on the stream inputs
     - +26.0
     - +28.0
     - +15.3

The ``space`` paths run from the ingress register's ``beat_dest`` flop, or once from the
registered boundary count, through the boundary sum and the compares. The boundary count's RTL is
the same in both, yet its own worst path moved by 1.8 ps and the ``space`` paths by up to 17 ps in
either direction, so these figures show the spread of the synthesis and no cost of the yield that
they can tell apart from it. Only a layout of this RTL can show whether the
top still closes, and none was made.

Not run
-------

No synthesis of the tile or the top, no layout, no gate-level run, no equivalence check and no
sign-off check beyond ``design``, ``bench``, ``coverage`` and ``mutants`` at the engine and
``design`` and ``bench`` at the tile was run on this RTL, so the ``space`` path is not timed
against a layout. The design review and the pending rows were not changed, and the README
still gives release 1.2's figures. The tile's coverage and mutants were not run, because its RTL
did not change.
