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

A figure in this document is a measurement only where it names the run or the
testbench run that made it. Other sizes and delays are derived here or are the
plan's estimates, and limits are the requirements' figures. Section Measured
results collects the measured figures.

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

The constraint period of 888 ps is 0.1% shorter than the period of 1.125 GHz.
The constants that both levels share are defined in the package ``csv_pkg``,
and the others are local parameters of the module named.

.. list-table::
   :header-rows: 1
   :widths: 20 10 25 45

   * - constant
     - value
     - defined in
     - meaning
   * - ``LANES``
     - 3
     - ``csv_pkg``
     - converter lanes per tile (2 to 4 are allowed)
   * - ``IN_DEPTH``
     - 4
     - ``csv_pkg``
     - beats in the tile's input FIFO
   * - ``RX_DEPTH``
     - 3
     - ``csv_pkg``
     - beats in the top's receiver for each tile
   * - ``IDLE_LAG``
     - 3
     - ``csv_pkg``
     - most cycles from ``in_valid`` at a tile's pin to ``cfg_idle`` low at
       its pin
   * - ``WORK_LIMIT``
     - 3 × ``LANES``
     - ``csv_tile_link``
     - pacing threshold, three cycles of work in units of 1/``LANES`` cycle
   * - ``DATE_MIN_BYTES``
     - 10
     - ``csv_pkg``
     - content bytes of the shortest date, the field length that the pacing
       charges to the date unit
   * - ``QUIET_CYCLES``
     - ``IDLE_LAG`` + 1
     - ``csv_tile_link``
     - cycles without a beat to a tile before its ``cfg_idle`` is sampled
   * - ``OUT_DEPTH``
     - 5
     - ``csv_tile_back``
     - beats in the tile's output store
   * - ``LEAVE_AGE``
     - 13
     - ``csv_packer``
     - age in cycles at which the packer sends a beat that is not full
   * - ``JUMP_MIN``
     - 5
     - ``csv_field_locator``
     - least distance in fields from the open field to the last field of a
       run of skip columns, and to the line limit, for the locator to jump

``csv_tile`` takes ``LANES`` from the package, and the top instantiates the
tiles with no parameter override.

Data flow
---------

A beat accepted on ``ingress<k>`` is held in the channel's ingress register,
where ``tkeep`` becomes a byte count. A data beat goes along the spine to
column k, where one link register drives the ``in_`` port of both tiles of the
column, and each tile has its own ``in_valid``. A configuration beat stays in
the ingress register while the configuration decoder writes the tile's
registers over the ``cfg_`` bus. The tile holds up to ``IN_DEPTH`` beats,
splits each beat into two 32-byte words, parses them and returns beats of
slots on its ``out_`` port. The receivers at column k take these beats, the
egress arbiter chooses between the two tiles of the column beat by beat, and
the egress register at the east end drives ``egress<k>``. Both tile links use
credits, so a beat is sent only when the far end has room for it.

Tile
----

The tile's ports are given in the interface specification, section Tile ports.
Every tile input is registered next to its pin before use, ``rst_n``
included, and every output comes from a flop. The tile is built as
``csv_tile_front`` (cycles 1 to 5 below) and ``csv_tile_back`` (cycles 6 to
9), with a 6-bit free-running cycle counter (``stamp``) that both halves read.
The table gives the cycle, counted from the cycle n in which ``in_valid``
carries a beat, in which each register first holds the beat's lower word or
its fields.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - register
     - work in the cycle before
   * - n+1
     - pin register, input FIFO
     - The pins are registered. The FIFO holds ``IN_DEPTH`` beats with their
       byte count and last flag, and every freed entry gives one pulse on
       ``in_credit``. The head beat leaves as two 32-byte words, the lower
       half first, one word per cycle. When the FIFO is empty, the lower word
       is classified straight from the pin register.
   * - n+2
     - word queue
     - The classifier compares the 32 bytes of a word with the delimiter,
       quote and line-end characters, the quote state builds the in-quote
       mask by prefix XOR with the carried parity, and the boundaries are
       ranked. The parity carry register closes in this cycle. A word that
       holds a quote byte or starts inside quotes waits one cycle in a hold
       register and is ranked from its exact masks, and the words behind it
       pass the same register until it runs empty.
   * - n+3
     - field queue
     - The field locator takes the next four boundaries in stream order from
       a window of the current and the next word, so fields are taken across
       word edges, and gives the start, end and column of each field. It
       passes runs of skip columns in one cycle (section Skip runs). Four
       reads of the 64-entry schema table type the fields in the same cycle.
   * - n+4
     - dispatch register
     - Dispatch issues in order at most ``LANES`` numeric fields, one date
       field and four order positions per cycle, from the four fields at the
       head of the field queue, skip fields included. A date or timestamp field
       of fewer than ``DATE_MIN_BYTES`` bytes, quotes included, can only be
       malformed, and it goes to a lane as a numeric field that the lane
       flags malformed, while its slot keeps its type. A group closes before any
       field that is not inside the two words holding the group's first
       field, and each field carries its word index.
   * - n+5
     - issue bundle
     - The extractor keeps a two-word history of 64 bytes that advances with
       dispatch, one word a cycle, or two when a group starts in the first
       stored word past the history, and aligns each numeric field into a 16-byte lane window and
       the date field into a 32-byte window, with its quotes removed.
   * - n+6 to n+8
     - converter lanes, date unit
     - ``LANES`` lanes convert integer and fixed-point fields to 64-bit two's
       complement. One date unit converts dates to days and timestamps to
       microseconds since 1970-01-01. All units flag malformed fields and
       have the same latency, so results stay in order.
   * - n+9
     - ``out_`` flops
     - The packer fills slots in order into the open beat of an output store
       of ``OUT_DEPTH`` beats. Beats leave by the rules in the interface
       specification, section Egress beats, and the head of the store drives
       the ``out_`` flops while the tile holds an ``out_`` credit. Each beat
       carries the due stamp of its first slot to ``out_due`` (section Due
       stamp).

The quote-parity loop runs from the word register through the compare and a
32-input XOR to the carry register, and it closes in one cycle. Its advance
enable comes from a register, never from the locator's combinational state.
The locator, dispatch and lanes are decoupled by short queues whose room flags
are registered.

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
     - 4 × 6
     - ``stamp`` of the cycle in which ``in_valid`` carried the beat holding
       the field's end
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
date unit take their request in the cycle of ``issue_valid`` (cycle m) and give
their result from a flop in cycle m+3. The back carries the order fields
beside them with the same delay.

The schema table, the character settings and the extractor history are written
rarely, so they are gated with ``csv_clock_gate``. Synthesis infers the clock
gates of the other enables. Every flip-flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

Skip runs
~~~~~~~~~

The locator tracks the open field, the next field that it will take, by its
offset among the boundaries of the head word and by its column. A cycle moves
both on by the fields taken, four at most. In every cycle the locator also
stores these for the next cycle:

- the run of skip columns (types 0 and 5 to 7, and every column past 63) that
  starts at the open field's column, up to 37 columns long,
- the run of skip columns that starts at column 0, up to 37 columns long,
  which depends on the schema alone,
- the line limits, the first three line ends of the head word from the start
  of the open field on, or of the next word in a cycle that retires the head
  word. A line end that the word does not hold gives the word's last boundary
  as its limit.

A cycle jumps when the open field's column lies in the run measured in the
cycle before or in the run from column 0, at least ``JUMP_MIN`` = 5 fields
before the run's last field, and the first line limit that the offset has not
passed lies at least 5 boundaries past the offset. The cycle takes its fields
as any cycle does, all of them before the run's last field. It then moves the
offset and the column to the run's last field or to the line limit, whichever
comes first, and the next cycle takes everything from the end of the last
field taken up to that boundary as one skip field, or as the record's marker
when the boundary is a line end. A head word without a line end needs no
limit, so it can jump in its first cycle, up to its last boundary. A head
word with a line end that comes straight from the incoming word has no limit
in its first cycle and cannot jump then. A jump never leaves the head word.

A cycle that takes four fields, one of them the line end at the first line
limit that the offset has not passed, passes the next record's run of skip
columns from column 0 when that run and the next line limit both reach at
least two fields past the four taken. The offset and the column move to the
run's last field or to the next line limit, whichever comes first, and the
next cycle takes the fields up to there as one skip field, or as the record's
marker. A jump goes before a pass. Both are judged from registers and, for
the pass, the cycle's last take enable, and they only select the offset and
the column, so the take enables and the field path keep their depth.

A run that starts behind a typed column is measured from a column that the
open field has already left, so it is found a cycle late, and a run that ends
fewer than 5 fields past the open field is never jumped. In records of an
integer and a few skip fields the locator therefore takes four boundaries a
cycle (section Latency). The run registers follow a write of the schema one
cycle late, which does no harm because the configuration decoder writes only
to an idle tile, whose locator holds no word.

Due stamp
~~~~~~~~~

The back gives each group a due stamp, the ``stamp`` of its first slot plus
max(0, t - 5), where t is a third of the slots of the same input beat in the
groups before it, rounded down and held at 31 at most. Markers count as slots.
t counts the dispatch cycles of the beat ahead of the group at three slots a
cycle, the lanes' rate at ``LANES`` = 3, and the latency bound allows one
cycle for each dispatch cycle beyond six (section Latency). t starts again from 0 for a group whose first slot belongs to another input
beat than the last slot of the group before.

The packer keeps the due stamp of the group that opened the open beat. When a
group fills a beat and its remaining slots open the next one, the new beat
takes the group's due stamp if its first slot belongs to the same input beat
as the group's first slot, and the plain stamp of its first slot otherwise.
The output store keeps each beat's due stamp, and the tile sends it on
``out_due`` with the beat. The due stamp resets to 0, so a stream end that
gives no slot as a tile's first beat after reset sends 0. Due stamps wrap at
64 like the stamp. The top orders the beats of a column's two tiles by them
(section Top).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - place
     - work
   * - ingress registers
     - west end of the spine, 5 to 80 um from the west edge
     - A one-entry register slice per channel at the pins. ``tkeep`` becomes
       a byte count here, and ``tready`` is computed from flops only. The
       register loads whenever ``tready`` is high, so that its clock can be
       gated.
   * - boundary counters
     - spine
     - Per channel, the count of delimiter and line-end bytes in the held
       data beat, compared with the characters of its tile, registered for
       the latency pacing.
   * - configuration decoder
     - spine
     - One state per channel. A configuration beat holds its channel while
       it is applied. The channel waits until its tile has had no beat for
       ``QUIET_CYCLES`` and the registered ``cfg_idle`` is 1, and then asks
       for the shared ``cfg_`` bus, which carries one write per cycle and is
       granted in round-robin order among the channels that ask. A channel
       whose tile is busy never holds the bus. The beat is released in the
       cycle after its last write.
   * - tile link control
     - spine
     - Per tile, the ``in_valid`` flop, the registers of ``in_credit`` and
       ``cfg_idle``, the credit count, the work count of the latency pacing,
       copies of the tile's delimiter and line-end characters, the yield flop
       and ``space``.
   * - link data registers
     - west half of column k
     - One register per column (``in_data``, ``in_count`` and ``in_last``,
       520 flops), loaded every cycle from the ingress register and read by
       both tiles of the column.
   * - receivers
     - spine at column k
     - Per tile a receiver of ``RX_DEPTH`` beats, each kept with its due
       stamp and a count of the cycles it has waited, up to 3.
   * - egress arbiters
     - spine at column k
     - The order of every pair of entries of tiles 2k and 2k+1, kept in 18
       flops, and the choice of the beat to offer.
   * - egress stages
     - spine, halfway between column k and the east band
     - One register of one beat per channel, which halves the longest hop of
       the channel. It sends each tile's ``out_credit`` pulse from a flop of
       its own in the cycle that it takes the tile's beat.
   * - egress registers
     - east end of the spine, in a band of 50 um
     - A one-entry register slice per channel at the pins, with ``tid``.
   * - reset and clock
     - southwest corner, with the clock mux locked beside the clock pins
     - ``csv_reset_sync``, one reset register for the top and one for each
       tile, and ``csv_clock_mux``.

