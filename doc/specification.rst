CSV parse engine specification
==============================

The CSV parse engine (``csv_engine``) converts eight independent streams of
delimited text into typed column values. Each of its eight tiles (``csv_tile``)
parses one stream at 32 bytes per cycle. A tile finds the field boundaries
outside quotes, converts integer, fixed-point, date and timestamp fields into
64-bit values with a malformed flag, and packs the values into 512-bit beats of
eight slots. The top holds four 512-bit AXI4-Stream ingress channels, each of
which serves two tiles, four egress channels that merge the output of those two
tiles, and the configuration decoder, which turns in-band configuration packets
into register writes for one tile.

The engine is built in ASAP7 at 1.125 GHz as two hardened levels. The tile is
placed eight times as a macro in the top, and the top's own logic sits in a
spine between the two rows of tiles. The engine sits behind the DMA engines of
an ingest chip that carries four engines on one clock. What you see at the
ports and registers is specified in the interface specification, and the
design review keeps the review findings with their fixes.

Sizes, delays and cell counts in this document are estimates, pin and wire
counts are derived from the port lists, and limits are the requirements'
figures. No figure has been measured yet (section Measured results).

Names and parameters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - name or value
   * - levels
     - ``csv_tile`` (instances ``u_tile0`` to ``u_tile7``) and ``csv_engine``
   * - tile position
     - tile t sits in column t/2 (0 to 3, west to east) and row t%2 (row 0 is
       the lower row)
   * - modes
     - ``func`` and ``shift``
   * - clocks
     - ``clk`` (888 ps, mode ``func``) and ``scan_clk`` (10 ns, mode ``shift``)
   * - ``LANES``
     - converter lanes per tile, 3 (2 to 4 are allowed)
   * - ``IN_DEPTH``
     - entries of the tile's input FIFO, 4 beats
   * - ``RX_DEPTH``
     - entries of the top's receiver for each tile, 2 beats

The constants are defined in the package ``csv_pkg``. ``csv_tile`` takes
``LANES`` from it, and the top instantiates the tiles with no parameter
override. The constraint period of 888 ps is 0.1% shorter than the period of
1.125 GHz.

Data flow
---------

A beat accepted on ``ingress<k>`` is held in the channel's ingress register,
where ``tkeep`` becomes a byte count. A data beat goes along the spine to
column k, where a link register for each tile drives the tile's ``in_`` port.
A configuration beat goes to the channel's configuration decoder, which writes
the tile's registers over the ``cfg_`` bus. The tile holds up to ``IN_DEPTH``
beats, splits each beat into two 32-byte words, parses them and returns beats
of slots on its ``out_`` port. The receivers at column k take these beats, the
egress arbiter chooses between the two tiles of the column beat by beat, and
the egress register at the east end drives ``egress<k>``. Both tile links use
credits, so a beat is sent only when the far end has room for it.

Tile
----

The tile's ports are given in the interface specification, section Tile ports.
Every tile input is registered next to its pin before use, and every output
comes from a flop. The tile is built as ``csv_tile_front`` (stages 1 to 5) and
``csv_tile_back`` (stages 6 to 9), with a 5-bit free-running cycle counter
(``stamp``) that both halves read.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - unit
     - work
   * - 1
     - input FIFO
     - Holds ``IN_DEPTH`` beats with their byte count and last flag. Every
       freed entry gives one pulse on ``in_credit``. The head beat leaves as
       two 32-byte words, the lower half first.
   * - 2
     - classifier, quote state
     - Compares the 32 bytes of a word with the delimiter, quote and line-end
       characters, and builds the in-quote mask by prefix XOR with the
       carried parity. The parity carry register closes in this cycle.
   * - 3
     - field locator
     - Takes the next four boundaries in stream order from a window of the
       current and the next word, so fields are taken across word edges.
       Gives the start, end and column of each field from a carried column
       counter.
   * - 4
     - schema table, dispatch
     - Four reads of the 64-entry table give type and scale. Issues in order
       at most ``LANES`` numeric fields and one date field per cycle. A group
       closes before any field that is not inside the two words holding the
       group's first field, and each field carries its word index.
   * - 5
     - extractor
     - Keeps a two-word history of 64 bytes that advances with dispatch, and
       aligns each numeric field into a 16-byte lane window and the date field
       into a 32-byte window, with its quotes removed.
   * - 6 to 8
     - converter lanes, date unit
     - ``LANES`` lanes convert integer and fixed-point fields to 64-bit two's
       complement. One date unit converts dates to days and timestamps to
       microseconds since 1970-01-01. All units flag malformed fields and
       have the same latency, so results stay in order.
   * - 9
     - packer, output FIFO
     - Fills slots in order into 512-bit beats, which leave by the rules in
       the interface specification, section Egress beats. The head of the
       output FIFO drives the ``out_`` flops while the tile holds an ``out_``
       credit.

