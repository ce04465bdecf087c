Tile sign-off: third full run
=============================

The tile was rebuilt from synthesis with the packer's leave rule judged in the cycle a beat leaves
(commit c6e51c4) and the paired M6 and wider M5 straps (commit 64e065e), and given to the sign-off
command in full with ``-j 4`` and ``--record`` (run tile-signoff-3, on the layout of commit
cf725bc). The supply was fed only where the top's M7 straps cross the tile's M6 straps. The run
took 27 minutes and ended in SIGNOFF PASS::

   PASS  slack        30 of 30 items passed, 702 s
   PASS  routing      5 of 5 items passed, 774 s
   PASS  power        3 of 3 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS csv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-2
     - tile-signoff-3
   * - setup slack, func, SS / TT / FF (ps)
     - +18.8 / +198.9 / +229.1
     - +23.9 / +204.5 / +231.1
   * - hold slack, SS / TT / FF, both modes (ps)
     - +15.5 / +8.8 / +4.5
     - +16.2 / +9.0 / +4.6
   * - setup slack, shift, SS (ns)
     - +6.78
     - +6.79
   * - clock latency / skew (ps)
     - 207 / 24
     - 203 / 17
   * - static IR drop
     - 0.74%, fed over every M6 strap
     - 0.47%, fed at the top's M7 vias only
   * - power at the workload, TT
     - 32.9 mW
     - 33.3 mW
   * - cells synthesized / placed
     - 51,819 / 62,328
     - 51,972 / 62,482
   * - die
     - 133.5 x 134.2 um
     - 133.8 x 134.5 um
   * - fields per cycle (workload)
     - 2.999
     - 3.000
   * - lines / branches covered
     - 99.3% / 99.1%
     - 100% / 100%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Note that the function checks (bench, coverage, gate-level simulation and mutants) read the test
cases as they stood in the working tree during the run, while the basic case was being extended
for the engine's mutants (commit 99d1407). The extension gives records to tiles 3, 5 and 6 only,
which the tile testbench does not read, and a later run of the tile's function checks on that
commit gave the same bench, coverage and mutant figures.

The full run was made once more on the same layout after commit 100d8fe, which starts the tiles'
assertions only after a full reset and leaves the synthesized tile byte-identical (run
tile-signoff-4, started at 04340e4). It ended in SIGNOFF PASS with the same figures, and its report is
the one that the top's levels check reads.