The places are those to which the placement script moves the registers by
query, and the receivers and arbiters are held in the east half of their
column. Only the egress register's flops are moved to the east band, without
the gates in front of them, because those gates merge the column's two
receivers and would drag the receivers' wires along the spine. The ingress
band is 75 um deep, deeper than the egress band, because hold repair puts the
largest share of the top's hold buffers in front of the ingress registers, and
in a band of 50 um they crowded the west end of the spine past routing.

The egress register loads from the stage in the cycle that it hands a beat
over, so egress ``tready`` reaches the stage's load enable as well, about 140
to 270 um from the east pins. The arbiter at column k learns of a take by the
stage from a flop one cycle later. To still move one beat per cycle, every
offer carries a parity bit. An offer made while the previous one is pending
assumes that it was taken and carries the next parity, the stage takes only
the parity it expects, and a refused beat is offered again. The link data
register, the stage and the egress register hold the complement of their data,
because the kit's flops have only an inverted output.

The link credits work the same way in both directions. The top sends a beat to
tile t only while its credit count for t is above 0 and decrements the count on
sending. Its count starts at 0 after reset and counts the ``IN_DEPTH`` pulses
that the tile sends when it leaves reset. A configuration beat is never sent
on ``in_``, so it takes no credit. The tile's count of ``out_`` credits starts
at ``RX_DEPTH``. RTL assertions check that neither count goes below 0 or above
its depth.

The link depths follow from the credit loops. On ``in_``, a credit at the
tile's pin in cycle f is registered in f+1, ``space`` rises at the port in
f+2, a beat presented then is accepted in f+2, and it is in the ingress
register in f+3 and at the tile's pin in f+4. The top's part of the loop is
therefore 4 cycles. A tile at 32 bytes per cycle takes a beat every 2 cycles,
so ``IN_DEPTH`` = 4 covers a loop of 8 cycles and leaves 4 for the tile, from
``in_valid`` at its pin to the credit of the freed entry. On ``out_``, a beat
on ``out_valid`` in cycle o is in the receiver in o+1, the egress stage
takes it at the end of o+1 and raises that tile's ``out_credit`` flop in the
same edge, the credit is at the tile's pin in o+2 and registered there in o+3,
and the tile can send on it in o+4. With ``RX_DEPTH`` = 3 this loop of 4 cycles
carries at most 0.75 beats per cycle from a tile, and a tile at full rate fills
3/8 = 0.375 beats per cycle when its beats leave full. Beats that leave part
filled, by the age rule, use the credits faster.

The packer closes a part-filled beat before the stream end only while its
output store is empty and an ``out_`` credit is free, so that tile is not
waiting on its loop. While fields are in flight behind the open beat it needs
two free credits, so that the last one is left for the full beat that those
fields make. It takes the last credit when the next group entered the tile at
least 4 cycles, the length of the loop, after the open beat's oldest slot,
because that group can wait for a credit's return and the old slots would
otherwise wait for it to fill their beat. A tile whose beats leave full may
be waiting on its loop, and a cycle lost there delays every beat queued
behind its credit.

When both receivers of a column offer a beat in the same cycle, one of the
beats waits a cycle, and so does its tile's credit. The arbiter decides the
order of every pair of receiver entries, one of each tile, when the later beat
of the pair arrives, from the due stamps on the tile pins and in the
receivers, and keeps it in flops. In that order the beat whose due stamp is
earlier by 3 or more goes first. Otherwise the beat that arrived first goes
first, then the one with the earlier due stamp, then a beat that is not full
(slot 7 not valid), and a pair that ties in all of these takes turns. Due
stamps are compared by their difference modulo 64. The choice selects the
flop of the two candidates as it selects their full bits, so the 6-bit
compare stays off the path that crosses the spine.

While both candidates have waited 3 cycles or more in their receivers, as
behind a low egress ``tready``, where no latency is counted, the arbiter lets
a full beat go first and takes turns between the tiles otherwise. A cycle that
a full beat loses there delays its tile's credit and every beat behind it. No
bound is derived for the wait of a beat behind the other tile's beats under
this order. ``pair_latency`` loads both tiles of every column, and the
engine's sign-off bench checks its slots against the latency bound (section
Measured results).

The latency pacing keeps a work count for each tile in units of 1/``LANES``
cycle. A data beat is charged

    max(2 × ``LANES``, n, ``LANES`` × d, n - d + ``LANES`` × p)
    + (3 × ``LANES`` on a TLAST beat)

units, where n is the number of delimiter and line-end bytes outside quotes
in the beat's 8-byte blocks that start below its byte count, d is the number
of long fields that end in those blocks, and p is the number of long fields
among d whose previous field is long as well. A long
field has at least ``DATE_MIN_BYTES`` = 10 bytes between its boundary byte and
the previous boundary byte, or the start of the stream, and it may have begun
in an earlier beat of the same tile. d is counted only for a tile whose
schema has been written with a date or timestamp type in any column since
reset, and d and p are 0 for every other tile. In whole cycles the charge
is the greatest of the lanes' share n / ``LANES``, the date unit's share d
(it takes one field a cycle), the lanes' share when each long field after a
long field takes a dispatch cycle of its own, and the floor of 2, plus 3 on a
TLAST beat.

Dispatch takes fields in order and at most one long field a cycle, so a long
field right after another starts a group without integers, and the lanes
idle for that cycle. Records of four dates and ten integers took 6 dispatch
cycles a beat, while n / ``LANES`` and d gave 4.67 (design review of the
pacing change, row 1). p is found from the blocks: a block with one boundary
byte that ends a long field sets a flag, any other block with a boundary byte
clears it, a long field counts in p when the flag is set before its block,
for each tile the top keeps the flag at the end of its previous beat, and a
TLAST beat clears it.

The top tracks quotes by the tile's own rule: every quote byte toggles the
in-quote state, and a TLAST beat clears it. A date whose quotes hold a
delimiter is then one long field, as the tile sees it (row 2).

- When a data beat for the tile is accepted, the count grows by the floor,
  2 × ``LANES``, at once, from the pins.
- Two cycles later the registered counts add the rest of the charge.
- The count falls by ``LANES`` every cycle, down to 0.
- ``space`` for the tile is low in a cycle in which the count is above
  ``WORK_LIMIT`` (three cycles of work), or in which the top holds no free
  credit for the tile.
- ``space`` is also low in the cycle after a data beat for the tile is
  accepted, because its charge is not known then. In the cycle after that the
  beat sits in the ingress register, and ``space`` compares the count plus
  the beat's charge above the floor with ``WORK_LIMIT``, because that charge
  reaches the count only one cycle later.
- ``space`` is also low for one cycle when the other tile of the channel has
  less work. In the cycle in which a data beat for the other tile is
  accepted, the link compares the counts that both links will hold in the next
  cycle: its own count after this cycle's decrement and landing charge, and
  the other tile's count after the same plus the floor of the beat it has
  just taken. When its own count exceeds that by more than ``LANES``, one
  cycle of work, the yield flop is set, and this tile's ``space`` is low in
  the second cycle after the accept.
- Once ``space`` is high while a beat for the tile waits on the port, it
  stays high until the beat is accepted.

Both tiles' ``space`` can be high in the same cycle, and a source may send
either beat first. When a source sends the older beat first, a tile of light
beats can be served in turn with a tile paced at its limit on heavier beats.
It then receives less than 3 fields per cycle and its lanes run dry. The tile
with less work runs dry first, so the tile with more work lets it go first.
The compare sees a beat in flight on the other tile only by its
floor, because its charge above the floor lands a cycle later. A yield costs
the tile that yields a cycle of its own work, so it yields only when its count
less that cycle still exceeds the other's. A tile paced at its limit that gave
up that cycle to a partner whose new beat was heavier than its floor would run
dry now and then and fall below 3 fields per cycle over a long run. The tile
that yields has more work than the other, and its beat only waits on the port,
where the latency is not yet counted. It yields at most once for each accept
of the other tile, which takes a beat at most every second cycle, so by
reasoning its ``space`` is free of the yield in at least every second cycle.
The rule never acts while one tile of a channel is idle, so the directed
latency cases that send traffic to one tile never see it.

``channel_mix_rate`` sends, as fast as ``space`` allows, beats of one record
of 7 integers of 8 and 9 digits to the even tile of every channel and beats of
one record of 15 short integers to the odd tile, and the engine testbench
asserts at least 2.9 fields per cycle at ingress on tiles 1 and 0. It runs in
``make rate_cases`` and in the engine's sign-off bench.

The ``space`` flop ended the top's tightest path in the layout of
pacing-trials-2 (+14.2 ps of setup at SS, on the RTL before the yield), so the
decision keeps the adder of the landing charge off the path from the ingress
register. The room left under the limit is ``WORK_LIMIT`` + 2 × ``LANES``
less the count after this cycle's decrement and landing charge, less 3 ×
``LANES`` for a TLAST beat. It comes from the link's work count through the
decrement, the landing add and two subtracts, one selected by the TLAST bit of
the ingress register. The beat in the ingress register fits when the room is
at least the floor, neither n nor ``LANES`` × d is above it, and n is not
above the room less ``LANES`` × p - d. The sum n - d + ``LANES`` × p is
taken on the room's side, so that n, the slowest count, meets only a compare.