The quote-parity loop runs from the word register through the compare and a
32-input XOR to the carry register, and it must close in one cycle. Its advance
enable comes from a register (queue not almost full), never from the locator's
combinational state. The locator, dispatch and lanes are decoupled by short
queues whose full flags are registered.

The front passes one group per cycle to the back. Every signal below comes
from a flop of the extractor stage and is meaningful while ``issue_valid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - signal
     - width
     - meaning
   * - ``issue_valid``
     - 1
     - a group is present in this cycle
   * - ``lane_valid``
     - ``LANES``
     - lane l has a request
   * - ``lane_bytes``
     - ``LANES`` × 128
     - field content with quotes removed, content byte 0 at bits 7:0, bytes
       past the length zero
   * - ``lane_length``
     - ``LANES`` × 5
     - content length, 0 to 16
   * - ``lane_type``
     - ``LANES`` × 3
     - 1 integer, 2 fixed-point
   * - ``lane_scale``
     - ``LANES`` × 4
     - scale of a fixed-point column
   * - ``lane_bad``
     - ``LANES``
     - already malformed (content over 16 bytes, or a stray quote byte), so
       the value must be 0
   * - ``date_valid``
     - 1
     - the date unit has a request
   * - ``date_bytes``
     - 256
     - content, as for the lanes
   * - ``date_length``
     - 6
     - content length, 0 to 32
   * - ``date_type``
     - 3
     - 3 date, 4 timestamp
   * - ``date_bad``
     - 1
     - already malformed (content over 32 bytes, or a stray quote byte)
   * - ``order_valid``
     - 4
     - slot position p of this group carries a slot
   * - ``order_unit``
     - 4 × 3
     - 0 to ``LANES`` - 1 for lane l, 6 for the date unit, 7 for a marker
   * - ``order_eor``
     - 4
     - the slot ends its record
   * - ``order_column``
     - 4 × 6
     - column, or 63 for a marker past column 63
   * - ``order_type``
     - 4 × 3
     - type of the slot, 0 for a marker
   * - ``order_stamp``
     - 4 × 5
     - ``stamp`` of the cycle in which the word holding the field's end
       entered the tile
   * - ``issue_last``
     - 1
     - the stream ends after this group's slots (the group may carry no slot)
   * - ``front_pending``
     - 1
     - any word or field in the front may still produce a group
   * - ``issue_allow``
     - 1
     - back to front. A 1 in cycle c lets dispatch decide one group in cycle c.

Order positions are filled from 0 upward in stream order. A skip field that
does not end its record takes no position. A group decided in cycle c reaches
the issue bundle in cycle c+2, so the back must always keep room for the two
groups already decided (four slots each) and the new one. The lanes and the
date unit take their request in the cycle of ``issue_valid`` (cycle n) and give
their result from a flop in cycle n+3. The back carries the order fields
beside them with the same delay.

