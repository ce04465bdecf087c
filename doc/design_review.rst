CSV parse engine design review
==============================

The plan was reviewed twice by reading it against the requirements. The first
review (findings 1 to 13) came before any design work, and the second review
(cases 1 to 5) read the plan after those fixes. Nothing was run in either
review. The architecture changes that followed have rows of their own, with
the case that led to each. Changes 7 to 14 were made while the design was
built and have had no review of their own, so only the runs named in their
rows check them. The open cases were found while the design was specified,
built and run.

The status column gives the state as of the latest recorded runs. Testbench
results are those of the engine and tile testbenches on the committed RTL, in
which every tile testbench run passes and the engine testbench passes
every run but ``basic`` and ``config``. Those two fail on latency only, at 29
and 24 cycles against the bound of 23 (plus each beat's allowance). A run stops
at its first miss, so both were also run with ``+diagnose``, which counts the
latency misses and goes on, and every other check of both runs passed there
(12 and 3 slots over the bound). Layout runs are named as in runs/, and
"planned" marks a run that has not been made.

First review
------------

Findings 1 to 10 are serious and 11 to 13 minor.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 18 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A locator that held each word until its fields were out took 2 cycles
       for a word of 5 or 6 field ends. A stream of 6-byte fields (``12345,``)
       then gave 2.67 fields per cycle, 7-byte fields 2.91 and 32-byte
       records of five fields 2.5.
     - serious
     - The locator takes the next four boundaries in stream order from a
       window of the current and the next word, with the column counter
       carried across.
     - engine testbench run ``test=rates``, tile testbench run ``test=rates``
     - passes in both testbenches
   * - 2
     - Behind an egress stall, 38-byte records
       ``1234,2024-01-01T00:00:00.123456Z,5678`` formed a group of two numbers
       and a timestamp over bytes 30 to 66, three words against a two-word
       history, so a value was built from wrong bytes with no flag. A long
       skip column between two numeric columns did the same.
     - serious
     - A group closes before any field that is not inside the two words
       holding its first field. Each field carries its word index, and the
       history advances with dispatch.
     - engine and tile testbench runs ``test=groups``, with and without an
       egress stall
     - passes in both testbenches, with and without the stall
   * - 3
     - A word of 16 one-digit fields issues over 6 cycles at ``LANES`` = 3,
       so its last value left in cycle 19 to 22 of a 17-cycle budget, and
       counting from the engine's ingress port added 4 to 6 cycles more.
     - serious
     - The 18 cycles were counted from ingress acceptance to egress valid,
       with a fixed path of 13 cycles, and the packer sends a beat when no
       value for it is in flight. Architecture change 8 later moved the
       count to the tile's ports.
     - latency assertion in every testbench run without backpressure,
       ``test=dense`` in both testbenches
     - tile testbench passes at 18 cycles. Engine testbench fails in two
       runs (see above).
   * - 4
     - A data beat left the splitter in cycles n-1 and n, and the decoder saw
       the splitter empty and a stale ``cfg_idle`` in cycles n+1 and n+2. It
       wrote the schema, and the beat's fields were typed by the new schema.
     - serious
     - The decoder samples ``cfg_idle`` only after the data before the packet
       has had the whole forward and return round trip.
     - engine testbench run ``test=config`` (a packet after data at gaps of
       0 to 6 cycles)
     - every slot is right in the engine run with ``+diagnose``, which fails
       only on 3 slots at 24 cycles against 23 (open case 4). The tile
       testbench's run passes but has no decoder.
   * - 5
     - With ``egress0_tready`` held low, tile 0 stayed busy and its packet held
       the single decoder. A packet for tile 2 on channel 1 then waited
       without bound, and tiles 2 and 3 stopped although egress 1 was free.
     - serious
     - Each channel waits on its own. The shared ``cfg_`` bus is granted in
       round-robin order only among channels whose tile is idle.
     - engine testbench run ``test=config_stall``
     - passes
   * - 6
     - A schema whose last column is skip, or a record of 70 columns, never set
       end of record. A stream whose last beat gave no value never raised
       egress ``tlast``, so the next stream ran into it.
     - serious
     - A marker slot ends such a record. ``tlast`` is set on the beat that
       closes the stream, which may hold only a marker, or no valid slot
       after architecture change 6.
     - engine and tile testbench runs ``test=basic``
     - tile testbench passes. Every slot of the engine run is right with
       ``+diagnose``, which fails only on latency (open cases 2 and 4).
   * - 7
     - The tile lowered ``in_ready`` in cycle m, the splitter saw it in cycle
       m+2, and the words sent in cycles m and m+1 overwrote a one-entry
       receiver. The egress side failed the same way when ``egress<k>_tready``
       fell.
     - serious
     - Both tile links use credits (architecture changes 1 and 2).
     - engine testbench run ``test=random``
     - passes
   * - 8
     - Tile 0 on 2-byte fields freed its buffer once every 10.7 cycles. With
       a single ``tready``, its beat waiting in the ingress register blocked
       tile 1, which fell to 0.6 fields per cycle. With 4 KB packets
       alternating, the engine gave 12.4 fields per cycle against 24.
     - serious
     - ``ingress<k>_space`` tells the source which tile can take a beat, and
       each tile's buffer covers the round trip of that signal.
     - engine testbench runs ``test=mismatch`` and ``test=workload`` with
       packet-interleaved sources
     - both pass: workload at 24.004 fields per cycle, and mismatch with
       every tile whose fields allow it at 3.0 or more. The tile
       testbench's run passes.
   * - 9
     - East of column 3 all four egress channels cross (about 2,450 wires),
       and 2,448 egress pins on a spine end of 80 um filled 84% of the M4 and
       M6 tracks.
     - serious
     - The spine is sized from the busiest cut, with end pins on M2, M4 and
       M6 at every second track and a cell keep-out behind them. It is 111.8
       um tall for the built tile (the specification, section Spine height).
     - top global route, with the congestion at the spine ends recorded in
       runs/
     - passes at engine-route-4: the detailed route has no violation, after
       engine-route-1 overflowed 312,767 tracks because the placement pulled
       each egress slice's input gates to the east end (runs/).
   * - 10
     - With no vias over the lanes and extractor, a via-free M6 span of 43 um
       at 2.9 to 4.3 uA/um² dropped 4.8 to 7.1 mV (0.7% to 1.0%) at workload
       power. The tile's IR run, fed on every M6 strap, missed it, and so did
       the top's.
     - serious
     - M7 straps and M7-to-M6 vias at a pitch of at most 20 um over the whole
       tile, and the tile's IR run fed at those via positions.
     - tile IR run fed at the via positions, top IR run fed at the bumps
     - tile: part of the full sign-off run, see runs/. Top: planned.
   * - 11
     - The tiles are identical and have no index port, so a write on a shared
       valid reached all eight.
     - minor
     - One ``cfg_valid`` per tile, with address and data shared.
     - engine testbench run ``test=config`` (the other seven tiles keep their
       settings)
     - every slot of every tile is right in the engine run with
       ``+diagnose``, which fails only on latency (open case 4).
   * - 12
     - With tiles of 86 um in an outline of 370 um, column 3 covered one bump
       column against two for the others.
     - minor
     - Tile columns on a 100 um pitch. Architecture change 12 replaced this
       with a pitch of the tile width plus 12 um.
     - top IR run, with the drop of each tile's region
     - planned. Column 3 now lies under two bump columns against three for
       the others (open case 8).
   * - 13
     - The planned register slices, splitters and receivers came to 13,000 to
       16,000 flops against an estimate of 16,000 cells for the top.
     - minor
     - The top's count is taken at the first synthesis and replaces the
       estimate, and the top keeps only the registers that timing or flow
       control need.
     - first top synthesis
     - done. 43,321 cells with 16,820 flops (engine-place-3), over the limit
       setting of 32,000 (open case 5).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 18 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A full setup takes five configuration beats. The decoder closed tile
       0's splitter, ``space[0]`` fell, the source withheld beat 2, and the
       packet never completed.
     - serious
     - ``space`` never falls because a packet waits, and configuration beats
       obey ``space`` like data beats (architecture change 5).
     - engine testbench run ``test=config`` (a five-beat packet)
     - the packet goes through and every later slot is right in the engine
       run with ``+diagnose``, which fails only on latency (open case 4).
   * - 2
     - Fixed-point scaling could overflow 64 bits with no malformed flag
       (9999 at scale 15 is 9.999e18), and whether 1.239 at scale 2 was
       truncated, rounded or malformed was open.
     - serious
     - A result outside the signed 64-bit range is malformed with value 0,
       and so is a number with more fraction digits than the scale.
     - engine and tile testbench runs ``test=overflow``
     - passes in both testbenches
   * - 3
     - The port delays were set against ``clk`` with no latency for the
       outside registers. Egress then had to be valid 417 ps after the edge
       at the ``clk`` pin, while the egress registers are clocked about 550 ps
       after it.
     - serious
     - Sign-off counts the port budgets from the mean clock arrival at the
       port registers, so they are met relative to those registers' clock.
       The integration notes hand over the requirement that the neighbouring
       registers be clocked at that arrival.
     - timing runs in both modes at both levels
     - tile: setup and hold met in both modes in the sign-off slack check of
       tile-route-2, and the full sign-off run is in runs/. The port-register
       skew check gave no verdict there. Top: no clock tree yet.
   * - 4
     - The 18-cycle budget ignored fields queued ahead in the same beat. 32
       one-digit fields in one beat gave 22 to 23 cycles.
     - serious
     - The latency pacing holds beats back at ingress so that the work queued
       ahead of a beat stays bounded (architecture change 4). The fields of
       the beat itself follow the rule of architecture change 10, and a beat
       of 32 one-digit fields is allowed 23 cycles at the tile (open case 1).
     - ``test=dense`` in both testbenches, with the latency assertion
     - tile testbench passes. The engine run passes, at 26 cycles worst
       against 23 plus the beats' allowance.
   * - 5
     - By the first plan's own rules the top's buffers came to about 31,600
       flops, which alone used up the top's cell limit.
     - serious
     - The beat buffers moved into the tiles, and the top keeps receivers of
       two entries per tile with credits and one-entry register slices
       (architecture changes 1 to 3).
     - first top synthesis
     - done. 16,820 flops in 43,321 cells (engine-place-3), over the limit
       setting of 32,000 (open case 5).

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 24 8 18 20

   * - no.
     - change
     - motivating case
     - severity
     - covered by
     - status
   * - 1
     - The ``in_`` link carries a whole 64-byte beat with credits in place of
       32-byte words with ready. The tile holds ``IN_DEPTH`` = 4 beats and
       splits each into two words, and the top's splitters are removed.
     - second review case 5, first review finding 7
     - serious
     - engine testbench runs ``test=random`` and ``test=workload``, the
       tile's FIFO overflow assertion in every testbench run, first top
       synthesis
     - the runs pass. The top synthesizes over its limit (open case 5).
   * - 2
     - The ``out_`` link uses credits, and the top keeps a receiver of
       ``RX_DEPTH`` = 2 beats per tile.
     - finding 7, case 5
     - serious
     - engine testbench runs ``test=random`` and ``test=config_stall``
     - pass
   * - 3
     - The ingress and egress registers at the pins are one-entry register
       slices.
     - case 5
     - serious
     - engine testbench run ``test=workload`` (rate), first top synthesis
     - workload passes at 24.004. The top synthesizes over its limit.
   * - 4
     - The latency pacing charges each accepted data beat max(2, n /
       ``LANES``) cycles, counted in fractions of a cycle, plus 1 on a TLAST
       beat, and holds ``space`` low while the tile's work count is above a
       threshold (two cycles at first, three after change 9).
     - case 4
     - serious
     - engine testbench runs ``test=dense`` and ``test=workload``
     - both pass (dense at 26 cycles worst within its allowance).
   * - 5
     - ``space`` never falls because a configuration packet waits.
       Configuration beats obey ``space`` and take no credit.
     - case 1
     - serious
     - engine testbench run ``test=config``
     - passes its value checks with ``+diagnose``, and fails only on
       latency (open case 4).
   * - 6
     - A stream whose last slot has already left, or which gives no slot,
       ends with an egress beat that has no valid slot and ``tlast`` = 1.
     - finding 6, and beats that leave before the stream end is known
     - serious
     - engine and tile testbench runs ``test=basic`` (a TLAST beat with no
       valid byte, an empty stream)
     - tile testbench passes. Every slot of the engine run is right with
       ``+diagnose``, which fails only on latency (open cases 2 and 4).
   * - 7
     - One link data register per column drives ``in_data``, ``in_count`` and
       ``in_last`` of both tiles, and each tile has its own ``in_valid``.
     - A register per tile came to 8 × 521 = 4,168 flops in a top whose
       registers alone fill more than half its cell limit, while a channel carries at
       most one beat per cycle. Sharing saves 2,080 flops.
     - minor
     - every engine testbench run, with both tiles of a channel in
       ``test=mismatch`` and ``test=workload``, first top synthesis
     - workload and mismatch pass.
   * - 8
     - The latency bound of 18 cycles is counted at the tile's ports, and the
       engine's ports get 23. The front was shortened from seven cycles to
       five, so the first slot of a beat leaves 9 cycles after ``in_valid``.
     - Counted at the engine's ports, the top's four registers left the tile
       14 cycles. The workload run missed 18 at the engine's ports with 20 to
       23 cycles, and the tile's first slots left 13 cycles after
       ``in_valid``.
     - serious
     - latency assertion in every testbench run without backpressure, at 18
       in the tile testbench and 23 in the engine testbench
     - tile testbench passes. Engine testbench fails in two runs (open case
       4).
   * - 9
     - The pacing threshold is three cycles of work, not two.
     - The boundary count reaches the work count two cycles after acceptance
       and ``space`` answers one cycle later, so at two cycles the lanes ran
       dry. The engine workload run gave 23.942 fields per cycle, and the
       rates run missed on tile 6 at 2.953. At three cycles they gave 24.012
       and passed, and 0, 1 and 4 cycles gave less.
     - serious
     - engine testbench runs ``test=workload`` and ``test=rates``
     - pass
   * - 10
     - A beat that needs more than six dispatch cycles at the tile's rates is
       allowed one cycle more for each further dispatch cycle, and this is
       listed as a miss against the requirement.
     - A beat of 32 one-digit fields needs 11 dispatch cycles, so its last
       field cannot leave before cycle 19 at the tile whatever the pacing
       does. It is allowed 23.
     - serious
     - ``test=dense`` in both testbenches, with the allowance computed per
       beat from the expected records
     - both testbenches pass.
   * - 11
     - The tile registers ``rst_n`` at its pin, and the minimum reset pulse
       is derived again (3 cycles at least, 8 specified).
     - The reset net ran from the top's reset register straight to every
       flop of the tile, against the rule that every tile input is
       registered at its pin.
     - minor
     - ``test=reset`` in both testbenches at 8 cycles
     - both testbenches pass.
   * - 12
     - The tile columns stand on a pitch of the tile width plus 12 um, and the
       outline follows from the tile's abstract.
     - The tile came out at 132.3 by 132.8 um (tile-place-2), which a pitch
       of 100 um cannot hold.
     - serious
     - top floorplan and placement, top IR run
     - placed (engine-place-4), 582.1 by 380.2 um with 96 bumps. IR run
       planned.
   * - 13
     - ``tkeep`` is contiguous from byte 0 on every beat, configuration beats
       included, so only the last write of a beat can be cut.
     - A configuration beat with a hole in ``tkeep`` (ffffffff70ffffff)
       stopped ``ingress0_tready`` for good in the engine testbench, because
       the decoder counts a beat's writes from its byte count.
     - serious
     - engine testbench run ``test=config``, whose five-beat packet ends in a
       cut write
     - passes its value checks with ``+diagnose``, and fails only on
       latency (open case 4).
   * - 14
     - A register stage of one beat on each egress channel, halfway along the
       spine, returns the tiles' ``out_`` credits, and the egress register
       loads from it in the cycle that it hands a beat over.
     - Each egress channel crossed 280 to 450 um of spine in one cycle once
       the receivers stayed at their columns, and missed by 308.8 ps at
       global route (engine-route-2). A first form with two offers in flight
       made the credit loop five cycles and dropped a tile to 2.917 fields
       per cycle.
     - serious
     - every engine testbench run; top global route, detailed route and
       sign-off slack
     - the same ten runs pass, one cycle later at the ports; the top routes
       with no violation and passes sign-off setup (engine-signoff-2)

Open cases
----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 18 20

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - A beat that needs more than six dispatch cycles cannot meet 18 cycles
       at ``LANES`` = 3, because its own fields issue at the tile's rates. A
       beat of 32 one-digit fields needs 11 and is allowed 23 cycles, and a
       beat of 64 empty fields needs 22 and is allowed 34.
     - serious
     - None. The allowance of architecture change 10 states what such beats
       give, and it is a miss against the requirement.
     - ``test=dense`` in both testbenches
     - miss, stated. The tile testbench passes with the allowance.
   * - 2
     - The pacing charge counts boundaries only, while the date unit takes one
       field per cycle. A beat of five dates is charged 2 cycles and takes 5,
       so a stream of dates can fill the tile's input FIFO and delay the
       beats behind it past the bound.
     - serious
     - None yet.
     - engine testbench run ``test=basic``, whose tile 2 gets beats of four
       and five date fields
     - fails at 28 cycles
   * - 3
     - The pacing adds a beat's boundaries above the floor two cycles after
       the beat is accepted, and ``space`` can stay high meanwhile. Up to two
       more beats for the same tile can then be accepted behind a dense beat
       before its work is counted, and they wait behind more than three
       cycles of work.
     - serious
     - ``space`` is now low in the cycle after each accepted data beat, and
       in the next cycle too when a 16-byte quarter of the beat holds four
       or more boundaries.
     - engine testbench run ``test=dense``
     - passes (26 cycles worst, within the allowance)
   * - 4
     - The engine testbench missed its bound (then 22 cycles) in five runs. Traced cycle by
       cycle, the causes were a five-cycle ``out_`` credit loop and the two
       cycles in which the pacing cannot see an accepted beat. In ``basic``
       (29 cycles with the egress stage) beats of four or five date fields are charged two cycles
       and take four or five (open case 2). In ``config`` (24 cycles, one
       over) a beat waits two cycles within the pacing threshold, two for an
       ``out_`` credit after part-filled beats closed by age, and one at the
       egress arbiter, which the engine testbench counts although the
       specification treats it as backpressure.
     - serious
     - The ``out_`` credit now comes from the egress register (four-cycle
       loop), and ``space`` covers the blind cycles. ``basic`` and ``config``
       remain.
     - latency assertion in the engine testbench
     - fails in ``basic`` and ``config``, passes in the other ten runs
   * - 5
     - The top synthesizes to 47,257 cells (engine-route-3) against the limit
       setting of 32,000, inside the size check's 48,000. Its registers
       alone are 19,264 flops, fixed by the receivers, the link registers,
       the register slices and the egress stages.
     - serious
     - None yet. The boundary counters and the egress arbiters' selects are
       the logic that could be reduced.
     - top synthesis
     - fails
   * - 6
     - After the trial global route of engine-place-2, the worst path ran
       from the egress arbiters of columns 0 and 1 to the egress register at
       the east pins, at -82.8 ps.
     - serious
     - A register stage halfway along the spine on every egress channel,
       which also returns the ``out_`` credits, and a placement that keeps
       the receivers at their columns.
     - top global route and timing
     - engine-route-4 routes with no router violation and meets setup
       (+14.6 ps at SS) and hold (+2.0 ps at FF) after extraction. Sign-off
       has not run on the top.
   * - 7
     - The ``out_`` credit loop was 5 cycles, so two receiver entries carried
       at most 0.4 beats per cycle from a tile against 0.375 at full rate with
       full beats. Beats that leave part full need more.
     - minor
     - The egress register now returns the credit, so the loop is 4 cycles
       and carries 0.5 beats per cycle.
     - engine testbench run ``test=workload`` (full beats)
     - workload passes. No run has part-full beats at full rate.
   * - 8
     - On the 577.4 um outline of engine-place-3 the tiles of column 3 lay
       under two bump columns (6 bumps) and the others under three (9 bumps),
       because the bump column at x = 575 um ended outside the die.
     - minor
     - The outline of engine-place-4 (582.1 um, for the 133.5 um tile) holds
       that column, so every tile has 9 bumps.
     - top IR run, with the drop of each tile's region
     - planned
   * - 9
     - The top's floorplan (engine-place-3) was made from the abstract of
       tile-place-2, 132.3 by 132.8 um. The routed tile of tile-route-2 is
       133.5 by 134.2 um, so it does not fit the top's placement.
     - serious
     - The top was floorplanned again from the abstract of the placed tile of
       the same netlist and die as tile-route-2 (engine-place-4, 582.1 by
       380.2 um). The timing views still come from the placed tile.
     - top floorplan
     - placed again (engine-place-4, +12.8 ps at SS with ideal clocks)
   * - 10
     - The tile testbench's workload run gives 2.999 fields per cycle
       against the tile's goal of 3.0. The testbench paces its input at two
       cycles of queued work, one less than the top. Tried once at three
       cycles, the workload gave 3.005, and ``basic`` and ``config`` then
       missed 18 cycles at the tile (21 and 19), the same runs that miss 23
       at the engine.
     - minor
     - None. The pacing would need to charge date fields (open case 2).
     - tile testbench run ``test=workload``
     - 2.999. The goals check of tile-signoff-1 and tile-signoff-2 fails on
       it, listed in signoff/pending.
   * - 11
     - Timed flat once, from both routed netlists with their extracted
       parasitics, the routed top shows three paths from idle scan inputs to
       the tiles' first scan flops over the functional one-period bound, the
       worst ``scan_in[25]`` into ``u_tile6`` at -26.2 ps. Timing at the
       tile's pins ends these paths at the pin and cannot see them.
     - minor
     - None yet. The paths carry no data in mode ``func``; a bound on them in
       the constraints needs its reason and the flat timing as a script of
       the project's own.
     - flat timing across the hierarchy (not yet a script of the project's
       own)
     - fails, run once outside the flow
