CSV parse engine integration notes
==================================

The CSV parse engine (``csv_engine``) is a hardened block of 581.526 by 380.160 um in ASAP7,
clocked at 1.125 GHz (888 ps). It holds eight hardened tiles (``csv_tile``) in two mirrored rows
of four, with the top's own logic in the spine between the rows and in a west strip of 12 um. You
place it as one macro, feed its supply through its 96 bumps, bring ``clk`` and ``scan_clk`` to
its southwest corner, and connect its four ingress and four egress AXI4-Stream channels at the
west and east ends of the spine. The ports and registers are defined in the interface
specification, and the design behind them in the specification.

Release 1.9 is the release of record. Its design, constraints, layout scripts and benches are
those of commit 8a0f306, and its release run, release-14, gave SIGNOFF PASS at the tile and
SIGNOFF PASS at the top, and every one of the project's own checks passed. Its tile is
release 1.7's, and its top keeps the RTL of release 1.8 and the ports, pins and outline of
release 1.6, with one more M3 strap at the east end of the spine's rows and a new layout. Figures
marked release-11 are release 1.6's (commit dc55b2e), whose top was laid out before release 1.9's
and signed off at both levels; they describe release 1.9 only where the notes say so.

Every figure below names the run that made it. Runs are recorded in ``runs/``. Where a figure is
not on record, the notes say that it was not run. Release 1.5 (commit eda9c74, release-10) was
the release of record before release 1.6, release 1.3 (commit caa3b67, release-7) before release
1.4 (commit 328133f, release-8), which was not signed off at the top, and release 1.2 (commit
3f8f560, release-4) before that.

Since release 1.2 the top has 1 um M8 straps in the gaps of its M8 mesh, its IR run is fed over
the whole of each bump pad's strips, and the timing ECO bounds the top's part of the paths to the
tiles' scan inputs. Release 1.1 (commit 33a1c8c, runs/release_3.rst) was not signed off at the
top, because its VDD drop read 1.72% against the top's 1.6% share, and its flat timing missed one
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
     - 523.3 to 595.4 ps
     - 72.1 ps
     - release-14, ``make clock_report``
   * - SS
     - ``shift``
     - 516.9 to 589.0 ps
     - 72.1 ps
     - release-14, ``make clock_report``
   * - FF
     - ``func``
     - 357.0 to 404.7 ps
     - 47.8 ps
     - release-14, ``make clock_report``
   * - FF
     - ``shift``
     - 350.1 to 397.8 ps
     - 47.8 ps
     - release-14, ``make clock_report``
   * - TT
     - both
     - not run
     - not run
     -

The clock report takes the latest arrivals without derates at all 126,028 register clock pins.
The limits are 600 ps of insertion and 100 ps of skew, and both are met. At SS the latest
register is the ``space`` flop of ``g_link[0]``, whose clock the timing ECO delays with a buffer,
at 595.4 ps at SS and 404.7 ps at FF, in mode ``func`` (release-14, clock report). The sign-off
command measures a clock slew of 49.7 ps at most at TT on the top's register clock pins,
against its limit of 60 ps (release-14).

The tile ``clk`` pins are reached 355.3 to 380.7 ps after the ``clk`` pin at SS in mode ``func``
(release-14, timing ECO stage), against the specification's budget of 300 ps, and the latest
register at 595.4 ps is over its budget of 550 ps. Both are listed misses inside the block, and
every register of the block still stays within the 600 ps limit.

Clock arrival for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean register clock arrival of the top, not from the
``clk`` pin. You must clock the chip's registers that talk to the engine's ports at that arrival
within ±30 ps at every corner. Any offset inside the tolerance comes out of the chip's side of
the path.

