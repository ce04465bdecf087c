Release 1.3 run: the functional ECO of release 1.2
===================================================

Release 1.3 takes the pacing change (``eco/``) into release 1.2's routed tile and top as a
functional ECO. This run is the steps of ``make signoff`` made one at a time in the project's
build folder of this round, which ``make`` had filled from empty: release 1.2's levels rebuilt
from commit b875f49's sources, the ECO (``make eco``), the sign-off command on
``signoff/csv_tile_eco.toml`` and ``signoff/csv_engine_eco.toml``, and ``make eco_checks``. It
was not a run of ``make signoff`` from a clean checkout: the top's run had to start before the
last flow commits, and a clean run of both levels did not fit in the round. The tile's sign-off
ran on the flow of commit 7dfb62c with the patch of commit 7c25ffa; later flow commits rebuilt an
identical tile (the same DEF and GDS hashes). The top's layout is that of commit 2b6fef2's flow
(three repair rounds), and its sign-off run read the configuration of commit b8b900d.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failing checks
   * - ``csv_tile_eco``
     - SIGNOFF PASS, 28 checks
     - none
   * - ``csv_engine_eco``
     - SIGNOFF FAIL, 27 checks passed (2 h 58 min, ``-j 10``)
     - slack (SS and TT setup), equiv (one register undecided), frozen (the configuration, corrected)

The tile, from its run (24 min 34 s, ``-j 5``)::

   PASS  equiv        5 of 5 items passed, 155 s
   PASS  frozen       4 of 4 items passed, 162 s
   PASS  slack        30 of 30 items passed, 414 s
   PASS  rtl          6 of 6 items passed, 784 s
   PASS  bench        15 of 15 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS csv_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: bench_fields_per_cycle=3 bench_cycles=1436 bench_latency_margin=3 synth_cells=51974 die_area_um2=17985 core_area_um2=17625 cell_area_um2=10561 wire_length_um=4.0645e+05 power_mw=33.692 period_ns=0.888 setup_slack_ns=0.01627 hold_slack_ns=0.005945

The top, from its run (``-j 10``)::

   PASS  bench        16 of 16 items passed, 155 s
   ERROR equiv        5 of 6 items passed, 347 s
           error registers: 1 of 19364 registers' next states are undecided: g_ingress[0].u_boundary_count.count_total[3]
   FAIL  frozen       5 of 6 items passed, 616 s
           fail listed: 9 frozen.except names that match no change: max_length*, wire*, split*, eco_cell_*, output* and 4 more
   PASS  rtl          7 of 7 items passed, 619 s
   FAIL  slack        34 of 36 items passed, 2469 s
           fail setup/func/SS: -0.20798 ns (at least 0), g_ingress[2].u_boundary_count.count_long[0]$_DFFE_PP_/QN to g_link[4].u_tile_link.space$_DFF_P_/D; 74 of 44838 endpoints miss, by 11.1 ns in all
           fail setup/func/TT: -0.009409 ns (at least 0), ingress2_tvalid to g_link[4].u_tile_link.space$_DFF_P_/D; 4 of 44838 endpoints miss, by 0.01502 ns in all
   PASS  drc          3 of 3 items passed, 4824 s
   PASS  clocks       10 of 10 items passed, 8659 s
   PASS  power        3 of 3 items passed, 8838 s
           note: each csv_tile counts with the 33.69 mW of its own run
   PASS  grid         7 of 7 items passed, 9011 s
   PASS  macros       7 of 7 items passed, 9347 s
   PASS  ir           2 of 2 items passed, 9883 s
   PASS  routing      5 of 5 items passed, 10684 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL csv_engine_eco (not signed off): 27 passed; failed: equiv, frozen, slack; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=360.19 period_ns=0.888 setup_slack_ns=-0.20798 hold_slack_ns=0.007871

Also passed: size, structure, design, coverage, gatesim, placement, mutants (2 of 2), crossings,
parasitics, electrical, corners, lvs, exceptions, constrained and sdc. The IR solver's logs give 1.58%
(11.0 mV) on VDD and 1.37% (9.57 mV) on VSS against the top's 1.6%. Power is 360.2 mW (356.3 mW in
release 1.2), and hold is +7.9 ps.

The frozen failure was in the configuration: the placement item counts only start cells moved or
removed, so new cells (``eco_cell_*``) and families that the ECO did not move match no change.
With the seven families that match (commit fb5f790), ``signoff run signoff/csv_engine_eco.toml
--only frozen`` passed 6 of 6 items on the same layout, with 1,324 changes allowed. The full run
was not repeated.

