RTL freeze
==========

The RTL is frozen as it stands at commit f9a7644, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

What the runs called for
------------------------

The RTL changes that the first full pass asked for landed before the freeze, each with its
run record:

* Link ports registered at the partition's pins, and link registers at the top's ends
  (8811d44, runs/top_place_timing.rst).
* A ready spare held for an ending lane, and the first set rewrite after NEW skipped
  (cfee012, runs/workload_throughput.rst).
* The token port's last and user reset, found by the four-state reset bench (f9a7644).

The three top RTL fixes that runs/top_place_timing.rst planned (a second cycle for the ring
register read, registered handshakes in the input distributor, a registered write word for
the DMA's link queues) were not made. Their paths were the worst only while the store side's
cells spread out of their strip; with the strips held through placement the top placed at
-4.5 ps WNS and -6.7 ps TNS on the same RTL (runs/top_route_congestion.rst, run r6), and
at +11.0 ps once the core grid ran over the store again (b099d88), -61.1 ps after its clock
tree (runs/top_route.rst). What keeps the top from closing is its routing, not its
logic depth (runs/top_route.rst).

Known open items at the freeze
------------------------------

* Second review, case 4: the tail copier writes at most the last 16 bytes of a match, not 64
  (doc/design_review.rst). It is a functional gap that the review named, so a fix after the
  freeze would cite that review. The fix came after the freeze, citing case 4 and row B2 (window tail run
  record).
* Mutant survivors at both levels (signoff/pending) call for better tests, not RTL changes.
* The top netlist's unknown outputs after ``rst_n`` alone (signoff/pending, reset_sim) are not
  traced; the RTL runs of the same sequence pass.
