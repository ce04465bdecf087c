Layout of the yield, sparse and pair trials
===========================================

layout-trials-1 lays out the RTL of yield-trials-1, sparse-trials-1 and pair-trials-1 together, at
both levels, and finds what the flows need to close on it. The branch ``trial`` starts at commit
d7e3e48, whose design is that of release 1.5, with the trials' patches applied in that order
(commits f04b745 to f765181). Nothing here is in a release, and no simulation was run here.

Five commits were made on top of the trials, and all five are kept. One gives the new tile port its
pins and constraints, one sets the tile's utilization, one widens the top's ingress band, one is the
bump map that the new outline writes, and one adds a second repair to the top's ECO. Their patches
are in ``runs/layout_trials_1/`` and apply with ``git am`` after the trials' patches.

How the runs were made
----------------------

Each run is ``make tile_final`` and ``make engine_final`` at 8 threads, with ``BUILD`` naming a
build folder of its own, and at most two runs went side by side. The figures below are the flows'
own log lines. Top runs 3 and 4 were made before the comment above the ingress band in commit
c898170 was worded as it stands, with the same commands. The hold buffers by unit and by band of the
spine, the cell area by band and the overflow by band were counted by scratch scripts from the
databases and congestion reports of the runs, and the scripts were not committed. Release 1.5's
figures come from the logs and databases of its layouts (release-10), read in its build folder and
not made again.

Two runs were stopped by hand once their outcome was plain. The detailed route of top run 1 was
ended through its stop file in its sixth pass, and its ECO was then killed. The first ECO route call
of top run 2 was ended through the ECO's stop file, so its last two calls and its error come from
that stop.

The tile port ``out_due``
-------------------------

The pair trial gives the tile a 6-bit output ``out_due``, on which the pin step stops, since it
belongs to no group (pair-trials-1). Commit cfe74f5 puts it into the first east group with
``out_valid`` and ``out_last``, times it as an ``out_`` stream output in both modes (an output delay
of 533 ps in mode ``func`` and of 3 ns in mode ``shift``, 0 ps early in both), and adds it to the
``out_`` pins of the floorplan check. The top's SDC names no tile pin. The pin step now reports::

   pins: 521 stream inputs west, 616 stream outputs east, 31 between

The ``out_due`` registers stand beside the other egress registers (``out_due[0]`` at 78.8 by 90.2
um, ``out_data[0]`` at 78.4 by 89.1 um), and the views of the routed tile carry their
clock-to-output arcs.

The tile
--------

