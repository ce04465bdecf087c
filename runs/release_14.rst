Release run of commit 8a0f306 (release 1.9, both levels)
========================================================

Release 1.9 mends the top's VDD drop of release 1.8 with one more M3 strap at the east end of the
spine's rows, and closes the setup that the new layout left short with an SLVT step in the top's
ECO. Both sign-off configurations now run the project's short-gap deck on the whole GDS. The RTL,
constraints and benches are release 1.8's. Commit 8a0f306 holds the design, constraints, layout
scripts, sign-off configurations and benches. The run made the steps of ``make signoff`` by hand,
in the working build of the repository's checkout:

1. a copy of release-13's build folder, then ``make engine_final`` with the grid change, which
   rebuilt the top from its grid stage on (14:35 to 14:46), and ``make engine_final`` again in a
   second copy with the ECO change, which rebuilt the ECO and finish stages (15:27 to 15:30). The
   tile's stages were judged unchanged by their input hashes and not run;
2. ``signoff run signoff/csv_tile.toml -j 4 --record`` (16:06 to 16:38, with its own ``--out``)
   and ``signoff run signoff/csv_engine.toml -j 8 --record``. The first top run, started at 16:06,
   was killed by the memory limit at about 16:15, while the tile run and ``.ci/run`` ran beside
   it. The second ran alone, from 17:02 to 20:11;
3. before them, the project's own checks of ``make signoff`` in the same build (``vt_check``,
   ``engine_check``, ``handoff``, ``liberty_check``, ``flat_timing``, ``clock_report``,
   ``xcheck``, ``short_gaps`` and ``scan_shift`` at both levels), ``make latency_cases``, ``make
   rate_cases``, and a run of ``.ci/run`` on a clean clone of commit 8a0f306.

What changed
------------

In release-13 the top's worst VDD node sat at the east end of the spine's rows, 11.3 mV at
``load_slew63437`` (576.261, 226.53 um), against the top's share of 11.2 mV. The M3 straps stand
at a pitch of 5.04 um from the west end, so the last VDD strap stood at x = 571.725 um, 4.8 um
short of the rows' end at 576.504 um, and the rails beyond it were fed from one side only. The
grid stage now adds one strap of the net whose last strap stands farther from the end, on the last
M3 track that keeps the strap 40 nm or more inside the rows (``flow/engine/pdn.tcl``). pdngen
dropped the strap without a message where it ended 18 nm short of the east keep-out.

.. code-block:: text

   pdn: VDD strap at the rows' east end, x = 576.333 um, 2.088 um from the last VSS strap

The new strap gets the same V2 cuts and stacks to M8 as the others (200 V2 cuts and 11 stacks).
The sign-off command's ``ir`` and ``power`` checks (``--only``, on the layout before the ECO change
below, with the tile's own run's power) then read:

.. list-table::
   :header-rows: 1

   * - rail
     - release-13
     - new grid, ``--only ir,power``
   * - VDD
     - 1.609%, 11.3 mV at (576.3, 226.5 um)
     - 1.47%, 10.3 mV at ``clkbuf_leaf_109__027691_`` (537.7, 170.9 um); 8.7 mV at the east end
   * - VSS
     - 1.388%
     - 1.29%, 9.0 mV at ``output35867`` (572.9, 181.4 um)

The new strap moved every later stage of the top. The ECO's clock-skew step left one end short,
a group parity flop whose outputs keep too little setup for a later clock:

.. code-block:: text

   eco: g_ingress[0].u_boundary_count.group_parity[19]$_DFFE_PP_/D misses setup by -1.4 ps, its outputs keep 14.4 ps of setup and 28.0 of hold, not delayed
   eco: clock skew, func_ss setup -1.4 hold 21.9
   flat timing: ss_func setup: -0.9 ps at g_ingress[0].u_boundary_count.group_parity[19]$_DFFE_PP_/D, 1 failing ends

Its path runs from the ``ingress0_tdata`` port through the boundary compare, with eight LVT
cells among its twelve, three of them hold buffers. The ECO now ends with a step that swaps the LVT cells of the worst path of
every register still under 3 ps of setup to their SLVT twins, where the paths through the cell's
output keep 15 ps of hold. A twin has the same footprint and pins, so the cell keeps its place and
wires (``flow/engine/eco.tcl``, ``tools/engine.mk``).

