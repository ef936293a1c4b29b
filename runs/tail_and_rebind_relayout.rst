New layout of both levels for the window tail and the spare rebinding
=====================================================================

Two RTL repairs went into one new layout of both levels: the window tail copies every match of a known
source and holds the last 2,048 bytes (32343f0, ``runs/window_tail_recovery.rst``), and an idle lane takes
a spare bound to a pushed-out lane that has not begun its switch (d54b255). The scheduler's code is
unchanged apart from its assertions, so the top's netlist is that of 4f8508d; the partition changed in
the formatter and the context engine. Both levels were laid out from the RTL of 3299b91 on this
machine at 8 threads, then signed off, partition first. The layout's files are those of 35e2ca0 (the
build of 35e2ca0 below); later commits changed only the bench, its notes and the records.

Partition
---------

Synthesis gave 68,523 cells, 13,064 of them registers (68,099 on 4f8508d). The die stays 270.864 x
181.440 um, sized from the cells and macros at 62% utilization.

With the 12 um west edge channel of 4f8508d global routing stopped::

  [WARNING GRT-1285] 831 nets must cross the edge of the area from (0.0, 92.9) to (12.0, 133.9) um, but
  at these settings the router counts 779 tracks across it, so the route can't finish. Macros there:
  g_set\[0\].u_set.u_tail.u_macro.

The channel carries the west pins' wires and the tail macro's own pins past set 0's block. At 14 um
(5a661e8) the partition routed and closed. Three other outlines were tried from the same synthesis,
each to global routing, and each stopped there (GRT-0116) on the crossing east of the west set blocks
(1,883 nets against 1,831 tracks at 270.432 um, peak demand 201% near (177.8, 167.6) um):

======================================================  ==========================  ========
Outline                                                 Global routing              Kept
======================================================  ==========================  ========
270.864 x 181.440 um, 12 um edge channel                stopped, west channel       no
270.864 x 181.440 um, 14 um edge channel                passed                      yes
270.864 x 181.440 um, 16 um edge channel                stopped, west blocks' edge  no
270.432 x 181.440 um (width rounded down), 14 um        stopped, west blocks' edge  no
266.112 x 183.600 um (aspect 1.455), 14 um              stopped                     no
======================================================  ==========================  ========

The kept outline is 49,146 um2, 46 um2 over the specification's 49,100 (``lzd_part:goals``). The
narrower ones met the area but did not route; the partition's routing is close to its limit east of the
west set blocks, and small changes of the placement move the crowding.

