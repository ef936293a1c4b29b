Top sign-off, first whole run
=============================

``signoff run signoff/lzd_top.toml -j 6 --record`` ran whole on the top's second routed pass
(runs/top_route.rst), built from the files of b099d88 with the GDS merge of be7e13d, which
reads the partition's LEF by its absolute path. The layout does not close: the router left
162,522 violations and the flow's own extraction refused it, so every figure below that
rests on wires is the sign-off's own extraction of a layout with shorts.

Two earlier starts on the same day were stopped early, and each found a fault that was
mended before this run:

* On the first routed pass (b168586) the netlist reader stopped on ``clk_macro_0``, both a
  buffer and a net in the top's netlist; the clock tree stage's nets now end in ``_net``.
* On the next layout the grid check found all 17 store and table macros' supplies cut off
  (1,017 pins and shapes a rail), from the store grid of runs/top_route_congestion.rst (r2),
  which was taken back; the crossings check found 40 unlisted crossings (raw resets and scan
  data into the partitions), now listed; and LVS found the two mirrored partitions off their
  places in the GDS, since the GDS merge had not read the partition's LEF.

Result
------

It ended in SIGNOFF FAIL after 85 minutes: 21 checks passed; routing, ir, drc, lvs, slack,
electrical and levels failed; mutants and goals stayed open under their pending rows. The
lines that failed:

::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 1273 pins over; worst u_in_dist.held_bytes[11]$_DFFE_PP_/D 1.137 ns (at most 0.32)
   FAIL  slack        35 of 42 items passed
           fail setup/func/SS: -0.27888 ns, u_ctx_store.g_store[9].u_sram.u_macro/rd_out[19] to
           u_ctx_store.raw_code[19]$_DFFE_PP_/D; 799 of 33114 endpoints miss
           fail hold/func/SS: -0.026018 ns, u_part0/feed_req_lane[1] to u_in_dist.held_lane[1]$_DFFE_PP_/D
           fail min_period/func/SS: -0.013093 ns, u_part0/clk
   FAIL  lvs          6 of 7 items passed
           fail shorts: 333 shorts
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.5619 % (at most 2), 31.9 mV at u_sched.u_table.u_macro (8.5, 355.2)
           fail drop/VSS: 2.4763 % (at most 2), 17.3 mV at u_sched.u_table.u_macro (8.5, 355.2)
   FAIL  routing      4 of 44 items passed
   FAIL  drc          3 of 12 items passed
           fail rule/M2.S.6: 25 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (151.19, 161.06)
   FAIL  levels       0 of 1 items passed
           fail lzd_part: no run of its own has judged this GDS
   OPEN  mutants      2 of 3 items passed (25 of 30 caught, at least 85%)
   OPEN  goals        2 of 3 items passed (bench_decisions_per_kcycle 2934, at least 3800)

   figures: setup_slack_ns=-0.27888 hold_slack_ns=-0.026018 power_mw=209.42 cell_area_um2=13110
   SIGNOFF FAIL lzd_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
   electrical, levels; open: mutants, goals; not applicable: frozen, antenna, faults, record

Passed: lock, rebuilt, design, size, structure, bench, equiv, crossings, placement, coverage, grid, gatesim, parasitics, macros, corners, power, rtl, clocks, constrained, exceptions, sdc. Every failure now has a row in signoff/pending. The run's
figures went to runs/signoff.csv (written by the sign-off). Its timing is the sign-off's own
extraction of a layout with shorts, so it states no more than that the top is not closed.



Second whole run, routed top of 8bffdc5
---------------------------------------

``signoff run signoff/lzd_top.toml -j 6`` ran whole on the top of 8bffdc5
(runs/top_route_channels.rst): routed with none of the router's own violations, repaired on
the routed layout, extracted without faults. It ran beside the CI dry run and took 91
minutes, 88 of them in drc. Excerpt of its summary and its failing items:

::

   SIGNOFF FAIL lzd_top (not signed off): 21 passed; failed: routing, drc, lvs, record;
     open: mutants, ir, slack, electrical, levels, goals; not applicable: frozen, antenna, faults
   FAIL  routing  6 of 7: nothing fails under the pending row lzd_top:routing: remove the row
   FAIL  lvs      7 of 8: nothing fails under the pending row lzd_top:lvs: remove the row
   FAIL  drc      3 of 4: nothing fails under the pending row lzd_top:drc: remove the row
                  (the deck ran on 648 of the die's 3,240 windows)
   FAIL  record   16 of 19: cell_area_um2 13374 (recorded 13110), setup_slack_ns -0.16667
                  (recorded -0.27888), wire_length_um 2.5434e+06 (recorded 2.7194e+06)
   OPEN  slack    setup/func/SS -166.67 ps, u_part0/hist_req_valid to
                  u_hist_arb.part_req_ready[0], 556 of 33,114 ends;
                  hold/func/SS -13.94 ps, u_part2/spill_data[69] to capture_data[325], 40 ends;
                  hold/func/FF -2.57 ps; min_period u_part0/clk -13.1 ps
   OPEN  electrical  slew/func/SS 869 pins over, worst u_in_dist.held_bytes[11] 1.069 ns
   OPEN  ir       drop/VDD 4.7221 %, drop/VSS 2.5343 %, at u_sched.u_table.u_macro (8.5, 355.2)
   OPEN  levels   lzd_part: no run of its own has judged this GDS
   OPEN  goals    bench_decisions_per_kcycle 2934 (at least 3800)

Routing, lvs and drc now pass on the top; they failed only because their pending rows from
the first run were still in place, and those rows are removed. The router's check of the
database still marks the 0.014 um gap between the store pairs (1,768 marks, route_top and
route_drc_lzd_top); the sign-off's drc does not see it, since the store macros have no
layout. The record fails because runs/signoff.csv holds the first run's figures and this run
was made without --record; the row lzd_top:record says so until the next whole run records
again.

Third whole run, post-freeze RTL
================================

We ran ``signoff run signoff/lzd_top.toml -j 8 --record`` once, whole, on the top built from the
files of 698ed2b (post-freeze RTL, partition of d34d116, clock trunk, store column regions, link end
buffers; runs/top_post_freeze.rst), in 74 minutes. Pending rows for coverage, gatesim, routing, lvs
and drc were written while it ran, after their checks had failed, so they read as failures here.
The drop figures come from a separate ``--only ir`` run on the same layout, after the feed points
were moved onto the straps' ends (2d39667): this run's own drop check refused the first feed
points, which lay beyond the M9 straps. Excerpt of its summary and its failing items:

::

   SIGNOFF FAIL lzd_top (not signed off): 19 passed; failed: coverage, gatesim, routing, drc, lvs,
     record; open: bench, mutants, ir, slack, electrical, levels; not applicable: frozen, antenna, faults
   OPEN  bench       15 of 16: run/test=reset: BENCH FAIL watchdog: no input, token or report
                     for 20000 cycles (cycle 188077)
   FAIL  gatesim     22 of 24: synth/test=reset and final/test=reset, the same watchdog
   OPEN  slack       setup/func/SS -618.86 ps, u_part3/spill_data[9] to
                     u_slice_part3_spill.out_data[9], 2,244 of 42,179 ends; setup/func/TT -216.5 ps;
                     hold/func/FF -6.2 ps on 26 scan paths; min_period u_part0/clk -8.2 ps
   OPEN  electrical  slew/func/SS 410 pins over, worst _069313_/A2 0.924 ns
   FAIL  routing     4 of 42: 6,815 rule marks, 6,770 in the band above the store
   FAIL  drc         3 of 12: 1,380 marks in rules that stock blocks keep, M4.S.2 1,006 of them,
                     all near (165 to 190, 365 to 390) um; 648 of 3,240 windows
   FAIL  lvs         6 of 7: 417 shorts between signal nets
   OPEN  levels      lzd_part: build/signoff/lzd_part/report.json says FAIL
   PASS  goals       4 of 4 (die area 318,090 um2 against 321,000; 2,932 decisions per 1,000 cycles)
   FAIL  record      nothing fails under the pending row lzd_top:record: remove the row
   figures: synth_cells=47465 die_area_um2=3.1809e+05 cell_area_um2=16030 wire_length_um=2.9206e+06
            power_mw=980.58 setup_slack_ns=-0.61886 hold_slack_ns=-0.006234
   --only ir (same layout, 2d39667's feed points):
   OPEN  ir          drop/VDD 3.9829 % and drop/VSS 3.938 %, at u_part1 (637.848, 89.656)

Clocks, crossings, equivalence, rtl, structure and the SDC checks pass. The levels check now finds
the partition's own run of the GDS that the top reads, which it did not find before; that run
fails on one end's 0.68 ps, so the level fails with it. The record row is removed, since this run
wrote the top's figures into runs/signoff.csv. The routing, drc and lvs failures all lie in the
band above the store, where the store side's logic, the column select into ``raw_code`` and the
upper end of the gap meet; the first layout of this RTL (runs/top_post_freeze.rst) put its shorts
in the middle channel instead.

Fourth whole run, files of d90503e
==================================

``signoff run signoff/lzd_top.toml -j 8 --record`` ran once, whole, right after the partition's
whole run of the same files ended in SIGNOFF PASS (runs/part_signoff.rst), in 98 minutes here. The
layout is that of runs/top_link_ends_and_band.rst on the final partition views. It ended in
SIGNOFF FAIL with 25 checks passed:

::

   OPEN  slack        setup/func/SS -150.64 ps, u_ctx_dma.queue_addr[58] to
                      u_ctx_dma.store_wr_data[119]; 1,100 of 42,179 ends; hold/func/FF -0.07 ps on one scan path
   OPEN  electrical   slew/func/SS 866 pins over; worst link_repeater_883/A 0.5725 ns
   OPEN  ir           drop/VDD 4.2861 %, 30 mV at u_part0 (360.072, 89.656)
   FAIL  drc          M4.AUX.3 17,036, M4.S.1 17,912, M4.S.2 3,532, near (211 to 217, 328 to 336) um
   FAIL  lvs          1 short: VDD to VSS to _000035_ to _000055_ (no M4 in the database at 38.100 198.690 um)
   PASS  routing, gatesim (24 of 24), mutants (26 of 30, 16 of 20), coverage (99.46%, 97.74%),
         clocks (skew 63.3 ps, port skew 22.5 ps), levels, goals (die 320,038 um2)
   SIGNOFF FAIL lzd_top (not signed off): 25 passed; failed: drc, lvs; open: ir, slack, electrical

Against the third run the failing ends fell from 2,244 to 1,100 and setup from -618.9 to -150.6 ps,
hold at FF from -6.2 to -0.07 ps, the routing check's 6,815 marks and the 417 lvs shorts to none and
one, and the levels check now passes, since the partition signs off. The drc marks moved from the
band's corner into one spot of the gap and grew in number; the router and the routing check see
nothing there, and their source is not traced. The drop figure is read at the one M1 node, at each
partition's centre, where the check puts the partition's whole current; no segment of
ir/VDD.voltage.csv's current file reaches it, and the partition's supply pins are its M6 straps.
Away from those four nodes the worst point is the stream table, 16.3 mV (2.33%) on VDD and 13.8 mV
(1.98%) on VSS, so VDD misses the top's 2% share either way. The drc and lvs rows were added to
signoff/pending after this run, and the other rows were rewritten with its figures.
