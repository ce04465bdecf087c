The spine's ends: rows, tree buffers and via resistance
=======================================================

engine-route-17 takes up the three causes that engine-route-16 showed (engine_route_16.rst), on
top of its bar on FAx1 (commits 0f6d366, 467fceb and d76f86d):

- The ECO extracts the top with the platform's via resistances on the cut layers, which the
  technology LEF leaves at 0 ohm (flow/engine/eco.tcl). The resistances stay in the top's
  database from the ECO on, so the hand-off views and ``make liberty_check`` extract with them too.
- The spine's rows run west to 2.052 um, under the pin keep-out, so that the west strip's first
  VDD strap (2.205 um) and VSS strap (4.725 um) feed their rails, as they feed the strip's. No cell
  but the rows' end caps stands in the keep-out: the placement blockage begins beyond them
  (flow/engine/pins.tcl). A first try that kept the blockage over the end caps failed the
  placement check (DPL-9532, 412 fixed cells under a blockage).
- After the tree's repair, each of the tree's buffers moves to the nearest place midway between a
  VDD and a VSS strap, 1.26 um from each, and is held there while the rest are legalized
  (flow/engine/cts.tcl).

It was built with ``make engine_final`` on 8 threads in a clone of its own, with the tile of
release 1.0 rebuilt byte for byte.

Layout
------

::

   synth: 48564 cells, 19364 flops, 1757 clock gates, SLVT 3.9%, 83515 um2
   cts: 772 tree buffers set midway between straps, moved 0.790 um on average and 2.430 um at most
   route: 0 violations after detailed route
   eco: 8 cut layers take the platform's via resistance
   eco: routed, func_ss setup 4.5 hold 14.5
   eco: 11364 cells changed, 1572 of 20837 nets lose their wires
   eco: 0 router violations on 0 nets after ECO route call 1
   eco: repaired, func_ss setup 5.4 hold 24.7
   eco: repaired, func_ff setup 208.2 hold 9.8
   finish: 0 router violations

The tile clk pins are reached at 356.8 to 372.6 ps at SS in mode ``func`` (the ECO's report).

Checks
------

``make -j3 liberty_check`` passed at every level and corner. The largest differences at the top
were 0.92 ps (SS setup), 1.05 ps (TT setup) and 0.81 ps (FF setup).

``signoff run signoff/csv_engine.toml --only slack,electrical -j 4``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.888 setup_slack_ns=0.005307 hold_slack_ns=0.008598

The sign-off command's IR check takes each tile's power from the tile's own run under
build/signoff. A first ``--only ir`` run in the clone had none there and counted the tiles at
0 W (total 90.5 mW against 357 mW). It is not taken as a result, but it shows the top's own share
of the drop, since the drops of the two sets of currents add. The tile of this layout is the
tile of release 1.0, so its sign-off folder from the release run was linked into the clone, and
``--only ir`` ran again:

.. list-table::
   :header-rows: 1

   * - rail
     - engine-route-15 (release 1.0)
     - engine-route-17
     - engine-route-17, tiles drawing nothing
   * - VDD
     - 1.76%, 12.3 mV at clkbuf_leaf_19 (544.2, 194.1)
     - 1.70%, 11.9 mV at clkbuf_leaf_63 (562.9, 197.4)
     - 1.59%, 11.1 mV; 11.1 mV at clkbuf_leaf_63
   * - VSS
     - 1.82%, 12.7 mV at hold51404 (5.3, 135.0)
     - 1.61%, 11.3 mV at clkbuf_leaf_16 (18.0, 229.5)
     - 1.43%, 10.0 mV; 10.0 mV at clkbuf_leaf_16
   * - tiles' feed nodes, VDD
     - 8.4 to 9.0 mV
     - 8.4 to 9.0 mV
     - 0.2 to 0.5 mV

Both rails improved, and neither meets the 1.6% share. The split corrects what the earlier
records inferred from the tiles' feed nodes: at the spine's ends the drop comes from the top's own
cells (11.1 of 11.9 mV on VDD, 10.0 of 11.3 mV on VSS), not from the mesh that carries the tiles'
current, which adds 0.8 and 1.2 mV there. The worst nodes are leaf buffers of the tree among the
egress registers at the east end and in the spine's west end, now midway between straps, on a
plateau of 10 to 11 mV around them.

The run without the tiles' current also splits the top's own drop at the east end, from the
cells' terminals at the VDD stacks (x = 556.6 to 571.7 um, y = 192.5 to 232.5 um) and halfway
along the M3 spans between them:

.. list-table::
   :header-rows: 1

   * - place (VDD, tiles drawing nothing)
     - drop
   * - cells within 0.4 um of a stack
     - 5.6 to 8.3 mV (6.6 to 8.3 mV below y = 225 um)
   * - cells halfway along an M3 span, 1.26 um from the strap
     - 7.2 to 9.3 mV
   * - the worst leaf buffer, halfway along the span from (561.645, 192.5)
     - 11.1 mV

So 7 to 8 mV of the top's own drop lies in the stacks and the M8 and M9 mesh above them, 1 to
1.5 mV in the M3 spans and the rails, and about 2 mV more at the leaf buffer. How the 7 to 8 mV
divide between the stacks and the mesh was not split. The rows in ``signoff/pending`` carry
these figures.
