Release 1.0
===========

Release 1.0 is commit d334e0a. Its release run is ``make signoff SIGNOFF_JOBS=12`` on a clean
clone of that commit with an empty build folder, beside the locked limits, on this machine's 15
cores. It rebuilt both levels from the RTL to their GDS, ran the sign-off command in full on the
tile and then on the top, each with ``--record``, and ran the project's own checks on the final
layouts. It started at 23:40 and ended after 2 h 41 min, with a peak of 22.7 GB of memory. The
top's final DEF and GDS equal those of engine-route-15 byte for byte. Commits after d334e0a change
documents, run records and verification targets, not the RTL, the constraints or the flow.

The verdict and check lines of both levels are in ``release_1/signoff.txt``, the result lines of
the project's own checks in ``release_1/own_checks.txt``, and the recorded figures in
``signoff.csv``.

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
     - setup +23.9 ps (SS), hold +4.6 ps (FF), IR 0.47%, 33.3 mW, 51,972 cells synthesized
   * - ``csv_engine``
     - SIGNOFF OPEN
     - 28 passed, ir open on its pending rows
     - setup +5.8 ps (SS), hold +8.9 ps (FF), IR 1.76% (VDD) and 1.82% (VSS), 354.5 mW

The top's IR items are the only ones that fail::

   OPEN  ir           0 of 2 items passed, 6890 s
           fail drop/VDD: 1.7591 % (at most 1.6), 12.3 mV at clkbuf_leaf_19__021819_ (544.212, 194.13)
           fail drop/VSS: 1.8186 % (at most 1.6), 12.7 mV at hold51404 (5.265, 135)

DRC passes at the top, on the strip pads too, so M9.W.5 is closed. The deck ran on 461 of the
die's 2,301 windows of 10 um, as the command draws them, and on 40 of the tile's 196. The
sign-off command's mutant check lists its survivors as before (tile mutant 20 and control 90,
engine mutant 1 and control 108), 29 of 30 mutants and 19 of 20 controls caught at each level.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``vt_check``
     - pass
     - SLVT 12.1% of the placed tile, 6.5% of the top's synthesized cells, against 32%
   * - ``engine_check``
     - pass
     - tile columns 11.97 um apart, west strip 11.95 um, spine 111.24 um, 0 cells on a tile
   * - ``handoff``
     - built
     - every view of both levels
   * - ``liberty_check``
     - fail
     - the top's SS view gives ``ingress2_tuser`` and ``ingress2_tvalid`` 2.03 and 2.02 ps more
       setup slack than the layout (618.60 against 616.57 ps and 595.94 against 593.92 ps), over
       the 2 ps tolerance; every other port, corner and view is inside it
   * - ``flat_timing``
     - pass
     - setup +8.9 ps at SS in mode ``func``, hold +4.9 ps at FF, 0 failing ends in any run
   * - ``clock_report``
     - pass
     - insertion 567.3 ps and skew 39.7 ps at SS, 394.6 ps and 30.8 ps at FF
   * - ``xcheck``
     - pass
     - no control output unknown in 400 cycles after reset
   * - ``scan_shift``
     - pass at both levels
     - 12,432 flops on 4 chains in the tile, 118,820 on 40 chains in the engine

``make signoff`` therefore exits with an error, on ``liberty_check``. The two ports' slacks are
above 590 ps, so the difference does not change any decision, but the view is optimistic there and
the check stays failed. The same check passed on engine-route-7 with 1.03 ps at most
(liberty-check-1). To test whether the OCV derates cause it, the SS view was written again from
the top's sign-off SDC without its ``set_timing_derate`` lines, and both sessions of the check were
timed with that SDC, outside the flow. The two ports then differ by 1.60 and 1.59 ps, and the
next port by 0.78 ps (``egress3_tdata[198]``), so the derates add about 0.4 ps but are not the
cause. Both the layout and the view time these inputs at 0 ps of input slew, a point of the view's
tables, so interpolation is not the cause either. The cause was not traced further, and the miss
is listed as ``liberty_view_ss`` in ``signoff/pending``.

Earlier attempts
----------------

Four release runs before it did not reach a verdict at the top, and none counts as the release.

The run on commit f1c5b89 (the layout engine-route-12) gave SIGNOFF PASS at the tile. At the top
it passed every check up to power, slack 36 of 36 in both modes among them, and its DRC, the
first on the strip pads, failed one rule that no earlier layout broke::

   FAIL  drc          3 of 4 items passed, 2660 s
           fail rule/V2.M2.EN.1: 55 of 'Min. enclosure of V2 by M2 on at least two opposite
           sides : 5nm' at (2.06, 121.23) in csv_engine, (2.06, 126.63) in csv_engine, ...

M9.W.5 no longer appeared. The V2 cuts of the west strip's first M3 strap, centred on the rows'
west edge, overran the M2 rails; commit 86a6d57 keeps the strap inside the rows. The run was then
stopped by the machine running out of memory while its IR check ran beside a second release run
and an IR trial, so it has no verdict at the top. Its own checks were stopped in the flat timing.

The run on commit c98c752 was stopped while its top's sign-off ran, after its build folder had
been removed by mistake, and its figures are discarded. A run on commit ff951fd then filled the
machine's disk with the earlier runs' outputs and failed on it. After old outputs were removed, a
second run on ff951fd (the same layout as d334e0a) reached the top's IR check, with the same
results as the release run for every check that had ended, and was stopped with the machine's
working session before the top's verdict and the project's own checks.