The character compares run on the pins. For both tiles of the channel the
pins mark the delimiter and line-end bytes and take the quote parity within
each 4-byte group, two XOR levels, and ``tdest`` selects one tile's marks,
which the ingress register loads with the beat. The input budget leaves no
room for the whole beat's parity there. The ingress register's hold
buffers on the data pins lie ahead of these compares, and hold repair pads a
data bit once for all its loads. After its repair the top's ECO therefore
removes a hold buffer in front of a flop that misses the setup margin where
the flop keeps more than twice the hold margin. Hold is repaired at a margin of
5 ps, because a larger margin pads the data bits past the setup of these
compares. On the extracted wires the ECO gives each scan input under the hold
margin a buffer of its own, and repairs hold a second time only where a scene
misses it. In the cycle that the beat sits in
the ingress register, the 16 groups' parities are summed in front of each
group, together with the tile's state at the end of its previous beat, and a
mark counts as a boundary only outside quotes. That state, the long-field
flag, the count of boundary-free bytes and the date flag of the beat's tile
are loaded with the beat, selected by ``tdest``, and a previous beat of the
same tile that still sits in the ingress register hands over its own end
state. The path from the ingress register to ``space`` therefore starts at
the marks and the group parities, and holds the group prefix, the boundary
sum, the long-field prefix over the 8 blocks with its products by
``LANES``, and the compares with the room. A beat loaded while a write to
its tile's characters is still on its way is charged with the characters
from before the write. The yield flop takes the other tile's accept and the
compare of the two links' counts, and it meets that path only at the gate in
front of the ``space`` flop. The compare adds load to the work counts, which
lie in the cone of ``space`` through the room. These paths start at the
boundary counts, whose clock arrives up to 40 ps after that of the ``space``
flops and the ingress compares. Where such a register still misses setup on
the routed and extracted wires, the top's ECO puts a buffer on its clock pin
and so moves its capture later, provided the paths from its outputs keep
30 ps of setup and 15 ps of hold. A register whose outputs lack that room
keeps its clock, and the ECO then swaps the LVT cells of each path still under
3 ps of setup to their SLVT twins, which have the same footprint and pins and
so keep their wires, wherever the paths through a cell keep 15 ps of hold. In
release 1.9 the buffer takes six ``space`` flops and two egress slice flops,
and the swap takes 51 cells on the paths under 3 ps, among them the path into
``g_ingress[0].u_boundary_count.group_parity[19]``, whose outputs keep only
14.4 ps. Flat timing then meets setup by 3.7 ps (section Measured results).

A configuration beat adds no work and takes no credit, so it neither lowers
nor raises ``space``. n is the tile's own count of boundaries, and only a
TLAST beat's bytes past its byte count can raise it. A well-formed date or timestamp has at least 10 content
bytes and no boundary byte, so it is always a long field, and d is never below
the number of them. A date or timestamp field shorter than 10 bytes can only
be malformed, and it goes to a lane, which n pays for. The date unit also
takes malformed date and timestamp fields of 10 bytes or more. A numeric or skip field of 10 bytes or more
on a tile with a date column is charged as a date, which lowers that tile's
rate on long numeric fields. The flag is never cleared, because the top keeps
no copy of the schema. The long fields are found in 8-byte blocks. A long
field is longer than a block, so only the first boundary byte of a block can
end one, and a block ends one when its leading boundary-free bytes and the
boundary-free bytes before it add up to 10 or more. For each tile the top
keeps how many of its last 10 bytes hold no boundary, and a TLAST beat clears
that count.

The 3 cycles on a TLAST beat pay for the stream end in the tile. While a
group that ends a stream is on its way to the packer, the back holds dispatch
until the beats that it may still close fit the output store, which takes up
to 2 cycles. The last group of a stream also issues alone, and the field that
the stream end closes has no boundary byte, so the stream's fields can take up
to one lane cycle more than n / ``LANES``. A full egress beat is paid by the
lane share, because its 8 slots are charged 8 / ``LANES`` cycles, more than
the 2 cycles of its credit, and the part-filled beat that a TLAST beat closes
is covered by the same 3 cycles. Streams of a beat of 15 integers and a TLAST
beat of 7 fields, sent back to back, are charged 10 cycles each, which is the
time that the tile takes for each of them. With 2 cycles on a TLAST beat they
were charged 9, and the wait grew by a cycle with every stream.

Only a TLAST beat can be shorter than 64 bytes. Its bytes past the byte
count in the last block that it reaches are counted as well, because a mask
on every byte takes more cells than the top can spare. Such bytes can only raise the
charge, by at most 7 units, which costs pacing time after the stream's end and
never latency.

The threshold of three cycles keeps the lanes busy across the two cycles that
the boundary count takes to land and the cycle that
``space`` takes to answer. It was chosen from the engine testbench. At two
cycles the workload run gave 23.942 fields per cycle and the rates run missed
on tile 6 (2.953), at three cycles they gave 24.012 and passed, and 0, 1 and 4
cycles gave less.

Changes from the first plan
---------------------------

