Top clock tree and global route: latency, port hold and the east end of the spine
=================================================================================

The top was taken from its placement (75,796 cells besides taps and tiles on the 582.1 by
380.2 um outline that the routed tile's size gives, +12.8 ps at SS on estimated wires with ideal
clocks) through the clock tree and a global route, by
``make engine_global_route``. The tree is balanced against each tile's own latency, which the top
reads from the clock tree arcs of views written from the routed tile, one corner a session. The
placed tile's views have ideal clocks and carry no such arcs, so the routed tile's views are a
stage of their own (``engine_tile_views``). After the tree the functional SDC is read again with
the tree built, setup is repaired at SS, and hold at SS and FF with a margin of 5 ps.

The tile's view gives a clock tree delay of 168 to 194 ps early and 204 to 229 ps late at SS
(5% derates included), and the tile's own report of its routed tree 159.4 to 214.0 ps. The first
tree, of SLVT BUFx8 to BUFx16f buffers on M4 to M7 with the libraries' slew aim of 33 ps, reached
the tile clk pins at 375 to 384 ps and the spine's registers at 579 to 597 ps. The tree builder
moved the clock mux from the southwest corner to the middle of the spine (293, 190 um), where its
H-tree starts, and 208 to 218 ps of every latency are spent on the way there. Fixing the mux at the
corner made every latency about 24 ps longer, so the builder's place was kept. Both halves of the tree
are long. The tile clk pins are reached no earlier than about 360 ps and the tiles add about
205 ps to that, while the spine's own registers lay between 488 and 638 ps even with the tiles'
latency ignored (``-no_insertion_delay``). Three settings together
shortened the spine's tree: BUFx12 to BUFx24 buffers, leaves that aim at 55 ps of slew at SS (559
clock buffers in all in place of 2,887), and the tree on M5 to M7 with the wide rule on every
level. From ``cts.log``::

   [INFO CTS-0901]  Latency 329.0 - 535.4 ps, skew 206.3 ps, largest slew at a register 62.1 ps, wire 29826 um
   [WARNING CTS-0928] By the timer the registers of clk lie 112.3 ps apart, over all ways and edges, derates included.
   cts: u_tile0/clk latest 361.5 ps
   cts: u_tile7/clk latest 361.7 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Tile clk pins, SS late (ps)
     - Spine registers, SS late (ps)
   * - BUFx8 to BUFx16f, M4 to M7, slew aim 33 ps
     - 375 to 384
     - 579 to 597
   * - the same, mux fixed at the corner
     - 402 to 408
     - 603 to 626
   * - BUFx12 to BUFx24, M5 to M7, wide rule, slew aim 55 ps
     - 356 to 362
     - 536 to 573

With the tiles' trees added, the registers of the whole block see 458.8 to 570.6 ps at SS with
derates, and 482.9 to 553.4 ps without the top's derates (a spread of 70.4 ps; 51.0 ps at FF).
The worst skew between two connected registers that the timer reports at SS is 115.0 ps plus the
27 ps of uncertainty, from a tile register to the clock pin of a clock gate of the spine, which the
tree clocks early by design (79.7 ps at FF). The tile pins are reached 56 to 62 ps later than the
specification's 300 ps, and the insertion delay is within 30 ps of its 600 ps.

Hold repair after the tree added 15,803 buffers for 2,150 endpoints, almost all of them
registers of the ingress units behind the stream inputs. Their input delay of 0 ps counts from the mean
clock arrival, which takes the early derate at FF, while the slice registers sit behind clock gates
and take the late one. The worst of them missed hold by 64.4 ps before repair::

   337.6   g_egress[1].u_egress_arbiter.last_tile$_DFF_P_/CLK   (reference of the input delay, FF early)
   400.4 ^ g_ingress[0].u_ingress_slice.beat_last$_DFFE_PP_/CLK (capture, FF late)
   -64.4   slack (VIOLATED)

The global route overflowed 312,767 tracks, and 9% of the die asks for more than detailed
routing can fill, most of it at the east end of the spine. The same route of the placement alone
gave 363,506 tracks, so the congestion comes from the placement, not from the tree. The placement
pulls each egress register slice to the east pins together with the gates up to two levels in front
of its data pins, which are 9,773 gates, most of them the merge of the column's two receivers. Both receivers of every
column then send their 613 wires to the east end, about 4,900 wires through the busiest cut
where the plan counts 2,452. The receivers followed the merge east (mean x 424 to 555 um). From
``global_route.log``::

   Total         14212645       5422545           38.15%            25 / 10 / 312767
   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 367% near (518.7, 87.8) um.
   worst slack max -110.8

