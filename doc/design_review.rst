CSV parse engine design review
==============================

The plan was reviewed twice by reading it against the requirements. The first
review (findings 1 to 13) came before any design work, and the second review
(cases 1 to 5) read the plan after those fixes. Nothing was run in either
review. The architecture changes that followed have rows of their own, with
the case that led to each. Changes 7 to 18 were made while the design was
built, and changes 19 to 31 for the latency and rate cases of releases 1.3
to 1.6. A later review of the changes made while building read the documents
for the pacing, the credit loops, the egress stage, the full-first arbiter
and the spine's power grid, with nothing run, and its findings have a
section of their own. Otherwise only the runs named in their rows check
these changes. The open cases were found while the design was specified,
built and run.

The status column gives the state as of the run named in each row. The rows
of the first changes give the engine and tile testbenches on commit c6e51c4,
where every run of both testbenches passed, twelve runs at each level, with
the latency assertion in every run without egress backpressure, and the
engine's workload run gave 24.005 fields per cycle and the tile's 3.000. The
RTL of release 1.6 is that of commit dc55b2e: in its release run, release-11,
the sign-off command's bench check passed 15 of 15 runs at the tile and 16 of
16 at the engine, and both levels of release 1.6 are signed off there. Release
1.5, signed off in release-10, had the RTL of commit ff3a7b3. Coverage is measured at both levels in CI, and the tile's full
sign-off run (tile-signoff-3) gave 100% of lines and branches. Layout runs are
named as in runs/. The top's latest layout, engine-route-7, is built on the
rebuilt tile of tile-signoff-3.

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
     - passes in every run of both testbenches. The engine's ``workload``,
       ``rates`` and ``config`` runs reach the bound of 23 cycles exactly
       (open case 23).
   * - 4
     - A data beat left the splitter in cycles n-1 and n, and the decoder saw
       the splitter empty and a stale ``cfg_idle`` in cycles n+1 and n+2. It
       wrote the schema, and the beat's fields were typed by the new schema.
     - serious
     - The decoder samples ``cfg_idle`` only after the data before the packet
       has had the whole forward and return round trip.
     - engine testbench run ``test=config`` (a packet after data at gaps of
       0 to 6 cycles)
     - passes, at 23 cycles worst. The tile testbench's run passes but has
       no decoder.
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
     - passes in both testbenches. The engine run's worst is 24 cycles, on
       beat 97 of tile 0 within its allowance.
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
     - both pass: workload at 24.005 fields per cycle, and mismatch with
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
     - passes. The detailed route has no violation in engine-route-4,
       engine-route-6 and engine-route-7, after engine-route-1
       overflowed 312,767 tracks because the placement pulled each egress
       slice's input gates to the east end (runs/).
   * - 10
     - With no vias over the lanes and extractor, a via-free M6 span of 43 um
       at 2.9 to 4.3 uA/um² dropped 4.8 to 7.1 mV (0.7% to 1.0%) at workload
       power. The tile's IR run, fed on every M6 strap, missed it, and so did
       the top's.
     - serious
     - M7 straps and M7-to-M6 vias at a pitch of at most 20 um over the whole
       tile, and the tile's IR run fed at those via positions.
     - tile IR run fed at the via positions, top IR run fed at the bumps
     - tile: 0.47% fed at the top's M7 vias (tile-signoff-3), after the
       grid change of open case 16. Top: fails (open case 17).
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
     - every tile lies under three bump columns (open case 8). The top's IR
       run fails for the spine's grid (open case 17), and the drop was not
       judged tile by tile.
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
     - passes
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
     - tile: setup, hold and the port-register skew (8.0 ps at SS) pass in
       tile-signoff-3. Top: setup and hold pass in both modes at SS, TT and
       FF in the sign-off slack check of engine-route-6. On engine-route-7 the project's flat timing passes at SS and FF in both
       modes, and its sign-off run has not finished.
   * - 4
     - The 18-cycle budget ignored fields queued ahead in the same beat. 32
       one-digit fields in one beat gave 22 to 23 cycles.
     - serious
     - The latency pacing holds beats back at ingress so that the work queued
       ahead of a beat stays bounded (architecture change 4). The fields of
       the beat itself follow the rule of architecture change 10, and a beat
       of 32 one-digit fields is allowed 23 cycles at the tile (open case 1).
     - ``test=dense`` in both testbenches, with the latency assertion
     - both testbenches pass. The engine run passes at 27 cycles worst,
       within the beats' allowance.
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
     - workload passes at 24.005. The top synthesizes over its limit.
   * - 4
     - The latency pacing charges each accepted data beat max(2, n /
       ``LANES``) cycles, counted in fractions of a cycle, plus 1 on a TLAST
       beat, and holds ``space`` low while the tile's work count is above a
       threshold (two cycles at first, three after change 9).
     - case 4
     - serious
     - engine testbench runs ``test=dense`` and ``test=workload``
     - both pass (dense at 27 cycles worst within its allowance). Changes
       15 and 16 extend the charge.
   * - 5
     - ``space`` never falls because a configuration packet waits.
       Configuration beats obey ``space`` and take no credit.
     - case 1
     - serious
     - engine testbench run ``test=config``
     - passes
   * - 6
     - A stream whose last slot has already left, or which gives no slot,
       ends with an egress beat that has no valid slot and ``tlast`` = 1.
     - finding 6, and beats that leave before the stream end is known
     - serious
     - engine and tile testbench runs ``test=basic`` (a TLAST beat with no
       valid byte, an empty stream)
     - passes in both testbenches. The engine run's worst is 24 cycles, on
       beat 97 of tile 0 within its allowance.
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
     - The design's latency bound of 18 cycles is counted at the tile's
       ports, and the engine's ports get 23. The front was shortened from
       seven cycles to five, so the first slot of a beat leaves 9 cycles
       after ``in_valid``. The requirement's 18 cycles stay at the engine's
       ports, where the design misses them (open case 27).
     - Counted at the engine's ports, the top's four registers left the tile
       14 cycles. The workload run missed 18 at the engine's ports with 20 to
       23 cycles, and the tile's first slots left 13 cycles after
       ``in_valid``.
     - serious
     - latency assertion in every testbench run without backpressure, at 18
       in the tile testbench and 23 in the engine testbench
     - every run of both testbenches passes the design's bounds. The
       requirement at the engine's ports is missed (open case 27).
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
     - 583.1 by 380.2 um with 96 bumps on the rebuilt tile (layout of
       engine-route-7). The top's IR run fails (open case 17).
   * - 13
     - ``tkeep`` is contiguous from byte 0 on every beat, configuration beats
       included, so only the last write of a beat can be cut.
     - A configuration beat with a hole in ``tkeep`` (ffffffff70ffffff)
       stopped ``ingress0_tready`` for good in the engine testbench, because
       the decoder counts a beat's writes from its byte count.
     - serious
     - engine testbench run ``test=config``, whose five-beat packet ends in a
       cut write
     - passes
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
     - every engine run passes, one cycle later at the ports. The top routes
       with no violation and passes the sign-off slack, electrical and
       routing checks (engine-route-6).
   * - 15
     - On a tile whose schema has been written with a date or timestamp type
       since reset, the pacing charges one cycle for each field of
       ``DATE_MIN_BYTES`` = 10 bytes or more that ends in the beat, when that
       is more than the lanes' share. Other tiles are charged as before.
     - The date unit takes one field a cycle, while the pacing counted
       boundaries only (open case 2). Charged for long fields on every tile,
       the rates run fell to 2.623 and 2.667 fields per cycle on tiles 2 and
       6 in a trial, so the charge applies only to tiles with a date column.
     - serious
     - engine testbench runs ``test=basic`` (beats of four and five date
       fields) and ``test=rates``. The tile testbench paces its input by the
       same charge.
     - both pass. Basic gives 24 cycles worst, within the beat's allowance,
       against 29 before. The charge has known weaknesses (open cases 19
       to 21).
   * - 16
     - A TLAST beat is charged 2 cycles more, in place of 1.
     - A stream of one TLAST beat with 9 or 10 short fields gives two egress
       beats, which take 4 cycles of the ``out_`` credit loop, and was
       charged 4 cycles. At exactly the loop's rate every cycle lost at the
       egress arbiter queued the next stream's beats in the tile, and the
       ``groups`` run missed at 24 cycles (open case 14).
     - serious
     - engine testbench run ``test=groups``
     - passes at 20 cycles. With 1 cycle on TLAST and change 17, groups
       failed again at 24, so both changes are needed. Tiny streams are
       over-charged (open case 22).
   * - 17
     - When both tiles of a column offer a beat, the egress arbiter lets a
       full beat go before one that is not full, and takes turns otherwise.
     - A tile whose beats leave full can run at the edge of its ``out_``
       loop, and a cycle that it lost to the other tile's part-filled beat
       delayed its credit and every beat behind it. The engine runs
       ``basic`` (tile 6, beat 27) and ``config`` (tile 1, beat 85) missed
       at 24 cycles this way.
     - serious
     - engine testbench runs ``test=basic``, ``test=config`` and
       ``test=groups``
     - all pass. The order between the two tiles stays free. A part-filled
       beat can now wait up to ``RX_DEPTH`` cycles behind the other tile's
       full beats (open case 23).
   * - 18
     - One scan swap script and one scan stitch script serve both levels,
       with the number of chains, the first port, the pin edge and the
       passes as settings. The top's own flops form chains 32 to 39, and the
       two flops of the reset synchronizer stand next to each other on one
       chain.
     - The top's flow had no scan step, so its 19,264 flops were on no chain
       and ``scan_out[39:32]`` were tied low (open case 12). A first
       synchronizer stage must feed its second stage and nothing else.
     - serious
     - scan shift simulation of the final netlists at both levels, with its
       count of the netlist's flops
     - every one of the 40 chains passes on the final netlist of engine-route-7, with all 118,820 flops on chains of measured
       length

   * - 19
     - In the second cycle after an accept, ``space`` counts the whole charge
       of the beat in the ingress register, in place of a hold for a 16-byte
       quarter of four or more boundary bytes.
     - ``paced_latency`` and ``paced_date_latency``: a beat let in before the
       charge of the one ahead was counted waited behind more than three
       cycles of work, 20 against 18 cycles at the tile (pacing-trials-1,
       attempt 1).
     - serious
     - latency cases ``paced_latency``, ``paced_plain_latency`` and
       ``paced_date_latency`` in ``make latency_cases`` and in the sign-off
       testbench runs
     - ``paced_latency`` gives 17 against 18 at the tile and 22 against 23 at
       the engine on commit e1aa3da (``make latency_cases``, RTL of release
       1.5).
   * - 20
     - A TLAST beat is charged 3 cycles more, in place of 2.
     - ``beat_latency``: the back holds dispatch for up to 2 cycles at a
       stream end and the last group issues alone, so streams of 15 integers
       and 7 fields took 10 cycles against the 9 charged, and the wait grew
       with every stream, 37 against 18 at the tile (pacing-trials-1,
       attempt 3).
     - serious
     - latency cases ``beat_latency`` and ``beat_gap_latency``; row 7 of the
       review of the pacing ECO for the rate of short streams
     - ``beat_latency`` gives 15 against 18 at the tile and 20 against 23 at
       the engine on commit e1aa3da. The charge lowers the rate of short
       streams, which stays open as row 7 of the review of the pacing ECO.
   * - 21
     - A date or timestamp field of fewer than 10 bytes goes to a lane, which
       flags it malformed, and its slot keeps its type.
     - ``short_date_latency``: the date unit took a cycle for each such field
       while the pacing charged it as a boundary, and beats of empty dates
       reached 366 cycles against 76 (pacing-trials-1, attempts 4 and 6).
     - serious
     - latency cases ``short_date_latency`` and ``mixed_date_latency``;
       ``make mutant_premises`` for the lane request types that the proof of
       engine mutant 1 assumes
     - ``short_date_latency`` gives 32 against 34 at the tile and 37 against
       39 at the engine, and ``mixed_date_latency`` 25 against 27 and 30
       against 32, on commit e1aa3da.
   * - 22
     - A tile with more than 2 cycles of work lowers ``space`` for one cycle
       when the other tile of its channel has just taken a beat with no work
       queued ahead of it.
     - Four tile-cycles of the engine workload in which a tile's lanes ran
       dry, because the tile whose beats came second on its channel got a
       beat every three cycles (pacing-trials-3).
     - minor
     - engine testbench run ``test=workload`` and the engine's sign-off
       testbench runs, ``test=mismatch`` among them
     - no short tile-cycle in the engine workload and 16 of 16 engine runs
       passed at the change (pacing-trials-3). The workload gives 24.000000
       fields per cycle on the RTL of release 1.5 (latency-sweep-2). Row 3 of
       the review of the pacing ECO, a lane request left out every 5 cycles
       for beats of 7 and 15 fields, is open.
   * - 23
     - The extractor's history moves two words in one cycle when the next
       group starts in the first stored word.
     - ``split_group_latency``: a beat whose upper word's fields joined a
       group begun in its lower word left dispatch a cycle without a group,
       so the beat took a cycle more than its charge, 42 against 18 cycles
       at the tile (latency-cases-3).
     - serious
     - latency cases ``split_group_latency``, ``record_burst_latency`` and
       ``random_numeric_latency``
     - ``split_group_latency`` gives 16 against 18 at the tile and 21
       against 23 at the engine on commit e1aa3da.
   * - 24
     - The top's receiver holds three beats for each tile (``RX_DEPTH`` = 3),
       and the packer closes a part-filled beat while fields are in flight
       behind it only when two ``out_`` credits are free.
     - Open case 26: two entries on the loop of 4 cycles carried only the
       lanes' 3 slots a cycle once half the beats left part filled, and
       ``marker_burst_latency`` missed by one cycle (loop-trials-1).
     - serious
     - latency cases ``marker_burst_latency`` and ``record_burst_latency``
       in the sign-off testbench runs behind ``basic``; engine testbench run
       ``test=full_first``, reworked for any receiver depth
     - ``marker_burst_latency`` meets its bound in simulation (20 against 20
       at the tile, 25 against 25 at the engine). About 4,900 flops more in
       the top.
   * - 25
     - The cycle stamp and the slot stamps are 6 bits wide.
     - Open case 28: a slot that reached the packer 32 cycles after its
       beat looked young again and its part-filled beat was held.
     - serious
     - the sign-off testbenches, and the random mixes of latency-sweep-1
     - a slot now has to wait 64 cycles for the stamp to wrap.
   * - 26
     - The pacing charges a long field right after another a dispatch cycle
       of its own. The link takes 3p - d from its room, so that a beat with
       such a pair needs no cycle of its own for ``space``.
     - Row 1 of the review of the pacing ECO: records of four dates and ten
       integers were charged less than dispatch took, and the wait grew beat
       by beat.
     - high
     - latency case ``date_run_latency`` in the sign-off testbench runs
       behind ``config``; engine case ``timestamp_skip_rate``, which asserts
       32 bytes a cycle, in the runs behind ``overflow``
     - ``date_run_latency`` gives 16 against 18 at the tile and 21 against
       23 at the engine, and ``timestamp_skip_rate`` 32 bytes a cycle
       (latency-sweep-2).
   * - 27
     - The top counts only boundary bytes outside quotes. The pins mark
       both tiles' delimiter, line-end and quote bytes and take the quote
       parity within 4-byte groups, the ingress register loads the marks of
       the beat's tile, and the slice adds the earlier groups' parity and
       the tile's state at the end of its previous beat.
     - Row 2 of the review of the pacing ECO: a date whose quotes hold a
       delimiter looked like two short pieces and was not charged to the
       date unit. Release 1.4 charged every pair of quote bytes as a date in
       its place, which cut a tile with a date column to one quoted field a
       cycle.
     - high
     - latency case ``quoted_date_latency`` in the sign-off testbench runs
       behind ``config``; engine case ``quoted_date_tile_rate``, which
       asserts 2.9 fields a cycle, in the runs behind ``groups``
     - ``quoted_date_latency`` gives 16 against 18 at the tile and 21
       against 23 at the engine, and ``quoted_date_tile_rate`` 3 fields a
       cycle (latency-sweep-2). About 3,300 cells more in the top.
   * - 28
     - A part-filled beat takes the last ``out_`` credit while fields are in
       flight when the next group entered the tile at least 4 cycles, the
       ``out_`` loop, after the beat's oldest slot.
     - Open case 30: a burst's last slots waited in a part-filled beat for a
       new beat's fields to fill it, because the last credit was kept for
       that beat.
     - serious
     - engine case ``burst_queue_latency``, in the sign-off testbench runs
       behind ``basic``
     - 17 against 18 at the tile and 22 against 23 at the engine, from 34
       and 39, and no run of the ``beats`` mixes over its bound
       (latency-sweep-2).
   * - 29
     - A tile lowers ``space`` for one cycle in the second cycle after the
       other tile's accept whenever its own work count is larger than the
       other tile's by more than the floor of the beat just taken. The
       compare is registered in the cycle of the accept.
     - Row 3 of the review of the pacing ECO: with beats of 7 fields on one
       tile of a channel and 15 on the other, the yield never acted and the
       lighter tile got 2.827 fields a cycle.
     - medium
     - engine case ``channel_mix_rate``, which asserts 2.9 fields a cycle
       on tiles 1 and 0, in the sign-off testbench runs behind ``overflow``
     - 3.017 fields a cycle on tile 0 and 2.987 on tile 1 (``make
       rate_cases``, latency-sweep-3). The compare loads the work count in
       the cone of ``space``, the top's worst path. The partner's beat is
       seen only by its floor, so a tile paced at its limit yielded a cycle
       it needed, and random short numeric records on every tile
       (``block_rate``) fell up to 27 fields behind 3 a cycle. Release 1.8
       adds one cycle of work to the partner's side of the compare:
       ``block_rate`` at most 7 fields behind over six seeds, and
       ``channel_mix_rate`` 3.000 on tile 1 and 2.996 on tile 0.
   * - 30
     - The field locator jumps over a run of skip columns in the head word,
       up to a line end, and in a cycle that takes a line end it passes the
       next record's run of skip columns from column 0. Both are judged from
       registers set a cycle ahead.
     - Row 5 of the review of the pacing ECO: beats of 62 skip fields and an
       integer took 16 locator cycles and left 24 cycles after their accept
       at the tile.
     - medium
     - latency cases ``sparse_latency``, ``skip_runs`` and ``record_pass`` in
       the sign-off testbench runs behind ``dense`` and ``rates``;
       ``skip_run_latency`` in ``make latency_cases``
     - ``sparse_latency`` gives 12 against 18 at the tile and 17 against 23
       at the engine, and ``record_pass`` 18 against 18 and 23 against 23.
       Records of an integer and 5 to 22 skip fields still miss, 24 against
       18 at the tile and 29 against 23 at the engine (``skip_run_latency``,
       latency-sweep-3), because a run behind a typed column is measured a
       cycle late and a run within 5 fields of the line end is not jumped.
       With changes 29 to 31 the tile synthesizes to 56,780 cells, 3,392
       more than in release 1.5 (layout-trials-1).
   * - 31
     - Each ``out_`` beat carries the due stamp of its first slot on the new
       tile port ``out_due``, the receivers keep it, and the egress arbiter
       orders each pair of the two tiles' entries by it when the later beat
       arrives, the beat due earlier by 3 or more first.
     - Open case 29: with both tiles of a channel loaded, late beats lost
       their cycles to the arbiter's order, and 24 of 30 random two-tile
       runs exceeded the bound.
     - moderate
     - latency case ``pair_latency`` in the sign-off testbench runs behind
       ``mismatch``; the ``pairs`` set of the latency sweep
     - 1 of 30 ``pairs`` runs over the bound, by 1 cycle (24 against 23),
       and 0 of 60 runs of the ``beats`` and of the ``fields`` sets
       (latency-sweep-3). ``pair_latency`` gives 23 against 23 at the
       engine. Six ``out_due`` pins on the tile's east half.

