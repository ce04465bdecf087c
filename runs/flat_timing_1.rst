Flat timing and clock report of the routed top
==============================================

The routed top of engine-route-4 and the routed tile of tile-route-2 were timed flat, as one
design, by the new targets ``handoff``, ``flat_timing`` and ``clock_report`` (run flat-timing-1).
The hand-off step extracts each final layout once a corner with the kit's rules and writes the
SPEF, netlist, GDS, SDC and, for the tile, the LEF and the Liberty views into
``$(BUILD)/handoff/``. The flat sessions then link the top's netlist with the tile's netlist under
all eight instances, read the top's SPEF and the tile's SPEF under each of ``u_tile0`` to
``u_tile7``, and time the mode's SDC with propagated clocks, at SS and at FF. The run was made on
copies of the final databases, views and netlists that ``build/`` held, in a build folder of its
own.

The scripted run gives the figures of the earlier probe made outside the flow. In mode ``func``
at SS it finds the same three idle scan inputs over the one-period bound, and nothing else fails
there. The clock ``clk`` meets both of the specification's clock limits at both corners.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Worst setup end
     - Hold (ps)
     - Worst hold end
     - Failing ends
   * - SS, func
     - -26.2
     - ``u_tile6/u_front.u_ingress.beat_data[379]$_DFF_P_/SI``
     - +16.5
     - ``u_tile3/u_back.u_egress.out_data[30]$_DFFE_PP_/SI``
     - 3 setup
   * - SS, shift
     - +5,965.4
     - ``u_tile7/u_back.u_egress.out_data[327]$_DFFE_PP_/SI``
     - -83.9
     - ``u_reset_sync.u_first/D``
     - 34 hold
   * - FF, func
     - +209.6
     - ``g_egress[0].u_egress_stage.data_inverted[165]$_DFFE_PP_/D``
     - +2.0
     - ``g_ingress[0].u_ingress_link.data_inverted[31]$_DFF_P_/D``
     - none
   * - FF, shift
     - +6,412.7
     - ``u_tile6/u_front.u_ingress.beat_data[379]$_DFF_P_/SI``
     - -52.2
     - ``u_reset_sync.u_first/D``
     - 46 hold

The functional misses at SS are the three paths of the probe, with the same slacks and a TNS of
-54.2 ps. Each runs from an idle scan input of the top to the first flop of a chain in a tile of
column 3, under the one-period bound that the functional constraints set on ``scan_in*``. The
worst crosses 14 repeaters of the top (``rebuffer`` and ``load_slew`` cells), the tile's input
buffer and four hold buffers that the tile added against its own zero-delay budget::

   max_delay/setup group path delay
   u_tile6/u_front.u_ingress.beat_data[379]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  868.7  895.0  -26.2 (VIOLATED)
   u_tile7/u_back.u_egress.out_data[327]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)  870.9  888.1  -17.2 (VIOLATED)
   u_tile7/u_front.u_ingress.beat_data[359]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  868.7  879.5  -10.7 (VIOLATED)

                97.0   12.4  713.8 ^ load_slew86037/A (BUFx2_ASAP7_75t_L)
     1    5.1   38.8   46.8  760.5 ^ load_slew86037/Y (BUFx2_ASAP7_75t_L)
                39.7    3.3  763.9 ^ u_tile6/input543/A (BUFx2_ASAP7_75t_L)
     1    3.3   25.4   34.5  798.3 ^ u_tile6/input543/Y (BUFx2_ASAP7_75t_L)
     ...
                10.4    0.1  895.0 ^ u_tile6/u_front.u_ingress.beat_data[379]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                      888.0  888.0   max_delay
                      -19.3  868.7   library setup time

Inside the ``clk`` group the worst setup paths end in a lane adder of ``u_tile5`` and ``u_tile1``,
at +2.3 ps. The views that the top's stages time against end
these paths at the tile pin, so only the flat run sees them. They carry no data in mode ``func``,
and the constraints give no reason for a looser bound yet, so the miss stands for the top.

The shift misses are hold misses of the top at its tester inputs, which engine-signoff-2 reported
from the sign-off command as well (-89.2 ps there). The worst starts at ``rst_n`` and ends at the
first flop of the reset synchronizer, and the rest are ``ingress0`` and ``ingress1`` data inputs
into their register slices, up to -9.2 ps at SS::

   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_reset_sync.u_first
                         755.7  755.7   clock network delay (propagated)
                           0.0  755.7 v input external delay
        1    5.6   22.4    8.1  763.8 v rst_n (in)
        2    2.2   15.9   26.4  790.2 v input36567/Y (BUFx2_ASAP7_75t_L)
                         848.2  848.2   clock network delay (propagated)
                          18.7  874.8   library hold time
                                -83.9   slack (VIOLATED)

At FF in mode ``func`` hold is met by +2.0 ps at the ingress link registers of the top, where
engine-signoff-2 read -4.2 ps on the ingress inputs from the sign-off command's own extraction.

