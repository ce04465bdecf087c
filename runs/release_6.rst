Release run of commit bcdc83a (release 1.3)
============================================

This is ``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit bcdc83a with an empty build
folder, beside the locked limits, on this machine's 15 cores. It rebuilt both levels from the RTL,
which now holds the pacing change and the extractor history's two-word step (latency-cases-3),
ran the sign-off command in full on the tile and then on the top, each with ``--record``, and ran
the project's own checks. It took 3 h 38 min, sharing the machine with a CI run, the mutant proofs
and a trial for part of the time.

The verdict and check lines are in ``release_6/signoff.txt``, the own checks' result lines in
``release_6/own_checks.txt``, and the recorded figures in ``signoff.csv``.

Two earlier starts of the same target were stopped. On commit 9939752 the top's final report read
the link's ``space`` path at -0.7 ps at SS after the timing ECO had left it at +4.3 ps, so the ECO's
setup margin went from 5 to 15 ps (commit 4e73e0b, +12.9 ps in the final report on the same routed
top). On commit 4e73e0b the tile's sign-off failed ``goals`` (die area 18,210 um2 against 18,000)
and ``ir`` (the committed feed points lay on no M6 strap), because the two-word step grew the
tile's cell area to 9,272 um2 and the square core at 52% grew with it. At 52.7% the floorplan gives
the outline of release 1.2 again (commit bcdc83a).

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
     - setup +30.1 ps (SS), hold +4.5 ps, IR 0.44% VDD and 0.45% VSS, power 33.35 mW, 52,724
       synthesized cells, die 17,985 um2, coverage 100% and 100%, mutants 29 of 30 and controls
       19 of 20, bench 15 of 15 runs
   * - ``csv_engine``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - setup +21.8 ps (SS, ``ingress1_tvalid`` to ``g_link[2].u_tile_link.space``), hold +9.8 ps
       (FF), IR 1.46% VDD and 1.24% VSS against 1.6%, power 357.1 mW, 49,341 synthesized cells,
       clock slew 46.6 ps at TT, port skew 17.0 ps, coverage 100% and 99.6%, mutants 28 of 30 and
       controls 19 of 20, bench 16 of 16 runs, DRC with 361,444 markers in 14 rules that the
       command does not judge

The top's mutant check left two new survivors in dispatch, '~needs[j]' stuck at 1 for field 2 of
``u_tile1``'s window and ``ready_first`` stuck at 1 in ``u_tile3``. No case sent an integer several
words past the history behind two skip fields. The ``long_skip`` case (commit 2c2e62c) does, and
``signoff run signoff/csv_engine.toml --only design,bench,mutants`` on that commit catches 29 of 30
mutants and 20 of 20 controls (engine mutant 1 survives, proved equivalent by ``make
mutant_proofs``); the tile's check gives 29 of 30 and 19 of 20 as before. ``make mutant_proofs``
proves every step on this RTL once its harnesses wire the two-word step (commit 9d9398b).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``vt_check``
     - pass, tile 12.6% SLVT placed, top 6.2% synthesized
   * - ``engine_check``
     - pass, west strip 11.952 um, no cell over a tile
   * - ``handoff``, ``liberty_check``
     - pass, every view within 2 ps of its layout
   * - ``flat_timing``
     - FAIL. SS passes in both modes (setup +21.5 ps, hold +13.0 ps). FF misses hold, -3.3 ps in
       mode ``func`` (69 ends) and -1.8 ps in mode ``shift`` (13 ends)
   * - ``clock_report``
     - pass, insertion 568.9 ps at SS and 390.5 ps at FF, skew 65.4 ps and 52.2 ps
   * - ``xcheck``
     - pass
   * - ``scan_shift``
     - pass at both levels, 118,820 flops on chains of measured length at the top

The flat misses are the ingress ports' paths into the ingress register, for example::

   Startpoint: ingress3_tdata[488] (input port clocked by clk)
   Endpoint: g_ingress[3].u_ingress_slice.beat_data[488]$_DFFE_PP_
     317.4  317.4   clock network delay (propagated)
     ...    410.5   data arrival time (input buffer and nine hold buffers)
     398.7  398.7   clock network delay (propagated)
                      -3.3   slack (VIOLATED)

The SDC references these inputs to a top register's clock pin, which flat timing reaches 81 ps
before the capture register. The sign-off command's slack check, with its own port budgets, passes
hold at +9.8 ps, and the top's hold repair, on the same SDC with 10 ps of margin, left these paths.
A trial on a copy of this layout with the repair's hold margin at 20 ps left -4.8 ps on 58 ends, so
that repair does not read them as flat timing does. In the flat path the input's clock network delay
is 317.4 ps, while the clock report's arrivals at FF put the reference pin
(``g_egress[2].u_egress_stage.data_inverted[58]``) at 339.1 ps derated early and 372.7 ps without
derate, and the capture pin at 398.7 ps derated late. Where the 317.4 ps comes from was not traced
in this run.

The cause was found after the run. The SDC counts the ports' budgets from the register whose
clock arrival lies nearest the mean of every register's, and picks it as it is read. Flat timing
read the SDC before the top's and the tiles' parasitics, so it picked a tile register,
``u_tile2/u_front.u_ingress.store_high[1][16]``, on unannotated wires, whose early arrival at FF
on the extracted wires is the 317.4 ps above. With the parasitics read first (commit c54e4d7) it
picks ``u_tile0/u_front.u_ingress.store_high[1][224]``, at 335.75 ps early and 388.04 ps late
against a mean of 361.9 ps over 118,820 registers. Flat timing on this run's hand-off views then
passes hold at FF by +4.5 ps in both modes, with the ingress ports' paths at +15.0 ps, and SS is
unchanged. The clock report's reference pin above is the one that the top's own sessions pick,
over the top's registers only. Release-7 (release_7.rst) is the release run with the corrected
script.

Cell counts
-----------

The README's table counts the final DEFs' components without fillers and taps, split by the
prefixes that the flow gives its cells (``hold``, ``load_slew`` and ``rebuffer``, ``clkbuf``,
``input`` and ``output``). Tile: 63,713 (5,639 hold buffers, 2,565 repeaters, 2,046 clock
buffers, 1,157 port buffers). Top: 142,759 with the eight tile instances (45,414, 41,396, 783 and
4,829).

Not run
-------

- The clock report and flat timing at TT.
- The directed latency cases in this run. Their figures come from latency-cases-3 on the same RTL.
- DRC on the windows of the die that the deck did not sample.