The undecided register ``count_total[3]`` is one of the boundary count's registers, which the ECO
does not change. The ECO's own proof, on the routed netlist with the new cones before repair,
found the levels equal (the equivalence checker in its strict mode, registers paired), and the sign-off command's
``rtl`` check on the final netlist passed all 7 items. The point stays open.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - endpoints with new cones
     - 73
     - 72
   * - cells of new cones
     - 373
     - 2,862
   * - cells added (sign-off command)
     - 1,168
     - 6,495 (``--only frozen`` rerun)
   * - cells removed
     - 238
     - 1,221
   * - cells resized
     - 442
     - 692
   * - cells moved
     - 35
     - 103
   * - nets rerouted
     - 3,782
     - 21,005

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (release-4)
     - release 1.3 (this run)
   * - tile setup at SS, hold at FF
     - +23.9 ps, +4.6 ps
     - +16.3 ps, +5.9 ps
   * - top setup at SS, hold at FF
     - +3.9 ps, +8.0 ps
     - -208.0 ps (74 ends), +7.9 ps
   * - flat setup at SS, hold at FF
     - +7.8 ps, +4.9 ps
     - -232.5 ps (77 ends), +6.6 ps
   * - clock insertion and skew at SS (clock report)
     - 573.4 ps, 57.4 ps
     - 574.2 ps, 57.9 ps
   * - tile IR, top IR VDD and VSS
     - 0.47%; 1.52%, 1.40%
     - 0.48%; 1.58%, 1.37% (the IR solver's logs)
   * - power, tile and engine
     - 33.3 mW, 356.3 mW
     - 33.7 mW, 360.2 mW
   * - workload figure, tile and engine
     - 3.000 and 24.005 (old window); 3.000000 and 24.000000 with the new method
     - 3.000000 and 24.000000
   * - directed latency runs within their bounds
     - 6 of 20
     - 18 of 24 (the two dated cases are new and miss)
   * - path ``ingress3_tdest`` to ``g_link[7].u_tile_link.work[3]`` at SS
     - +5.66 ps (setup-drop-1's session)
     - -168.5 ps (the same session on the ECO'd top; the ECO rebuilt that cone)

The project's own checks on the ECO'd layouts (``make eco_checks``, 7 min 20 s): the SLVT share
(9.8% and 13.4% of the final netlists), the channels, tile orientations and feed squares of the
ECO'd top, the hand-off views of both levels with every Liberty view agreeing with its layout,
the clock report (pass at SS and FF in both modes), the scan shift of all 4 and 40 chains
(12,432 and 118,820 flops) and the four-state reset check on the patched RTL passed. Flat timing
failed at SS in mode ``func`` (-232.5 ps at ``g_link[4].u_tile_link.space``, 77 failing ends)
and passed in the other three runs.

New tests on release 1.2's RTL
------------------------------

In a scratch copy of the project with all four patches applied and ``rtl/`` set back to release
1.2's, the engine bench failed 4 of its 16 runs, each on the latency bound of a chained directed
case, and the tile bench failed 1 of 15::

   fail run/test=basic,then=beat_latency: BENCH FAIL tile 0 slot 0: latency 25 cycles is over the bound of 23 ...
   fail run/test=rates,then=beat_gap_latency: BENCH FAIL tile 0 slot 0: latency 24 cycles is over the bound of 23 ...
   fail run/test=groups,then=paced_latency,paced_plain_latency,paced_date_latency: BENCH FAIL tile 0 slot 0: latency 25 cycles is over the bound of 23 ...
   fail run/test=config,then=short_date_latency,mixed_date_latency: BENCH FAIL tile 0 slot 0: latency 44 cycles is over the bound of 23 ...
   (tile) fail run/test=config,then=short_date_latency,mixed_date_latency: BENCH FAIL tile 0 slot 0: latency 39 cycles is over the bound of 18 ...

The tile bench paces its input by its own model of the new rule, so only the short-date case,
which the tile's own RTL changes, fails there.

The top's figures of the ECO table come from the ``--only frozen`` rerun on the same layout, whose
report gives them; all five lie within the goals written before the first run (8,000, 4,000,
8,000, 500 and 30,000).

Not run
-------

``make signoff`` from a clean checkout; a second full run of the top after the frozen table's correction; a second full run of the top with the corrected frozen
table; flat timing at TT; the mutant proofs and premises on the patched RTL.
