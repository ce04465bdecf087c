CSV parse engine integration notes
==================================

The CSV parse engine (``csv_engine``) is a hardened block of 583.146 by 380.160 um in ASAP7,
clocked at 1.125 GHz (888 ps). It holds eight hardened tiles (``csv_tile``) in two mirrored rows
of four, with the top's own logic in the spine between the rows and in a west strip of 12 um. You
place it as one macro, feed its supply through its 96 bumps, bring ``clk`` and ``scan_clk`` to
its southwest corner, and connect its four ingress and four egress AXI4-Stream channels at the
west and east ends of the spine. The ports and registers are defined in the interface
specification, and the design behind them in the specification.

Release 1.2, commit 3f8f560, is the release of record, and both levels are signed off. Its
release run (runs/release_4.rst) rebuilt both levels from the RTL on a clean clone, and the
sign-off command gave SIGNOFF PASS with 27 checks passed at the tile and 29 at the top. Every one
of the project's own checks passed in the same run. The tile is the same as in releases 1.0 and
1.1, and the top's placement is that of release 1.1.

Every figure below names the run that made it, and most come from release 1.2. Runs are recorded
in ``runs/``. Where a figure is not on record, the notes say that it was not run.

Since release 1.1 (commit 33a1c8c, runs/release_3.rst) the top has 1 um M8 straps in the gaps of
its M8 mesh, its IR run is fed over the whole of each bump pad's strips, and the timing ECO
bounds the top's part of the paths to the tiles' scan inputs. Release 1.1's top was not signed
off, because its VDD drop read 1.72% against the top's 1.6% share, and its flat timing missed one
scan input path by 2.6 ps. Release 1.0 (commit d334e0a) had missed the top's IR share on both rails.

Clock
-----

``clk`` and ``scan_clk`` enter on the south edge at the southwest corner. The clock mux
(``csv_clock_mux``) stands beside those pins, at (5.3, 0.8) um, and selects ``scan_clk`` while
``test_mode`` is 1. Both clocks then share one tree, which reaches every register of the top and
the ``clk`` pin of every tile. The other engines of the chip share ``clk``.

.. list-table:: Clock insertion from the ``clk`` pin to every register of the block
   :header-rows: 1

   * - corner
     - mode
     - insertion
     - skew
     - run
   * - SS
     - ``func``
     - 516.0 to 573.4 ps
     - 57.4 ps
     - release 1.2, ``make clock_report``
   * - SS
     - ``shift``
     - 509.4 to 566.8 ps
     - 57.4 ps
     - release 1.2, ``make clock_report``
   * - FF
     - ``func``
     - 358.2 to 398.9 ps
     - 40.7 ps
     - release 1.2, ``make clock_report``
   * - FF
     - ``shift``
     - 351.2 to 391.9 ps
     - 40.7 ps
     - release 1.2, ``make clock_report``
   * - TT
     - both
     - not run
     - not run
     -

The clock report takes the latest arrivals without derates at all 118,820 register clock pins.
The limits are 600 ps of insertion and 100 ps of skew, and both are met. At SS the skew is that of
the top's own 19,364 registers, which span 516.0 to 573.4 ps in mode ``func``, and the registers
of each tile span 19.6 ps inside that range. At FF each tile spans 16.8 ps (release 1.2, clock
report).

The tile ``clk`` pins are reached 359.8 to 371.7 ps after the ``clk`` pin at SS in mode ``func``
(release 1.2, timing ECO stage), against the specification's budget of 300 ps, and the latest
register at 573.4 ps is over its budget of 550 ps. Both are listed misses inside the block, and
every register of the block still stays within the 600 ps limit.

Clock arrival for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean register clock arrival of the top, not from the
``clk`` pin. You must clock the chip's registers that talk to the engine's ports at that arrival
within ±30 ps at every corner. Any offset inside the tolerance comes out of the chip's side of
the path.