Open cases
----------

A case that is fixed keeps its row, with the run or test that shows the fix.
Cases 19 to 23 were found by reasoning about the pacing. Cases 20 and 23 have
had directed runs since. Cases 19, 21 and 22 charge a tile more than its work.
That holds beats at the port and can lower the rate, but it adds no wait
after a beat is accepted, so the latency cases do not measure them.

The directed latency cases run outside the sign-off testbench runs, from
``make latency_cases``, in both testbenches with every beat sent to tile 0 and
the other tile of its column idle. Their figures are from the run at commit
0106a37, on the RTL of commit 100d8fe.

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
     - ``test=dense`` in both testbenches, and the latency cases
       ``dense_latency`` and ``empty_latency``
     - miss, stated. Both testbenches pass with the allowance. Beats of 32
       one-digit fields give 22 cycles against 23 at the tile and 27 against
       28 at the engine, and beats of 64 empty fields exactly 34 and 39,
       alone and 32 back to back.
   * - 2
     - The pacing charge counted boundaries only, while the date unit takes
       one field per cycle. A beat of five dates was charged 2 cycles and
       took 5, so a stream of dates could fill the tile's input FIFO and
       delay the beats behind it past the bound.
     - serious
     - Architecture change 15 charges long fields on tiles with a date
       column.
     - engine testbench run ``test=basic``, whose tile 2 gets beats of four
       and five date fields
     - fixed. Passes at 24 cycles worst within the allowance, 29 before.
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
     - fixed. Passes at 27 cycles worst, within the allowance.
   * - 4
     - The engine testbench missed its bound (then 22 cycles) in five runs. Traced cycle by
       cycle, the causes were a five-cycle ``out_`` credit loop and the two
       cycles in which the pacing cannot see an accepted beat. Later
       ``basic`` missed on beats of date fields, and ``config`` by one cycle,
       after waits within the pacing threshold, for an ``out_`` credit and
       at the egress arbiter.
     - serious
     - The ``out_`` credit comes from the egress register (four-cycle loop),
       ``space`` covers the blind cycles, and architecture changes 15 to 17
       charge dates and stream ends and let full beats lead.
     - latency assertion in the engine testbench
     - fixed. Every engine run passes, ``config`` at 23 cycles (open case
       23).
   * - 5
     - The top synthesizes to 47,973 cells with 19,364 flops and 1,757 clock
       gates (engine-route-7) against the limit setting of 32,000,
       inside the size check's 48,000. Its flops are fixed by the receivers,
       the link registers, the register slices and the egress stages.
     - serious
     - None yet. The boundary counters and the egress arbiters' selects are
       the logic that could be reduced.
     - top synthesis
     - fails against the limit setting
   * - 6
     - After the trial global route of engine-place-2, the worst path ran
       from the egress arbiters of columns 0 and 1 to the egress register at
       the east pins, at -82.8 ps.
     - serious
     - A register stage halfway along the spine on every egress channel,
       which also returns the ``out_`` credits, and a placement that keeps
       the receivers at their columns.
     - top global route and timing, sign-off slack
     - fixed. Engine-route-6 passes the sign-off slack check in both modes
       at every corner (+22.0 ps setup at SS, +18.0 ps hold at FF).
   * - 7
     - The ``out_`` credit loop was 5 cycles, so two receiver entries carried
       at most 0.4 beats per cycle from a tile against 0.375 at full rate with
       full beats. Beats that leave part full need more.
     - minor
     - The egress register now returns the credit, so the loop is 4 cycles
       and carries 0.5 beats per cycle.
     - engine testbench runs ``test=workload`` (full beats) and
       ``test=groups`` (short streams that close part-filled beats)
     - fixed. Both pass, groups with the TLAST charge of architecture change
       16.
   * - 8
     - On the 577.4 um outline of engine-place-3 the tiles of column 3 lay
       under two bump columns (6 bumps) and the others under three (9 bumps),
       because the bump column at x = 575 um ended outside the die.
     - minor
     - The outline of engine-place-4 (582.1 um, for the 133.5 um tile) holds
       that column, and so does the 583.1 um outline of the rebuilt tile,
       so every tile has 9 bumps.
     - top IR run, with the drop of each tile's region
     - the bumps are fixed. The top's IR run fails (open case 17), and its
       drop was not judged tile by tile.
   * - 9
     - The top's floorplan (engine-place-3) was made from the abstract of
       tile-place-2, 132.3 by 132.8 um. The routed tile of tile-route-2 is
       133.5 by 134.2 um, so it does not fit the top's placement.
     - serious
     - The top is floorplanned from the abstract of the placed tile of the
       same netlist and die as the routed tile, and timed against the routed
       tile's views.
     - top floorplan
     - fixed. Engine-route-7 is built on the 133.758 by
       134.460 um tile of tile-signoff-3.
   * - 10
     - The tile testbench's workload run gave 2.999 fields per cycle
       against the tile's goal of 3.0, because the testbench paced its input
       at two cycles of queued work, one less than the top.
     - minor
     - The tile testbench paces its input by the top's rule, with three
       cycles of work, the date charge and 2 cycles on a TLAST beat.
     - tile testbench run ``test=workload``, sign-off goals check
     - fixed. 3.000, and the goals check passes (tile-signoff-3). No tile
       run goes over 18 cycles but ``dense``, ``mismatch`` and ``basic``,
       each within its beats' allowance.
   * - 11
     - Timed flat once, from both routed netlists with their extracted
       parasitics, the routed top of engine-route-4 showed three paths from
       idle scan inputs to the tiles' first scan flops over the functional
       one-period bound, the worst ``scan_in[25]`` into ``u_tile6`` at -26.2
       ps (flat-timing-1). Timing at the tile's pins ends these paths at the
       pin and cannot see them.
     - minor
     - No bound was added. The flat timing is now a script of the project's
       own (``make flat_timing``). The paths meet the period on the two
       layouts timed since the timing ECO stage was added, and which change
       removed the misses was not traced.
     - flat timing across the hierarchy, at SS and FF in both modes
     - fixed. Every corner and mode passes on engine-route-6 and on the
       engine-route-7 (+5.4 ps setup at SS, +3.5 ps hold at FF). The miss
       came back in release 1.1, -2.6 ps on ``scan_in[25]`` to tile 6. Its
       cause is that a tile view's setup arc at a ``scan_in`` pin is net of
       the tile's own clock insertion, which the bound without clock latency
       leaves out, so the ECO saw the path as met. The ECO now bounds the
       top's part at the tiles' pins to one period less the tile's 250 ps
       insertion budget (commit 34ce000, flat-scan-in-1), and release 1.2
       passes every run, the scan input paths by +87.8 ps at least.
   * - 12
     - The scan shift simulation of the routed top found chains 32 to 39
       returning no bit, with 19,264 flops on no chain. The top's flow had no
       scan swap or stitch step, and the RTL ties ``scan_out[39:32]`` low.
     - serious
     - Architecture change 18 swaps and stitches the top's flops into eight
       chains.
     - ``make scan_shift LEVEL=csv_engine``
     - fixed. All 40 chains pass (engine-route-7).
   * - 13
     - The packer latched its decision to close a part-filled beat while the
       beat waited for a free entry at the top. When a field came in flight
       meanwhile, the beat still left, against the leave rule of the
       interface specification (section Egress beats). The tile testbench's
       random run found it at seed 1 (a beat of 3 slots left at age 12)
       once it paced its input like the top.
     - serious
     - The rule is evaluated in the cycle in which the beat leaves, and the
       latched flag is removed (commit c6e51c4).
     - tile testbench run ``test=random``, which checks the leave rule on
       every beat
     - fixed. Passes at seeds 1 to 30.
   * - 14
     - The ``groups`` case gained short TLAST streams whose last group fills
       the open egress beat and spills into the next. Each gives two egress
       beats, and tile 0 offered about one egress beat per two cycles for
       some 50 cycles. Charged exactly the ``out_`` credit loop's rate, the
       beats queued in the tile and the engine run missed at 24 cycles
       (tile 0, beat 160). The committed RTL of the time failed the same way.
     - serious
     - Architecture change 16 charges 2 cycles on a TLAST beat.
     - engine testbench run ``test=groups``
     - fixed. Passes at 20 cycles.
   * - 15
     - The tree builder moved the clock mux from beside the clock pins to the
       middle of the spine. ``scan_clk`` is a plain net up to the mux in mode
       ``func``, so repair buffered its 480 um as data, and in mode
       ``shift`` the registers were clocked up to 887 ps after the pin at SS
       (engine-route-5), against the limit of 600 ps.
     - serious
     - The clock tree stage locks the mux where placement puts it, beside
       the pins, so that both clocks share one tree from its output.
     - clock tree stage, sign-off slack, the project's clock report
     - fixed. Registers at 451.8 to 565.7 ps in mode ``shift`` at SS
       (engine-route-6), and 548.7 ps latest by the clock report on the
       engine-route-7.
   * - 16
     - Fed only at the top's M7 vias, the tile's IR run read 0.815% on VDD
       and 0.810% on VSS against its share of 0.8%, under clock buffer
       clusters at the south edge. Their current ran up to 6.75 um of 0.12
       um M5 strap to the first VDD M6 strap (tile of tile-route-2, a run
       not recorded in runs/).
     - serious
     - The M6 straps are paired, VSS and VDD 0.36 um apart, so that each
       net has a strap near the south and north rows, and the M5 straps are
       0.312 um wide (commit 64e065e).
     - tile IR run fed at the top's M7 vias
     - fixed. 0.47% on VDD and VSS (tile-signoff-3).
   * - 17
     - Fed at the bumps, the top's IR run read 40.0% on VDD and 15.1% on VSS
       against its share of 1.6%, on the grid of commit 2516099 with the tile
       of tile-route-2. The drop is 200 to 280 mV at the spine's west end,
       where the spine's rails reach M7 only every 80 um and the westmost
       VDD strap has no via stack in the spine. The tool also draws each
       tile's current into a few nodes, which likely overstates the drop at
       the tiles.
     - serious
     - The spine's and the west strip's rails reach M8 through M3 straps
       every 5.04 um with via stacks, M9 is a dense mesh of 2 um straps,
       and each pad is four strips of the mesh, so a bump feeds the mesh
       directly (commits 0cd5a96 and ff29866; specification, section
       Power).
     - top IR run fed at the bumps
     - fixed in release 1.2, after a miss of the top's share in every
       earlier run. 37.5% and 16.6% on engine-route-7 (engine-signoff-4), 1.62% on VDD and 1.79% on VSS on
       engine-route-9, 1.76% and 1.82% on engine-route-15 (release 1.0), and
       1.70% and 1.61% on engine-route-17 (the run of commit 862dc5e), and
       1.72% on VDD and 1.50% on VSS in release 1.1 (commit 33a1c8c), at
       leaf buffers of the tree at the spine's ends. VSS now meets the
       share. At the ends the M8 and M9 mesh gives about 6 mV of the 12 mV
       on VDD and the stacks 1.2 to 1.4 mV (ir-split-1). Denser M8 and M3 straps
       and a lower placement density were tried and did not close it
       (engine-route-10, 11 and 13). The spine's rows now reach the west
       strip's straps and the tree's buffers stand midway between straps
       (engine-route-17). Without the tiles' current the same nodes read
       11.1 and 10.0 mV, so the miss is the top's own cells' drop. Every
       tile is inside 3% with both levels' drops at 1.25 times the workload
       power (2.26% at most). In release 1.2 (commit 3f8f560) 1 um M8
       straps fill the mesh's gaps (commit dafe6c3), and the run is fed over
       the whole of each pad's strips, which the bump covers, in place of
       one point a strip (commit 3447498). The top then reads 1.52% on VDD
       and 1.40% on VSS, and every tile 1.99% at most at 1.25 times the
       workload power (ir-split-2, release-4).
   * - 18
     - The tile ``clk`` pins are reached at 348.0 to 371.3 ps at SS in mode
       ``func`` and 341.7 to 364.9 ps in mode ``shift`` (the ECO stage's
       report, engine-route-7), against the specification's
       budget of 300 ps. In release 1.2 they are reached at 359.8 to 371.7
       ps in mode ``func``.
     - minor
     - None. The tree places the tile pins by balance against the spine's
       registers, which lie 8 to 15 levels deep. The requirement's 600 ps at
       every register holds (specification, section Clocking).
     - clock tree stage, the project's clock report
     - missed, stated. Insertion 554.8 ps and skew 42.6 ps over every
       register at SS, 37.2 ps at FF.
   * - 19
     - The date flag of a tile is never cleared. A tile whose schema once
       held a date or timestamp column keeps the date charge after that
       column is written back to another type.
     - minor
     - None. The top keeps no copy of the schema, so it cannot tell when the
       last such column goes.
     - none
     - open, found by reasoning. No run measures the rate.
   * - 20
     - Two kinds of malformed date and timestamp fields are charged only
       through the boundary count, although the date unit takes them one a
       cycle: fields shorter than 10 bytes, and fields that a quoted
       boundary byte splits into pieces shorter than 10 bytes. A beat of
       many such fields can queue more date work than the pacing counts.
     - minor
     - None yet. Finding 2 of the review of the changes made while building
       proposes a fix for the short fields.
     - latency cases ``short_date_latency`` and ``mixed_date_latency``
     - open, a miss. A stream of empty lines with column 0 a date gives 366
       cycles against 76 at the tile and 364 against 81 at the engine. It
       is over from the first beat (78 at the tile) and grows beat by beat.
       Records of an integer and an empty date give 125 against 34 and 127
       against 39. The split dates were not run.
   * - 21
     - On a tile with a date column, every numeric or skip field of 10 bytes
       or more is charged as a date, which lowers that tile's rate on long
       numeric fields.
     - minor
     - None yet. The charge cannot tell a field's type.
     - none
     - open, found by reasoning. No run measures the rate.
   * - 22
     - Every TLAST beat is charged 2 cycles more, also in a stream of at most
       8 slots, which gives a single egress beat. Traffic of tiny streams is
       paced slower than before change 16.
     - minor
     - None yet.
     - none
     - open, found by reasoning. No run measures the rate.
   * - 23
     - With full beats first, a part-filled beat can wait up to
       ``RX_DEPTH`` cycles behind the other tile's full beats, against 1
       with plain turns. A part-filled TLAST beat with older slots could
       then miss the engine's bound of 23 cycles, which the runs
       ``config``, ``workload`` and ``rates`` already reach exactly.
     - serious
     - None needed so far. The ``arbiter`` case (commit 0361002) pairs, in
       columns 0 and 1, a tile of full beats with a tile of short streams
       whose part-filled TLAST beat holds the leftover slots of the beat
       before it.
     - engine testbench run ``test=arbiter``, run with ``make sim``. It is
       not one of the twelve sign-off testbench runs.
     - passes at 23 cycles against 23, with no margin, in a directed run on
       the RTL of commit bd2b8ed. The worst slot in a TLAST beat is also 23.
       The run fails with the bound set to 22 and with an arbiter that
       sends part-filled beats first (scratch copies, not committed). A
       scratch sweep of 800 single-shape runs, not committed, found that
       full first costs 1 cycle over plain turns on TLAST beats (23 against
       22), and never went over 23 where the stream passed with the other
       tile idle. No run was checked for the stream of finding 4 of the
       review of the changes made while building.
   * - 24
     - The sign-off command's mutant check on the engine at commit c6e51c4
       caught 25 of 30 mutants against its bar of 85%, and 18 of 20
       controls. At commit bd2b8ed it caught 29 of 30 engine mutants and
       27 of 30 tile mutants, with 19 of 20 controls at each level.
     - serious
     - The basic case was extended for four survivors (commit 99d1407),
       which gave 28 of 30 and 19 of 20 by that commit's message. The reset
       case clocks its test-mode reset by ``scan_clk`` (commit
       7e7ac98), which catches engine mutant 29 (``scan_clk`` inverted at
       pin B1 of ``u_clock_mux.u_clock_select``). The basic case now ends
       streams on a lone quote with the digit 0 past the byte count (commit
       7b369e2) for tile mutant 11, and the groups case starts a group two
       words before a timestamp's end (commit 0227eae) for tile mutant 26.
       ``make mutant_proofs`` proves tile mutant 20, tile control 90 and
       engine mutant 1 at module level (commit 1c5dc23), and ``make
       mutant_premises`` checks the two premises that those proofs leave
       by simulation (commit 6d8fb74). The ``full_first`` case, run behind
       ``overflow``, checks the egress arbiter's full-first rule at the
       engine's ports and catches engine control 108 (commit b912972).
     - sign-off mutant check at both levels, ``make mutant_proofs``,
       ``make mutant_premises``
     - closed. At commit 0227eae the check caught 29 of 30 tile mutants
       and 19 of 20 tile controls, and 29 of 30 engine mutants and 19 of 20
       engine controls. At commit b912972 the engine's check, run alone on
       the synthesis netlist, caught 29 of 30 engine mutants and 20 of 20
       engine controls. Tile mutant 20, tile control 90 and engine mutant 1
       survive and are proved equivalent. Each is listed below. In release
       1.3's run (release-6) the engine's check also left mutant 4 and
       control 93 in dispatch, an integer issued before the history reached
       it. The ``long_skip`` case catches both (commit 2c2e62c), and the
       engine's check then gives 29 of 30 and 20 of 20.
   * - 25
     - Dispatch moved the extractor's history one word a cycle. A group that
       ended in the second history word, with the next field a word further
       on, left dispatch a cycle without a group. A beat of 16 one-digit and
       two 15-digit integers (D = 6) took 7 dispatch cycles while the pacing
       charged 6, so each such beat was let in a cycle early and the wait
       grew beat by beat.
     - serious
     - The history moves two words in one cycle when the next group starts
       in the first stored word (commit d1c5c26).
     - latency cases ``split_group_latency``, in the sign-off testbench runs
       behind ``rates``, and ``random_numeric_latency``
     - fixed. 18 against 18 at the tile and 23 against 23 at the engine,
       from 42 and 44 before. Random numeric traffic to one tile of each
       channel gives 14 against 18 and 20 against 23, from 19 against 18
       (latency-cases-3).
   * - 26
     - The ``out_`` link's two credits on a loop of 4 cycles carry two beats
       a loop. The packer closes a part-filled beat once its oldest slot is
       ``LEAVE_AGE`` cycles old and a credit is free, so under a backlog
       half of the beats can leave with 4 slots, the loop then carries only
       3 slots a cycle, and the backlog does not drain. Two beats of four
       15-digit integers and a beat of 63 records, repeated, missed by one
       cycle (39 against 38 at the engine).
     - serious
     - Architecture change 24: three receiver entries, and a part-filled
       beat closes early with fields in flight only while two credits are
       free, so the last credit is kept for a full beat (loop-trials-1,
       trial J). ``full_first`` now judges only the four beats after a
       release that must come from the receivers.
     - latency cases ``record_burst_latency`` and ``marker_burst_latency``,
       in the sign-off testbench runs behind ``basic``
     - fixed in release 1.4. In simulation ``record_burst_latency`` gives 30
       against 33 at the tile and 35 against 38 at the engine, and
       ``marker_burst_latency`` 20 against 20 and 25 against 25. A D = 21
       burst behind 2 to 3 cycles of queued work still misses by a cycle in
       random mixes (open case 30).
   * - 27
     - The requirement's 18 cycles are counted from a beat's accept on
       ``ingress<k>`` to the ``egress<k>`` beat holding the value. The
       engine's fixed path is 14 cycles, so a beat of D = 6 leaves 19 cycles
       after its accept at best.
     - serious
     - None. Meeting 18 at the engine's ports needs the tile's path
       shortened by five cycles, or the top's registers removed from the
       path, which the spine's timing does not allow.
     - latency assertion at 23 + max(0, D - 6) in the engine testbench,
       with the worst latency printed in every run
     - missed, stated. 21 cycles in the workload run, 20 to 39 in the
       directed cases at the engine (latency-cases-3)
   * - 28
     - The packer's 5-bit slot stamp wraps at 32 cycles. A slot of a beat
       with D of 20 or more that reaches the packer 32 cycles after its
       beat's stamp looks young again, so its part-filled beat is held past
       ``LEAVE_AGE``. One traced random mix held such a beat 2 more cycles.
     - serious
     - Architecture change 25: a 6-bit stamp.
     - the random mixes of latency-sweep-1, whose generator is
       ``runs/latency_sweep_1/sweep.py``
     - fixed in release 1.4. No mix of latency-sweep-1 held a beat past
       ``LEAVE_AGE`` for a wrapped stamp; the sweep measures latency only,
       not the stamp itself.
   * - 29
     - With both tiles of a channel busy, each sends aged beats of 6 slots
       in turn, and the two fill the channel's one beat a cycle exactly, so
       a backlog does not drain. The testbench counts those arbiter waits in
       a slot's latency, and so does the interface specification, which
       until release 1.5 counted them as backpressure.
     - moderate
     - None. Every trial that let part-filled beats take more channel beats
       made it worse (loop-trials-1).
     - the ``pairs`` set of latency-sweep-1, 30 random cases loading both
       tiles of every channel, whose generator is
       ``runs/latency_sweep_1/sweep.py``
     - open, found by a trial run. 24 of 30 miss the testbench's bound on
       release 1.5's RTL, 23 by 1 cycle and one by 2 (latency-sweep-2). All 30
       missed, by 1 to 2 cycles, on release 1.4's RTL (latency-sweep-1).
       The channel is not full: the late beats lose their cycles to the
       arbiter's order. With architecture change 31 in release 1.6, 1 of the
       30 misses, by 1 cycle (latency-sweep-3), so the case stays open. Its
       mix became the engine case ``pair_mix_latency``, 24 against 23 on
       release 1.7's RTL and 23 against 23 on release 1.8's, where 7 of 120
       mixes miss by one cycle, run 59 among them (``pair_sweep_latency``,
       a listed miss). In pair-trials-2 no order of the same egress beats met
       the bound on any channel that missed, since a slot that leaves its
       tile at the tile's bound has no cycle left for the arbiter, and no
       trial of the arbiter, the due stamps, the packer or the work limit
       removed the misses
   * - 30
     - A beat of 63 records (D = 21) behind queued work left its last slot a
       cycle over its bound. The packer kept the last ``out_`` credit for
       the full beat of the fields in flight, so the burst's last slots
       waited in their part-filled beat until the next beat's fields filled
       it.
     - serious
     - Architecture change 28: the last credit goes to the aged beat when the
       next group entered the tile a loop later.
     - engine case ``burst_queue_latency`` and the ``beats`` set of
       latency-sweep-2
     - fixed in release 1.5. ``burst_queue_latency`` gives 22 against 23 at
       the engine, and 0 of 60 runs of the ``beats`` mixes miss, from 27 of
       60 on the same RTL without the change (latency-sweep-2)

