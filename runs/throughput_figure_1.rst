Throughput figure over whole blocks
===================================

throughput-figure-1 replaces the way the workload run measures ``FIGURE fields_per_cycle``, the
figure behind the sign-off goals of 3.0 at the tile and 24.0 at the engine. It changes the benches
and the workload case only (commit 13b64c8) and the interface specification (commit 884bd6a). The
RTL is that of release 1.2, unchanged.

Cause
-----

The old figure counted the slots of egress beats in one window for all tiles, from 64 cycles after
the last tile's first egress beat to the first source's last accept, cut to whole 8 cycles. Both
ends fall at arbitrary cycles among egress beats of 8 slots, so the count of slots out by either end
depends on how the slots were packed, by up to 7 slots a tile. Release 1.2's engine bench read
24.005, above the 24 that eight tiles of three lanes can give, and trial 1 of pacing-trials-2 read
23.996 with every lane busy in every cycle of the window.

Fix
---

Every tile of the workload case now repeats its own block of 24 records 21 times. The generator
draws the block's field lengths from 4 to 8 bytes, then moves them by one byte at a time until the
block fills exactly 21 beats (1,344 bytes, 192 fields). A tile gets 4,032 fields against about
4,000 before, and the case stays all-numeric on all eight tiles.

The benches find each tile's period from the case itself (the shortest repeat of its data beats and
of its slots), log the egress cycle of every slot, and measure each tile between the egress of slot
j and slot j + n × 192. The window starts 64 cycles after every tile's first egress beat, ends before
the first source runs dry, and may skip blocks at its start while the tile settles. It holds whole
repeats of m blocks, where m is the smallest count over which every slot leaves, and every ingress
beat is accepted, exactly S cycles after its counterpart m blocks before. The tile's figure is then
exact. Where no m fits, the tile's part of the figure is the lower end of its lanes' rate,
(n × 192 - h) / W, with h the fields accepted and not yet out at the window's start. The engine's
figure is the sum of its tiles'. The figure is cut to six decimals, not rounded, and the run fails
when a tile's part of the case does not repeat. The interface specification, section Throughput
figure, states the method and its error.

The run fails on a case that does not repeat. With the old workload case in a scratch folder and the
new tile bench::

   cycle 1426: tile 0: the case does not repeat a block of beats, so no whole period can be measured
   BENCH FAIL tile 0: the case does not repeat a block of beats, so no whole period can be measured

The per-tile ``RATE`` check of the ``rates`` and ``mismatch`` runs is unchanged. Its window runs
between two egress beats of the same tile, not at arbitrary cycles, and it allows one cycle of the
window, which covers where full beats fall at 3 slots a cycle. Those cases do not repeat a block,
so the new method cannot be applied to them without changing what they test. Both runs pass at both
levels.

Release 1.2's RTL
-----------------

Commands::

   make sim LEVEL=csv_engine TEST=workload
   signoff run signoff/csv_tile.toml --only design,bench -j 3 --out build/signoff/bench_tile
   signoff run signoff/csv_engine.toml --only design,bench -j 3 --out build/signoff/bench_engine

Both benches pass every run (tile 15 of 15 items, engine 16 of 16). The lines of the sign-off
command's workload runs::

   WINDOW tile 0: period 21 beats and 192 fields, 0 blocks skipped to settle, slots 194 to 3842 out in cycles 94 to 1310, 3648 fields of 19 blocks in 1216 cycles, 3.000000 fields per cycle; held 43 and 43; repeats every 1 blocks in 64 cycles, exact
   WINDOW measured 3.000000 fields per cycle at egress, error at most 0.000000
   FIGURE fields_per_cycle 3.000000

   WINDOW tile 4: period 21 beats and 192 fields, 1 blocks skipped to settle, slots 416 to 3872 out in cycles 234 to 1386, 3456 fields of 18 blocks in 1152 cycles, 3.000000 fields per cycle; held 58 and 58; repeats every 1 blocks in 64 cycles, exact
   WINDOW measured 24.000000 fields per cycle at egress, error at most 0.000000
   FIGURE fields_per_cycle 24.000000
   figures: bench_fields_per_cycle=24 bench_cycles=1515

The sign-off command's coverage and mutants on the new case, each with its own ``--out`` folder
and ``-j 3``, give what release 1.2 gave: lines and branches at 100% at the tile, and 100% and
99.6% (454 of 456) at the engine; mutants 29 of 30 and controls 19 of 20 at the tile, 29 of 30 and
20 of 20 at the engine, with the same survivors (tile mutant 20 and control 90, engine mutant 1).
``make cases_check`` and ``make docs`` pass.

Every tile of the engine repeats every block in 64 cycles. Tiles 4 and 5 skip one block: their
first block took 62 cycles, because their egress was still catching up, which is the error that
the old window counted.

A lane kept idle
----------------