.. code-block:: text

   eco: swap round 1, 51 cells to SLVT, worst setup 3.2 ps
   eco: swap round 2, 0 cells to SLVT, worst setup 3.2 ps
   eco: swapped, func_ff setup 195.8 hold 4.9
   flat timing: ss_func setup: 3.7 ps at g_link[5].u_tile_link.work[4]$_DFF_P_/D, 0 failing ends
   flat timing: ff_func hold: 4.6 ps at u_tile0/u_back.u_egress.entry_user[290]$_DFFE_PP_/SI, 0 failing ends

Both configurations list ``flow/signoff/short_edge_gaps.drc`` under ``[decks] own``, so the
command's ``drc`` measures every gap at a short edge on M1 to M3 over the whole GDS. At the top it
ran for 19 minutes on one thread in a trial on release 1.8's GDS, with no marker.

Results
-------

The check lines are in ``runs/release_14/signoff.txt`` and ``runs/release_14/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - release-13 (release 1.8)
     - release-14 (release 1.9)
   * - tile verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks, the same figures, with the short-gap deck in ``drc``
   * - top verdict
     - SIGNOFF FAIL: 28 checks passed, ``ir`` failed
     - SIGNOFF PASS with 29 checks passed
   * - top setup at SS and hold at FF, sign-off
     - +5.5 and +5.6 ps
     - +4.7 and +4.1 ps
   * - flat timing, setup at SS and hold at FF
     - +0.7 ps, +4.6 ps
     - +3.7 ps, +4.6 ps
   * - top static drop, VDD and VSS
     - 1.609% (over 1.6%) and 1.388%
     - 1.470% and 1.286%
   * - top power at TT on the workload
     - 373.6 mW
     - 374.7 mW
   * - clock report at SS, insertion and skew
     - 588.6 and 50.7 ps
     - 595.4 and 72.1 ps
   * - top mean clock arrival at SS, port skew, clock slew at TT
     - 566.6 ps, 26.5 ps, 46.7 ps
     - 558.1 ps, 37.3 ps, 49.7 ps
   * - top mutants and controls
     - 28 of 30 (survivors 1 and 16) and 20 of 20
     - 28 of 30 (survivors 1 and 16) and 20 of 20
   * - gaps at short edges, both levels
     - 0 (``make short_gaps``)
     - 0 (``make short_gaps`` and the sign-off command's ``drc``)

The top's ``ir`` check reads 1.4704 % (at most 1.6), 10.3 mV at clkbuf_leaf_109__027691_ (537.732, 170.91) on VDD and 1.2863 % (at most 1.6), 9 mV at clkbuf_leaf_247__027691_ (572.994, 181.44) on VSS.

The tile's layout is release 1.7's, byte for byte, and its run gave SIGNOFF PASS with 27 checks
and the figures of release-13. Its ``drc`` adds the item ``own/short_edge_gaps`` (15 rules ran,
no marker).

The clock report reads 595.4 ps of insertion at SS at ``g_link[0].u_tile_link.space``, whose
clock the skew step delays, against the limit of 600 ps and the 550 ps budget. The tile ``clk``
pins are reached at 355.3 to 380.7 ps at SS in the ECO against the 300 ps budget. ``make
latency_cases`` gives 47 of 50 within, with ``skip_run_latency`` at both levels and
``pair_sweep_latency`` at the engine over, and ``make rate_cases`` meets every rate, as in
release-13. ``.ci/run`` passed on a clean clone of commit 8a0f306 with an empty HOME.

Not run or still open
---------------------

- The layouts were built from release-13's build folder, not from an empty one, and a clean
  rebuild was not compared with them.
- The ``pairs`` set was not run again; the RTL is release 1.8's.
- The two-tile latency miss (open case 29) and the other latency misses of release 1.8 stand.
- The command's drc still reads the kit deck on a share of each die's windows (pending row
  ``drc_windows``).
