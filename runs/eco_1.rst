Functional ECO: how the cones are found and copied
===================================================

eco-1 brought the ECO stage (``tools/eco.mk``, ``scripts/eco_cones.py``,
``flow/eco/functional.tcl``) to the form that release 1.3 uses. The runs below were made on
release 1.2's tile and top, rebuilt from an empty build folder in this round, with the RTL of
attempt 6 of pacing-trials-1 for the first trials and the final patch set of ``eco/`` for the
later ones. Every trial that failed is listed with what it taught.

Finding the endpoints
---------------------

The patched tile RTL synthesizes with the release's settings to 51,974 cells against 51,972, but
the mapping moves. A structural comparison of every register's fan-in cone, with registers and
ports as leaves, found 9,832 of 14,556 endpoints changed (4,226 with the synthesis option that
rebuilds operators as an earlier run did). The equivalence checker, comparing the release
netlist with the new one register by register, finds 73: the 64 type and flag bits of the field
queue's store and the 9 lane type bits of dispatch. At the top it finds 72: the 8 ``space`` flops
and the 64 bits of the links' work counts.

At the top, 16 inferred clock gates and 4 registers had swapped names in the new netlist (a
register's name suffix tells whether synthesis built its reset as a gate). The new netlist's
gates and registers take the release's names where they clock the same registers, before the
comparison.

The checker lists the differing points in no fixed number: one run of the tile's job listed 71
of the 73. The stage therefore proves its patch and adds the points that the proof still finds,
for up to four rounds.

Copying the cones
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - nets taken from the start
     - cells added at the tile
     - result
   * - structure only
     - same structure, from the synthesized release netlist
     - 4,309
     - proved equal to the new netlist; the layout overflowed near the field queue (208% of the
       tracks) and the router left 101,125 violations after three calls
   * - values
     - also nets of equal value on 4,096 random patterns
     - 648
     - 19 endpoints differ in the proof: the changed conditions (a field under 10 bytes of a date
       type) are rare under random bits
   * - values at several densities
     - 32,768 patterns, ones at densities from 1/32 to 31/32
     - 616
     - 24 endpoints differ
   * - values and SAT, cut at shared structure
     - a value match counts only when a SAT check of both cones proves it
     - 2,287
     - proved equal; a buffer read as its input shared one variable with it and left its driver
       free, so many true matches read as different
   * - values and SAT, whole cones
     - the same, with buffers passed through
     - 634
     - proved equal to the new netlist; the ECO'd tile failed sign-off's ``equiv`` and ``rtl``
       checks in 43 field queue registers
   * - values and SAT on the routed netlist
     - the start's nets are taken from the routed netlist and proved there
     - 373
     - proved equal on the routed netlist with the new cones; release 1.3's tile

The sign-off failure had this cause: layout repair rebuilds logic behind cells that keep their
names, so a net of the synthesized release netlist does not keep its function in the layout. In
the trial that failed, eco-cell 52 read net ``_021339_`` of cell ``_060445_``, whose cone in the
routed tile differs from the synthesized one. The patch is now built from the routed netlist, and
the proof runs on the routed netlist with the new cones and the scan outputs tied low, which is
the netlist that the layout stage then builds.

Layout
------

The structure-only patch of 4,309 cells failed in routing, as above. With 634 cells the patch
routed with no violation, and setup read -106.3 ps at SS after the patch. With a setup margin of
0 and a hold margin of 5 ps, one repair round gave -20.0 ps and 817 hold buffers. With a setup
margin of 10 ps and a hold margin of 2 ps, two rounds gave +0.7 ps, with 3,164 cells resized
and 11,079 nets rerouted.

With the 373-cell patch of release 1.3, setup read -60.8 ps at SS after the patch and +5.5 ps
after one repair round, hold +6.6 ps at FF; 373 cells were added by the patch and 795 by the
repair, 238 removed, 442 resized and 1 moved, and 3,298 nets were rerouted. The whole tile stage
takes about 4 minutes.

The top
-------

At the top the equivalence checker finds 72 endpoints: the 8 ``space`` flops and the 64 bits of
the links' work counts. The cone copy takes 943 nets from the routed top by SAT proofs (23 checks
ran out of their 20 s and count as unproved) and adds 2,862 cells; the sweep removes 1,386
cells, 165 of them new cells with no reader. Setup at SS reads -573.9 ps after the patch is
routed.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added by the patch
     - setup at SS after the ECO stage (ps)
     - result
   * - patch, then the release's timing ECO stage
     - 2,862
     - -267.6
     - routed with no violation
   * - patch, three rounds of repair on the routed wires, then the timing ECO stage
     - 2,862
     - -232.5
     - routed with no violation; the layout of the sign-off run (release_5.rst)
   * - as above, the top's ECO synthesis with a margin of 30%
     - 3,438
     - -241.3 after the three rounds
     - no gain; stopped before the timing ECO stage
   * - structure only, no value matches
     - 9,539
     - not reached
     - global route left 143,007 tracks of overflow, 454% near the west strip, and was stopped

The worst path after the repair (``g_link[2].u_tile_link.space``) leaves the work count through
four routed cells and then passes about 25 cells of the new cone, each 20 to 65 ps at SS, with
short wires: the data path takes about 1,050 ps against about 820 ps in synthesis's own estimate
of the new netlist. Sizing and buffering on the routed top do not shorten a cone of that depth.
The release's layout closed the same logic of release 1.2 by restructuring it at placement, which
an ECO on the routed top does not do.

Not run: a placement-stage repair of the new cones alone, a new synthesis of the link with a
tighter bound on ``space`` and the work count, and a trial that copies fewer routed nets into the
cones.
