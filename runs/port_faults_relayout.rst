Port faults and the new layout of both levels
=============================================

Seven faults seen at the top's ports were repaired in the RTL, and both levels were laid out again
from an empty build folder and went through whole sign-off runs again, which left items open at both. The repairs and their tests are described in their commits;
this record keeps what the new layout needed and what it gave.

RTL and bench
-------------

==========  ==================================================  ==========================================
Commit      Repair                                              Bench round that fails before it
==========  ==================================================  ==========================================
7728e11     feeder holds bytes, asks for its room in bytes      beats, in the basic run
bc96a22     all 17 to 26 direct bits of slots 44 to 63          farslots, in the chunks run
0087b1f     chunk end kept while the last normalization waits   lastbyte, in the props run
8697b16     dictionary reset waits for the restore's fetch      dictreset, in the many run
693ca9c     known bytes kept before a match that is not copied  workload (rate below 2,850 before)
128cc59     report fields read 0 with the queue empty           slowend, in the records run
a1995c1     no push-out to a lane waiting on input              slowend, in the records run
87b1950     ring node's hold_busy cleared in core reset         gate-level reset run, core sequence
==========  ==================================================  ==========================================

The sign-off's bench takes twelve runs, so each new case is a round of an existing run, first in it
(a84f4ed). Each of those runs was seen to fail in the simulator on a copy of the RTL with only the file
of its fault as before the repair. The workload case now holds streams of 4,000 to 5,800 bytes whose
window tails wrap (e1563ef, ``runs/window_tail_gap.rst``).

Feeder and the partition's west edge
------------------------------------

The byte-addressed feeder rotates each beat to its tail column and writes it under byte enables. It added
about 4,300 cells to the partition in synthesis (the build below has 68,099 against 61,948 on
333b041, with the other repairs), most of them one hold multiplexer per buffer flop (byte
enables are too narrow for the clock gates) and the rotators. On the RTL of 9cf140f, placed with the
8 um west edge channel, global routing stopped (GRT-0232)::

  [WARNING GRT-1285] 682 nets must cross the edge of the area from (0.0, 92.9) to (8.0, 133.9) um, but
  at these settings the router counts 595 tracks across it, so the route can't finish. Macros there:
  g_set\[0\].u_set.u_tail.u_macro.

The channel between the die edge and the first set block carries the link and feed pins' wires past the
block, whose outer column faces it with its pins, and the lanes' rotators were placed by those pins.
Two changes were tried, each from the same synthesis:

==============================================  =============================================  ===========
Change                                          Global routing                                 Kept
==============================================  =============================================  ===========
edge channel 12 um, rotator in each lane        passed; detailed routing 215 violations at     yes
                                                pass 11, as on the build of 87b1950
one rotator per partition, ahead of the feed    stopped (GRT-0116): 875 nets across the west   no
register, 12 um channel                         edge beside the first block, 851 tracks
one rotator per partition, 8 um channel         passed; detailed routing 354 violations at     no
                                                pass 12, stopped there once the layout below
                                                was chosen
==============================================  =============================================  ===========

The rotator per partition saved 2,047 cells but stands at the pins, so its wires run along the edge,
and with the wider channel it did not route. It was taken back (d56c84c), and the build below has a
rotator in each lane and the 12 um channel (e0ed358). The channel does not set the die's size,
which follows the cells' area (below). The run with one
rotator and the 8 um channel was stopped before its end, so the two were not compared after routing.

Flow changes for the top's open items
-------------------------------------

- The tree stage buffers every top port that meets logic other than buffers, inverters, partitions and
  register pins (5ad9485). On the layout of 87b1950 it buffered hist_req_ready, hist_rsp_valid,
  in_req_ready, m_axis_tready and s_axis_tvalid.
- Hold repair asks 15 ps more of the core inputs, as it asked 40 ps more of the token outputs, for the
  flat timing (5ad9485).
