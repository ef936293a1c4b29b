Top netlist: unknown outputs after rst_n alone
==============================================

The four-state reset bench with ``+resets=core`` applies ``rst_n`` at its
minimum length with the ring never reset, and only then resets the ring. On
the top netlist ``in_req_valid``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser`` and ``hist_req_valid`` went unknown about 22 ns after the
release of ``rst_n``. The same sequence passed on the RTL and on the RTL top
with the routed partition. This is case G2 of the design review.

We ran the bench in the four-state simulator with the cell models and no
timing, as the reset target does, on the synthesized and the routed top of
the baseline build (RTL of 56fa4e7, the routed partition of the same build
inside both). Both netlists failed in exactly the same way:

.. code-block:: text

   RESET X on in_req_valid at 111.384 ns, after rst_n alone
   RESET X on m_axis_tvalid at 111.384 ns, after rst_n alone
   RESET X on m_axis_tlast at 111.384 ns, after rst_n alone
   RESET X on m_axis_tuser at 111.384 ns, after rst_n alone
   RESET X on hist_req_valid at 115.192 ns, after rst_n alone
   BENCH FAIL 2611 unknown samples of control outputs

Trace
-----

We dumped the synthesized top's run and walked each unknown back through its
driving cells, at each flop to the clock edge before. ``rst_n`` rises at
89.011 ns, and the core's aligned reset releases at 91.868 ns. Every step
below is a flop output going unknown one ``clk`` edge after the one before
it, with gates in between.

=========  ==================================================================
Time (ns)  Flop output that goes unknown
=========  ==================================================================
92.820     ``u_regs.u_ring_node.u_request_sync.stage1``
93.772     ``u_regs.u_ring_node.u_request_sync.stage2`` (``request_core``)
94.724     ``u_regs.desc_valid``
95.676     ``u_sched.read_kind[0]``
100.436    ``u_sched.cmd_valid``
101.388    ``u_ctx_dma.link_count[2]``
102.340    ``restore_valid[1]``
103.292    ``u_part1.restore_valid_q``
109.004    ``u_part1.feed_req_valid_q``
110.908    ``u_in_dist.in_req_valid``, then the port
=========  ==================================================================

The first stage of the synchronizer samples the ring side's ``request`` flop,
which was unknown from the start of the run. A probe of the top node's flops
shows it (outputs are inverted, values before each edge):

.. code-block:: text

   91.868 ns  request_n=x sync1_n=1 sync2_n=1 desc_valid_n=1 in_req_valid=0
   93.772 ns  request_n=x sync1_n=x sync2_n=1 desc_valid_n=1 in_req_valid=0
   95.676 ns  request_n=x sync1_n=x sync2_n=x desc_valid_n=x in_req_valid=0

The routed top gives the same lines. The partitions' own nodes also start
with an unknown request, and the partition netlist passes in the RTL top, so
what they reach does not show at the checked ports within the run. We did not
follow it further.

Cause
-----

The ring side of a node resets only with ``ring_rst_n``. While it sees the
core in reset through its synchronizer it cleared ``request`` in exactly one
case, a packet held for an access (``hold_busy``). At power-up the flops can
hold a request with no packet. The core side then takes that request for a
register access of unknown address and data as it leaves reset. Here the
access wrote a descriptor, and the scheduler's commands carried the unknown
into the DMA, the partitions and the port valids. The RTL passed because an
unknown condition takes no branch there.

The hazard is real in two-state logic too. We started the ring nodes and reset
synchronizers of the RTL from random two-state values (seeds 1 to 200) and
counted the top node's register accesses after ``rst_n`` alone. Before the fix
seed 23, which started with ``request`` 1 and ``hold_busy`` 0, made one access.
After the fix no seed made one.

Fix
---

``rtl/lzd_ring_node.sv`` gains one statement at the end of the ring side's
control block (lines 151 to 156 of 3d13e38, a comment and two lines of
logic): ``request`` clears whenever the node sees the core in reset. In every
state reachable after a ring reset, ``request`` is only high while a packet
is held, and that case already cleared it, so only the power-up state changes.
We checked this in two scratch proofs with SymbiYosys, with the two clocks in
any order and every input free:

* ``request`` implies ``hold_busy`` once a ring reset has been seen, proved by
  induction on the node before and after the fix. A copy that leaves
  ``request`` high when its handshake ends fails it at step 9.
* The node before and after the fix, started from one state with a ring
  reset on the first ``ring_clk`` edge, keep equal outputs and flops (proved
  by induction at depth 24). A copy that also drops ``out_valid`` while the
  core is in reset fails it. Without the opening ring reset the two differ,
  which is this fault.

The proof files stay outside the repository. The interface specification
(Resets) now says what a core reset alone does to a node's request.

The node is also inside ``lzd_part``, so the partition changes as well and
must be hardened again before its routed netlist matches the RTL.

Results
-------

All runs are in the four-state simulator without timing, seed 1, from X,
with the bench's three sequences. "Synthesized" are ``make synth-part`` and
``make synth-top`` of 3d13e38 at 4 threads.

===============================================  ==========  ==========  ==========
Netlists                                          core        ring        both
===============================================  ==========  ==========  ==========
RTL, before and after                             pass        pass        pass
baseline: routed partition in the RTL top         pass        pass        pass
baseline: routed partition, synthesized top       fail        pass        pass
baseline: routed partition, routed top            fail        pass        pass
3d13e38: synthesized partition in the RTL top     pass        pass        pass
3d13e38: synthesized partition and top            pass        pass        pass
baseline routed partition, 3d13e38 top            pass        pass        pass
===============================================  ==========  ==========  ==========

Synthesis moved more than the change itself. The estimates below use ideal
clocks and wires, so they are only a check that nothing grew by much.

====================  ==================  ==================
Figure                Before (56fa4e7)    After (3d13e38)
====================  ==================  ==================
top cells             35,852              36,221
top area (um2)        50,451.8            50,464.3
top worst slack (ps)  -278.3              -111.4
partition cells       60,670              60,050
registers             13,558 and 12,899   13,558 and 12,899
====================  ==================  ==================

On the RTL of 3d13e38 the bench passes 11 of 11 runs (``make sim``), the unit
benches 37 of 37 (``make test-units``), the sign-off's bench check 15 of 15
items at each level (``--only bench``), and ``make reset-sim-bad`` still sees
its planted fault. ``make reset-sim``, pointed at the two synthesized
netlists, reports 0 failed runs with no run listed open. Pointed at the
baseline's synthesized top it fails the top's core run.

Not run
-------

* No layout was built from 3d13e38. ``make reset-sim`` reads the routed
  netlists, so it passes only once both levels are routed again.
* The equivalence check was not run. The routed partition and top of the
  baseline differ from this RTL in the next state of each node's
  ``request``, so we expect both to fail until they are rebuilt.
* The shift simulation, the sign-off's crossing check and the bench's
  mutants and coverage were not run on the new RTL or netlists.
