The scan input bound in flat timing
===================================

Release 1.1's flat timing (``make flat_timing``) failed at SS in mode func by 2.6 ps, from
``scan_in[25]`` to ``u_tile6/u_front.u_ingress.beat_data[335]/SI``. The func SDC bounds the scan
inputs to one period (888 ps) with ``-ignore_clock_latency``, since the chains carry no data while
``scan_en`` is 0. The timing ECO and the sign-off command time the same path against the tile's
views and read it as met.

The failing path
----------------

From release 1.1's flat report (SS, mode func)::

   scan_in[25] (in)                              13.1
   13 buffers across the spine, mostly BUFx2    743.4   rebuffer16042/Y (BUFx10)
   u_tile6/input543/A                           755.0   the tile's pin
   input543 and three hold buffers in the tile  871.4   beat_data[335]/SI
   max_delay 888.0, setup 19.2                  868.8   required, slack -2.6

Cause
-----

A tile's view states the setup of the register behind each ``scan_in`` pin against the tile's
``clk`` pin. The arc is the register's own path and setup (about 135 ps here) less the tile's
clock insertion to that register, so it comes out negative: with the ECO's new bound below,
``u_tile6/scan_in[1]`` reads a required time of 674.5 ps against a bound of 638.0 ps, an arc of
-36.5 ps. ``-ignore_clock_latency`` drops the clock latency at the top, but the tile's insertion
is inside the view's arc, so timed against the views the bound grants the top's part the tile's
insertion a second time. Flat timing sees the register itself and applies the bound as written.
The flow's repair therefore never saw the path as tight and left it on BUFx2 repeaters.

Fix
---

The timing ECO (flow/engine/eco.tcl, commit 34ce000) adds, in mode func, a bound from the
``scan_in`` ports to the tiles' ``scan_in`` pins of one period less the tile's part of the
insertion budget, 888 - 250 = 638 ps (specification, section Clocking). With the view's arc, the
top's part is then held to the period less the register's own path and setup, less the margin by
which the register's insertion stays inside the 250 ps budget. The SDC is unchanged, so the sign-off
command and flat timing judge the same bound as before.

Results
-------

Trial clone of commit 34ce000 with the release 1.1 tile, the top rebuilt from the grid stage on
(the layout of the Flow row of ir-split-2), then ``make flat_timing``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial
   * - ECO, tiles' ``scan_in`` pins against the new bound, before repair
     - not bounded
     - -58.5 ps at ``u_tile7/scan_in[3]``
   * - ECO, the same after repair
     - not bounded
     - +9.8 ps at ``u_tile7/scan_in[1]``
   * - flat timing, SS func, worst scan input path
     - -2.6 ps, ``scan_in[25]`` to tile 6
     - +87.8 ps, to ``u_tile7/u_front.u_ingress.beat_data[335]/SI``
   * - flat timing, ``scan_in[25]`` to tile 6
     - -2.6 ps, the tile pin at 755.0 ps
     - +106.3 ps, the tile pin at 646.4 ps
   * - flat timing, SS func, worst end
     - -2.6 ps
     - +7.8 ps at ``g_ingress[2].u_ingress_slice.beat_count[4]/D``
   * - flat timing, every run (SS and FF, func and shift)
     - ss_func failed
     - every run passed; hold +16.2 ps at SS and +4.9 ps at FF

The ECO sized the path's repeaters (BUFx2 to BUFx3, SLVT, and a BUFx6f at the tile). The
release run of this flow gives the figures of record.
