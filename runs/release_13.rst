Release run of commit 92c8d6e (release 1.8, both levels)
========================================================

Release 1.8 takes a new yield rule into the top's link control and closes the top's flat timing
with a clock-skew step in its ECO. Commit 92c8d6e holds its design, constraints, layout scripts
and benches. The run made the steps of ``make signoff`` by hand, in the working build of the
repository's checkout, from an empty build folder:

1. ``make tile_final engine_final``, both levels to their GDS from synthesis (20:46 to 21:01),
   then ``make engine_final`` again for each change of the top's ECO below;
2. ``signoff run signoff/csv_tile.toml -j 4 --record`` (21:26 to 22:01) and
   ``signoff run signoff/csv_engine.toml -j 8 --record`` (21:48 to 00:59), each with its own
   ``--out`` under ``build/signoff/``;
3. beside them, the project's own checks of ``make signoff`` in the same build (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck``, ``short_gaps`` and ``scan_shift`` at both levels), ``make latency_cases`` and
   ``make rate_cases``, the ``pairs`` set of ``runs/latency_sweep_1/sweep.py`` (120 runs) and a
   run of ``.ci/run`` on a clean clone.

What changed
------------

The yield of release 1.6 compared a tile's work count with the other tile's count plus the floor
of the beat that the other tile had just taken. That beat usually carries more than its floor, so
a tile paced at its limit yielded a cycle that it needed, and its lanes ran dry now and then. The
new case ``block_rate`` gives every tile its own block of 21 beats of random numeric records and
repeats it 80 times, both tiles of each channel loaded and the older beat sent first. On release
1.7's RTL tile 1 fell 18 fields behind 3 a cycle (2.9978 fields a cycle), and on other seeds tiles
fell 16 to 27 fields behind, growing with the window. The compare now adds one cycle of work
(``LANES`` units) to the other tile's side (``rtl/csv_tile_link.sv``).

.. list-table::
   :header-rows: 1

   * - case
     - release 1.7's RTL
     - release 1.8's RTL
   * - ``block_rate``, largest shortfall at egress, allowance 11
     - 18 fields (tile 1), 16 to 27 over six seeds
     - 7 fields (tile 7), at most 7 over six seeds
   * - ``channel_mix_rate``, tiles 1 and 0, least 2.9
     - 2.987 and 3.017
     - 3.000 and 2.996
   * - ``make latency_cases``
     - 42 of 44 within (``skip_run_latency`` over)
     - 47 of 50 within (``skip_run_latency`` and ``pair_sweep_latency`` over)
   * - ``pairs`` set, 120 runs over the engine's bound
     - 9
     - 7, each by one cycle

The top was laid out again from synthesis. Its ECO ended 2.4 ps short of setup at SS on its
extracted wires, at the ``space`` flops of ``g_link[0]`` and ``g_link[7]``, and flat timing read
2.8 ps short at a group parity of ``g_ingress[0]``. A second repair of setup on the extracted wires
at the first repair's margin of 15 ps resized 106 cells and gained 0.3 ps, a round at 5 ps after
it lost 0.2 ps, and a round at 5 ps alone changed nothing. These ends' paths start at the
boundary counts, clocked up to 40 ps after them, and the paths from the ``space`` flops kept 70
to 119 ps of setup and 27 to 32 ps of hold. The ECO now puts a BUFx2 on the clock pin of each
register that still misses setup there, where its outputs keep 30 ps of setup and 15 ps of hold
(``flow/engine/eco.tcl``, commit ec1b9a4).

