Release run of commit caa3b67 (release 1.3)
============================================

This is ``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit caa3b67 with an empty build
folder, beside the locked limits, on this machine's 15 cores. The design, constraints and layout
scripts are those of commit bcdc83a (release-6). Since then the flat timing script reads the
parasitics before the SDC (commit c54e4d7), and the bench has the ``long_skip`` case (commit
2c2e62c). The run rebuilt both levels from the RTL, ran the sign-off command in full on the tile
and then on the top, each with ``--record``, and ran the project's own checks. It took 3 h 57 min,
sharing the machine with two CI runs, directed latency runs and the trials of loop-trials-1.

The verdict and check lines are in ``release_7/signoff.txt`` and the own checks' result lines in
``release_7/own_checks.txt``. The run wrote ``signoff.csv`` again, and every figure in it equals
release-6's, so the file is unchanged.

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
     - as release-6: setup +30.1 ps (SS), hold +4.5 ps, IR 0.44% VDD and 0.45% VSS, power
       33.35 mW, 52,724 synthesized cells, die 17,985 um2, mutants 29 of 30 and controls 19 of 20
   * - ``csv_engine``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - as release-6: setup +21.8 ps (SS), hold +9.8 ps (FF), IR 1.46% VDD and 1.24% VSS, power
       357.1 mW, 49,341 synthesized cells, clock slew 46.6 ps at TT, port skew 17.0 ps, DRC with
       361,444 markers in 14 rules that the command does not judge. Mutants 29 of 30 and controls
       20 of 20, from 28 and 19 in release-6, since ``long_skip`` catches engine mutant 4 and
       control 93. Mutant 1 survives, proved equivalent by ``make mutant_proofs``

Sorted by line, the check lines of both runs differ only in those two survivors' notes, the
check times and the log folder.

Own checks
----------

Every own check passes, and ``make signoff`` ended with "every level and check passed". Apart from
flat timing and the run times of the scan simulations, each result line equals release-6's.

.. list-table::
   :header-rows: 1

   * - flat timing
     - release-6
     - release-7
   * - SS ``func``, setup and hold
     - +21.5 ps, +13.0 ps
     - +21.5 ps, +13.0 ps
   * - SS ``shift``, setup
     - +6114.4 ps
     - +6115.9 ps
   * - FF ``func``, setup
     - +188.7 ps
     - +210.9 ps (``ingress2_tready``)
   * - FF ``func``, hold
     - -3.3 ps, 69 failing ends
     - +4.5 ps at ``u_tile1/u_back.u_egress.out_data[228]`` (SI)
   * - FF ``shift``, setup and hold
     - +6515.0 ps, -1.8 ps with 13 failing ends
     - +6494.0 ps, +4.5 ps

The SDC counts the channels' port budgets from the register whose clock arrival lies nearest the
mean of every register's. Release-6's flat timing read the SDC before the parasitics and picked
that register on unannotated wires (runs/release_6.rst gives the two registers), so its port
paths at FF counted from an arrival 18.4 ps too early. A query of the ports' worst
hold paths at FF in mode ``func``, run afterwards with the same script on this run's hand-off
views, gives::

   port hold ingress: 15.0 ps from ingress3_tdata[488] to g_ingress[3].u_ingress_slice.beat_data[488]$_DFFE_PP_/D
   port hold egress: 18.8 ps from egress0_tready to g_egress[0].u_egress_slice.tdata_inverted[245]$_DFFE_PP_/D
   port hold to egress: 27.1 ps from g_egress[3].u_egress_slice.tuser_inverted[80]$_DFFE_PP_/QN to egress3_tuser[80]

The routed cell counts, from the final DEFs without fillers and taps, equal release-6's: 63,713 at
the tile and 142,759 at the top.

Not run
-------

- The clock report and flat timing at TT.
- The directed latency cases in this run. Their figures come from latency-cases-3 and, for
  ``marker_burst_latency``, loop-trials-1, on the same RTL.
- DRC on the windows of the die that the deck did not sample.