The architecture was changed after each design review and while it was built.
Each change has its own row in the design review, section Architecture
changes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - 1. The ``in_`` link carries a whole 64-byte beat (``in_data`` of 512
       bits, ``in_count`` of 7 bits) with credits, in place of 32-byte words
       with ``in_ready``. The tile holds ``IN_DEPTH`` beats and splits them
       into words itself, and the top's splitters are removed.
     - The top's beat buffers alone came to about 31,600 flops against its
       cell limit (second review, case 5). Credits also remove the ready
       round trip that dropped words (first review, finding 7).
   * - 2. The ``out_`` link uses credits (``out_credit``) in place of
       ``out_ready``, and the top keeps a receiver of ``RX_DEPTH`` = 2 beats
       per tile.
     - With ready registered at both ends a receiver needs three entries.
       With credits, two entries cover the round trip (finding 7, case 5).
   * - 3. The ingress and egress registers are one-entry register slices.
     - They keep the top's registers to those that timing and flow control
       need (case 5).
   * - 4. The latency pacing holds ``space`` low while the work charged to a
       tile is above a threshold.
     - Fields queued ahead of a field, in its own beat and in earlier beats,
       pushed its latency past 18 cycles (case 4). The pacing bounds the part
       that comes from earlier beats.
   * - 5. ``space`` never falls because a configuration packet waits.
       Configuration beats obey ``space`` like data beats.
     - The first plan lowered ``space`` while a packet waited, which
       deadlocks a packet of several beats (case 1).
   * - 6. A stream whose last slot has already left, or which gives no slot at
       all, ends with an extra egress beat that has no valid slot and
       ``tlast`` = 1.
     - Beats also leave before the stream end is known (when nothing is in
       flight behind them, or on the packer's wait limit), and an empty stream
       must still be closed. The first plan set ``tlast`` only on a beat that
       held a slot (finding 6).
   * - 7. One link data register per column drives ``in_data``, ``in_count``
       and ``in_last`` of both tiles, and each tile has its own ``in_valid``.
     - A channel carries at most one beat per cycle, so a register per tile
       holds nothing more. Sharing saves 2,080 flops in a top that is over
       its cell limit.
   * - 8. The latency bound of 18 cycles is counted at the tile's ports, and
       the engine's ports get 23 cycles.
     - The requirement bounds a tile's latency, and counting it at the
       engine's ports put the top's five registers inside it (section
       Latency).
   * - 9. The pacing threshold is three cycles of work, not two.
     - The boundary count lands two cycles after acceptance, and at two
       cycles the pacing starved the lanes (section Top).
   * - 10. A beat that needs more than six dispatch cycles gets one cycle
       more for each further dispatch cycle, and this is listed as a miss
       against the requirement.
     - The fields of such a beat cannot issue in time at the tile's rates,
       whatever the pacing does (section Latency).
   * - 11. The tile registers ``rst_n`` at its pin.
     - Every tile input is registered next to its pin, and the reset net
       otherwise crossed the tile boundary straight to every flop. The
       minimum reset pulse gains a cycle (section Reset).
   * - 12. The tile columns stand on a pitch of the tile width plus 12 um.
     - The tile came out at 132 um, which a pitch of 100 um cannot hold
       (section Floorplan).
   * - 13. ``tkeep`` is contiguous from byte 0 on every beat, configuration
       beats included.
     - The decoder counts a beat's writes from its byte count, and a
       configuration beat with a hole in ``tkeep`` stopped its channel in the
       engine testbench.
   * - 14. A register stage of one beat on each egress channel, halfway
       along the spine, returns the tiles' ``out_`` credits.
     - Each egress channel crossed 280 to 450 um of spine in one cycle and
       missed by 308.8 ps at global route (engine-route-2).
   * - 15. On a tile whose schema has been written with a date or timestamp
       type, the pacing charges one cycle for each field of 10 bytes or more.
     - The date unit takes one field a cycle, and beats of dates charged as
       boundaries pushed the fields behind them past the bound (section Top).
   * - 16. A TLAST beat is charged 2 cycles more, in place of 1.
     - It closes a part-filled egress beat that no slot pays for, and short
       streams charged at exactly the ``out_`` loop's rate missed the bound
       (section Top).
   * - 17. The egress arbiter lets a full beat go before one that is not
       full.
     - A cycle that a full beat loses delays its tile's credit and every beat
       behind it (section Top).
   * - 18. Both levels share one scan swap and one stitch script, and the
       top's own flops form chains 32 to 39.
     - The top's flow had no scan step. The shared scripts keep the chains of
       both levels alike (section Scan and test).
   * - 19. In the second cycle after an accept, ``space`` counts the whole
       charge of the beat in the ingress register, in place of a hold for a
       16-byte quarter of four or more boundary bytes.
     - A beat let in before the charge of the one ahead was counted waited
       behind more than three cycles of work, and paced beats reached 20
       cycles at the tile (section Top).
   * - 20. A TLAST beat is charged 3 cycles more, in place of 2.
     - The back holds dispatch for up to 2 cycles at a stream end and the
       last group issues alone, so streams of 15 integers and 7 fields took
       10 cycles against the 9 charged, and the wait grew with every stream
       (section Top).
   * - 21. A date or timestamp field of fewer than 10 bytes goes to a lane,
       which flags it malformed, and its slot keeps its type.
     - Such a field can only be malformed. The date unit took a cycle for
       each while the pacing charged it as a boundary, and beats of empty
       dates reached 366 cycles (section Top).
   * - 22. A tile with more than 2 cycles of work lowers ``space`` for one
       cycle when the other tile of its channel has just taken a beat with no
       work queued ahead of it.
     - The lanes of a tile whose beats came second on its channel ran dry in
       the engine workload (section Top).
   * - 23. The extractor's history moves two words in one cycle when the
       next group starts in the first stored word.
     - A beat whose upper word's fields joined a group begun in its lower
       word left dispatch a cycle without a group, so the beat took a cycle
       more than its charge and the wait grew beat by beat (section
       Latency, latency-cases-3).
   * - 24. The top's receiver holds three beats for each tile
       (``RX_DEPTH`` = 3), and the packer closes a part-filled beat while
       fields are in flight only when two ``out_`` credits are free.
     - On the loop of 4 cycles two entries carried only the lanes' rate once
       half the beats left part filled, so a backlog did not drain (section
       Top, loop-trials-1, trial J).
   * - 25. The cycle stamp is 6 bits wide, in place of 5.
     - A slot that reached the packer 32 cycles after its beat looked young
       again and its beat was held (section Tile, loop-trials-1).
   * - 26. The pacing charges a long field right after another a dispatch
       cycle of its own.
     - Records of four dates and ten integers took more dispatch cycles than
       they were charged, and the wait grew beat by beat (section Top,
       latency-sweep-1).
   * - 27. The pacing counts only boundary bytes outside quotes, by the
       tile's own quote parity.
     - A date whose quotes hold a delimiter looked like short pieces and was
       not charged to the date unit. Charging quote bytes as dates in its
       place cut a tile with a date column to one quoted field a cycle
       (section Top, latency-sweep-2).
   * - 28. A part-filled beat takes the last ``out_`` credit when the next
       group entered the tile at least 4 cycles after its oldest slot.
     - A burst's last slots waited for a new beat's fields to fill their beat
       and left a cycle over the bound (section Top, latency-sweep-2).
   * - 29. A tile lowers ``space`` for one cycle after the other tile's
       accept whenever it holds more work than the other tile, in place of
       only when the other tile's work is at the floor.
     - The lighter tile of a channel whose tiles got beats of 7 and 15 fields
       received 2.827 fields per cycle against the design rate of 3 (design
       review, review of the pacing ECO, row 3, and section Top).
   * - 30. The field locator jumps over runs of skip columns in the head
       word, and passes the next record's run from column 0 in the cycle
       that takes a line end.
     - Beats of 62 skip fields and an integer took 16 locator cycles and
       left 6 cycles over the bound (sections Tile and Latency).
   * - 31. The tile sends a due stamp with every ``out_`` beat, and the
       egress arbiter lets the beat that is due first go first. Full first
       and turns remain for two beats that have both waited 3 cycles.
     - With both tiles of a channel loaded, beats waited at the arbiter past
       their bound (design review, open case 29, and section Top).

Changes 19 to 22 come from the pacing trials (pacing-trials-1 to
pacing-trials-3), and change 23 from latency-cases-3. All five are in release
1.3. Changes 24 to 26 are in release 1.4, changes 27 and 28 in release 1.5,
and changes 29 to 31 in release 1.6. The design review keeps the open cases
that they leave.

The fixed-point rules (case 2) and the counting of the port budgets from the
mean clock arrival (case 3) were fixed in the second review. They are given in
the interface specification, section Column types, and in section Port timing
below.

RTL freeze
----------

The RTL was frozen at commit c6e51c4, which judges the packer's early close in
the cycle in which the beat leaves. Since then one change has been made, for a
failing check: the sign-off command's gate-level runs of the top, which start
from random states, failed on the tiles' assertions before the top's reset
reached them, so commit 100d8fe starts those assertions after four reset
cycles in a row. It touches only variables that the assertions read, and the
synthesized tile is byte-identical. The RTL is frozen at commit 100d8fe. A
later change to the RTL needs a reason from a report, a review or a failing
test, and its commit must name that reason. Every layout and sign-off run
must then be made again.

Release 1.3 changes the RTL for the latency misses of ``make latency_cases``
and the lane bubbles of the engine workload, changes 19 to 23 in the table
above, each commit naming its case. Release 1.4 changes it for the ``out_``
loop, the stamp's wrap and the pacing of date runs and quoted dates, changes
24 to 26. Release 1.5 changes it for the quote count of the pacing and the
last ``out_`` credit, changes 27 and 28. Release 1.6 changes it
for the rate of the lighter tile of a channel, the locator's skip runs and the
egress order of two loaded tiles, changes 29 to 31, and gives the tile the
port ``out_due``. Both levels are laid out again from the changed RTL each
time. The layout figures in this specification are release 1.2's unless a row
names a later release or run.

Floorplan
---------

The outline is 581.526 by 380.160 um (layout-trials-1, floorplan log). The
tiles stand in two rows of four, with the spine between the rows and a west
strip of 11.952 um. The upper row is placed mirrored about the x axis (MX), so
the pin edge of every tile faces the spine. The floorplan script reads the
tile's size from its abstract and derives the column pitch, the spine height
and the outline from it. The figures below are for the tile at 55.5%
utilization, 133.434 by 134.190 um (section Tile size).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - west strip
     - 0 to 11.952
     - 0 to 134.190 and 245.970 to 380.160
   * - tile column c (c = 0 to 3)
     - 11.952 + 145.296c to 145.386 + 145.296c
     - row dependent
   * - lower row (R0)
     - per column
     - 0 to 134.190
   * - spine
     - 0 to 581.526
     - 134.190 to 245.970
   * - upper row (MX)
     - per column
     - 245.970 to 380.160

The column pitch is the tile width plus the 12 um gap, rounded down to the
0.144 um grid on which the M3 and M5 tracks meet, so every tile pin lands on a
track: 133.434 + 12 = 145.434 um gives 145.296 um, and the gaps between the
tile columns are 11.862 um. The west strip's 12 um are rounded down the same
way. The width is 11.952 + 3 × 145.296 + 133.434 + 0.2 = 581.474 um,
rounded up to whole sites. The height follows from the spine (section Spine
height). Tiles route their signals on M2 to M6 and the top on M2 to M7, with M1
left to the cells' pins and rails. M8 and M9 carry power only. The top may use
only M7 over a tile, and M7 is vertical, so every horizontal top wire runs in
the spine on M2, M4 and M6.

Inside a tile the data flows from the west half of the pin edge through the
parse units to the lanes and back to the east half. The pins of a tile are
grouped by interface on its spine-facing edge. The ``in_`` stream pins take
the west half and the ``out_`` stream pins, ``out_due`` among them, the east
half. The ``cfg_`` pins
and ``in_credit`` sit between them west of ``clk``, and ``out_credit``,
``rst_n`` and the ``scan_`` pins east of it. Ingress pins are on the west end of the spine and egress pins
on the east end, with a cell keep-out of 5 um behind each pin edge. At the
west edge the spine's rows still run on to 2.052 um under the keep-out, where
only their end caps stand, so that the west strip's first M3 straps feed their
rails (section Power). The west strip carries the clock from the southwest
corner up to the spine, and it holds the reset, test and scan pins.

Tile size
~~~~~~~~~

The tile's core is sized from its synthesized netlist at 55.5% utilization,
with every flop counted as its scan twin and one buffer per signal port but
the clock. That area is 9,716.8 um², which needs a core of 17,508 um²
(layout-trials-1). The square core in whole rows and sites is 132.354 by
132.570 um, and the die adds two rows of margin on three sides and four rows
on the pin edge, which gives 133.434 by 134.190 um, 17,906 um², under the
die area goal of 18,000 um².

The plan's tile was 88 um square, for about 26,000 cells at about 0.15 um²
each. The built tile has twice the cells (section Cell counts) at 0.18 um² per
cell. ``LANES`` stays at 3 because the throughput goal of 24 fields per cycle
for the engine needs it, and no logic was added or removed to change the size.

Tile pins
~~~~~~~~~

Tile pins are on M3 and M5 at every second track, which gives 1 / (2 × 0.036 um)
+ 1 / (2 × 0.048 um) = 24.3 pins per um of edge. The pin step keeps 1 um free
at each corner, places ``clk`` in the middle of the edge, and gives the stream
groups the edge up to 4 um from the middle and the other two groups the rest,
0.5 um clear of ``clk``. The stretches below are those of the 133.434 um pin
edge of the tile at 55.5% utilization.

.. list-table::
   :header-rows: 1
   :widths: 20 42 10 14 14

   * - group
     - ports
     - pins
     - needs (um)
     - stretch (um)
   * - ``in_`` stream
     - ``in_data`` 512, ``in_count`` 7, ``in_valid``, ``in_last``
     - 521
     - 21.4
     - 1.000 to 62.717
   * - ``cfg_`` and input credit
     - ``cfg_valid``, ``cfg_addr`` 8, ``cfg_data`` 8, ``cfg_idle``,
       ``in_credit``
     - 19
     - 0.8
     - 62.717 to 66.217
   * - ``clk``
     - ``clk``
     - 1
     -
     - 66.717
   * - output credit, reset and scan
     - ``out_credit``, ``rst_n``, ``scan_en``, ``scan_in`` 4, ``scan_out`` 4
     - 11
     - 0.5
     - 67.217 to 70.717
   * - ``out_`` stream
     - ``out_data`` 512, ``out_user`` 96, ``out_valid``, ``out_last``,
       ``out_due`` 6
     - 616
     - 25.3
     - 70.717 to 132.434
   * - total
     -
     - 1,168
     - 48.1
     -

The west stream group is split into one share for each 64-bit word of
``in_data`` and one for the count, valid and last bits. The east group is
split into one share for ``out_valid``, ``out_last`` and ``out_due`` and one
for each slot with its 64 data bits and 12 user bits. Each share is as long as
its part of the group's pins, so bus bits keep their order at the edge. The
pin step reports 521 stream inputs on the west half, 616 stream outputs on the
east half and 31 pins between (layout-trials-1).

Spine height
~~~~~~~~~~~~

The spine carries every horizontal wire of the top. The floorplan script counts
the wires of the cut at the middle of each column: every ingress channel that
runs on to a column further east, every egress channel that comes from a column
further west, and the links of the column's own two tiles, half of which cross
its middle (1,168 wires). A channel is counted by its ports, 583 wires for an
ingress channel and 612 for an egress channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cut
     - channels crossing besides the links
     - wires
   * - middle of column 0
     - 3 ingress
     - 2,917
   * - middle of column 1
     - 2 ingress, 1 egress
     - 2,946
   * - middle of column 2
     - 1 ingress, 2 egress
     - 2,975
   * - middle of column 3
     - 3 egress
     - 3,004

With M2 at 30% use and M4 and M6 at 60%, the spine offers 0.3 / 0.036 + 0.6 /
0.048 + 0.6 / 0.064 = 30.2 wires per um of height, so the busiest cut needs
3,004 / 30.2 = 99.4 um. The end pins need 83.4 um (section Top pins). Two tiles
and 99.4 um of spine come to 367.8 um, and the die is extended to half a pad
beyond the next bump row (380 um) and to whole rows, which gives 380.160 um and
a spine of 111.780 um. That leaves 12.3 um (12%) above the wire count for the supply
via stacks, which block M2, M4 and M6 tracks, and for the keep-outs behind the
end pins. The trial global route of the top still overflowed at the spine's
ends after its M7 straps over the spine were thinned from every 10 um to every
80 um (design review, finding 9).

Top pins
~~~~~~~~

End pins are on M2, M4 and M6 at every second track, leaving out the M2 tracks
next to a rail, which gives 3 / 0.27 + 0.5 / 0.048 + 0.5 / 0.064 = 29.3 pins per
um of edge. They are spread over the spine's height less 1 um at each side.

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
     - 79.5 of 111.8 um
   * - east end of the spine
     - ``egress0`` to ``egress3``, 612 each (``tdata`` 512, ``tuser`` 96,
       ``tid``, ``tlast``, ``tvalid``, ``tready``)
     - 2,448
     - 83.4 of 111.8 um
   * - west edge of the west strip
     - ``rst_n``, ``test_mode`` and ``scan_en`` at 5 to 8 um, ``scan_in`` 40
       beside the lower row, ``scan_out`` 40 beside the upper row
     - 83
     -
   * - south edge at the southwest corner
     - ``clk`` and ``scan_clk`` on M5, 4 and 6 um from the corner
     - 2
     -

The engine has 4,865 pins.

Clocking
--------

``clk`` and ``scan_clk`` enter on the south edge at the southwest corner, where
the chip's clock generator sits. ``csv_clock_mux`` selects ``scan_clk`` when
``test_mode`` is 1, and both clocks share one tree from its output. In mode
``shift``, ``scan_clk`` therefore takes the same tree as ``clk``. The other
engines of the chip share ``clk``.

The mux is placed beside the clock pins, at (5.3, 0.8) um, where the plan put
it, and the clock tree stage locks it there before it builds the tree. Left
free, the tree builder moved the mux to the middle of the spine. ``scan_clk``
was then a plain net of 480 um up to the mux in mode ``func``, repair buffered
it as data, and in mode ``shift`` the registers were clocked up to 887 ps after
the pin at SS (engine-route-5, design review, open case 15). Locked beside the
pins, the mux cost 17 ps at the latest register in mode ``func`` at the tree
stage of engine-route-6.

The tree builder reads each tile's own latency from the clock tree arcs of the
tile's timing views, and balances the tiles' registers against the spine's.
A tile ``clk`` pin is therefore reached earlier than the spine's registers by
the tile's own latency. The budgets below leave 50 ps under the limit. With
the tile's latest register at 203 ps (tile-signoff-3), the top can take up to
600 - 203 = 397 ps for its part.

.. list-table::
   :header-rows: 1
   :widths: 40 15 30 15

   * - part of the insertion delay at SS
     - budget
     - measured
     - run
   * - ``clk`` pin to a tile ``clk`` pin (mux, trunk and tree)
     - 300 ps
     - 355.8 to 373.0 ps in mode ``func``, 349.0 to 366.1 ps in mode
       ``shift``
     - release-11, timing ECO stage
   * - tile ``clk`` pin to its registers
     - 250 ps
     - 206.4 ps mean arrival, 16.0 ps of skew
     - release-11, tile sign-off ``clocks`` figures
   * - ``clk`` pin to every register of the block
     - 550 ps
     - 516.3 to 586.2 ps in mode ``func``, 509.8 to 579.7 ps in mode
       ``shift``
     - release-11, clock report
   * - limit
     - 600 ps
     -
     -

The three figures come from three timing sessions, each with its own
extraction, so the first two do not add up to the third. The tile ``clk`` pins
miss their budget by up to 73 ps, and this is listed in the design review
(open case 18). The tree places the pins by balance, not by distance. The
spine's registers lie 8 to 15 levels deep, because the top's 19,272 clock sinks
need at least 300 leaves of 64 pins (engine-route-6). A tile pin at 300 ps
would clock the tile's registers 40 to 70 ps ahead of the spine's registers
that feed them, and by reasoning the skew between those would grow by as much.
The latest register of the block, at 586.2 ps in release-11, is 36 ps over
its budget of 550 ps, and the limit of 600 ps at every register is met.

The skew limit of 100 ps is measured flat over every register of the block,
the tiles' registers included, by the project's clock report (``make
clock_report``). It links the routed top and the eight routed tiles with their
extracted parasitics and takes the spread of the latest arrivals, without
derates, at all 126,028 register clock pins. In release-11 that spread is
69.9 ps at SS and 53.3 ps at FF in both modes, and the latest arrival is
409.8 ps at FF. With 5% derates, earliest early against latest late and
without reconvergence credit, the spread is 145.9 ps at SS and 104.4 ps at FF
in mode ``func``. The report prints that figure and does not judge it.
Inside each tile the spread is 17.1 ps at SS, and over the top's own
registers 69.9 ps, the block's whole spread (release-11's clock report).

