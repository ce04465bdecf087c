Top timing ECO and the clock mux beside the clock pins
======================================================

The routed top of engine-route-4 missed hold at sign-off in both modes (engine-signoff-2). In mode
``func`` 22 ingress data inputs missed by up to 4.2 ps at FF, where the flow had repaired hold
with 5 ps of margin against its own extraction. In mode ``shift`` hold had never been repaired, and
``rst_n`` missed by 89.2 ps at SS into ``u_reset_sync.u_first``, the first flop of the reset
synchronizer. That flop sits beside the reset pin at the southwest corner, and the tree delays it
to the latency of the spine, so its clock arrives well after the mean arrival from which the
input delay counts.

Timing ECO
----------

A stage ``engine_eco`` now runs ``flow/engine/eco.tcl`` between the detailed route and the finish
stage, and the finish stage reads its ``eco.odb``. It reads the routed database, extracts it, and
times both modes at SS, TT and FF in six scenes. It repairs limits, setup (5 ps of margin) and hold
(10 ps) in all six at once. Only the new and resized cells are legalized, with every other cell
locked. The wires of every net on a changed or moved cell are removed, and the global route is
updated incrementally before the detailed route wires those nets again. The stage stops with an
error when the router leaves a violation, and writes the database under another name so that make
builds the stage again. That check was seen to fail once, on a copy of the stage whose route was
stopped after its first iteration (49 violations, stage exit 1, no ``eco.odb``).

The shift constraint on ``rst_n`` was kept. In mode ``shift`` the bypass of the synchronizer
takes ``rst_n`` straight to the reset pipeline, so the tester drives it in step with
``scan_clk`` and its hold check is real. Into ``u_first`` the check guards a value that the bypass
discards in this mode, but an exception there would be a false path inside ``scan_clk``, and the
repair meets it with delay cells in front of the flop. The shift SDC now says so beside the
budgets.

The first form of the stage (engine-route-5, on the tree of engine-route-4) passed every check but
one at sign-off, hold in mode ``shift`` at FF, by -2.1 ps on three endpoints behind
``egress3_tready``, where the stage had read no hold slack under +10.2 ps. The port budgets count
from the register nearest the mean clock arrival, and the stage picked that register when it read
the constraints, before extraction. Picked again on the extracted wires, the register arrives at
448.1 ps instead of 458.7 ps, and the stage reads that path at -0.2 ps, within 2 ps of sign-off.
The stage now reads the constraints again after extraction.

Clock mux
---------

The tree builder moved the clock mux from the southwest corner, where placement puts it beside
the clock pins, to the middle of the spine. In mode ``func`` ``scan_clk`` is a plain net up to the
mux, so repair buffered its 480 um with twelve BUFx2 and BUFx3. At SS ``scan_clk`` reached the mux
456 ps after its pin, and the registers in mode ``shift`` were clocked up to 887 ps after it,
against 549 ps in mode ``func``. From the sign-off report of engine-signoff-2::

     1    6.6534    0.0467    0.0412    0.4322 ^ load_slew82461/Y (BUFx2_ASAP7_75t_L)
     1    1.8424    0.0164    0.0238    0.4561 ^ u_clock_mux.u_clock_select/Y (AO22x2_ASAP7_75t_SL)

The clock tree stage now locks the mux where placement puts it, so that both clocks share one tree
from its output. At the tree stage this cost 17 ps at the latest register in mode ``func``
(565.1 ps against 548.0 ps), and from ``cts.log``::

   [INFO CTS-0901]  Latency 331.1 - 565.1 ps, skew 234.1 ps, largest slew at a register 58.8 ps, wire 27096 um
   [WARNING CTS-0928] By the timer the registers of clk lie 113.1 ps apart, over all ways and edges, derates included. That passes -max_skew.

Three other changes were judged at the tree stage and not kept:

.. list-table::
   :header-rows: 1

   * - Tree, mux locked at the corner
     - Latest register, SS (ps)
     - Tile clk pins, SS (ps)
     - Skew of connected registers, SS (ps)
   * - leaves aim at 55 ps of slew (kept)
     - 565.1
     - 359.0 to 386.5
     - 96.1
   * - leaves aim at 65 ps of slew
     - 574.7
     - 371.0 to 390.1
     - not read
   * - mux changed to AO22x2_ASAP7_75t_SL
     - 545.4
     - 342.8 to 375.5
     - 117.5
   * - the same, ``-max_skew 40``
     - 545.4
     - 342.8 to 375.5
     - 117.5

The SLVT mux shortened every latency by 20 ps, but the builder then clocked the tiles at the ends
of the spine 30 ps after the middle ones, and a tile register led a clock gate of the spine by
117.5 ps. A tighter ``-max_skew`` gave the same tree.

Results
-------

