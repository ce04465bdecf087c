Latency of sparse beats and of runs with backpressure (latency-sweep-4)
=======================================================================

This record measures two statements of the interface specification, section Latency and
throughput, on the RTL of release 1.7 (commit 06ef67c): the number of boundaries behind which a
beat of D = 6 or less misses the tile's bound, and whether the bounds hold in runs with
backpressure once the backpressure cycles are left out of a slot's latency. Both statements were
false, and the interface and the specification now give the figures below.

Beats behind many boundaries
----------------------------

The bench change ``runs/latency_sweep_4/bench_slots.patch`` adds a ``+slots`` display of every
slot's accept and egress cycles, bound, D and backpressure cycles; it is applied to a scratch
copy and is not part of the benches. ``shapes.py`` writes cases that send to tile 0 alone: each
shape gets its own schema, two beats into the idle tile and then 10 to 16 beats back to back, in
the families ``single`` (one long record a beat), ``multi`` (several records), ``markers`` (many
empty records), ``wide`` (random skip runs of 0 to 4 columns between numeric columns) and
``empty`` (empty fields), each with and without quoted fields. It ran under the tags sweep, low,
low2, lowmix, mixed, empty and emptymix, 90 cases in both benches (180 runs, 46,560 beats of
6,857 shapes, all with D of 6 or less, 20 to 64 boundaries before the last slot), and ``table.py``
sums them.

.. code-block:: text

   46560 beats of D <= 6, 6857 shapes
   quote bytes False: least boundaries with a tile miss 37, engine miss 37
     24:17/22  28:18/23  32:18/23  36:18/23  37:19/24  40:20/25  48:22/27  56:23/28  62:26/31
   quote bytes True: least boundaries with a tile miss 33, engine miss 33
     24:17/22  28:18/23  32:18/23  33:19/24  37:21/26  40:21/26  48:23/28  56:25/30  62:27/32
   worst tile 27, worst engine 32: a 62-field record with integers every fifth column from
   column 3 and a quoted empty field in column 4, D = 4, into an idle tile

The columns give boundaries before and at the last slot, then the worst latency at the tile and
at the engine. The reported example (delimiter ``x``, quote space, line end TAB, 38 boundaries,
D = 5, ``cases.py``) gave 19 against 18 at the tile and 24 against 23 at the engine at
``LANES`` = 3. With ``LANES`` set to 2 in a scratch copy, D = 7, it gave 22 against 19 at the tile.

The locator takes four boundaries a cycle, dispatch takes four fields a cycle from the head of
the field queue, skip fields and markers included, and a word with a quote byte adds the
classifier's cycle. Up to 24 boundaries the locator's share is the same six cycles as D = 6
allows, and every beat of up to 32 boundaries met the bound. The interface's threshold of 40
boundaries was false, and so was the specification's statement that 40 boundaries reach the bound
with none of its cycles left.

Runs with backpressure
----------------------

``pressure.sh`` runs cases with an egress stall or a random ``tready`` at the engine, and with
``out_credit`` held back at the tile, and compares each slot's latency less the backpressure
cycles within its wait with its bound.

.. list-table::
   :header-rows: 1

   * - run
     - slots waiting through backpressure
     - over the bound after leaving it out
     - worst excess
   * - engine ``workload``, all channels stalled 30 cycles from cycle 400
     - 967
     - 236
     - +11
   * - engine ``pair_latency``, all channels stalled 25 cycles from cycle 200
     - 1,058
     - 205
     - +14
   * - engine ``pair_latency``, ``tready`` random at 80%
     - 6,487
     - 402
     - +9
   * - engine ``random_numeric_latency``, ``tready`` random at 90% and 70%
     - 5,121 and 5,747
     - 0
     - -4 and -6
   * - tile ``pair_latency``, channel 0 stalled 25 cycles from cycle 200
     - 120
     - 43
     - +11
   * - tile ``pair_latency``, credits returned 8 cycles late
     - 718
     - 22
     - +4

In the ``workload`` run egress ``tready`` is low in cycles 408 to 437. Tile 1's beat 980 is
accepted in cycle 431 and its slot of record 8,888 leaves in cycle 472, 41 cycles later, of which
7 are stall cycles: 34 against a bound of 23. The beats that a stall holds back delay the beats
behind them after it ends, so the bounds hold only in runs without backpressure.

Not run
-------

- ``LANES`` = 2 at the engine, and any sweep at ``LANES`` = 2.
- Date and timestamp columns, skip fields over 32 bytes and characters other than the reset ones
  in the sweep's shapes.
- Both tiles of a channel loaded in the shape sweep.
- The sweep is random: fewer boundaries than 33 and 37 may miss in shapes it did not draw.