The survivors of the mutant check at commit bd2b8ed are listed below with
what became of each. The figures of commit 0227eae come from the sign-off
command's mutant check with the committed seed, run with ``--only mutants``
at the tile and together with the bench and coverage checks at the top. The
top's bench check passed its 12 runs there, with 100% of lines and 99.6% of
branches covered, and each of its 50 mutants kept the verdict that it had
before the new cases.

Each test below was also seen to fail with its mutant's edit made by hand in
a copy of the RTL outside the repository, and every other run of the tile
bench passed with that edit. ``make mutant_equiv`` synthesizes each edited
tile and checks it against the unedited RTL after 7 cycles of reset, the
least that the top's reset of 8 cycles leaves a tile. It was run on commit
901c502 with 20 minutes for each check (``MUTANT_EQ_WALL_S=1200``), and it
failed because all three checks ended without an answer. Its bad case, the
tile 20 edit on ``csv_dispatch`` alone, is found to differ in under 2
seconds. Before that target, two checks of tile control 90 and one of tile
mutant 20, with 16 to 22 minutes each, also ended without an answer.

``make mutant_proofs`` proves the three survivors at module level instead,
in five steps that each finish in minutes (``tools/README.rst`` lists the
wrappers and the tools). Each step is a proof for every cycle, by induction,
and each has a bad case in ``make mutant_proofs_case`` that must fail. On
commit 1c5dc23 every step was proved, in 7 minutes in all, and every bad case
failed. On commit e1aa3da, whose RTL is release 1.5's, four steps were proved
within the wall time of 900 s then set, while ``tile90_reset`` ran past it with
the layout flows on every core and was proved in 6 minutes when run again
alone. Every bad case failed, and ``make mutant_premises`` passed all 24
runs.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - step
     - claim
     - tool
     - result
   * - ``tile20_order``
     - ``csv_dispatch`` and ``csv_extractor`` with the tile 20 edit give the
       unedited outputs, ``order_eor`` compared only where ``order_valid``
       is set
     - equivalence checker
     - proved in 15 s, synthesis included
   * - ``tile20_reader``
     - no output of ``csv_tile_back`` depends on ``order_eor`` where
       ``order_valid`` is 0
     - SymbiYosys, abc pdr
     - proved in 156 s
   * - ``tile90_reset``
     - ``csv_tile_back`` with the tile 90 edit gives the unedited outputs,
       for resets of 7 cycles or more with no issue in a reset cycle that
       follows another
     - SymbiYosys, abc pdr
     - proved in 203 s, premise covered in 29 s
   * - ``tile90_issue``
     - ``csv_extractor`` issues nothing in a cycle that follows a reset
       cycle
     - SymbiYosys, k-induction
     - proved in under 1 s
   * - ``engine1_lane``
     - ``csv_convert_lane`` with the engine 1 edit gives the unedited
       outputs for valid requests of type 1 or 2
     - equivalence checker
     - proved in 3 s, synthesis included