Power
-----

Supply enters only through the bump array. The bumps sit on a 50 um pitch from
(25, 25) um, with VDD where the sum of the bump's column and row is even, and
only where the whole pad lies in the die. The outline of 581.526 by 380.160 um
holds 12 columns and 8 rows, 96 bumps with 48 of each supply
(floorplan/bumps.csv, written by scripts/bump_map.py). Every tile lies under
three bump columns and three bump rows, and the spine under two bump rows.

A pad is four M9 strips of 2 um, 11.375 um wide with slots of 1.125 um, and
10 um tall, centred on its bump. The deck allows no M9 shape wider than 2 um
(rule M9.W.5), so the pad is drawn from the M9 mesh itself. Two of the four
strips are straps of the bump's own net that run on through the pad, so the
bump feeds the mesh directly. The other net's two straps stop 1.125 um short of
the pad, and strips of the bump's net fill the pad between their ends, each
joined by a V8 array to the M8 strap of its net under the pad. The four strips
are the net's pins. The bump covers the whole pad, so the IR run is fed over
the whole of every strip: each strip gets five points 2 um apart, and the 2 um
squares that the sign-off command draws around them cover it from end to end
(signoff/csv_engine.sources.toml, written by scripts/ir_sources.py, which
checks every square against the pins of the placed top's DEF). Up to release
1.1 the run was fed at one point a strip, over the strip's V8 array, which left
the current of a 10 um pad to enter through 2 um of each strip; on the same
layout that read 0.7 mV more on VDD (ir-split-2).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M9
     - bump pads, and a mesh of 2 um straps every 3.125 um, VDD and VSS in
       turn, sixteen to a bump pitch (1.25 ohm a square for each net)
   * - M8
     - a 2 um VDD strap and a 2 um VSS strap every 10 um, 2.5 um below and
       above every bump row, and a 1 um strap in each 3 um gap between
       them, VDD and VSS in turn, joined to M9 by V8 arrays but to no stack
       (1.34 ohm a square for each net)
   * - M7
     - a VDD and VSS pair of 0.544 um straps every 10 um over the tiles, with
       vias to the tiles' M6 straps
   * - M6, M5
     - the tile's straps. M5 straps of 0.312 um, each net every 5.4 um. M6
       straps of 0.288 um in VSS and VDD pairs 0.36 um apart, the pairs
       every 10.8 um and centred on the core (13 of each net). The M6 straps
       are the tile's supply pins.
   * - M3
     - outside the tiles, 0.234 um straps every 5.04 um for each net, each
       centred on an M3 track, with a via stack to every M8 strap of its net
       that it crosses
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
both ends grows with the square of its length. With M7 pairs every 10 um and
each M6 net every 10.8 um, a via of each net sits on a grid of 10 by 10.8 um,
inside the pitch of 20 um that gives (20 / 43)² = 0.22 of that drop, 0.15% to
0.22%. This is an estimate.

The M6 straps are paired, not alternated, because alternating straps every
5.4 um always left one net a gap of 5.4 um or more at the south or the north
rows. Clock buffer clusters there were fed over that gap on thin M5, and the
tile missed its share (design review, open case 16). In pairs, each net has a
strap within about 2 um of both edge rows, and every interior point is still
within 5.4 um of a strap of each net. The M5 straps were widened from 0.12 um
to 0.312 um, a width of the layer's table, because the M5 run from a row to
its M6 strap carried the largest share of the drop.

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 22 18

   * - level
     - share
     - fed at
     - measured
     - run
   * - tile
     - 0.8%, 5.6 mV
     - 182 VDD and 169 VSS points, where the top's M7 straps cross the
       tile's M6 straps
     - 0.59% VDD (4.15 mV), 0.51% VSS (3.55 mV)
     - release-11
   * - top
     - 1.6%, 11.2 mV
     - the whole of each pad strip, 192 strips of each net
     - 1.59% VDD (11.1 mV) and 1.38% VSS (9.67 mV), both at the spine's
       east end. The drops at the tiles' feed nodes were not read
     - release-11

The spine's grid is sized from the current of its hottest cells, 10.6 uA/um2 in
a 10 um square at its ends against 1.7 uA/um2 on average (workload power, TT,
from the power run of a trial of this grid). The M1 and M2 rails of a net are
28 ohm/um together and each serves 0.54 um of row. A rail fed at both ends of a
span L drops J x 0.54 um x 28 ohm/um x L² / 8, which is 0.5 mV at L = 5.04 um,
the M3 strap pitch. A 0.234 um M3 strap is 2.8 ohm/um and collects J x 5.04 um
= 53 uA/um there, so between M8 straps 10 um apart it drops 53 uA/um x
2.8 ohm/um x (10 um)² / 8 = 1.9 mV. Each stack carries up to 0.53 mA through
twelve cuts a level, about 2.5 mV. The spine's own cells therefore see up to
about 4.9 mV below M8, and the mesh must bring the drop from the bumps to M8
within the remaining 6.3 mV of the 11.2 mV share. An M8 strap pitch of 5 um
would halve the strap's 1.9 mV but doubles the stacks and the tracks below
them, so the stacked M8 straps stay at 10 um and M9, which takes no stacks, is
filled as densely as the deck's 1 um spacing allows. The 3 um gaps between the
M8 straps take a 1 um strap each, VDD and VSS in turn, at the deck's 1 um
spacing of wide M8 (M8.S.8) and under its 2 um width limit (M8.W.5). These
straps join M9 through V8 arrays but take no stack, so they cost no track below
M8, and they are a third of each net's M8 width (ir-split-1, ir-split-2).
With M8 pairs every 6.25 um the spine's east
end did not route (935 router violations, engine-route-10). M3 straps of a net
every 2.52 um put a V2 cut on each rail every 1.26 um, which leaves no site for
the scan flops (engine-route-11), and a wider M3 strap has no power via rule in
the platform. The first M3 strap stands on the first track of the west strip's
rows, so that the strip's 7.9 um of rows have straps of both nets at both
ends. The spine's rows start at the same x = 2.052 um, under the west pin
keep-out, so that the strip's first VDD strap (2.205 um) and VSS strap
(4.725 um) feed their west ends too. Cut at the keep-out, as they were up to
engine-route-16, their first 2.2 um (VDD) and 4.7 um (VSS) were fed from the
east alone, and the cells there read the top's worst VSS drop in
engine-route-15, 12.7 mV. The placement blockage of the keep-out begins beyond
the rows' end caps, so no other cell stands there.

At the east end the strap pitch from the west leaves the last VDD strap
4.8 um short of the rows' end (576.504 um) and the last VSS strap 2.3 um
short, so one more strap of the net whose last strap is farther, VDD here,
stands on the last M3 track whose strap ends at least 40 nm inside the rows
(x = 576.333 um). pdngen drops a strap that ends 18 nm short of the keep-out.
Fed from one side, the rails' last 4.8 um read the top's worst VDD drop in
release-13, 11.3 mV at 576.3 um. With the strap, that corner reads 8.7 mV,
and the top's worst VDD node lies elsewhere in the spine (section Measured
results).