Scratch copies of the RTL in ``build/rate_bubble/`` (not committed) add an 8-bit counter of K
cycles to ``csv_dispatch`` and, in the cycle in which it is 0, let a group take only ``LANES`` - 1
numeric fields, so that one lane is idle one cycle in every K. At the engine only ``u_tile0`` takes
the change, through renamed copies of ``csv_tile``, ``csv_tile_front`` and ``csv_dispatch``. The
copies are made and run by two scripts in that folder::

   build/rate_bubble/make_bubble.sh 11 build/rate_bubble/k11
   build/rate_bubble/run_bubble.sh build/rate_bubble/k11 csv_tile
   build/rate_bubble/run_bubble.sh build/rate_bubble/k11 csv_engine

The second script runs the simulator on three threads, on the bench and the copy with
``+test=workload +diagnose``, so that the run reaches its figure. Every bubbled run then ends in
``BENCH FAIL`` on the latency bound (for example 3,194 slots over 18 cycles at the tile for K = 11),
which is expected of a slower lane. The old bench ran on the old workload case against the same
copies. For K = 11, 3 × 66 - 6 = 192, so a block takes exactly 66 cycles with six idle lane
cycles, and the ports can repeat. K = 43 and 64 give no short common period with the block.

.. list-table::
   :header-rows: 1

   * - RTL
     - 3 - 1/K
     - tile, old
     - tile, new
     - engine, old
     - engine, new (measured at egress, error)
   * - release 1.2
     - 3
     - 3.000
     - 3.000000, exact
     - 24.005
     - 24.000000 (24.000000, 0)
   * - K = 11
     - 2.909091
     - 2.909
     - 2.909090, exact
     - 23.912
     - 23.814047 (23.911560, 0.105087)
   * - K = 43
     - 2.976744
     - 2.979
     - 2.945261 (2.980392, 0.048202)
     - 23.983
     - 23.891080 (23.982901, 0.099167)
   * - K = 64
     - 2.984375
     - 2.988
     - 2.953278 (2.990163, 0.043442)
     - 23.991
     - 23.886796 (23.987739, 0.108307)

The engine's rate with one tile bubbled is 21 + (3 - 1/K), so 23.909091, 23.976744 and 23.984375.
The lines of the bubbled tile at K = 11::

   WINDOW tile 0: period 21 beats and 192 fields, 3 blocks skipped to settle, slots 765 to 3837 out in cycles 292 to 1348, 3072 fields of 16 blocks in 1056 cycles, 2.909091 fields per cycle; held 64 and 64; repeats every 1 blocks in 66 cycles, exact
   FIGURE fields_per_cycle 2.909090

and of the engine at K = 64, tile 0 and its neighbour on the egress channel::

   WINDOW tile 0: period 21 beats and 192 fields, 0 blocks skipped to settle, slots 274 to 3922 out in cycles 171 to 1393, 3648 fields of 19 blocks in 1222 cycles, 2.985270 fields per cycle; held 62 and 71; does not repeat, lanes' rate 2.934534 to 3.043372, blocks of 63 65 65 63 65 65 63 65 66 64 64 63 64 65 65 64 64 63 66 cycles
   WINDOW tile 1: period 21 beats and 192 fields, 0 blocks skipped to settle, slots 276 to 3924 out in cycles 172 to 1387, 3648 fields of 19 blocks in 1215 cycles, 3.002469 fields per cycle; held 61 and 51; does not repeat, lanes' rate 2.952263 to 3.044444, blocks of 63 65 63 65 63 65 63 65 63 64 64 63 64 66 62 65 63 66 63 cycles
   WINDOW measured 23.987739 fields per cycle at egress, error at most 0.108307
   FIGURE fields_per_cycle 23.886796

Every bubbled figure reads under its goal. Where the ports repeat (the tile at K = 11) it equals
3 - 1/K to the sixth decimal. Where they do not, the rate at egress lies within 0.007 of the
expected rate and well inside the stated error, and the figure is the lower bound, 0.03 to 0.1
under the rate. With
K = 43 and 64 the bubbled tile never settles in the window, because the tile bench paces its input
for 3 fields a cycle and the tile's backlog grows by a field every K cycles.

Not run and weaknesses
----------------------

- The bound for a window that does not repeat is loose, about 0.05 fields per cycle a tile, because
  h counts every field accepted and not yet out. A design that does not settle into the workload's
  period within the window is judged well under its rate. At the engine a bubbled tile also keeps
  its neighbour on the same egress channel from repeating (tile 1 above reads 3.002469 at egress).
- The bench sees only the ports. It calls a window exact when every slot and every ingress beat
  repeats over it, and it cannot see state inside the tile that drifts without showing at the
  ports within the window.
- The bench picks the start of the window, skipping blocks while a tile settles, and with m above 1
  it can drop up to m - 1 blocks at the end. The window still ends at the last block before the
  first source runs dry and holds at least 1,000 cycles.
- Power and IR take their activity from the workload run, which now repeats a block per tile. No
  power or IR run was made with the new case, nor gate-level simulation, the sign-off command's
  goals check, ``make latency_cases`` or the rest of ``make ci``, so those figures are still release
  1.2's, with the old case.
- The specification, the design review and the README still give release 1.2's figures of 3.000 and
  24.005 from its own run, which used the old method.