The steps are joined by hand. For tile mutant 20, the first step leaves only
``order_eor`` where ``order_valid`` is 0 different at the back's inputs, and
the second shows that the back never reads it there. The two back steps are
unknown-value proofs: the values that may differ are made unknown, and every
output is proved known, so that it takes one value for every value of the
unknowns. Tile control 90's premises are not proved on the tile as a whole.
The issue premise is proved on the extractor, which drives ``issue_valid``. The
reset length of 7 cycles comes from the specification's minimum pulse of 8
cycles, less the one that the synchronizer may lose, and it has no proof.
Engine mutant 1's premise, that a valid lane request has type 1 or 2, has no
proof either. A proof on ``csv_tile_front`` in SymbiYosys (abc pdr, the
clock gates from the kit cell model), not kept, had not ended after 15
minutes.

Both premises are checked by simulation instead, not proved. ``make
mutant_premises`` runs the 12 runs of the tile bench and the 12 of the
engine bench, as sign-off lists them, with checkers from
``formal/premise_checks.sv`` bound into every converter lane and every
tile back. The benches themselves check neither premise, because a
sign-off bench must name nothing inside the design, and its gate-level runs
on flat netlists would not find those names. The lane checker fails on a
request of another type in any cycle after the lane's first reset cycle,
and the reset checker fails on a reset shorter than 7 cycles. On commit
6d8fb74 every run passed with these totals:

.. list-table::
   :header-rows: 1

   * - bench
     - runs passed
     - lane requests checked
     - resets checked
     - shortest reset
   * - tile (3 lanes, 1 back)
     - 12 of 12
     - 8,335
     - 14
     - 8 cycles
   * - engine (24 lanes, 8 backs)
     - 12 of 12
     - 52,668
     - 128
     - 8 cycles

Every lane of the engine took requests in 7 of its runs and 21 to 23 lanes
in the others. ``make mutant_premises_case`` failed on the checker in all
four of its runs, with the types narrowed to integer only in the ``basic``
run (25 errors at the tile, 37 at the engine) and the least reset raised to
9 cycles in the ``reset`` run (3 and 40 errors), while each bench passed.
The check holds only for the traffic and resets of these runs.
The equivalence checker's runs of the back as two designs, with the reader's mask or the
tile 90 premise built into the wrapper, ended without an answer after 1102 s
and 823 s, because the relation that they need holds only under a valid
flag. A two-design miter of the back in SymbiYosys, not kept, had not ended
after 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - mutant
     - change
     - what catches it, or why no run can
     - status
   * - tile 11
     - ``csv_field_queue.sv`` line 143, ``raw_length >= 2`` stuck at 1 for
       field slot 1 only
     - A lone-quote one-byte field at a stream end is then read as quoted,
       and its value is taken from the bytes past the count. With the
       filler digit 1 the value overflows at 10^30 and is malformed anyway.
       With the digit 0 it reads as a well-formed 0 in column 5.
     - caught by the tile run ``test=basic``
   * - tile 26
     - ``csv_dispatch.sv`` line 106, ``near[2][3]`` stuck at 1
     - It matters only when, in one cycle, fields 0 and 1 need no bytes,
       field 2 is the first that does and field 3 ends two words after
       field 2 starts. In the groups case an integer waits behind a skip
       field of three words while the history catches up, so the locator
       gets ahead and the next group starts on two skip fields, an integer
       and a timestamp. A probe bound to the unedited tile sees the
       condition four times in each groups run. With the edit the
       timestamp joins the group and comes out malformed.
     - caught by both tile runs of ``test=groups``
   * - tile 20
     - ``csv_dispatch.sv`` line 239, in ``group_order_eor``, the condition
       for j = 1, p = 3 stuck at 1
     - The unedited condition never holds, because at most one slot comes
       before field 1. The edit therefore changes ``group_order_eor[3]``
       only while position 3 holds no slot, and the packer reads
       ``slot_eor`` only under ``slot_valid``.
     - proved, ``make mutant_proofs`` steps ``tile20_order`` (equivalence
       checker, 15 s) and ``tile20_reader`` (SymbiYosys, 156 s), commit 1c5dc23
   * - tile 90 (control)
     - ``csv_tile_back.sv`` line 87, ``slot_valid`` without its reset
     - Three shifts with ``issue_valid`` at 0 clear it during the reset,
       because ``issue_valid`` is reset itself.
     - proved for resets of 7 cycles or more, ``make mutant_proofs`` steps
       ``tile90_reset`` (SymbiYosys, 203 s) and ``tile90_issue``
       (SymbiYosys, under 1 s), commit 1c5dc23. The reset length is the
       specification's. It is checked by simulation in ``make
       mutant_premises``, not proved
   * - engine 1
     - ``csv_convert_lane.sv`` line 94 in tile 3, lane 0, bit 0 of
       ``request_type`` stuck at 1 in the integer test
     - It changes only type 0. The lane's registers load only on a valid
       request, and dispatch gives a valid lane request the type of a
       numeric field, 1 or 2. The tile is checked with the edit in lane 0.
     - proved under a premise, ``make mutant_proofs`` step
       ``engine1_lane`` (equivalence checker, 3 s), commit 1c5dc23. The type of a valid
       lane request is checked by simulation in ``make mutant_premises``,
       not proved
   * - engine 108 (control)
     - the egress arbiter's full-beat test inverted for one entry
     - It changes only which tile's beat goes first. The interface leaves
       that order free, but the specification's rule for the arbiter fixes
       it, and the ``full_first`` case checks that rule at the engine's
       ports.
     - caught by the engine testbench run ``test=overflow,then=full_first``
       (commits 199e4b5, d852c01 and b912972) in the sign-off mutant check
       of ``make function_engine`` at commit b912972, which caught 29 of 30
       engine mutants and 20 of 20 engine controls. In scratch copies, not
       committed, the ``full_first`` case also failed with the test
       inverted for each of the 16 receiver entries of the four columns in
       turn, and with an arbiter that never lets a full beat go first
   * - tile 3 (trial draw)
     - ``csv_field_locator.sv`` line 409, bit 5 of ``rest`` stuck at 1 in
       ``rest < later`` for the second line limit
     - A record pass at the second line limit then runs to the next line
       end instead of the last field of the next record's skip run, and
       drops that record's integers. No case put two line ends of short
       records behind a skip run from column 0 in one word.
     - caught by ``record_pass``, chained behind ``dense`` at both levels
       since release 1.6 (release-11, latency-sweep-3)
   * - tile 105 (control)
     - ``csv_field_locator.sv`` line 388, ``line_near[1] & line_fit[1]``
       stuck at 0 in the jump
     - No cycle jumps at the second line limit. The jump only saves cycles,
       and in records behind a skip run from column 0 the edit adds up to 3
       cycles to some slots, but no case was found where that crosses the
       bound, and the tile bench asserts no rate.
     - survives (release-11). Shapes tried by hand are listed in
       latency-sweep-3
   * - engine 16
     - ``csv_egress_arbiter.sv`` line 101, ``lead != '0 && !lead[5]``
       stuck at 0 in the order of one pair of channel 1's receiver entries
     - The beat of tile 3 in that pair then never goes first by its due
       stamp. With the compare held at 0 in every pair of channel 1, edited
       by hand, slots of channel 1 lose a cycle where the two tiles' beats
       are due close together.
     - survives (release-11, and the function checks of commit c9ada4f).
       ``pair_order_latency``, chained behind ``pair_latency`` in the engine
       bench after release-11, fails with the hand edit (24 against 23) and
       passes without it (23 against 23). The sign-off command's mutant 16
       passes it and 30 ``pairs`` mixes with the same latencies as the
       design (latency-sweep-3)