.. code-block:: text

   eco: repaired, func_ss setup -2.4 hold 21.8
   eco: g_link[0].u_tile_link.space$_DFF_P_/D misses setup by -2.4 ps, its outputs keep 119.4 ps of setup and 26.6 of hold, clock delayed
   eco: g_link[7].u_tile_link.space$_DFF_P_/D misses setup by -1.4 ps, its outputs keep 70.1 ps of setup and 31.6 of hold, clock delayed
   eco: clock skew, func_ss setup 1.4 hold 21.2
   eco: clock skew, func_ff setup 183.7 hold 5.9
   flat timing: ss_func setup: 0.7 ps at g_ingress[0].u_boundary_count.group_parity[31]$_DFFE_PP_/D, 0 failing ends
   flat timing: ff_func hold: 4.6 ps at u_tile1/u_back.u_egress.entry_user[290]$_DFFE_PP_/SI, 0 failing ends

The two delayed flops are now the block's latest registers, at 586.3 and 588.6 ps at SS in the
clock report, against the 600 ps limit; the other port registers' arrivals lie at 532 to 578 ps.
The top's finish report, which times the top with the routed tile's views and both corners in one
session, still reads 2.8 ps short at that group parity, where flat timing and the ECO read it met.
That difference was not traced.

The tile's RTL did not change, and its final DEF, netlist and GDS equal release 1.7's byte for
byte.

Results
-------

The check lines are in ``runs/release_13/signoff.txt`` and ``runs/release_13/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - release-12 (release 1.7)
     - release-13 (release 1.8)
   * - tile verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks, the same figures
   * - top verdict
     - none (run killed by the memory limit)
     - SIGNOFF FAIL: 28 checks passed, ``ir`` failed
   * - top setup at SS and hold at FF, sign-off
     - +4.9 and +4.0 ps (``--only``)
     - +5.5 and +5.6 ps
   * - flat timing, setup at SS and hold at FF
     - -1.3 ps on two ends, +4.6 ps
     - +0.7 ps, +4.6 ps
   * - top static drop, VDD and VSS
     - 1.59% and 1.38% (``--only``)
     - 1.609% (over 1.6%) and 1.388%
   * - top power at TT on the workload
     - 370.0 mW
     - 373.6 mW
   * - clock report at SS, insertion and skew
     - 586.2 and 69.9 ps
     - 588.6 and 50.7 ps
   * - top mean clock arrival at SS, port skew, clock slew at TT
     - not run
     - 566.6 ps, 26.5 ps, 46.7 ps
   * - top routed cells, hold buffers
     - 147,619, 24,575
     - 162,557, 36,041
   * - top mutants and controls
     - 28 of 30 and 20 of 20
     - 28 of 30 (survivors 1 and 16) and 20 of 20
   * - gaps at short edges, both levels
     - 0
     - 0

The top's ``ir`` check reads 1.6094% on VDD, 11.3 mV at ``load_slew63437`` (576.261, 226.53 um),
beside the east edge, against the top's share of 1.6%. The grid, the bumps and the power sources
are release 1.7's. The new layout has about 11,500 more hold buffers and 2,700 more repeaters than
release 1.7's top, and the worst drop moved with each placement in earlier runs
(specification, section Power). The cause was not traced further, and no layout change was
tried: a whole run of the top takes over three hours. The miss has a pending row,
``csv_engine:ir:drop/VDD``, written after the run had read the list, so the run's verdict is
SIGNOFF FAIL, and the top of release 1.8 is not signed off.

The mutant check notes that its proof of the survivors was not tried, since a proof step of the
synthesis tool ended with a kill signal while the machine was loaded. Both survivors are those of
release-11. ``.ci/run`` passed on a clean clone of commit 566fd19 with an empty HOME in 25
minutes.

Not run or still open
---------------------

- The two-tile latency miss (open case 29): 7 of 120 random mixes over the engine's bound by one
  cycle, ``pair_sweep_latency`` among them (pair-trials-2).
- The sign-off command's drc reads 40 of the tile's 196 windows and 461 of the top's 2,301
  (pending row ``short_edge_gaps``). A trial ``--only drc`` at the tile with the project's
  short-gap deck listed under ``[decks] own`` ran it on the whole GDS and passed; the
  configurations of this run do not list it.
