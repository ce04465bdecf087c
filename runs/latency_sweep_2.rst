Quote count, long pairs and the last out_ credit of release 1.5 (latency-sweep-2)
==================================================================================

This record covers the RTL changes of release 1.5 (architecture changes 26 to 28 in the
specification as they now stand), the layout trials that chose where the quote parity is taken,
and the random sources of latency-sweep-1 run again on the new RTL. The release run of the new
RTL is release-9 (runs/release_9.rst).

Cause
-----

Release 1.4 did not track quotes at the top. To charge a date whose quotes hold a delimiter, it
charged every pair of quote bytes on a tile with a date column as a date field, and it held
``space`` for a cycle for a beat with a quote byte or a long field right after another. Beats of
16 quoted one-digit fields on such a tile then came one every 16 cycles (1.0 field a cycle), and
beats of a timestamp and a 43-byte skip field every 3 cycles (21.3 bytes a cycle).

The two-credit rule of the early close kept the last ``out_`` credit for the full beat of the
fields in flight. When a new beat's fields came right behind a burst of 63 records, the burst's
last slots waited in their part-filled beat until those fields filled it. A trace of
``burst_queue_latency`` showed the burst's last group at the packer with its slots 31 cycles old
and no second credit free, and its beat closed two cycles later as a full beat with the new
fields.

Changes
-------

- The top counts boundaries outside quotes by the tile's own parity. The pins mark delimiter,
  line-end and quote bytes for both tiles of the channel and take the quote parity within 4-byte
  groups, and ``tdest`` selects the marks that the ingress register loads. The slice adds the
  earlier groups' parity and the tile's carried state. The charge no longer has a quote term.
- The long-pair term ``n - d + LANES x p`` is compared as n against the room less
  ``LANES x p - d``, in place of the hold.
- The tile's carried quote state, long-field flag, free run and date flag are loaded with the
  beat, so the destination's select is off the path to ``space``.
- A part-filled beat takes the last ``out_`` credit when the next group entered the tile at least
  4 cycles (the ``out_`` loop) after its oldest slot. A gap of 8 cycles was also simulated and left
  5 engine runs and 1 tile run of the ``beats`` set over the bound.
- The engine bench gained ``burst_queue_latency``, ``quoted_date_tile_rate`` (at least 2.9 fields
  a cycle) and ``timestamp_skip_rate`` (at least 31 bytes a cycle). All three failed on commit
  24f7521: 39 cycles against 38, 1.0 field a cycle and 21.3 bytes a cycle.

Where the parity is taken
-------------------------

Each trial was laid out with the project's flow on the top only. The figures are the flow's own
reports at 8 threads, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - trial
     - parity
     - result
   * - 1
     - whole 64-byte parity on the pins, the quote character selected by ``tdest`` ahead of the
       compares
     - placement -105.9 ps on the parity flops from ``ingress1_tdest``; stopped
   * - 2
     - whole parity for both tiles on the pins, ``tdest`` selecting the result
     - placement -124.1 ps from ``ingress3_tdata[0]`` through the compare and ten XOR levels;
       stopped
   * - 3
     - block parities on the pins, the blocks' prefix and the carried state in the slice
     - synthesis -2.1 ps on ``space``, placement -57.6 ps on ``space`` from the ingress register's
       destination flop through the carried state's select; stopped
   * - 4
     - as 3, with the tile's stream state loaded with the beat
     - synthesis +7.6 ps on ``space``. After each stage's repair: clock tree +1.9 ps, global route
       -39.6 ps (``space``, and -24.7 ps from ``ingress1_tdata`` into the block parities), detailed
       route -34.6 ps and TNS -6,072.9 ps. The ``space`` path began at the ingress register's data
       flops, with three buffers (130 ps) for their fan-out and 150 ps of character compare;
       stopped
   * - 5
     - delimiter, line-end and quote bytes marked on the pins for both tiles, parity within 4-byte
       groups there, the marks selected by ``tdest`` and registered with the beat; the 16 groups'
       prefix in the slice
     - synthesis +20.4 ps on ``space``. After repair: clock tree -2.0 ps, global route -53.0 ps,
       detailed route -24.1 ps, finish -5.3 ps and TNS -27.8 ps, all on the marks' flops behind
       the pins; ``space`` +0.6 ps. The worst path held four hold buffers of the ingress register
       ahead of the compare (140 ps) and two in front of the flop, whose hold at FF was 30.2 ps.
       Taken, with the ECO below
   * - 6
     - a private copy of the beat for the compares in the slice, quote bytes alone marked on the
       pins, the whole parity in the slice, and n - d + 3p summed block by block
     - clock tree -2.4 ps, then global route -223.5 ps before repair with 18,409 tracks of
       overflow around the copy; stopped
   * - 7
     - as 6, the compares on the ingress register's own flops
     - clock tree -17.5 ps on ``space`` and -9.5 ps on the quote marks behind the pins; stopped
   * - 8
     - as 5, with a buffer in front of each ingress register flop before hold repair, so that its
       hold buffers leave the compares' nets
     - with the buffers placed by the tool, global route -361.4 ps and 51,517 tracks of overflow;
       placed at their flops, -182.1 ps; with the block sums of trial 6 as well, clock tree
       -81.4 ps; stopped