=====================================  ===============  ============  ==================
Stage (flow's own estimate)            Setup (ps)       Hold (ps)     Pins over a limit
=====================================  ===============  ============  ==================
clock tree                             +41.4            +15.0
route stage, end                       +40.8            +15.1         0
ECO and final stage                    +40.8            +15.07        0
=====================================  ===============  ============  ==================

The clock report of the final layout gives arrivals from 317 to 419 ps at SS (102 ps of spread) and 191
to 256 ps at FF. The ECO stage found nothing to repair.

Top
---

The die is 812.160 x 397.440 um (322,786 um2, over the specification's 321,000, ``lzd_top:goals``). The
route stage ended at -228 ps before the ECO, and the ECO at -4.45 ps on a clock gate's enable in the DMA
and -0.54 ps on ``u_part3/restore_ready`` into its restore slice. A sign-off slack check on that layout
read::

  fail recovery/func/SS: -0.005737 ns (at least 0), rst_n to u_east_reset.release2$_DFF_PN0_/RESETN
  fail setup/func/SS: -0.000896 ns (at least 0), u_part1/feed_req_stream[4] to
       u_slice_part1_feed_req.out_data[10]$_DFFE_PP_/D; 2 of 46723 endpoints miss

where the flow read the recovery end at +10.8 ps. A threshold swap stage after the ECO (4a2335c) moves
every logic cell on a setup or recovery path within 25 ps to its SLVT twin, which has the same footprint,
so no wire changes. A first version that swapped every such cell took hold at FF from +3.1 to -3.5 ps;
the stage now leaves cells on a hold path within 20 ps alone, and moved 722 cells:

=====================================  ===============  ============
Step (flow's own estimate)             Setup (ps)       Hold (ps)
=====================================  ===============  ============
ECO, end                               -4.45            +3.11
threshold swap, final stage            +12.74           +3.16
=====================================  ===============  ============

The sign-off's slack check on the swapped top passed every item, so the ``lzd_top:slack`` row is gone.
Flat timing (``make flat-timing``) reads setup +12.74 ps at SS and hold +24.45 ps at SS and +3.16 ps at
FF, as the top alone, so the ``flat_timing`` row is gone too.

The flow's final report still counts 799 pins over the slew limit at SS, at the far ends of wires that
cross a partition's M6 band, as on 4f8508d.

Checks of the project on the same build
---------------------------------------

``make -k check-floorplan check-floorplan-bad check-route-part check-route-top check-route-bad
check-targets check-targets-bad early equiv scan-sim-part scan-sim-top scan-sim-bad reset-sim
reset-sim-bad flat-timing check-memory-map`` passed, the planted failures failing as they should: SLVT
20.6% of the partition's cells and 4.5% of the placed top's, both netlists equivalent to the RTL, every
chain shifts, all nine reset runs pass, 129 macros in the netlists and the memory map.

Sign-off
--------

``signoff run signoff/lzd_part.toml -j 8 --record`` on this build (bench of 2fb43ad)::

  PASS  electrical   13 of 13 items passed, 562 s
  PASS  slack        42 of 42 items passed, 563 s
  OPEN  mutants      1 of 2 items passed, 2977 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 49146 (at most 49100)
  SIGNOFF OPEN lzd_part (not signed off): 26 passed; open: mutants, goals

Setup +47.3 ps at SS, hold +13.2 ps at FF, 200.2 mW and a drop of 0.75% (estimates on the abstract SRAM
models), clock skew 44.6 ps. ``make bench-part`` with the ecc run's flip window rounds (bench of c605483)
caught 24 of 30 and 14 of 20 control. An earlier whole run of the same layout failed its electrical
check only on the stale row of the slew pin of 4f8508d, and its coverage check did not compile the
bench, which 1ee3145 mends.

``signoff run signoff/lzd_top.toml -j 8 --record`` on this build, after the partition's (bench of
c605483)::

  OPEN  electrical   7 of 13 items passed, 791 s
          fail slew/func/SS: 879 pins over; worst u_in_dist.held_stream[4]$_DFFE_PP_/D 0.6473 ns
  PASS  slack        42 of 42 items passed, 796 s
  OPEN  ir           0 of 2 items passed, 1926 s
          fail drop/VDD: 5.0506 % (at most 2), 35.4 mV at u_part0 (361.8, 90.686)
          fail drop/VSS: 5.5296 % (at most 2), 38.7 mV at u_part0 (361.8, 90.603)
  FAIL  mutants      1 of 2 items passed, 3128 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 3964 s
  SIGNOFF FAIL lzd_top (not signed off): 25 passed; failed: mutants; open: ir, electrical, levels, goals

Setup +18.9 ps at SS, hold +2.3 ps at FF, clock skew 65.6 ps, 1,017 mW (estimate). The bench, gate-level
bench, coverage, equivalence, lvs and routing checks passed. The mutant check, one short, is now listed
(``lzd_top:mutants``); a whole run with that row was not made.

With the ecc run's spill flip rounds added after that run (09b34da), ``make bench-top`` caught 26 of 30
of the general draw and 16 of 20 control, so the ``lzd_top:mutants`` row is gone::

  FAIL  mutants      2 of 3 items passed, 906 s
          fail pending/*: nothing fails under the pending row lzd_top:mutants: remove the row

The survivors are 2 and 5, which only slow one lane, 6, a counter bit that no run reaches, and 12,
equivalent at the ports by reading (``tb/README.rst``).