Clock report
------------

The clock report reads the arrival of the rising edge at the clock pin of each of the 118,728
registers, 19,264 of the top and 12,433 in each tile. The insertion delay is the latest of them
and the skew is the latest minus the earliest, both on the late arrivals of the corner without
the OCV derate. The derated spread, from the earliest early to the latest late arrival, is only
printed.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
     - Derated spread (ps)
     - Result
   * - SS, func
     - 523.0
     - 485.1
     - 38.0
     - 109.8
     - pass
   * - SS, shift
     - 844.8
     - 806.8
     - 38.0
     - 143.3
     - fails insertion
   * - FF, func
     - 366.4
     - 336.7
     - 29.7
     - 76.9
     - pass
   * - FF, shift
     - 500.9
     - 471.2
     - 29.7
     - 89.5
     - pass

At SS in mode ``func`` the top's registers arrive from 485.1 to 523.0 ps, and each tile's from
about 489 to 516 ps (26.6 ps of spread inside each tile). The tiles therefore sit inside the top's
own range. In mode ``shift`` the same tree is reached through the clock mux, but ``scan_clk``
comes to the mux through its input buffer and ten repeaters (``rebuffer`` and ``load_slew``
cells) that timing repair placed as on a data net. With derates, the mux output is reached at
521.4 ps from ``scan_clk`` and at 183.3 ps from ``clk``. Without them every register is 321.8 ps
later in shift than in func, and the insertion delay misses 600 ps by 244.8 ps. The skew is the same in both modes.

Checks on bad inputs
--------------------

Each check was run once on a bad input made at run time, and both failed, as they must.

``flat_timing_case`` times FF, mode ``func``, which passes at 888 ps, with a copy of the
functional SDC whose period is 600 ps::

   flat timing: ff func setup: -78.4 ps at g_egress[0].u_egress_stage.data_inverted[165]$_DFFE_PP_/D, 4523 failing ends
   flat timing: ff func result: FAIL, setup -78.4 ps
   flat_timing_case: the check failed at a period of 600 ps, as it must

``clock_report_case`` swaps the root buffer on the ``clk`` port of ``u_tile6`` (BUFx24, SLVT)
for a BUFx2 of LVT, in a copy of the tile's netlist bound to that instance only, and reports SS,
mode ``func``::

   clock report: ss func insertion: 594.5 ps at u_tile6/u_front.u_field_queue.store[3][0]$_DFFE_PP_/CLK, limit 600.0 ps
   clock report: ss func skew: 109.5 ps, limit 100.0 ps
   clock report: ss func result: FAIL, skew 109.5 ps over 100.0 ps
   clock_report_case: the report failed on the weak clock root in u_tile6, as it must

The annotation check inside both scripts was also given the tile's SPEF in place of the top's.
It stopped the session with 79,620 loaded drivers without parasitics. This was a probe by hand,
and no target repeats it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Probe outside the flow
     - flat-timing-1
   * - setup, func, SS, idle scan inputs
     - -26.2 ps, 3 ends, -54.2 ps in all
     - -26.2 ps, 3 ends, -54.2 ps in all
   * - setup, func, SS, ``clk`` group
     - +2.3 ps
     - +2.3 ps
   * - hold, func, SS
     - +16.5 ps
     - +16.5 ps
   * - hold, func, FF
     - +2.0 ps
     - +2.0 ps
   * - mode ``shift``
     - not timed
     - hold -83.9 ps at SS, -52.2 ps at FF
   * - clock insertion and skew, flat
     - not measured
     - 523.0 ps and 38.0 ps at SS, func

Run time and what was not checked
---------------------------------

The hand-off views took 33 s for both levels (6 s of extraction for the top, 1.4 GB at most).
A flat session took 14 s for timing and 22 s for the clock report on 4 threads, with up to 2.9 GB,
and the eight sessions took 82 s with two at a time on 2 threads each.

Both ``flat_timing`` and ``clock_report`` fail on this layout. The typical corner is extracted
and handed off but not timed flat. The flat timing judges setup and hold only, and no slew,
capacitance or clock-pin check, since none of the constraints sets ``set_max_transition
-clock_path``. Parasitics are read with the couplings to ground. The annotation check passes 206
drivers without parasitics, all of them outputs without a load (unused ``CON`` and ``SN`` pins of
full adders, 24 in each tile and 14 in the top). The kit has one set of extraction rules, so the
three SPEF files of a level hold the same net totals. They are not byte-identical, because a few
large nets are split into nodes a little differently from session to session. The tile's Liberty
views are copied from the top's tile views after a check that they are newer than the routed
tile, and are not written again. The routed tile's abstract is byte-identical to the one that
the top's floorplan reads. The top's own scan chains are not stitched in this layout, so mode
``shift`` holds only the tiles' chains.
