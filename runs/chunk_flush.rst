Chunk flush under a stalled token port
======================================

Cause
-----

The formatter sends its partial beat at every chunk boundary, so that no beat carries output from both
sides of one. It does so only in a cycle in which its output register is free (``tok_valid`` low or
``tok_ready`` high), and it holds no record of a flush that it could not send. The lane asserted the
flush in its flush state and left that state as soon as the copier and the history port were idle.
With a full beat held on a stalled token port the flush therefore fell on a busy output register and
was lost. The next chunk's first tokens joined the partial beat.

A probe on the many case with the copy unit holding ``tready`` low for 2,000 to 5,000 cycles at random
saw 19 to 30 such beats (``chunk_flush`` in signoff/pending until this change). The bench's stalled
runs hold ``tready`` low for at most 79 cycles, which the token queues absorb, so no lane met a chunk
boundary with a beat waiting.

Fix
---

The lane now leaves its flush state only once the formatter reports ``drained`` (no beat in its output
register and none being built), as it already did before a switch and before the final beat.
``drained`` is decoded from two registers of the formatter. The decision loop is untouched, and a lane
spends up to two more cycles at a chunk boundary when the port takes the beat at once.

Tests
-----

- Lane bench: a third run of each vector holds the token port near every chunk end (``+hold=200``,
  tb/README.rst, "Lane bench"), and every run fails a beat that spans a chunk end. On the RTL of
  72331b0 the splice vector fails it with one beat from byte 2,396 to 2,408 across the chunk end at
  2,400, and passes after the fix.
- Top-level bench: the many run also holds ``tready`` low for 2,000 to 5,000 cycles about once in
  4,000 cycles. With this bench the RTL of 72331b0 fails the bench's chunk-boundary check at each of
  seeds 1 to 6 in the four-state simulator. The bench ends a run at its fifth failure, which five
  seeds reached, and seed 5 ran to its end with four such beats. After the fix the same six seeds
  pass. The first failure at seed 1 reads::

     BENCH FAIL stream 57: a token beat runs from position 129 to 175 across the chunk boundary at 174

Results
-------

"Before" is the tree of 72331b0 with its own bench and unit benches, "after" is the tree of ea1c0d2.
Bench figures are from ``make sim`` (seed 1, 0.952 ns) and from the same 13 runs in
Verilator (``--binary --timing --assert``, built by hand), unit figures from ``make test-units``, all
on the abstract SRAM models.

==========================================  ===============  ===============
Item                                        Before           After
==========================================  ===============  ===============
``decisions_per_kcycle`` (workload)         2,932            2,931
``decision_interval_cycles`` (workload)     3.999            3.999
``restore_cycles`` (workload)               881              881
workload ``FIGURE cycles``                  69,077           69,077
many ``FIGURE cycles``                      53,846 (1)       65,821
basic and farmatch ``FIGURE cycles``        29,581, 32,942   29,686, 33,047
slow ``FIGURE cycles``, four-state          92,396           95,442
slow ``FIGURE cycles``, Verilator           92,081           96,493
Longest restore, unit bench (30, 64)        869, 906         869, 906
Lane bench longest switch                   16               16
``make sim``, both simulators               12 of 13 pass    12 of 13 pass
``make test-units``                         37 of 37         53 of 54, 1 open
==========================================  ===============  ===============

(1) The many run of 72331b0's bench, without the long holds.

The other runs keep their cycle counts, and the workload and nearmatch runs still read 1.3 and 35.9
history requests per 1,000 decisions. In both simulators the reset run fails as before at the
watchdog (cycle 188,077 before and 188,096 after, ``reset_run``). The lane vectors take at most two
cycles more for each chunk boundary (splice, four chunk ends, 127,250 to 127,258 cycles).

Synthesis of the partition (``make synth-part THREADS=4``) gives the layout estimate below. The
latest register path of the estimate stays in the prefetch of the formatter, from ``u_seq.next_zero``
to ``u_tok_fmt.prev_row_at``.

==========================================  ===============  ===============
Item                                        Before           After
==========================================  ===============  ===============
Cells                                       60,416           60,565
Area (um2)                                  28,021.8         28,010.4
Clock missed by, layout estimate            131 ps           127 ps
Latest register path, layout estimate       -77.5 ps         -73.5 ps
==========================================  ===============  ===============

Timing of the two synthesized netlists in OpenSTA at SS, with the partition's constraints and
without wires or repair, moves the other way. The latest path from ``lane_state`` reaches the
range decoder's ``prob`` of another lane through the set port, at +84.0 ps before and -9.4 ps after,
and paths into ``lane_state`` go from +120.3 ps to +77.7 ps. The change touches neither the set port
nor the decoding of ``lane_state``, so we take this for a different structure chosen by synthesis,
which misses the clock in both netlists and then trades paths freely. This was not traced further.
The partition was not laid out with the change, so closure at 0.952 ns is not shown.

Partition bench check
---------------------

``make bench-part THREADS=4`` ran once on the tree of a1290c3 (the RTL and benches of ea1c0d2) and
ends in SIGNOFF PARTIAL. Eleven of the twelve bench runs pass in the sign-off's Verilator build, the
many run with its long holds among them, and the reset run fails at the watchdog as listed
(``reset_run``). Coverage and mutants stop on that run, so neither was measured::

   OPEN  bench        15 of 16 items passed, 130 s
           fail run/test=reset: BENCH FAIL watchdog: no input, token or report for 20000 cycles (cycle 188096, ...)
   OPEN  coverage     1 of 2 items passed, 174 s
   OPEN  mutants      0 of 1 items passed, 187 s
   figures: bench_cycles=69077 ... bench_decisions_per_kcycle=2931 bench_decision_interval_cycles=3.999 bench_restore_cycles=881

Open and not run
----------------

- The lane bench's lc0lp2pb0 vector hangs in its hold run, before and after the fix, on a context
  request that the formatter drops while an earlier fetch waits (``context_drop`` in
  signoff/pending, tb/README.rst). The RTL was not changed for it. A probe of the top-level
  farmatch run with the many run's long token holds (four-state simulator, not committed) hung on the
  lc 0 stream at seeds 3 and 4 of four, after the fix. A monitor in a copy of the formatter printed
  one dropped request in each, with the fetch waiting on the history port::

     PROBE context request dropped, stream 2 fetch 5 at 12330000

  The formatter now holds such a request until the busy fetch ends (record "Dropped context request
  under a stalled token port").
- The top-level bench's many run reaches the condition only with its new long holds; the restart run's
  probe with holds at random times, noted in the post-freeze review, was not repeated.
- No layout, sign-off timing or equivalence check was run on the change, and ``make bench-top`` was
  not run.
