CSV parse engine hand-off views
===============================

``make handoff`` writes the views of both levels, the tile (``csv_tile``) and the top
(``csv_engine``), into ``build/handoff/csv_tile/`` and ``build/handoff/csv_engine/``. It reads the
final databases of a routed build and never rebuilds them, and it stops when a database or a view
that it reads is missing. You need the top's views to place and time the engine in the chip. The
tile's views are given as well, so that you can time the engine flat with its tiles.

The views of release 1.9, the release of record, are the ones to use. Its tile is release 1.7's,
byte for byte, and its top was laid out again on a grid with one more M3 strap, so the top's
netlist, SPEF, GDS and Liberty views replace release 1.8's, while its pins and outline stay as
they were. Views of a release before 1.6 do not fit it, because its tile has the six output
pins ``out_due`` and its top is 581.526 by 380.160 um. The functional ECO of release 1.2 is outside the build, and it runs at commit 24ed820.

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
     - made from
   * - GDS
     - ``csv_tile.gds``
     - ``csv_engine.gds``
     - the final layout
   * - LEF
     - ``csv_tile.lef``
     - ``csv_engine.lef``
     - the routed database, as an abstract whose used layers are blocked over the whole block
   * - Liberty
     - ``csv_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``csv_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the routed database, one session for each corner with that corner's libraries alone, from
       the functional SDC without ``set_driving_cell``
   * - netlist
     - ``csv_tile.v``
     - ``csv_engine.v``
     - the final netlist
   * - SPEF
     - ``csv_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``csv_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extraction of the routed database at each corner
   * - SDC
     - ``csv_tile.func.sdc``, ``csv_tile.shift.sdc``
     - ``csv_engine.func.sdc``, ``csv_engine.shift.sdc``
     - the constraints of each mode, as the layout was built with them

The top's Liberty views model the whole block, tiles included. Its netlist and SPEF leave the
tiles as instances of ``csv_tile``, which the tile's netlist, SPEF and Liberty views fill in.

The views of record are those of release 1.9, built by ``make handoff`` in its release run,
release-14, from layouts made from the design and scripts of commit 8a0f306. The tile is signed
off there with SIGNOFF PASS, and the top with SIGNOFF PASS (README, Status). The figures
in this document are release-14's.

Checks of the views
-------------------

``make liberty_check`` times each Liberty view inside a wrapper with its level's ports, extracts
the routed layout at the same corner, and compares every port's setup and hold slack from both,
with the view's SDC. They must agree within 2 ps. In release-14 the check passes for every view
of both levels.

.. list-table:: Largest gap between a view and its layout, setup and hold (release-14)
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
     - slacks compared
   * - tile
     - 0.35 and 0.54 ps, pass
     - 0.33 and 0.35 ps, pass
     - 0.25 and 0.26 ps, pass
     - 2,332
   * - top
     - 0.82 and 0.78 ps, pass
     - 1.02 and 0.54 ps, pass
     - 0.86 and 0.48 ps, pass
     - 9,560

The top's 81 ports that are bounded without clock latency (``rst_n``, ``scan_in`` and
``scan_out``) are left out of the comparison. The bad case, ``make liberty_check_case``, compares
the tile's FF view with its SS layout and fails as it must, with 2,204 slacks differing by up to
140.8 ps (liberty-check-1). Release-11 did not run the bad case.

In release 1.0 (commit d334e0a) the check failed. The top's SS view gave two setup slacks more
than 2 ps larger than its layout, so at those two inputs the view was optimistic.

.. list-table:: Setup slacks of the top's SS view outside the 2 ps tolerance (release 1.0)
   :header-rows: 1

   * - port
     - layout
     - view
     - gap
   * - ``ingress2_tuser``
     - 616.57 ps
     - 618.60 ps
     - 2.03 ps
   * - ``ingress2_tvalid``
     - 593.92 ps
     - 595.94 ps
     - 2.02 ps

Both ports' worst path ran through a full adder (FAx1) from its A pin to its CON output and on
through the cell's arc from CON to its SN output. The timing-model writer leaves out paths
through such an arc from one output to another, and with that one arc disabled the layout gave
the view's slacks to 0.01 ps (liberty-view-1). If you still hold release 1.0's views, time these
two inputs at SS from the netlist and SPEF, not from the view. The flow has since barred FAx1 at
the top, and release 1.6's top netlist holds no full adder. The tile's netlist does hold full
adders, and its three views pass within 0.54 ps.

In release-14's build the tile's hand-off LEF is byte for byte the abstract that the top was
built with, and the top's sign-off run passed its ``macros`` check on it. No command checks the
top's LEF.

The flat timing and the clock report (``make flat_timing``, ``make clock_report``) read the
hand-off netlists and SPEF of both levels. In release-14 flat timing passes, with +3.7 ps of
setup at SS and +4.6 ps of hold at FF, and its figures are in the integration notes, section
Timing.

Limits of the top's timing view
-------------------------------

Use the top's Liberty views with these limits in mind.

- The view drops the timing exceptions that use ``-through`` or ``-to``, and the tool warns that
  the model may then be too tight. A path that such an exception relaxes inside the top is timed
  in the view without it.
- The view cannot leave out the clock latency on ``rst_n`` and the scan ports. Time those ports
  from the netlist and SPEF, or by the budgets of the integration notes, and not from the view.
- The view writer leaves out paths through a cell's arc from one output to another, such as a
  full adder's arc from CON to SN. Release 1.6's top holds no full adder, and its views pass the
  liberty check, but release 1.0's SS view was up to 2.03 ps optimistic in setup at
  ``ingress2_tuser`` and ``ingress2_tvalid`` for this reason (section Checks of the views).
- Each view holds one corner, and the views were written in mode ``func``. The shift mode is timed
  from the netlist, the SPEF and ``csv_engine.shift.sdc``.