- The partition's grid leaves out the supply vias within 0.5 um of a macro's pin edge (480a351), 385
  arrays on the floorplan of 87b1950, for the 34 M4.S.2 marks of the top's check at the R0 store
  column's pin edge.

The build of 4f8508d
--------------------

Both levels were laid out from an empty build folder, 8 threads, then signed off, the partition
first. The partition's stages ran on the files of e43b97f, whose partition flow is that of 4f8508d;
the top's ECO and final stages ran again on 4f8508d. Figures marked
"flow" are the flow's own reports; the others are the sign-off's.

Partition
~~~~~~~~~

Synthesis gave 68,099 cells, 13,034 of them registers (61,948 on 333b041). The floorplan sizes the
die from the cell and macro area at 62% utilization, so the die grew to 270.4 x 181.4 um
(49,067 um2, against the specification's 49,100; 47,941 on 333b041).

The route stage's global route read -528 ps before its repair, with 21% of the die asking for more
tracks than detailed routing can fill (up to 147%, at x 178 um, y 153 um). Its routed repair ended
at -17.8 ps (TNS -1.53 ns) and 70 pins over the slew limit, still gaining in its sixth and last
round. The new ECO stage continues on the routed database:

=============================================  ==============  ==========  ==================
Step (flow's own estimate)                     Setup (ps)      Hold (ps)   Pins over a limit
=============================================  ==============  ==========  ==================
route stage, end                               -17.8           +1.5        74
ECO, eight plain rounds (fcef9db)              +9.1            +5.9        53
ECO, added limit rounds, 10% slew margin       +13.5           +5.8        3
(e43b97f)
final stage (flow)                             +13.42          +5.84       3
=============================================  ==============  ==========  ==================

The second pass was first tried on the ECO's database at 6 threads, where it ended at +17.5 ps and
one pin; the committed stage runs both passes at 8 threads, which gave the row above. The router's
check after the ECO found no violation.

``signoff run signoff/lzd_part.toml -j 6 --record`` on this build ended in SIGNOFF FAIL with 26
checks passed: setup +21.2 ps at SS, hold +6.2 ps, power 200.2 mW (estimate), and the drop, drc,
lvs, routing, bench (16 of 16), gate-level bench (24 of 24), equivalence and coverage checks
passed. Electrical failed on one pin (``load_slew23916/A``, 0.431 ns at SS against 0.32) and
mutants stayed open at 24 of 30 (``lzd_part:electrical`` and ``lzd_part:mutants`` in
``signoff/pending``)::

  FAIL  electrical   7 of 13 items passed, 1215 s
          fail slew/func/SS: 1 pins over; worst load_slew23916/A 0.4308 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 1219 s
  SIGNOFF FAIL lzd_part (not signed off): 26 passed; failed: electrical; open: mutants; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Top
~~~

Synthesis gave 50,998 cells, 20,299 of them registers. The partitions' new size made the die
811.3 x 397.4 um, 322,441 um2, over the specification's 321,000 (320,038 on 333b041); the width is
the store strip, the gap, two partitions, the vertical channel and the 32 um east strip.

The route stage ended at -70.9 ps after its routed repair, and the ECO's three plain rounds kept
-70.8 ps, on two kinds of link: a partition's ``restore_ready`` into its restore slice's load
enables, whose slower arc in the partition's view is 740 to 800 ps from the clock pin, and the input distributor's ``part_req_ready`` register to ``u_part0``'s
``feed_req_ready`` through eight buffers. The partition's SS view gives a clock insertion of 348
to 486 ps. The same added-rounds pass as the partition's, tried on that ECO's database at 6 threads,
reached +4.8 ps in 14 rounds, and the committed ECO stage (4f8508d) runs it after the plain rounds:

=============================================  ==============  ==========  ==================
Step (flow's own estimate)                     Setup (ps)      Hold (ps)   Pins over a limit
=============================================  ==============  ==========  ==================
ECO, three plain rounds                        -70.8           +3.2        774
ECO, added rounds, 10% slew margin             +5.8            +3.2        772
final stage (flow), SS and FF                  +5.68           +3.21       774
=============================================  ==============  ==========  ==================

The slew misses stayed: as on 333b041 they lie at the far ends of wires across a partition's M6
band, where a repeater has no room.

An east strip of 28 um (806.976 x 397.44 um, 320,725 um2) was tried in a separate build folder from
the same partition: its tree stage read -2.3 ps, but its ECO ended at -37.3 ps (TNS -1.20 ns),
hold +3.2 ps and 776 pins, so it was not kept, and the die's area is listed open
(``lzd_top:goals``).

``signoff run signoff/lzd_top.toml -j 8 --record`` on this build, after the partition's, ended in
SIGNOFF FAIL with 24 checks passed::

  OPEN  slack        40 of 42 items passed, 741 s
          fail recovery/func/SS: -0.005945 ns (at least 0), rst_n to u_east_reset.release2$_DFF_PN0_/RESETN
          fail setup/func/SS: -0.034815 ns (at least 0), u_part1/feed_req_valid to
               u_slice_part1_feed_req.skid_valid$_DFF_P_/D; 7 of 46723 endpoints miss, by 0.1337 ns in all
  OPEN  electrical   7 of 13 items passed, 735 s
          fail slew/func/SS: 877 pins over; worst link_end_133/A 0.5956 ns (at most 0.32)
  OPEN  ir           0 of 2 items passed, 1280 s
          fail drop/VDD: 4.9659 % (at most 2), 34.8 mV at u_part0 (361.584, 90.686)
          fail drop/VSS: 5.5007 % (at most 2), 38.5 mV at u_part0 (361.584, 90.603)
  FAIL  drc          3 of 4 items passed, 3700 s
          fail pending/*: nothing fails under the pending row lzd_top:drc: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
          fail lzd_part: build/signoff/lzd_part/report.json says FAIL
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 3.2244e+05 (at most 3.21e+05)

The partition's second whole run (``-j 12 --record``), with its slew pin listed, ended in SIGNOFF
OPEN with the same figures::

  SIGNOFF OPEN lzd_part (not signed off): 26 passed; open: mutants, electrical; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

after which ``signoff run signoff/lzd_top.toml --only levels`` in its own folder read the partition
as open (``listed at the block's level``). The die's area of the top is now listed
(``lzd_top:goals``).

Hold passed (+24.6 ps at SS, +3.3 ps at FF), as did the bench (16 of 16), mutants (26 of 30 and 16
of 20), gate-level bench, equivalence, lvs, routing and the rebuilt check of the feed points. The
drc check found none of the 34 M4.S.2 marks of 333b041, so its row was taken out. The sign-off reads
the feed-request end 40 ps worse than the flow: a report of that end on the flow's final database
and SPEF read +13.6 ps, with the wire from ``link_repeater_165`` across the band at 138 ps, against
184 ps in the sign-off's report; the recovery end read +13.5 ps there. That difference was not
traced further.

Checks of the project on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-floorplan``, ``check-route-part``, ``check-route-top``, ``check-targets`` and their
  planted failures: passed (the planted ones failed as they should).
- ``make reset-sim``: all nine runs passed, the top's core sequence included, so the open list of
  the reset run is empty; ``make reset-sim-bad`` failed as it should.
- ``make equiv``: both final netlists equal to the RTL; ``make scan-sim-part`` and
  ``make scan-sim-top`` passed, ``make scan-sim-bad`` failed as it should; ``make early`` passed.
- ``make flat-timing``::

    check  corner       flat        top
    setup  ss          -4.11       5.68
    hold   ss          17.94       24.7
    setup  ff         216.51     223.92
    hold   ff           3.21       3.21

  The two failing ends are ``rst_n`` to the core reset synchronizers of ``u_part3`` (-4.11 ps) and
  ``u_part1`` (-3.81 ps), one period of ``set_max_delay`` from the port.