Repair on the global routes added 50,745 buffers to long and crowded nets and 15,035 hold
buffers, and left -79.5 ps. The router dropped the wide rule on clock nets in the crowded areas,
and detours took the latest clock arrival to 727.9 ps. The worst paths after repair are these
(SS, from ``failing_paths.tsv``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
     - Distance (um)
   * - ``g_link[2].u_egress_receiver.entry_data``
     - ``u_tile2/out_data``
     - -79.5
     - 278
   * - ``u_tile1/out_credit``
     - ``g_egress[0].u_egress_slice.credit``
     - -61.3
     - 530
   * - ``scan_out[24]``
     - ``u_tile6/scan_out``
     - -49.7
     - 705
   * - ``u_tile0/out_credit``
     - ``g_egress[0].u_egress_slice.credit``
     - -48.3
     - 470
   * - ``g_ingress[3].u_ingress_link.data_inverted``
     - ``g_ingress[3].u_ingress_slice.beat_data``
     - -48.2
     - 485

A trial placement in a scratch folder (engine-route-2) pulled the egress slices without their
gates, and each tile's receiver to the east half of its column. Its global route overflowed
27,198 tracks, all on gcell edges with free tracks, and its tightest gcell was at 114%. Timing
then moved to the egress channel: the merge at the column and the slice at the east pins are 280
to 450 um apart in one cycle, and the route gave -121.7 ps at SS before repair. Repair made it
worse (-308.8 ps). The worst path then starts at ``egress0_tready``, which enables the slice
registers, and carries 540 ps of buffers over 51 um, most likely hold buffers for the same input
budget. The ``out_`` credits from the egress slices back to the tiles
of columns 0 and 1 (470 to 530 um) also need a cycle of their own.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Cells
   * - engine-route-1 placement
     - +12.8
     - 0
     - not timed
     - not routed
     - 75,796
   * - engine-route-1 clock tree
     - +2.8
     - 0
     - +6.6
     - not routed
     - 87,698
   * - engine-route-1 global route
     - -110.8
     - -44,039
     - -17.4
     - 312,767
     - 87,698
   * - engine-route-1 global route, repaired
     - -79.5
     - -826
     - -4.8
     - 285,150 over 115%
     - 152,454
   * - engine-route-2 placement (trial)
     - -5.0
     - -97
     - not timed
     - not routed
     - 67,420
   * - engine-route-2 global route
     - -121.7
     - -10,654
     - -18.1
     - 27,198
     - 80,040
   * - engine-route-2 global route, repaired
     - -308.8
     - -198,200
     - +7.9
     - 31,693
     - 120,890

Cells count everything but taps and tiles. Hold is the worst of SS and FF. Signals stayed on M2
to M7 and nothing was routed on M8 or M9. On 8 threads the tree stage took 17 to 24 s, the global
route stage 7 min 35 s (46 s of first route, 84 s of repair of limits, 233 s of timing repair, 86 s
of incremental route), and the same stage of engine-route-2 1 min 10 s.

Detailed routing was not run, because the global route overflows and misses setup by far. The
next changes are in the placement and the RTL. The egress slices should be pulled without the
merge and the receivers kept at their columns, and a register stage is needed halfway along each
egress channel and on the ``out_`` credits of columns 0 and 1. The hold repair on the stream inputs
should be judged again once the port registers' clocks are near the mean arrival. The sign-off
command, the shift mode, the clock slew at TT and equivalence of the repaired netlist were not run,
and each tree setting was judged from one run.

Egress stage (engine-route-3)
-----------------------------

From commit 00e10e5 the top has a register stage on each egress channel halfway along the spine,
which also returns the tiles' ``out_`` credits, and the placement pulls only the egress slice's
flops to the east band, with the receivers and arbiters held in the east half of their column and
each stage placed halfway between its column and the east band. A first form of the stage, which
kept egress ``tready`` at the slice and had two offers in flight, lengthened the ``out_`` credit
loop to five cycles, and the engine bench's mismatch run then fell to 2.917 fields per cycle on
tile 4. That form was not kept. In the form that was kept, the slice loads from the stage in the
cycle that it hands a beat over, so ``tready`` reaches the stage's load enable, and the credit
loop stays at four cycles. The engine bench then passes the same ten runs as before, each with
one cycle more at the ports, and the workload gives 24.004 fields per cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells synthesized
     - Placed WNS (ps)
     - Overflow at global route
     - WNS after repair (ps)
     - Hold after repair (ps)
   * - engine-route-1
     - 39,742
     - +12.8
     - 312,767 tracks
     - -79.5
     - -4.8
   * - engine-route-3
     - 47,257
     - -38.1
     - 3,713 tracks, all with free tracks
     - +1.4
     - +6.6

From ``global_route.log`` of engine-route-3::

   [INFO GRT-9010] 3451 gcell edges exceed the adjusted capacity by 3713 tracks; all have free tracks.
   worst slack max 1.4
   worst slack min 6.6
   Design area 158605 um^2 72% utilization.

The stage costs 7,500 cells, mostly the load selects of its 615 flops, which puts the top's own
cells at 47,257 against 48,000, one and a half times the limit setting of 32,000. Detailed
routing, the tree's skew after this placement and every sign-off check of the top were not run.
