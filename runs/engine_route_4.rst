Top layout with scan, the new pacing and the timing ECO
=======================================================

Run engine-route-7 took the top from synthesis to its GDS in one call of ``make engine_final``
(about 10 minutes on 8 threads), on the rebuilt tile of tile-signoff-3 and with every change of
the day in: the pacing charges and the full-first arbiter (commit 400264d), the top's own scan
chains (ac102da), the ECO stage and the clock mux held beside the clock pins (e9089b9). It is
the layout of commit cf725bc, and later commits left it unchanged: the assertion change of
100d8fe gives the same netlists, and the ECO's second form (38fe08f) made the same database,
since its first route call was clean.

The top synthesizes to 47,973 cells with 19,364 flops. Placement stitches those flops into
chains 32 to 39 of 2,420 and 2,421 flops and builds the ``scan_en`` tree (607 buffers, 13
levels). The tree locks the clock mux at (5.3, 0.8) um. Before the ECO, mode shift missed hold
by up to 58.7 ps at SS, as the flow's tree and global-route repairs run in mode func only. The
ECO changed 9,610 cells and rerouted 1,498 nets with no router violation::

   eco: routed, func_ss setup -20.5 hold 16.6
   eco: routed, shift_ss setup 6028.8 hold -58.7
   eco: repaired, func_ss setup 4.6 hold 23.6
   eco: repaired, func_ff setup 211.9 hold 9.3
   eco: repaired, shift_ff setup 6448.5 hold 9.3
   finish: 0 router violations

The project's own checks then ran on the final netlists and parasitics (``make handoff
flat_timing clock_report``, ``make scan_shift LEVEL=csv_engine``).

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-6
     - engine-route-7
   * - flat setup, SS, func (ps)
     - not run
     - +5.4 at ``g_link[3].u_tile_link.work[1]``
   * - flat hold, FF, func and shift (ps)
     - +3.0 / +4.6
     - +3.5 at ``egress3_tdata[456]``
   * - idle scan inputs into the tiles, SS, func
     - -26.2 ps in flat-timing-1
     - met
   * - insertion and skew over every register, SS / FF (ps)
     - passed, figures not kept
     - 554.8 and 42.6 / 401.7 and 37.2
   * - tile clk pins, SS, func (ps)
     - 326 to 353
     - 348 to 371 (budget 300)
   * - scan chains returning their pattern
     - top chains not built
     - 40 of 40, 118,820 flops
   * - router violations
     - 0
     - 0

A denser spine grid was tried in a copy of this flow (M3 straps every 5 um and 2 um M8 and M9
straps), which lowered the top's drop from 37.0% to 2.8% in a power run of its own. Its ECO route
left one M2 short beside a supply via in three calls, so the grid was not taken into the
repository, and the top's IR drop stays open (design review, open case 17).