.. list-table:: Mean register clock arrival of the top (release 1.2, sign-off ``clocks`` figures)
   :header-rows: 1

   * - corner
     - mode ``func``
     - window for your registers
     - mode ``shift``
   * - SS
     - 548.7 ps
     - 518.7 to 578.7 ps
     - 542.2 ps
   * - TT
     - 443.4 ps
     - 413.4 to 473.4 ps
     - 437.5 ps
   * - FF
     - 388.0 ps
     - 358.0 to 418.0 ps
     - 381.5 ps

The sign-off command takes the mean over the clock pins of the top's 19,364 registers. The 7,080
port registers of mode ``func`` lie at most 30.3 ps from it at SS, 22.3 ps at TT and 18.5 ps at
FF, against the command's limit of 44.4 ps (release 1.2). The budgets in mode ``shift`` are 3 ns,
which leaves the tester far more room than the tolerance.

Ports
-----

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driving it and a load of 5 fF, the clock ports
included. The minimum input and output delays are 0 ps in both modes. The ingress channels sit
on the west end of the spine and the egress channels on the east end, on M2, M4 and M6.
``rst_n``, ``test_mode``, ``scan_en`` and the scan ports are on the west edge of the west strip.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - mode ``func``
     - mode ``shift``
   * - ``ingress<k>_tdata``, ``tkeep``, ``tlast``, ``tdest``, ``tuser``, ``tvalid``, and
       ``egress<k>_tready``
     - input delay 356 ps
     - input delay 3 ns
   * - ``egress<k>_tdata``, ``tuser``, ``tid``, ``tlast``, ``tvalid``, and
       ``ingress<k>_tready``, ``ingress<k>_space``
     - output delay 444 ps
     - output delay 3 ns
   * - ``rst_n``
     - asynchronous to ``clk``, its wire bounded to 888 ps without clock latency, no hold check
     - input delay 3 ns
   * - ``test_mode``, ``scan_en``
     - held at 0 by case analysis
     - held at 1 by case analysis, input delay 3 ns
   * - ``scan_in``, ``scan_out``
     - idle, bounded to 888 ps without clock latency, no hold check
     - 3 ns each way
   * - ``clk``, ``scan_clk``
     - 888 ps period
     - 10 ns period (100 MHz)

An input delay of 356 ps means that your launching register, clocked at the mean arrival, and
its path to the engine's pin may take 356 ps. An output delay of 444 ps is the time that your
side takes from the engine's pin to your capturing register, setup included. ``tready`` and
``space`` come from flops only, so they never depend on ``tvalid`` in the same cycle.

Use of the ports
~~~~~~~~~~~~~~~~

The ingress and egress channels follow the AXI4-Stream handshake, with the additions of the
interface specification, section Ingress. The one you must design for is ``space``. You may
raise ``tvalid`` for a beat for tile 2k+j, data or configuration, only in a cycle in which
``ingress<k>_space[j]`` is high. A low ``tready`` holds both tiles of the channel.

Configuration travels in band. A configuration packet is one or more beats with ``tuser`` = 1
for tile 2k + ``tdest``, each beat carrying up to 16 register writes of the delimiter, quote,
line end and the 64 schema entries. A full setup is 67 writes in five beats. Each configuration
beat holds its channel until its last write is applied, and it waits until its tile has typed
the data sent before it. Send a packet that changes a character at a record boundary or between
streams. The interface specification, section Configuration, gives the write format and the
register map.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It is synchronized by ``csv_reset_sync``, two
flops, and then passes one reset register for the top and one for each tile. Hold ``rst_n`` low
for at least 8 cycles of ``clk``. The design needs 3, so 8 leave 5 cycles of margin, and each
asynchronous edge can cost one cycle at the synchronizer.

While the engine is in reset, ``tready``, both ``space`` bits and egress ``tvalid`` are 0. The top
leaves reset three cycles after ``rst_n`` rises, ``tready`` rises one cycle later, and each
``space`` bit rises when its tile's first credit arrives. The first cycle after an edge of
``rst_n`` begins at the next rising edge of ``clk``, and the synchronizer can add one cycle to
these counts. Every register returns to its reset
value, so you must send the configuration again after every reset. With ``test_mode`` = 1 the
synchronizer is bypassed, so shifting does not disturb reset.

Scan and test
-------------

