Runs
====

Each row is one run of the flow that decided something. The commit is the one the run was made
from, and a record of the run stands beside this table where its outcome changed the design or the
flow. Slacks are at the SS corner with 27 ps of setup uncertainty and 5% derates, from ideal clocks
until the clock tree exists. Cell counts include scan flops, taps and port buffers once placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-place-1
     - csv_tile
     - placement
     - -28.0
     - -357
     - not timed
     - not routed
     - not run
     - 52,900 cells, 132.3 x 132.8 um
     - tile_place_1.rst
   * - tile-place-2
     - csv_tile
     - placement
     - +32.4
     - 0
     - +11.0
     - not routed
     - not run
     - 53,300 cells, 132.3 x 132.8 um
     - tile_place_1.rst
   * - tile-route-1
     - csv_tile
     - clock tree
     - +23.9
     - 0
     - +15.0
     - not routed
     - not run
     - 11,491 hold buffers, 63% utilization
     - tile_route_1.rst
   * - tile-route-2
     - csv_tile
     - GDS
     - +18.8
     - 0
     - +4.5
     - 3 tracks
     - 0
     - 62,328 cells, 60% utilization, 133.5 x 134.2 um
     - tile_route_1.rst
   * - engine-place-1
     - csv_engine
     - placement
     - -68.5
     - not kept
     - not timed
     - not routed
     - not run
     - 43,219 own cells synthesized, 571.1 x 380.2 um
     - engine_place_1.rst
   * - engine-place-2
     - csv_engine
     - global route (trial)
     - -82.8
     - not kept
     - not timed
     - 8,785 tracks
     - not run
     - 72,266 cells with repeaters and port buffers
     - engine_place_1.rst
   * - engine-place-3
     - csv_engine
     - placement
     - -2.9
     - -4.5
     - not timed
     - not routed
     - not run
     - 43,321 own cells synthesized
     - engine_place_1.rst
   * - engine-place-4
     - csv_engine
     - placement
     - +12.8
     - 0
     - not timed
     - not routed
     - not run
     - 39,667 own cells synthesized, 582.1 x 380.2 um
     - engine_place_1.rst
   * - tile-signoff-1
     - csv_tile
     - full sign-off run on the routed tile of tile-route-2
     - +18.8
     - 0
     - +4.5
     - 0
     - 0 router violations, DRC passes
     - 62,328 cells, 10,444 um2 of cells
     - tile_signoff_1.rst
   * - tile-signoff-2
     - csv_tile
     - full sign-off run, with the cases and checks for the survivors
     - +18.8
     - 0
     - +4.5
     - 0
     - 0 router violations, DRC passes
     - 62,328 cells, 10,444 um2 of cells
     - tile_signoff_1.rst
   * - tile-signoff-3
     - csv_tile
     - full sign-off run on the rebuilt tile, fed at the top's M7 vias: SIGNOFF PASS
     - +23.9
     - 0
     - +4.6
     - 0
     - 0 router violations, DRC passes
     - 62,482 cells, IR 0.47%, 3.000 fields per cycle
     - tile_signoff_3.rst
   * - tile-signoff-4
     - csv_tile
     - the same full run after the assertion change of commit 100d8fe: SIGNOFF PASS
     - +23.9
     - 0
     - +4.6
     - 0
     - 0 router violations, DRC passes
     - figures as tile-signoff-3
     - tile_signoff_3.rst
   * - tile-lanes-1
     - csv_tile
     - synthesis at ``LANES`` = 2, 3 and 4, and placement for the equivalence check
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 45,689, 51,972 and 56,944 cells synthesized; 1.998, 3.000 and 2.995 fields per cycle
     - tile_lanes_1.rst
   * - engine-route-1
     - csv_engine
     - global route
     - -79.5
     - -826
     - -4.8
     - 312,767 tracks
     - not run
     - 152,454 cells besides taps and tiles, 160,236 um2 with tiles, 72% utilization
     - engine_route_1.rst
   * - engine-route-2
     - csv_engine
     - global route (trial placement)
     - -308.8
     - -198,200
     - +7.9
     - 27,198 tracks
     - not run
     - 120,890 cells besides taps and tiles, 157,782 um2 with tiles, 71% utilization
     - engine_route_1.rst
   * - engine-route-3
     - csv_engine
     - global route, with the egress stage
     - +1.4
     - 0
     - +6.6
     - 3,713 tracks, all with free tracks
     - not run
     - 47,257 own cells synthesized, 158,605 um2 with tiles, 72% utilization
     - engine_route_1.rst
   * - engine-route-4
     - csv_engine
     - GDS, with the egress stage
     - +14.6
     - 0
     - +2.0
     - 3,713 tracks, all with free tracks
     - 0 router violations, DRC not run
     - 127,295 cells besides taps, fillers and tiles, 158,605 um2 with tiles, 72% utilization
     - engine_route_2.rst
   * - engine-signoff-1
     - csv_engine
     - sign-off slack, electrical and routing on engine-route-4
     - -1,550.2
     - not kept
     - -1,609.8
     - 0
     - routing passes
     - 127,295 cells besides taps, fillers and tiles
     - engine_signoff_1.rst
   * - engine-signoff-2
     - csv_engine
     - sign-off slack and electrical, routed tile's views
     - +22.6
     - 0
     - -4.2 (func, FF), -89.2 (shift, SS)
     - 0
     - routing passed in engine-signoff-1
     - 127,295 cells besides taps, fillers and tiles
     - engine_signoff_1.rst
   * - flat-timing-1
     - csv_engine with eight csv_tile, flat
     - flat timing and clock report of engine-route-4 and tile-route-2, SS and FF, both modes
     - -26.2 (func, SS)
     - -54.2
     - -83.9 (shift, SS), +2.0 (func, FF)
     - as engine-route-4
     - not run
     - 118,728 registers, clock 523.0 ps insertion and 38.0 ps skew at SS
     - flat_timing_1.rst
   * - engine-route-5
     - csv_engine
     - GDS with the timing ECO, sign-off slack, electrical and routing
     - +22.5
     - 0
     - -2.1 (shift, FF)
     - 3,713 tracks, all with free tracks
     - 0 router violations, routing passes
     - engine-route-4 with 2,419 hold buffers
     - engine_route_3.rst
   * - engine-route-6
     - csv_engine
     - GDS with the clock mux beside the clock pins and the timing ECO, sign-off slack, electrical and routing
     - +22.0
     - 0
     - +18.0 (FF, both modes)
     - 3,476 tracks, all with free tracks
     - 0 router violations, routing passes
     - 126,720 cells besides taps, fillers and tiles, 158,826 um2 with tiles, 72% utilization
     - engine_route_3.rst
   * - engine-route-7
     - csv_engine
     - synthesis to GDS with the top's scan, the new pacing, the ECO stage and the rebuilt tile
     - +4.6 (ECO, SS)
     - 0
     - +9.3 (ECO, FF)
     - 0
     - 0 router violations; flat timing, clock report and scan shift pass
     - 47,973 own cells synthesized, 40 scan chains
     - engine_route_4.rst
   * - engine-signoff-4
     - csv_engine
     - full sign-off run on engine-route-7 with the tiles of tile-signoff-4
     - see record
     - 0
     - see record
     - 0
     - see record
     - SIGNOFF FAIL, 26 passed; IR 37.5%/16.6%, M9 pad width, scan-enable slew listed
     - engine_signoff_2.rst
   * - engine-route-8
     - csv_engine
     - power grid to the ECO with the strip pads, the dense M9 mesh and the M3 straps, then the
       sign-off command's power and IR checks on the ECO's database
     - +3.4 (finish, SS)
     - 0
     - +9.7 (finish, FF)
     - as engine-route-7
     - 1 M2 short left by the ECO
     - IR 2.05% VDD and 2.04% VSS against 1.6%; 355.1 mW
     - engine_route_8.rst
   * - engine-route-9
     - csv_engine
     - synthesis to GDS with the west strip's straps moved, then the sign-off command's power and
       IR checks
     - +4.8 (ECO, SS)
     - 0
     - +11.3 (ECO, FF)
     - as engine-route-7
     - 0 router violations
     - IR 1.62% VDD and 1.79% VSS against 1.6%; 358.1 mW
     - engine_route_9.rst
   * - engine-route-10
     - csv_engine
     - trial grid with M8 pairs every 6.25 um, stopped in the ECO
     - not reached
     - not reached
     - not reached
     - tightest area 119%
     - 935 router violations after detailed route
     - 1.6 times the spine's via stacks
     - engine_route_10.rst
   * - engine-route-11
     - csv_engine
     - trial grid with M3 straps of a net every 2.52 um, failed in detailed placement
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - no site for 19,364 scan flops
     - engine_route_10.rst
   * - engine-route-12
     - csv_engine
     - synthesis to GDS with the west strip's first M3 strap on its first track (commit f1c5b89)
     - +4.8 (ECO, SS)
     - 0
     - +10.2 (ECO, FF)
     - tightest area 110%
     - 0 router violations
     - V2.M2.EN.1 at the west strip's edge in the first release run
     - engine_route_10.rst
   * - engine-route-13
     - csv_engine
     - trial placement density 0.35, synthesis to GDS, then power and IR
     - +7.5 (ECO, SS)
     - 0
     - +7.2 (ECO, FF)
     - tightest area 109%
     - 0 router violations
     - IR 1.67% VDD and 1.65% VSS; 352.8 mW
     - engine_route_10.rst
   * - engine-route-14
     - csv_engine
     - first M3 strap inside the west strip's rows (commit 86a6d57), stopped in the ECO
     - not reached
     - not reached
     - not reached
     - not kept
     - one M2 short under an OA332x1
     - not run
     - engine_route_10.rst
   * - engine-route-15
     - csv_engine
     - OA332x1 barred (commit cc2ad49), synthesis to GDS, then power and IR; the release layout
     - +7.9 (ECO, SS)
     - 0
     - +10.1 (ECO, FF)
     - tightest area 109%
     - 0 router violations
     - 47,880 cells synthesized; IR 1.76% VDD and 1.82% VSS; 354.5 mW
     - engine_route_10.rst
   * - release-1
     - csv_tile
     - ``make signoff`` on a clean clone of commit d334e0a, the sign-off command in full
     - +23.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - routed
     - 0 router violations; DRC passes
     - 51,972 cells synthesized, 62,482 placed; SIGNOFF PASS, 27 checks
     - release_1.rst
   * - release-1
     - csv_engine
     - the same run, the top's flow, sign-off command in full and the project's own checks
     - +5.8 (sign-off, SS); flat +8.9
     - 0
     - +8.9 (sign-off, FF); flat +4.9
     - routed
     - 0 router violations; DRC passes on 461 of 2,301 windows
     - layout of engine-route-15; SIGNOFF OPEN, 28 checks passed, IR open; liberty_check fails at SS
     - release_1.rst
   * - liberty-view-1
     - csv_engine
     - the release layout timed by hand with arcs of one full adder disabled, then FAx1 barred
       (commit df86579 with the bar) and ``make liberty_check``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - the SS view misses the paths through FAx1's CON-to-SN arc; with FAx1 barred every view agrees
       within 0.90 ps
     - liberty_view_1.rst
   * - engine-route-16
     - csv_engine
     - FAx1 barred, synthesis to GDS, then the sign-off command's slack, electrical and IR checks
     - +3.2 (ECO, SS); sign-off -9.2 on scan_out[19]
     - 0
     - +10.1 (ECO, FF); sign-off +9.6
     - routed
     - 0 router violations
     - 48,564 cells synthesized; IR run without the tiles' power, not taken
     - engine_route_16.rst
   * - engine-route-17
     - csv_engine
     - the ECO's vias with resistance, the spine's rows to the strip's straps, the tree's buffers
       midway between straps (commits 467fceb and d76f86d), synthesis to GDS, then slack,
       electrical and IR
     - +5.4 (ECO, SS); sign-off +5.3
     - 0
     - +9.8 (ECO, FF); sign-off +8.6
     - routed
     - 0 router violations
     - 48,564 cells synthesized; IR 1.70% VDD and 1.61% VSS; ``make liberty_check`` passes
     - engine_route_17.rst
   * - pacing-trials-1
     - both
     - six RTL trials against the latency misses on commit 91d5dbd, ``make latency_cases`` and both
       sign-off benches; not in a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 18 of 20 directed latency runs within their bounds (6 on the base), sparse_latency still
       over; throughput 2.999 and 23.995 against 3 and 24; engine mutant 27 a new survivor
     - pacing_trials_1.rst
   * - release-2
     - csv_tile
     - ``make signoff`` on a clean clone of commit 862dc5e, the sign-off command in full
     - +23.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - routed
     - 0 router violations; DRC passes
     - the tile of release 1.0; SIGNOFF PASS, 27 checks
     - release_2.rst
   * - release-2
     - csv_engine
     - the same run, the top's flow, the sign-off command in full and the project's own checks;
       not a release
     - +5.3 (sign-off, SS); flat +3.3
     - 0
     - +8.6 (sign-off, FF); flat +4.9
     - routed
     - 0 router violations; DRC passes on 461 windows
     - layout of engine-route-17; SIGNOFF FAIL, 27 checks passed, clock slew at TT failed, IR open;
       every own check passes
     - release_2.rst
   * - clock-slew-1 (B)
     - csv_engine
     - the larger clock gates freed for the tree builder, from the clock tree stage on
     - not timed
     - not timed
     - not timed
     - routed
     - 1,753 router violations at the spine's east end; the ECO stopped with 22,921
     - 1,683 gates to ICGx2 and 15 to ICGx3, 246 tree buffers against 772
     - clock_slew_1.rst
   * - clock-slew-1 (E)
     - csv_engine
     - gates over the 55 ps aim at SS sized after the tree, from the clock tree stage on
     - +13.3 (ECO, SS)
     - 0
     - +10.0 (ECO, FF)
     - routed
     - 0 router violations
     - 237 gates sized; worst register clock slew 59.75 ps at TT on the sign-off command's
       parasitics
     - clock_slew_1.rst
   * - clock-slew-1 (G)
     - csv_engine
     - E, and the ECO sizes gates over 54 ps at TT on the routed wires (commit 1658811)
     - +13.3 (ECO, SS)
     - 0
     - +9.7 (ECO, FF)
     - routed
     - 0 router violations
     - 5 more gates sized; registers behind clock gates at most 53.7 ps at TT by the ECO's
       extraction
     - clock_slew_1.rst
   * - ir-split-1
     - csv_engine
     - the sign-off command's IR script of trial E solved again with the stacks' and then the
       mesh's resistance cut a hundredfold, and on a layout with 1 um M8 straps in the mesh gaps
     - +5.4 (ECO, SS) with the gap straps
     - 0
     - +8.5 (ECO, FF) with the gap straps
     - routed
     - 0 router violations; DRC not run
     - VDD at the ends: mesh about 6 mV, stacks 1.2 to 1.4 mV; gap straps 1.61% VDD, 1.47% VSS
     - ir_split_1.rst
   * - ir-split-2
     - csv_engine
     - the IR script solved again with the pads fed over their whole strips, on the gap-strap
       layout and on the layout of commit 34ce000 rebuilt from the grid stage on
     - +5.7 (ECO, SS)
     - 0
     - +8.5 (ECO, FF)
     - routed
     - 0 router violations; DRC not run
     - 1.51% VDD, 1.39% VSS on release 1.1's power (both layouts)
     - ir_split_2.rst
   * - flat-scan-in-1
     - csv_engine
     - the same layout of commit 34ce000, whose ECO bounds the tiles' scan inputs; flat timing
     - +7.8 (flat, SS)
     - 0
     - +4.9 (flat, FF)
     - routed
     - 0 router violations
     - worst scan input path +87.8 ps in flat timing at SS, against -2.6 in release 1.1
     - flat_scan_in_1.rst
   * - release-3
     - csv_tile
     - ``make signoff`` on a clean clone of commit 33a1c8c, the sign-off command in full
     - +23.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - routed
     - 0 router violations; DRC passes
     - the tile of release 1.0; SIGNOFF PASS, 27 checks
     - release_3.rst
   * - release-3
     - csv_engine
     - the same run, the top's flow, the sign-off command in full and the project's own checks;
       release 1.1
     - +13.3 (sign-off, SS); flat -2.6
     - 0
     - +8.4 (sign-off, FF); flat +4.9
     - routed
     - 0 router violations; DRC passes with 0 violations
     - layout of clock-slew-1 G; SIGNOFF OPEN, 28 checks passed, IR on VDD open (1.72%); flat
       timing misses one scan input path in mode func
     - release_3.rst
   * - pacing-trials-2
     - both
     - the ``leave_age`` case and the engine bench's leave check on the RTL of pacing-trials-1's
       attempt 6 (commit 70a7ae9), design, bench, coverage and mutants at both levels; not in a
       release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - engine mutants 29 of 30 and controls 20 of 20, mutant 27 caught; throughput still 2.999
       and 23.995
     - pacing_trials_2.rst
   * - pacing-trials-2 (trial 1)
     - both
     - a work limit of three cycles and one field (commit 4919a59), ``make latency_cases`` and both
       benches; taken back in commit 169bf83
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 3.000 and 23.996; the engine's ``mismatch`` run misses the latency bound at 24 cycles
     - pacing_trials_2.rst
   * - pacing-trials-2
     - csv_tile
     - synthesis to GDS of attempt 6's tile, then the sign-off command's slack
     - +23.9 (flow, SS); sign-off +29.4
     - 0
     - +4.8 (flow, FF); sign-off +4.6
     - routed
     - 0 router violations
     - 51,974 cells synthesized (52,000 planned), 133.704 x 134.46 um
     - pacing_trials_2.rst
   * - pacing-trials-2
     - csv_engine
     - synthesis to GDS of attempt 6's top with that tile, then the sign-off command's slack
     - +13.4 (ECO, SS); sign-off +16.7
     - 0
     - +10.0 (ECO, FF); sign-off +10.0
     - routed
     - 0 router violations
     - 49,351 cells synthesized; worst ``space`` path +14.2 ps at SS, from the ingress slice +32.6
     - pacing_trials_2.rst
   * - pacing-trials-3
     - both
     - a one-cycle yield of ``space`` to the starved tile of a channel (commit 2c2c52d), ``make
       latency_cases``, both sign-off benches, and coverage and mutants at the engine; not in a
       release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no short lane cycle in either workload (4 tile-cycles at the engine before); 18 of 20
       latency runs within their bounds, as before; 23.997 and 2.999
     - pacing_trials_3.rst
   * - latency-benches-1
     - both
     - the nine latency cases that meet their bounds chained behind five sign-off bench runs at
       each level (commit 92b53f2), both sign-off benches and ``make latency_cases``; not in a
       release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - every bench run passes; least latency margin 0 cycles at both levels, workload runs 3
       and 2; 3.000000 and 24.000000; 18 of 20 latency runs within their bounds, as before
     - latency_benches_1.rst
   * - release-4
     - csv_tile
     - ``make signoff`` on a clean clone of commit 3f8f560, the sign-off command in full
     - +23.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - routed
     - 0 router violations; DRC passes
     - the tile of release 1.1; SIGNOFF PASS, 27 checks
     - release_4.rst
   * - release-4
     - csv_engine
     - the same run, the top's flow, the sign-off command in full and the project's own checks;
       release 1.2
     - +3.9 (sign-off, SS); flat +7.8
     - 0
     - +8.0 (sign-off, FF); flat +4.9
     - routed
     - 0 router violations; DRC passes
     - SIGNOFF PASS, 29 checks; IR 1.52% (VDD) and 1.40% (VSS); every own check passes
     - release_4.rst
   * - throughput-figure-1
     - both
     - the workload case repeated per tile and the figure measured over whole blocks (commits
       13b64c8 and 884bd6a), design and bench at both levels, and the workload on scratch RTL
       with one lane idle one cycle in K
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 3.000000 and 24.000000, every tile exact; with a lane idle one cycle in 11, 2.909090 at the
       tile, exact
     - throughput_figure_1.rst
   * - review-cases-1
     - both
     - the directed cases ``date_run_latency`` and ``quoted_date_latency``, short dates in the
       lane term of the benches' bound, ``make latency_cases`` and both sign-off benches; not in a
       release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 18 of 24 latency runs within their bounds; the two new cases miss at 32/18 and 31/18 at
       the tile; short dates now bound at 34 and 26 (76 and 33 before); both benches pass
     - review_cases_1.rst
   * - setup-drop-1
     - csv_engine
     - release 1.1 rebuilt (commit 33a1c8c), both releases' final tops timed on one path; not in a
       release
     - +13.09 (1.1) and +4.72 (1.2), by this run's sessions
     - not counted
     - not timed
     - routed
     - not run
     - the traced path lost 33.0 ps in data cells: a third hold buffer, a weaker slew buffer and
       heavier loads, from the tree stage's cell moves off sagging rails (171 against 184)
     - setup_drop_1.rst
   * - eco-1 (tile)
     - csv_tile
     - functional ECO of release 1.2's tile to GDS, then the sign-off command in full on
       ``signoff/csv_tile_eco.toml``
     - +16.3 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - routed
     - 0 router violations; DRC passes
     - SIGNOFF PASS, 28 checks; 373 cells of new cones, 1,168 added, 238 removed, 442 resized,
       3,782 nets rerouted
     - eco_1.rst
   * - eco-1 (top)
     - csv_engine
     - functional ECO of release 1.2's top to GDS on the ECO'd tile's views
     - -232.5 (the ECO stage's report)
     - not counted
     - +8.4 (the ECO stage, FF)
     - routed
     - 0 router violations
     - 2,862 cells of new cones; setup missed on the ``space`` and work count cones; a
       structure-only patch of 9,539 cells overflowed (454% near the west strip)
     - eco_1.rst
   * - release-5
     - both
     - release 1.3: the ECO of both levels, the sign-off command on both ECO configurations and
       ``make eco_checks``, step by step in this round's build; the top's run stopped before
       ``ir``, ``routing`` and the project checks
     - tile +16.3; top -208.0 (sign-off, SS); flat -232.5
     - 74 ends at the top
     - tile +5.9 (FF); top passes
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 28 checks; top fails slack and equiv (one undecided register)
     - release_5.rst
   * - latency-cases-2
     - both
     - the directed cases ``split_group_latency`` and ``record_burst_latency`` on the RTL of
       commit 3aec9fb, ``make latency_cases``, and both sign-off benches with the two cases
       chained; not in a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - both cases miss at both levels: 42/18 and 44/23, 34/33 and 39/38; 18 of 28 latency runs
       within their bounds; both benches fail in the two chained runs
     - latency_cases_2.rst
   * - latency-cases-3
     - both
     - ``make latency_cases`` and both sign-off benches on the RTL of commit d1c5c26 (two-word
       history step), with trials of a third receiver entry and of spare-credit rules in scratch
       copies
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 26 of 32 latency runs within their bounds, the six misses as before; ``split_group_latency``
       18/18 and 23/23, ``record_burst_latency`` 30/33 and 35/38; both benches pass
     - latency_cases_3.rst
   * - release-6
     - both
     - ``make signoff`` on a clean clone of commit bcdc83a (release 1.3), both levels laid out
       from the source
     - tile +30.1; top +21.8 (sign-off, SS); flat +21.5
     - 0
     - tile +4.5; top +9.8 (FF); flat -3.3 (FF, ingress ports)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF PASS, 29 checks; own checks pass but flat
       timing; tile 63,713 cells, top 142,759
     - release_6.rst
   * - release-7
     - both
     - ``make signoff`` on a clean clone of commit caa3b67 (release 1.3, the layout scripts of
       bcdc83a, flat timing reading the parasitics before the SDC)
     - tile +30.1; top +21.8 (sign-off, SS); flat +21.5
     - 0
     - tile +4.5; top +9.8 (FF); flat +4.5 (FF)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF PASS, 29 checks; every own check passes; tile
       63,713 cells, top 142,759, as release-6
     - release_7.rst
   * - loop-trials-1
     - both
     - ten changes against the ``out_`` link's loop on the RTL of commit caa3b67 in a scratch clone,
       ``make latency_cases``, both sign-off benches and random sources; not in a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - the new ``marker_burst_latency`` misses on caa3b67 (21/20, 26/25); a third receiver entry
       kept for full beats meets it but breaks the engine bench's ``full_first``; not taken
     - loop_trials_1.rst
   * - latency-sweep-1
     - top
     - five layout trials of the pacing change of release 1.4 with the flow, three stopped at
       placement or global route; ``make latency_cases`` and random sources on commits cad6e94
       and 00929fa
     - trial 5 (taken): -16.2 on ``space`` at placement, +18.7 routed, +18.1 at finish (flow)
     - 0 at finish (flow)
     - +5.2 routed, +10.1 at finish (flow)
     - routed
     - not run
     - ``date_run_latency``, ``quoted_date_latency`` and ``marker_burst_latency`` meet their
       bounds; random sources miss as before (19 of 30 engine runs by one cycle behind a burst,
       30 of 30 two-tile runs); 57,881 top cells synthesized
     - latency_sweep_1.rst
   * - release-8
     - both
     - the steps of ``make signoff`` on a clean clone of commit 328133f (release 1.4, tile at
       53.2%), the two sign-off runs and the own checks side by side; an earlier run of commit
       00929fa stopped on the tile's die-area goal (18,072 against 18,000 um2)
     - tile +16.9; top +17.5 (sign-off reports, SS); flat +12.4
     - 0
     - tile +2.1 (FF); top +8.8 (FF); flat +5.7 (FF)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF FAIL, 25 passed and 4 failed on the timing
       audit's 60-minute time-out on the shared machine; every own check passes; tile 63,666
       cells, top 145,720
     - release_8.rst
   * - latency-sweep-2
     - top
     - eight layout trials of where the pacing's quote parity and compares run for release 1.5,
       seven stopped between placement and finish; ``make latency_cases`` and random sources on
       commits 013bacc, 8a1d5a3 and 446a6fd
     - trial 5 (taken): -5.3 at finish (flow), ``space`` +0.6
     - -27.8 at finish (flow)
     - +10.6 at finish (flow)
     - routed
     - not run
     - ``burst_queue_latency``, ``quoted_date_tile_rate`` and ``timestamp_skip_rate`` pass;
       random one-tile mixes 0 of 60 over (27 before the change to the early close), two-tile
       mixes 24 of 30; 64,821 top cells synthesized
     - latency_sweep_2.rst
   * - release-9
     - both
     - the steps of ``make signoff`` on a clean clone of commit eda9c74 (release 1.5), the two
       sign-off runs and the own checks side by side; the top's sign-off run started again after
       the kernel killed it for want of memory beside a CI run, and unfinished at the end of the
       session; a first start on commit 446a6fd stopped after its flows (-5.4 ps at the top's
       finish)
     - tile +32.0; top +8.4 (sign-off reports, SS); flat +0.8; top -2.6 at finish (flow)
     - 0 (sign-off); -3.9 at finish (flow)
     - tile +5.4 (FF); top +9.8 (FF); flat +5.5 (FF)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top unfinished with 21 passed and none failed; every own
       check passes; tile 64,142 cells, top 159,708
     - release_9.rst
   * - yield-trials-1
     - both
     - a one-cycle yield of ``space`` to the tile of a channel with less work, compared a cycle
       ahead into a flop (commits 89f8baa and e8a0bc9), ``make rate_cases``, ``make
       latency_cases``, both sign-off benches and the ``pairs`` and ``beats`` random mixes; not in
       a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - ``channel_mix_rate`` 3.017 and 2.987 on tiles 0 and 1 (2.827 and 3.000 before), all three
       rate cases met; 34 of 36 latency runs within, as before; 24.000000 and 3.000000; pairs 23 of
       30 over (24 before), beats 0 of 60
     - yield_trials_1.rst
   * - pair-trials-1
     - both
     - four orders of the egress arbiter against open case 29 and a pipelined form of the last,
       with a due stamp per beat on a new tile port (commits c037619 to 939ae58), and the case
       ``pair_latency``; random sources,
       ``make latency_cases``, ``make rate_cases`` and both sign-off benches; not in a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - pairs sweep 0 of 30 runs over (24 before) and 6 of 90 outside the judged set (78
       before); 36 of 38 latency runs within, the misses ``sparse_latency`` as before;
       24.000000 and 3.000000
     - pair_trials_1.rst
   * - sparse-trials-1
     - tile
     - a jump of the field locator over runs of skip columns and a pass of the next record's skip
       run, one skip field for the run (commits a6950ea to 9d9afd4, attempt 3 rejected for the
       depth of its select), and the case ``skip_runs`` with ``sparse_latency`` chained behind the
       sign-off bench runs (commit 064b9ef), ``make latency_cases``, ``make rate_cases``, both
       sign-off benches and the ``fields`` and ``beats`` random mixes; not in a release
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - ``sparse_latency`` 12 against 18 at the tile and 17 against 23 at the engine (24 and 29
       before); 36 of 36 latency runs within (34 before); rate cases as before; 24.000000 and
       3.000000; fields and beats 0 of 60 over; records of 1 to 5 skip fields and an integer still
       miss; 74 flops and about 3,300 cells added by an estimate, not synthesized
     - sparse_trials_1.rst
   * - release-10
     - both
     - the steps of ``make signoff`` on a clean clone of commit e1aa3da (release 1.5, the design
       of eda9c74): both flows, the two sign-off runs side by side, then the own checks; layouts
       and own checks' lines equal release-9's
     - tile +32.0; top +8.4 (SS); flat +0.8
     - 0 (sign-off)
     - tile +5.4 (FF); top +9.8 (FF); flat +5.5 (FF)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF PASS, 29 checks (IR 1.54% and 1.43%, 371.2 mW);
       every own check passes; tile 64,142 cells, top 159,708
     - release_10.rst
   * - layout-trials-1
     - both
     - both flows on the RTL of yield-trials-1, sparse-trials-1 and pair-trials-1 together:
       ``out_due`` pins and constraints (commit cfe74f5), the tile at 55.5% (b6f0fd7), a 75 um
       ingress band (c898170) and a second ECO repair on the extracted wires (f4d187f), each
       kept; not in a release
     - tile +13.3; top -1.4 at ``g_link[3].u_tile_link.space`` (flows' own reports)
     - tile 0; top -1.4
     - tile +4.1 (FF); top +8.7 (FF)
     - routed
     - 0 router violations at both levels; DRC not run
     - tile closes in its flow with its die at 17,906 um2; top reaches GDS and misses setup by
       1.4 ps; sign-off not run; 53.2% and the 50 um band had failed at the top's detailed route
       and ECO route
     - layout_trials_1.rst
   * - latency-sweep-3
     - both
     - ``make latency_cases``, ``make rate_cases`` and the random sources on commit c85060a, the RTL
       of release 1.6; later ``pair_order_latency`` on commit c9ada4f
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not run
     - 40 of 42 directed runs within the bound (``skip_run_latency`` over, 24 against 18);
       ``channel_mix_rate`` 3.017 and 2.987 fields a cycle; random pairs 1 of 30 over, beats and
       fields 0 of 120; mutant 3 caught by ``record_pass``, control 105 not caught
     - latency_sweep_3.rst
   * - release-11
     - both
     - the steps of ``make signoff`` on commit dc55b2e (release 1.6) in the working build: the
       two sign-off runs side by side and the own checks beside them; a clean clone's flows gave
       the same DEFs and netlists byte for byte; eight ECO trials on the routed top
     - tile +18.3; top +4.9 (SS); flat -1.3
     - TNS flat -2.6 on 2 ends
     - tile +4.5 (FF); top +4.0 (FF); flat +4.6 (FF)
     - routed
     - 0 router violations; DRC passes at both levels
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF PASS, 29 checks (IR 1.59% and 1.38%, 370.0 mW); every own check passes but flat
       timing; tile 67,620 cells, top 147,619
     - release_11.rst
   * - release-12
     - both
     - the steps of ``make signoff`` on commit 0833c3b (release 1.7, the grid's ends mended at both
       levels) from an empty build folder; the top's full sign-off run killed by the memory limit
       after 15 checks, the rest in ``--only`` runs; ``--only drc --seed 20`` at the top
     - tile +18.3; top +4.9 (SS, --only); flat -1.3
     - TNS flat -2.6 on 2 ends
     - tile +4.5 (FF); top +4.0 (FF, --only); flat +4.6 (FF)
     - routed
     - 0 router violations; DRC passes at both levels; 0 gaps at short edges on M1 to M3 (own
       check); 0 V2 cuts at rail ends at the top
     - tile SIGNOFF PASS, 27 checks (IR 0.60%); top no verdict: 15 checks passed in the full run and slack, ir, power, routing and drc (seed 20) in --only runs (IR 1.59% and 1.38%), timing audit unfinished; every own check
       passes but flat timing; cells as release 1.6
     - release_12.rst
   * - latency-sweep-4
     - both
     - a sweep of 6,857 beat shapes of D = 6 or less into one tile, and runs with egress stalls,
       random ``tready`` and late credits, on commit 06ef67c (release 1.7's RTL)
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not run
     - beats of D = 6 or less missed the tile's bound from 33 boundaries with quote bytes and 37
       without, worst 27 against 18 at the tile and 32 against 23 at the engine; after a stall
       slots exceed their bounds by up to 14 cycles with the stall cycles left out
     - latency_sweep_4.rst
   * - pair-trials-2
     - csv_engine
     - traces of the ``pairs`` mixes that miss on commit 06ef67c and six RTL trials of the arbiter,
       the due stamps, the packer and the work limit, in simulation
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not run
     - no arbiter order of the observed beats meets the bound where the design missed; the trials
       left 3 to 51 of 120 runs over, against 9, and none was taken
     - pair_trials_2.rst
   * - release-13
     - both
     - the steps of ``make signoff`` on commit 92c8d6e (release 1.8: the yield with a cycle of
       work in its compare, the ECO's clock-skew step) from an empty build folder; both full
       sign-off runs with ``--record``
     - tile +18.3; top +5.5 (SS); flat +0.7
     - 0 at sign-off and in flat timing
     - tile +4.5 (FF); top +5.6 (FF); flat +4.6 (FF)
     - routed
     - 0 router violations; DRC passes at both levels; 0 gaps at short edges on M1 to M3
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF FAIL, 28 checks passed and ``ir`` failed (VDD
       1.609% against 1.6%, VSS 1.388%); every own check passes; top 162,557 cells routed
     - release_13.rst
   * - release-14
     - both
     - release 1.9 (commit 8a0f306: an M3 strap of VDD at the east end of the spine's rows, the
       ECO's SLVT swap, the short-gap deck in both sign-off configurations), built from
       release-13's build; both full sign-off runs with ``--record``
     - tile +18.3; top +4.7 (SS); flat +3.7
     - 0 at sign-off and in flat timing
     - tile +4.5 (FF); top +4.1 (FF); flat +4.6 (FF)
     - routed
     - 0 router violations; DRC passes at both levels; 0 gaps at short edges on M1 to M3, in the
       sign-off command's ``drc`` and in ``make short_gaps``
     - tile SIGNOFF PASS, 27 checks; top SIGNOFF PASS with 29 checks passed (VDD 1.47%, VSS 1.29%); every
       own check passes
     - release_14.rst
