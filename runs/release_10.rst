Release run of commit e1aa3da (release 1.5, both levels)
========================================================

This run signs off release 1.5 at both levels. Commit e1aa3da holds the design, constraints,
layout scripts and benches of commit eda9c74 (release-9), with later changes to documents and
records only and the top's sign-off configuration allowing six times each tool's time-out. The
run made the steps of ``make signoff`` on a clean clone of that commit with an empty build
folder, beside the locked limits, on this machine's 15 cores, by a shell script outside the
repository:

1. ``make tile_final engine_final``, both levels from the RTL to their GDS;
2. then, side by side, ``signoff run signoff/csv_engine.toml -j 8 --record`` and, a minute
   later, ``signoff run signoff/csv_tile.toml -j 4 --record``, each with its own ``--out`` under
   ``build/signoff/``;
3. after both verdicts, the project's own checks of ``make signoff`` in the same build
   (``vt_check``, ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``,
   ``clock_report``, ``xcheck`` and ``scan_shift`` at both levels).

The flows took 11 minutes (14:44 to 14:55). Their final DEFs are byte for byte those of
release-9 at both levels, so every layout figure of release-9 holds for this run. The tile's
sign-off run took 28 minutes and the top's 2 h 46 min (14:55 to 17:41). Beside the top's run
there were, in other clones and build folders, the bench and simulation runs of three RTL
trials, the module-level mutant proofs, one layout of the top and one of the tile for two of
those trials, and a CI run of a later commit, with at least 24 GB of memory free whenever it was
read. The top's largest process took about 15.5 GB during its ``ir`` check.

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
     - 27 passed, 7 not applicable
     - as in release-9: setup +32.0 ps (SS), hold +5.4 ps (FF), IR 0.47% VDD and 0.43% VSS,
       power 33.73 mW, 53,388 synthesized cells, die 17,927 um2, mutants 29 of 30 and controls
       19 of 20 (survivors 20 and 90)
   * - ``csv_engine``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - setup +8.4 ps (SS, from ``g_ingress[1].u_boundary_count.group_parity[11]`` to
       ``g_link[3].u_tile_link.space``), hold +9.8 ps (FF), IR 1.54% on VDD (10.8 mV) and 1.43%
       on VSS (10.0 mV) against 1.6%, power 371.2 mW at TT on the workload, 64,813 synthesized
       cells, die 221,463 um2, mutants 29 of 30 and controls 20 of 20 (survivor mutant 1),
       coverage 99.9% of lines and 99.4% of branches, DRC on 461 of 2,301 windows with
       388,360 markers in 15 rules that the command does not judge

The top's ``clocks`` check, mode ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the port registers
     - 541.1 ps
     - 434.6 ps
     - 378.4 ps
   * - port register skew, against 44.4 ps
     - 26.2 ps
     - 17.0 ps
     - 14.4 ps
   * - clock slew, against 60 ps
     -
     - 51.0 ps
     -

Its other figures are a clock skew of 49.3 ps and 24,924 clock pins in each mode. The check lines
of both runs are in ``release_10/signoff.txt``. The rows of ``runs/signoff.csv`` are this run's,
and the drop maps ``doc/images/engine_ir_VDD.png`` and ``engine_ir_VSS.png`` are drawn by
``scripts/ir_picture.py`` from the top's voltage files.

Own checks
----------

Every own check passes, in the same build after both verdicts (17:44 to 17:50). Their 200 result
lines, in ``release_10/own_checks.txt``, equal release-9's line for line, as the layouts do:
SLVT 12.2% at the tile and 5.6% at the top, the top's channels, flat timing at +0.8 ps setup at
SS and +5.5 ps hold at FF in both modes, the clock report's 571.0 ps of insertion and 50.8 ps of
skew at SS, every Liberty view within 1.01 ps of its layout, the four-state reset check, and the
scan shift of 4 chains with 12,471 flops at the tile and 40 chains with 124,684 flops at the
top.

A CI run on a clean clone of commit d87e6b8 passed every step (16:41 to 17:00) beside the top's
sign-off run. That commit adds documents, records, the rate cases and the trials' patches to
this run's commit, and changes no RTL, constraint, layout script or sign-off bench.

Not run
-------

- ``make signoff`` itself in one command on this commit; its steps were run as above.
- The clock report and flat timing at TT.
- The directed latency cases and the random sources in this run. Their figures come from
  latency-sweep-2 and ``make latency_cases`` on the same RTL.
- DRC on the windows of the die that the deck did not sample.