The trial's tile synthesizes to 56,780 cells, 3,392 more than release 1.5's (sparse-trials-1
estimated about 3,300 for the field locator's jump). The tile flow closed at once, but its die did
not fit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - tile run 1, 53.2% (commit cfe74f5)
     - tile run 2, 55.5% (commit b6f0fd7)
   * - synthesized cells
     - 53,388
     - 56,780
     - 56,780
   * - cell area with scan flops and port buffers
     - 9,334.9 um2
     - 9,716.8 um2
     - 9,716.8 um2
   * - die
     - 133.596 by 134.190 um, 17,927 um2
     - 136.242 by 136.890 um, 18,650 um2
     - 133.434 by 134.190 um, 17,906 um2
   * - setup after placement
     - -4.9 ps
     - -3.4 ps
     - +9.3 ps
   * - setup and hold after the clock tree
     - +24.1 and +5.2 ps
     - +23.9 and +5.2 ps
     - +20.7 and +5.0 ps
   * - global route, repaired
     - +12.5 and +6.4 ps
     - +10.4 and +6.5 ps
     - +10.0 and +6.5 ps
   * - detailed route and finish
     - +23.1 and +5.5 ps
     - +14.6 and +4.9 ps
     - +13.3 and +4.1 ps
   * - router violations
     - 0
     - 0
     - 0
   * - cell area at finish
     - 10,753 um2, 61%
     - 11,108 um2, 61%
     - 11,129 um2, 63%

Setup is at SS and hold at FF. The worst ends at the finish of tile run 2 are a lane's result
register (``u_back.g_lane[2].u_lane.result_value[63]``, +13.3 ps) and an ingress count register
(``u_front.u_ingress.beat_count[5]``, +4.1 ps of hold). The latest clock arrival at SS is 235.9 ps
in tile run 1 and 233.6 ps in tile run 2, inside the insertion budget of 250 ps.

The top
-------

The top synthesizes to 68,544 cells with the tile of tile run 1 and to 68,649 with that of tile run
2, against 64,821 in release 1.5 and 64,253 with the yield patch alone (yield-trials-1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - top run 1: tile run 1 (commit cfe74f5)
     - top run 2: tile run 2 (commit b6f0fd7)
     - top run 3: 75 um ingress band (commit c898170)
     - top run 4: second ECO repair (commit f4d187f)
   * - synthesized cells
     - 64,821
     - 68,544
     - 68,649
     - 68,649
     - as run 3
   * - outline and spine
     - 582.552 by 380.160 um, 111.780 um
     - 592.974 by 380.160 um, 106.380 um
     - 581.526 by 380.160 um, 111.780 um
     - as run 2
     - as run 3
   * - setup after placement (TNS)
     - -41.5 ps (-156.5)
     - -38.4 ps (-535.5)
     - -45.8 ps (-364.0)
     - -39.9 ps (-92.0)
     - as run 3
   * - hold buffers at the clock tree
     - 13,695
     - 20,648
     - 15,548
     - 14,260
     - as run 3
   * - setup and hold after the clock tree
     - -2.0 and -1.9 ps
     - +1.0 and -0.7 ps
     - +2.6 and -8.2 ps
     - -1.4 and +1.6 ps
     - as run 3
   * - global route (TNS)
     - -128.6 and -23.7 ps (-2,105.7)
     - -77.7 and -22.3 ps (-7,439.7)
     - -65.5 and -29.9 ps (-12,047.4)
     - -54.5 and -24.5 ps (-2,477.9)
     - as run 3
   * - global route repaired (TNS)
     - -53.0 and -0.6 ps (-3,278.6)
     - -280.5 and -37.3 ps (-85,892.1)
     - -258.3 and -5.3 ps (-19,970.6)
     - -52.3 and -21.2 ps (-2,698.6)
     - as run 3
   * - hold buffers of the repair at global route
     - 14,637
     - 14,574
     - 23,267
     - 3,811
     - as run 3
   * - overflow west of 50 um after that repair
     - 2,662 tracks
     - 31,843 tracks
     - 9,818 tracks
     - 110 tracks
     - as run 3
   * - detailed route (TNS)
     - -24.1 and +0.4 ps (-122.2)
     - -270.6 and -5.1 ps (-61,767.8)
     - -117.1 and -1.6 ps (-21,404.9)
     - -42.0 and -2.7 ps (-607.4)
     - as run 3
   * - router violations after detailed route
     - 0
     - 108,962, stopped in the sixth pass
     - 1
     - 0
     - as run 3
   * - ECO on the routed wires, func_ss setup
     - -83.9 ps
     - not run
     - -160.2 ps
     - -50.7 ps
     - as run 3
   * - ECO hold buffers
     - 9,558
     - not run
     - 14,902
     - 13,555
     - 13,555 and 5,888 in the second repair
   * - ECO route
     - 0 violations
     - not run
     - 4,115 violations on 1,645 nets after the first call, stopped
     - 0 violations
     - 0 violations after both repairs
   * - ECO repaired, func_ss setup and FF hold
     - +0.8 and +10.6 ps
     - not run
     - not reached
     - -1.9 and -6.7 ps
     - -1.7 and +9.0 ps
   * - finish, setup and hold (TNS)
     - -2.6 and +10.6 ps (-3.9)
     - not reached
     - not reached
     - -1.9 and -6.7 ps (-2.2)
     - -1.4 and +8.7 ps (-1.4)
   * - GDS
     - written
     - not reached
     - not reached
     - written
     - written

Setup is at SS and hold at FF. Overflow is counted over the gcell edges whose left side lies west of
x = 50 um, in the report of the global route after its repair.

Causes
------

The tile's die
~~~~~~~~~~~~~~

At the utilization of release 1.5 (53.2%) the trial's tile came out 2.6 um wider and 2.7 um taller,
and its 18,650 um2 miss the tile's die area goal of 18,000 um2. The top's height is held at 380.160
um by its bump rows, so the taller tiles cut the spine from 111.780 to 106.380 um, and the wider
ones made the outline 225,425 um2, over the top's goal of 225,000 um2. After the repair at global
route, top run 1 had 31,843 tracks of overflow west of 50 um, and its detailed route still had
102,583 violations in its sixth pass (274,665 after the first, against 34,626 in release 1.5).
Commit b6f0fd7 sets the tile to 55.5%, which gives 17,906 um2 at the height of release 1.5's tile.
The tile lost 1.3 ps of setup and 0.8 ps of hold at finish for it.

The crowded west end
~~~~~~~~~~~~~~~~~~~~

With the spine of release 1.5 back (top run 2), the repair at global route still took the top from
-65.5 to -258.3 ps, and the router's violations stayed west of 50 um (408 of 658 after its tenth
pass). The worst path ran from ``ingress2_tdata[462]`` to
``g_ingress[2].u_boundary_count.group_parity[59]`` with 251 ps of wire over 155 um::

   2   49.6   30.5   47.3 1083.2 v rebuffer1600/Y (BUFx5_ASAP7_75t_SL)
   7   16.1   74.8  319.6 1402.8 v load_slew92002/Y (BUFx3_ASAP7_75t_SL)

The ingress slices are pulled into 5 to 55 um, and hold repair puts the largest share of the top's
hold buffers in front of their registers (13,013 of 31,186 after global route in top run 2, and
11,262 of 27,902 in release 1.5). Their data pins are timed against the mean clock arrival, and at
global route four hold buffers stood between ``ingress2_tdata[13]`` and its register. The trial's
links take the partner's accept and work base (yield-trials-1), and in its placement the tile links
sat 7 to 23 um further west than in release 1.5, three of the four boundary counts 9 to 16 um and
the configuration decoder 34 um. After the repair at global route the cells filled 75% of the spine
from 25 to 50 um and 53% from 50 to 75 um, against 68% and 43% in release 1.5. The ECO route of top
run 2 still had 1,733 violations after nine passes of its first call, where release 1.5's routed
clean in one call, and the yield patch alone failed in its ECO route in the same place of the flow
(yield-trials-1). Commit c898170 gives the ingress slices a band of 75 um, and top run 3 left 110
tracks of overflow west of 50 um, closed its detailed route with 0 violations and reached -42.0 ps
before the ECO (-24.1 ps in release 1.5).

The ECO's estimate
~~~~~~~~~~~~~~~~~~

The ECO of top run 3 ended its hold repair at +9.2 ps by its estimate, and the extracted wires then
read -6.7 and -0.6 ps at FF, in both modes, on two scan hops into
``g_ingress[2].u_ingress_slice.beat_data[439]`` and ``beat_data[378]``. Both captures are clocked
through an ICGx1 and the BUFx24 under it, and the launch of the first sits under ``clockgate$_772``,
which the ECO had sized to ICGx2 for slew at TT::

   345.7 ^ clockgate$_772/GCLK (ICGx2_ASAP7_75t_L)            launch, beat_data[342]
   406.8 ^ clockgate$_786/GCLK (ICGx1_ASAP7_75t_L)            capture, beat_data[439]
   424.3 ^ clkbuf_0__028479_/Y (BUFx24_ASAP7_75t_SL)
    -6.7   slack (VIOLATED)

Commit f4d187f repairs setup and hold once more on the extracted wires where a scene still misses,
at the same margins, and routes the changed cells again. In top run 4 that pass inserted 5,888 hold
buffers, resized 631 cells and routed clean, and the finish read +8.7 ps of hold.

The ``space`` path
~~~~~~~~~~~~~~~~~~

The worst end left is ``g_link[3].u_tile_link.space``, -1.4 ps at the finish of top run 4, with all
eight ``space`` flops within 7 ps. The path has 30 gates from a boundary count's group parity, and
its launch, like release 1.5's, is clocked through an ICGx1 and its BUFx24, 89 ps after the
``space`` flop less 54.3 ps of reconvergence. In release 1.5 the same end read +0.8 ps at finish.
The trial's yield rule loads the work base, which lies in that cone, with a compare for the partner
link, and neither ECO repair found a move for it (from -1.9 to -1.7 ps in top run 4's second
repair). No flow change was tried against it.

What closed
-----------

The tile closes in its flow's own report (+13.3 ps and +4.1 ps, 0 router violations, die under its
goal). The top of top run 4 reaches GDS with 0 router violations and +8.7 ps of hold, and misses
setup by 1.4 ps at one end in its flow's own report. Release 1.5's finish report read -2.6 ps at a
boundary count's register and its sign-off read +8.4 ps, so the top's own report is not the judge,
but here no sign-off timing was run, and the top is not shown to close.

