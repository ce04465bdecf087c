Release run of commit 862dc5e
=============================

This is ``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit 862dc5e with an empty build
folder, beside the locked limits, on this machine's 15 cores. It rebuilt both levels from the RTL,
ran the sign-off command in full on the tile and then on the top, each with ``--record``, and ran
the project's own checks. It took 2 h 50 min with a peak of 21.0 GB of memory. The tile's GDS
equals release 1.0's, and the top's final DEF and GDS equal engine-route-17's byte for byte.

The top failed a check that release 1.0 passed, so this run gives no release, and release 1.0
(commit d334e0a) stays the release of record. The verdict and check lines are in
``release_2/signoff.txt``, the own checks' result lines in ``release_2/own_checks.txt``, and the
recorded figures in ``release_2/signoff.csv``.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - figures
   * - ``csv_tile``
     - SIGNOFF PASS
     - 27 passed, the lock compared
     - setup +23.9 ps (SS), hold +4.6 ps (FF), as in release 1.0
   * - ``csv_engine``
     - SIGNOFF FAIL
     - 27 passed, clocks failed, ir open on its pending rows
     - setup +5.3 ps (SS), hold +8.6 ps (FF), IR 1.70% (VDD) and 1.61% (VSS), 356.9 mW

::

   FAIL  clocks       8 of 10 items passed, 8009 s
           fail slew/func/TT: 66.552 ps (at most 60), g_ingress[2].u_ingress_slice.beat_data[425]$_DFFE_PP_/CLK; 21 of 19364 pins over
           fail slew/shift/TT: 66.552 ps (at most 60), g_ingress[2].u_ingress_slice.beat_data[425]$_DFFE_PP_/CLK; 21 of 19364 pins over
   OPEN  ir           0 of 2 items passed, 8199 s
           fail drop/VDD: 1.704 % (at most 1.6), 11.9 mV at clkbuf_leaf_63__021819_ (562.896, 197.37)
           fail drop/VSS: 1.6077 % (at most 1.6), 11.3 mV at clkbuf_leaf_16__021819_ (18.036, 229.5)

Release 1.0 read 47.5 ps at most on the same check, at another register of the same ingress slice
(``g_ingress[2].u_ingress_slice.beat_data[497]``). The clock report points to the same place: the
latest register of the block is now ``g_ingress[2].u_ingress_slice.beat_data[116]`` at 579.5 ps
at SS (567.3 ps in release 1.0), and the skew over every register rose from 39.7 to 62.0 ps. The
cause was not traced. The two changes of this flow that touch the west end's clock leaves are the
first suspects: the tree's buffers are moved midway between straps after the tree is built, up
to 2.43 um, and the spine's rows now run under the west keep-out. The trial of this layout
(engine-route-17) ran the slack, electrical and IR checks but not the clock check, so the failure
showed first here. It is listed in ``signoff/pending``, with no attempt made.

Slack by corner at the top: setup +5.3 ps (SS), +141.3 ps (TT) and +210.1 ps (FF) in mode
``func``, and +6.06, +6.31 and +6.46 ns in mode ``shift``; hold +25.6, +17.1 and +8.6 ps in both
modes. DRC passes on the 461 windows that the command draws, and LVS, routing, grid, macros,
power, electrical, parasitics, corners, crossings and gate-level simulation pass. The sign-off
command counts 48,556 top cells (the synthesis log 48,564).

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``vt_check``
     - pass
     - SLVT 12.1% of the placed tile, 3.9% of the top's synthesized cells, against 32%
   * - ``engine_check``
     - pass
     - tile columns 11.97 um apart, west strip 11.95 um, spine 111.24 um
   * - ``handoff``
     - built
     - every view of both levels
   * - ``liberty_check``
     - pass
     - top 0.92, 1.05 and 0.81 ps at most in setup at SS, TT and FF; tile 0.65 ps at most
   * - ``flat_timing``
     - pass
     - setup +3.3 ps at SS in mode ``func``, hold +4.9 ps at FF, 0 failing ends in any run
   * - ``clock_report``
     - pass
     - insertion 579.5 ps and skew 62.0 ps at SS, 405.2 ps and 49.6 ps at FF
   * - ``xcheck``
     - pass
     - no control output unknown in 400 cycles after reset
   * - ``scan_shift``
     - pass at both levels
     - 12,432 flops on 4 chains in the tile, 118,820 on 40 chains in the engine

``make signoff`` exits with an error, on the top's sign-off verdict. Its own checks all pass,
``liberty_check`` among them, which release 1.0 failed.