The schema table, the character settings and the extractor history are written
rarely, so they are gated with ``csv_clock_gate``. Synthesis infers the clock
gates of the other enables. Every flip-flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - place
     - work
   * - ingress registers
     - west end of the spine
     - A one-entry register slice per channel at the pins. ``tkeep`` becomes
       a byte count here, and ``tready`` is computed from flops only.
   * - configuration decoders
     - west end of the spine
     - One per channel. A packet holds its own channel while it is applied.
       The decoder waits until the data beats sent before the packet have had
       the whole forward and return round trip to show in ``cfg_idle`` (a
       constant count in the RTL), and writes only while ``cfg_idle`` is 1.
       The shared ``cfg_`` bus carries one write per cycle and is granted in
       round-robin order among the channels whose tile is idle, so a waiting
       channel never stops another.
   * - credit and pacing counters
     - west end of the spine
     - Per tile, the credit count, the work count of the latency pacing and a
       copy of the tile's delimiter and line-end characters. Together they
       give ``space``.
   * - link registers
     - spine at column k
     - Per tile, the flops that drive ``in_`` and ``cfg_valid`` and the flops
       that register ``in_credit`` and ``cfg_idle``.
   * - receivers, egress arbiter
     - spine at column k
     - Per tile a receiver of ``RX_DEPTH`` beats, which sends one
       ``out_credit`` pulse for every entry freed, and a round robin by beat
       between tiles 2k and 2k+1.
   * - egress registers
     - east end of the spine
     - A one-entry register slice per channel at the pins, with ``tid``.
   * - reset and clock
     - west strip at the southwest corner
     - ``csv_reset_sync``, a reset pipeline register per tile and
       ``csv_clock_mux``.

The link credits work the same way in both directions. The top sends a beat to
tile t only while its credit count for t is above 0 and decrements the count on
sending. Its count starts at 0 after reset and counts the ``IN_DEPTH`` pulses
that the tile sends when it leaves reset. The tile's count of ``out_`` credits
starts at ``RX_DEPTH``. An RTL assertion checks that the tile's input FIFO
never overflows.

The input FIFO depth and the receiver depth follow from the credit round trips.
A freed input entry is seen as a new beat in the tile about 6 cycles later (the
tile's credit flop, the top's register of it, ``space``, acceptance, the
ingress register and the link register). A tile takes a beat at most every 2
cycles, so 3 entries cover the round trip and ``IN_DEPTH`` = 4 keeps one
spare. The ``out_`` round trip is about 4 cycles, and a tile at full rate fills
3/8 of a beat per cycle, so it needs 1.5 entries and ``RX_DEPTH`` = 2 covers
it. Both are estimates to be rechecked against the RTL.

The latency pacing keeps a work count for each tile in units of 1/``LANES``
cycle. When a data beat for the tile is accepted, the count grows by max(2 ×
``LANES``, n), where n is the number of delimiter and line-end bytes among the
beat's valid bytes, and by ``LANES`` more on a TLAST beat. It falls by
``LANES`` every cycle. A beat is therefore charged max(2, n / ``LANES``) cycles,
plus 1 on a TLAST beat, which is the rate at which the lanes take its fields.
``space`` for the tile is held low while the count is above the pacing
threshold of two cycles of work. Two cycles keep the tile busy across the cycle
that ``space`` takes to reach the source and the two cycles that the boundary
count takes. Configuration beats are not charged. The count ignores quotes, so
it is never below the real count of boundaries.

Changes from the first plan
---------------------------