A cell on a strap of one net is fed by the other net's rails from straps
2.52 um away on both sides, the farthest that any cell can be. The tree's
buffers switch every cycle and draw the largest currents in the spine, so the
clock tree stage moves each of them to the nearest place midway between a VDD
and a VSS strap, 1.26 um from each, before the rest are legalized around them.
That cuts the worst rail resistance to a buffer by a quarter. In
engine-route-17, 772 buffers moved 0.79 um on average and 2.43 um at most.

Synthesis maps every clock gate to ICGx1. A gate drives up to seven registers,
and at the spine's ends, where hold repair crowds the rows, those registers
drift up to 15 um from their gate. The sign-off run of commit 862dc5e read
66.6 ps of slew at TT on 21 register clock pins behind such gates, against the
60 ps limit. The clock tree stage therefore sizes each gate whose registers
read over the tree's 55 ps aim at SS to ICGx2, or ICGx3 where still over, and
the ECO does the same for registers over 54 ps at TT on the routed wires, the
limit less a tenth. In the layout of commit 1658811 that sized 237 gates after
the tree and 5 in the ECO, and the registers behind clock gates read at most
53.7 ps at TT on the ECO's extraction (clock-slew-1).

The stacks block horizontal tracks in the spine. A stack's M4 pad is 0.28 um
tall and its M6 pad 0.288 um, which take 7 M4 tracks (0.048 um pitch) and 6 M6
tracks (0.064 um pitch). Stacks line up under each M8 strap, two rows every
10 um, so they take 6.7% of the M4 tracks and 7.7% of the M6 tracks. With M2 at
30% use and M4 and M6 at 60% of the tracks left, the spine offers 0.3 / 0.036 +
0.6 x 0.933 / 0.048 + 0.6 x 0.923 / 0.064 = 28.6 wires per um, and the busiest
cut needs 3,004 / 28.6 = 105.0 um of the spine's 111.8 um (section Spine
height). The M3 straps take 7 of every 70 M3 tracks, and their V2 cuts lie
inside the rails, so M2 keeps its tracks.

The grid's ends keep the design rule manual's bars after routing. Where a strap
stands over the end of a row, the rail is drawn on under its V2 cut and by the
rail's width beyond it, so that M2 encloses the cut by 5 nm (eight cuts between
tiles 4 and 6). Where a wire's tip faces the end of an M3 strap within 25 nm,
the strap end is drawn back to 25 nm and loses its end cut (14 strap ends in
release 1.7). In the tile, the M3 piece of each M5 strap's via stack runs across
the M3 tracks, and its ends are drawn back until the nearest track that the
router may use is 25 nm away, so that one net's stacks keep five of their six
V3 cuts.

On this grid, with the east end strap, the top reads 1.47% on VDD and 1.29% on VSS in
release-14. Without that strap it read 1.609% (over its 1.6% share) and 1.388% in
release-13, 1.59% and 1.38% in release-11, and
1.52% and 1.40% in release 1.2 (commit 3f8f560). Without the M8 gap straps and
fed at one point a pad strip it read 1.72% and 1.50% in release 1.1 (commit
33a1c8c), 1.70% and 1.61% in engine-route-17, and 1.76% and 1.82% in
engine-route-15 (release 1.0), against 37.5% and 16.6% on the earlier grid,
whose spine reached M7 only every 80 um (engine-signoff-4). Across
engine-route-9 to 17 the worst drop moved with each placement among leaf
buffers of the tree and the ports' buffers at the spine's east and west ends,
and stayed between 1.6% and 1.8%. Both ends hold the ports' buffers and the
I/O registers, at 55 to 65% of their area in cells against 0 to 40% in the
middle of the spine. The drops of the top's own cells and of the tiles add,
and the sign-off command's IR check counts each tile's power from the tile's
own run. A run of engine-route-17 in which the tiles drew nothing read 11.1 mV
of the 11.9 mV at the worst VDD node and 10.0 mV of the 11.3 mV at the worst
VSS node, and 0.2 to 0.5 mV at the tiles' feed nodes. The drop at the spine's
ends therefore comes from the top's own cells, not from the mesh that carries
the tiles' current, which adds 0.8 and 1.2 mV there. At the tiles' feed nodes
the top drops at most 1.11% on VDD and 1.12% on VSS in release 1.2 (1.29% and
1.34% in engine-route-15 and 17), so with that release's tile drop of 0.47%
the drop in every tile was 1.59% on either rail at the workload power, and
1.98% and 1.99% at 1.25 times that power, inside the requirement's 3%.
Release-11 read only the worst drop of each rail. Taken in place of the drop
at the feed nodes, with the tile's 0.59% and 0.51%, it bounds the drop in
every tile at 1.25 times the workload power to 2.73% on VDD and 2.36% on VSS.

At the spine's ends the M8 and M9 mesh with its V8 cuts gives about 6 mV of the
top's 12 mV on VDD, the via stacks 1.2 to 1.4 mV, and M3, the rails and the
cells' pins the rest. That split comes from solving the layout of trial E of clock-slew-1, which
differs from release 1.1's in five clock gates, again with the stacks' and the
mesh's resistance cut a hundredfold (ir-split-1). The
ends lie 45 to 50 um from the nearest VDD bump, and their current density is
about six times the spine's mean. The gap straps took 0.8 mV off VDD at both
ends, and feeding the pads over their whole strips another 0.7 mV
(ir-split-2).

The sign-off command models each tile as one current sink joined to every
node of its M6 pins. In engine-route-8, the 196 M6-to-M7 vias of u_tile4
carried its 48.0 mA with a median of 0.06 mA and a largest of 1.95 mA, where a
tile that draws its current over its area would load them about evenly
(0.24 mA each). The tiles' share of the drop is therefore judged by the tile's
own IR run, fed at the top's M7 vias, and the top's run gives the drop of the
grid down to those vias. The workload for power is all-numeric records of short
fields on all eight tiles, with the activity of the workload run.

Scan and test
-------------

Every flip-flop is a scan flop (``SDFH*``), and ``scan_en`` is also the test
enable of every clock gate. Both levels run one scan swap script and one scan
stitch script, each with its own number of chains, first port, pin edge and
number of passes. The chains are stitched by location in layout, four in each
tile and eight at the top, which gives 40 chains on ``scan_in`` and
``scan_out``. The interface specification, section Scan and test, gives each
chain's length and whether it inverts. ``scan_out[39:32]`` are tied to 0 in the
RTL, and the stitch connects them.

A tile chain runs in two passes over the tile and ends at the scan pins on its
pin edge. A top chain takes one band of the spine, an eighth of the top's
flops by height, and runs in four passes along it (east, west, east, west), so
that it starts and ends at the west end beside the scan pins. For n flops in p
passes the chain's wire is about p × 582 + n × 14 / (3p) um, which is least at
p = 4.4 for n = 2,420, and p must be even. ``scan_out[39:32]`` stand beside the
upper row of tiles, so the last flop of a top chain is 135 to 204 um from its
pin (engine-route-7).

The two flops of the reset synchronizer are swapped like every other flop,
and the stitch places them next to each other on one chain. The first stage
then feeds only the second stage's D and SI, and no chain ends on it.
``test_mode`` bypasses the synchronizer, so shifting through it does not
disturb reset.

``scan_en`` has 21,129 loads at the top, and the placement stage builds its
buffer tree by location (607 buffers, 13 levels, at most 42 loads a net, engine-route-7). ``scan_en`` is held by case analysis in both modes, so the
tree's delay is timed in neither.

The scan shift simulation (``make scan_shift``) shifts a pattern through every
chain of a final netlist without delays and compares every bit that comes out.
It also checks each chain's length against the stitch's record and the sum of
the lengths against the flops of the netlist. In release-11 it passes
the tile's 4 chains with all 12,605 flops and the block's 40 chains with all
126,028 flops, each flop on a chain of its measured length.
It simulates no capture cycle and no timing.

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

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - level
     - plan
     - limit setting
     - built
   * - tile
     - 26,000
     - 52,000
     - 56,780 cells and 12,605 flops synthesized with the changes of
       release 1.6 (release-11). 50,420 cells and 12,298 flops synthesized
       (tile-place-2). 51,819 cells and 12,433 flops synthesized, 54,924
       placed and 62,328 routed with the clock tree and hold buffers
       (tile-route-2). 51,972 cells and 12,432 flops synthesized and 62,482
       routed (tile-signoff-3).
   * - top
     - 48,000 (16,000 in the first plan)
     - 96,000
     - 68,649 cells synthesized, eight of which are the tile instances,
       with 25,188 flops, 2,593 clock gates and no full adder (release-11,
       synthesis log). 48,564 with 19,364 flops and 1,757 clock gates
       (engine-route-17, the flow from commit 862dc5e on). 47,880 with full
       adders (engine-route-15, release 1.0) and 47,973 in engine-route-7.
       47,257 with 19,264 flops before the pacing changes (engine-route-3),
       and 43,321 before the credit and stage changes (engine-place-3).
   * - engine
     - about 224,000 placed
     -
     - about 511,700 placed, as the sum of eight tiles at 54,924
       (tile-route-2) and the top's 72,266 with its repeaters and port
       buffers (engine-place-2)

The tile's count rose between the two runs because the front was shortened
from seven cycles to five in between. Trial syntheses of each half alone,
before that change, gave about 29,500 cells for the front, of which the
extractor's four aligners are about 7,000 and the input FIFO with its pin
register about 4,900, and about 22,000 for the back, of which each lane is
about 3,500. These trials are not recorded as runs.

The number of converter lanes was checked in tile-lanes-1, which synthesized the
frozen RTL at ``LANES`` = 2 and 4 by a parameter override, with the frozen
tile's synthesis settings, and ran the tile testbench's workload case on the
RTL at each value. The figures are those of that run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 16 30

   * - ``LANES``
     - cells
     - flops
     - cell area
     - fields per cycle
     - worst latency
   * - 2
     - 45,689
     - 11,993
     - 7,407.9 um²
     - 1.998
     - 35 cycles, over the bound of 18
   * - 3
     - 51,972
     - 12,432
     - 8,158.1 um²
     - 3.000
     - 16 cycles
   * - 4
     - 56,944
     - 12,871
     - 8,817.2 um²
     - 2.995
     - 14 cycles

