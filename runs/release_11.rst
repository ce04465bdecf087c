Release run of commit dc55b2e (release 1.6, both levels)
========================================================

This run signs off release 1.6, the RTL with architecture changes 29 to 31 (the yield compare,
the locator's jump and record pass, and the due stamp on ``out_due``) and the layout changes of
layout-trials-1. Commit dc55b2e holds its design, constraints, layout scripts and benches. The run
made the steps of ``make signoff`` by a shell script outside the repository, in the working
build of the repository's checkout:

1. ``make tile_final engine_final``, both levels to their GDS, the top's last ECO at 21:25;
2. then, side by side, ``signoff run signoff/csv_engine.toml -j 8 --record`` and, a minute
   later, ``signoff run signoff/csv_tile.toml -j 4 --record``, each with its own ``--out`` under
   ``build/signoff/`` (from 21:31);
3. beside them, the project's own checks of ``make signoff`` in the same build (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck`` and ``scan_shift`` at both levels).

The working build's tile was placed and routed from the synthesized netlist of layout-trials-1,
whose hash-named stages matched, and its top was built there through the ECO trials below. To
show that the committed files alone give these layouts, a clean clone of commit dc55b2e ran
``make tile_final engine_final`` from an empty build folder at 8 threads (22:04 to 22:19). Its
synthesized netlists, final DEFs and the top's final netlist are byte for byte those that were
signed off.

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
     - setup +18.3 ps (SS), hold +4.5 ps (FF), IR 0.59% on VDD (4.15 mV) and 0.51% on VSS
       (3.55 mV), power 34.06 mW, 56,780 synthesized cells, die 17,906 um2, mutants 29 of 30 and
       controls 18 of 20 with one more proved equivalent (survivors 21, 90 and control 105),
       coverage 100% of lines and 99.75% of branches
   * - ``csv_engine``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - setup +4.9 ps (SS, from ``ingress2_tdata[228]`` to a group parity register of
       ``g_ingress[2]``), hold +4.0 ps (FF), IR 1.59% on VDD (11.11 mV) and 1.38% on VSS
       (9.67 mV) against 1.6%, power 369.95 mW at TT on the workload, of which the tiles 272.49
       mW, 68,641 synthesized cells, mutants 28 of 30 and controls 20 of 20 (survivors 1 and
       16), coverage 99.93% of lines and 99.28% of branches, DRC on 461 of 2,301 windows with
       387,897 markers in 16 rules that the command does not judge

The top's run took 3 h 25 min (21:31 to 00:56), most of it in the timing audit, about 54 minutes
for each mode at SS. Its ``clocks`` check gave mean clock arrivals at the port registers of 544.0,
437.3 and 380.7 ps at SS, TT and FF, a port register skew of at most 39.0 ps against 44.4 ps, and
a clock slew of 50.4 ps at TT against 60 ps. The top's IR drop on VDD, 1.59%, leaves 0.01% of its
1.6% share.

The tile's one uncovered branch is the hold of the due stamp's count of thirds at 31
(``csv_tile_back.sv`` line 147), which no case of the tile bench reaches. Mutant 3 of the
trial tile's sign-off run (layout-trials-1) is caught now by ``record_pass``, and control 105
survives (latency-sweep-3).

The check lines of both runs are in ``release_11/signoff.txt``. The rows of ``runs/signoff.csv``
are this run's, and the drop maps ``doc/images/*_ir_VDD.png`` and ``*_ir_VSS.png`` are drawn by
``scripts/ir_picture.py`` from its voltage files.

Own checks
----------

Every own check passes except flat timing. The result lines are in ``release_11/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS, mode ``func``
     - setup -1.3 ps at ``g_link[3].u_tile_link.space`` and at
       ``g_ingress[3].u_boundary_count.group_parity[23]``, 2 failing ends, TNS -2.6 ps; hold
       +13.2 ps
   * - flat timing, FF, both modes, and SS, mode ``shift``
     - pass; hold +4.6 ps at FF inside tile 1
   * - clock report
     - 586.2 ps of insertion and 69.9 ps of skew at SS, 409.8 ps and 53.3 ps at FF, within the
       600 ps and 100 ps limits
   * - Liberty views against the layouts
     - every slack within 1.00 ps
   * - SLVT share
     - 10.7% of the placed tile, 6.7% of the synthesized top
   * - the top's channels
     - gaps 11.862 um, west strip 11.952 um, spine 111.780 um at every column
   * - four-state reset check
     - no control output unknown in 400 cycles
   * - scan shift
     - 4 chains and 12,605 flops at the tile, 40 chains and 126,028 flops at the top

The two ends that flat timing reads short are met at sign-off: the sign-off command's slack check
reads the top's least setup slack at +4.9 ps with its own extraction, and the top's ECO reads the
two ends at -1.3 and +3.7 ps. Flat timing reads the ingress pins' paths about 5 ps worse than the
ECO and the ``space`` path about as the ECO does. The ECO trials below could not gain those
5 ps.

The ECO
-------

The layout of layout-trials-1 met setup in the top's flow only to -1.4 ps, and a sign-off slack
check of it (``--only slack``) read -3.8 ps at SS, from ``ingress0_tdata[314]`` to
``g_ingress[0].u_boundary_count.boundary_byte[39]``. Flat timing read -6.3 ps there with 13
failing ends. The path held five hold buffers between the input buffer and the boundary logic,
136 ps at SS, which the ingress slice's gated registers on the same bit need and the boundary
count does not::

   4    7.6   39.5   41.8  983.3 v input33257/Y (BUFx2_ASAP7_75t_L)
   1    0.6   10.5   30.1 1015.9 v hold55076/Y (BUFx2_ASAP7_75t_L)
   ...
   5    5.7   30.2   34.7 1122.4 v hold55080/Y (BUFx2_ASAP7_75t_L)
   1    0.5   15.6   39.8 1162.5 v _089655_/Y (AO32x1_ASAP7_75t_L)

Each trial below ran the ECO stage again from the same routed top, at 8 threads. The figures are
the ECO's own, on its extracted wires, at SS for setup and FF for hold, with the least setup slack
of the ingress pins' paths (boundary bytes and group parities) beside the top's worst end. The
worst end was a ``space`` flop in every trial but the first.

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup
     - ingress paths
     - hold
   * - layout-trials-1's ECO (hold margin 10 ps, second setup and hold repair)
     - -1.7 ps
     - -1.7 ps
     - +9.0 ps
   * - loads moved off shared hold buffers to the net ahead of them, then the second repair
     - -1.5 ps
     - +1.6 ps
     - +9.0 ps
   * - the same in three rounds, each routed and extracted
     - -3.6 ps
     - -1.3 ps
     - +9.0 ps
   * - hold margin 5 ps, after the first repair
     - -1.3 ps
     - +3.7 ps
     - +1.8 ps
   * - hold margin 5 ps, then loads moved and a second setup and hold repair
     - -1.9 ps
     - +0.1 ps
     - +5.0 ps
   * - hold margin 5 ps, then loads moved and a second hold repair
     - -1.6 ps
     - +0.1 ps
     - +5.0 ps
   * - hold margin 5 ps, a second hold repair, then loads moved
     - -1.6 ps
     - -1.1 ps
     - +5.0 ps
   * - hold margin 5 ps and a buffer on each scan input under it (taken)
     - -1.3 ps
     - +3.7 ps
     - +5.0 ps

Every second repair padded the ingress pins again, and every move rerouted nets beside the
paths that it shortened, so each lost about as much as it gained. The moves were left out. A
sign-off slack check of the fourth trial read +4.9 ps of setup at SS and -0.1 ps of hold at FF, on
a scan hop of an ingress slice (``beat_data[342]`` to ``beat_data[439]``, +1.8 ps in the ECO)
whose launch clock gate the ECO had sized up for slew. The taken trial gives each scan input
under the hold margin a buffer of its own (one, that hop), and repairs hold a second time only
where a scene misses it, which none did. Its figures in this run are those above.

Not run
-------

- ``make signoff`` itself in one command; its steps were run as above, and the own checks beside
  the sign-off runs rather than after them.
- The sign-off command on the clean clone's build. Its layouts equal those signed off.
- The clock report and flat timing at TT.
- The directed latency cases and the random sources in this run. Their figures come from
  latency-sweep-3 on the same RTL.
- The proof harnesses of ``make mutant_proofs`` on release 1.6's RTL.
- DRC on the windows of the die that the deck did not sample.