.. list-table:: Mean register clock arrival of the top (release-14, sign-off ``clocks`` figures)
   :header-rows: 1

   * - corner
     - mode ``func``
     - window for your registers
     - mode ``shift``
   * - SS
     - 558.1 ps
     - 528.1 to 588.1 ps
     - 551.9 ps
   * - TT
     - 446.5 ps
     - 416.5 to 476.5 ps
     - 440.8 ps
   * - FF
     - 387.5 ps
     - 357.5 to 417.5 ps
     - 381.1 ps

The sign-off command takes the mean over the clock pins of the top's registers. The port
registers of mode ``func`` lie at most 37.3 ps from it at SS, against the command's limit of
44.4 ps (release-14). The figures at TT and FF and the farthest register were not taken from
this run. The budgets in mode
``shift`` are 3 ns, which leaves the tester far more room than the tolerance.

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

.. list-table:: Scan chains (release-11, lengths measured by ``make scan_shift``)
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 4t to 4t+2, tile t = 0 to 7 (24 chains)
     - 3,151 each
     - inverted
   * - 4t+3, tile t = 0 to 7 (8 chains)
     - 3,152 each
     - not inverted
   * - 32, 34, 36 and 38
     - 3,148 each
     - not inverted
   * - 33, 35, 37 and 39
     - 3,149 each
     - inverted
   * - all 40
     - 126,028
     -

Every scan flop has only an inverted output, so a chain of an odd length gives out the inverse of
what you shifted in. The lengths change with every layout, and the stitch writes them in its chain
record beside the layout. The shift simulation of the final netlists passed at both levels, on
the tile's 4 chains with all 12,605 flops and on the block's 40 chains with all 126,028 flops, each
flop on a chain of its measured length (release-11, ``make scan_shift``). It simulates no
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
``floorplan/bumps.csv``, the floorplan of release-11 and its tile LEF.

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
- The M3 straps stop at the east end of the spine's rows, clear of the egress pins. The last
  one, of VDD, ends 54 nm inside the rows.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is taken at the workload, all-numeric records of short fields on all eight tiles. The
sign-off command counts each tile with the power of the tile's own run.

.. list-table:: Power at the workload
   :header-rows: 1

   * - level
     - power
     - run
   * - tile, TT
     - 34.06 mW
     - release-11
   * - top with its eight tiles, TT
     - 369.95 mW
     - release-11
   * - of which the tiles
     - 272.49 mW
     - release-11
   * - of which the top's own cells
     - 97.46 mW (369.95 - 272.49)
     - release-11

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
     - 0.59% (4.15 mV)
     - release-11
   * - tile, fed at the top's M7 vias
     - VSS
     - 0.8%
     - 0.51% (3.55 mV)
     - release-11
   * - top, fed over the bump pads
     - VDD
     - 1.6%
     - 1.59% (11.11 mV) worst
     - release-11
   * - top, fed over the bump pads
     - VSS
     - 1.6%
     - 1.38% (9.67 mV) worst
     - release-11
   * - sum in a tile, at 1.25 times the workload power, bounded by both worst drops
     - VDD
     - 3%
     - 2.73% at most
     - release-11
   * - sum in a tile, at 1.25 times the workload power, bounded by both worst drops
     - VSS
     - 3%
     - 2.36% at most
     - release-11