Every flip-flop is a scan flop, and ``scan_en`` is also the test enable of every clock gate. In
mode ``shift`` you hold ``test_mode`` and ``scan_en`` at 1 and clock ``scan_clk`` at up to 100 MHz.
In mode ``func`` both must be 0.

.. list-table:: Scan chains (release 1.2, from the stitch records of both levels)
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 4t to 4t+3, tile t = 0 to 7 (32 chains)
     - 3,108 each
     - not inverted
   * - 32, 34, 36, 38
     - 2,420 each
     - not inverted
   * - 33, 35, 37, 39
     - 2,421 each
     - inverted
   * - all 40
     - 118,820
     -

Every scan flop has only an inverted output, so a chain of an odd length gives out the inverse of
what you shifted in. The lengths change with every layout, and the stitch writes them in its chain
record beside the layout. The shift simulation of the final netlists passed at both levels, on
the tile's 4 chains with all 12,432 flops and on the block's 40 chains with all 118,820 flops, each
flop on a chain of its measured length (release 1.2, ``make scan_shift``). It simulates no
capture cycle and no timing. No test patterns were generated and no fault coverage was run.

Power
-----

Supply enters only through the bump array on M9. The bumps sit on a 50 um pitch from (25, 25) um,
12 columns by 8 rows, 48 VDD and 48 VSS. A bump is VDD where the sum of its column and row is
even. ``scripts/bump_map.py`` writes the map, ``floorplan/bumps.csv``, from the die area of the
floorplan, and keeps a bump only where its whole pad lies inside the die. Every tile lies under
nine bumps and the spine under 24.

.. image:: images/engine_bumps.png
   :alt: the 96 bump pads over the engine's outline and its eight tiles
   :width: 640

The picture is generated by ``scripts/bump_picture.py`` (``make pictures``) from
``floorplan/bumps.csv``, the floorplan of engine-route-7 and the hand-off tile LEF.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M9
     - power only. Bump pads, and a dense mesh of 2 um straps every 3.125 um, VDD and VSS in turn
   * - M8
     - power only. A 2 um VDD and a 2 um VSS strap every 10 um, and a 1 um strap in each 3 um gap
       between them, VDD and VSS in turn, joined to M9 but to no via stack
   * - M7
     - the top's signals, and a VDD and VSS pair of 0.544 um straps every 10 um over the tiles
   * - M3
     - outside the tiles, 0.234 um straps every 5.04 um that join the rails to M8 through via
       stacks
   * - M2 to M6
     - the top's and the tiles' signals, and the tiles' own grid on M5 and M6
   * - M1, M2
     - cell rails

The block's own signals use M7 and below, and M8 and M9 carry power only. The top uses only M7
over a tile.

Each bump pad is four 2 um strips, 11.375 um wide and 10 um tall, with slots of 1.125 um between
them. Two of the strips are the bump's own M9 mesh straps running through the pad. The other two
are strips of the bump's net that fill the cut in the other net's straps, so no M9 shape is wider
than 2 um. Every strip is a pin of its net, so the supply enters the block only at the pads.

Blockages and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

- Cells are kept 5 um away from the west and east pin edges of the spine, and 2 um from the west
  edge beside the rows of tiles.
- Rows are cut 2 um around every tile, and the gaps between tile columns hold no rows.
- The M3 straps stop at the east end of the spine's rows, clear of the egress pins.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is taken at the workload, all-numeric records of short fields on all eight tiles.

.. list-table:: Power at the workload
   :header-rows: 1

   * - level
     - power
     - run
   * - tile, TT
     - 33.3 mW
     - release 1.2
   * - top with its eight tiles, TT
     - 356.3 mW
     - release 1.2
   * - of which the tiles
     - 266.4 mW
     - release 1.2
   * - of which the top's own cells
     - 89.9 mW (356.3 - 266.4)
     - release 1.2

The limit is a static drop of 3% per rail at 1.25 times the workload power, on the assembled
block. It is shared as 0.8% inside a tile and 1.6% for the top, both at the workload power.
The top's IR run is fed over the whole of every pad strip, five 2 um squares a strip, because
the bump covers its whole pad. Up to release 1.1 the run was fed at one point a strip, which
read 0.7 mV more on VDD on the same layout (ir-split-2).

