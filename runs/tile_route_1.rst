Tile clock tree and routing: clock buffers and hold margin
==========================================================

The tile was taken from its placement (54,924 cells, +39.9 ps at SS on estimated wires) through
the clock tree, global and detailed routing, fillers and the merged GDS, by ``make tile_final``.
The clock wires are estimated on M5, the tree is bounded to 30 ps of skew, and after the tree the
functional SDC is read again with the tree built, so that the port budgets count from the mean
clock arrival. Setup is then repaired at SS, and hold at SS and FF together with a margin.

The first tree (tile-route-1) was built of LVT buffers (BUFx8, BUFx12, BUFx16f, a BUFx24 root)
and hold was repaired with a margin of 15 ps. The tree itself was sound, but the latency reached
the tile's share of the insertion budget and hold repair added 11,491 buffers, which took the
utilization from 53% to 63%. The hold misses were almost all scan paths at FF, where a flop's QN
drives the next flop's SI over a short wire, so the margin was paid on every such path. From
``cts.log``::

   [INFO CTS-0901]  Latency 242.3 - 259.5 ps, skew 17.2 ps, largest slew at a register 40.1 ps, wire 29768 um
   [INFO RSZ-0046] Found 9214 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11491 hold buffers.

The run was stopped at the tree. Two changes were made together for the next run. The tree is
now built of the SLVT versions of the same buffers, which took about 25 ps off the latency, and
the hold margin is 5 ps, which covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing. A margin of 10 ps was tried once from the same placement. It gave 7,364 hold
buffers and 61% utilization for the same setup slack, so it was not kept.

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Hold margin (ps)
     - Tree latency at SS (ps)
     - Hold buffers at the tree
     - Utilization
     - WNS after the tree (ps)
   * - LVT
     - 15
     - 242 to 260
     - 11,491
     - 63%
     - +23.9
   * - SLVT
     - 10
     - 217 to 236
     - 7,364
     - 61%
     - +22.1
   * - SLVT
     - 5
     - 217 to 236
     - 4,755
     - 59%
     - +22.1

The second run (tile-route-2) went through to the GDS. At global route the overflow was 3
tracks on 3 gcell edges, all with free tracks left, and setup was +9.8 ps at SS, so the tile
was routed in detail without changes. The detailed route ended with no violations in six
iterations. From ``global_route.log`` and ``route.log``::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 522252 um
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 398150 um.

The figures by stage are these. Slacks are the worst over all paths, at SS with 27 ps of setup
uncertainty and at FF with 8 ps of hold uncertainty, both with 5% derates. Placement and the
tree are timed on estimated wires, the global route on its routes, and the routed tile on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
     - Clock latency SS (ps)
   * - placement
     - +39.9
     - +11.1
     - not timed
     - 54,924
     - 53%
     - ideal
   * - clock tree
     - +22.1
     - +16.2
     - +4.9
     - 61,427
     - 59%
     - 197 to 250
   * - global route
     - +9.8
     - +17.0
     - +5.0
     - 62,328
     - 60%
     - 195 to 257
   * - detailed route
     - +14.8
     - +16.5
     - +4.6
     - 62,328
     - 60%
     - 180 to 237

The clock latencies in this table are the timer's earliest and latest arrivals with the 5%
derates. The tree builder's own figure, without derates, is 217 to 236 ps at SS with 19 ps of
skew, inside the specification's 250 ps for a tile. The routed wire is 64,332 um on M2,
117,167 um on M3, 88,822 um on M4, 91,213 um on M5 and 36,614 um on M6, and none above M6.
A build from an empty folder on 6 threads took 1 min 44 s from synthesis to the GDS, of which
the tree took 28 s, the global route 13 s, the detailed route 16 s, the fillers 9 s and the
merge 11 s, and it gave the same final DEF as the run on 8 threads.

The sign-off command was run on the final DEF and GDS with the checks ``slack``,
``electrical`` and ``routing`` only::

   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        30 of 30 items passed, 165 s
   PASS  routing      5 of 5 items passed, 223 s
   figures: wire_length_um=3.9815e+05 period_ns=0.888 setup_slack_ns=0.018756 hold_slack_ns=0.004518

The row of tile-route-2 in the table of runs gives these sign-off slacks, and its hold is the
worst of the corners.

The technology LEF states no antenna rules and the libraries hold no diode, so the antenna step
checks and stops on any violation instead of repairing, and it found none. Fillers are plain
FILLER cells without decap, because decap cells placed after routing can break spacing to the
wires. The check ``clocks`` was also started alone, and was stopped after 12 minutes with its
slow-corner audit of the functional mode still running, so it gave no verdict. The other
sign-off checks (placement, grid, power, IR, DRC, LVS and the rest),
the shift mode in the flow's own reports, and equivalence of the routed netlist were not run
here. The hold margin and the tree buffers were each judged from one run.
