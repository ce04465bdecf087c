The bump pads fed over their whole strips
=========================================

ir-split-1 left the top's VDD drop 0.08 mV over the 1.6% share with 1 um M8 straps in the mesh
gaps. The top's IR run was fed at one point a pad strip, over the strip's V8 array, so the sign-off
command drew a 2 um square there and the current of a 10 um pad entered through 2 um of each strip.
A bump covers its whole pad, and the strips are the net's pins, so this record feeds the run over
the whole of each strip and puts the gap straps and the new feed into the flow.

Method
------

Both solves below ran the sign-off command's IR script from trial E's ``--only ir`` run (release
1.1's layout and power of every instance), copied and run again with the open solver on one thread,
about 4 minutes a rail. Cells that a rebuilt layout names otherwise draw nothing in them, so they
count 354 mW against release 1.1's 356.0 mW.

- **Pads.** The layout of the gap-strap trial of ir-split-1, with each feed square replaced by the
  whole strip under it, 2 by 10 um, the strips of the pins in its DEF.
- **Flow.** The layout that the flow builds at commit 34ce000 (the gap straps of commit dafe6c3,
  and the ECO's scan input bound of commit 34ce000, recorded in flat-scan-in-1), rebuilt from the
  grid stage on in a trial clone with the release 1.1 tile. Its sources are the generator's new
  points of commit 3447498, five a strip 2 um apart, drawn as the sign-off command draws them: a
  2 um square around each point, so that the squares cover each strip from end to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout and feed
     - VDD
     - VSS
   * - trial E, one point a strip (release 1.1's sign-off figure)
     - 1.722%, 12.06 mV
     - 1.500%, 10.50 mV
   * - gap straps, one point a strip (ir-split-1)
     - 1.611%, 11.28 mV
     - 1.469%, 10.28 mV
   * - gap straps, whole strips (Pads)
     - 1.51%, 10.6 mV
     - 1.39%, 9.70 mV
   * - the flow at commit 34ce000, five squares a strip (Flow)
     - 1.508%, 10.56 mV at clkbuf_leaf_10 and clockgate$_429 (13.6, 168.2)
     - 1.386%, 9.70 mV at hold51796 and clkbuf_leaf_15 (13.6, 214.9)

Feeding the whole pad takes 0.7 mV off VDD and 0.6 mV off VSS at the spine's west end, where the
drop is worst; the worst node stays where it was. The solver's log gives the percentage to two
places; the millivolt figures of the Flow row are the lowest and highest node voltages of its
voltage files.

The Flow layout's ECO read +5.7 ps of setup at SS and +8.5 ps of hold at FF, with 0 router
violations, against +13.3 and +9.7 in release 1.1; the gap-strap trial of ir-split-1 gave +5.4 at
SS the same way. The drop in setup was not traced.

Checks
------

``make engine_check_case`` moves the first VDD pad 1 um north in the placed DEF; the generator's
check then finds 956 of 960 VDD squares inside a pin and fails, as it must.

Not done
--------

- Neither solve used its own layout's power; the release run's IR check does.
- The gap straps' DRC was not run here; the release run's DRC covers it.
