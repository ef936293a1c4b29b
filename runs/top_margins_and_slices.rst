======================================================================
Top: repair margins, the stream table's grid, skid loads, edge vias
======================================================================

The top of c9cdfbe missed setup by 8.9 ps on one end, its drc check read 2,606 marks, its drop
4.29% and its slew 815 pins (``runs/top_dma_registers.rst``). This round took each class in
turn. Figures are from this machine at 8 threads, and name the commit whose files made them.
The last build of both levels was made from a clean build folder on the files of 333b041, and
both whole sign-off runs of this round ran on it, the partition first (`Whole runs`_).

M8 for the supplies alone (8fff08c)
===================================

With signals allowed on M8 (c9cdfbe), the drc check marked 2,296 M8.S.5 and 4 M8.S.4 places:
the deck asks 60 to 80 nm beside M8 shapes whose edges are 60 to 120 nm, and the router keeps the
technology LEF's 40 nm. The crossing wires it was meant for stayed on M6, where they are steered
at placement, and the flow's slew count moved only from 780 to 732. Signals route on M2 to M7
again. On the last build the top's drc check has no M8 mark (`Whole runs`_).

Repair margins (70ff5a7)
========================

The sign-off read the single failing end of c9cdfbe 8.7 ps worse than the flow's final stage, so
the routed repair now aims at 10 ps of setup and 3 ps of hold, and the clock tree stage keeps
25 ps of setup for the routing after it. Flat timing read the token outputs' hold 33.5 ps worse
than the top alone, because their output delay is taken at the mean clock arrival, which in a
flat session includes the partitions' registers; the hold repair now asks those outputs for
40 ps more. Two trial builds of these files outside the build folder (before the stream table's
grid): without the tree margin the flow ended at setup -13.67 ps at SS, with it at +11.90 ps,
hold +2.90 ps at FF, 763 slew pins and no router violation.

Stream table grid (cd5ec6d)
===========================

``signoff run --only ir`` on the top of 7f93c02 read the stream table's macro node at 16.5 mV
(2.36%) on VDD, where the table took its supply from two of the core's 0.12 um M5 straps per
rail. The table has a grid of its own now: three pairs of 0.408 um M5 straps over it, joined to
its M4 pins and to the core's M6 straps. On the last build the table's node reads 13.0 mV (1.85%)
in the whole run and 12.0 mV (1.72%) with the feed points written again (`Whole runs`_).

Partition edge vias (ee6ae69)
=============================

The top's drc check of c9cdfbe marked 244 M4.W.3 and 62 M4.S.2 places at x 485.7 to 485.9 um,
y 81 to 87 um, inside ``u_part0``. In the partition's floorplan database there were 330
``VIA45_1_2_58_58`` arrays, all at partition x 195.31 um (VDD) and 259.30 um (VSS): where the
first strap of a pair overhangs the pin edge of the two mirrored store columns at 195.264 and
242.784 um, it overlaps the macros' M4 supply bars by 0.144 um only, and the generator lays a
two-cut array there whose M4 pad is 0.096 um tall. That is an even multiple of the M4 width,
which M4.W.3 forbids, and the pad ends 0.032 um from the signal wires leaving the macro's pins
(M4.S.2). Every other M4-M5 supply via of the partition has a pad of another height. The
partition's own drc check samples windows that missed these places. The floorplan now removes
supply vias whose M4 pad is an even multiple of 24 nm tall (``GRID removed 330 supply vias``
in the floorplan log); the bars keep the vias of the straps that cross them whole.

Skid loads (333b041)
====================

The first build of cd5ec6d (clean build folder) ended the flow at setup -3.72 ps at SS, on
``u_part3/restore_ready`` through ``u_slice_part3_restore``'s skid load enable (in_ready and not
main_free) to ``skid_data[23]``: the partition's ready leaves its pin 723.8 ps after the
partition's clock pin, crosses ``u_part2``'s band (160 ps) and fanned out to both entries' load
enables. The skid entry now loads in every cycle that it is empty, which is exactly when its own
``in_ready`` register is high, so the late ready reaches only the main entry and the flags. The
ports behave the same cycle for cycle (unit benches 54 of 54; the top's bench, coverage and
mutants in ``make bench-top`` pass). The rebuilt top ended the flow at:

.. list-table::
   :header-rows: 1

   * - build (files)
     - flow's final setup at SS
     - hold at SS / FF
     - slew pins
     - router violations
   * - cd5ec6d
     - -3.72 ps, restore skid load enable
     - +20.34 / +2.98 ps
     - 742
     - 0
   * - 333b041
     - -4.43 ps, ``u_part1/feed_req_valid`` to ``u_slice_part1_feed_req.skid_valid``
     - +21.14 / +3.04 ps
     - 739
     - 0
   * - band slice boxes (experiment, not kept)
     - -18.62 ps, a store column's write data to its macro; -16.20 ps, a restore slice's main entry
     - +20.51 / +2.93 ps
     - 771
     - 0

The build of 333b041 was made twice from the same files and gave the same figures.

Band slice boxes (experiment)
=============================

On 333b041 the remaining failing end runs from ``u_part1/feed_req_valid`` across ``u_part0``'s band
to an AO21 level with the band at (212.1, 91.5) um, then up the gap through five slew buffers to
the slice's flags at y 299 to 365 um: placement drew the slice's registers towards the input
distributor, 200 um from the band. The far partitions' slices were then given boxes of their own,
16 um wide beside the near partition and as tall as its M6 band, at the gap for the eastern
partitions and at the east strip for the western ones (878 to 1,495 cells a box with the logic
that joined them). The routed top started the repair at -18.6 ps (-35.2 ps on 333b041), but every
repair round was undone, and the flow ended at -18.62 ps; the restore slices' main entries then
took two hold buffers (72 ps) after their load multiplexers. The boxes were not kept.

Reset run
=========

``make reset-sim`` on the last build fails its core sequence on the top netlist (``rst_n`` alone at
power-up, the ring never reset): ``in_req_valid``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser`` and ``hist_req_valid`` go unknown at 138 ns. A dump of that run, traced from
each port back through its drivers, leads through ``u_part2/feed_req_valid`` and the partitions'
``restore_valid`` to the DMA's link counts, the scheduler's command and the register block's
``desc_valid``, and from there to ``u_regs.u_ring_node.request``, unknown from 118.7 ns. Its data
input follows ``hold_busy``, which is unknown through the whole run: the ring side never resets,
and ``hold_busy`` maps to a flop with a load enable, whose enable is unknown while ``hold_busy``
is, so it keeps its unknown state even while the core is in reset and every branch would clear
it. In two-state logic the flag clears during the core reset; the four-state netlist cannot
show it. The synthesized top of 333b041 fails the same way; that of 7f93c02 had passed, so the
mapping of this flop changed with the resynthesis.

Clearing ``hold_busy`` explicitly while the core is in reset (as ``request`` already is) makes the
enable known: with that change in ``rtl/lzd_ring_node.sv``, the synthesized top and partition
pass the core sequence. The change also changes the partition's netlist, whose layout and
sign-off this round had already made, so it is not in the shipped RTL yet; the run is listed
open in the Makefile and ``signoff/pending`` (reset_sim).

Whole runs
==========

Both on the files of 333b041, in one build folder, the partition first, each with ``--record``.

Partition, ``signoff run signoff/lzd_part.toml -j 6 --record`` (54 minutes):

::

   PASS  slack        42 of 42 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1907 s
   PASS  clocks       16 of 16 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2812 s
   PASS  mutants      2 of 2 items passed, 3227 s
   SIGNOFF PASS lzd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +51.9 ps at SS, hold +14.1 ps at FF; drop 0.78% on VDD and 0.77% on VSS (5.4 mV, near
(94.0, 91.0) um); clock skew 86.6 ps, port skew 20.0 ps; mutants 26 of 30 and 15 of 20.

Top, ``signoff run signoff/lzd_top.toml -j 8 --record`` (70 minutes), rows cut at 110 characters:

::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/lzd_top/power_sources.toml
   OPEN  electrical   6 of 13 items passed, 801 s
           fail slew/func/SS: 869 pins over; worst u_in_dist.held_bytes[5]$_DFFE_PP_/D 0.8252 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: hist_rsp_valid, m_axis_tready
   OPEN  slack        41 of 42 items passed, 808 s
           fail setup/func/SS: -0.009292 ns (at least 0), u_part1/feed_req_valid to u_slice_part1_feed_req.skid_va
   OPEN  ir           0 of 2 items passed, 1406 s
           fail drop/VDD: 4.2907 % (at most 2), 30 mV at u_part0 (360.072, 89.656)
           fail drop/VSS: 4.2077 % (at most 2), 29.5 mV at u_part0 (360.072, 89.638)
   PASS  clocks       16 of 16 items passed, 1613 s
   PASS  routing      6 of 6 items passed, 2488 s
   PASS  mutants      2 of 2 items passed, 2883 s
   OPEN  drc          3 of 4 items passed, 4211 s
           fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (404.84, 97.69) in lzd_top ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lzd_top (not signed off): 25 passed; failed: rebuilt; open: ir, drc, slack, electrical

Hold +20.1 ps at SS and +1.66 ps at FF; clock skew 60.2 ps, port skew 21.1 ps; mutants 26 of 30
and 16 of 20; lvs passes. The rebuilt check failed because ``make flow`` does not write the fresh
copy of the feed points that it compares; ``make signoff`` now writes it first. Written on this
build, it differed from ``signoff/lzd_top_power.toml``: the M9 straps' rows had moved 2.16 um since
that file was made. The file was written again, and the drop was read once more on the same build
with ``signoff run --only rebuilt,ir``:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 1039 s
           fail drop/VDD: 4.0941 % (at most 2), 28.7 mV at u_part0 (360.072, 89.656)
           fail drop/VSS: 4.9656 % (at most 2), 34.8 mV at u_part0 (360.072, 89.638)

As in every run since d90503e, the worst node is an M1 node at each partition's centre, which is no
node of the top's grid; each partition's current enters the top's grid through its M6 pins. From
ir/NET.voltage.csv, the worst of the top's own cells read 12.9 mV (1.84%) on VDD, in the channel
between the partition rows near (357.0, 184.4) um, and 16.5 mV (2.36%) on VSS at ``clkbuf_0_clk``
(497.4, 0.0 um), the foot of the vertical channel between ``u_part0`` and ``u_part1``; the stream
table's macro reads 12.0 mV on VDD and 12.4 mV on VSS. The whole run, with the old feed points,
had read 4.29% and 4.21% at the centre nodes and 14.9 mV (2.12%) on VDD in the channel between the
rows. So the top's grid misses its 2% share on VSS at the vertical channel's foot; the straps
there were not changed in this round.

Where the VSS drop lies: of the 400 worst cells on VSS, 296 stand in the vertical channel between
``u_part0`` and ``u_part1`` below y 10 um and 91 more below y 20 um. Along that channel the worst
cell reads 2.2 mV near y 80 um, 9.3 mV near y 40 um, 13.3 mV near y 20 um and 16.5 mV at the die's
edge, where the clock pin's root and trunk buffers stand. The channel's cells are fed along its own
straps from about y 80 um down to the edge, 80 um with the clock root's current at the far end; a
feed from the upper layers at the channel's foot is the next thing to try. On VDD the worst cells
are in the channel between the partition rows near x 357 um.

The drc check's M4.S.2 marks lie at partition x 178.4 um, the pin edge of the store column at
178.416 um, where VIA45 arrays of the grid stand beside the macro's signal wires; they were not traced
further. The levels check read the partition's own run above.

Project checks on the same build: ``make flat-timing`` (setup -3.82 ps at SS, hold +10.68 ps at SS
and -1.80 ps at FF, on ``s_axis_tdata`` inputs), ``make check-route-part check-route-top check-targets``
(pass), ``make scan-sim-top`` (pass), ``make check-memory-map`` (129 macros, pass), ``make reset-sim``
(fails the top's core sequence, above), and the planted failures of the route and target checks
(fail as they should). ``scripts/clock_report.tcl``: routed partition 138.9 ps of skew at SS, top after
its tree 447.1 ps at SS with the partitions' insertion delay.