Review of the changes made while building
-----------------------------------------

A third review read the requirements, the specification and the interface
specification for the changes made while building: the pacing, the credit
loops and ``space``, the egress stage, the full-first arbiter and the spine's
power grid. No other part of the design was read and no tool was run on it.
Each case was worked cycle by cycle from the rules the documents state and
checked with a cycle model of those rules, which is not in the repository.
The model leaves out packer and credit waits, so its latencies are lower
bounds on the design's. The specification does not give the order in which
the work count adds and subtracts (finding 6), so the cases were worked for
both readings, C' = max(0, C - 3) + adds (reading 1) and
C' = max(0, C + adds - 3) (reading 2). A result holds for both unless a
reading is named. The failing case of rows 1 to 9 gives the figures of that
working. Rows 1 to 3 have since been measured by the latency cases (section
Open cases), and the last column gives the design's figures.

Row 10 was found by directed runs while case 23 was measured, not by the
review, and is now measured by the latency cases too.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 18 20

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - 1
     - ``space`` can be high in cycle a+2 after beat A was accepted in cycle
       a, when the count shows only A's floor of 2 cycles. A beat accepted
       then waits behind up to 3 cycles of earlier work and all of A's
       charge. On a date column (``2024-01-01\n`` repeated as fast as
       ``space`` allows) beat 3 leaves its last slot 20 cycles after it
       reaches the tile, against a bound of 18, and every second beat misses the
       same way (171 of 344 beats in 3,000 cycles). Under reading 2 the miss
       is 3 cycles. Three numeric beats to an idle tile, the first holding
       one quoted field and the third the specification's first latency row,
       give 19 against 18, and exactly 18 without the quote. A random search
       over numeric streams with quotes gives 1 cycle over under reading 1
       and 2 under reading 2. The specification's section Latency admits
       this, while the interface specification promises
       18 + max(0, D - 6) for every slot.
     - serious
     - None yet. The review proposes that ``space`` in a+2 compare the count
       plus A's registered rest with ``WORK_LIMIT``, and that ``space`` no
       longer be held for a quarter of four or more boundaries. That puts
       an adder on the ``space`` path, which must close under the output
       delay of 444 ps. In the model the date column then comes 1 and 2
       cycles under its bound and the numeric search 1 and 0 cycles under.
     - latency cases ``paced_latency``, ``paced_plain_latency`` and
       ``paced_date_latency``
     - open, a miss. The numeric beats with the quote give 20 cycles
       against 18 at the tile and 25 against 23 at the engine, and exactly
       18 and 23 without it. The date column gives 20 and 25, over on 58 of
       274 slots. In the tile testbench's trace the three numeric beats are
       accepted two cycles apart.
   * - 2
     - A date or timestamp field shorter than 10 bytes, such as an empty
       (NULL) date, is charged 1/``LANES`` cycle as a boundary but takes a
       cycle of the date unit. With column 0 set to date and a stream of
       empty lines, every beat holds 64 empty date fields (D = 64, bound
       76). Beat 1 leaves its last slot 116 cycles after it reaches the
       tile, and every further beat adds about 43 cycles of backlog until
       the input FIFO and the queues are full. Records of ``7,\n`` with
       column 1 set to date hold about 21 empty dates a beat, charged 14.2
       cycles for 21 cycles of work, and the second beat gives 36 against
       31.
     - serious
     - None yet. The review proposes that dispatch send a date field of
       fewer than 10 content bytes to a converter lane with ``lane_bad`` = 1
       and the slot type kept in ``order_type``. In the model the three
       cases then come 2, 2 and 1 cycles under their bounds. A date split
       by a quoted delimiter (``"2024,01-01",``) would still be charged
       about 1.7 cycles a beat short (open case 20).
     - latency cases ``short_date_latency`` and ``mixed_date_latency``
     - open, a miss. The empty lines give 366 cycles against 76 at the
       tile and 364 against 81 at the engine, with the first beat at 78
       against 76. On the records of ``7,\n`` the second beat is the first
       over, at 36 cycles against 33, and the worst is 125 against 34.
   * - 3
     - D counts slots only, while every boundary passes the locator at four
       a cycle. Records of 62 commas and ``7\n``, with columns 0 to 61 skip
       and column 62 integer, give 63 boundaries and one slot a beat, so
       D = 1 and the bound is 18. The locator reaches boundary 63 in cycle
       16, and the slot leaves in cycle 24, 6 over on every beat with
       no work queued ahead. Any beat of more than about 40 boundaries and
       few slots misses.
     - serious
     - None yet. The review proposes a fourth term in D, the fields that end
       in the beat, skip fields included, divided by 4 and rounded up. The
       case then has D = 16 and a bound of 28, which the model's 24 meets.
       The growth would be listed under open case 1.
     - latency case ``sparse_latency``
     - open, a miss. 24 cycles against 18 at the tile and 29 against 23 at
       the engine on every beat, alone and back to back, as worked. See row
       5 of the review of the pacing ECO for the trial of sparse-trials-1.
   * - 4
     - The interface counts a cycle lost at the egress arbiter as
       backpressure, but the testbenches keep these cycles and assert the
       bound in every run without egress backpressure. The numeric case of
       finding 1 without the quote reaches 18 cycles at the tile, 23 at the
       engine, and its last egress beat holds 2 slots. If the other tile of
       the column has a full beat in its receiver in that cycle, the short
       beat waits one cycle and arrives at 24 with egress ``tready`` high
       throughout.
     - minor
     - None yet. Either the engine testbench leaves out the arbiter-loss
       cycles it observes, or the engine bound is stated as
       23 + ``RX_DEPTH`` + max(0, D - 6).
     - none. No run was checked for this stream.
     - open, found by reasoning. The interface specification no longer
       counts these cycles as backpressure, so the case is a miss of the
       bound like open case 29
   * - 5
     - The record
       ``123456789,123456789,123456789,123456789,12345678,1234,1234,1234\n``,
       aligned to the beats, has eight fields of at most 10 bytes with their
       boundary byte, and its last quarter holds 4 boundaries. It is charged
       2.67 cycles, but the hold for that quarter keeps ``space`` low in a+1
       and a+2,
       so the tile gets a beat every 3 cycles, 2.67 fields a cycle and 11%
       under 3. The specification says the pacing does not hold such a
       stream below the design rate. In the model 4 of the 64 record
       alignments give 2.667 and the others 3.003.
     - minor
     - None yet. The fix of finding 1 removes the hold, and the model then
       gives 3.003 at every alignment.
     - none on the design
     - open, found by reasoning
   * - 6
     - The specification says only that the work count grows by the floor
       at once, gains the rest two cycles later and falls by ``LANES`` every
       cycle down to 0, so ``space`` cannot be checked at the ports. In the
       date column of finding 1, beat 2 is accepted in cycle 9 under reading
       1 and in cycle 4 under reading 2, which lets three beats in within
       five cycles.
     - minor
     - None yet. The count should be given as one equation, with the cycle
       in which each term is visible to ``space``, the cycle of the compare
       and whether ``space`` is a flop.
     - none
     - open, found by reasoning
   * - 7
     - A beat for tile 2k held on ingress k through a reset is accepted when
       ``tready`` rises at R+4, without a credit, and claims the first
       credit. By section Ingress ``space[0]`` needs a credit that no
       accepted beat has claimed, so it rises with the second credit, one
       cycle later than section Reset says.
     - minor
     - None yet. Section Reset should say that the bit rises with the first
       credit that no accepted beat has claimed.
     - none
     - open, found by reasoning
   * - 8
     - The specification keeps "how many of its last 10 bytes hold no
       boundary", while the check needs the run of boundary-free bytes since
       the last boundary, up to 10. After a beat that ends in
       ``,23456789,`` (a count of 8 and a run of 0), a next beat that starts
       ``12,`` makes a long field by the text, so a reference model built
       from it charges 2/3 cycle too much.
     - minor
     - None yet. The text should read "the number of bytes since its last
       boundary byte, up to 10".
     - none
     - open, found by reasoning
   * - 9
     - The specification does not describe the spine's new power grid.
       Section Power still gives M7 straps every 80 um as the spine's only
       connection and 10 um pads on M9, and its IR row names the grid of
       commit 2516099 (40.0% on VDD, 15.1% on VSS), not a run. Missing are
       the peak-workload power per tile and for the spine, the current per
       rail and per bump, and the bumps per rail over each tile (5 and 4 in
       the checkerboard). Also missing are the spine straps' layer, width,
       pitch, net order and via stacks to M8, and the track cost of those
       stacks on M2, M4 and M6. On engine-route-7 the spine has 11.97 um
       (about 361 wires) over the busiest cut, and eight stacks 1.6 um wide,
       if dense along the strap, would block 12.8 um. Also missing are the
       feed of the west end, where the ingress registers lie and the first
       50 um has one bump per net, the strip pads (strips, width, gap, V8
       vias, current per strip, pin shape in the LEF and bump map, and the
       rule behind the 2 um limit), and an IR limit for the spine's own
       cells.
     - serious (documentation)
     - None yet. A subsection for the spine's grid should derive these
       figures and give the IR result of the new grid with its run and a
       corrected Power table.
     - none
     - open, found by reading
   * - 10
     - With the other tile of the column idle and every beat within six
       dispatch cycles, a beat of 15 integers followed by a TLAST beat of 7
       fields gives 25 cycles at the engine against 23, and 20 at the tile
       against 18. A beat of 18 integers followed by a TLAST beat of 4
       fields, at a gap of 5, gives 24 and 19. These were scratch runs.
     - serious
     - None yet. The tile testbench's waveform of ``beat_latency`` shows
       the cause. At a gap of 0 the tile ends a stream every 10 cycles,
       while the pacing charges it 9 (15 units for the full beat and 12 for
       the TLAST beat). The 22 slots of a stream leave as four or five
       part-filled beats under the packer's leave rules, the ``out_`` link
       carries one beat every 2 cycles, and the back holds dispatch
       (``issue_allow`` low) twice a stream. The tile testbench has no
       arbiter. The cycle of ``beat_gap_latency`` was looked at only in a
       scratch run, where beats of 1 and 2 slots also took the credits
       ahead of the late slot.
     - latency cases ``beat_latency`` and ``beat_gap_latency``
     - open, a miss. Streams of 15 integers back to back at a gap of 0 wait
       a cycle more with each stream from the fifth on, up to 37 cycles at
       the tile and at the engine, with 3,276 of 5,632 slots over. Streams
       of 18 integers give 19 and 24 at a gap of 4, with 2 slots over.

