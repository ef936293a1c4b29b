Partition sign-off, first whole run
===================================

We ran ``signoff run signoff/lzd_part.toml -j 8`` once, whole, on the partition routed from the
files of commit f9a7644 (358 clock gates, M5 straps 0.12 um wide), 25 minutes on this machine. It
ended in SIGNOFF FAIL with 21 checks passed. The lines of the report that failed:

::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 54 crossings with no [[crossing]] entry
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst load_slew27333/A 0.4602 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.026783 ns (at least 0), g_lane[0].u_lane.u_range_dec.code_value[7]
           to g_set[3].u_set.read_pair_q[1]; 4 of 28189 endpoints miss, by 0.05153 ns in all
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=basic: fails from seed1, seed2, seed3, ones: lzd_ctx_dma.sv: Assertion failed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1754 % (at most 1), 15.2 mV at clkbuf_leaf_5_clk (52.65, 81.27)
           fail drop/VSS: 2.2059 % (at most 1), 15.4 mV at clkbuf_leaf_5_clk (52.65, 81)
   FAIL  mutants      1 of 3 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   ERROR record       runs/signoff.csv has no row for lzd_part

Passed: lock, design, size, structure, bench, placement, grid, equiv, coverage, macros, lvs,
parasitics, corners, rtl, power, routing, drc, clocks, constrained, exceptions, sdc. Not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals, faults.

Follow-up
---------

* Crossings: the ring node's handshake, the core's reset state into the ring domain, the held
  request and read words and both raw resets are now listed in ``signoff/lzd_part.toml``.
  ``--only crossings`` passes, 8 of 8 items. The held request words are of the scheme ``other``,
  since the core samples them every cycle and uses them only on its synchronized request.
* Gate simulation: the DMA's read-valid assertion fired from the random start states before any
  reset. The bench now holds the design's assertions off until the power-on reset, and
  ``--only gatesim`` passes, 22 of 22 items.
* Static drop: the peak lay in the M6 band, where only the M5 straps carry the supply. With M5
  straps of 0.312 um (from 0.12) ``--only power,ir`` on an identical build reads VDD within 1% and
  VSS at 1.617% (11.3 mV at a macro clock buffer, 43.74, 86.94), still over the partition's share.
  The routed setup moved from -40.6 to -13.1 ps by the flow's own timer.
* Mutants, slew and setup stay open in ``signoff/pending``. The record row waits for a whole run
  with ``--record``.

Second whole run, with --record
-------------------------------

``signoff run signoff/lzd_part.toml -j 7 --record`` ran once, whole, on the partition routed
from the files of 160183e (M5 straps 0.312 um), which 44143f1 leaves unchanged, in 41 minutes
here. It wrote the run's figures to ``runs/signoff.csv`` (written by the sign-off, not by
hand) and ended in SIGNOFF FAIL with 23 checks passed. The one failure was the record check
itself: the pending row ``lzd_part:record`` had nothing left under it, and the row has since
been removed. The checks left open, each under its pending row:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 30 pins over; worst load_slew28453/A 0.6886 ns (at most 0.32)
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 1.617 % (at most 1), 11.3 mV at macro_clock17293 (43.74, 86.94)
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.059702 ns (at most 0.0476), hist_req_pos_q[86]$_DFFE_PP_/CLK
           at 0.3703, mean 0.3106; 28 of 1079 port registers over
   OPEN  mutants      1 of 3 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row lzd_part:record: remove the row

   figures: setup_slack_ns=0.001209 hold_slack_ns=0.008986 power_mw=191.82 cell_area_um2=11882
   SIGNOFF FAIL lzd_part (not signed off): 23 passed; failed: record; open: mutants, ir, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, design, size, structure, bench, placement, coverage, grid, equiv, crossings, lvs,
macros, rtl, parasitics, slack (setup +1.2 ps, hold +9.0 ps), corners, power, routing, gatesim,
drc, exceptions, constrained, sdc. With the record row gone, the same layout would end in
SIGNOFF OPEN; that has not been run again.

The 'tool:' row tried again
---------------------------