The top's worst VDD drop, 1.588%, is 0.012% under its share. Its worst drop on both rails lies
outside every tile, in the spine's east end beside the egress ports: on VDD at (575.9, 215.7) um, at
the buffer ``load_slew67488``, and on VSS at (560.4, 206.8) um, at the clock tree's leaf buffer
``clkbuf_leaf_41__027691_`` (by the sign-off command's report). Inside a tile the drops of both
levels add, so the sum takes the top's drop at the tile's feed node and the tile's own worst drop,
and scales them by 1.25, against 3%. The sign-off command reports only the worst drop of each rail,
and the drops at the tiles' feed nodes were not read from release-11's voltage files. The sums above
therefore take the top's worst drop in place of its drop at the feed node, which can only be larger:
(1.588% + 0.593%) x 1.25 on VDD and (1.382% + 0.507%) x 1.25 on VSS. Release 1.2, whose feed nodes
were read, had the top at 1.11% at most on VDD and 1.12% on VSS there (release-4). The drop maps in
doc/images/engine_ir_VDD.png and engine_ir_VSS.png, drawn by scripts/ir_picture.py from release-11's
voltage files, show the top of release 1.6, and tile_ir_VDD.png and tile_ir_VSS.png beside them show
its tile in release-11.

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
     - +18.3 ps
     - +198.3 ps
     - +223.9 ps
     - release-11, sign-off
   * - tile, ``shift``
     - setup
     - +6.78 ns
     - +6.84 ns
     - +6.87 ns
     - release-11, sign-off
   * - tile, both modes
     - hold
     - +13.6 ps
     - +8.6 ps
     - +4.5 ps
     - release-11, sign-off
   * - top, ``func``
     - setup
     - +4.7 ps
     - +137.7 ps
     - +203.9 ps
     - release-14, sign-off
   * - top, ``shift``
     - setup
     - +6.11 ns
     - +6.34 ns
     - +6.47 ns
     - release-14, sign-off
   * - top, both modes
     - hold
     - +21.6 ps
     - +11.1 ps
     - +4.1 ps
     - release-14, sign-off
   * - flat, ``func``
     - setup
     - +3.7 ps
     - not run
     - +200.8 ps
     - release-14, ``make flat_timing``
   * - flat, ``shift``
     - setup
     - +6.10 ns
     - not run
     - +6.45 ns
     - release-14, ``make flat_timing``
   * - flat, ``func``
     - hold
     - +14.0 ps
     - not run
     - +4.6 ps
     - release-14, ``make flat_timing``
   * - flat, ``shift``
     - hold
     - +14.0 ps
     - not run
     - +4.6 ps
     - release-14, ``make flat_timing``

The sign-off command passes every path at both levels (release-11 at the tile, whose layout
release 1.9 keeps, and release-14 at the top). It times the top with the tiles' Liberty views and
records the worst setup and hold slack of each corner and mode, 36 of 36 items passed.

Flat timing links the routed top with the eight routed tiles and their extracted parasitics, and
runs at SS and FF in both modes. In release-14 it passes every path, the closest setup at SS in
mode ``func`` with +3.7 ps at ``g_link[5].u_tile_link.work[4]``. The timing ECO delays the clocks
of six ``space`` flops and two egress slice flops, which missed setup on its extracted wires, and
gives 51 cells of the paths still under 3 ps their SLVT twins (specification, section Top). The worst flat hold path at FF ends inside a
tile, at the scan input of ``u_tile0/u_back.u_egress.entry_user[290]``.
The SDC counts the channels' port delays from the clock pin of the register whose arrival lies
nearest the mean of every register's. Flat timing reads the parasitics before the SDC, because
on unextracted wires it would pick another register.

In mode ``func`` the SDC bounds the scan inputs to one period without clock latency. A tile's
view states the setup at its ``scan_in`` pins net of the tile's own clock insertion, so against
the views that bound grants the top's part of the path the tile's insertion a second time, while
flat timing applies it as written. The timing ECO therefore holds the top's part, from a
``scan_in`` port to a tile's ``scan_in`` pin, to 638 ps, one period less the tile's insertion
budget of 250 ps. Flat timing at SS meets every scan input path, the closest with 88.4 ps
(``scan_in[25]`` to tile 6, release-11). Release 1.1, without the bound, missed ``scan_in[25]``
to tile 6 by 2.6 ps in flat timing (flat-scan-in-1).

Listed misses
-------------

In release-14 the tile gives SIGNOFF PASS with 27 checks passed, and the top SIGNOFF PASS with 29 checks passed.
The project's own checks pass in the same build. The items below stay open against the specification, each with its
cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - latency from a beat's accept on ``ingress<k>`` to the ``egress<k>`` beat holding its value
     - the requirement's 18 cycles are missed at the engine's ports: 21 cycles in the engine
       bench's workload run (release-11, sign-off ``bench`` check), and 19 to 37 cycles in every
       directed case of ``make latency_cases`` but one, whose 17 cycles meet it (latency-sweep-3)
     - the top adds five registers to the tile's path, so a beat of six dispatch cycles leaves 19
       cycles after its accept at best (specification, section Latency)
   * - beats of more than six dispatch cycles
     - the design's own bounds are 18 + max(0, D - 6) cycles at the tile and 23 + max(0, D - 6)
       at the engine, for a beat of D dispatch cycles. The allowance past 18 is a miss against the
       requirement, and the benches assert the bounds with it.
     - dispatch takes at most three numeric fields and one long date a cycle, so the beat's last
       field issues in dispatch cycle D and leaves the tile in cycle 8 + D (specification,
       section Beats limited by the tile's rates)
   * - records of an integer and 5 to 22 skip fields (``skip_run_latency``)
     - 24 cycles against 18 at the tile and 29 against 23 at the engine, in the records of 8 skip
       fields, over the design's own bounds (latency-sweep-3)
     - D leaves out the skip fields' boundaries. The locator measures a run a cycle before it can
       jump it, and does not jump a run that ends within 5 fields of the line end, so it takes
       these records at four boundaries a cycle.
   * - random sources that load both tiles of each channel
     - 1 of 30 runs over the design's bound at the engine, 24 cycles against 23 (``pairs`` set of
       latency-sweep-3)
     - both tiles of a channel share its one egress beat a cycle (design review, open case 29)
   * - tile ``clk`` pins and the block's latest register
     - tile pins at 355.8 to 373.0 ps against a budget of 300 ps, and the latest register at
       586.2 ps against a budget of 550 ps, at SS in mode ``func`` (release-11, timing ECO stage
       and ``make clock_report``)
     - the tree places the tile pins by balance against the spine's registers, not by distance.
       Every register of the block stays within 600 ps.
   * - control 105 of the tile's mutant check survives
     - 18 of 20 controls caught and one more proved equivalent, survivors 90 and 105 (release-11,
       sign-off ``mutants`` check)
     - control 105 holds ``line_near[1] & line_fit[1]`` at 0 in the locator's jump, so no cycle
       jumps at the second line limit. The jump only saves cycles, and no case was found in which
       that crosses a bound (latency-sweep-3).

DRC passes at both levels in release-11 on the windows that the deck samples, 461 of the die's
2,301 at the top and 40 of 196 at the tile, not on the whole die. The markers that it finds lie
in rules that the sign-off command does not judge, 387,897 markers in 16 rules at the top and
45,402 in 12 rules at the tile. The electrical check passes 13 of 13 items at both levels, the
slew of the ``scan_en`` tree and the port buffers included.

Not run
~~~~~~~

- The clock report and flat timing at TT.
- ``make latency_cases``, ``make rate_cases`` and the random sources in release-11. Their figures
  above come from latency-sweep-3, on commit c85060a, whose RTL is that of release 1.6.
  Release-11's sign-off benches chain every directed latency case but ``skip_run_latency`` behind
  their tests (the tile's also leaves out ``burst_queue_latency``), and assert each case's bound.
- The drops at the tiles' feed nodes in the IR runs of release-11. The sums of both levels' drops
  are bounded by the top's worst drop instead (section Power and IR drop).
- A check of the top's LEF. In release-11's build the tile's hand-off LEF is byte for byte the
  abstract that the top was built with.
- DRC on the windows of the die that the deck did not sample.
- Test pattern generation, fault coverage and a capture cycle in simulation.
- The delay of the ``scan_en`` tree, which is held by case analysis in both modes.

The views that you receive and their checks are listed in the hand-off manifest.
