Top grid of strip pads and a dense mesh
=======================================

Run engine-route-8 took the top of commit 07573ea from its power grid to the ECO with ``make
engine_final`` (14 minutes on 8 threads), on the tile of tile-signoff-3 and the netlist of
engine-route-7, which is unchanged. It is the first layout with the grid that replaces the spine's
M7 straps every 80 um, and the first with the fixes for the electrical misses of
engine-signoff-4. The ECO stopped with one router short left, so the final database was written
by hand from the ECO's database with that short in it, and the sign-off command's power and IR
checks ran on it (``signoff run signoff/csv_engine.toml --only power,ir``, 23 minutes). No other
sign-off check ran on this layout.

IR drop
-------

engine-signoff-4 failed its IR check on the grid of engine-route-7::

   fail drop/VDD: 37.5 % (at most 1.6)
   fail drop/VSS: 16.6 % (at most 1.6)

Two causes were found. The spine's rails reached M7 only every 80 um, so the spine's cells drew
their current along tens of um of M1 and M2. And each 10 um pad met a single 2 um M8 strap of its
net, so a bump's 10 mA left the pad through that one strap. In a trial of denser spine straps the
segments of M8 leaving the pads carried 5 to 7 mA each, and the tiles' feed points sat 12 mV below
the bumps.

The grid of commit 0cd5a96 draws M9 as a mesh of 2 um straps every 3.125 um, VDD and VSS in turn.
A pad is the four straps under its bump: the two of the bump's net run on through it into the
mesh, and the other net's two stop short of the pad and are replaced by strips of the bump's net.
No M9 shape is wider than 2 um. The spine's and the west strip's rails reach M8 through 0.234 um M3
straps every 5.04 um with a via stack at each M8 strap of their net. The IR run is fed at one
point on each of the 384 pad strips::

   fail drop/VDD: 2.0474 % (at most 1.6), 14.3 mV at hold45208 (9.639, 135.27)
   fail drop/VSS: 2.0359 % (at most 1.6), 14.3 mV at hold51505 (2.673, 126.36)
   figures: power_mw=355.12

Only 37 cells on VDD and 61 on VSS are over the 11.2 mV share. They stand in the west strip just
below the spine and, on VDD, at the spine's east end, where the egress registers are pulled.
The spine's first M3 strap stood at the spine's first row, so the west strip's rails were fed
from one side; commit ff29866 starts the straps inside the west strip's first row.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-4
     - engine-route-8
   * - worst drop, VDD
     - 37.5%
     - 2.05% (14.3 mV), west strip
   * - worst drop, VSS
     - 16.6%
     - 2.04% (14.3 mV), west strip
   * - drop at the tiles' feed nodes, VDD
     - not recorded
     - 8.4 to 9.1 mV (1.30% at most)
   * - drop at the tiles' feed nodes, VSS
     - not recorded
     - 7.7 to 9.4 mV (1.34% at most)
   * - workload power, TT
     - 355.2 mW
     - 355.1 mW

The requirement limits the drop in every tile at 1.25 times the workload power to 3%. The top's
drop at the tiles' feed nodes and the tile's own 0.47% (tile-signoff-3) add to 1.77% on VDD and
1.81% on VSS at the workload power, 2.21% and 2.26% at 1.25 times, inside 3%. The top's share of
1.6% holds at the tiles and fails in the west strip and at the spine's east end.

The sign-off command draws each tile's current through one node joined to all of the tile's M6
pins. In this run the 196 M6-to-M7 vias of u_tile4 carried its 48.0 mA with a median of 0.06 mA
and a largest of 1.95 mA, where a tile drawing its current over its area would load them about
evenly (0.24 mA each). The tile's own IR run stands for the drop inside the tile.

Drop maps (``scripts/ir_picture.py``): doc/images/engine_ir_VDD.png and engine_ir_VSS.png.

Electrical fixes
----------------

engine-signoff-4 failed three electrical items::

   fail slew/func/SS: 88 scan-enable pins of g_egress[1].u_egress_stage at 0.328 ns (limit 0.32)
   fail slew/shift/SS: the same pins
   fail port_buffers: egress0_tready

The ECO held ``scan_en`` by case analysis in both modes, so its limit repair skipped the tree, and
the placement stage sized the tree on estimated wires with leaves of 48 loads. Commit 07573ea
builds leaves of at most 24 loads, repairs slew and load with a 10% margin at placement and in
the ECO, and lifts the case analysis for the ECO's limit repair. The tree now has 1,182 buffers,
10 deep, at most 21 loads a net (engine-route-7: 607, 13 deep, 42). The ECO's repair found 4 slew
violations and repaired them. Whether the sign-off command now passes these items was not run.

``egress0_tready`` lost its port buffer in timing repair after placement: the ECO's repair drove
logic from the port. Placement now keeps all 4,863 nets between a port and its buffer from later
repair, and in this run ``egress0_tready`` drives its buffer alone.

Routing
-------

Detailed routing left one short on M2, between pins B1 and B3 of ``_058967_`` (OA332x1 at
(35.37, 167.67) um), under the west edge of an M3 strap::

   violation type: Short
     srcs: net:net15296 net:net62306
     bbox = (35.6350, 167.8140) - (35.6810, 167.8320) on Layer M2

The ECO's three route calls left it in place, and the stage stopped as it must. The cell's pins sit
under the strap, where the router can reach them on M2 only. The trial grid of engine-route-7
showed the same kind of short beside an M3 strap. The fix, keeping such cells' pins out from
under the straps, is not made.

Timing after the ECO's repair was not reported because the stage stopped. The finishing step's own
report on the hand-written final database gives +3.4 ps setup at SS and +9.7 ps hold at FF in mode
func; neither mode was judged by the sign-off command.

Not run on this layout: the sign-off command's other checks (DRC on the strip pads among them),
flat timing, the clock report and the scan shift simulation.