Checks run
----------

These ran on the tile and top of top run 3, whose placement top run 4 shares:

- ``make tile_check`` passed every line, with 616 ``out_`` stream pins on the east half and a
  utilization of 56.9% over the core (cells and taps), just inside its target of 52% -1 +5, and
  ``make tile_check_case`` refused the moved pin, as it must.
- The channel check of ``make engine_check`` (its script alone, since make would have placed the
  top again for the reworded comment) passed every line, with a spine of 111.780 um at every
  column and gaps of 11.862 um. Its IR feed point lines were not run.
- ``signoff run signoff/csv_tile.toml --early`` on the placed tile passed ``lock``,
  ``placement``, ``exceptions``, ``constrained`` and ``sdc`` (SIGNOFF PARTIAL, 5 passed, the rest
  not run by an early run), so its constraint checks accept the tile's SDC with ``out_due``.
- ``signoff run signoff/csv_engine.toml --early`` on the top's synthesized netlist passed
  ``lock``, ``exceptions``, ``constrained`` and ``sdc`` (SIGNOFF PARTIAL, 4 passed, ``placement``
  not applicable to a netlist). ``make early_engine`` wrote the tile's FF and TT views of the
  placed tile first, which the runs above had not needed.

Not run
-------

- The sign-off command, the hand-off views, flat timing and the clock report, the Liberty checks,
  IR drop and DRC at either level.
