Window tail after a match that is not copied
============================================

Cause
-----

The formatter set ``known`` to 0 at every match and set it again only when the copier finished. A match
that the copier skipped (source outside the known bytes, a distance above 2,040, or distance plus length
above 2,040) therefore left no known bytes, although every byte before it was still in the tail. The
next match then failed the test against the small new count and was skipped as well, so after one such
match the tail seldom got its window back, and the literals after later matches waited on the history
port for bytes within 2 KB.

Two more ways led to the same state. A match that came while the copier still ran restarted the copier
for itself, found ``known`` at 0 and was skipped, and the copy it cut short was lost. A match in the cycle
after the copier's last step took priority over the copier's merge, so that copy's count was lost too.
In a probe of the new workload case (below), the first loss came at output byte 264 of stream 15: a short
rep 15 cycles after a 9-byte match.

The old workload case could not show any of this. Its 32 streams held 480 to 660 bytes each, so no
match reached back more than 660 bytes and no tail wrapped.

Fix
---

- Two counts beside ``known`` (``hole_top``, ``known_top``) hold the known bytes before the last match
  that was not copied, from the row in which it starts. A match of up to 16 bytes whose source lies
  wholly among them, at least 16 bytes before that row, is copied, and the prefetch for the literal
  after a match reads them too. At the next match that is not copied the lane keeps the larger of that
  group and the bytes since.
- A match that meets a running copy no longer cuts it short. The copy goes on and its bytes join the
  group before the new gap. A short rep there extends the running copy by its byte.
- The two counts follow a match a cycle late (``gap_pending``), off the decision's path to the token.
- State word A still saves ``known`` alone, so a switch drops the group.

The bench's tail model gave every match after another match of its chunk its source's known bytes. The
RTL cannot promise that, because such a match can meet the copier still at work. On the new workload
case the copy unit failed five history requests of marked matches on the RTL before the fix. The model
now leaves a match that follows another match of its chunk without known bytes, which marks 633 of the
29,147 matches of the cases.

The workload case is now 32 streams of 4,000 to 5,800 bytes of random symbols (60% literals, 25%
matches of 2 to 9 bytes from 17 to 2,048 back, 3% short reps, 12% rep matches) in LZMA chunks of 600
to 1,400 bytes. The ecc run takes the old streams as the spills case, because its flips need frequent
spills. On the long case its 40 flips stopped one stream on the old RTL and two after the fix, where the
run asks for two.

Results
-------

Workload run in Verilator (``+test=workload``, seeds 1 to 4 give the same figures, since the run has no
random stalls):

==================================  =====================  =====================
Figure                              before (87b1950 RTL)   after
==================================  =====================  =====================
``decisions_per_kcycle``            2,803                  2,900
``decision_interval_cycles``        4.000                  4.000
``restore_cycles``                  883                    883
history requests                    21,734                 13,876
window (cycles)                     168,488                164,706
whole run (``FIGURE cycles``)       332,312                306,262
result                              BENCH FAIL (goal)      BENCH PASS
==================================  =====================  =====================

::

  BENCH FAIL 2803 decisions per 1,000 cycles, below the goal of 2850 (cycle 328531, 312899.217 ns)

The four-state simulator gives the same figures after the fix. The workload run takes 23 s in Verilator
and about 5 minutes in the four-state simulator.

The history requests left are mostly literals right after a match that was not copied, after a short
rep that extended a copy (whose copier still runs during the prefetch) and after a match that meets the
copier. One group of known bytes is not enough to stop the losses on long streams. A Python count of
these rules on one 16,000-byte chunk per stream leaves about 70% of the literals after a match
without their bytes in the tail, against 97% before. Keeping
every gap would leave about 19%, and would still lose to the distances of 2,041 to 2,048. Outside the row of
the last switch the tail holds those bytes, but ``KNOWN_MAX`` keeps them out.

A probe ran the run on longer streams: 16 streams of one LZMA chunk of 16,000 bytes each in the same
mix (lc 3, lp 0, pb 2), every port ready as in the workload run, counters cleared about 15,000 cycles after
the first enable and frozen 100,000 cycles later with no stream ending in between. On the RTL of 45a0d9b,
whose formatter is this one, two seeds of the case read 2,889 and 2,893 decisions per 1,000 cycles, 4.000
busy cycles per decision, and 6,366 and 6,188 history requests in the window. The probe's case (the
generator's workload streams made one chunk each) and its copy of the bench, which clears and freezes by
time because its 16 streams never reach the stream limit, were not committed.

Every other run passes before and after in Verilator, and their history requests are unchanged except
for basic (32 before, 4 after).

Synthesis
---------

``make THREADS=4 synth-part``:

==========================  ===============  ===============
Partition synthesis         before           after
==========================  ===============  ===============
cells                       62,653           63,602
registers                   12,908           13,055
cell area (um2)             28,257.8         28,414.1
clock missed by (estimate)  176 ps           126 ps
worst endpoint              -324.9 ps        -321.0 ps
==========================  ===============  ===============

The change adds 49 registers a lane. A first version, which updated the two counts at the match token,
put them at the worst endpoint at -379.4 ps, from the range decoder's code through the token's length.
With the update a cycle late, no formatter endpoint is among the 20 worst, and the worst is the range
decoder's ``prob`` at -321.0 ps. The latest path of both runs is ``spill_head`` to the spill outputs,
outside the formatter. These are the synthesis tool's estimates on the abstract SRAM models, and the
layout was not run.

Not checked
-----------

- No placement or routing of the partition with the change.
- The mutant check was not run.
- The lane bench was not run on the change.
- A match longer than 16 bytes still leaves only its last 16 bytes known after it (``window_tail`` in
  signoff/pending).
