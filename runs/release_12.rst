Release run of commit 0833c3b (release 1.7, both levels)
========================================================

This run signs off release 1.7's tile, and takes its top through every check but the timing
audit without a whole run's verdict (below). Release 1.7 is the design, constraints and benches
of release 1.6 with the grid's ends mended at both levels, so that the layouts meet the design rule manual's bars that
the sign-off command's design rule check does not reach (below). Commit 0833c3b holds its design,
constraints, layout scripts and benches. The run made the steps of ``make signoff`` by hand, in
the working build of the repository's checkout, on a new machine with an empty build folder:

1. ``make tile_final engine_final``, both levels to their GDS, from synthesis;
2. ``signoff run signoff/csv_tile.toml -j 4 --record`` (16:13 to 16:46) and then
   ``signoff run signoff/csv_engine.toml -j 8 --record`` (from 16:34), each with its own
   ``--out`` under ``build/signoff/``;
3. beside them, the project's own checks of ``make signoff`` in the same build (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck``, ``scan_shift`` at both levels, and the new ``short_gaps``), a run of ``.ci/run``
   on a clean clone, and ``signoff run signoff/csv_engine.toml --only drc --seed 20 -j 2``,
   whose windows cover the first V2.M2.EN.1 fault of release 1.6.

At 17:36, 3,675 s into the top's run and after its ``macros`` check, the kernel's memory limit
killed that run's process (14 GB), with the gap check of the top's GDS (about 12 GB), the CI run
and the seed-20 DRC run beside it. Fifteen of its checks had passed by then. There was not
time for a second full run of about three and a half hours within the session, so the top's
remaining checks ran from 18:35 in separate runs, each with its own ``--out``:
``--only exceptions,clocks,constrained,sdc``, ``--only slack,corners,parasitics,electrical``,
``--only ir,power,routing`` and ``--only drc --seed 20 -j 6`` (the seed-20 run at ``-j 2``
was stopped and run again so). A run with ``--only`` ends in SIGNOFF PARTIAL, so release-12
gives the top no verdict.

What changed
------------

Release 1.6's top broke V2.M2.EN.1 at eight V2 cuts, where the rail strap at x = 445.725 um
stands over the east end of the rows between tiles 4 and 6 and pdngen's M2 rails end flush with
the strap-wide cut. The sign-off command's DRC reads 461 of the top's 2,301 windows of 10 um, and
the windows of its own draw in release-11 did not cover them; those of seed 20 do (window 389). The flow's deck also leaves out every spacing gap at a short edge on M1 to
M3, and ``make short_gaps``, an own check written for this release, measured such gaps under
the design rule manual's bars on release 1.6's layouts: 6,151 in the tile (M3.S.2, 18 to 24 nm,
all between the ends of the grid's M3 via pieces and the wires on the tracks beside them) and 16
more at the top (M3.S.2, 19 to 24 nm, wire tips below or above the ends of the top's M3 rail
straps).

- The tile's finish draws the M3 piece of each grid via stack back until the nearest track that
  the router may use is 25 nm away: all 12,300 VIA34 pieces are trimmed, by 1 nm at one net's
  stacks and 7 nm at the other's, and 6,150 of 73,800 V3 cuts are left out
  (``flow/tile/trim_patches.tcl``).
- The top's finish draws the eight M2 rails on under the V2 cuts at their ends, draws 14 M3 strap
  ends back to 25 nm from the signal shapes facing them (17 wire ends and via pieces), leaving out
  14 of 47,590 V2 cuts, and measures every V2 cut and strap end again
  (``flow/engine/grid_ends.tcl``). On release 1.6's top before the mend that measure reports the 8
  cuts and 17 shapes, so it fails there as it must.
- The top's clock tree, routing and ECO read the tile's views written from the routed tile, which
  equal release 1.6's byte for byte; sign-off, flat timing and the hand-off read those of the
  final, trimmed tile. The two sets' 1,168 pin capacitances differ by at most 0.027 fF.

No signal wire, cell or constraint changed. Both levels' final netlists equal those of release
1.6 as rebuilt on this machine from commit 95a8505's files, and the top's final DEF differs from
that rebuild only in its special wiring. The top's clock tree, routing and ECO figures are
release-11's (ECO at SS -1.3 ps, flow finish -1.3 ps).

Two other ways were tried first and dropped:

- The tile's M5 straps centred on M3 tracks at the grid step (eleven tracks, 0.396 um, between a
  VDD and a VSS strap) removes the same gaps, but moves the tile's routing. With that tile and the
  V2 rail extension drawn at the top's grid step, the top's repair on global routes was taken back
  whole for its cost in hold slack, and the flow ended at -112.2 ps.