The form of trial 5 went into the release with one step more in the top's ECO. After the ECO's
setup and hold repair, a hold buffer that alone drives a register's data pin within the setup
margin is removed while the flop keeps more than twice the hold margin, in two passes, and the
flop's net is routed again. Run on the first start of release-9 before its repair, the step took
23 buffers off the marks' flops, which the hold repair then padded again (finish -5.4 ps, TNS
-35.6 ps). Run after the repair on the same routed top, it took 57 buffers off and the finish
report read -2.6 ps on two ends (TNS -3.9 ps). A setup repair after the step read -13.2 ps and was
left out.

Directed latency cases
----------------------

``make latency_cases`` gives 34 of 36 runs within their bounds. The two misses are
``sparse_latency`` at both levels (24 against 18 and 29 against 23), as before. The worst slot of
each case that changed, as latency over that slot's own bound, at the tile and at the
engine, against commit 24f7521 (release 1.4's RTL, where ``burst_queue_latency`` was run from
the new bench files by hand: 34/33 and 39/38). The other cases keep their figures.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4, tile and engine
     - release 1.5, tile and engine
   * - ``beat_latency``
     - 17/18, 22/23
     - 15/18, 20/23
   * - ``beat_gap_latency``
     - 16/18, 21/23
     - 15/18, 20/23
   * - ``dense_latency``
     - 22/23, 27/28
     - 21/23, 26/28
   * - ``empty_latency``
     - 34/34, 39/39
     - 32/34, 37/39
   * - ``short_date_latency``
     - 34/34, 39/39
     - 32/34, 37/39
   * - ``mixed_date_latency``
     - 26/26, 31/31
     - 25/27, 30/32
   * - ``paced_date_latency``
     - 18/18, 23/23
     - 16/18, 21/23
   * - ``date_run_latency``
     - 18/18, 23/23
     - 16/18, 21/23
   * - ``quoted_date_latency``
     - 15/18, 20/23
     - 16/18, 21/23
   * - ``split_group_latency``
     - 18/18, 23/23
     - 16/18, 21/23
   * - ``marker_burst_latency``
     - 20/20, 25/25
     - 19/20, 24/25
   * - ``random_numeric_latency``
     - 14/18, 20/23
     - 14/18, 19/23
   * - ``quoted_numeric_latency``
     - 18/18, 23/23
     - 16/18, 23/23
   * - ``burst_queue_latency``
     - 34/33, 39/38
     - 17/18, 22/23

The engine bench's workload run gives 21 cycles at most and 24.000000 fields a cycle, and every
sign-off bench line of both levels passes.

Random sources
--------------

``runs/latency_sweep_1/sweep.py`` was run by hand with ``--count 30`` for each set on scratch
clones, as in latency-sweep-1. "Before" is commit 013bacc, the new pacing without the change to
the early close, and "release 1.5" is commit 8a1d5a3. The three sets were run again on commit
446a6fd, the release's, and every line came out the same.

.. list-table::
   :header-rows: 1

   * - set, level
     - runs
     - over the bound, before
     - over the bound, release 1.5
   * - ``beats``, engine
     - 30
     - 19, by 1 cycle
     - 0
   * - ``beats``, tile
     - 30
     - 8, by 1 cycle
     - 0
   * - ``fields``, engine and tile
     - 60
     - not run
     - 0
   * - ``pairs``, engine
     - 30
     - 30, 16 by 1 cycle and 14 by 2
     - 24, 23 by 1 cycle and 1 by 2

The ``pairs`` misses remain open case 29: both tiles of a channel load it, and the bench counts
the waits for the channel's one beat a cycle in the latency.

Not run
-------

- The ``fields`` set before the change to the early close.
- The proof harnesses of ``make mutant_proofs`` on the changed RTL.
