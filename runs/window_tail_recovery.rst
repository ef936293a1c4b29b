Window tail that recovers after a skipped match
===============================================

Cause
-----

The formatter of 8056c45 still left some matches of a known source uncopied. A short rep that came while
the copier wrote its last row (``COPY_LAST``, or the cycle of its merge) could neither start a copy nor
lengthen the running one. A match whose distance plus length passed 2,040 was not copied either, although
its source lay in the tail. The bytes of such a match became a gap, and every later match that copied
from the gap was skipped in turn and opened a gap of its own. The lane keeps one older group of known
bytes, so after the second gap it lost most of what the tail held. On random data about three quarters of
the output bytes come from matches, so one gap of a few bytes spreads faster than the window moves on,
and the tail did not recover.

The context fetch after a match added to it. It tested the known count while the copier still ran, when
the count is 0, and asked the history port for bytes that the tail held or that the copier was writing.

Fix
---

- The last decision of a match waits in D3 until the copier is free. A short rep goes on at once while
  the copier will still run in the next cycle, and lengthens that copy by its byte. No prefetch is issued
  while a match waits, because the copier needs the tail port to finish.
- The context fetch waits for the copier and then reads the tail. That wait counts as a history wait in
  ``BUSY_CYCLES``.
- Every tail write is a whole row of known bytes. At a switch the lane reads the row of its position and
  writes back its own bytes below the position with the tail's bytes above it, so the tail holds the last
  2,048 bytes. Matches up to 2,048 back are copied, and the limit on distance plus length is gone. State
  word A keeps 11 bits, so a full tail is restored as 2,047 known bytes.

Results
-------

Workload run in the simulator (``+test=workload``, seed 1; the run has no random stalls, so other seeds
give the same figures). The tailrate round holds 16 streams of one 16,000-byte chunk each, with matches
of at most 9 bytes from 17 to 2,048 back. Five more sets of such streams (generator seeds 1,700 to
2,100, not committed) were run from a separate case folder with ``+cases``.

===========================================  ======================  ======================
Figure                                       8056c45                 32343f0
===========================================  ======================  ======================
tailrate round, decisions per 1,000 cycles   2,916                   2,989
tailrate round, history requests             59,500                  0
five more stream sets, decisions             2,874 to 2,893          2,987 to 2,989
five more stream sets, history requests      60,822 to 64,247        0
workload case, decisions per 1,000 cycles    2,802                   2,927
history requests of the whole run            73,005                  0
nearmatch run, history requests              2,396 (56fa4e7)         2,379
===========================================  ======================  ======================

Without the tailrate round, the workload run of 8056c45 read 2,900 and 13,876 requests. The nearmatch
requests are for bytes of matches longer than 16 bytes, which the copier does not write.
All 13 runs of ``make sim`` and the 54 unit runs passed on the fixed RTL.

Synthesis of the partition (``make synth-part``, estimates on the abstract SRAM models):

==========================  ===============  ===============
Partition synthesis         8056c45          32343f0
==========================  ===============  ===============
cells                       68,099           67,339
registers                   13,034           13,064
clock missed by (estimate)  131 ps           125 ps
worst endpoint              -281.3 ps        -232.1 ps
==========================  ===============  ===============

The worst endpoint before was the formatter's ``match_pos``; after, no formatter endpoint is among the 20
worst.

Not fixed
---------

- The copier writes only the last 16 bytes of a longer match, so a literal whose bytes lie before them
  asks the history port, and so does every later match that copies from them.
- A match whose source lies more than 2,048 bytes back is not copied, and its bytes spread in the same
  way. The case and the workload hold no such match.
- A byte exactly 2,048 back that is needed before the first byte after a restore is asked of the history
  port, because the state word saves 2,047.