``LANES`` stays at 3. Two lanes miss the goal of 3.0 fields per cycle for a
tile, and so 24.0 for the engine, and miss the latency bound as well. Four
lanes add 4,972 cells to each tile, which takes it over its limit setting of
52,000, and they gain no rate in the testbench, which paces its input by the
top's rule for three lanes. Eight tiles and the top's planned 48,000 cells come to about 464,000
synthesized cells at three lanes, against about 504,000 at four.

The top's own cells are at its corrected size of 48,000, three times the first
plan's 16,000, and half the limit setting. Most of its flops are fixed
by its structure, as the table shows. In a trial synthesis of the top alone,
the boundary counters of the pacing came to about 8,000 cells and the egress
arbiters' selects to about 7,400, the largest blocks besides the flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - top register
     - bits per copy
     - copies
     - flops
   * - ingress register
     - 522
     - 4
     - 2,088
   * - link data register
     - 520
     - 4
     - 2,080
   * - receiver (three entries, each with its due stamp and wait count)
     - 3 × 617
     - 8
     - 14,808
   * - egress arbiter, order of the entry pairs
     - 18
     - 4
     - 72
   * - egress stage
     - 610
     - 4
     - 2,440
   * - egress register
     - 610
     - 4
     - 2,440
   * - total
     -
     -
     - 23,928

The tile link control, the boundary counters, the decoder and the reset
registers make up the rest of the flops.

Latency
-------

The requirement bounds a tile's ingress-to-typed-output latency at 18 cycles
without backpressure. It is counted at the engine's ports, from the cycle in
which a beat is accepted on ``ingress<k>`` to the cycle in which the
``egress<k>`` beat holding the value is valid. The design misses it there. The
engine's fixed path below is 14 cycles, so even a beat of six dispatch cycles
leaves 19 cycles after its accept at best, and section Measured results gives
the worst latencies at the engine's ports.

The design is built to 18 cycles at the tile's own ports, from the cycle in
which ``in_valid`` carries a beat to the cycle in which ``out_valid`` carries a
slot of one of its fields, and to 23 cycles at the engine's ports, the tile's
18 plus the ingress register, the tile link register, the receiver, the egress
stage and the egress register. The interface specification, section Latency
and throughput, gives these bounds as the testbenches assert them, with the
allowance for dense beats.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - fixed path of the first slot of a beat
     - cycles
   * - tile front, ``in_valid`` to the issue bundle
     - 5
   * - tile back, issue bundle to ``out_valid``
     - 4
   * - tile, ``in_valid`` to ``out_valid``
     - 9
   * - top, ingress register and link register
     - 2
   * - top, receiver, egress stage and egress register
     - 3
   * - engine, ingress acceptance to egress valid
     - 14

A word that holds a quote byte or starts inside quotes takes one cycle more in
the classifier, and the upper word of a beat reaches the classifier one cycle
after the lower word. A field issued in dispatch cycle d of its beat leaves
the tile in cycle 8 + d when no work is queued ahead of the beat. Six dispatch
cycles, which a word of 16 numeric fields needs at ``LANES`` = 3, therefore
end by cycle 14. The other four cycles of the bound are left for the upper
word and quote bytes, for the work queued ahead of the beat, and for the
packer, which sends a beat that is not full once its oldest slot's beat
entered the tile ``LEAVE_AGE`` = 13 cycles earlier, so such a slot leaves by
cycle 14 when an ``out_`` credit is free. Four cycles are not enough for all of
these at once, and the testbenches measure what the design gives (section
Measured results).

Work already queued in the tile when a beat is accepted delays the beat by as
many dispatch cycles. The pacing lets a beat in only while the work count,
with the charge of a beat still in the ingress register, is at most three
cycles. The charge holds only while dispatch takes no cycle without a group
in the middle of a beat. The history therefore moves two words in one cycle
when the next group starts in the first stored word, since a beat whose upper
word's fields join a group that began in its lower word would otherwise leave
such a cycle before the next beat's first group.

The directed latency cases, which ``make latency_cases`` runs in both
testbenches, send such traffic to one tile. Section Measured results gives the
figures.

Beats limited by the tile's rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some beats cannot meet 18 cycles even with nothing queued ahead of them,
because their own fields pass a unit of the tile at its fixed rate, whatever
the pacing does.

Dispatch takes at most ``LANES`` numeric fields, counting dates shorter than
``DATE_MIN_BYTES``, one longer date field and four order positions a cycle,
so a beat needs D dispatch cycles, the count that the interface specification
defines in section Latency and throughput. Its last
field issues in dispatch cycle D and leaves the tile in cycle 8 + D. With the
same four cycles kept for the upper word, quote bytes, queued work and the
packer, the bound is 18 + max(0, D - 6) cycles at the tile and 23 + max(0,
D - 6) at the engine. This allowance is a miss against the requirement, listed
in the design review (open case 1), and the testbenches assert the bound with
it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - beat at ``LANES`` = 3
     - dispatch cycles
     - bound at the tile
     - bound at the engine
   * - 16 one-digit integers in one word, two 15-digit integers in the other
     - 6
     - 18
     - 23
   * - 32 one-byte records of a skip column (32 markers)
     - 8
     - 20
     - 25
   * - 32 one-digit fields
     - 11
     - 23
     - 28
   * - 64 empty integer fields (64 delimiters)
     - 22
     - 34
     - 39

A date or timestamp field shorter than ``DATE_MIN_BYTES`` goes to a lane
(section Tile), so D counts its slot in the lane term with the numeric slots,
as the interface specification defines it. A beat of 64 empty dates has
D = 22 and a bound of 34 cycles at the tile.

The locator takes four boundaries a cycle, skip fields and markers included,
except where it passes a run of skip columns in one cycle (section Skip
runs). A field that ends at boundary b of its beat, counted from the beat's
first byte, with no run passed before it, is located in locator cycle
ceil(b / 4) and leaves the tile no earlier than cycle 8 + ceil(b / 4). D
counts slots only, and a skip field has none, so this can exceed 8 + D.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - boundaries before and at a beat's last slot, no run passed
     - locator cycles
     - earliest cycle at the tile
     - earliest cycle at the engine
   * - 24
     - 6
     - 14
     - 19
   * - 40
     - 10
     - 18
     - 23
   * - 63
     - 16
     - 24
     - 29

The table gives the locator's share alone. Dispatch then takes at most four
fields a cycle from the head of the field queue, skip fields and markers
included, and a word that holds a quote byte adds the classifier's cycle. No
allowance is kept for either, so a beat of D = 6 or less can miss the bound
when more than 24 boundaries lie before and at its last slot. In the sweep of
latency-sweep-4 at ``LANES`` = 3, the fewest boundaries that missed were 33 in
beats with quote bytes and 37 in beats without, and the worst slot left in
cycle 27 at the tile and 32 at the engine, behind 62 boundaries. Runs of skip
columns that the locator passes take such beats out of this count. ``sparse_latency`` sends beats of one record of 62
skip fields from column 0 and an integer, D = 1, and its slot leaves within 12
cycles at the tile and 17 at the engine. ``skip_run_latency`` sends records of
an integer and 5 to 22 skip fields, whose runs start behind the integer, so
the locator finds each run a cycle late and takes the shorter ones four
boundaries a cycle. Its worst slot, in records of 8 skip fields, leaves in cycle 24 at the tile
and 29 at the engine, over the bounds of 18 and 23 (``make latency_cases`` on
commit c85060a). This is listed in the design review as a miss.

The pacing charges every boundary 1/``LANES`` cycle, skip fields included,
which is never less than the locator's cost, so it does not undercount the
work that a beat leaves for the beats behind it. On beats of long skip runs it
charges more than the tile needs, 63 units or 21 cycles for a beat of
``sparse_latency``, which holds such beats at the port, where latency is not
counted.

Throughput
----------

The design rate is one field per lane per cycle, which is 3 fields per cycle
for a tile and 24 for the engine at ``LANES`` = 3. The workload run measures it
and prints ``FIGURE fields_per_cycle N``. The rate holds under these
conditions.

- An ingress channel carries one beat of 64 bytes per cycle for its two tiles,
  and a tile is charged at least two cycles per beat, so a tile receives at
  most 32 bytes per cycle. Three fields per cycle therefore need fields of at
  most 10 bytes with their boundary byte.
- The date unit takes one date or timestamp field per cycle per tile.
- The locator takes four boundaries per cycle, which bounds the rate of skip
  fields outside the runs that it passes in one cycle.
- Both tiles of a column at full rate give 6 slots per cycle, so the egress
  channel must carry 0.75 beats per cycle when beats leave full, and each
  tile's ``out_`` loop 0.375 of the 0.75 beats per cycle that it carries
  (section Top).

The pacing charges a beat n / ``LANES`` cycles, counted in fractions of a
cycle, so it does not hold a stream of numeric fields below the design rate.
A charge in whole cycles would, because a beat of 10 boundaries would be
charged 4 cycles for 3.3 cycles of work and the tile would fall to 2.5 fields
per cycle.

