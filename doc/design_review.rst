CSV parse engine design review
==============================

The plan was reviewed twice by reading it against the requirements. The first
review (findings 1 to 13) came before any design work, and the second review
(cases 1 to 5) read the plan after those fixes. Nothing was run in either
review. The architecture changes that followed the second review have rows of
their own, and the open cases were found while the specification was written.
The status column gives the state as of the last recorded run.

First review
------------

Findings 1 to 10 are serious and 11 to 13 minor.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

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
     - engine bench run ``test=rates``, tile bench run ``test=rates``
     - not run yet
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
     - engine bench run ``test=groups`` with and without an egress stall,
       tile bench run ``test=groups``
     - not run yet
   * - 3
     - A word of 16 one-digit fields issues over 6 cycles at ``LANES`` = 3,
       so its last value left in cycle 19 to 22 of a 17-cycle budget, and
       counting from the engine's ingress port added 4 to 6 cycles more.
     - serious
     - The 18 cycles are counted from ingress acceptance to egress valid with
       ``tready`` high. The fixed path is 13 cycles, nine of them in the tile,
       and the packer sends a beat when no value for it is in flight. The
       specification, section Latency, states the latency of denser beats.
     - latency assertion in every engine bench run without backpressure,
       engine bench run ``test=dense``
     - not run yet
   * - 4
     - A data beat left the splitter in cycles n-1 and n, and the decoder saw
       the splitter empty and a stale ``cfg_idle`` in cycles n+1 and n+2. It
       wrote the schema, and the beat's fields were typed by the new schema.
     - serious
     - The decoder samples ``cfg_idle`` only after the data before the packet
       has had the whole forward and return round trip.
     - engine bench run ``test=config`` (a packet after data at gaps of 0 to
       6 cycles)
     - not run yet
   * - 5
     - With ``egress0_tready`` held low, tile 0 stayed busy and its packet held
       the single decoder. A packet for tile 2 on channel 1 then waited
       without bound, and tiles 2 and 3 stopped although egress 1 was free.
     - serious
     - Each channel waits on its own. The shared ``cfg_`` bus is granted in
       round-robin order only among channels whose tile is idle.
     - engine bench run ``test=config_stall``
     - not run yet
   * - 6
     - A schema whose last column is skip, or a record of 70 columns, never set
       end of record. A stream whose last beat gave no value never raised
       egress ``tlast``, so the next stream ran into it.
     - serious
     - A marker slot ends such a record. ``tlast`` is set on the beat that
       closes the stream, which may hold only a marker, or no valid slot
       after architecture change 6.
     - engine bench run ``test=basic``
     - not run yet
   * - 7
     - The tile lowered ``in_ready`` in cycle m, the splitter saw it in cycle
       m+2, and the words sent in cycles m and m+1 overwrote a one-entry
       receiver. The egress side failed the same way when ``egress<k>_tready``
       fell.
     - serious
     - Both tile links use credits (architecture changes 1 and 2).
     - engine bench run ``test=random``
     - not run yet
   * - 8
     - Tile 0 on 2-byte fields freed its buffer once every 10.7 cycles. With
       a single ``tready``, its beat waiting in the ingress register blocked
       tile 1, which fell to 0.6 fields per cycle. With 4 KB packets
       alternating, the engine gave 12.4 fields per cycle against 24.
     - serious
     - ``ingress<k>_space`` tells the source which tile can take a beat, and
       each tile's buffer covers the round trip of that signal.
     - engine bench runs ``test=mismatch`` and ``test=workload`` with
       packet-interleaved sources
     - not run yet
   * - 9
     - East of column 3 all four egress channels cross (about 2,450 wires),
       and 2,448 egress pins on a spine end of 80 um filled 84% of the M4 and
       M6 tracks.
     - serious
     - The spine is about 104 um tall, sized from that cut, with end pins on
       M2, M4 and M6 at every second track and a cell keep-out behind them.
     - first top placement and global route, with the congestion map at the
       spine ends (planned)
     - not run yet
   * - 10
     - With no vias over the lanes and extractor, a via-free M6 span of 43 um
       at 2.9 to 4.3 uA/um² dropped 4.8 to 7.1 mV (0.7% to 1.0%) at workload
       power. The tile's IR run, fed on every M6 strap, missed it, and so did
       the top's.
     - serious
     - M7 straps and M7-to-M6 vias at a pitch of at most 20 um over the whole
       tile, and the tile's IR run fed at those via positions.
     - tile IR run fed at the via positions, top IR run fed at the bumps
       (planned)
     - not run yet
   * - 11
     - The tiles are identical and have no index port, so a write on a shared
       valid reached all eight.
     - minor
     - One ``cfg_valid`` per tile, with address and data shared.
     - engine bench run ``test=config`` (the other seven tiles keep their
       settings)
     - not run yet
   * - 12
     - With tiles of 86 um in an outline of 370 um, column 3 covered one bump
       column against two for the others.
     - minor
     - Tile columns on a 100 um pitch.
     - top IR run, with the drop of each tile's region (planned)
     - not run yet
   * - 13
     - The planned register slices, splitters and receivers came to 13,000 to
       16,000 flops against an estimate of 16,000 cells for the top.
     - minor
     - The top's count is taken at the first synthesis and replaces the
       estimate, and the top keeps only the registers that timing or flow
       control needs.
     - first top synthesis (planned)
     - not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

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
     - ``space`` counts credits only and never falls because a packet waits,
       and configuration beats obey ``space`` like data beats (architecture
       change 5).
     - engine bench run ``test=config`` (a five-beat packet)
     - not run yet
   * - 2
     - Fixed-point scaling could overflow 64 bits with no malformed flag
       (9999 at scale 15 is 9.999e18), and whether 1.239 at scale 2 was
       truncated, rounded or malformed was open.
     - serious
     - A result outside the signed 64-bit range is malformed with value 0,
       and so is a number with more fraction digits than the scale.
     - engine bench run ``test=overflow``
     - not run yet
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
     - timing runs in both modes (planned)
     - not run yet
   * - 4
     - The 18-cycle budget ignored fields queued ahead in the same beat. 32
       one-digit fields in one beat gave 22 to 23 cycles.
     - serious
     - The latency pacing holds beats back at ingress so that the work queued
       ahead of a beat stays bounded (architecture change 4). The fields of
       the beat itself follow the rule in the specification, section Latency,
       and a beat of 32 one-digit fields still gives 23 cycles (open case 1).
     - engine bench run ``test=dense`` with the latency assertion
     - not run yet
   * - 5
     - By the first plan's own rules the top's buffers came to about 31,600
       flops, which alone used up the top's cell limit.
     - serious
     - The beat buffers moved into the tiles, and the top keeps receivers of
       two entries per tile with credits and one-entry register slices
       (architecture changes 1 to 3). Its registers now come to about 18,500
       flops (estimate). The top's count is taken at the first synthesis.
     - first top synthesis (planned)
     - not run yet

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 20 30 10

   * - no.
     - change
     - motivated by
     - covered by
     - status
   * - 1
     - The ``in_`` link carries a whole 64-byte beat with credits in place of
       32-byte words with ready. The tile holds ``IN_DEPTH`` = 4 beats and
       splits each into two words, and the top's splitters are removed.
     - second review case 5, first review finding 7
     - engine bench runs ``test=random`` and ``test=workload``, the tile's
       FIFO overflow assertion in every bench run, first top synthesis
       (planned)
     - not run yet
   * - 2
     - The ``out_`` link uses credits, and the top keeps a receiver of
       ``RX_DEPTH`` = 2 beats per tile.
     - finding 7, case 5
     - engine bench runs ``test=random`` and ``test=config_stall``
     - not run yet
   * - 3
     - The ingress and egress registers at the pins are one-entry register
       slices.
     - case 5
     - engine bench run ``test=workload`` (rate), first top synthesis
       (planned)
     - not run yet
   * - 4
     - The latency pacing charges each accepted data beat max(2, n /
       ``LANES``) cycles, counted in fractions of a cycle, plus 1 on a TLAST
       beat, and holds ``space`` low while the tile's work count is above two
       cycles.
     - case 4
     - engine bench runs ``test=dense`` and ``test=workload``
     - not run yet
   * - 5
     - ``space`` counts credits only and never falls because a configuration
       packet waits. Configuration beats obey ``space``.
     - case 1
     - engine bench run ``test=config``
     - not run yet
   * - 6
     - A stream whose last slot has already left, or which gives no slot,
       ends with an egress beat that has no valid slot and ``tlast`` = 1.
     - finding 6, and beats that leave before the stream end is known
     - engine bench run ``test=basic`` (a TLAST beat with no valid byte, an
       empty stream)
     - not run yet

Open cases
----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - A beat that needs more than six dispatch cycles cannot meet 18 cycles
       at ``LANES`` = 3, whatever the pacing does, because its own fields
       issue three per cycle. A beat of 32 one-digit fields gives 23 cycles.
       A beat with two 15-digit fields in its lower word and 16 one-digit
       fields in its upper word gives 19, because the upper word reaches the
       classifier one cycle later. Work queued ahead adds up to the pacing
       threshold of two cycles, so a word of 16 fields can give 20.
     - serious
     - No fix yet. The specification, section Latency, states the latency
       that such beats give. A latency assertion of 18 cycles on every field
       fails on them until the bound or the design changes.
     - engine bench run ``test=dense``
     - not run yet
   * - 2
     - The pacing charge counts boundaries only, while the date unit takes one
       field per cycle. A beat of five dates is charged 2 cycles and takes 5,
       so a stream of dates fills the tile's input FIFO and the latency bound
       does not hold for it. The charge also falls one cycle short for a beat
       like the second one of open case 1.
     - serious
     - No fix yet.
     - no run yet (it needs records of date fields only)
     - not run yet
