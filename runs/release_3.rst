Release run of commit 33a1c8c (release 1.1)
============================================

This is ``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit 33a1c8c with an empty build
folder, beside the locked limits, on this machine's 15 cores. It rebuilt both levels from the RTL,
ran the sign-off command in full on the tile and then on the top, each with ``--record``, and ran
the project's own checks. It took 3 h 12 min, longer than the 2 h 50 min of the run of commit 862dc5e because other
runs shared the machine (a CI run and the solver runs of ir-split-1). The tile's GDS equals release 1.0's, and the top's
final DEF and GDS equal those of trial G of clock-slew-1 byte for byte.

The verdict and check lines are in ``release_3/signoff.txt``, the own checks' result lines in
``release_3/own_checks.txt``, and the recorded figures in ``signoff.csv``.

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
     - SIGNOFF OPEN
     - 28 passed, ir open on its pending row
     - setup +13.3 ps (SS), hold +8.4 ps (FF), IR 1.72% (VDD) and 1.50% (VSS), 356.0 mW, clock
       slew 51.0 ps at TT

::

   PASS  clocks       10 of 10 items passed, 7726 s
   OPEN  ir           1 of 2 items passed, 8878 s
           fail drop/VDD: 1.7227 % (at most 1.6), 12.1 mV at clkbuf_leaf_10__021819_ (13.554, 168.21)
   SIGNOFF OPEN csv_engine (not signed off): 28 passed; open: ir

The clock check that failed in the run of commit 862dc5e passes: the worst register clock pin
reads 50.977 ps at TT against 60 ps (``g_ingress[1].u_ingress_slice.beat_data[15]``), from
66.552 ps, after the clock gate sizing of clock-slew-1. VSS now meets the 1.6% share, 1.50%
(10.5 mV at ``clkbuf_leaf_65``, 565.4, 178.2 um), and its pending row was dropped before the run.
VDD reads 1.7227% at a leaf buffer of the spine's west end, against 1.704% in the run of commit
862dc5e, and stays on its pending row (ir-split-1 splits it).

Slack by corner at the top: setup +13.3 ps (SS), +150.9 ps (TT) and +214.8 ps (FF) in mode
``func``, and +6.04, +6.30 and +6.45 ns in mode ``shift``; hold +26.9, +17.8 and +8.4 ps in both
modes. Port skew is 27.4 ps at SS against 44.4 ps, and the clock skew over the top's registers
53.5 ps. The mutant check catches 29 of 30 mutants and 20 of 20 controls, engine control 108 by
the run ``test=overflow,then=full_first``. DRC passes with 0 violations, and LVS, routing, grid,
macros, power, electrical, parasitics, corners, crossings and gate-level simulation pass. The
sign-off command counts 48,556 top cells.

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
     - the top's channels, spine, west strip and tile placement
   * - ``handoff``
     - built
     - every view of both levels
   * - ``liberty_check``
     - pass
     - top 0.83, 0.97 and 0.83 ps at most in setup at SS, TT and FF; tile 0.65 ps at most
   * - ``flat_timing``
     - fail
     - setup -2.6 ps at SS in mode ``func`` from ``scan_in[25]`` to
       ``u_tile6/u_front.u_ingress.beat_data[335]/SI``, the only failing end; hold +4.9 ps at FF;
       every other run passes
   * - ``clock_report``
     - pass
     - insertion 570.8 ps and skew 56.7 ps at SS, 397.0 ps and 40.6 ps at FF, over 118,820
       registers
   * - ``xcheck``
     - pass
     - no control output unknown in 400 cycles after reset
   * - ``scan_shift``
     - pass
     - 12,432 flops on 4 chains in the tile, 118,820 on 40 chains in the engine

The flat timing miss is a path that mode ``func`` times only through its 888 ps max delay on the
scan inputs. It reaches tile 6's scan input pin through buffers across the spine at 755 ps and
spends 116 ps inside the tile, 2.6 ps more than the bound allows. The sign-off command and the
ECO time the top against the tile's views and read the path as met, and mode ``shift`` meets it
by 6.0 ns. The run of commit 862dc5e read +3.3 ps of flat setup at SS on another path. The cause
of the difference between the views and flat timing on this path was not traced. It is listed in
``signoff/pending`` as ``flat_func_scan_in``, and ``make signoff`` ends with an error for it.

Release 1.1 is the release of record from this run on. Its top is not signed off: IR drop on VDD
is open on its pending row, and the flat timing miss is listed.
