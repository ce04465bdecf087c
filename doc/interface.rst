CSV parse engine interface specification
========================================

The engine has four AXI4-Stream ingress channels and four egress channels.
Channel k serves tiles 2k and 2k+1. You send text streams and configuration
packets on ``ingress<k>``, each beat addressed to one of the two tiles by
``tdest``, and the engine returns the typed values of each tile's fields on
``egress<k>``, marked with the tile by ``tid``. Each tile parses its own stream
independently, with its own characters and schema. This document gives what
you see at the engine's ports and at the tile's ports. The design behind it is
described in the specification.

Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps in mode ``func``
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains, and enables every clock gate
   * - ``scan_in``
     - in
     - 40
     - chain inputs (32 tile chains, four per tile, and 8 top chains)
   * - ``scan_out``
     - out
     - 40
     - chain outputs
   * - ``ingress<k>_tdata``
     - in
     - 512
     - byte i at bits 8i+7:8i, byte 0 first in stream order
   * - ``ingress<k>_tkeep``
     - in
     - 64
     - bit i marks byte i as valid, contiguous from bit 0
   * - ``ingress<k>_tlast``
     - in
     - 1
     - last beat of a data stream or of a configuration packet
   * - ``ingress<k>_tdest``
     - in
     - 1
     - 0 for tile 2k, 1 for tile 2k+1
   * - ``ingress<k>_tuser``
     - in
     - 1
     - 0 for a data beat, 1 for a configuration beat
   * - ``ingress<k>_tvalid``
     - in
     - 1
     - a beat is presented
   * - ``ingress<k>_tready``
     - out
     - 1
     - the channel's ingress register can take a beat
   * - ``ingress<k>_space``
     - out
     - 2
     - bit j is high while tile 2k+j can take one more beat
   * - ``egress<k>_tdata``
     - out
     - 512
     - eight 64-bit slots, slot i at bits 64i+63:64i
   * - ``egress<k>_tuser``
     - out
     - 96
     - 12 bits per slot, slot i at bits 12i+11:12i
   * - ``egress<k>_tid``
     - out
     - 1
     - 0 for tile 2k, 1 for tile 2k+1
   * - ``egress<k>_tlast``
     - out
     - 1
     - the beat closes the stream of tile ``tid``
   * - ``egress<k>_tvalid``
     - out
     - 1
     - a beat is presented
   * - ``egress<k>_tready``
     - in
     - 1
     - the sink takes the beat

k runs from 0 to 3. The port timing budgets are given in the specification,
section Port timing.

Ingress
-------

The usual AXI4-Stream handshake applies. A beat is accepted in a cycle in which
``tvalid`` and ``tready`` are both high, and once you raise ``tvalid`` you must
hold it and the beat unchanged until the beat is accepted. The engine adds
these rules.

- ``tkeep`` must be contiguous from bit 0 on every beat, data and
  configuration. On a data beat it must be all ones unless ``tlast`` is 1, and
  a TLAST beat can hold 0 to 64 bytes. On a configuration beat only the last
  write can therefore be cut (section Configuration).
- On a data beat, ``tlast`` ends the tile's stream. On a configuration beat it
  ends the packet and does not end the data stream.
- ``tdest`` and ``tuser`` must stay constant over the beats of a configuration
  packet. Data beats for the two tiles of a channel can be interleaved beat by
  beat, and each tile sees its own beats in channel order.
- You may raise ``tvalid`` for a beat for tile 2k+j, data or configuration,
  only in a cycle in which ``space[j]`` is high. A beat raised while its
  ``space`` bit is low breaks the protocol, and the outcome is not specified.
- ``space[j]`` is high in a cycle in which the engine holds an input credit
  for tile 2k+j that no accepted data beat has claimed and the tile's pacing
  work is at most three cycles (the specification, section Top), except in the
  cycles below. A data beat is charged the greater of 2 cycles, its delimiter
  and line-end bytes outside quotes divided by ``LANES``, its fields of 10
  bytes or more that end in it, and the delimiter and line-end bytes that end
  its shorter fields, with ``LANES`` more for each field of 10 bytes or more
  that follows another such field, divided by ``LANES``, plus 3 cycles on a
  TLAST beat. Quotes are tracked as the tile tracks them (section Parsing),
  and a field that began in the tile's earlier beat counts with its bytes
  there, unless a TLAST beat came between. The fields of 10 bytes or more count only on
  a tile to which a schema entry with a date or timestamp type has been
  written since reset, even if that column was written back to another type
  later. On a TLAST beat the bytes past ``tkeep`` in its last
  8-byte block are counted too, so null bytes that hold delimiters or line
  ends slow the pacing a little after the stream's end. A configuration beat
  takes no credit and adds no work, so ``space`` never falls because of one.