The review checked the following by reading and cycle working, and found
them to hold:

- The engine's fixed path of 14 cycles (tile 9, ingress and link registers
  2, receiver, stage and egress register 3), and the engine bound of 23.
- The D values 6, 8, 11 and 22 of the latency table with their bounds, and
  six dispatch cycles ending at cycle 14.
- The ``in_`` credit loop of 8 cycles, which ``IN_DEPTH`` = 4 covers at one
  beat per 2 cycles.
- The ``out_`` credit loop of 4 cycles, which gives 0.5 beats a cycle with
  ``RX_DEPTH`` = 2, and 0.4 with one arbiter loss a beat, against 0.375 for
  a tile at full rate.
- The full-first arbiter, under which a part-filled beat waits at most
  ``RX_DEPTH`` cycles behind the other tile's full beats without egress
  backpressure.
- The parity bit of the egress offers, which neither duplicates nor loses a
  beat and keeps each tile's order.
- The pacing arithmetic: n at most 12 with no quarter of 4 boundaries, d at
  most 6 a beat, at most 7 units from bytes past the count, no charge or
  credit for a configuration beat, and no ``space`` deadlock.
- The configuration timing, with ``QUIET_CYCLES`` = ``IDLE_LAG`` + 1.
- The reset, with a least pulse of 3 cycles, ``tready``, ``space`` and
  ``tvalid`` at 0 from F+4, ``tready`` rising at R+4 and no stale credit.
