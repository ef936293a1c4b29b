Top placement: store side and token side
========================================

The first placements of ``lzd_top`` (four lanes, 41,900 cells of its own) missed the core clock
by 1.6 ns and then by 8.9 ns, with most of the die over its routing capacity.

Diagnosis
---------

The top's logic has only the west strip, the east strip and the 12 um channels, since the
partitions and the store fill the rest. Left free, the placer pulled the scheduler's and DMA's
registers towards the far partitions' pins, into the middle channel and the east strip. The
worst path ran from ``u_regs.queue_count[1]`` to ``u_sched.read_stream[1]`` through some 80
buffers::

   u_regs.queue_count[1]$_DFFE_PP_/QN   77 ps
   ... 80 rebuffer cells ...            2521 ps arrival, slack -1636 ps

We then gave every top cell a side (registers by unit, the rest by its neighbours) and an
inclusive region for it. The second run was worse, because the scan swap recreates each flop
and the new flop had lost its region: only the unnamed logic was held, and 150,000 buffers
followed.

Fix
---

The scan swap keeps a flop's group. The first global placement keeps every cell on its side
without buffering, then the sides are let go for stitching, repair and legalization.

=================  =============  =============  ===================
Run                WNS (ps)       TNS (ps)       Routing estimate
=================  =============  =============  ===================
top_place_1        -1636          -2,630,568     26% over, peak 2730%
top_place_2        -8930          -35,994,500    71% over, peak 7929%
top_place_3        -507           -604,945       14% over, peak 2069%
=================  =============  =============  ===================

The rest of the miss in top_place_3 was ``scan_en`` timed at the core period, which the flow
now leaves free for hold only (its setup is cut in the flow; both sign-off modes hold it by case
analysis). Timing is ideal-clock, SS, with 5% derates and 3% uncertainty.
