The top's SS view and the full adder's CON-to-SN arc
=====================================================

Release 1.0 (commit d334e0a) failed ``make liberty_check`` on one view. The top's SS view gave
``ingress2_tuser`` and ``ingress2_tvalid`` 618.60 and 595.94 ps of setup slack, where the routed
layout gave 616.57 and 593.92 ps: 2.03 and 2.02 ps optimistic against the check's tolerance of
2 ps. Every other port of every level and corner was within 1.02 ps. A first trial had shown that
the OCV derates are not the cause. This record traces the cause and gives the fix.

All sessions below read the release run's layout of the top (engine-route-15), its SDC without
``set_driving_cell`` (``abstract.sdc``), the SS libraries and the hand-off view of the tile, and
extract the layout as ``flow/signoff/port_slacks.tcl`` does. They were run by hand, outside the
flow, on 4 threads.

The path
--------

``report_checks -from ingress2_tuser`` on the layout gives its worst setup path::

   ingress2_tuser v -> input38042 (BUFx2) -> hold116809 (BUFx2) -> _075818_ (OR3x2, pin B)
     -> _075819_ (OR2x2) -> _075821_/A (FAx1) -> _075821_/CON ^ -> _075821_/SN v
     -> _075836_ (OA21x2) -> hold92677 -> hold92678 -> hold102098
     -> g_link[4].u_tile_link.work[2]$_DFF_P_/D                         slack 616.571 ps

``ingress2_tvalid`` reaches the same OR3 and takes the same path from there (593.918 ps). The path
runs through the full adder's arc from its CON output to its SN output (24.9 ps), which the
ASAP7 library gives FAx1 besides the arcs from A, B and CI. The view, timed inside its wrapper,
gives the port a setup constraint of -113.60 ps to ``clk``, and the layout's path gives
-111.57 ps.

Trials in one layout session
----------------------------

Each line disables arcs of ``_075821_`` with ``set_disable_timing`` and reads the two ports'
setup slack again:

.. list-table::
   :header-rows: 1

   * - arcs of _075821_
     - ingress2_tuser (ps)
     - ingress2_tvalid (ps)
   * - all, as routed
     - 616.571
     - 593.918
   * - B to CON disabled
     - 617.465
     - 594.811
   * - B and CI to CON disabled
     - 617.529
     - 594.875
   * - CON to SN disabled
     - 618.597
     - 595.943
   * - the view
     - 618.60
     - 595.94

Taking away the slew that B and CI bring to CON does not reach the view's figures. Taking away
the CON-to-SN arc gives them to 0.01 ps. A view written by ``write_timing_model`` in the same
session, before any arc was disabled, gave the same constraint, -113.60 ps at zero slew, with and
without ``::clock_tree_built`` set, so the choice of the reference register does not enter.

The timing-model writer therefore leaves out the paths through the CON-to-SN arc, which runs from
one output of the cell to another. The release layout of the top held 326 FAx1 cells (130 LVT,
196 SLVT). The tile keeps its FAx1 cells: its views agreed with its layout within 0.65 ps at
every corner in the release run, so it was not changed.

A small case of one full adder, two flops and ports, made to take the same arc, did not isolate
the effect: its view came out 1.03 ps pessimistic against its netlist for a reason that was not
traced. It is not in the repository.

Fix
---

The top's synthesis and placement bar FAx1 (``ENGINE_DONT_USE``). Without full adders the view
writer has no such arc to leave out.

Trial engine-route-16 (commit df86579 with the bar, ``make engine_final`` and ``make -j6
liberty_check`` on 8 and 4 threads, in a clone of its own):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-15 (release 1.0)
     - engine-route-16
   * - top cells after synthesis
     - 47,880
     - 48,564
   * - top cell area after synthesis
     - 83,484 um2
     - 83,515 um2
   * - FAx1 cells in the final netlist
     - 326
     - 0
   * - largest view-to-layout difference, SS setup
     - 2.03 ps (FAIL)
     - 0.90 ps
   * - largest difference, TT and FF setup
     - 1.02 and 0.82 ps
     - 1.00 and 0.82 ps
   * - ``make liberty_check``
     - fails at SS
     - passes at every level and corner

The tile was rebuilt byte for byte. engine-route-16's own sign-off figures, and what they led to,
are in engine_route_16.rst.