- The tile's equivalence check, the IR feed point checks and ``make vt_check`` on the top's
  netlist (the tile's SLVT share, 10.7%, passed in ``make tile_check``).
- Any simulation. The RTL is that of the three trials, whose records give its bench figures.
- The yield patch alone with the 75 um band. Whether the band mends the ECO failure of
  yield-trials-1 on its own is not shown.

The tile's hold repair keeps a margin of 5 ps for the flat timing of the assembled top, and the
routed tile of tile run 2 reads +4.1 ps, so hold inside the tiles may miss in flat timing, which
read +5.5 ps for release 1.5 (release-10). The specification still gives the tile pins, tile size
and outline of release 1.5, and names no ``out_due`` pin.

Next step
---------

Run the sign-off of both levels and flat timing on this branch at commit f4d187f, and read the
``space`` path and the tile's hold there first. If sign-off also misses at ``space``, the yield
rule's compare needs to come off the work base nets that feed ``space``, which is a change of the
RTL that its benches must judge again. If flat hold misses inside the tiles, the tile's flow needs a
repair on its routed wires like the top's second ECO repair.

Sign-off command on the trial tile
----------------------------------

``signoff run signoff/csv_tile.toml -j 8`` ran afterwards on the tile of top runs 3 and 4, from a
clone of commit f4d187f whose build folder was that run's, without ``--record``. It took 13
minutes. Every design check passed, 27 in all, and the verdict is SIGNOFF FAIL on the ``record``
check alone, which holds a run's figures to those that release 1.5 recorded in
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 11064, recorded as 10688 (within 214)
           fail synth_cells: 56780, recorded as 53388 (within 1.07e+03)
           fail wire_length_um: 4.3331e+05, recorded as 4.1794e+05 (within 8.36e+03)
   SIGNOFF FAIL csv_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (release-10)
     - trial tile
   * - setup at SS, hold at FF
     - +32.0 ps, +5.4 ps
     - +18.3 ps, +4.5 ps
   * - IR drop, VDD and VSS
     - 0.47%, 0.43%
     - 0.59%, 0.51%
   * - power at the workload
     - 33.73 mW
     - 34.06 mW
   * - mutants and controls caught
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20 (one more control proved equivalent)

The new survivors are mutant 3, ``rest < later`` held true in the locator's record end
(``csv_field_locator.sv`` line 409), and control 105, the jump's ``line_near[1] &
line_fit[1]`` held false (line 388), beside survivors 21 (the dispatch edit known as 20 on release
1.5) and 90. Both new survivors need a better test before the trial can go into a release, and
the trial's figures must then be recorded with ``--record``. The top's sign-off was not run.
