Release run of commit 328133f (release 1.4)
============================================

This run made the steps of ``make signoff`` on a clean clone of commit 328133f with an empty
build folder, beside the locked limits, on this machine's 15 cores, by a shell script outside the
repository:

1. ``make tile_final engine_final``, both levels from the RTL to their GDS;
2. then, side by side, ``signoff run signoff/csv_tile.toml -j 5 --record`` and ``signoff run
   signoff/csv_engine.toml -j 10 --record``, each with its own ``--out`` under
   ``build/signoff/``, and the project's own checks of ``make signoff`` (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck`` and ``scan_shift`` at both levels).

``make signoff`` runs the two sign-off runs one after the other and the own checks after them;
they were run side by side here so that the run would fit the session. The flows took 12 min
(03:24 to 03:36), the tile's sign-off run 39 min and the own checks 14 min. The top's sign-off
run took 4 h 6 min (03:36 to 07:42) and gave SIGNOFF FAIL: its timing audit of mode ``func`` at SS
ran from 05:18 into its time-out of 60 minutes (20 minutes times the configuration's patience of
3), so the four checks that read it, ``exceptions``, ``clocks``, ``constrained`` and ``sdc``,
failed with "openroad had not finished after 60 minutes". The audit of mode ``shift`` finished.
In release-7, with the two runs one after the other, these checks passed at 9,778 s. Every other
check of the top passed. A CI run (34 min 59 s, every step passed) shared
the machine for its first 35 minutes.

An earlier release run of commit 00929fa, with the tile at 52.7% utilization, was stopped after
its tile sign-off run gave SIGNOFF FAIL on one item only: the outline goal, a die of 18,072 um2
against at most 18,000 (``goals``, die_area_um2). Its other 26 checks passed. Commit 9d2453d
floorplans the tile at 53.2%, and commit 328133f regenerates the bump map's outline line and the
tile's IR feed points for it. Commit 3fef3c5, between the two runs, adds the engine bench cases
``leave_age_even`` and ``date_flag_rates``, so this run's bench and mutant checks hold them.

The check lines are in ``release_8/signoff.txt`` and the own checks' result lines in
``release_8/own_checks.txt``. ``runs/signoff.csv`` is this run's.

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
     - setup +16.9 ps (SS), hold +2.1 ps (FF, ``in_last``), IR 0.47% VDD and 0.51% VSS, power
       33.65 mW, 53,111 synthesized cells, die 17,920 um2, mutants 29 of 30 and controls 19 of
       20 (survivors 20 and 90, as in release-7), DRC with 44,242 markers in 12 rules that the
       command does not judge
   * - ``csv_engine``
     - SIGNOFF FAIL
     - 25 passed, 4 failed (``exceptions``, ``clocks``, ``constrained``, ``sdc``: the audit's
       time-out), 5 not applicable
     - setup +17.5 ps (SS, ``ingress0_tvalid`` to ``g_link[0].u_tile_link.work[3]``) and hold
       +8.8 ps (FF) in the ``slack`` check's reports, IR 1.36% VDD (9.49 mV) and 1.24% VSS
       (8.67 mV), mutants 29 of 30 and controls 20 of 20 (survivor mutant 1, as in release-7), DRC
       on 461 of 2,301 windows with 358,267 markers in 16 rules that the command does not judge,
       power 359.55 mW, coverage 99.9% of lines and 99.4% of branches, 57,781 synthesized cells

Own checks
----------

Every own check passes.

.. list-table::
   :header-rows: 1

   * - check
     - release-7
     - release-8
   * - SLVT share
     - tile 12.6% placed, top 6.2% synthesized
     - tile 11.0% (6,226 of 56,406), top 8.9% (5,121 of 57,781)
   * - channels
     - gaps 11.970 um, spine 111.240 um, west strip 11.952 um
     - gaps 11.898 um, spine 111.780 um, west strip 11.952 um
   * - flat timing, SS ``func``, setup and hold
     - +21.5 ps, +13.0 ps
     - +12.4 ps (``u_tile6/u_front.u_field_queue.store[4][18]``), +18.1 ps
   * - flat timing, SS ``shift``, setup
     - +6115.9 ps
     - +6116.1 ps
   * - flat timing, FF ``func``, setup and hold
     - +210.9 ps, +4.5 ps
     - +208.9 ps (``ingress3_tready``), +5.7 ps (scan input of
       ``u_tile0/u_back.u_egress.out_data[400]``)
   * - flat timing, FF ``shift``, setup and hold
     - +6494.0 ps, +4.5 ps
     - +6484.0 ps, +5.7 ps
   * - clock report, SS and FF ``func``
     - 568.9 ps and 390.5 ps insertion, 65.4 ps and 52.2 ps skew
     - 575.2 ps and 405.9 ps insertion, 48.3 ps and 39.2 ps skew
   * - liberty check, largest difference
     - within 2 ps
     - 0.58 ps at the tile, 1.06 ps at the top, every view within 2 ps
   * - scan shift
     - 4 and 40 chains pass
     - 4 chains with 12,471 flops and 40 chains with 124,232 flops pass
   * - xcheck
     - pass
     - no control output unknown in 400 cycles after reset

A query of the ports' worst hold paths at FF in mode ``func`` on this run's hand-off views, with
the flat timing script's set-up, gives::

   port hold ingress: 10.8 ps from ingress0_tdata[115] to g_ingress[0].u_ingress_slice.beat_data[115]$_DFFE_PP_/D
   port hold to egress: 27.2 ps from g_egress[1].u_egress_slice.tdata_inverted[2]$_DFFE_PP_/QN to egress1_tdata[2]

The timing ECO of the top reached the tile ``clk`` pins at 362.7 to 379.2 ps at SS in mode
``func`` (its report in ``build/csv_engine/eco.log``).

The routed cell counts, from the final DEFs without fillers and taps, are 63,666 at the tile and
145,720 at the top.

Not run
-------

- ``make signoff`` itself in one command on this commit; its steps were run as above.
- The clock report and flat timing at TT.
- The directed latency cases and the random sources in this run. Their figures come from
  latency-sweep-1 on the same RTL.
- DRC on the windows of the die that the deck did not sample.
- ``make mutant_proofs`` on the release 1.4 RTL; its harnesses take the widened stamp ports.