- The spine's wire counts (2,911 to 2,998 a cut, 30.2 wires per um), its
  pin counts and densities, and the top's flop table of 18,792.
- The bumps: 96 in both outlines, both pad edges inside the die, every
  tile under 9 bumps and the spine under 24, 12 of each net.
- The IR shares, 2.4% = 0.8% + 1.6% of the 3% limit, and the 240 feed
  points.

Review of the pacing ECO
------------------------

The pacing change of the functional ECO (release 1.3) was reviewed by reading
the requirements, the specification, the interface specification and the
change to them and to the RTL, and by working the directed cases, the
workload, the ``space`` path, resets and configuration beats through them.
Multi-beat cases were checked with a cycle model of the link and of in-order
dispatch, which is not in the repository and can only understate a miss. No
tool was run on the design in the review. Rows 1, 2 and 4 have since been
measured by directed cases (review-cases-1), and the last column gives the
design's figures.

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
     - Records of four dates and ten integers (64 bytes) back to back to one
       tile are charged max(6, 14, 12) = 14 units, 4.67 cycles, a beat. In-order
       dispatch takes one date a cycle, so the dates hold the integers behind
       them and a beat takes 6 cycles. The wait grows about 1.3 cycles a beat.
     - high
     - Architecture change 26: a long field right after another is charged
       a dispatch cycle of its own.
     - latency case ``date_run_latency``, in the sign-off testbench runs
       behind ``config``
     - fixed in release 1.4. 16 against 18 at the tile and 21 against 23 at
       the engine on release 1.5's RTL (latency-sweep-2), from 32 and 37
   * - 2
     - Column 0 a date and records ``"Jan 1, 2024"\n``. The top does not see
       quotes, so it counts two short pieces and no date, and charges 9 units
       (3 cycles) a beat, while the 13-byte field takes the date unit at one
       a cycle, 4.57 cycles a beat. The wait grows beat by beat.
     - high
     - Architecture change 27: the top counts boundaries outside quotes, by
       the tile's own parity.
     - latency case ``quoted_date_latency``, in the sign-off testbench runs
       behind ``config``
     - fixed in release 1.5. 16 against 18 at the tile and 21 against 23 at
       the engine (latency-sweep-2), from 31 and 36 before release 1.4
   * - 3
     - Beats of 7 fields to one tile of a channel and of 15 to the other. The
       first tile's count is 7 units in the cycle after each accept, above the
       floor of 6, so the yield never acts, the older beat goes first, and one
       lane request is missing every 5 cycles (2.8 fields a cycle).
     - medium
     - Architecture change 29: the yield compares the two tiles' counts,
       registered a cycle ahead.
     - engine case ``channel_mix_rate``: beats of 7 fields on the even tile
       and 15 on the odd tile of every channel, with 2.9 fields a cycle
       asserted on tiles 1 and 0, in the sign-off testbench runs behind
       ``overflow``
     - fixed in release 1.6. Tile 0 takes 3.017 fields a cycle and tile 1
       2.987 (latency-sweep-3), from 2.827 and 3.000 on the RTL of release
       1.5
   * - 4
     - The bound's D counted short dates and timestamps as date-unit slots,
       although they now take a lane. A beat of 64 empty dates was bounded at
       76 cycles and needs 22 dispatch cycles (bound 34), so a design that
       sent short dates back to the date unit (72 cycles) still passed.
     - medium
     - Short dates and timestamps count in the lane term of D.
     - ``short_date_latency`` and ``mixed_date_latency`` at their new bounds
       of 34 and 26 (tile)
     - fixed in the testbenches and the interface specification. 34 against
       34 and 26 against 26, and a scratch RTL with short dates sent back to
       the date unit fails at 366 and 125 (review-cases-1)
   * - 5
     - A TLAST beat of 43 bytes with a quote, 40 boundaries and D = 1 waits a
       cycle for the quote and leaves at 19 cycles, although the interface
       says only beats behind more than 40 boundaries miss. ``sparse_latency``
       keeps no allowance and stays a failing case.
     - medium
     - None in this release. ceil(b / 4) could be folded into D, which gives
       the sparse beat a bound of 28, still a miss against the requirement.
     - latency case ``sparse_latency``
     - partly fixed in release 1.6 by architecture change 30:
       ``sparse_latency`` gives 12 against 18 at the tile and 17 against 23
       at the engine. Still open, a miss: records of an integer and 5 to 22
       skip fields give 24 against 18 and 29 against 23
       (``skip_run_latency``, latency-sweep-3). Dispatch also takes four
       fields a cycle, skip fields included, and a quote byte adds a cycle,
       so a beat of D = 6 or less can miss once more than 24 boundaries lie
       before its last slot: the fewest found to miss were 33 with quote
       bytes and 37 without, and the worst gave 27 against 18 and 32 against
       23 (latency-sweep-4)
   * - 6
     - The path from the ingress register to ``space`` holds the character
       mux, the long-field prefix and ``LANES`` times the long-field count,
       and ``room`` comes from the work count through a decrement, the
       landing add and two subtracts. The +14.2 ps of pacing-trials-2 was for
       the RTL before the yield.
     - medium
     - The paragraph in the specification is corrected. The path is timed on
       the ECO'd top.
     - the ECO'd top's sign-off slack check and flat timing
     - closed by the layouts of release 1.3 and later, which synthesize the
       path from the RTL. In the ECO'd top of release 1.2 it passed about 25
       cells of the copied cone and missed setup by 232.5 ps at SS (eco-1,
       flat timing of release-5). In release-9 the worst path of the top's
       sign-off slack check, +8.4 ps at SS, and of flat timing, +0.8 ps, end
       at ``space``
   * - 7
     - Every TLAST beat is charged 3 cycles, so streams of eight full beats of
       10-byte fields get at most 2.55 fields a cycle.
     - low
     - The design rate is stated for streams long enough that 3 cycles a
       stream is small.
     - none
     - open
   * - 8
     - The specification gave the workload figure's error as packing of up
       to 7 slots a tile. Whole beats held in the output store, the
       receivers and the egress stage can also differ between the window's
       ends.
     - low
     - The figure is now measured over whole blocks of a repeated workload
       and is exact where the ports repeat.
     - throughput-figure-1
     - fixed. 3.000000 and 24.000000, every tile exact

The review worked the following and found them to hold: short records sent
back to back (30 units, 10 cycles, with no margin), a beat paced in behind a
quoted beat of 12 boundaries, dense beats of 32 one-digit and 64 empty fields,
both tiles of a channel busy, the yield, which cannot starve a tile, resets
mid-stream and in the first cycle after, configuration beats mid-stream, and
the range of ``room``.
