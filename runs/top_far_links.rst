Far links: band slices and registered ports
===========================================

The top's second whole sign-off run, on the routed layout of 8bffdc5, missed setup by 166.7 ps at
SS. The worst path ran from ``u_part0/hist_req_valid`` to ``u_hist_arb.part_req_ready[0]``, and the
556 failing ends were the partitions' outputs into the history arbiter and the input distributor
and the far links. Each such path crosses a partition's band, about 300 um of M6, and then goes
through a unit's logic into a register in the same cycle. Synthesis also named a port path as its
latest: ``u_in_dist.out_head`` to ``in_req_stream[0]``, through the input request queue's
multiplexer.

Change
------

We gave every path that crosses a band a cycle of its own (commit 5a252a4). The links and feed of
``u_part1`` and ``u_part3`` and the tokens and history of ``u_part0`` and ``u_part2`` now pass a
slice that the floorplan is to place in the vertical channel level with the band. A path with
valid and ready takes ``lzd_link_slice`` (main and skid entry, registered ready, one message a
cycle), and the feed beats and history answers take ``lzd_link_register``. The token merger,
history arbiter and input distributor send through a slice at their port, so ``m_axis_tready``,
``hist_req_ready`` and ``in_req_ready`` reach only that slice's flags and load enables and not the
round robin, and ``in_req`` leaves from flops. Their holding registers stay as the input register
of each partition. The plan (Band slices, Link latency, Port budgets) gives the instances, their
flops and the argument that no rule on link timing breaks.

The DMA was not changed. Its ``FLIGHT`` count covers only the store's read pipeline.

Results
-------

Every figure below is from the RTL with the abstract SRAM models, run at 0.952 ns.

===========================================  ================  ================
Bench run (``make sim``, seed 1)             before (56fa4e7)  after (5a252a4)
===========================================  ================  ================
``decisions_per_kcycle`` (workload)          2,934             2,932
``decision_interval_cycles`` (workload)      3.999             3.999
``restore_cycles`` (workload)                889               891
workload run, cycles                         69,497            69,077
basic, chunks, corrupt, many, cycles         unchanged         unchanged
props, cycles                                54,476            54,581
farmatch, cycles                             32,732            32,837
records, cycles                              29,371            29,476
ecc, cycles                                  69,602            68,972
slow, cycles                                 45,863            46,283
reset, cycles                                73,468            73,678
runs passing                                 11 of 11          11 of 11
===========================================  ================  ================

The restore takes the two cycles that the east column's slices add, one on the restore link and
one on READY. The other runs' cycle counts move in steps of the bench's ring polling.

``make test-units`` passes 37 of 37 after the change. The top's unit bench gained a test of the
slice and the pipeline register (commit c4f5ec2). It fails on three mutants of the slice: ready
held high with the skid entry full (``ready with both entries full``), the offered message left
out of the idle flag (``idle 1, expected 0``) and a main entry that loads past a full skid entry
(``message 200 out of order or lost``). A fourth, which loads the skid entry in every ready cycle,
is equivalent and passes. The merger, arbiter and distributor tests passed unchanged, since their
port behaviour is the same. ``make reset-sim-bad`` passes with its mutant moved to the slices'
valid reset, since the token port's valid is now a slice flag. Its intact run first failed with
``m_axis_tlast`` and ``m_axis_tuser`` unknown after reset, because the output slice loaded them
without a message. They now load only with one.

Synthesis of the top (``make synth-top THREADS=4``, partition as a black box), before on a copy of
56fa4e7 in the same build folder:

===========================================  ================  ================
Synthesis (SS)                               before (56fa4e7)  after (5a252a4)
===========================================  ================  ================
cells                                        35,852            43,370
registers                                    13,558            16,231
area of cells and macros (um2)               50,451.8          51,593.6
clock gates                                  230               272
estimated miss of the 952 ps clock           53 ps             20 ps
===========================================  ================  ================

The change adds 7,518 cells and 2,673 registers. Of the cells, 2,765 are flops, 2,687 are the
inverters behind the kit's QN flops and about 1,500 are the main entries' multiplexers. The band
slices hold 2,448 flops, 785 for each of ``u_part1`` and ``u_part3`` and 439 for each of
``u_part0`` and ``u_part2``. The port slices hold 121 (history), 27 (input requests) and 313
(tokens). The latest path moved from the input request queue's multiplexer to
``u_east_reset.release2`` through the reset gate to ``m_axis_tvalid``, which the plan keeps.

``make bench-top THREADS=4`` (the sign-off's bench, coverage and mutant checks for the top):
design 14 of 14, bench 15 of 15 and coverage 3 of 3 passed in 21 minutes. The mutant check stays
open as listed in signoff/pending, with the same figures as before: 25 of 30 general mutants
caught against 26 and 18 of 20 control mutants. The survivors lie in ``lzd_seq``, ``lzd_top_regs``,
``lzd_ctx_engine``, ``lzd_range_dec``, ``lzd_lane`` and the DMA's link lane field. The two mutants
drawn inside the new modules (a slice's ``in_valid`` stuck at 0 in ``u_slice_part2_hist_req`` and
an answer bit stuck at 0 in ``u_slice_part2_hist_rsp``) were caught by the slow run.

Not run or not met
------------------

- No layout was run. Whether the slices close the band paths depends on their placement by
  region, which the layout scripts do not yet do. The flow's list of link cells names the gap's
  registers only.
- At one band level the slices hold 1,224 flops, about 500 um2 of cells, more than the channel's
  5.66 um column of rows holds over the 63 um band. Their region must reach beyond the band.
- The restore register in the gap still passes the ready straight through. A far link's slice
  takes every message because the partition refuses only in its own reset. Two assertions check
  it in simulation; nothing proves it.
- The ring ports are not registered at the edge. They run at 10 ns with 4 ns outside, and a
  register would add a ``ring_clk`` stage to every packet.
- The drained flags' margin, a SWITCHED arriving after the flag's two registers have caught up,
  rests on reasoning and on the bench's token order checks, not on an assertion.
- The gate-level reset and scan runs, equivalence and ``bench-part`` were not run. ``make
  test-model`` passes 9 of 9, as the model is unchanged.
