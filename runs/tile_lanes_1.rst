Tile sizing: converter lanes
============================

The frozen tile has three converter lanes (``LANES`` = 3). Run tile-lanes-1 synthesized the tile
at 2, 3 and 4 lanes and ran the tile testbench's workload case on the RTL at each value, to check
that three lanes is the right size. The RTL was not edited. Synthesis took the value as a
parameter of the top (``TILE_PARAMETERS=LANES=N``), with the frozen tile's synthesis script and
settings but for four threads instead of eight. Synthesis gives the same netlist at any thread
count, and the run at 3 lanes gave the frozen tile's 51,972 cells again. The simulator took the
value as a ``defparam`` of ``csv_tile_tb.dut.LANES``, written into the build folder and added
as a second top. The bench at 3 lanes gave the same lines with and without that override.

The run was made from commit d2863e3 with these commands, for N = 2, 3 and 4 (no parameter at
3)::

   make tile_synth BUILD=build/tile_lanes_1/lanes_N TILE_PARAMETERS=LANES=N TILE_THREADS=4
   make sim LEVEL=csv_tile TEST=workload BUILD=build/tile_lanes_1/lanes_N \
     SIM_ARGS="--top lanes_override build/tile_lanes_1/lanes_N/lanes_override.sv"

Results
-------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um²)
     - Fields per cycle
     - Worst latency (cycles)
     - Bench
   * - 2
     - 45,689
     - 11,993
     - 1,467
     - 7,407.9
     - 1.998
     - 35
     - fails, 3,965 of 4,000 slots over 18 cycles
   * - 3
     - 51,972
     - 12,432
     - 1,508
     - 8,158.1
     - 3.000
     - 16
     - passes
   * - 4
     - 56,944
     - 12,871
     - 1,549
     - 8,817.2
     - 2.995
     - 14
     - passes

Each lane adds 439 flops. Against three lanes, two lanes save 6,283 cells and 750.2 um² and four
lanes cost 4,972 cells and 659.1 um², with their shares of the dispatch, extractor and packer.
The synthesis summary lines were::

   synth: 45689 cells, 11993 flops, 1467 clock gates, SLVT 17.0%, 7408 um2, slack -140.7 ps by ideal clocks and fan-out wires
   synth: 51972 cells, 12432 flops, 1508 clock gates, SLVT 22.2%, 8158 um2, slack -114.8 ps by ideal clocks and fan-out wires
   synth: 56944 cells, 12871 flops, 1549 clock gates, SLVT 21.7%, 8817 um2, slack -79.7 ps by ideal clocks and fan-out wires

The slack is the synthesis estimate before any repair. It is no measure of closure, because the
frozen tile's estimate of -114.8 ps became +23.4 ps once placed.

At two lanes the tile converts at most two fields a cycle, so it misses the goal of 3.0. The
bench's first run stopped at cycle 43 on the first miss::

   BENCH FAIL tile 0 slot 0: latency 20 cycles is over the bound of 18 for record 147: column 2 type 1 malformed 0 eor 0 value 2199 (0x0000000000000897), beat 24

The figures in the table for two lanes come from a second run with ``+diagnose``, which reports
the latency misses at the end instead of stopping::

   LATENCY worst 35 cycles (record 1313: column 6 type 1 malformed 0 eor 0 value 43501 (0x000000000000a9ed), beat 152), bound 18, asserted; worst end of stream 27
   FIGURE fields_per_cycle 1.998
   BENCH FAIL 3965 slots over the latency bound of 18, the first record 147: column 2 type 1 malformed 0 eor 0 value 2199 (0x0000000000000897), beat 24 at 20 cycles

At four lanes the latency falls by two cycles, but the rate stays at 3.0, because the bench
paces its input by the top's rule for three lanes::

   LATENCY worst 14 cycles (record 516: column 0 type 1 malformed 0 eor 0 value 593539 (0x0000000000090e83), beat 64), bound 18, asserted; worst end of stream 10
   RATE tile 0: 3.000 values per cycle, 3855 slots in cycles 61 to 1346; fields allow 3.0: yes; pacing estimate allows 2.993
   FIGURE fields_per_cycle 2.995

Pacing set for the trial value
------------------------------

The bench's own ``LANES`` is a constant of its package, which no override reaches, so its
pacing and its rate check stay those of three lanes. To see the tile behind a top paced for the
trial value, the workload case was run once more at 2 and 4 lanes with a copy of the bench
package in the build folder, in which only that constant was changed. These runs are a look at
the tile alone, since the top's pacing counters would change with ``LANES`` as well, and they
were not synthesized.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Rate line
     - Worst latency (cycles)
     - Bench
   * - 2
     - 2.000 values per cycle, figure 2.000
     - 20
     - fails, 62 slots over 18 cycles (with ``+diagnose``)
   * - 4
     - 4.000 values per cycle, no figure
     - 14
     - fails, steady window of 920 cycles is under 1000

At four lanes the case's 4,000 slots pass in too few cycles for the bench's figure, so the
goal figure at four lanes was not measured.

Equivalence of the trial netlists
---------------------------------

``make tile_equiv`` was run on each trial netlist with the same ``TILE_PARAMETERS``, which the
reference of the equivalence check reads as well. It takes the netlist through floorplan and
placement first.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Placed cells
     - Die (um)
     - Worst slack placed (ps)
     - Equivalence
   * - 2
     - 48,653
     - 127.980 x 128.520
     - +20.5
     - equivalent
   * - 3
     - 55,079
     - 133.758 x 134.460
     - +23.4
     - equivalent
   * - 4
     - 60,281
     - 138.672 x 139.320
     - +13.7
     - equivalent

To see that the check tells the values apart, the placed netlist at four lanes was compared once
with a reference built at three lanes. The check answered ``NOT-EQUIVALENT (exit 1)``, with 1,959
registers of the fourth lane left without a partner. That comparison was run by hand in the build
folder and is not a make target.

Outcome
-------

``LANES`` stays at 3. It is the only value that meets the tile's goal of 3.0 fields per cycle
within its limit setting of 52,000 cells. Two lanes miss the goal and the latency bound. Four
lanes are 4,972 cells over three, over the limit setting, and their die of 19,320 um² is over the
outline goal of 18,000 um², while the top's pacing holds them at the rate of three lanes.

Not run: the engine testbench at any trial value, the other bench cases, and the layout steps
after placement. The trial layouts were not judged by the sign-off command.
