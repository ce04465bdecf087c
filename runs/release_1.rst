Release 1.0
===========

Release 1.0 is the run of ``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit ff951fd,
with an empty build folder, on this machine's 15 cores. It rebuilds both levels from the RTL to
their GDS, runs the sign-off command in full on the tile and then on the top, each with
``--record``, and runs the project's own checks on the final layouts.

The run started at 20:52 and its top's sign-off was still running when this record was written,
so the top's verdict and the project's own checks of this run are not recorded here. The tile::

   SIGNOFF PASS csv_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_fields_per_cycle=3 synth_cells=51972 power_mw=33.299 setup_slack_ns=0.023934 hold_slack_ns=0.004576

The top, every check that had ended::

   PASS  slack        36 of 36 items passed, 2530 s
   PASS  electrical   13 of 13 items passed, 2526 s
   PASS  lvs          7 of 7 items passed, 2787 s
   PASS  drc          3 of 3 items passed, 4189 s
   OPEN  ir           0 of 2 items passed, 5863 s
           fail drop/VDD: 1.7591 % (at most 1.6), 12.3 mV at clkbuf_leaf_19__021819_ (544.212, 194.13)
           fail drop/VSS: 1.8186 % (at most 1.6), 12.7 mV at hold51404 (5.265, 135)
   PASS  clocks       10 of 10 items passed, 685 s
   PASS  sdc          20 of 20 items passed, 685 s
   PASS  goals        2 of 2 items passed, 0 s

Design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, size, grid, placement,
macros, routing, power, parasitics and corners passed as well. DRC passes on the strip pads, so
M9.W.5 is closed; the deck ran on 461 of the die's 2,301 windows of 10 um. The only check that
fails is IR drop, whose items are open under their pending rows. The top's layout equals
engine-route-15 in the project's build folder (the same final DEF, byte for byte). The lock was
not compared, since the clean clone has no locked files beside it; ``signoff lock`` in the
working tree passed.

The project's own checks (vt_check, engine_check, handoff, liberty_check, flat_timing,
clock_report, xcheck and scan_shift at both levels) run after the top's sign-off and had not
run when this was written. The tile's part of the run took 17 minutes.


Earlier attempts
----------------

Two release runs before it did not reach a verdict at the top, and neither counts as the release.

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
machine's disk with the earlier runs' outputs and failed on it; old outputs were removed and
release 1.0 ran alone.