- ``space[j]`` is low in the cycle after a data beat for tile 2k+j is
  accepted. In the cycle after that it already counts that beat's whole
  charge.
- ``space[j]`` is also low for one cycle so that the other tile of the channel
  can take a beat first when it has less work. This is the second cycle after
  a data beat for the other tile is accepted, when, in the cycle between, tile
  2k+j's pacing work is more than the other tile's. In that cycle the other
  tile's work counts the beat it has just taken at its floor of 2 cycles. A
  source that sends the older of the two tiles' beats first then sends the
  other tile's beat in that cycle and tile 2k+j's in the next.
- Once ``space[j]`` is high while a beat for tile 2k+j waits on the port
  (``tvalid`` high, ``tready`` low), it stays high until the beat is
  accepted, and only a reset lowers it before then.
- ``tready`` comes from flops only, so it never depends on ``tvalid`` in the
  same cycle. It is low while the ingress register holds a beat that cannot
  move on in the next cycle (a data beat whose tile has no free credit, or a
  configuration beat that is being applied) and while the engine is in reset.
  A low ``tready`` holds both tiles of the channel.

Parsing
-------

Each tile has three characters: the delimiter (reset value ``,``, 0x2C), the
quote (``"``, 0x22) and the line end (``\n``, 0x0A). The three must differ, and
a setting with two equal characters gives results that are not specified.
Only one line-end byte is recognized, so with CR LF line ends the CR byte
belongs to the last field of each record.

Every byte equal to the quote character toggles the tile's in-quote state. The
state carries across beats and is cleared at the end of the stream. A
boundary is a byte equal to the delimiter or the line end that is outside
quotes. A delimiter or line end inside quotes is ordinary field content.

The bytes between boundaries form a field. A delimiter ends a field, and the
next field of the same record starts right after it. A line end ends a field
and its record, and after a line end no field is open until the next byte. At
the end of the stream (``tlast``), a field is open if a byte was seen after the
last line end or if the last boundary was a delimiter, and that field is closed
as the last field of its record. An empty line is a record with one empty
field. Columns count from 0 within a record, and the end of the stream clears
the column count as well as the quote state. A field past column 63 gives no
value.

The examples below use the reset settings, so every column is an integer
column, except where the schema is stated.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - stream bytes
     - slots (column: value)
   * - ``12,-3\n``
     - 0: 12. 1: -3, end of record.
   * - ``12,-3`` then ``tlast``
     - 0: 12. 1: -3, end of record. The stream ends.
   * - ``7,\n``
     - 0: 7. 1: malformed (empty), end of record.
   * - ``\n``
     - 0: malformed (empty), end of record.
   * - ``7,`` then ``tlast``
     - 0: 7. 1: malformed (empty), end of record.
   * - ``7\n`` then a TLAST beat with no valid byte
     - 0: 7, end of record. No field is open at the stream end.
   * - a TLAST beat with no valid byte, alone
     - no slot. One egress beat with no valid slot and ``tlast`` = 1.
   * - ``"42"\n``
     - 0: 42, end of record.
   * - ``"4,5",6\n``
     - 0: malformed (content ``4,5``). 1: 6, end of record.
   * - ``1"2,3\n4"\n``
     - 0: malformed (one field ``1"2,3\n4"`` with stray quotes), end of record.
   * - ``1,2,3\n``, column 1 skip
     - 0: 1. 2: 3, end of record.
   * - ``1,2,3\n``, column 2 skip
     - 0: 1. 1: 2. 2: marker, end of record.
   * - a record of 70 integer fields
     - 0 to 63: values. Marker in column 63, end of record.
   * - ``a,b\n``, every column skip
     - 1: marker, end of record.

Column types
------------

Each column has a schema entry that gives its type and, for fixed-point, its
scale. The value of a field is computed from its content. If the field has at
least two bytes and both its first and its last byte are the quote character,
the content is the field without those two bytes. Otherwise it is the whole
field. Any other quote byte in the content makes a numeric, date or timestamp
field malformed. A malformed field gives value 0 and the malformed flag 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 30

   * - type
     - name
     - value
     - malformed when
   * - 0
     - skip
     - no slot
     - never
   * - 1
     - integer
     - 64-bit two's complement
     - content over 16 bytes, or not an integer
   * - 2
     - fixed-point
     - the number times 10 to the power of the scale, as a signed 64-bit
       integer
     - content over 16 bytes, not a number, more fraction digits than the
       scale, or a result outside -2^63 to 2^63-1
   * - 3
     - date
     - days since 1970-01-01, negative before it
     - content over 32 bytes, or not a valid date
   * - 4
     - timestamp
     - microseconds since 1970-01-01T00:00:00
     - content over 32 bytes, or not a valid timestamp
   * - 5 to 7
     - reserved
     - treated as skip and reported as type 0
     - never

An integer is an optional sign (``+`` or ``-``) followed by one or more digits,
with nothing else (no spaces). Sixteen bytes cannot overflow 64 bits, and the
limits 2^63-1 and -2^63 cannot be written in 16 bytes.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - integer content
     - value
     - malformed
   * - ``42``
     - 42
     - 0
   * - ``-17``
     - -17
     - 0
   * - ``+5``
     - 5
     - 0
   * - ``007``
     - 7
     - 0
   * - ``-0``
     - 0
     - 0
   * - ``9999999999999999`` (16 digits)
     - 9999999999999999
     - 0
   * - empty
     - 0
     - 1
   * - ``-``
     - 0
     - 1
   * - ``1.5``
     - 0
     - 1
   * - ``12`` after a space
     - 0
     - 1
   * - ``12a``
     - 0
     - 1
   * - ``12345678901234567`` (17 bytes)
     - 0
     - 1
   * - ``9223372036854775807`` (19 bytes)
     - 0
     - 1

A fixed-point number with scale s is an optional sign, digits, an optional
``.`` and digits, with at least one digit in all. At most s digits may follow
the ``.``, and a number with more is malformed (it is never rounded or
truncated). The value is the decimal number times 10^s, and it is malformed if
it lies outside -2^63 to 2^63-1.

.. list-table::
   :header-rows: 1
   :widths: 10 35 35 20

   * - scale
     - content
     - value
     - malformed
   * - 2
     - ``12.5``
     - 1250
     - 0
   * - 2
     - ``12.50``
     - 1250
     - 0
   * - 2
     - ``-0.01``
     - -1
     - 0
   * - 2
     - ``5.``
     - 500
     - 0
   * - 2
     - ``.5``
     - 50
     - 0
   * - 2
     - ``+.5``
     - 50
     - 0
   * - 2
     - ``-0``
     - 0
     - 0
   * - 2
     - ``1.239``
     - 0
     - 1
   * - 2
     - ``.``
     - 0
     - 1
   * - 2
     - ``1.2.3``
     - 0
     - 1
   * - 2
     - ``1e5``
     - 0
     - 1
   * - 0
     - ``12.``
     - 12
     - 0
   * - 0
     - ``12.0``
     - 0
     - 1
   * - 15
     - ``9223``
     - 9223000000000000000
     - 0
   * - 15
     - ``9224``
     - 0
     - 1
   * - 15
     - ``9999``
     - 0
     - 1
   * - 15
     - ``-9223``
     - -9223000000000000000
     - 0
   * - 15
     - ``-9224``
     - 0
     - 1
   * - 3
     - ``9223372036854775``
     - 9223372036854775000
     - 0
   * - 3
     - ``9223372036854776``
     - 0
     - 1
   * - 4
     - ``-922337203685477``
     - -9223372036854770000
     - 0
   * - 4
     - ``-922337203685478``
     - 0
     - 1

A date is exactly ``YYYY-MM-DD`` with digits where shown. The year is 0000 to
9999 in the proleptic Gregorian calendar, the month 01 to 12 and the day 01 to
the length of that month. A year is a leap year if it is divisible by 4 and not
by 100, or divisible by 400.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - date content
     - value
     - malformed
   * - ``1970-01-01``
     - 0
     - 0
   * - ``1969-12-31``
     - -1
     - 0
   * - ``2000-02-29``
     - 11016
     - 0
   * - ``2024-01-01``
     - 19723
     - 0
   * - ``2024-02-29``
     - 19782
     - 0
   * - ``0000-01-01``
     - -719528
     - 0
   * - ``9999-12-31``
     - 2932896
     - 0
   * - ``1900-02-29``
     - 0
     - 1
   * - ``2023-02-29``
     - 0
     - 1
   * - ``2024-04-31``
     - 0
     - 1
   * - ``2024-13-01``
     - 0
     - 1
   * - ``2024-00-10``
     - 0
     - 1
   * - ``2024-1-01``
     - 0
     - 1
   * - ``2024/01/01``
     - 0
     - 1
   * - ``2024-01-01T00:00:00``
     - 0
     - 1

A timestamp is a date as above, then ``T`` or a space, then ``hh:mm:ss``, then
optionally ``.`` and 1 to 6 digits, then optionally ``Z``. The hour is 00 to
23, the minute 00 to 59 and the second 00 to 59. The fraction is padded with
zeros on the right to six digits.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - timestamp content
     - value
     - malformed
   * - ``1970-01-01T00:00:00``
     - 0
     - 0
   * - ``1970-01-01 00:00:01``
     - 1000000
     - 0
   * - ``1969-12-31T23:59:59.999999``
     - -1
     - 0
   * - ``2024-01-01T00:00:00.123456Z``
     - 1704067200123456
     - 0
   * - ``2024-01-01T12:30:00.5``
     - 1704112200500000
     - 0
   * - ``9999-12-31T23:59:59.999999Z``
     - 253402300799999999
     - 0
   * - ``2024-01-01T24:00:00``
     - 0
     - 1
   * - ``2024-01-01T00:60:00``
     - 0
     - 1
   * - ``2024-01-01T00:00:60``
     - 0
     - 1
   * - ``2024-01-01T00:00:00.``
     - 0
     - 1
   * - ``2024-01-01T00:00:00.1234567``
     - 0
     - 1
   * - ``2024-01-01t00:00:00``
     - 0
     - 1
   * - ``2024-01-01T00:00:00z``
     - 0
     - 1
   * - ``2024-01-01T00:00``
     - 0
     - 1
   * - ``2024-01-01``
     - 0
     - 1
   * - ``2024-01-01T00:00:00+01:00``
     - 0
     - 1

Slots and markers
-----------------

Every field whose type gives a value produces one slot, with valid 1, its
column, its type, end of record if it is the last field of its record, the
malformed flag and the value. A skip field produces no slot. When the last
field of a record gives no value (a skip or reserved type, or a column past
63), a marker slot is produced in its place, with valid 1, end of record 1,
malformed 0, type 0, column min(column, 63) and value 0. Every record
therefore ends in a slot with end of record 1.

Egress beats
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of slot i
     - field
   * - ``tdata[64i+63:64i]``
     - value
   * - ``tuser[12i]``
     - valid
   * - ``tuser[12i+1]``
     - end of record
   * - ``tuser[12i+2]``
     - malformed
   * - ``tuser[12i+5:12i+3]``
     - type
   * - ``tuser[12i+11:12i+6]``
     - column

Slots fill a beat in order from slot 0. The rest of a partial beat has valid 0
and all its ``tdata`` and ``tuser`` bits zero. A beat holds slots of one tile
and of one stream. A beat leaves when one of these holds.

- Its eight slots are full.
- It holds the last slot of its stream. It then has ``tlast`` = 1.
- No field of its tile is in flight behind it (the tile's dispatch side and
  converters are empty).
- Its oldest slot's field ended in a beat that reached the tile
  ``LEAVE_AGE`` = 13 or more cycles earlier.

The last two rules send a beat only when it can go straight to the tile's
``out_`` flops, with no closed beat waiting before it and an ``out_`` credit
free. Under the last rule, while fields are in flight behind the beat, it
needs two free credits, or one when the next field in flight came in a beat
that reached the tile 4 or more cycles after the beat of its oldest slot.
The rules are judged in the cycle in which the beat leaves, so a beat that
waits for a credit stays open when a field comes in flight meanwhile.

If the stream's last slot has already left in an earlier beat, or the stream
gave no slot at all, the tile sends an extra beat with no valid slot and
``tlast`` = 1. Which slots share a beat therefore depends on timing. The order
of the slots of each tile and the place of each stream end do not, so a
testbench must compare, per tile, the sequence of valid slots and the position
of each ``tlast``, and never the beats themselves. The engine holds ``tvalid``
and the beat until ``tready`` is high.

Configuration
-------------

A configuration packet is one or more beats with ``tuser`` = 1 on ingress
channel k, for tile 2k + ``tdest``, with ``tlast`` = 1 on its last beat. Each
beat carries up to 16 register writes. Write i is present when
``tkeep[4i+3:4i]`` are all ones. Because ``tkeep`` is contiguous, a beat of c
valid bytes carries writes 0 to c/4 - 1 (c/4 rounded down), and a write cut
by the last valid byte is absent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bits of write i
     - field
   * - ``tdata[32i+7:32i]``
     - data
   * - ``tdata[32i+15:32i+8]``
     - register address
   * - ``tdata[32i+31:32i+16]``
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - address
     - register
     - reset value
     - contents
   * - 0x00
     - delimiter
     - 0x2C (``,``)
     - character
   * - 0x01
     - quote
     - 0x22 (``"``)
     - character
   * - 0x02
     - line end
     - 0x0A (``\n``)
     - character
   * - 0x40 + c
     - schema entry of column c (c = 0 to 63)
     - 0x01 (integer)
     - schema entry
   * - any other
     - none
     -
     - the write is ignored

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of a schema entry
     - field
   * - 2:0
     - type
   * - 3
     - unused, ignored
   * - 7:4
     - scale, the number of fraction digits (0 to 15), used only by the
       fixed-point type

The registers can only be written. For example, a single beat with ``tuser``
= 1, ``tlast`` = 1 and ``tkeep`` = 0xFF that carries 0x0000003B as write 0 and
0x00004322 as write 1 sets the delimiter to ``;`` and makes column 3 a
fixed-point column with scale 2. A full setup of the three characters and 64
schema entries is 67 writes, which take five beats.

The writes apply in order, write 0 first within a beat and beats in packet
order. The writes of a configuration beat apply after every field that ends in
a data beat sent to that tile on that channel before it, and before every field
that ends in a later data beat. A field that begins before a packet and ends
after it is therefore converted with the schema entry in force after the
packet. The new characters classify the bytes of the data beats after the
packet. A packet that changes a character must be sent at a record boundary or
between streams, because the quote removal of a field open across such a
packet is not specified. The writes do not clear the carried quote state or
column count, and they reach only the tile that the packet addresses.

The engine writes one register per cycle over a bus that all tiles share.
Each configuration beat holds its channel from its acceptance until the cycle
after its last write, so both tiles of the channel wait. Between the beats of
a packet the channel takes the next beat in channel order, for either tile,
and a data beat for the same tile sent there is typed between the writes of
the two beats. A configuration beat waits until its tile has typed the data
before it, which can take long if the tile's egress is stalled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - configuration packets on different channels at once
     - Each channel waits for its own tile, and the shared write bus is granted
       in round-robin order among the channels whose tile is idle. Each packet
       applies at its own place in its own tile's stream. The order between
       the channels is free.
   * - two packets on one channel
     - They apply one after the other in channel order.
   * - two writes to one register within one packet
     - They apply in order, so the later write wins.
   * - a configuration packet right after data for the same tile
     - It applies after the fields that end in that data are typed.
   * - a configuration packet for one tile while the other tile of the channel
       streams
     - The other tile's beats wait with ``tready`` low while each
       configuration beat is applied. No beat is reordered.
   * - a configuration packet for a tile whose egress is stalled
     - The packet waits and holds only its own channel. The other channels
       go on with configuration and data.
   * - both tiles of a column at the egress arbiter
     - The arbiter orders the two tiles' beats by the due stamps that the
       tiles send with them (the specification, section Top). The order
       between the two tiles is free, and the order of each tile's slots is
       kept.
   * - ``space`` and ``tready``
     - ``space`` is per tile and applies to configuration beats, which take
       no credit. ``tready`` is per channel, and a low ``tready`` holds both
       tiles of the channel.
   * - both tiles of a channel whose ``space`` rises in the same cycle
     - You choose the order. In the second cycle after a data beat for one
       tile is accepted, the other tile's ``space`` stays low if, in the
       cycle between, it holds more pacing work than the first tile (section
       Ingress).
   * - a transfer in the first cycle after reset
     - A beat raised when its ``space`` bit rises is accepted in that cycle.
       A beat held through the reset is accepted when ``tready`` rises
       (section Reset).
   * - reset in the middle of a transfer
     - The transfer and everything in flight are dropped (section Reset).

Reset
-----

The engine has one functional clock domain, so ``rst_n`` is its only reset. A
reset drops everything in flight: the accepted beats, the partly parsed
streams, the slots not yet taken from egress and a configuration packet being
applied. It also returns every register to its reset value. While the engine is
in reset, ``tready``, both ``space`` bits and egress ``tvalid`` are 0, so no
port accepts or offers a transfer. They are 0 from the fourth cycle after
``rst_n`` falls until at least the second cycle after it rises. The first
cycle after an edge of ``rst_n`` begins at the next rising edge of ``clk``,
and the synchronizer can add one cycle to each count. An egress beat
that was offered but not taken is withdrawn. The minimum reset pulse is 8
cycles of ``clk``.

``rst_n`` is asynchronous, and it takes a few cycles of ``clk`` to reach the
ports. Beats accepted in those cycles are dropped with the rest. After reset
``tready`` rises first, one cycle after the top leaves reset, and each
``space`` bit rises when its tile's first credit has arrived. A stream cut by
the reset gets no ``tlast`` on egress. The first beat that you send to a tile
after reset starts a new stream, even if it continues the text that was cut. A
beat that you held on the port through the reset, as AXI4-Stream requires, is
accepted in the first cycle in which ``tready`` is high, before its ``space``
bit rises. It waits in the ingress register for its tile's first credit, with
both tiles of the channel held meanwhile, and it too starts a new stream. Send
the configuration again after every reset, because the registers return to
their reset values.

Latency and throughput
----------------------

Latency is counted at the tile's ports from the cycle in which ``in_valid``
carries a beat to the cycle in which ``out_valid`` carries a slot of one of the
beat's fields. At the engine's ports it is counted from the cycle in which the
beat is accepted on ``ingress<k>`` to the cycle in which the ``egress<k>`` beat
holding the slot is valid with ``tready`` high. A field belongs to the beat
that carries the delimiter or line end that ends it, and a field that the
stream end closes belongs to the TLAST beat. A marker belongs where the
record's last field does.

A beat needs D dispatch cycles, the largest of these three counts over the
slots of the fields that belong to it:

- its integer and fixed-point slots, with its date and timestamp slots of
  fields shorter than 10 bytes, divided by ``LANES``, rounded up,
- its date and timestamp slots of fields of 10 bytes or more,
- all its slots, markers included, divided by 4, rounded up.

The length of a field includes its quotes.

Without backpressure, every slot leaves within 23 + max(0, D - 6) cycles at
the engine's ports. At the tile's ports it leaves within 18 + max(0, D - 6)
cycles when beats reach ``in_valid`` no faster than the top's pacing lets them
(section Ingress). The ``in_`` link itself asks only for a credit, and with
``IN_DEPTH`` beats queued in the tile the last of them can miss the bound.
These are the design's bounds. The requirement is 18 cycles at the engine's
ports, which the design misses (the specification, section Latency), and a
beat with D above 6 also misses 18 cycles at the tile (the design review,
section Open cases). A beat with D of 6 or less can miss the tile's bound too
when its last slot lies behind more than 24 boundaries of the beat, which the
tile locates and dispatches four a cycle, skip fields and markers included. A
word that holds a quote byte adds a cycle. The tile passes many runs of skip
columns in one cycle, but never a run that ends fewer than five fields past the
open field. At ``LANES`` = 3 such beats have left up to 27 cycles after their
accept at the tile and 32 at the engine (the specification, sections Tile and
Latency). At the engine, only
a cycle in which egress ``tready`` is low counts as backpressure. A cycle in which a beat waits
because the other tile of its channel won the egress arbiter is part of the
slot's latency, since the user sees it with ``tready`` high, and with both
tiles of a channel loaded the design can miss its bound by these waits (the
design review, open case 29). At the tile, a cycle in which a beat waits for
an ``out_`` credit counts as backpressure at the tile's ports. The bounds hold
only in runs without backpressure, because the beats that a stall holds back
delay the beats behind them after it ends. The testbenches
measure latency with every such wait included. The engine testbench
asserts the bound on every slot in every run that holds egress ``tready``
high, and the tile testbench in every run that returns each ``out_credit`` two
cycles after its ``out_valid`` and holds none back.

The design rate is one field per lane per cycle, 3 per tile and 24 for the
engine at ``LANES`` = 3, for numeric fields of at most 10 bytes with their
boundary byte and with egress ``tready`` high. A tile takes at most one date
or timestamp field of 10 bytes or more per cycle, four boundaries per cycle
outside the runs of skip columns that it passes in one cycle, and 32 bytes per
cycle. A date or timestamp field shorter than 10 bytes takes a lane like a
numeric field. The specification, section Throughput, derives
these limits.

Throughput figure
-----------------

The workload run of each testbench prints ``FIGURE fields_per_cycle`` for the
sign-off goals of 3.0 at the tile and 24.0 at the engine. In the workload case
every tile repeats its own block of 24 records, 21 beats and 192 fields, so its
state can repeat from block to block. The testbench measures each tile at its
egress port between two slots that are the same field of the block, slot j and
slot j + n × 192, and the tile's figure is n × 192 fields over the cycles
between their egress beats. The engine's figure is the sum of its eight
tiles' figures.

The window of a tile is chosen as follows.

- It lies after every tile has sent egress beats for 64 cycles and before any
  source has run dry.
- Blocks at its start are skipped while the tile settles.
- It covers a whole number of repeats of m blocks, at least two of them, and at
  least 1,000 cycles. The testbench takes the smallest m over which the ports
  repeat.
- The ports repeat over m blocks when every slot of the window leaves, and
  every ingress beat of the window is accepted, exactly S cycles after the slot
  or beat m blocks before it.

When the ports repeat, the tile holds the same fields at both ends of the window,
so the figure is exact. It is the rate of every repeat, m × 192 / S, and its
error is zero. The testbench prints ``repeats every m blocks in S cycles,
exact`` for the tile.

When the ports do not repeat over any m, the testbench takes the longest window
of W cycles between slots a and b and prints ``does not repeat`` with the range
of the lanes' rate. The count of fields that the tile's lanes finished over the
window lies between b - a - h_a and b - a + h_b, where h is the count at that
end of fields accepted, less the slots up to the end's own, which have all left
by then. The tile's part of the figure is then the lower end,
(b - a - h_a) / W, so that no error of the window can lift the figure over a
goal. The line ``WINDOW measured`` gives the sum of the rates at egress and of
the errors, the larger of h_a and h_b over W. In throughput-figure-1, h was 43
to 74 fields and W about 1,200 cycles, so a window that does not repeat costs
the figure about 0.05 fields per cycle a tile.

The figure is cut to six decimals, not rounded, so a rate under a goal never
prints as the goal. The run fails when a tile's part of the workload case does
not repeat a block or no window fits.

The rates and mismatch runs print a ``RATE`` line per tile and judge it
instead. Their window runs between two egress beats of the tile, and a tile
passes with ``LANES`` values per cycle less one cycle of the window, which covers
where its beats fall. Those cases do not repeat a block.

On release 1.2's RTL every tile's ports repeat every block in 64 cycles, and the
workload runs read 3.000000 at the tile and 24.000000 at the engine
(throughput-figure-1).

Tile ports
----------

The tile testbench drives these ports. Every tile input is registered next to its
pin before use, and every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 69

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, from the top's reset register, and
       registered at the pin
   * - ``in_valid``
     - in
     - 1
     - a beat for this tile is on ``in_data`` in this cycle
   * - ``in_data``
     - in
     - 512
     - the beat, byte 0 at bits 7:0 and first in stream order, meaningful
       only while ``in_valid`` is 1
   * - ``in_count``
     - in
     - 7
     - valid bytes, contiguous from byte 0, 64 unless ``in_last`` is 1
   * - ``in_last``
     - in
     - 1
     - the beat ends the stream (the count may be 0)
   * - ``in_credit``
     - out
     - 1
     - one pulse for every input FIFO entry freed
   * - ``cfg_valid``
     - in
     - 1
     - one register write in this cycle, for this tile
   * - ``cfg_addr``
     - in
     - 8
     - register address (section Configuration), shared by all tiles
   * - ``cfg_data``
     - in
     - 8
     - register data, shared by all tiles
   * - ``cfg_idle``
     - out
     - 1
     - the tile holds no beat, word or field that has not reached the issue
       bundle
   * - ``out_valid``
     - out
     - 1
     - a beat is on ``out_data`` in this cycle
   * - ``out_data``
     - out
     - 512
     - eight slots, as ``egress<k>_tdata``
   * - ``out_user``
     - out
     - 96
     - slot fields, as ``egress<k>_tuser``
   * - ``out_last``
     - out
     - 1
     - the beat closes the stream
   * - ``out_due``
     - out
     - 6
     - due stamp of the beat's first slot (the specification, section
       Tile), meaningful only while ``out_valid`` is 1
   * - ``out_credit``
     - in
     - 1
     - one pulse for every receiver entry freed at the top
   * - ``scan_en``
     - in
     - 1
     - shift enable, and the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied to 0 in the RTL and connected by scan stitching

The ``in_`` link uses credits. After reset the tile pulses ``in_credit``
``IN_DEPTH`` = 4 times, one per cycle, so the sender's count starts at 0 and
counts only the credits it was given. The sender raises ``in_valid`` only while
its count is above 0 and decrements it on every beat. The ``out_`` link works
the same way in the other direction, and the tile's own count starts at
``RX_DEPTH`` = 3. ``in_`` carries data beats only, and they are parsed as
section Parsing describes.

In the engine, ``in_data``, ``in_count`` and ``in_last`` of the two tiles of a
column come from one register, so in a cycle in which ``in_valid`` is 0 they can
carry the other tile's beat.

``cfg_idle`` is 1 when the pin register, the input FIFO, the classifier's hold
register, the word queue, the locator, the field queue and the dispatch
register hold nothing. A head word whose boundaries
have all been taken and that only waits for the next word counts as empty.
``cfg_idle`` falls at most ``IDLE_LAG`` = 3 cycles after a cycle in which
``in_valid`` is 1. The sender may write in a cycle in which ``cfg_idle`` is 1
and which is at least ``IDLE_LAG`` cycles after the last cycle in which
``in_valid`` was 1 (the tile testbench waits 4). The tile registers the
``cfg_`` pins, and a write is in effect from the second cycle after its
``cfg_valid``. A beat is classified in the cycle after its ``in_valid``, so the
next ``in_valid`` may come in the cycle after the last write.

Scan and test
-------------

In mode ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks
every flop. In mode ``func`` both ``test_mode`` and ``scan_en`` must be 0. The
engine has 40 chains. Bit 4t+c of ``scan_in`` and ``scan_out`` is chain c of
tile t, on the tile's own ``scan_in[c]`` and ``scan_out[c]``, and bits 39 to 32
are the top's eight chains. A bit shifted in on
``scan_in[i]`` comes out on ``scan_out[i]`` after as many ``scan_clk`` cycles as
chain i holds flops.

Every scan flop has only a QN output, so each flop inverts. A chain of an odd
number of flops gives out the inverse of what was shifted in, and a chain of
an even number gives it out unchanged. The lengths below are those of release 1.6's
layouts (release-11, ``make scan_shift``). They are set by the
stitch in layout and change with every layout, and the stitch writes them for
each level in its chain record beside the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - flops
     - inverted
   * - 4t to 4t+2, tile t = 0 to 7
     - 3,151 each
     - yes
   * - 4t+3, tile t = 0 to 7
     - 3,152 each
     - no
   * - 32, 34, 36, 38
     - 3,148 each
     - no
   * - 33, 35, 37, 39
     - 3,149 each
     - yes
   * - all 40
     - 126,028
     -

The chains hold every flop of the engine, 12,605 in each tile and 25,188 in
the top. Every scan pin is on the west edge of the west strip, ``scan_in``
beside the lower row of tiles and ``scan_out`` beside the upper row. The two
flops of the reset synchronizer stand next to each other on one of the top's
chains, and ``test_mode`` = 1 bypasses the synchronizer, so shifting does not
disturb reset. ``scan_en`` is also the test enable of every clock gate, so
every flop is clocked while it is 1.
