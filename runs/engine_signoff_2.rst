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
   * - IR drop, fed at the 240 bump points of each net
     - fails: 37.0% on VDD at the spine's west end, 16.1% on VSS (first run; listed in
       signoff/pending)

The drop maps are doc/images/engine_ir_VDD.png and engine_ir_VSS.png. The remaining checks of
this run are given below as they ended.