- With the trimmed tile's own views at the top and the rail extension at the grid step, the top's
  ECO ended at -6.3 ps at SS and the flow's finish at -6.4 ps, against -1.3 ps for release 1.6.
  The rail extension alone at the grid step, with release 1.6's tile, ended the ECO at -22.4 ps.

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
     - setup +18.3 ps (SS), hold +4.5 ps (FF), IR 0.60% on VDD (4.19 mV) and 0.51% on VSS
       (3.55 mV), power 34.06 mW, 56,780 synthesized cells, die 17,906 um2, mutants 29 of 30
       and controls 18 of 20, coverage 100% of lines and 99.75% of branches, DRC on 40 of 196
       windows with 45,402 markers in 12 rules that the command does not judge
   * - ``csv_engine``, full run
     - none (killed at 3,675 s)
     - 15 passed (``lock``, ``size``, ``design``, ``structure``, ``bench``, ``placement``,
       ``equiv``, ``coverage``, ``rtl``, ``gatesim``, ``grid``, ``mutants``, ``crossings``,
       ``lvs``, ``macros``), 3 not applicable, the rest not reached
     - mutant survivors 1 and 16, as in release-11; no figures, since a killed run writes no
       report
   * - ``csv_engine``, ``--only slack,corners,parasitics,electrical``
     - SIGNOFF PARTIAL
     - 4 passed
     - setup +4.9 ps (SS), hold +4.0 ps (FF), as in release-11
   * - ``csv_engine``, ``--only ir,power,routing``
     - SIGNOFF PARTIAL
     - 3 passed
     - IR 1.59% on VDD (11.1 mV) and 1.38% on VSS (9.67 mV) against 1.6%, as in release-11;
       power 369.95 mW
   * - ``csv_engine``, ``--only drc --seed 20``
     - SIGNOFF PARTIAL
     - 1 passed
     - DRC on 461 of 2,301 windows, window 389 among them over the V2 cuts at x = 445.725 um that broke V2.M2.EN.1 in release 1.6; 392,902 markers in 16 rules that the command does not judge
   * - ``csv_engine``, ``--only exceptions,clocks,constrained,sdc``
     - none (stopped)
     - not finished: the timing audit of mode ``func`` at SS was still running when the session
       had to end, and mode ``shift`` had not started
     - none

The checks ``levels``, ``goals`` and ``record`` of the top, which only a whole run makes, did
not run in release-12, and neither did ``drc`` with the command's own window draw; the seed-20
run stands for it. The timing audit reads the constraints and the clock tree, which release 1.7
keeps from release 1.6, where release-11 passed it.

The tile's figures are release-11's but for the IR drop, 4.19 mV against 4.15 mV on VDD, since
half the grid's via stacks lost one of six V3 cuts. The rows of ``runs/signoff.csv`` that its
``--record`` wrote equal release-11's. The top's rows are still release-11's, since no top run
of release-12 recorded.

Own checks
----------

Every own check passes except flat timing, with the same figures as release-11 but for the
tile's Liberty check and the new gap check.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gaps at short edges on M1 to M3 (``short_gaps``)
     - 0 gaps under the design rule manual's bars in either level's final GDS; on release 1.6's
       layouts the same check found 6,151 in the tile and 16 more at the top, and the deck
       reports none of the ten 1 nm-short gaps of ``short_gaps_case``
   * - flat timing, SS, mode ``func``
     - setup -1.3 ps at ``g_link[3].u_tile_link.space`` and at
       ``g_ingress[3].u_boundary_count.group_parity[23]``, 2 failing ends, TNS -2.6 ps; hold
       +13.2 ps
   * - flat timing, FF, both modes, and SS, mode ``shift``
     - pass; hold +4.6 ps at FF inside tiles 1 and 4
   * - clock report
     - 586.2 ps of insertion and 69.9 ps of skew at SS, 409.8 ps and 53.3 ps at FF, within the
       600 ps and 100 ps limits
   * - Liberty views against the layouts
     - every slack within 1.00 ps (tile within 0.54 ps)
   * - SLVT share
     - 10.7% of the placed tile, 6.7% of the synthesized top
   * - the top's channels
     - gaps 11.862 um, west strip 11.952 um, spine 111.780 um at every column
   * - four-state reset check
     - no control output unknown in 400 cycles
   * - scan shift
     - 4 chains and 12,605 flops at the tile, 40 chains and 126,028 flops at the top

``make ci`` passed on a clean clone of commit af7d1db with an empty ``HOME`` in 28 minutes,
beside these runs.

The result lines are in ``release_12/own_checks.txt`` and the sign-off command's check lines in
``release_12/signoff.txt``. The rows of ``runs/signoff.csv`` written by ``--record`` are this
run's.