The workload figure is measured at the ports over whole blocks of the
repeated workload, and is exact where the ports repeat (interface
specification, section Throughput figure). The workload runs give 24.000000
fields per cycle at the engine and 3.000000 at the tile, every tile exact
(release-11's sign-off benches).

The tile testbench paces its input by the top's rule (section Top) for a tile
alone, without the other tile of a channel. Its input credit loop is three
cycles shorter than the top's, so it keeps the tile's input FIFO fuller than
the top can.

Reset
-----

The engine has one functional clock domain, ``clk``, so its only reset is the
reset of that domain. ``scan_clk`` is used only in mode ``shift``. ``rst_n`` is
asynchronous to ``clk``. It is synchronized by ``csv_reset_sync`` (two flops)
and then passes one reset register for the top and one for each tile, and
every tile registers it once more at its pin. ``test_mode`` = 1 bypasses the
synchronizer.

A reset drops everything in flight: the beats in the ingress registers, tile
FIFOs, pipelines, receivers and egress registers, and a configuration packet
being applied. Every setting returns to its reset value. While the engine is
in reset, ``tready``, ``space`` and egress ``tvalid`` are 0, so no port offers
or accepts a transfer. After reset each tile sends its ``IN_DEPTH`` credit
pulses, and ``space`` rises as they arrive. The top leaves reset three cycles
after ``rst_n`` rises, and ``tready`` rises one cycle later. The first cycle
after an edge of ``rst_n`` begins at the next rising edge of ``clk``, and the
synchronizer can add one cycle to these counts. The interface
specification, section Reset, gives the outcome at the ports.

The minimum reset pulse is 8 cycles of ``clk``, against a least length of 3.

- The synchronizer and the reset registers delay the pulse and never shorten
  it, except that each asynchronous edge can cost one cycle at the
  synchronizer. A pulse of P cycles at the pin is therefore at least P - 1
  cycles long at the synchronizer's output.
- Every control flop has a synchronous reset and clears in one cycle of
  reset. Data flops without a reset are marked empty by their valid flags.
- The tiles enter and leave reset one cycle after the top, because of the
  register at their pin. The two ends of each link must be in reset together
  long enough that the last outputs that one end sent before its reset reach
  a pin register of the other end while that end is still in reset. This needs
  the reset to last one cycle more than the offset between the ends, 2 cycles
  at the synchronizer's output.

The least pulse is therefore 3 cycles at the pin, and 8 cycles leave 5 cycles
of margin. Both testbenches run their reset cases at 8 cycles. In trial runs
of the engine testbench with the reset register at the tile's pin, a pulse of 1
cycle left a wrong credit count, and pulses of 2 and 3 cycles passed from
random start states. Those runs drove ``rst_n`` in step with ``clk``, so the
lost cycle of an asynchronous edge was not exercised.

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

In mode ``func`` the chains carry no data, so the scan ports keep only a bound
of one period without clock latency, up to the register that takes a scan
input inside a tile. A tile's view states that register's setup against the
tile's ``clk`` pin, net of the tile's own insertion, so the views would grant
the top's part the tile's insertion a second time. The timing ECO therefore
bounds the top's part, from the ``scan_in`` ports to the tiles' ``scan_in``
pins, at 888 - 250 = 638 ps, one period less the tile's insertion budget.
Release 1.1, without that bound, missed the period by 2.6 ps in flat timing
on ``scan_in[25]`` to tile 6 (flat-scan-in-1).

This matters for chip integration. Counted from the pin, an egress output would
have to be valid 888 - 444 - 27 = 417 ps after the clock edge at the ``clk``
pin, while the egress registers are clocked about 550 ps after it by the
insertion budget (second review, case 3). The budgets can only hold relative to
the port registers' own clock. The neighbouring registers of the chip must
therefore be clocked at the engine's mean port-register arrival within ±30 ps
at every corner, and any offset inside that tolerance comes out of the chip's
side of the path. The budgets are handed over as this requirement, with the
mean arrival measured by the timing runs, in the integration notes.

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - item
     - target or plan
     - measured
     - run
   * - tile, synthesized cells
     - 26,000 planned, 52,000 limit setting
     - 56,780, over the limit setting. The sign-off ``size`` check counts
       56,470 without buffers and ties, against its bound of 78,000
     - release-11, sign-off ``size`` check
   * - tile, outline
     - 88 um square planned, die at most 18,000 um2
     - 133.434 by 134.190 um (17,906 um2), at 55.5% utilization
     - layout-trials-1, floorplan log
   * - tile, setup and hold slack
     - 0 or more
     - +18.3 ps setup at SS, +4.5 ps hold at FF
     - release-11, sign-off ``slack`` check
   * - tile, clock latency at SS
     - 250 ps
     - 206.4 ps mean arrival, 7.9 ps port skew
     - release-11, sign-off ``clocks`` check
   * - tile, static IR drop at the top's M7 vias
     - 0.8%
     - 0.59% VDD, 0.51% VSS
     - release-11, sign-off ``ir`` check
   * - top, synthesized cells
     - 48,000 planned (16,000 in the first plan), 96,000 limit setting
     - 68,471 (eight of them tiles)
     - release-13, synthesis log
   * - top, setup and hold slack by sign-off
     - 0 or more
     - every corner and mode passes, worst +4.7 ps setup (SS) and +4.1
       ps hold (FF)
     - release-14, sign-off ``slack`` check
   * - block, flat setup and hold slack
     - 0 or more
     - every end passes, worst +3.7 ps setup at SS (a work count of
       ``g_link[5]``), hold +14.0 ps at SS and +4.6 ps at FF. TT not run
     - release-14, ``make flat_timing``
   * - block, clock insertion and skew at SS
     - 600 ps and 100 ps
     - 595.4 ps, 72.1 ps
     - release-14, ``make clock_report``
   * - top, ``clk`` pin to tile ``clk`` pins at SS
     - 300 ps budget
     - 355.3 to 380.7 ps, a miss
     - release-14, timing ECO stage
   * - top, static IR drop at the bumps
     - 1.6%
     - 1.47% VDD and 1.29% VSS
     - release-14, sign-off ``ir`` check
   * - top, mean clock arrival and port skew at SS
     - 44.4 ps port skew
     - 558.1 ps mean arrival, 37.3 ps port skew, 49.7 ps clock slew at TT
     - release-14, sign-off ``clocks`` check
   * - block, power at the workload, TT
     - recorded
     - 374.7 mW, of which the tiles 272.5 mW
     - release-14, sign-off ``power`` check
   * - tile, mutants and controls caught
     - at least 85% and 70%
     - 29 of 30 mutants (survivor 21), 18 of 20 controls and one more
       proved equivalent (survivors 90 and 105)
     - release-11, sign-off ``mutants`` check
   * - top, mutants and controls caught
     - at least 85% and 70%
     - 28 of 30 mutants (survivors 1 and 16), 20 of 20 controls
     - release-14, sign-off ``mutants`` check
   * - tile, line and branch coverage
     - at least 90% each
     - 100% of lines, 99.75% of branches (406 of 407, the clamp of
       ``thirds_next`` at 31 in ``csv_tile_back.sv`` uncovered)
     - release-11, sign-off ``coverage`` check
   * - top, line and branch coverage
     - at least 90% each
     - 99.93% of lines, 99.28% of branches
     - release-14, sign-off ``coverage`` check
   * - engine, outline
     - 400 by 280 um planned
     - 581.526 by 380.160 um, 96 bumps
     - layout-trials-1, floorplan log
   * - engine, scan chains
     - 40 chains shift
     - 40 pass, 126,028 flops
     - release-11, ``make scan_shift``
   * - engine, throughput
     - 24 fields per cycle
     - 24.000000, every tile exact
     - engine testbench, workload, release-13 sign-off ``bench`` check
   * - tile, throughput
     - 3 fields per cycle
     - 3.000000, exact
     - tile testbench, workload, release-11 sign-off ``bench`` check
   * - engine, latency at the ports in the workload run
     - 18 cycles, the requirement
     - 21 cycles, a miss (23 is the design's bound)
     - engine testbench, workload, release-13 sign-off ``bench`` check
   * - tile, latency in the workload run
     - 18 cycles
     - 15 cycles
     - tile testbench, workload, release-11 sign-off ``bench`` check
   * - tile and engine, latency of beats of 32 one-digit and of 64 empty
       fields
     - 23 and 34 cycles at the tile, 28 and 39 at the engine (the design's
       allowance)
     - 21 and 32 at the tile, 26 and 37 at the engine
     - ``make latency_cases`` on commit c85060a (latency-sweep-3),
       ``dense_latency`` and ``empty_latency``
   * - tile, latency of the other directed cases, as the worst slot against
       its own bound
     - 18 cycles plus the allowance of the slot's beat
     - 12/18 (``sparse_latency``), 14/18 (``random_numeric_latency``), 15/18
       (``beat_latency``, ``beat_gap_latency``), 16/18
       (``paced_plain_latency``, ``paced_date_latency``,
       ``date_run_latency``, ``quoted_date_latency``,
       ``split_group_latency``, ``quoted_numeric_latency``), 17/18
       (``paced_latency``, ``burst_queue_latency``), 18/18
       (``record_pass``), 19/20 (``marker_burst_latency``), 25/27
       (``mixed_date_latency``), 30/33 (``record_burst_latency``), 31/33
       (``pair_latency``), 32/34 (``short_date_latency``) and 24/18
       (``skip_run_latency``, a miss)
     - ``make latency_cases`` on commit c85060a (latency-sweep-3)
   * - engine, latency of the same cases at its ports
     - 18 cycles, the requirement; the design's bound is 23 plus the
       allowance of the slot's beat
     - 17/23 (``sparse_latency``), 19/23 (``random_numeric_latency``), 20/23
       (``beat_latency``, ``beat_gap_latency``), 21/23
       (``paced_plain_latency``, ``paced_date_latency``,
       ``date_run_latency``, ``quoted_date_latency``,
       ``split_group_latency``), 22/23 (``paced_latency``,
       ``burst_queue_latency``, ``quoted_numeric_latency``,
       ``pair_latency``), 23/23 (``record_pass``, ``pair_order_latency``,
       ``pair_load_latency``, ``pair_mix_latency``), 24/25
       (``marker_burst_latency``), 30/32 (``mixed_date_latency``), 35/38
       (``record_burst_latency``), 37/39 (``short_date_latency``), 29/23
       (``skip_run_latency``) and 24/23 (``pair_sweep_latency``). Every
       case but ``sparse_latency`` misses 18, and ``skip_run_latency`` and
       ``pair_sweep_latency`` also miss the design's bound
     - ``make latency_cases`` on commit 9b1e12b (release-13)
   * - engine, latency with both tiles of every channel loaded by random
       sources
     - 23 cycles plus the allowance of the slot's beat
     - 7 of 120 runs over, each by one cycle (24 against 23, or 39 against
       38), a miss; ``pair_sweep_latency`` is run 59
     - engine testbench, ``pairs`` set of the random latency sweep, 120 runs
       on commit 92c8d6e (release-13)
   * - engine, ingress rate on a tile with a date column, quoted one-digit
       fields
     - 3 fields per cycle, at least 2.9 asserted
     - 3.000
     - engine testbench, ``quoted_date_tile_rate``, release-11 sign-off
       ``bench`` check
   * - engine, ingress rate of beats of a timestamp and a 43-byte skip field
     - 32 bytes per cycle, at least 31 asserted
     - 32.000
     - engine testbench, ``timestamp_skip_rate``, release-11 sign-off
       ``bench`` check
   * - engine, ingress rate of the two tiles of a channel, beats of 7 and of
       15 fields
     - 3 fields per cycle, at least 2.9 asserted
     - 2.996 on tile 0, of 7-field beats, and 3.000 on tile 1
     - engine testbench, ``channel_mix_rate``, ``make rate_cases`` on
       commit 92c8d6e (release-13)
   * - engine, sustained rate of every tile, both tiles of each channel
       loaded with random numeric records of up to 9 bytes, the older beat
       first
     - 3 fields per cycle, a shortfall of at most 11 fields at egress
       asserted
     - 2.9997 to 3.0006, largest shortfall 7 fields (tile 7)
     - engine testbench, ``block_rate``, ``make rate_cases`` on commit
       92c8d6e (release-13)

The runs are recorded in runs/. Release 1.6's layout, sign-off and own-check
figures come from release-11, the release run of commit dc55b2e, which ran
the sign-off command and the project's own checks on layouts built from that
commit's files. A clean clone of commit dc55b2e rebuilt both levels with final
DEFs and netlists byte for byte those of release-11. The workload latencies
and the rate cases come from release-11's sign-off benches. The outlines come
from layout-trials-1, and the directed latency figures and the random sources
from latency-sweep-3, on commit c85060a, whose RTL is that of release 1.6. The
others come from the runs listed in the design review.
