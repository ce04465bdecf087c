West strip fed from both ends
=============================

Run engine-route-9 took the top of commit ff29866 from synthesis to its GDS with ``make
engine_final`` (5 minutes on 8 threads), on the tile of tile-signoff-3. Synthesis gave the netlist
of engine-route-7 byte for byte. The only change from engine-route-8 is the place of the first M3
strap, which now stands 0.5 um inside the west strip's first row instead of at the spine's first
row. The sign-off command's power and IR checks then ran on the final layout (``signoff run
signoff/csv_engine.toml --only power,ir``, 23 minutes).

Routing and timing
------------------

Detailed routing left no violation, and the ECO routed its changes in one call::

   route: 0 violations after detailed route
   eco: 10615 cells changed, 1598 of 19459 nets lose their wires
   eco: 0 router violations on 0 nets after ECO route call 1
   eco: repaired, func_ss setup 4.8 hold 30.0
   eco: repaired, func_ff setup 201.3 hold 11.3
   eco: repaired, shift_ff setup 6451.4 hold 11.3
   finish: 0 router violations

The M2 short of engine-route-8 stood under an M3 strap that moved here, and no other took its
place. The cause found there, a pin-dense cell under the edge of a strap, is still possible on
this grid; no rule keeps such cells away.

The ``scan_en`` tree has 1,182 buffers, 10 deep, with at most 21 loads a net, and every port net
is held to its buffer (4,863 nets).

IR drop
-------

::

   fail drop/VDD: 1.618 % (at most 1.6), 11.3 mV at clkbuf_leaf_209__021819_ (562.95, 206.01)
   fail drop/VSS: 1.7886 % (at most 1.6), 12.5 mV at g_ingress[0].u_ingress_slice.beat_data[64]$_DFFE_PP_ (9.045, 130.68)
   figures: power_mw=358.06

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-8
     - engine-route-9
   * - worst drop, VDD
     - 2.05% (14.3 mV), west strip
     - 1.62% (11.3 mV), spine's east end
   * - worst drop, VSS
     - 2.04% (14.3 mV), west strip
     - 1.79% (12.5 mV), west strip
   * - cells over the 1.6% share, VDD / VSS
     - 37 / 61
     - 1 / 21
   * - drop at the tiles' feed nodes, VDD
     - 8.4 to 9.1 mV
     - 8.4 to 9.1 mV (1.29% at most)
   * - drop at the tiles' feed nodes, VSS
     - 7.7 to 9.4 mV
     - 7.7 to 9.4 mV (1.34% at most)
   * - workload power, TT
     - 355.1 mW
     - 358.1 mW

The VDD straps of the west strip now stand at both ends of its rows, but with a pitch of 5.04 um
for each net the strip's second VSS strap fell just beyond the end of its rows, at 10.1 um, so
the VSS rails of the strip's east half were still fed from one side. The drop in every tile stays
at 1.81% at most for both levels at the workload power and 2.26% at 1.25 times that power, inside
the requirement's 3%.

Drop maps: doc/images/engine_ir_VDD.png and engine_ir_VSS.png, drawn from this run by
``scripts/ir_picture.py``.

The sign-off command's slack, electrical and routing checks ran on this layout as well (``signoff
run signoff/csv_engine.toml --only slack,electrical,routing -j 4``, 38 minutes)::

   FAIL  electrical   13 of 16 items passed
           fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row ...: remove the row
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row csv_engine:routing:*: remove the row
   figures: wire_length_um=2.6232e+06 period_ns=0.888 setup_slack_ns=0.006624 hold_slack_ns=0.010539

So routing passes with the short of engine-route-8 gone, the ``scan_en`` slew in both modes and the port buffer of ``egress0_tready`` now pass, and the
failures are the pending rows of engine-signoff-4 and engine-route-8, which are removed. Slack
passes in both modes at SS, TT and FF, with +6.6 ps of setup and +10.5 ps of hold at worst.

A further step, starting the M3 straps at the west strip's first row so that its second VSS strap
falls inside its rows, was routed with no violation in a build folder of its own. Its IR run read a
copy of the configuration outside signoff/, which counted none of the tiles' power (90.8 mW against
358.1 mW), so its drop figures are void, and the step is not taken into the flow.

Not run on this layout: DRC (a start with four workers had finished 32 of 461 windows after 16
minutes, so it was stopped), LVS, and the project's flat timing, clock report and scan shift
simulation.
