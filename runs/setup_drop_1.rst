Setup drop from release 1.1 to release 1.2
==========================================

The top's worst setup at SS in mode ``func`` fell from +13.3 ps in release 1.1 (commit 33a1c8c) to
+3.9 ps in release 1.2 (commit 3f8f560) at sign-off. The only layout change between them is the
1 um M8 straps in the gaps of the M8 mesh (commit dafe6c3). The straps take no signal track, since
signals route on M2 to M7, and their own capacitance costs the traced path 0.2 ps. The drop comes
from the repair's cell moves off sagging supply rails. These moves read the grid, so the straps
change which cells are moved in the clock tree stage, and every repair after that takes other
choices. On the release 1.2 worst end, those choices added a third hold buffer, a weaker slew
buffer and heavier loads to the data path, 33.0 ps in all.

Method
------

Release 1.1 was rebuilt from a clean build folder at commit 33a1c8c with
``make tile_final engine_final`` on 6 threads. Its ECO read +13.3 ps of setup and +25.7 ps of hold at
SS, and its placed top equals release 1.2's placement. Release 1.2's build was the project's own
build of commit 3f8f560, which has the same flow files as the current head.

Each final database was timed in one session at SS in mode ``func``. The sessions read the
libraries, via resistances, extraction rules and SDC as the ECO stage does, and the SDC was read a
second time after extraction so that the port budgets count from the tree. These sessions give
other figures than sign-off, which extracts on its own:

.. list-table::
   :header-rows: 1

   * - release
     - ``ingress3_tdest`` to ``g_link[7].u_tile_link.work[3]``
     - worst end of the top
     - sign-off
   * - 1.1
     - +38.14 ps
     - +13.09 ps, ``g_link[0].u_tile_link.work[4]``
     - +13.3 ps
   * - 1.2
     - +5.66 ps
     - +4.72 ps, ``g_ingress[2].u_ingress_slice.beat_count[4]``
     - +3.9 ps, the traced end

In the release 1.2 session the traced end is second, 0.94 ps behind ``beat_count[4]``. The ECO
and finish stages of release 1.2 rank these two ends the same way.

Path by stage
-------------

The launch clock of an ingress port is the arrival at the register nearest the mean arrival, to
which the 356 ps input budget is added. That register is
``g_ingress[0].u_ingress_link.data_inverted[251]`` in release 1.1 and
``g_egress[0].u_egress_slice.tdata_inverted[457]`` in release 1.2, with mean arrivals of 528.21 and
528.83 ps. Figures are in ps. A positive change in the last column costs slack.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2
     - change
   * - launch clock at the reference register
     - 567.46
     - 568.84
     - +1.38
   * - port and its wire to ``input38182``
     - 12.16
     - 11.79
     - -0.37
   * - data cells
     - 353.47
     - 386.42
     - +32.95
   * - data wires
     - 9.83
     - 10.00
     - +0.17
   * - capture clock at ``work[3]/CLK``
     - 497.24
     - 498.32
     - -1.08
   * - library setup time
     - 21.14
     - 20.63
     - -0.51
   * - slack
     - +38.14
     - +5.66
     - 32.48 lost

The rows add up to the slack within 0.06 ps, from rounding. The clocks are not the cause, because
the launch arrival came 1.38 ps later and the capture arrival 1.08 ps later, a net loss of 0.30 ps. The capture path runs through the same tree buffers in both releases (``clkbuf_leaf_13``
and ``clkbuf_leaf_75`` at the leaves). The wires are not the cause either, since they changed by
0.17 ps. The data cells account for the loss:

.. list-table::
   :header-rows: 1

   * - part of the data path
     - release 1.1
     - release 1.2
     - change
   * - hold buffers before ``work[3]/D``
     - 46.85, BUFx2 and BUFx4
     - 59.20, three BUFx2
     - +12.35
   * - input buffer and the two slew buffers
     - 82.70, three BUFx3 (SLVT)
     - 90.21, the first slew buffer a BUFx2 (LVT)
     - +7.51
   * - logic from ``_073382_`` to ``_076707_``
     - 223.92
     - 237.01
     - +13.09

The two extra hold buffers (``hold102663`` and ``hold102664``) stand in the routed database of
release 1.2 and not in its tree stage's database. The logic is slower because three of its nets
carry more load. ``_073383_``, ``_076698_`` and ``_076699_`` drive fanouts of 4, 5 and 3 in
release 1.2, against 3, 3 and 2 in release 1.1, where hold buffers (``hold107005``,
``hold120992``, ``hold120793``) stood in front of the side loads. These side loads add 4.2, 4.1
and 4.0 ps.

Cause
-----

The two releases start the clock tree stage from the same placement, the same tile views and the
same script. Their tree stage logs first differ at the end of setup repair:

::

   release 1.1  [INFO RSZ-9496] Moved 184 cells off the supply rails that sag most.
   release 1.2  [INFO RSZ-9496] Moved 171 cells off the supply rails that sag most.

Up to that point the setup repair tables are identical. After it, the tree stage's output differs
in 57,456 component lines, with 263 cells of another master. The global route stage then moved 30
cells in release 1.1 and 51 in release 1.2 for the same reason. The repair estimates rail sag on
the power grid, and the gap straps lower the resistance of the M8 mesh, so other rails sag most.

Two checks tie the drop to the straps:

- The tree stage was run again on release 1.2's placed database with the 75 gap straps and their
  6,795 V8 arrays removed. It moved 184 cells, and its components equal release 1.1's tree stage
  output line for line.
- Release 1.2's final database was timed with the straps removed before extraction. The traced
  path read +5.46 ps against +5.66 ps with them, and the worst end +4.22 ps against +4.72 ps. The
  straps' capacitance over the M7 wires therefore does not explain the drop.

The straps do not slow any net. The drop of about 9 ps in the top's worst slack, and of 32.5 ps
on the traced path, is a different outcome of the repairs from the tree stage on. The repairs
meet the 5 ps ECO margin in both releases, and where each lands depends on which cells were moved
first. ``repair_timing -skip_cell_moves`` turns the moves off, but it also stops the moves for
shorter wires and along late paths.

Not done
--------

- Sign-off was not run on the rebuilt release 1.1. Its figures here come from the timing
  sessions, and sign-off's +13.3 ps is quoted from the release run of commit 33a1c8c.
- The worst end of each release was taken from the end report. Its full path was not compared,
  and the release 1.1 worst end was not traced in release 1.2.
- The route of each net on the path was not measured by layer. Only the wire delays were compared.
- Whether the hold repair also reads the grid was not checked. The first difference in the logs is
  in the moves after setup repair.
- No flow change was tried, neither ``-skip_cell_moves`` nor a rerun of the stages after the tree.
  The drop from any fix is therefore unknown.
- The scripts of the timing sessions and of the tree stage without straps were kept outside the
  repository and are not part of the flow.
