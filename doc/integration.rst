CSV parse engine integration notes
==================================

The CSV parse engine (``csv_engine``) is a hardened block of 583.146 by 380.160 um in ASAP7,
clocked at 1.125 GHz (888 ps). It holds eight hardened tiles (``csv_tile``) in two mirrored rows
of four, with the top's own logic in the spine between the rows and in a west strip of 12 um. You
place it as one macro, feed its supply through its 96 bumps, bring ``clk`` and ``scan_clk`` to
its southwest corner, and connect its four ingress and four egress AXI4-Stream channels at the
west and east ends of the spine. The ports and registers are defined in the interface
specification, and the design behind them in the specification.

Every figure below names the run that made it. Runs are recorded in ``runs/``. Where a figure is
not on record, the notes say that it was not run. Most figures come from the release run, the
sign-off run of release 1.0 on commit d334e0a, which rebuilt both levels from the RTL. Its layout
of the top is that of engine-route-15, with the same final DEF and GDS. A later run of the flow on
commit 862dc5e, whose top is synthesized without full adders, gave no release: its top failed the
clock slew limit at TT on 21 register clock pins (runs/release_2.rst).

Release 1.1, commit 33a1c8c (runs/release_3.rst), is now the release of record. It sizes the
top's clock gates for slew, and its top passes every sign-off check but the IR drop on VDD
(1.72%). The tables below still give release 1.0's figures, except where a line names release
1.1, and release 1.1's own figures are in its run record and the README.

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
     - 527.5 to 567.3 ps
     - 39.7 ps
     - the release run, ``make clock_report``
   * - SS
     - ``shift``
     - 521.2 to 560.9 ps
     - 39.7 ps
     - the release run, ``make clock_report``
   * - FF
     - ``func``
     - 363.9 to 394.6 ps
     - 30.8 ps
     - the release run, ``make clock_report``
   * - FF
     - ``shift``
     - 357.0 to 387.8 ps
     - 30.8 ps
     - the release run, ``make clock_report``
   * - TT
     - both
     - not run
     - not run
     -

The clock report takes the latest arrivals without derates at all 118,820 register clock pins.
The limits are 600 ps of insertion and 100 ps of skew, and both are met. The tile ``clk`` pins
are reached 364.1 to 377.2 ps after the ``clk`` pin at SS in mode ``func`` (the release run,
timing ECO stage), against a budget of 300 ps. This is a listed miss inside the block, and every
register of the block still stays within the 600 ps limit.

Clock arrival for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean register clock arrival of the top, not from the
``clk`` pin. You must clock the chip's registers that talk to the engine's ports at that arrival
within ±30 ps at every corner. Any offset inside the tolerance comes out of the chip's side of
the path.

.. list-table:: Mean register clock arrival of the top (the release run, sign-off ``clocks`` figures)
   :header-rows: 1

   * - corner
     - mode ``func``
     - window for your registers
     - mode ``shift``
   * - SS
     - 558.1 ps
     - 528.1 to 588.1 ps
     - 551.8 ps
   * - TT
     - 449.4 ps
     - 419.4 to 479.4 ps
     - 443.6 ps
   * - FF
     - 391.6 ps
     - 361.6 to 421.6 ps
     - 385.2 ps

The sign-off command takes the mean over the clock pins of the top's 19,364 registers. The 7,080
port registers of mode ``func`` lie at most 17.0 ps from it at SS, 12.1 ps at TT and 11.9 ps at
FF (the release run). The budgets in mode ``shift`` are 3 ns, which leaves the tester far more
room than the tolerance.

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
     - not timed, asynchronous to ``clk``
     - input delay 3 ns
   * - ``test_mode``, ``scan_en``
     - held at 0 by case analysis
     - held at 1 by case analysis, input delay 3 ns
   * - ``scan_in``, ``scan_out``
     - idle, not timed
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
``space`` bit rises when its tile's first credit arrives. Every register returns to its reset
value, so you must send the configuration again after every reset. With ``test_mode`` = 1 the
synchronizer is bypassed, so shifting does not disturb reset.

Scan and test
-------------

Every flip-flop is a scan flop, and ``scan_en`` is also the test enable of every clock gate. In
mode ``shift`` you hold ``test_mode`` and ``scan_en`` at 1 and clock ``scan_clk`` at up to 100 MHz.
In mode ``func`` both must be 0.

.. list-table:: Scan chains (the release run, from the stitch records of both levels)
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
flop on a chain of its measured length (the release run, ``make scan_shift``). It simulates no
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
     - power only. A 2 um VDD and a 2 um VSS strap every 10 um
   * - M7
     - the top's signals, and a VDD and VSS pair of 0.544 um straps every 10 um over the tiles
   * - M3
     - in the spine, 0.234 um straps every 5.04 um that join the rails to M8 through via stacks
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
     - the release run
   * - top with its eight tiles
     - 354.5 mW
     - the release run
   * - of which the tiles
     - 266.4 mW
     - the release run
   * - of which the top's own cells
     - 88.1 mW (354.5 - 266.4)
     - the release run

