Mutant survivors answered by the bench
======================================

The mutant check of both levels ran on the RTL of 56fa4e7, first with the bench as it stood and then
after each round of new tests. The draw depends on the RTL alone, so every run met the same 50
mutants at each level. Each run was ``signoff run CONFIG --only lock,design,bench,coverage,mutants``
with its own ``--out``, one at each level side by side. ``lock`` reads N/A in a worktree that has no
lock folder beside it.

=========  =======  ===============  ===============  ==========================================
Level      Bench    General          Control          Caught by the new tests
=========  =======  ===============  ===============  ==========================================
lzd_top    56fa4e7  25 of 30         18 of 20
lzd_top    283b744  26 of 30         18 of 20         the code-zero check of one lane (corrupt)
lzd_part   e248899  22 of 30         13 of 20
lzd_part   283b744  22 of 30         18 of 20         previous byte taken as valid (slow), token
                                                      queue data (many), stall flag (farmatch),
                                                      state word C and tail row restore (ecc)
=========  =======  ===============  ===============  ==========================================

The partition's first run already held the nearmatch run, whose case was added the same day. The
items of the mutant check at 283b744, from each run's report (the partition's control draw counts two
mutants that the check proved equivalent)::

   lzd_top   pass  all       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
             pass  control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
             fail  pending/* nothing fails under the pending row lzd_top:mutants: remove the row
   lzd_part  fail  all       73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
             pass  control   90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The top's row in the open items is removed with this record. ``make bench-top`` on a8cc930, with the
row removed, then passed design, bench, coverage and mutants (26 of 30 and 18 of 20 again).

Cause
-----

Most survivors sat in one lane or set of one partition, where no run put the fault's trigger. A lane
check at a chunk end was met only in the lanes that the corrupt streams happened to take. Far fewer
streams moved between sets with output than the runs suggested: a probe bound into the lanes (in a
scratch copy, not committed) counted five in the many run as it was, four in nearmatch and eight in
the ecc run, and none after a mid-stream dictionary reset. The history port's answers came in request order, so
no lane ever advanced while its own fetch still waited.

Fix
---

Only the bench and its cases changed. The corrupt run first takes a case of three waves of twelve
streams, each wave failing one chunk-end check. The probe found that nine lanes meet all three
checks and three lanes miss one, since the scheduler may give a partition a fourth stream of a wave.
The many case has 40 streams that reset their dictionary at every other boundary, and the ecc run takes it as a second round while
arming a double flip every 1,000 cycles, which stops eight streams instead of one. The slow run also
takes the nearmatch case, the stalled runs hold ``tready`` low for up to 79 cycles now and then, the
farmatch run answers previous bytes after match bytes on a new lc 0 stream, and the reset run resets
the ring while each partition holds a read. Every stream number of the table now appears in a case.

Still open
----------

The partition misses the general bar. Its eight survivors are listed with their reasons in the
testbench notes (Mutants), and four of them rest on reading the RTL, which was not proved. An ECC
stop of one lane survives at both levels. At the top no stop landed in that lane. In the partition
stops did land in lane 1, but the check of ``ECC_UNCORRECTABLE`` allows two counted rows for one
stopped stream, so a row that stops nothing passes, and the check should tie each row to a stop. ``lzd_tok_fmt`` stays out of
the draw. The runs were made on a loaded machine, and their times are not figures.
