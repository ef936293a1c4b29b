Window tail of near matches
===========================

The tail copier wrote at most the last 16 bytes of a match whose source it knew, and moved
``valid_from`` past the rest. One match longer than 16 bytes therefore emptied the window, and every
matched literal after it whose match byte lay inside that match went to the history port, although
the byte was well within 2 KB. The lane counts such a wait as contended, so the four-cycle assertion
stayed quiet while the decision rate paid for it (second review case 4, review row B2).

Fix
---

Literals and kept matches now enter an eight-entry copy queue in stream order, and the copier runs
behind the lane (plan, "Window tail and history"). It owns the row register, which serves as the
merge register of the partly filled row, so literal bytes and copied bytes never meet on the port.
A match part at a distance of eight or more takes two source rows and reads the next one while the
completed row is written, and below eight the bytes come from the last written row and the row
register. A match is kept when its source is known and the queue has room, and the tail then keeps
every byte of it, up to 2,040 known bytes.

The prefetch for the literal after a match now reads one row of each outcome in D3 and D4, and the
one row the outcome taken may still lack in the cycle after D4. Its bytes reach the sequencer in D2
of the next decision, in time for D3. In the workload run nearly all of the 172 history requests
before the change were such literals, after matches whose two outcomes lie 8 or 16 bytes apart.

The first synthesis of the queue (a16c2a7) put the copier's path at -441 ps in the estimate. The
entry being copied now sits in registers with its source position, the remainder below distance
eight is a table, a completed row waits for the prefetch reads, and tokens reach the queue one cycle
after D4 (d7fd83e).

Results
-------

Top-level bench in the four-state simulator (``make sim``, seed 1). "Before" is the RTL of this
branch's merge with main (03e5e19) with the formatter of c02bb9d, which is proved equal to the one
of the freeze; "after" is the RTL of 03e5e19. History requests are counted as the bench's history
answers (``NOTE ... history answers``), and from the runs that print it, the bench's
``FIGURE history_requests_per_kdecision``.

=========  =============  =============  ==================  ==================
Run        Requests       Requests       Per 1,000           Cycles
           before         after          before / after      before / after
=========  =============  =============  ==================  ==================
workload   172            2              1.3 / 0.0           69,077 / 69,497
nearmatch  2,396          168            35.9 / 2.5          47,753 / 46,913
records    132            18                                 29,476 / 29,581
farmatch   48             32                                 32,837 / 32,732
slow       2,431          168                                92,291 / 89,875
reset      264            36                                 99,424 / 99,634
=========  =============  =============  ==================  ==================

The workload's ``decisions_per_kcycle`` reads 2,932 before and 2,939 after, and
``decision_interval_cycles`` stays at 3.999. All twelve runs pass before and after. The whole
workload run takes 420 cycles more (0.6%). We did not trace this. The likely cause is the drain
that the lane waits for at every chunk end, which now copies whole matches.

Lane bench (``scripts/unit_benches.sh`` on its own Verilator build), history requests, without
switches:

==========  ================  ================
Vector      Before (c02bb9d)  After (d7fd83e)
==========  ================  ================
nearsoon    54                0
nearlate    54                0
records     196               140
far         1,590             1,258
text        2,694             2,680
short       8                 0
splice      46                0
==========  ================  ================

Every lane vector passes with and without switches. The busy cycles stay at exactly four per
decision, and the longest switch stays at 16 cycles. The lane bench now checks that every known byte
in a completed tail row equals the output byte at its position, each time the copier drains. A copy
of the formatter that drops the rows of matches at distance 300 failed that check first, at output
byte 455 of ``text``, before any output byte went wrong.

``make test-units`` (41 passed, 0 failed), ``python3 tests/test_ref.py`` (12 passed) and ``make
sim`` (12 of 12) pass on 03e5e19. The reference model models neither the tail nor history
requests, so it is unchanged.

Synthesis
---------

``make synth-part THREADS=4`` on 03e5e19, against the same scripts with the formatter of c02bb9d
(both in this branch's build folder):

==========================  =================  =================
Partition synthesis         before             after
==========================  =================  =================
cells                       61,694             70,656
registers                   12,899             13,697
cell area (um2)             28,190.2           29,282.2
macros                      28 fakeram_256x64  28 fakeram_256x64
clock missed by (estimate)  166 ps             156 ps
==========================  =================  =================

The copier costs about 3,000 cells and 266 registers in each of the three lanes. The latest path of
the estimate is ``spill_head`` to ``spill_data`` in both. Of the 20 worst endpoints of the synthesis
path report, 12 are now in the formatter, against one before: the D4 decision into the fetch's match
distance, and the copier's write position into the row register, the last row and the write word.
Two more are the tail macro's address and write data pins, from the copier. The worst endpoint reads
-233 ps against -267 ps before. These paths are to be watched at the next placement.
All synthesis figures rest on the abstract SRAM models and are estimates. The main branch's own build,
synthesized from a16c2a7 before the timing changes, reads 71,939 cells and a miss of 346 ps. The
layout was not run.

Open
----

* A literal after a match that overlaps its own output (distance below length) still asks the
  history port when the distance is above eight and not a power of two, because the prefetch's
  remainder covers only those cases. Most of the 168 requests left in nearmatch are of this kind,
  and it is listed in ``signoff/pending``.
* After a far match ``valid_from`` moves to the match end, although the bytes before the match are
  still in the tail. Most of the requests left in ``records`` follow matches at distance 3,000.
* A queue that fills empties the tail's window. No bench case fills it, and none checks that path.

Mutant check
------------

``make bench-part THREADS=4`` on 03e5e19 passed design, bench (16 of 16 runs) and coverage, and the
mutant check (991 s) read:

======================  =========================  =========================
Partition mutants       formatter of c02bb9d       copy queue of 03e5e19
======================  =========================  =========================
general (bar 26 of 30)  22 of 30                   22 of 30
control (bar 14 of 20)  11 of 20                   14 of 20
drawn in the formatter  11 (5 caught)              16 (11 caught, 1 set aside)
======================  =========================  =========================

Five formatter mutants survive. Two change only timing (the read-ahead's row test stuck at 1, and the
row of the last written row always wanted below distance eight), and the beat-full flag and a constant
of the history wait flag survived before too. The fifth inverts a compare of the remainder table for
distances below eight, which can write wrong tail bytes that no top-level run reads back. The mutant
check runs only the top-level bench, and the lane bench, whose tail check looks at those bytes, was not
run on this mutant. It calls for a top-level case with short-distance runs read back later, and stays
open under the pending row.

``make bench-top THREADS=4`` on 0393cae (the same RTL) passed design, bench (16 of 16) and coverage,
and its mutant check (1,264 s), now with the formatter in the top's draw, read 24 of 30 general (bar
26) and 14 of 20 control (bar 14), against 25 and 18 before in a draw without the formatter. Two of
the six general survivors are in the formatter: the prefetch's test of the distance against the known
bytes, inverted, and the near flag that a literal restart of the queue loads, which no literal reads.
The check did not try the survivors for unused differences, because the design is too large.