The architecture was changed after the second design review. Each change has
its own row in the design review, section Architecture changes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - The ``in_`` link carries a whole 64-byte beat (``in_data`` of 512 bits,
       ``in_count`` of 7 bits) with credits, in place of 32-byte words with
       ``in_ready``. The tile holds ``IN_DEPTH`` beats and splits them into
       words itself, and the top's splitters are removed.
     - The top's beat buffers alone came to about 31,600 flops against its
       cell limit (second review, case 5). Credits also remove the ready
       round trip that dropped words (first review, finding 7).
   * - The ``out_`` link uses credits (``out_credit``) in place of
       ``out_ready``, and the top keeps a receiver of ``RX_DEPTH`` = 2 beats
       per tile.
     - With ready registered at both ends a receiver needs three entries.
       With credits, two entries cover the round trip (finding 7, case 5).
   * - The ingress and egress registers are one-entry register slices.
     - They keep the top's registers to those that timing and flow control
       need (case 5).
   * - The latency pacing holds ``space`` low while the work charged to a tile
       is above a threshold.
     - Fields queued ahead of a field, in its own beat and in earlier beats,
       pushed its latency past 18 cycles (case 4). The pacing bounds the part
       that comes from earlier beats.
   * - ``space`` counts credits only and never falls because a configuration
       packet waits. Configuration beats obey ``space`` like data beats.
     - The first plan lowered ``space`` while a packet waited, which
       deadlocks a packet of several beats (case 1).
   * - A stream whose last slot has already left, or which gives no slot at
       all, ends with an extra egress beat that has no valid slot and
       ``tlast`` = 1.
     - Beats also leave before the stream end is known (when nothing is in
       flight behind them, or on the packer's wait limit), and an empty stream
       must still be closed. The first plan set ``tlast`` only on a beat that
       held a slot (finding 6).

The fixed-point rules (case 2) and the counting of the port budgets from the
mean clock arrival (case 3) were fixed in the same review. They are given in
the interface specification, section Column types, and in section Port timing
below.

Floorplan
---------

The outline is about 400 by 280 um and is set from the first placement. The
tiles stand in two rows of four on a column pitch of 100 um, with the spine of
about 104 um between the rows and a west strip of 12 um. The gaps between tile
columns are 12 um. The upper row is placed mirrored about the x axis (MX), so
the pin edge of every tile faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - west strip
     - 0 to 12
     - 0 to 88
   * - tile column c (c = 0 to 3)
     - 12 + 100c to 100 + 100c
     - row dependent
   * - lower row (R0)
     - per column
     - 0 to 88
   * - spine
     - 0 to 400
     - 88 to 192
   * - upper row (MX)
     - per column
     - 192 to 280

The width is 12 + 4 × 88 + 3 × 12 = 400 um and the height is 88 + 104 + 88 =
280 um. Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top may use only M7 over a tile, and M7 is vertical, so every
horizontal top wire runs in the spine on M2, M4 and M6.

Inside a tile the data flows from the west half of the pin edge through the
parse units to the lanes and back to the east half. The pins of a tile are
grouped by interface on its spine-facing edge. ``in_`` and ``cfg_`` pins take
the west half, ``out_`` pins the east half, and ``clk``, ``rst_n`` and the
``scan_`` pins sit in the middle. Ingress pins are on the west end of the spine
and egress pins on the east end, with a cell keep-out behind each pin edge.
The west strip carries the clock from the southwest corner up to the spine, and
it holds the reset, test and scan pins.

Tile size
~~~~~~~~~

A tile of 26,000 cells at about 0.15 um² per cell after scan needs 3,900 um² of
cells. At 52% utilization that is 7,500 um², a square of 86.6 um, which is
rounded up to 88 um (7,744 um², room for 26,800 cells at 52%). The cell count is
an estimate, and it was made before the input FIFO moved into the tile. That
FIFO holds 4 × 520 = 2,080 flops (data, count and last flag). If the first tile
synthesis gives more cells, the tile grows square. A tile of 92 um holds 29,300
cells at 52% and still fits the 100 um pitch with gaps of 8 um.

Tile pins
~~~~~~~~~

Tile pins are on M3 and M5 at every second track, which gives 1 / (2 × 0.036 um)
+ 1 / (2 × 0.048 um) = 24.3 pins per um of edge.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - group
     - ports
     - pins
     - edge used
   * - ``in_``
     - ``in_data`` 512, ``in_count`` 7, ``in_valid``, ``in_last``,
       ``in_credit``
     - 522
     - 21.5 of 44 um
   * - ``cfg_``
     - ``cfg_valid``, ``cfg_addr`` 8, ``cfg_data`` 8, ``cfg_idle``
     - 18
     - 0.7 um
   * - ``out_``
     - ``out_data`` 512, ``out_user`` 96, ``out_valid``, ``out_last``,
       ``out_credit``
     - 611
     - 25.1 of 44 um
   * - middle
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` 4, ``scan_out`` 4
     - 11
     - 0.5 um
   * - total
     -
     - 1,162
     - 47.8 of 88 um

Because the ``in_`` link now carries a whole beat, it needs 522 pins where the
first plan's word link needed 265.

Spine height
~~~~~~~~~~~~

The spine carries every horizontal wire of the top. An ingress channel runs from
its register at the west end to column k with 524 wires (the beat, its byte
count, ``tlast``, ``tdest``, valid and two credit returns). An egress channel
runs from column k to its register at the east end with 612 wires (the beat,
``tuser``, ``tid``, ``tlast`` and the handshake). About 40 configuration and
reset wires run from the west end to the tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cut
     - channels crossing
     - wires
   * - west of column 0
     - 4 ingress
     - 2,096
   * - east of column 0
     - 3 ingress, 1 egress
     - 2,184
   * - east of column 1
     - 2 ingress, 2 egress
     - 2,272
   * - east of column 2
     - 1 ingress, 3 egress
     - 2,360
   * - east of column 3
     - 4 egress
     - 2,448

With M2 at 30% use and M4 and M6 at 60%, the spine offers 0.3 × 27.8 + 0.6 ×
20.8 + 0.6 × 15.6 = 30.2 wires per um of height, so the busiest cut needs
2,448 / 30.2 = 81 um. The end pins (next section) need 76 um. The spine is
about 104 um tall, which leaves 23 um (22%) for the supply via stacks that run
from the M7 straps down to the spine's cells and block M2, M4 and M6 tracks,
and for the keep-outs behind the end pins. This margin is an estimate, and the
first top placement and global route check it with the congestion map at the
spine ends (planned).

The top's cells sit in the spine at low density. Its registers come to about
18,500 flops (section Cell estimates), so even 30,000 cells fill about 11% of
the spine's 41,600 um².

Top pins
~~~~~~~~

End pins are on M2, M4 and M6 at every second track, which gives 32.1 pins per
um of edge.

.. list-table::
   :header-rows: 1
   :widths: 25 45 10 20

   * - edge
     - ports
     - pins
     - edge used
   * - west end of the spine
     - ``ingress0`` to ``ingress3``, 583 each (``tdata`` 512, ``tkeep`` 64,
       ``tlast``, ``tdest``, ``tuser``, ``tvalid``, ``tready``, ``space`` 2)
     - 2,332
     - 72.6 of 104 um
   * - east end of the spine
     - ``egress0`` to ``egress3``, 612 each (``tdata`` 512, ``tuser`` 96,
       ``tid``, ``tlast``, ``tvalid``, ``tready``)
     - 2,448
     - 76.2 of 104 um
   * - west edge of the west strip
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` 40, ``scan_out`` 40
     - 83
     -
   * - south edge at the southwest corner
     - ``clk``, ``scan_clk``
     - 2
     -

The engine has 4,865 pins.

Clocking
--------

``clk`` and ``scan_clk`` enter on the south edge at the southwest corner, where
the chip's clock generator sits, and ``csv_clock_mux`` is placed beside them.
The mux selects ``scan_clk`` when ``test_mode`` is 1. The trunk runs up the west
strip to the spine (about 140 um), along the spine to its middle (about 200 um),
and then as a balanced H-tree to the eight tile ``clk`` pins and the spine's
register groups (the ingress registers and decoders at the west end, the link
registers and receivers at each column, the egress registers at the east end).
The farthest tile ``clk`` pin is about 210 um from the middle of the spine, so
the longest route from the pin is about 550 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the insertion delay at SS
     - budget
   * - ``clk`` pin to a tile ``clk`` pin (mux, trunk and H-tree)
     - 300 ps
   * - tile ``clk`` pin to its registers
     - 250 ps
   * - total
     - 550 ps
   * - limit
     - 600 ps
   * - margin
     - 50 ps

The skew limit of 100 ps is measured flat over every register of the block,
the tiles' registers included. The spine's registers are therefore balanced
against the tiles' internal latency, taken from the tile's timing views, and
they are clocked about 550 ps after the ``clk`` pin too. The other engines of
the chip share this clock. In mode ``shift``, ``scan_clk`` takes the same tree
through the mux.

Power
-----

Supply enters only through the bump array. The bumps sit on a 50 um pitch from
(25, 25) um, as pads on M9, with VDD and VSS alternating in both directions.
Eight columns and six rows give 48 bumps, 24 of each supply. Every tile covers
two bump columns and two bump rows (two VDD and two VSS bumps), because the
column pitch is twice the bump pitch, and the spine covers 16 bumps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M9, M8
     - bump pads on M9, and a wide mesh between the bumps on both layers
   * - M7
     - straps over the tiles and the spine, with vias to the tiles' M6 straps
       at a regular pitch of at most 20 um over the whole tile, lanes and
       extractor included
   * - M6, M5
     - the tile's straps, with the M6 straps as its supply pins
   * - M2, M1
     - cell rails

The limit is a static drop of 3% per rail in every tile at 1.25 times the
power of the peak workload, on the assembled block. The drop grows with the
current, so at the workload power it is at most 3% / 1.25 = 2.4%. The drops of
the two levels add, so the limit is shared as 0.8% inside a tile (5.6 mV at
0.70 V) and 1.6% for the top (11.2 mV). The top takes the larger share because
it carries the current of all eight tiles from the bumps down to M7. The
tile's IR run is fed at the positions of its M7-to-M6 vias, and the top's run
at the bump positions, never along every strap.

The via pitch follows from the first review (finding 10), where a via-free M6
span of 43 um over the lanes dropped 0.7% to 1.0%. The drop of a span fed at
both ends grows with the square of its length, so a pitch of 20 um gives
(20 / 43)² = 0.22 of that, 0.15% to 0.22%, within the tile's share. This is an
estimate until the tile's IR run exists (planned). The placement density of the
lanes and the extractor is set so that their M6 and M7 tracks under the via
stacks still route. The workload for power is all-numeric records of short
fields on all eight tiles, with the activity of the workload run.

Scan and test
-------------

Every flip-flop is a scan flop (``SDFH*``). These flops have only QN, so the
chains invert, and a pattern shifted through a chain of n flops comes out
inverted when n is odd. The chains are stitched by location after the first
global placement, four in each tile and eight at the top, balanced in length.
This gives 40 chains on ``scan_in`` and ``scan_out``. ``scan_en`` gets a buffer
tree, and it is also the test enable of every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 20 20

   * - mode
     - clock
     - ``test_mode``
     - ``scan_en``
     - port budgets
   * - ``func``
     - ``clk``, 888 ps
     - 0 by case analysis
     - 0 by case analysis
     - 356 ps in, 444 ps out
   * - ``shift``
     - ``scan_clk``, 10 ns
     - 1
     - 1
     - 3 ns each way

In mode ``shift`` the tile's constraints create ``scan_clk`` on the tile's
``clk`` port, because the clock mux sits at the top. ``test_mode`` = 1 also
bypasses the reset synchronizer.

Cell estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - level
     - cells
     - basis
   * - tile
     - about 26,000
     - estimate at ``LANES`` = 3, made before the input FIFO of 2,080 flops
       moved into the tile. The first tile synthesis replaces it.
   * - top
     - at least 18,500
     - the top's registers alone (table below). The first top synthesis gives
       the count (planned), against the limit of 32,000 cells.
   * - engine
     - about 224,000 as placed
     - the requirements' figure for eight tiles and the top

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - top register
     - bits per copy
     - copies
     - flops
   * - ingress register
     - 523
     - 4
     - 2,092
   * - link register
     - 521
     - 8
     - 4,168
   * - receiver (two entries)
     - 2 × 609
     - 8
     - 9,744
   * - egress register
     - 611
     - 4
     - 2,444
   * - total
     -
     -
     - 18,448

The counters, the configuration decoders and the reset pipeline add a few
hundred flops. The receivers' read muxes, the arbiters and the repeaters on
the spine's long wires come on top of these registers.

Latency
-------

Latency is counted at the engine's ports, from the cycle a beat is accepted on
``ingress<k>`` to the cycle the ``egress<k>`` beat that holds the field's slot
is valid with ``tready`` high. The requirement is at most 18 cycles without
backpressure. A cycle in which the field's beat waits at the egress arbiter for
the other tile of its column counts as backpressure.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - fixed path
     - cycles
   * - ingress register
     - 1
   * - link register at the tile's column
     - 1
   * - tile stages 1 to 9
     - 9
   * - receiver
     - 1
   * - egress register
     - 1
   * - total
     - 13

A field that its tile issues in the first dispatch cycle of a beat leaves in
cycle 13, and each further dispatch cycle adds one. A field issued in dispatch
cycle d of its beat therefore leaves in cycle 12 + d when no work is queued in
the tile ahead of the beat. The tile issues at most ``LANES`` numeric fields
and one date field per cycle, and its locator takes at most four boundaries per
cycle. A word of 16 numeric fields takes ceil(16 / 3) = 6 dispatch cycles at
``LANES`` = 3, so its last field leaves in cycle 18. The tile's own part is 9
cycles, from the cycle ``in_valid`` carries the beat to the cycle ``out_valid``
carries the slot, and the tile bench measures it.

A beat that needs more than six dispatch cycles gives its later fields a
latency above 18 cycles. The dispatch cycle of a field follows these rules.

- The lower word's numeric fields are issued ``LANES`` at a time from dispatch
  cycle 1.
- The upper word reaches the classifier one cycle after the lower word, so its
  fields are issued from dispatch cycle 2 on. A group can hold fields of both
  words from that cycle.
- A skip field or a field past column 63 takes one of the locator's four
  places per cycle but no lane. A date or timestamp field takes the date unit
  for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - beat at ``LANES`` = 3, no work queued ahead
     - dispatch cycles
     - last field leaves in cycle
   * - 16 one-digit fields in the lower word
     - 6
     - 18
   * - two 15-digit fields in the lower word, 16 one-digit fields in the upper
       word
     - 1 + 6 = 7
     - 19
   * - 32 one-digit fields (the densest beat)
     - ceil(32 / 3) = 11
     - 23

Work already queued in the tile when a beat is accepted delays the beat by as
many dispatch cycles. The latency pacing (section Top) bounds this delay. A
beat accepted while the tile's work count stands at w cycles leaves its field
of dispatch cycle d by cycle 12 + d + w, and ``space`` keeps w at or below the
pacing threshold of two cycles. The bound of 18 cycles therefore holds for
every field with d + w of at most 6. A word of 16 numeric fields behind two
cycles of queued work gives 20 cycles.

The pacing charge counts boundaries only. It falls short of the real work for
date and timestamp fields, which the date unit takes one per cycle (five dates
in one beat are charged 2 cycles and take 5), and by one cycle for a beat like
the second example above. For such streams the bound above does not hold. This
and the beats above 18 cycles are open cases in the design review.

Throughput
----------

The design rate is one field per lane per cycle, which is 3 fields per cycle
for a tile and 24 for the engine at ``LANES`` = 3. The workload run measures it
and prints ``FIGURE fields_per_cycle N`` for the engine (24.0 expected). The
rate holds under these conditions.

- An ingress channel carries one beat of 64 bytes per cycle for its two tiles,
  and a tile is charged at least two cycles per beat, so a tile receives at
  most 32 bytes per cycle. Three fields per cycle therefore need fields of at
  most 10 bytes with their boundary byte.
- The date unit takes one date or timestamp field per cycle per tile.
- The locator takes four boundaries per cycle, which bounds the rate of skip
  fields.
- Both tiles of a column at full rate give 6 slots per cycle, so the egress
  channel must carry 0.75 beats per cycle when beats leave full.

The pacing charges a beat n / ``LANES`` cycles, counted in fractions of a
cycle, so it does not hold a stream of numeric fields below the design rate.
A charge in whole cycles would, because a beat of 10 boundaries would be
charged 4 cycles for 3.3 cycles of work and the tile would fall to 2.5 fields
per cycle.

Reset
-----

The engine has one functional clock domain, ``clk``, so its only reset is the
reset of that domain. ``scan_clk`` is used only in mode ``shift``. ``rst_n`` is
asynchronous to ``clk``. It is synchronized by ``csv_reset_sync`` (two flops)
and then passes a reset pipeline register for each tile. ``test_mode`` = 1
bypasses the synchronizer.

A reset drops everything in flight: the beats in the ingress registers, tile
FIFOs, pipelines, receivers and egress registers, and a configuration packet
being applied. Every setting returns to its reset value. While the engine is in reset, ``tready``, ``space`` and egress
``tvalid`` are 0, so every port refuses transfers. After reset each tile sends
its ``IN_DEPTH`` credit pulses, ``space`` rises as they arrive, and the first
beat presented while ``tready`` and its ``space`` bit are high is accepted in
that cycle. The interface specification, section Reset, gives the outcome at
the ports.

The minimum reset pulse is 8 cycles of ``clk``. The asserted reset must be
sampled cleanly by the synchronizer (two flops, and one cycle can be lost to
metastability at the asynchronous edge), pass the reset pipeline register to
the tiles, and stay low for one cycle at every flop to clear every stage. That
adds up to 4 cycles, and the minimum is twice that for margin. The figure must
be rechecked against the RTL, because a further register on the reset path
adds a cycle to the sum.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - mode ``func``
     - mode ``shift``
   * - ingress inputs (``tdata``, ``tkeep``, ``tlast``, ``tdest``, ``tuser``,
       ``tvalid``) and ``egress<k>_tready``
     - input delay 356 ps
     - 3 ns
   * - egress outputs (``tdata``, ``tuser``, ``tid``, ``tlast``, ``tvalid``),
       ``ingress<k>_tready`` and ``ingress<k>_space``
     - output delay 444 ps
     - 3 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 3 ns

The minimum delays are 0 ps. Every port is driven by a ``BUFx4_ASAP7_75t_L``
and loaded with 5 fF. The budgets are counted from the mean clock arrival at
the engine's port registers, not from the ``clk`` pin.

This matters for chip integration. Counted from the pin, an egress output would
have to be valid 888 - 444 - 27 = 417 ps after the clock edge at the ``clk``
pin, while the egress registers are clocked about 550 ps after it (second
review, case 3). The budgets can only hold relative to the port registers' own
clock. The neighbouring registers of the chip must therefore be clocked at the
engine's mean port-register arrival within ±30 ps at every corner, and any
offset inside that tolerance comes out of the chip's side of the path. The
budgets are handed over as this requirement, with the mean arrival measured by
the timing runs, in the integration notes.

Measured results
----------------

No figure in this specification has been measured yet. Measured figures come
from the runs recorded in runs/, and each one names the run that made it.