With signoff 1.6d, the mutant check ran once on the partition without its ``[[mutants.keep]]``
entry for ``lzd_tok_fmt`` (``signoff run --only mutants`` on a copy of the configuration, its own
``--out``). It stopped before drawing any mutant: "with no mutant on, run test=basic of lzd_tb
does not pass on the RTL as Yosys reads it: BENCH FAIL stream 1 item 1: literal 00, expected
00000000000000a8". The fault is unchanged, so the entry and its 'tool:' reason stay in both
configurations.

Third whole run, post-freeze RTL
================================

We ran ``signoff run signoff/lzd_part.toml -j 6 --record`` once, whole, on the partition built from
the files of d34d116 (the post-freeze RTL without the window tail's copy queue, on the partition
flow of 56fa4e7), in 49 minutes beside the top's layout. The bench was that of d34d116, before the
bench work of 283b744 was merged. It ended in SIGNOFF FAIL with 23 checks passed:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 14 pins over; worst _070612_/A 0.4916 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.000678 ns (at least 0), g_lane[0].u_lane.u_range_dec.bound[9]$_DFFE_PP_/QN
           to clockgate$_112/ENA; 1 of 28189 endpoints miss, by 0.000678 ns in all
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 1.5801 % (at most 1), 11.1 mV at macro_clock17234 (43.659, 86.94)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row lzd_part:clocks: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   figures: ... bench_restore_cycles=881 synth_cells=60388 die_area_um2=47786 cell_area_um2=11857
            power_mw=191.7 setup_slack_ns=-0.000678 hold_slack_ns=0.006897
   SIGNOFF FAIL lzd_part (not signed off): 23 passed; failed: slack, clocks; open: mutants, ir,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew that the clocks row held open now passes, so that row is gone from signoff/pending.
Setup misses by 0.68 ps on one end, where the run of 160183e passed by 1.2 ps; the partition has no
repair stage on its routed layout that could take the last picoseconds, and it is listed open
(``lzd_part:slack``). Slew fell from 30 to 14 pins and the VSS drop from 1.62% to 1.58%; neither
class was worked on in this build. The figures went into runs/signoff.csv. Not run in this build:
the partition's clock, port-driver and grid changes of b5dd213, which left the post-freeze RTL
with its copy queue unroutable and were taken out with it (e8ad7e6).

Fourth whole run: SIGNOFF PASS
==============================

We ran ``signoff run signoff/lzd_part.toml -j 6 --record`` once, whole, on the partition built from
the files of d90503e (RTL with the chunk flush and context request fixes, the bench with the reset
run's fix and the mutant survivors' tests), in 56 minutes on this machine. The flow is the closure
flow of runs/part_closure.rst, now on the shipped RTL, with three more changes, each from a run
that missed:

- Its outputs leave 400 ps to the top instead of 250 ps (the plan's port budgets), since the far
  restore slices at the top missed by 83 ps on the earlier budget.
- The tree and routing stages keep 40 ps of setup margin, since the routed partition read about
  80 ps below the tree stage.
- Repair after the placement may use SLVT in the tree and routing stages too. Those stages sourced
  the setup's ban on SLVT again, so the routed repair stopped at -32 ps on lane paths. On the same
  routed layout with SLVT allowed, four rounds reached +32.8 ps.

It ended in SIGNOFF PASS:

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lzd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ==============  ==============
Figure                                d34d116         d90503e
====================================  ==============  ==============
setup slack at SS (func)              -0.68 ps        +57.3 ps
hold slack, worst corner              +6.9 ps         +12.5 ps (FF)
pins over the slew limit at SS        14              0
static drop, worst rail               1.58% (VSS)     0.77% (5.4 mV)
clock skew (sign-off's figure)        --              75.3 ps
port skew                             passed          21.4 ps
general mutants caught                22 of 30        26 of 30
control mutants caught                11 of 20        15 of 20
lines, branches covered               --              99.62%, 97.77%
power at TT                           191.7 mW        196.0 mW
die                                   266.5 x 179.3   267.4 x 179.3 um (47,941 um2)
synthesized cells                     60,388          61,948
====================================  ==============  ==============

Power and drop rest on the abstract SRAM models (181 mW of the 196 mW are the macros), so both are
estimates. The sign-off's skew figure of 75.3 ps is over the 60 ps that the closure aims at; the
project's clock report reads 127.7 ps at SS on the same layout (``build/lzd_part/final/clock.rpt``,
latest minus earliest register, derates in). Neither is a sign-off limit. The figures went into
runs/signoff.csv, written by the sign-off.
