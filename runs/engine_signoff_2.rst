Top sign-off: full run on engine-route-7
========================================

The routed top of engine-route-7, with the eight tiles of tile-signoff-4 as macros (their LEF,
GDS and the routed tile's views, one corner a session), was given to the sign-off command in full,
both modes and every corner, with ``-j 4`` and ``--record`` (run engine-signoff-4, from commit
38fe08f). A first full run on the same layout (engine-signoff-3, not recorded) had found the
tiles' assertions failing in the top's gate-level runs from random starts and two crossings
without an entry; commits 100d8fe and 04340e4 answered them before this run. That first run also
lost its timing checks to a full disk, and its IR check gave the figures below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equivalence, crossings
     - pass (size: synthesized cells, buffers and ties aside, within 1.5 times the setting of 32,000)
   * - bench, coverage, gate-level simulation, RTL, mutants
     - pass (12 runs; coverage 100% of lines and 99.6% of branches; 24 of 24 gate-level runs;
       mutants 29 of 30 and 19 of 20)
   * - grid, placement, macros, power
     - pass (power at the workload, tiles included, from the tile's own run)
   * - parasitics, slack, corners, LVS
     - pass (slack in both modes at SS, TT and FF, 36 of 36 items)
   * - electrical
     - fails on 88 scan-enable pins of ``g_egress[1].u_egress_stage`` at 0.328 ns against
       0.32 ns at SS in both modes, and on ``egress0_tready``, which meets logic with no port
       buffer (listed)
   * - IR drop, fed at the 240 bump points of each net
     - fails: 37.5% on VDD at the spine's west end (262 mV at (5.3, 155.3) um), 16.6% on VSS
       (listed)
   * - DRC, on 461 of the die's 2,301 windows
     - fails on M9.W.5 at 32 bump pads, 10 um wide against the deck's 2 um (listed)

The drop maps are doc/images/engine_ir_VDD.png and engine_ir_VSS.png, drawn from the first run,
whose figures were 37.0% and 16.1%. Routing, clocks, constraints, exceptions, SDC, levels and goals pass as well. The run took
117 minutes and ended in SIGNOFF FAIL with 26 checks passed and IR drop, DRC and electrical
failed, each failure listed in signoff/pending; its figures are in runs/signoff.csv.