The limit is a static drop of 3% per rail at 1.25 times the workload power, on the assembled
block. It is shared as 0.8% inside a tile and 1.6% for the top, both at the workload power.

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
     - 0.47%
     - the release run
   * - tile, fed at the top's M7 vias
     - VSS
     - 0.8%
     - 0.47%
     - the release run
   * - top, fed at the bumps
     - VDD
     - 1.6%
     - 1.76% (12.3 mV) worst, a miss; 1.29% at the tiles' feed nodes
     - the release run; feed nodes engine-route-15
   * - top, fed at the bumps
     - VSS
     - 1.6%
     - 1.82% (12.7 mV) worst, a miss; 1.34% at the tiles' feed nodes
     - the release run; feed nodes engine-route-15
   * - sum in a tile, at 1.25 times the workload power
     - VDD
     - 3%
     - 2.20%
     - engine-route-15 and the release run
   * - sum in a tile, at 1.25 times the workload power
     - VSS
     - 3%
     - 2.26%
     - engine-route-15 and the release run

The top's worst drop lies outside every tile, at the spine's east end and in the west strip at
the spine's south edge, where the ports' buffers and the I/O registers crowd. Inside a tile the
drops of both levels add, so the sum takes the top's drop at the tiles' feed nodes and the tile's
own drop, and scales them by 1.25, against 3%. The sign-off command gives only the worst drop of
each rail, so the drops at the tiles' feed nodes come from engine-route-15, whose layout the
release run reproduced byte for byte. The drop maps in doc/images/engine_ir_VDD.png and
engine_ir_VSS.png show release 1.1 (commit 33a1c8c), 1.72% on VDD and 1.50% on VSS; release
1.0's maps are those of commit d334e0a.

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
     - the release run, sign-off
   * - tile, ``shift``
     - setup
     - +6.79 ns
     - +6.85 ns
     - +6.88 ns
     - the release run, sign-off
   * - tile, both modes
     - hold
     - +16.2 ps
     - +9.0 ps
     - +4.6 ps
     - the release run, sign-off
   * - top, ``func``
     - setup
     - +5.8 ps
     - +145.6 ps
     - +206.3 ps
     - the release run, sign-off
   * - top, ``shift``
     - setup
     - +6.06 ns
     - +6.33 ns
     - +6.47 ns
     - the release run, sign-off
   * - top, both modes
     - hold
     - +26.9 ps
     - +17.5 ps
     - +8.9 ps
     - the release run, sign-off
   * - flat, ``func``
     - setup
     - +8.9 ps
     - not run
     - +214.1 ps
     - the release run, ``make flat_timing``
   * - flat, ``shift``
     - setup
     - +6.05 ns
     - not run
     - +6.47 ns
     - the release run, ``make flat_timing``
   * - flat, both modes
     - hold
     - +16.2 ps
     - not run
     - +4.9 ps
     - the release run, ``make flat_timing``

No path fails at either level or flat, so the total negative slack is 0 (the release run). The
sign-off command times the top with the tiles' Liberty views and records the worst setup and
hold slack of each corner and mode, 36 of 36 items passed. Flat timing links the routed top with
the eight routed tiles and their extracted parasitics, and runs at SS and FF in both modes.

Listed misses
-------------

The tile is signed off, SIGNOFF PASS with 27 checks passed in the release run. The top's sign-off
in the release run ended in SIGNOFF OPEN with 28 checks passed and IR drop open, so the top is not
signed off. These items are open, each with its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - IR drop, VDD and VSS
     - 1.76% (12.3 mV) at ``clkbuf_leaf_19__021819_`` (544.212, 194.13) um and 1.82%
       (12.7 mV) at ``hold51404`` (5.265, 135) um, against 1.6% (the release run)
     - the ports' buffers and the I/O registers crowd the spine's east end and the west strip at
       the spine's south edge. Every tile is inside 3% with both levels' drops at 1.25 times the
       workload power.
   * - hand-off Liberty view of the top at SS
     - setup slack at ``ingress2_tuser`` 618.60 ps in the view against 616.57 ps on the layout,
       and at ``ingress2_tvalid`` 595.94 against 593.92 ps, 2.03 and 2.02 ps apart against 2 ps
       (the release run, ``make liberty_check``)
     - the worst path of both inputs runs through a full adder's arc from its CON output to its
       SN output, which the timing-model writer leaves out (liberty-view-1). The view is 2 ps
       more optimistic on these two inputs, so time them at SS from the netlist and SPEF. Every
       other port, corner and level agrees within 2 ps. The head's flow bars the full adder at
       the top, and its views pass (the run of commit 862dc5e).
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
   * - tile ``clk`` pins
     - 364.1 to 377.2 ps against a budget of 300 ps at SS in mode ``func`` (the release run,
       timing ECO stage)
     - the tree places the tile pins by balance against the spine's registers, not by distance.
       Every register of the block stays within 600 ps.

Two misses of engine-signoff-4 are closed in the release run. DRC passes with the 2 um strip pads,
and no M9.W.5 marker is left. The deck ran on 461 of the die's 2,301 windows, not on the whole
die. The electrical check passes 13 of 13 items, the slew of the ``scan_en`` tree and the
port buffers included.

Not run
~~~~~~~

- The clock report and flat timing at TT.
- A check of the top's LEF. The tile's hand-off LEF is the file that the top was built with in
  the release run, and the sign-off command's macro check found no difference from it there.
- DRC on the windows of the die that the deck did not sample.
- Test pattern generation, fault coverage and a capture cycle in simulation.
- The delay of the ``scan_en`` tree, which is held by case analysis in both modes.

The views that you receive and their checks are listed in the hand-off manifest.
