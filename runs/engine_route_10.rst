Denser straps at the spine's ends
=================================

engine-route-9 left the top's drop at 1.62% on VDD and 1.79% on VSS against the 1.6% share. Its
drop map shows two causes. In the west strip, the last VSS strap stood at 10.1 um, beyond the
strip's rows, which end at 9.936 um, so the strip's VSS rails were fed from one side. At the
spine's east end, where the egress registers are pulled, the whole region from x = 555 um to the
die's edge and y = 195 to 230 um sits at about 10 mV, and the clock buffers there rise 1 mV above
it. The tiles' feed nodes are at 8.4 to 9.4 mV, so most of the top's drop lies in the M8 and M9
mesh between the bumps and M8, and about 2 mV lies below M8 in the spine.

Grids were built from synthesis with ``make engine_final`` on 8 threads, each in the
project's build folder, on the tile of tile-signoff-3 and the netlist of engine-route-7.

engine-route-10: M8 pairs every 6.25 um
---------------------------------------

M8 was drawn with eight VDD and VSS pairs to a bump pitch instead of five, 1.6 um either side of
each bump row, which lowers each net's M8 from 2.0 to 1.25 ohm a square and shortens the M3
straps' span between stacks from 10 to 6.25 um. Every M8 strap takes a stack from each M3 strap
of its net, so the spine got 1.6 times as many stacks. Global routing already read worse, and
detailed routing did not converge::

   engine-route-9:  Tightest area (550.6, 226.9) (552.9, 229.1) um: 111% of what detailed routing can fill
   engine-route-10: Tightest area (562.0, 230.3) (564.3, 232.6) um: 119% of what detailed routing can fill
   route: 935 violations after detailed route
   eco: 1367 router violations on 946 nets after ECO route call 1

The router named the spine's east end (more nets than tracks) and one place at its north edge
near the west end (pins hemmed in by supply wires). The run was stopped in the ECO. Its grid log
also counted 5,673 V8 arrays against 7,068 on engine-route-9, although it had more M8 straps; this
was not traced. The denser M8 was taken out.

engine-route-11: M3 straps of each net every 2.52 um
----------------------------------------------------

Halving the M3 strap pitch instead would cut each strap's current and the rails' spans by half,
about 1 mV at the spine's ends, and costs vertical tracks only. The detailed placement after
repair failed on every scan flop::

   [INFO DPL-0034] Detailed placement failed on the following 19364 instances:
   [INFO DPL-9525] Taps, blocks, ports or supply wiring leave no place for a cell SDFHx1_ASAP7_75t_L.
   [ERROR DPL-0036] Detailed placement failed.

With a V2 cut on each rail every 1.26 um, no site is left for the SDFH cells. A wider M3 strap was
not tried, because the platform's power via rules for V2 and V3 take only 0.234 um M3 straps.

engine-route-12: the west strip's first strap on its first track
----------------------------------------------------------------

Commit f1c5b89 keeps the grid of engine-route-9 and starts the M3 straps on the first M3 track of
the west strip's rows (x = 2.061 um) instead of 0.5 um inside them. The strip's straps are then
VDD at 2.061 and 7.101 um and VSS at 4.581 and 9.621 um, so both nets feed its rails from both
ends. Placement, routing and the ECO are clean::

   route: 0 violations after detailed route
   eco: 11166 cells changed, 1259 of 19807 nets lose their wires
   eco: 0 router violations on 0 nets after ECO route call 1
   eco: repaired, func_ss setup 4.8 hold 30.7
   eco: repaired, func_ff setup 201.3 hold 10.2
   finish: 0 router violations

Global routing read 3,543 congested gcell edges against 6,674 on engine-route-9, with the
tightest area at 110%.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-9
     - engine-route-10
     - engine-route-11
     - engine-route-12
   * - grid change
     - first M3 strap 0.5 um inside the west strip
     - M8 pairs every 6.25 um
     - M3 straps of a net every 2.52 um
     - first M3 strap on the west strip's first track
   * - stage reached
     - GDS
     - ECO, stopped
     - placement, failed
     - GDS
   * - router violations
     - 0
     - 935 after detailed route
     - not routed
     - 0
   * - ECO setup (SS) and hold (FF)
     - +4.8 ps, +11.3 ps
     - not reached
     - not reached
     - +4.8 ps, +10.2 ps

