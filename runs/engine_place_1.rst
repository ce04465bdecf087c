Top placement: register guidance and spine straps
=================================================

The first placement of the top's own cells (43,219 synthesized cells, 16,820 flops, with the eight
placed tiles as macros on a 571.1 by 380.2 um outline) missed by 68.5 ps at SS. The placer left the
ingress register slices and the tile link registers far from the pins and columns that they serve,
so the 512-bit buses crossed the spine twice.

The next runs moved each group of registers to its place by query after a first timing-driven
placement: the ingress slices into the band 5 to 55 um from the west edge, the egress slices into
the 50 um band at the east edge, and each channel's link registers to the west half of its tile
column. Each register takes the gates that drive its D input alone, up to two levels deep, and
these are held fixed through an incremental placement. Moving the registers without their input
gates gave -412.8 ps, one level of gates -17.7 ps, and two levels +25.6 ps.

A trial global route of that placement gave -82.8 ps and 8,785 overflowing tracks at the spine's
ends and around columns 2 and 3. With M7 straps every 10 um over the spine, the via stacks from the
rails to M7 blocked 37,861 tracks, so the spine's straps now stand every 80 um while the tiles keep
theirs every 10 um. The worst path after global route runs from the egress arbiters of columns 0
and 1 to the egress register slice at the east pins, so a register stage halfway along the spine
for those channels is the next change.

The run from commit 4ec6477 (engine-place-3), with the tile views of tile-place-2, gave::

   synth: 43321 cells, 16820 flops, 1441 clock gates, SLVT 3.0%
   worst slack -2.9 ps
   tns -4.5 ps

The top's own cells are 35% over the planned 32,000, mostly registers: the ingress slices, the
tile link registers, two receiver entries per tile and the egress slices. Clock tree, routing,
hold and the fast corner were not run.

After the tile grew to 133.5 by 134.2 um and the top's RTL changed its credit return and pacing,
the top was floorplanned and placed again from commit 04f02f7 (engine-place-4)::

   outline: 582.066 x 380.160 um, spine 111.780 um, tiles 133.542 x 134.190 um
   synth: 39667 cells, 16820 flops, 1741 clock gates, SLVT 3.4%
   worst slack 12.8 ps
   tns 0.0 ps
