=====================================================
Top: DMA registers, the GDS merge and M8 for signals
=====================================================

The whole run of d90503e (``runs/top_signoff.rst``) left the top at -150.6 ps of setup at SS on
1,100 ends, one VDD-VSS short and 38,480 M4 marks in its drc check. This round traced each to its
cause. Figures are from this machine at 8 threads unless a run says otherwise.

DMA paths
=========

Three classes held nearly every failing end (the endpoint list of the final layout of d90503e):

* ``u_ctx_dma.queue_addr`` to ``store_wr_data`` and ``store_wr_row`` (256 ends, worst -168.9 ps in
  the flow). The spill queue's head word went through the row decode (an adder and four compares),
  the write arbiter and the 247-bit column select into the store's write registers in one cycle,
  with 220 ps of wire between the queues in the gap and the registers above the store.
* ``u_ctx_dma.link_count`` to the restore link queues' load enables and ``link_data`` (527 ends,
  -115.2 ps). The link's count chose whether the engine could emit, and the engine's choice then
  enabled the queue's entries, so the path crossed between the engine and the queues twice.
* ``u_ctx_dma.queue_head`` to the scheduler's event logic (about 300 ends, -98.0 ps).

The DMA now has an emit register beside the engine, from which each word enters its link's queue a
cycle later; each restore link queue has three entries, and the engine emits while the registered
count and the emit register leave one free, so the partition's late ready is never counted. Each
spill link hands its control messages to an event register, which the scheduler reads, and its
completed rows to a row stage of its own; the arbiter picks among the four stages. A restore takes
883 cycles in the workload against 881 (``make sim``, seed 1, abstract SRAM models, so an
estimate); throughput stays at 2,931 decisions per 1,000 cycles. The design review's rows C1 to C9
(``doc/design_review.rst``, section Closure changes) cover the cases, and the bench of the top's
units drives the DMA alone with every command, ready drop and reset placed by cycle.

GDS merge
=========

The drc marks and the short lay where the database had no metal. Probing the top's GDS at the
short (38.10, 198.69 um) showed the via cell ``VIA_VIA45_1_2_58_58`` with two M4 rectangles: the
DEF's 0.104 x 0.024 um pad and a second one of 0.144 x 0.096 um, which touched a signal wire. The
second came from the partition's GDS, which holds its own via of the same name with its wider
straps' enclosures; read into the same layout, it was merged into the top's via. The same merge
put extra M4 and M5 pads on every M5 strap of the top's grid (the M4.AUX.3, M4.S.1, M4.S.2, M4.W.3
and M5.AUX.3 marks, spread over the store and the strips) and a second copy of every standard
cell's shapes.

``scripts/gds_merge.py`` now clears a clashing cell whose layout is the same and renames one that
differs, and stops if a cell that already had its layout changes; with the renaming taken out it
stopped on the top's DEF, naming 276 cells. It also writes no time stamps, so that the same DEF
gives the same file.

After the fix, ``signoff run --only drc,lvs`` on the top built from the files of c9cdfbe:

::

   FAIL  lvs          7 of 8 items passed, 729 s
           fail pending/*: nothing fails under the pending row lzd_top:lvs: remove the row

The lvs check passes; the row was removed. The drc check ran on 648 of the die's 3,240 windows, as
every run does:

::

   OPEN  drc          3 of 7 items passed, 2617 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (485.82, 81.47) ...
           fail rule/M4.W.3: 244 of 'M4 vertical width may not be an even integer multiple ...' at (485.82, 84.58) ...
           fail rule/M8.S.4: 4 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm ...
           fail rule/M8.S.5: 2296 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm ...

The judged marks fell from 188,909 to 2,606. The M8 marks are new: they come with signals on M8
(below), where the deck asks for 60 to 80 nm beside wider shapes and the router keeps the
technology LEF's 40 nm. The M4 marks lie inside ``u_part0``'s outline near its east edge and were
not traced.

Slew: M8 for the crossings
==========================

The top's slew misses are the far ends of the wires that cross a partition. One such net
(``_024284_``, 278 um, 273 of them on M6 in the band) extracted to 3.8 kohm and 63.5 fF, of which
52.5 fF is coupling to its neighbours in the band, where the crossings fill about 88% of the
tracks; its end's slew was 0.5 ns at SS. Neither a stronger driver (``BUFx24``) nor the band can
help: its width is the partition's, and it has no room for wider spacing.

The partitions' views close M1 to M6 only, so M8 is free over them between the top's supply
straps, with about 30% less resistance than M6 in the extraction rules. Two runs from the same
floorplan:

.. list-table::
   :header-rows: 1

   * - run (files)
     - flow's final setup / hold at SS, hold at FF
     - slew pins (flow)
     - router violations
   * - DMA registers, M2 to M7 (235b683)
     - +1.42 / +16.65 ps, +0.38 ps
     - 780
     - 0
   * - signals on M2 to M8 (c9cdfbe)
     - -0.24 / +19.51 ps, +0.77 ps
     - 732
     - 0
   * - the 1,610 wires over 134 um that touch a partition, link end or repeater steered to M7 and M8,
       and routed repair margins of 10 ps setup and 3 ps hold (not kept)
     - -9.55 / +18.32 ps, +4.60 ps
     - 134
     - 92,314

With M8 allowed the link nets stayed on M6, since they are steered to M6 and M7 at placement.
Steered to M7 and M8, the slew misses fell from 732 to 134, but the detailed router ended with
92,314 violations, so that run was not kept; the remaining misses there are the input
distributor's registers on ``u_part0``'s feed request wires. The violations were not read by
rule, and the steering is the next thing to try with the via stacks at the wires' ends given
room.

Static drop
===========

The IR check was not run on this round's layouts. Read again, its current file of d90503e shows
each partition's current entering the top's grid through about 800 M6-M7 via arrays over the
partition (275 mA for ``u_part0``), while the node at the partition's centre, where the check
reads 4.29%, has no segment in that file. Away from that node and the stream table's, the worst
cells are in the channel between the partition rows, 14.9 mV (2.13%) near x 356 um and 11.7 mV
near x 300 um, so the top's grid misses its 2% share there too.

Reset run
=========

On the routed top of c9cdfbe, ``make reset-sim`` failed its core sequence: after ``rst_n`` alone,
with the ring never reset, ``in_req_valid``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
and ``hist_req_valid`` went unknown, as in ``runs/top_reset_unknown.rst``. The new event register
cleared on the scheduler's ready, which is unknown after a core reset alone; as the enable of the
register's clock gate it left the register unknown. It now clears only while it holds a message
(7f93c02). On the synthesized top of 7f93c02 the core, ring and both runs pass. Equivalence
(``make equiv``) and scan shift (``make scan-sim-top``) passed on the top of c9cdfbe.

The top was built again from 7f93c02 (``make final-top``, 12.7 minutes): the flow's final stage
reads setup -0.71 ps at SS, hold +23.71 ps at SS and +3.27 ps at FF, the slew report 712 pins, and
the router ends with 2 minimum-step violations on M8. On it ``make reset-sim`` passes all nine runs,
``make scan-sim-top`` passes, and the floorplan, route, target and memory-map checks pass, each
planted failure failing.

Not run
=======

No whole sign-off run was made on these files, and no sign-off check on the top of 7f93c02. The partition's layout is unchanged (same DEF),
but its GDS was written again without time stamps, so the top's levels check needs a new run of
the partition's own. Flat timing, the IR check, the clocks check and the scan and reset
simulations were not run on the top of c9cdfbe.