The sign-off command's power and IR checks on engine-route-12, started from the project's build
folder, were void: the tile's own sign-off report no longer matched the tile's files (the tile's
GDS carried its write time and was merged again, and the bench package had changed after
tile-signoff-4), so the command counted none of the tiles' power. Commit 627ee6b writes the GDS
without a write time. engine-route-12 was measured by the first release run, which signs off the
tile first (runs/release_1.rst): its DRC found the first strap's V2 cuts overrunning the M2 rails
at the strip's west edge (V2.M2.EN.1, 55 markers at x = 2.06 um).

engine-route-13: placement density 0.35
---------------------------------------

The spine's ends hold 55 to 65% of their area in cells in 20 um squares, where the middle of the
spine holds 0 to 40%. Most of it is the ports' buffers and the registers beside them, which come
after global placement. With ``ENGINE_PLACE_DENSITY=0.35`` against 0.45 the ends stayed as full,
and the IR run (on the tile's release sign-off report, with the tile's files of that run) read
1.67% on VDD at the spine's east end and 1.65% on VSS in the west strip at the spine's south edge.
The density stays at 0.45.

engine-route-14 and engine-route-15: strap inside the rows, no OA332x1
----------------------------------------------------------------------

Commit 86a6d57 puts the first strap on the first track whose V2 cuts stay inside the rails
(x = 2.205 um). On engine-route-14 the ECO's three route calls left one M2 short under an OA332x1
beside a strap edge, as on engine-route-8::

   Violations left: 1 Short on M2.
     1 at ( 30.04 178.07 ) - ( 30.08 178.09 ): more nets than tracks
     Cells under those on the low layers: 1 OA332x1_ASAP7_75t_L.

Commit cc2ad49 bars OA332x1 from the top's synthesis and repair (engine-route-13 held 276 of
them). engine-route-15 then routed clean::

   route: 0 violations after detailed route
   eco: 0 router violations on 0 nets after ECO route call 1
   eco: repaired, func_ss setup 7.9 hold 26.9
   eco: repaired, func_ff setup 214.4 hold 10.1
   finish: 0 router violations

Synthesis gave 47,880 cells. The IR run on the same terms as engine-route-13::

   fail drop/VDD: 1.7591 % (at most 1.6), 12.3 mV at clkbuf_leaf_19__021819_ (544.212, 194.13)
   fail drop/VSS: 1.8186 % (at most 1.6), 12.7 mV at hold51404 (5.265, 135)
   figures: power_mw=354.46

The worst cells move with each placement, between clock buffers at the spine's east end and
buffers of the west strip at the spine's south edge, and the drop stays between 1.6% and 1.8%.
About 8 to 9 mV of it lies in the mesh between the bumps and M8, which the spine's via stacks keep
from being made denser. The two IR rows stay in the pending list with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-9
     - engine-route-13
     - engine-route-15
   * - worst drop, VDD
     - 1.62% (11.3 mV)
     - 1.67%
     - 1.76% (12.3 mV)
   * - worst drop, VSS
     - 1.79% (12.5 mV)
     - 1.65%
     - 1.82% (12.7 mV)
   * - workload power, TT
     - 358.1 mW
     - 352.8 mW
     - 354.5 mW
   * - ECO setup (SS) and hold (FF)
     - +4.8 ps, +11.3 ps
     - +7.5 ps, +7.2 ps
     - +7.9 ps, +10.1 ps

Later finding
-------------

engine-route-17 split the drop by running the IR check once with the tiles drawing no current
(engine_route_17.rst). At the spine's ends the top's own cells gave 11.1 of 11.9 mV on VDD and
10.0 of 11.3 mV on VSS, so the inference above, that most of the top's drop there lies in the
mesh between the bumps and M8, does not hold. It was drawn from the tiles' feed nodes, whose drop
is the tiles' own current.
