Release run of commit eda9c74 (release 1.5)
============================================

This run made the steps of ``make signoff`` on a clean clone of commit eda9c74 with an empty
build folder, beside the locked limits, on this machine's 15 cores, by a shell script outside the
repository:

1. ``make tile_final engine_final``, both levels from the RTL to their GDS;
2. then, side by side, ``signoff run signoff/csv_tile.toml -j 4 --record`` and ``signoff run
   signoff/csv_engine.toml -j 8 --record``, each with its own ``--out`` under
   ``build/signoff/``, and the project's own checks of ``make signoff`` (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck`` and ``scan_shift`` at both levels).

The flows took 14 min (10:23 to 10:37). The tile's sign-off run took 46 min and the own checks
about 25 min. The top's first sign-off run was killed by the kernel for want of memory 14 minutes
in, at 10:51, while a CI run of the project shared the machine. The CI run was stopped, and the
top's sign-off run was started again on the same build at 10:58, with the tile's run and the own
checks still going. When this record was written, at 13:45, its second run had passed 21 checks
and failed none, and was running the top's timing audit of mode ``func`` at SS for the ``clocks``
check, with ``ir``, ``routing``, ``sdc``, ``exceptions``, ``constrained``, ``goals`` and
``levels`` still to report. Each of its audits ran about 75 minutes at one thread, the one of mode
``shift`` at SS from 12:22 to 13:38, so the run would have ended well after the session. It was
stopped at 13:52, with no further check reported, so that a CI run could have the machine. The top
of release 1.5 is therefore not signed off by this run. Commit 2ec3414 gives the top's sign-off
configuration six times each tool's time-out, in place of four, for the next run.

A first start of this run, on commit 446a6fd, was stopped after its flows: its top's finish report
read -5.4 ps (TNS -35.6 ps) on ten ends behind the ingress data pins, because the ECO's new step
took hold buffers off the marks' flops before its hold repair, which padded them again. Commit
eda9c74 runs the step after the repair (latency-sweep-2).

The check lines are in ``release_9/signoff.txt`` and the own checks' result lines in
``release_9/own_checks.txt``. The rows of ``runs/signoff.csv`` for ``csv_tile`` are this run's,
and those for ``csv_engine`` are still release-8's, since the top's run did not finish.

Layout
------

The flows' own reports, at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 53,388 cells, -79.2 ps by ideal clocks and fan-out wires
     - 64,821 cells, -273.3 ps by ideal clocks and fan-out wires
   * - global route, after repair
     - +12.5 ps, hold +6.4 ps
     - -53.0 ps, TNS -3,278.6 ps
   * - detailed route
     - +23.1 ps, hold +5.5 ps
     - -24.1 ps, TNS -122.2 ps, hold +0.4 ps
   * - finish
     - +23.1 ps, hold +5.5 ps, 0 router violations
     - after the ECO, -2.6 ps (``g_ingress[3].u_boundary_count.boundary_byte[1]``), TNS -3.9 ps on two ends,
       hold +10.6 ps

The ECO took 57 hold buffers off register inputs within the setup margin. The flow's report uses
its own extraction and ideal port budgets; the sign-off command and the flat timing below read
the layout on their own.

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
     - setup +32.0 ps (SS), hold +5.4 ps (FF), IR 0.47% VDD and 0.43% VSS, power 33.73 mW,
       53,388 synthesized cells, die 17,927 um2, mutants 29 of 30 and controls 19 of 20
       (survivors 20 and 90, as in release-8), coverage 100% of lines and branches, DRC on 40
       of 196 windows with 43,519 markers in 13 rules that the command does not judge
   * - ``csv_engine``
     - unfinished
     - 21 passed (``lock``, ``size``, ``design``, ``structure``, ``bench``, ``equiv``,
       ``coverage``, ``crossings``, ``rtl``, ``gatesim``, ``mutants``, ``lvs``, ``grid``,
       ``placement``, ``macros``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
       ``drc``, ``power``), 3 not applicable, none failed; not reported: ``ir``, ``routing``,
       ``clocks``, ``sdc``, ``exceptions``, ``constrained``, ``goals``, ``levels``
     - setup +8.4 ps (SS, from the group parity of ``g_ingress[1]`` to
       ``g_link[3].u_tile_link.space``) and hold +9.8 ps (FF) in the ``slack`` check's reports,
       +9.1 ps from ``ingress2_tdata[195]``; mutants 29 of 30 and controls 20 of 20 (survivor
       mutant 1, as in release-8); DRC on 461 of 2,301 windows with 388,360 markers in 15 rules
       that the command does not judge

