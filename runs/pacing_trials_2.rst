Leave age, throughput window and the space path
===============================================

pacing-trials-2 takes up the three points that the choice of pacing-trials-1 left open, on branch
``pacing2``. The branch is commit 9efce6f with the seven patches of pacing-trials-1 applied, so its
RTL is that of attempt 6 (commit 83046ce). Nothing on this branch is in a release, and nothing from
it goes into one in this round. The layouts below were made in this branch's own build folder to
time the new ``space`` path, and every sign-off stage would have to run again before a release.

The branch is not merged. Its commits of the bench and the RTL are kept as patches in
``runs/pacing_trials_2/``, written by ``git format-patch``, which apply in order after those of
pacing-trials-1 to commit 9efce6f (``git am runs/pacing_trials_1/*.patch
runs/pacing_trials_2/*.patch``). Their commit names differ from the branch's names below.

Engine mutant 27 and the leave age
----------------------------------

At attempt 6 the engine bench let engine mutant 27 survive, which holds bit 2 of tile 3's
``stamp`` register at 0. The stamp then counts 0 to 3 and wraps, so an open beat whose oldest slot
has stamp 0 never ages, and any other one ages as soon as the stamp wraps below it, one to three
cycles after its slot arrives. The engine bench checked the slots and the latency bound, but not
the leave rule of the interface specification (section Egress beats), which only the tile bench
checked, on tile 0.

The new case ``leave_age`` (commit 98ed6d1) sends records of a skip field of 8 to 56 letters and an
integer to tiles 1, 3, 5 and 7, one to four slots a beat. The even tiles stay idle, so with egress
``tready`` high no beat waits at the top, and the bench times the packer's decision from the ports:
the age is the egress cycle less the accept of the oldest slot's beat less 6 cycles, and the tile's
next field is in flight once its beat was accepted 8 or more cycles before egress. A part-filled
beat without ``tlast`` fails the run when it leaves younger than 13 cycles with a field in flight,
or older than 13 cycles. The older bound assumes that every ``out_`` credit is free when a beat
ages, which the case's slow rate of part-filled beats gives. The first 80 records of each tile go in
as fast as ``space`` allows and the rest with gaps of 20 to 40 cycles before about every third beat,
so that some beats also leave young from an empty tile. The run fails unless each tile sends at
least 16 beats at age 13 and 4 younger ones. Since the sign-off command allows twelve bench runs,
the case runs behind ``dense`` as ``+test=dense +then=leave_age`` (commit 70a7ae9), the way
``full_first`` runs behind ``overflow``.

The run was made with the simulator on the design and on three hand-edited copies of the RTL in
the build folder, none of them committed. The copy for mutant 27 gives ``csv_tile`` a parameter
that masks the stamp register's output, feedback included, and sets bit 2 for ``u_tile3`` only.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=dense +then=leave_age``
   * - design (commit 70a7ae9)
     - BENCH PASS, per tile 30 to 32 beats at age 13 and 9 to 12 younger, ages 8 to 13
   * - mutant 27, tile 3's ``stamp[2]`` at 0
     - BENCH FAIL, tile 3 sent a beat of 1 slot at age 10 with a field in flight
   * - ``LEAVE_AGE`` = 12 in the packer
     - BENCH FAIL, tile 1 sent a beat of 5 slots at age 12 with a field in flight
   * - ``LEAVE_AGE`` = 14 in the packer
     - BENCH FAIL, tile 1 sent a beat of 7 slots at age 14

The lines of the mutant's run::

   cycle 614: tile 3: a beat of 1 slots left at age 10, under 13, while record 8: column 1 type 1 malformed 0 eor 1 value -1583668 (0xffffffffffe7d5cc), beat 9 was in flight (beat 9 accepted in cycle 600)
   BENCH FAIL tile 3: a beat of 1 slots left at age 10, under 13, ...

Both levels then ran through the function checks on commit 70a7ae9, one after the other::

   signoff run signoff/csv_engine.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/function_engine
   signoff run signoff/csv_tile.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/function_tile

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - survivors
   * - tile
     - 15 of 15 pass
     - 100%, 100%
     - 29 of 30
     - 19 of 20
     - tile mutant 20 and tile control 90, as in release 1.0
   * - engine
     - 16 of 16 pass
     - 100%, 99.567%
     - 29 of 30
     - 20 of 20
     - engine mutant 1, as in release 1.0

Engine mutant 27 is caught by the run ``test=dense,then=leave_age``. The engine's coverage is back
to that of the base, with the same two branches unreached (the configuration decoder's empty
packet and the saturation of the work count), because ``leave_age`` reaches the output store's
close of two beats in one cycle again. ``make mutant_premises`` passed all 24 runs, with 8,441 lane
requests and 14 resets checked at the tile and 60,463 requests and 144 resets at the engine, the
shortest reset 8 cycles. ``make cases_check`` and ``make docs`` pass.

The check on the number of beats at each age failed as it must in a copy of the bench that asks
for 40 beats at age 13 in place of 16 (``the leave check was exercised too little``, on tile 1).

Throughput window
-----------------

The workload figure counts the slots of egress beats in a window that starts 64 cycles after the
first egress beat and ends at the last accept, cut down to a whole number of 8 cycles. Traces of the
workload at the base (commit 9efce6f) and at attempt 6, with the lane requests of each tile printed
every cycle, were made with the simulator in scratch copies of the benches (not committed).

At the tile, every lane takes a request in every cycle from 100 to 1340, at the base and at attempt
6 alike, so the tile converts 3 fields a cycle in both. The figure moves for two other reasons:

- The last accept comes one cycle later, in cycle 1350 against 1349, and not 8 cycles later as
  pacing-trials-1 read it (1342 was the end of the base's window). The beats after the first few
  are accepted every 3 cycles at attempt 6, against 2 and 4 cycles in turn at the base. In cycle
  1349 the work count is 9, within the limit, but the beat accepted in cycle 1347 is still in the
  ingress register, and the changed rule counts its charge above the floor, so the last beat waits
  a cycle. Cut to whole 8 cycles, the window then ends in cycle 1350 in place of 1342.
- The extra 8 cycles hold 24 slots, exactly 3 a cycle. The missing slot is at the start: attempt 6
  has 195 slots out by cycle 94, where the window starts, against 194 at the base.

.. list-table::
   :header-rows: 1

   * - tile bench, workload
     - window
     - slots out by its start
     - slots out by its end
     - slots in the window
     - figure
   * - base
     - 94 to 1342
     - 194
     - 3,938
     - 3,744
     - 3.000
   * - attempt 6
     - 94 to 1350
     - 195
     - 3,962
     - 3,767
     - 2.999

At the engine the window is cycles 171 to 1387 in both. Attempt 6 has 9 slots more out by its start
and 3 fewer by its end, 12 fewer in the window. In four of the 9,728 tile cycles of the window the
lanes take two requests in place of three (tile 1 and tile 6 in cycle 237, tile 0 in cycle 1204,
tile 6 in cycle 1279), and the base has none. In tile 1 the locator wrote no field in cycle 234,
dispatch saw two fields in cycle 235 and issued a group of two. In cycles 215 to 245 of that tile
dispatch saw fewer than four fields three times. A beat is now let in only once the charge of the
beat before it fits, so its fields reach the queue just as it empties, and a cycle in which the
locator has nothing to write leaves a lane idle.

Trial 1 (commit 4919a59) let a beat in while the work count with the charge of the beat in the
ingress register is at most three cycles and one field (``WORK_LIMIT`` = 3 × ``LANES`` + 1), in the
link and in the tile bench's model of it, to keep one field more in the queue. It removed the four
short cycles, but the engine's figure stayed under its goal, one of the engine bench's runs missed
the latency bound, and ``mixed_date_latency`` lost a cycle of margin, so it was taken back (commit
169bf83).

.. list-table::
   :header-rows: 1

   * - RTL
     - tile bench (goal 3.0)
     - engine bench (goal 24)
     - engine cycles short of a request
     - engine slots in the window
   * - base, commit 9efce6f
     - 3.000
     - 24.005
     - 0
     - 29,190
   * - attempt 6, commit 70a7ae9
     - 15 of 15 pass, 2.999
     - 16 of 16 pass, 23.995
     - 4
     - 29,178
   * - trial 1, commit 4919a59
     - 15 of 15 pass, 3.000
     - 15 of 16 pass, 23.996
     - 0
     - 29,179

The base's figures are those of pacing-trials-1, and the engine columns come from the traces. The
bench figures of attempt 6 are those of the function runs above, and those of trial 1 come from::

   signoff run signoff/csv_tile.toml --only design,bench -j 4 --out build/signoff/bench_tile_t1
   signoff run signoff/csv_engine.toml --only design,bench -j 4 --out build/signoff/bench_engine_t1

The engine's failing run of trial 1::

   fail run/test=mismatch: BENCH FAIL tile 2 slot 0: latency 24 cycles is over the bound of 23 for record 119: column 14 type 1 malformed 0 eor 0 value 928 (0x00000000000003a0), beat 5

``make latency_cases`` (the simulator on one thread) gave at trial 1 the figures of attempt 6 in
every case but one. In ``mixed_date_latency`` the slot with the least margin became one of beat 24,
at 12 cycles against 18 at the tile and 17 against 23 at the engine, a margin of 6 cycles against
7 (26 against 33 and 31 against 38 at attempt 6). The run of attempt 6 was repeated in this round
and gave the figures of pacing-trials-1.

With trial 1 every lane of the engine takes a request in every cycle of the window, and the figure
still reads 23.996. What is left of the shortfall, 5 slots in 29,184, lies in where the window's
two ends fall among the egress beats of 8 slots. The count of slots out by a given cycle depends
on how the slots were packed into beats, by up to 7 slots a tile, so trial 1 has 4 slots fewer
out by the window's end than attempt 6 with no lane idle. No change to the pacing rule moves the
lanes above their rate, so a second trial would only have moved the window's ends by chance, and
none was made. The figures stay
at 2.999 and 23.995 on this branch, and the goals are not met.

The space path at the top
-------------------------

With the RTL of attempt 6 (trial 1 taken back), ``make tile_final`` and then ``make engine_final``
ran in this branch's build folder with ``TILE_THREADS``, ``TILE_ROUTE_THREADS``, ``ENGINE_THREADS``
and ``ENGINE_ROUTE_THREADS`` at 4. The lines of the flow's logs::

   synth: 51974 cells, 12432 flops, 1508 clock gates, SLVT 21.2%, 8153 um2, slack -68.5 ps by ideal clocks and fan-out wires
   synth: 49351 cells, 19364 flops, 1757 clock gates, SLVT 6.4%, 83725 um2, slack -329.2 ps by ideal clocks and fan-out wires
   eco: routed, func_ss setup -58.0 hold 3.4
   eco: repaired, func_ss setup 13.4 hold 31.0
   eco: repaired, func_tt setup 146.6 hold 18.5
   eco: repaired, func_ff setup 216.7 hold 10.0
   eco: repaired, tiles' scan_in pins at least 16.5 ps of setup, at u_tile7/scan_in[1]

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - worst setup end
     - log
   * - tile
     - +23.9
     - +4.8
     - ``u_back.g_lane[1].u_lane.result_value[44]``
     - build/csv_tile/finish.log
   * - top, ECO
     - +13.4
     - +10.0
     - ``g_link[0].u_tile_link.space``
     - build/csv_engine/eco.log
   * - top, finish
     - +24.1
     - +7.9
     - ``g_link[0].u_tile_link.space``
     - build/csv_engine/finish.log

The finish stage extracts without the via resistances that the ECO gives the cut layers, so its
top figures read about 10 ps better. The sign-off command's slack check then ran on both levels,
the tile and the top at the same time::

   signoff run signoff/csv_tile.toml --only slack -j 4 --out build/signoff/slack_tile
   signoff run signoff/csv_engine.toml --only slack -j 4 --out build/signoff/slack_engine

.. list-table::
   :header-rows: 1

   * - level
     - slack items
     - setup (ps)
     - hold (ps)
     - worst setup path at SS in mode ``func``
   * - tile
     - 30 of 30 pass
     - +29.4
     - +4.6
     - ``u_back.g_lane[1].u_lane.carry_8[0]`` to ``result_value[44]``
   * - top
     - 36 of 36 pass
     - +16.7
     - +10.0
     - ``ingress0_tdest`` to ``g_link[1].u_tile_link.work[3]``

Release 1.1 read +23.9 and +4.6 at the tile and +13.3 and +8.4 at the top, by the same check.

To time the ``space`` flops alone, a session of the router read build/csv_engine/final.odb with the
ECO's libraries, via resistances, extraction and second reading of the func constraints, and ran
``report_checks`` to the eight ``g_link[*].u_tile_link.space`` flops, from every start and from
the cells of the ingress slices:

.. list-table::
   :header-rows: 1

   * - paths to ``space``
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - every start
     - +14.2 (``g_link[0]``, from ``ingress0_tvalid``)
     - +77.9
     - +220.7
     - +31.3
   * - from the ingress slices
     - +32.6 (``g_link[0]``, from ``g_ingress[0].u_ingress_slice.beat_dest``)
     - +171.8
     - +372.4
     - +85.1

The same session read +14.2 ps of setup and +31.0 ps of hold for the whole top at SS, and +10.0 ps
of hold at FF. The worst ``space`` path comes from the port ``ingress0_tvalid`` under its input
delay of 356 ps. The path from the ingress register passes 25 cells, about half of them XOR, XNOR
and MAJ cells of the charge arithmetic, and keeps 32.6 ps. In this session and in the ECO's report
the ``space`` flop of ``g_link[0]`` is the worst setup end of the top, and the eight read +14.2 to
+44.5 ps at SS. The sign-off command's worst setup end is the work count of ``g_link[1]`` at +16.7
ps, so it reads every ``space`` path at +16.7 ps or more.

Cell counts by the sign-off command's size check (``--only size``) are 51,683 for the tile against
52,000 planned and 49,334 for the top against 96,000 planned, buffers and ties aside. The tile's
synthesis gives 51,974 cells, 26 under the 52,000 of its limits file.

The tile's outline follows its synthesized area, so the flow made the tile 133.704 by 134.46 um
and the top 582.660 um wide, 0.486 um narrower than the committed bump map's outline. The flow
rewrote ``floorplan/bumps.csv`` for that outline, and the file was set back afterwards, not
committed.

Not run
-------

Gate-level runs, equivalence, flat timing, the hand-off views and ``make liberty_check``, and
every sign-off check but those named above (IR drop and electrical among them) were not run on
this branch. The specification, the interface specification, the design review and the pending rows
were not changed. The rates of tiny streams (design review, open case 22) were not measured. The
tile's ``leave_age`` traffic was not run in the tile bench, whose runs check the leave rule on tile
0 already.
