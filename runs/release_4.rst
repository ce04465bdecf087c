Release run of commit 3f8f560 (release 1.2)
============================================

This is ``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit 3f8f560 with an empty build
folder, beside the locked limits, on this machine's 15 cores. It rebuilt both levels from the RTL,
ran the sign-off command in full on the tile and then on the top, each with ``--record``, and ran
the project's own checks. It took 2 h 41 min, sharing the machine with a CI run and a trial's
function checks for part of the time. The tile's GDS equals release 1.1's. The top's final DEF
and GDS equal those of the trial of ir-split-2 and flat-scan-in-1 byte for byte, and its placement
equals release 1.1's, so the layout picture stands.

Against release 1.1 the top has 1 um M8 straps in the mesh gaps (commit dafe6c3), its IR run is
fed over the whole of each bump pad's strips (commit 3447498), and the timing ECO bounds the top's
part of the tiles' scan inputs (commit 34ce000). The VDD row and the ``flat_func_scan_in`` row were
dropped from ``signoff/pending`` before the run (commit 3f8f560).

The verdict and check lines are in ``release_4/signoff.txt``, the own checks' result lines in
``release_4/own_checks.txt``, and the recorded figures in ``signoff.csv``.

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
     - setup +23.9 ps (SS), hold +4.6 ps (FF), IR 0.47%, 33.3 mW, as in release 1.1
   * - ``csv_engine``
     - SIGNOFF PASS
     - 29 passed, the lock compared
     - setup +3.9 ps (SS), hold +8.0 ps (FF), IR 1.52% (VDD) and 1.40% (VSS), 356.3 mW, clock
       slew 52.1 ps at TT

::

   PASS  drc          3 of 3 items passed, 2731 s
   PASS  clocks       10 of 10 items passed, 7186 s
   PASS  ir           2 of 2 items passed, 7468 s
           note: static, with ideal supplies: VDD at the 960 points of power.sources; VSS at the 960 points of power.sources
   SIGNOFF PASS csv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop is 1.5191% on VDD (10.6 mV at ``clkbuf_leaf_10``, 13.6, 168.2 um) and 1.4036% on
VSS (9.83 mV at ``clkbuf_leaf_15``, 13.6, 214.9 um), both at the spine's west end, against 1.72%
and 1.50% in release 1.1. At the tiles' feed nodes the top drops 7.2 to 7.8 mV on VDD (1.11% at
most, ``u_tile6``) and 6.6 to 7.9 mV on VSS (1.12% at most, ``u_tile6``), from the run's voltage
files. With the tile's own 0.47%, the drop in every tile is at most 1.59% at the workload power and
1.99% at 1.25 times that power, inside the requirement's 3%. DRC passes with the gap straps on the
deck's 461 windows. Its 339,267 markers lie in the 15 rules that the sign-off command does not
judge, the same rules as in release 1.1 (346,485 markers then). None is an M8, V8 or M9 rule. The
one of them that names M8, V7.M8.AUX.2 (a V7 cut as wide as its M8 wire), lists 47,518 markers
against 48,146 in release 1.1.

Slack by corner at the top in mode ``func``: setup +3.9 ps (SS), +141.4 ps (TT) and +207.9 ps (FF),
the SS end ``ingress3_tdest`` to ``g_link[7].u_tile_link.work[3]``; hold +28.9, +17.5 and +8.0 ps.
Mode ``shift`` meets setup by 6.10, 6.34 and 6.47 ns, with the same hold. Release 1.1 read +13.3 ps
of setup at SS. The trial of ir-split-2 read +5.7 ps on the ECO's extraction, and the drop was not
traced; the placement is release 1.1's, and the routing differs from the tree on. Port skew is
30.3 ps at SS against 44.4 ps, and the worst register clock slew 52.13 ps at TT against 60 ps
(``g_ingress[0].u_ingress_slice.beat_data[96]``). The mutant check catches 29 of 30 mutants and 20
of 20 controls; the survivor is engine mutant 1, proved equivalent at module level. Power is
356.3 mW. LVS, routing, grid, macros, electrical, parasitics, corners, crossings and gate-level
simulation pass, and the goals check reads 24.005 fields per cycle.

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
     - the top's channels, spine, west strip and tile placement; every IR feed square inside a pad
       strip
   * - ``handoff``
     - built
     - every view of both levels
   * - ``liberty_check``
     - pass
     - top 0.84, 0.94 and 0.82 ps at most in setup at SS, TT and FF; tile 0.65 ps at most
   * - ``flat_timing``
     - pass
     - setup +7.8 ps at SS in mode ``func`` (``g_ingress[2].u_ingress_slice.beat_count[4]``), the
       scan input paths +87.8 ps at least; hold +16.2 ps at SS and +4.9 ps at FF
   * - ``clock_report``
     - pass
     - insertion 573.4 ps and skew 57.4 ps at SS, 398.9 ps and 40.7 ps at FF, over every register
   * - ``xcheck``
     - pass
     - no control output unknown in 400 cycles after reset
   * - ``scan_shift``
     - pass
     - 12,432 flops on 4 chains in the tile, 118,820 on 40 chains in the engine

``make signoff`` ended with ``signoff: every level and check passed``. Release 1.2 is the release
of record from this run on, and both levels are signed off. The latency misses of
``signoff/pending`` are requirements that the sign-off command does not judge, and they stay
listed.