.. list-table:: Static IR drop at the workload power
   :header-rows: 1

   * - level
     - rail
     - share
     - drop
     - run
   * - tile, fed at the top's M7 vias
     - VDD
     - 0.8%
     - 0.47% (3.31 mV)
     - release 1.2
   * - tile, fed at the top's M7 vias
     - VSS
     - 0.8%
     - 0.47% (3.27 mV)
     - release 1.2
   * - top, fed over the bump pads
     - VDD
     - 1.6%
     - 1.52% (10.6 mV) worst, and 1.11% at most at the tiles' feed nodes
     - release 1.2
   * - top, fed over the bump pads
     - VSS
     - 1.6%
     - 1.40% (9.83 mV) worst, and 1.12% at most at the tiles' feed nodes
     - release 1.2
   * - sum in a tile, at 1.25 times the workload power
     - VDD
     - 3%
     - 1.98%
     - release 1.2
   * - sum in a tile, at 1.25 times the workload power
     - VSS
     - 3%
     - 1.99%
     - release 1.2

The top's worst drop on both rails lies outside every tile, at leaf buffers of the clock tree at
the spine's west end (``clkbuf_leaf_10`` at (13.6, 168.2) um on VDD and ``clkbuf_leaf_15`` at
(13.6, 214.9) um on VSS), where the ports' buffers and the I/O registers crowd. Inside a tile the
drops of both levels add, so the sum takes the top's drop at the tile's feed node and the tile's
own worst drop, and scales them by 1.25, against 3%. The sign-off command reports only the worst
drop of each rail, so the drops at the feed nodes are read from the voltage files of release
1.2's IR run, which hold one line for each tile's feed node. They are 7.2 to 7.8 mV on VDD and
6.6 to 7.9 mV on VSS, largest at ``u_tile6`` on both rails, which gives 1.59% in that tile at the
workload power on either rail. The drop maps in doc/images/engine_ir_VDD.png and engine_ir_VSS.png
show release 1.2.

Timing
------

Setup is timed with 27 ps of uncertainty and 5% derates, and hold with 8 ps. The SS corner is
0.63 V and 100 C. Mode ``func`` runs ``clk`` at 888 ps, mode ``shift`` runs ``scan_clk`` at 10 ns.

.. list-table:: Worst slack by level, corner and mode
   :header-rows: 1

   * - level
     - check
     - SS
     - TT
     - FF
     - run
   * - tile, ``func``
     - setup
     - +23.9 ps
     - +204.5 ps
     - +231.1 ps
     - release 1.2, sign-off
   * - tile, ``shift``
     - setup
     - +6.79 ns
     - +6.85 ns
     - +6.88 ns
     - release 1.2, sign-off
   * - tile, both modes
     - hold
     - +16.2 ps
     - +9.0 ps
     - +4.6 ps
     - release 1.2, sign-off
   * - top, ``func``
     - setup
     - +3.9 ps
     - +141.4 ps
     - +207.9 ps
     - release 1.2, sign-off
   * - top, ``shift``
     - setup
     - +6.10 ns
     - +6.34 ns
     - +6.47 ns
     - release 1.2, sign-off
   * - top, both modes
     - hold
     - +28.9 ps
     - +17.5 ps
     - +8.0 ps
     - release 1.2, sign-off
   * - flat, ``func``
     - setup
     - +7.8 ps
     - not run
     - +220.3 ps
     - release 1.2, ``make flat_timing``
   * - flat, ``shift``
     - setup
     - +6.10 ns
     - not run
     - +6.48 ns
     - release 1.2, ``make flat_timing``
   * - flat, both modes
     - hold
     - +16.2 ps
     - not run
     - +4.9 ps
     - release 1.2, ``make flat_timing``

No path fails at either level or flat, so the total negative slack is 0 (release 1.2). The
sign-off command times the top with the tiles' Liberty views and records the worst setup and
hold slack of each corner and mode, 36 of 36 items passed. Flat timing links the routed top with
the eight routed tiles and their extracted parasitics, and runs at SS and FF in both modes. The
top's worst setup path at SS runs from ``ingress3_tdest`` to ``g_link[7].u_tile_link.work[3]``,
and the worst flat one ends at ``g_ingress[2].u_ingress_slice.beat_count[4]``.

