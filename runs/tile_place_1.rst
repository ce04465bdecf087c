Tile placement: synthesis margin and threshold voltages
=======================================================

The first placement of the full tile (50,066 synthesized cells, 12,297 flops, LVT with SLVT
allowed in synthesis only) missed the period. Placed at SS with scan flops, clock gates and 5%
derates it gave a worst slack of -28.0 ps and a TNS of -357 ps. Synthesis had mapped for the
period itself, with no room for the wires and buffers that placement adds. The path report of
that run was not kept.

Two settings were changed together for the next run. Synthesis now aims at 10% below the period
(``TILE_SYNTH_MARGIN = 0.1``), and placement repair may use SLVT cells as well. Each combination
was placed once from the same netlist.

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - SLVT in layout repair
     - SLVT share placed
     - WNS (ps)
     - TNS (ps)
   * - 0
     - barred
     - 3.1%
     - -28.0
     - -357
   * - 0
     - allowed
     - 7.6%
     - -14.4
     - -26.6
   * - 0.1
     - barred
     - 3.1%
     - -9.0
     - -12.3
   * - 0.1
     - allowed
     - 7.5%
     - +35.0
     - 0

Only the last combination meets the target of no worse than -44 ps with room, so it became the
default. Placement results move by tens of picoseconds between netlists, so each setting was
judged from one run only.

The run from commit 4ec6477 (tile-place-2), after the reset was registered at the tile's pin,
gave these lines in ``place.log``::

   scan stitch: 12298 flops in 4 chains of 3074, 3075, 3074, 3075
   worst slack max 32.4
   tns max 0.0

The tile is 132.3 by 132.8 um, not the planned 88 um, because it has twice the planned cells
(50,420 after synthesis against about 26,000). Clock tree, routing and the fast corner were not
run.
