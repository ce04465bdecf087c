Clock slew at TT behind the top's clock gates
=============================================

The release run of commit 862dc5e (release_2.rst) failed the top's clock slew limit at TT::

   slew/func/TT   66.552 ps (at most 60), g_ingress[2].u_ingress_slice.beat_data[425]$_DFFE_PP_/CLK; 21 of 19364 pins over
   slew/shift/TT  66.552 ps (at most 60), the same pin and count

Release 1.0 read 47.5 ps at most on the same check.

Cause
-----

The layout of that run (engine-route-17) was timed at TT on the sign-off command's own TT
parasitics, with the TT libraries and the tile's TT view. Every register over the limit sits
behind an ICGx1 clock gate at the spine's west end that drives seven ingress registers::

   gate            clock pin  output   registers' span in x
   clockgate$_560  67.4 ps    65.3 ps  13.1 to 33.5 um
   clockgate$_599  87.6 ps    62.8 ps  20.7 to 42.7 um
   clockgate$_557  64.5 ps    60.5 ps  18.4 to 32.6 um

Synthesis maps every clock gate to ICGx1, and every stage of the top's flow bars the larger
gates, so the tree builder could not size them. Measured on the placement estimate at SS at the
end of the clock tree stage, 215 of the 1,757 gates gave their registers more than the tree's
55 ps aim (180 in release 1.0). The move of the tree's buffers midway between straps is not the
cause: the same stage without it gave 215 gates over the aim as well.

The registers also drift from their gates within the clock tree stage. ``clockgate$_397``
drove registers between x = 15.0 and 20.0 um after placement, and between 17.5 and 32.7 um after
the stage's hold repair (15,936 buffers, most at the spine's ends) and legalization, so a gate
that meets the aim right after the tree can miss it at the stage's end.

Trials
------

Each trial rebuilt the top from the clock tree stage on in a clone, from the same placement.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - B
     - ICGx2 and ICGx3 freed for the tree builder
     - 1,683 gates became ICGx2 and 15 ICGx3, the tree shrank from 772 to 246 buffers, and the
       largest register slew at SS fell from 63.5 to 54.9 ps. The clock then moved so far that
       global route repair put 2,641 hold buffers in the 50 um square at the spine's east end
       (1,736 before), detailed routing left 1,753 violations there, and the ECO stopped with
       22,921
   * - C
     - B with clusters of at most 20 registers
     - like B, with 14 gates over the aim; not routed
   * - D
     - clusters of at most 20 registers alone
     - 195 gates over the aim; not routed
   * - E
     - after the tree, each gate over the aim is sized to ICGx2, and to ICGx3 where still over
     - 237 gates sized, none left over at that point. Routed clean, ECO setup +13.3 ps at SS and
       hold +10.0 ps at FF. On the sign-off command's TT parasitics the worst register read
       59.75 ps, behind a gate that met the aim after the tree and missed it after the drift
   * - G
     - E, and the ECO sizes each gate whose registers read over 54 ps at TT on the routed
       wires, before its repair
     - 5 gates sized in the ECO (the worst at 61.3 ps). After the ECO route, registers behind
       clock gates read at most 53.7 ps at TT on the ECO's own extraction, setup +13.3 ps at
       SS, hold +9.7 ps at FF, 0 router violations

G is the flow from commit 1658811 on. The aim of 54 ps is the limit less a tenth, since the
ECO's extraction and the sign-off command's differ by a few ps (66.5 against 66.552 ps on the
layout of engine-route-17). In release 1.1's run (commit 33a1c8c, release_3.rst), whose top equals G byte for byte, the
sign-off command read 50.977 ps at TT at most, on ``g_ingress[1].u_ingress_slice.beat_data[15]``,
with no pin over 60 ps, and the clock check passed in both modes.

Not done
--------

- The leaf nets of the tree still drive up to 35 clock gates each, and some clock gates' own
  clock pins read over 90 ps at TT. Sign-off does not judge those pins, and they were not changed.
- The ``--only clocks,slack,electrical,ir`` sign-off run of trial E passed slack (36 of 36
  items, setup +13.9 ps, hold +8.4 ps) and electrical. Its clock check did not finish, because its
  timing audit was stopped by hand before it ended, so it gave no clock slew figure. Its IR check
  read 1.7224% (12.1 mV) on VDD at a leaf buffer of the spine's west end, against 1.70% in
  engine-route-17, and 1.50% (10.5 mV) on VSS, now inside the 1.6% share.