Skew is that of ``report_clock_skew -include_internal_latency`` between connected registers, tile
registers included, with 5% derates and reconvergence credit and without the 27 ps of setup
uncertainty. Latencies are those of the rising edge with the tiles' own trees added, earliest
early and latest late. Tree figures are from the stage's own extraction, slack figures from the
sign-off command's ``slack`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-4
     - engine-route-5
     - engine-route-6
   * - Clock mux
     - middle of the spine
     - middle of the spine
     - beside the clock pins
   * - Setup, func, SS / TT / FF (ps)
     - +22.6 / +151.0 / +212.8
     - +22.5 / +151.3 / +212.8
     - +22.0 / +147.2 / +215.4
   * - Hold, func, SS / TT / FF (ps)
     - +17.6 / +5.8 / -4.2
     - +29.2 / +21.5 / +9.5
     - +37.1 / +23.3 / +18.0
   * - Hold, shift, SS / TT / FF (ps)
     - -89.2 / -72.6 / -66.4
     - +9.5 / +4.4 / -2.1
     - +37.1 / +23.3 / +18.0
   * - Setup, shift, SS (ns)
     - +5.99
     - +5.99
     - +6.07
   * - Tile clk pins, SS, func / shift (ps)
     - not read
     - 324.1 to 326.1 / 663.6 to 665.6
     - 326.4 to 352.5 / 319.8 to 345.9
   * - Registers, func, SS / FF (ps)
     - not read
     - 439.3 to 549.1 / 307.7 to 384.3
     - 457.6 to 572.3 / 315.8 to 407.8
   * - Registers, shift, SS / FF (ps)
     - not read
     - 744.0 to 887.3 / 436.6 to 525.7
     - 451.8 to 565.7 / 310.2 to 400.7
   * - Skew, func, SS / FF (ps)
     - not read
     - 99.2 / 69.9
     - 93.6 / 67.5
   * - Skew, shift, SS / FF (ps)
     - not read
     - 99.2 / 69.9
     - 93.6 / 67.5
   * - ECO
     - none
     - 2,419 hold buffers, 648 cells resized
     - 2,008 hold buffers, 392 cells resized
   * - Cells besides taps, fillers and tiles
     - 127,295
     - not counted
     - 126,720

With the constraints read again after extraction the ECO came within 1 ps of sign-off: it read
hold at +17.3 ps at FF, and sign-off at +18.0 ps. From the sign-off run of engine-route-6::

   PASS  electrical   13 of 13 items passed, 1770 s
   PASS  slack        36 of 36 items passed, 1772 s
   PASS  routing      5 of 5 items passed, 2167 s
   figures: wire_length_um=2.365e+06 period_ns=0.888 setup_slack_ns=0.021955 hold_slack_ns=0.017997

In engine-route-6 the global route overflowed 3,476 tracks on 3,171 gcell edges after repair, all
with free tracks. The detailed route went from 7,556 violations to 0, and the ECO's route from 213
to 0. Electrical and routing passed at sign-off in both runs. From ``eco.log`` of engine-route-6::

   eco: routed, shift_ss setup 6060.9 hold -88.9
   eco: 2392 cells changed, 745 of 4571 nets lose their wires
   eco: 0 router violations after the ECO route
   eco: repaired, func_ff setup 216.6 hold 17.3
   eco: repaired, shift_ff setup 6475.4 hold 18.5

Before the ECO only ``u_reset_sync.u_first`` missed hold, in mode ``shift``. The ECO reached
hold by the margin at every scene, and setup at SS stayed within 1.1 ps of its routed value.

The tile clk pins are reached 26 to 53 ps after the specification's 300 ps. The tree places them
by balance, not by distance: a tile pin gets the latency of the spine's registers less the tile's
own 204 to 229 ps at SS, and the spine's registers lie 8 to 15 levels deep, because 19,272 clock
sinks need at least 300 leaves of 64 pins. A tile pin at 300 ps would put the tile's registers 40
to 70 ps ahead of the spine's registers that feed them, and by reasoning, not by a run, the skew
between those would grow by as much. The mux at the corner costs the tile pins up to 26 ps in mode
``func`` and saves about 320 ps in mode ``shift``.

Run times on 8 threads: clock tree stage 31 s, global route 23 s, detailed route 24 s, ECO 40 s,
finish and GDS merge 53 s. A second run of the ECO from the same routed database wrote a
byte-identical ``eco.def``, and a second ``make engine_final`` ran no stage.

The project's flat timing and clock report (``make flat_timing clock_report``) of engine-route-6
with the routed tile pass in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS, func
     - +2.3
     - +16.5
     - 544.8
     - 52.2
   * - SS, shift
     - +6,074.2
     - +16.5
     - 538.5
     - 52.2
   * - FF, func
     - +198.7
     - +3.0
     - 388.1
     - 50.6
   * - FF, shift
     - +6,493.2
     - +4.6
     - 381.3
     - 50.6

The worst setup path lies inside a tile, in a lane adder of ``u_back``. The worst hold paths at FF
are ingress data inputs (``g_ingress[1].u_ingress_slice.beat_data[132]``), which the ECO reads at
+17 ps. The flat run counts the port budgets from the mean arrival over every register, the
tiles' own among them, where the views leave the tiles out. An ECO with a hold margin of 15 ps
changed 4,767 cells in place of 2,392 and left that path at +3.0 ps flat, so the margin stayed at
10 ps.

Flow on commit 8cd9cf1
----------------------

The same stages were run from an empty folder on the scripts and RTL of commit 8cd9cf1, whose top
has eight scan chains of its own (4 min 55 s for both levels, not signed off). Before the ECO
1,143 endpoints missed hold, all in mode ``shift``. The ECO added 7,571 hold buffers, resized 480
cells and routed clean, and by its own timing reached +10.1 ps of hold at FF and +2.9 ps of setup
at SS. The skew between connected registers at SS came out at 100.0 ps, exactly the limit (a
register of ``u_tile6`` to ``clockgate$_1177``), with 561.1 ps of insertion and the tile clk pins
at 327.3 to 351.1 ps, so that layout has no skew margin left.

Not checked
-----------

The stages ran from the placement of commit e514edd, whose top has no scan flops. DRC, LVS, the
``clocks`` check (port-register skew, clock-pin slew at TT) and equivalence of the repaired
netlist were not run. The largest clock-pin slew at a register at
TT, read in a scratch session on the repaired top, is 45.0 ps. The falling edge reaches
``u_reset_sync.u_first`` at 620.9 ps at SS, while the rising edge, on which every register of the
top switches, reaches every register by 572.3 ps. The spread of all
register arrivals, earliest early against latest late without reconvergence credit, is 114.7 ps at
SS, so the skew figure above holds only between connected registers.
