Full adders barred, and what the trial's sign-off runs showed
=============================================================

engine-route-16 is commit df86579 with FAx1 barred at the top (liberty_view_1.rst), built with
``make engine_final`` on 8 threads in a clone of its own. The tile was rebuilt byte for byte.
Besides ``make liberty_check``, the layout went through ``signoff run signoff/csv_engine.toml
--only slack,electrical -j 4`` and ``--only ir -j 4``, each into its own folder.

Layout
------

::

   synth: 48564 cells, 19364 flops, 1757 clock gates, SLVT 3.9%, 83515 um2
   eco: routed, func_ss setup -71.2 hold 15.7
   eco: 11082 cells changed, 2492 of 20412 nets lose their wires
   eco: repaired, func_ss setup 3.2 hold 30.7
   eco: repaired, func_ff setup 201.0 hold 10.1
   finish: 0 router violations

Without full adders the placement came out differently, and global routing read 40 failing paths
where engine-route-15 read none. The ECO brought the routed setup slack from -71.2 to +3.2 ps.

Sign-off checks
---------------

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.00915 ns (at least 0), u_tile4/scan_out[3] to scan_out[19]
   figures: period_ns=0.888 setup_slack_ns=-0.00915 hold_slack_ns=0.009577
   FAIL  ir           1 of 3 items passed
         fail drop/VDD: 1.6194 % (at most 1.6), 11.3 mV at clkbuf_leaf_81__021819_ (559.548, 195.75)
   VSS: 1.50 %, 10.5 mV

The VSS row of ``signoff/pending`` was then reported as unused, since nothing failed under it.

The slack miss: vias without resistance
---------------------------------------

The failing path runs 450 um from tile 4's ``scan_out[3]`` pin through twelve buffers to the
west edge, under the mode ``func`` bound of one period. The ECO read it at 882.3 ps of arrival,
5.7 ps inside the bound, and sign-off at 897.2 ps. The technology LEF gives the cut layers no
resistance (``getResistance`` reads 0.0 for V1 to V8 in a session that reads it), so the flow's
extraction counted every via as 0 ohm. The platform's ``setRC.tcl`` gives vias 17.2 ohm (V1 to
V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8), but only to the placement-time
estimate; sign-off's extraction holds the cuts at those values. A route with many layer changes
therefore read faster in the ECO than at sign-off: by 2.1 ps on the worst path of release 1.0
(ECO +7.9 ps, sign-off +5.8 ps) and by 15 ps here.

The IR miss
-----------

The worst VDD node is a leaf clock buffer 0.4 um from a VSS strap, so about 2.5 um along its rail
from the VDD straps on either side, and 2.5 mV above the rail 3 um away. In engine-route-15 the
worst VDD node was two leaf buffers on a VSS strap at x = 544 um, 3 mV above the rail beside them.
In both the rest of the spine's east end stays under 10.7 mV.

The VSS drop passed here, but the spine's rows still began at the west keep-out (x = 5.022 um),
east of the strip's first VDD strap (x = 2.205 um) and first VSS strap (x = 4.725 um). Their rails'
first 2.2 um (VDD) and 4.7 um (VSS) were fed from the east alone; in engine-route-15 the cells
there read the top's worst VSS drop, 12.7 mV, on 20 nodes at y = 135 um, and in this trial the
west end reached 11.1 mV on VDD.

These three causes are taken up together in engine-route-17.
