Where the top's VDD drop lies
=============================

The top's VDD drop misses the 1.6% share at the spine's ends (1.72%, 12.1 mV, in trial E of
clock-slew-1). engine-route-17 showed that the top's own cells give most of it, and placed 7 to
8 mV of it at or above the via stacks without splitting the stacks from the M8 and M9 mesh. This
record makes that split.

Method
------

The sign-off command's IR run of trial E (``--only ir``) writes its solver script with the
layout, the power of every instance, the bump feed points and the resistance of every layer. The
script was copied and run again with the open solver on the same layout and power, once with the
stack cuts V3 to V7 at a hundredth of their resistance (S1), and once with M8, M9 and V8 at a
hundredth (S2). Each run took about 20 minutes on one thread. The figures are the worst drop at
a cell's VDD pin within about 40 um of each end of the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - west end
     - east end
   * - trial E, as signed off
     - 12.06 mV at clkbuf_leaf_10 and hold99853 beside it (13.5, 168.2)
     - 11.57 mV at clkbuf_leaf_63 (562.9, 197.4)
   * - S1, stacks nearly ideal
     - 10.91 mV
     - 10.19 mV
   * - S2, mesh nearly ideal
     - 5.78 mV at clkbuf_leaf_8 (13.6, 138.5)
     - 5.44 mV

So at the ends the stacks give 1.2 to 1.4 mV, the M8 and M9 mesh with its V8 cuts about 6.2 mV,
and M3 and the rails with the cells' own pins the remaining 5.5 mV or so. The mesh is the largest
part. The ends lie 45 to 50 um from the nearest VDD bump in the 50 um checkerboard, and their
current density is about six times the spine's mean, so the mesh's share is largest there.
Denser stacks alone cannot close the 0.9 mV that VDD misses by.

A trial of a denser M8
----------------------

Since the mesh gives the largest part, a trial filled each 3 um gap between two M8 straps with a
1 um strap, of VDD and VSS in turn, at the 1 um spacing that the technology LEF asks of wide M8.
Each new strap joins the M9 straps of its net through a V8 array of eight cut rows, built from
the parameters of the grid's own V8 array. M8 carries no signal wire and the new straps take no
stack, so no track below M8 is lost. The change is kept as ``runs/ir_split_1/m8_gap_straps.patch``
(flow/engine/pdn.tcl, against commit 33a1c8c). The top was rebuilt with it from the grid stage on,
and its DEF was solved with trial E's power::

   pdn: 75 M8 straps of 1 um in the gaps, with 6795 V8 arrays
   eco: repaired, func_ss setup 5.4 hold 28.9
   eco: repaired, func_ff setup 210.4 hold 8.5
   eco: repaired, registers behind clock gates at most 53.8 ps of slew at TT
   finish: 0 router violations

.. list-table::
   :header-rows: 1

   * - rail
     - trial E
     - with the gap straps
   * - VDD
     - 1.722%, 12.06 mV (west end); east end 11.57 mV
     - 1.611%, 11.28 mV at clockgate$_429 (13.6, 168.2); east end 10.72 mV
   * - VSS
     - 1.500%, 10.50 mV (east end)
     - 1.469%, 10.28 mV (west end)

The gap straps take 0.8 mV off VDD at both ends and leave it 0.08 mV over the share. The power
file names trial E's cells, and cells that the rebuilt layout names otherwise draw nothing, so the
solver counted 354 mW against 356 mW. Setup at SS after the ECO fell from +13.3 to +5.4 ps. That
was not traced, and the coupling of the M7 wires to the new straps is the likely cause. The trial's DRC was not run, and the change is not in the
flow.

Not done
--------

- The split is of trial E's layout and of VDD only. VSS passes there (1.50%).
- DRC of the gap straps, at the LEF's minimum spacing of wide M8, was not run.
- S1 and S2 change resistances, not the layout, so they show where the drop lies and not what a
  buildable change would give.