Own checks
----------

Every own check passes.

.. list-table::
   :header-rows: 1

   * - check
     - release-8
     - release-9
   * - SLVT share
     - tile 11.0% placed, top 8.9% synthesized
     - tile 12.2% (6,947 of 56,765), top 5.6% (3,648 of 64,813)
   * - channels
     - gaps 11.898 um, spine 111.780 um, west strip 11.952 um
     - gaps 11.988 um, spine 111.780 um, west strip 11.952 um
   * - flat timing, SS ``func``, setup and hold
     - +12.4 ps, +18.1 ps
     - +0.8 ps (``g_link[3].u_tile_link.space``), +17.7 ps
   * - flat timing, SS ``shift``, setup
     - +6116.1 ps
     - +6098.1 ps
   * - flat timing, FF ``func``, setup and hold
     - +208.9 ps, +5.7 ps
     - +184.6 ps (``ingress1_space[0]``), +5.5 ps (scan input of
       ``u_tile0/u_back.u_egress.entry_user[346]``)
   * - flat timing, FF ``shift``, setup and hold
     - +6484.0 ps, +5.7 ps
     - +6486.7 ps, +5.5 ps
   * - clock report, SS and FF ``func``
     - 575.2 ps and 405.9 ps insertion, 48.3 ps and 39.2 ps skew
     - 571.0 ps and 398.0 ps insertion, 50.8 ps and 41.7 ps skew
   * - liberty check, largest difference
     - 0.58 ps at the tile, 1.06 ps at the top
     - 0.76 ps at the tile, 1.01 ps at the top, every view within 2 ps
   * - scan shift
     - 4 chains with 12,471 flops and 40 chains with 124,232 flops pass
     - 4 chains with 12,471 flops and 40 chains with 124,684 flops pass
   * - xcheck
     - pass
     - no control output unknown in 400 cycles after reset

The timing ECO of the top reached the tile ``clk`` pins at 348.8 to 371.8 ps at SS in mode
``func`` (its report in ``build/csv_engine/eco.log``).

The routed cell counts, from the final DEFs without fillers and taps, are 64,142 at the tile and
159,708 at the top.

Steps of continuous integration
-------------------------------

A CI run on a clean clone of commit b768808, whose code is this run's, passed the model's unit
tests, the case and document checks, and the sign-off command's function checks at the tile, and
was stopped in the top's mutant check when the machine ran out of memory. The top's function
checks passed on this RTL in ``make function_engine`` (09:10 to 09:26, lock, design, bench,
coverage and mutants, survivor mutant 1). In this run's clone, ``make tile_check
tile_check_case vt_check_case ir_sources_check xcheck_case`` passed. A full CI run on a clean clone
of commit 1e2f693, whose code is this run's, then passed every step in about 30 minutes (13:45
to 14:15), after the top's sign-off run was stopped.

Not run
-------

- ``make signoff`` itself in one command on this commit; its steps were run as above.
- The clock report and flat timing at TT.
- The directed latency cases and the random sources in this run. Their figures come from
  latency-sweep-2 on the same RTL.
- DRC on the windows of the die that the deck did not sample.
- ``make mutant_proofs`` on the release 1.5 RTL. It was run later on commit e1aa3da, with the
  same RTL (design review, section Open cases, below the table). Four steps were proved within
  900 s, and ``tile90_reset`` was proved when run again with a longer wall time.
