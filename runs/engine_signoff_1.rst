Top sign-off: first timing and electrical run
=============================================

The routed top of engine-route-4 was given to the sign-off command's ``slack``, ``electrical``
and ``routing`` checks (``-j 8``), with the tile as a macro timed by the views that the
configuration then named, those of the placed tile. Both timing checks failed by far more than
the flow's own figures (+14.6 ps setup at SS, +2.0 ps hold at FF) would suggest::

   fail slew/func/SS: 16 pins over; worst u_tile3/clk 4.413 ns (at most 0.32)
   fail capacitance/func/SS: 8 pins over; worst clkbuf_leaf_3__021719_/Y 3956 fF (at most 368.6)
   fail setup/func/SS: -1.5502 ns (at least 0), u_tile2/out_valid to clockgate$_1252/ENA
   fail hold/func/SS: -1.6098 ns (at least 0), ... data_inverted[399] to u_tile2/in_data[399]

The worst setup path shows the cause: the tree's leaf buffer that drives ``u_tile2/clk`` sees
3,850 fF, a slew of 4.26 ns and 1.49 ns of delay. The placed tile's view gives its ``clk`` pin the
sum of every clock pin inside it (3,955.9 fF), because the placed tile has no tree, while the
routed tile's view, which the flow's tree and repair used, gives 11.5 fF. Every path into or out
of a tile then carries the wrong clock arrival.

The configuration now names the routed tile's views for all three corners (the make include
writes the typical one too), and the top's early checks pass with them. The ``slack`` and
``electrical`` checks were run again on the same layout from commit da563ab (engine-signoff-2).
Electrical passes, setup passes at every corner in both modes (+22.6 ps at SS), and hold misses
in two places::

   PASS  electrical   13 of 13 items passed, 1300 s
   FAIL  slack        32 of 36 items passed, 1301 s
           fail hold/func/FF: -0.004171 ns (at least 0), ingress1_tdata[47] to g_ingress[1].u_ingress_slice.beat_data[47]$_DFFE_PP_/D; 22 of 25324 endpoints miss
           fail hold/shift/SS: -0.089221 ns (at least 0), rst_n to u_reset_sync.u_first/D; 27 of 25357 endpoints miss

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Hold, shift, SS (ps)
     - Electrical
   * - engine-signoff-1
     - placed tile
     - -1,550.2
     - -1,179.7
     - -1,609.8
     - 1 of 13
   * - engine-signoff-2
     - routed tile
     - +22.6
     - -4.2
     - -89.2
     - 13 of 13

The functional misses are 22 ingress data inputs, 4.2 ps short at FF, where the flow's hold margin
of 5 ps was taken against its own estimate. The shift misses start at ``rst_n``, which mode
``shift`` times as an ordinary tester input with a hold budget of 0 ns into the first flop of the
reset synchronizer, and the flow repaired hold in mode ``func`` only. Both are for an ECO on the
routed database. The rest of the top's sign-off (DRC, LVS, IR drop, clocks, power and the
function checks on the final netlist) has not run.