In mode ``func`` the SDC bounds the scan inputs to one period without clock latency. A tile's
view states the setup at its ``scan_in`` pins net of the tile's own clock insertion, so against
the views that bound grants the top's part of the path the tile's insertion a second time, while
flat timing applies it as written. The timing ECO therefore holds the top's part, from a
``scan_in`` port to a tile's ``scan_in`` pin, to 638 ps, one period less the tile's insertion
budget of 250 ps. In release 1.2 the ECO met that bound by 9.8 ps at ``u_tile7/scan_in[1]``, and
flat timing meets the scan input paths by 87.8 ps at least
(``u_tile7/u_front.u_ingress.beat_data[335]``). Release 1.1, without the bound, missed
``scan_in[25]`` to tile 6 by 2.6 ps in flat timing (flat-scan-in-1).

Listed misses
-------------

Both levels are signed off in release 1.2, SIGNOFF PASS with 27 checks passed at the tile and 29
at the top. The sign-off command does not judge the items below, which stay open against the
specification, each with its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - latency from an ingress beat to its column values at the egress ports
     - 23 cycles at most in every run of the sign-off bench, but up to 37 cycles against 23 in the
       directed cases of ``make latency_cases`` (commit 0106a37): beats of 15 integers followed by
       a TLAST beat of 7 fields back to back reach 37, records of 62 skip fields and an integer
       29, a beat paced in behind a beat with a quoted field 25, and a stream of empty lines with
       a date column 364 against its bound of 81. Beats that need more than six dispatch cycles
       are held to one cycle more for each further cycle.
     - part-filled beats use the tile's output credits faster than they are charged, the pacing
       counts slots but not the skip fields' boundaries, a beat can be accepted before the charge
       of the beat ahead of it is counted, and a date field shorter than 10 bytes is charged as a
       boundary but takes a cycle of the date unit. The specification, section Latency, and the
       design review give each case.
   * - tile ``clk`` pins and the block's latest register
     - tile pins at 359.8 to 371.7 ps against a budget of 300 ps, and the latest register at
       573.4 ps against a budget of 550 ps, at SS in mode ``func`` (release 1.2, timing ECO stage
       and ``make clock_report``)
     - the tree places the tile pins by balance against the spine's registers, not by distance.
       Every register of the block stays within 600 ps.

Three misses of earlier releases are closed in release 1.2. The top's IR drop, 1.76% on VDD and
1.82% on VSS in release 1.0 and 1.72% on VDD in release 1.1, is inside the 1.6% share on both
rails with the M8 gap straps and the pads fed over their whole strips. The top's SS Liberty view,
which was 2.03 ps optimistic at ``ingress2_tuser`` in release 1.0, agrees with its layout within
0.84 ps, because the flow no longer maps the top to full adders (hand-off manifest, section
Checks of the views). Flat timing, which missed one scan input path by 2.6 ps in release 1.1,
passes every run with the ECO's scan input bound.

DRC passes in release 1.2 with the 2 um strip pads and the M8 gap straps, and no M9.W.5 marker
is left. The deck ran on 461 of
the die's 2,301 windows, not on the whole die, and its 339,267 markers lie in 15 rules that the
sign-off command does not judge. The electrical check passes 13 of 13 items, the slew of the
``scan_en`` tree and the port buffers included.

Not run
~~~~~~~

- The clock report and flat timing at TT.
- The directed latency cases (``make latency_cases``) in release 1.2's run. Their figures above
  come from commit 0106a37, on the same frozen RTL.
- A check of the top's LEF. The tile's hand-off LEF is the file that the top was built with in
  release 1.2's run, and the sign-off command's macro check found no difference from it there.
- DRC on the windows of the die that the deck did not sample.
- Test pattern generation, fault coverage and a capture cycle in simulation.
- The delay of the ``scan_en`` tree, which is held by case analysis in both modes.

The views that you receive and their checks are listed in the hand-off manifest.
