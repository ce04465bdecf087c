Top detailed route, fillers and GDS
===================================

The top of engine-route-3 (commit 5068356, with the egress stage) was routed in detail, filled
and merged into one GDS by ``make engine_final``, which adds the stages ``engine_route`` and
``engine_final`` after ``engine_global_route``. This run is engine-route-4. The global route was
rebuilt from an empty build folder first and gave the figures of engine-route-3 again: 3,713
tracks over the adjusted capacity on 3,451 gcell edges, all with free tracks, +1.4 ps of setup
at SS and +6.6 ps of hold at FF after repair.

The router works on M2 to M7 with 8 threads, the same layers as the global route, and keeps M8
and M9 to the supply. It started from 8,092 violations, most of them metal spacing on M2, and
the count fell at every iteration. After the fifth iteration (431) the router started again on
the areas with violations, which went to 2, 1 and 0. From ``route.log``::

   [INFO DRT-0199]   Number of violations = 8092.
   [INFO DRT-0199]   Number of violations = 431.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9922] 192 um of the wire of nets with a non-default rule are written as TAPER.
   Total wire length = 2348452 um.
   route: 0 violations after detailed route
   route: 0 antenna violations after detailed route

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Metal spacing
     - Cut spacing
     - Shorts
   * - 0
     - 8,092
     - 4,765
     - 954
     - 2,347
   * - 1
     - 1,940
     - 1,005
     - 355
     - 557
   * - 2
     - 1,003
     - 377
     - 300
     - 311
   * - 3
     - 608
     - 200
     - 212
     - 189
   * - 4
     - 431
     - 125
     - 170
     - 130
   * - areas routed again
     - 2, 1, 0
     -
     -
     -

The rest of each count (6 to 26) is of the kind that the router calls NS Metal, on M2 to M4.
The antenna check
finds no violation, because the platform's technology LEF has no antenna rules, so that check
proves nothing. The route's wire is 2,350,073 um by layer (M2 576,244, M3 274,420, M4 664,166,
M5 284,933, M6 374,426, M7 175,884), against 2,355,867 um on the repaired global routes, with
1,163,545 vias.

Timing on the extracted wires is better than on the global routes at SS, and hold at FF lost
4.6 ps. The worst setup path runs from ``ingress3_tvalid`` to the pacing counter of tile link 7.
The worst hold path is a flop-to-flop hop in ingress 0, from ``u_ingress_slice.beat_data`` to
``u_ingress_link.data_inverted``, which is met by 2.0 ps. That is under the 5 ps margin that the
repair gave it, though no path fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Clock latency SS (ps)
   * - global route, repaired
     - +1.4
     - 0
     - +22.0
     - +6.6
     - 316.8 to 608.0
   * - detailed route, extracted
     - +14.6
     - 0
     - +18.7
     - +2.0
     - 283.2 to 549.2

The stages time the top with the routed tile's views. A flat timing of the final top was made in
a scratch folder, outside the flow, from both routed netlists with the parasitics extracted from
each layout, the tile's loaded under each of the eight instances. It gives the same worst hold
at FF (+2.0 ps), +16.5 ps of hold at SS, and +2.3 ps of setup at SS in the ``clk`` group. The worst of
those paths lie inside the tiles, in the lane adders of ``u_back`` (+14.8 ps in the tile's own
run). It also finds three misses of the one-period bound from the idle scan inputs of the
functional mode. The worst is ``scan_in[25]`` to the first flop of the chain in ``u_tile6``
(-26.2 ps, -54.2 ps in all). The path crosses 14 buffers on the top, and an input buffer and 4
hold buffers in the tile. The views end that path at the tile pin, so the stages do not see it.

The finish stage filled the rows of the top with 1,679,786 LVT and SLVT fillers (48,469 um2),
which with the 15,245 um2 of the top's own cells and taps cover exactly the 63,714 um2 of its rows.
None lies on a tile, and the router found no violation with the fillers in place. It wrote
``final.odb``, ``final.def`` and ``final.v`` (127,295 cells besides taps, fillers and tiles). The
timing of ``finish.log`` is that of the routed top.

The GDS is merged from ``final.def`` with the tile's own ``final.gds`` and the kit's cell GDS.
The tile stays one cell, placed eight times, and the top cells reuse the kit cells that the tile's
GDS brings with it. Five via cells of the tile (``VIA_VIA12`` to ``VIA_VIA56``) still come in a
second time under a new name (``VIA_VIA12$1``), with the same shapes as the top's own.

On 8 threads the global route flow from an empty folder took 2 min 5 s with the tile,
the detailed route stage 33 s (20.4 s of routing), and the finish stage with the GDS merge 36 s.
A second route from the same ``global_route.odb`` wrote a byte-identical ``routed.def``.

The sign-off command was not run on the top, so DRC, LVS, the clocks check and the shift mode are
unchecked. The flat timing is a probe and not a stage of the flow, and the shift mode was not
timed in it. The netlist after routing has had no equivalence check. Only the first route was
judged, without a second seed.
