Reset run: a full report queue before the first restore
=======================================================

The bench's reset run failed once an idle lane took a spare bound to a pushed-out lane (d54b255, merged
in 0257984). Its last part resets the core inside the first restore of the many case, and the host
leaves every report in the queue until that restore. No restore came:

.. code-block:: text

   NOTE case many: 40 streams, 12940 output bytes
   NOTE 0 streams in progress at the last read of STREAMS_IN_PROGRESS
   NOTE stream 37: item 123 of 153, input 141 of 174 bytes, reports 0, ends 0 of 1
   BENCH FAIL watchdog: no input, token or report for 20000 cycles (cycle 151301, 144177.068 ns)

The block does what the interface specification asks of a full queue. The fault lies in the round.

Trace
-----

We ran the round on the RTL of 3299b91 and on a copy of it with the rebinding switched off, with a probe
module outside the repository that printed the scheduler's commands and spill-link messages. Both rounds
run alike for 4,779 cycles after the core reset. The NEW commands fill the twelve lanes and four
spares, and at the short slice every partition's ready spare pushes out its oldest lane, with 16 streams
in progress.

- On the old RTL, stream 50 ends in ``u_part2`` while that partition's spare waits for its pushed-out lane.
  The idle lane waits too, and the count drops to 15. That leaves room for a second push-out in
  ``u_part1``, whose spill ends with 20 streams in progress. No waiting stream may start, so the empty
  spare takes stored stream 20. The restore is seen 2,206 cycles into the round, after seven ends.
- On the new RTL, the idle lane takes the bound spare and waiting stream 63 starts at once. The limit
  fills with the four spills of the first push-outs and leaves no room for a second. From then on every
  end is followed by a waiting stream, which goes before a stored one until the stored stream reaches its
  age limit of 16 ticks. The 16th end (stream 16) fills the queue about 7,200 cycles into the round, and
  the next END stops its partition's spill link. The messages behind it wait, no spare reaches the
  lanes that end later, and the watchdog stops the run.

The scheduler reads the queue only through its full flag. A pop therefore changes nothing in the
schedule while the queue has room, contrary to the round's own comment, which gave that as the reason
for leaving reports in the queue. The reads of ``RESTORE_MAX_CYCLES`` still need to follow back to back,
since they place the resets.

Fix
---

The round now takes the overlimit case, the first 30 streams of the many case, ten more than can be in
progress. Admission stores four streams as before. Once the last waiting stream has started, the next
empty spare takes a stored stream, so the first restore comes after about eleven ends. ``test_ref.py``
checks the count against the stream limit and that four in five streams outlast the short slice. The
bench reads ``REPORT_COUNT`` once the restore is seen, in the first and the last round, and fails the run
at 16. The resets, their count and margins, and the replay check are unchanged.

Subsets of 22, 26, 28 and 30 streams of the many case all passed. With 22 to 28 streams, four stored
streams were restored back to back and the register recorded only the last of them. With 28, 15 reports
were in the queue when the restore was seen, too close to 16. With 30 the first restore goes to
``u_part3`` and the next, commanded 877 cycles later, to ``u_part1``, so both are far partitions.

.. code-block:: text

   NOTE 12 reports in the queue when the first restore was seen
   NOTE overlimit case: first restore of 883 cycles ended between 7037 and 7248 cycles into the round
   NOTE core reset 6397 cycles into the overlimit case, 32 after its first restore started at the latest
   NOTE core reset 7005 cycles into the overlimit case, 640 after its first restore started at the latest
   NOTE 12 reports in the queue when the first restore was seen
   BENCH PASS

A copy of the bench that failed at 12 reports instead of 16 stopped in the first and the last round:

.. code-block:: text

   BENCH FAIL the report queue filled before the first restore of the overlimit case (cycle 113279, 107979.217 ns)

The probe saw the same 134 commands and messages, in the same order, in every round up to the command to
``u_part1``, each within 10 cycles of the first round's when counted from the round's first command. It
saw the resets 112, 314, 517 and 721 cycles after the command to ``u_part1``.

Restore timer
-------------

The restore to ``u_part3`` took 884 cycles and was never timed. The scheduler restarts its timer at each
HEAD command, and the next restore is commanded when the DMA has sent the final DATA, 7 cycles before the
partition's READY. ``RESTORE_MAX_CYCLES`` can therefore read less than the longest restore. The reset
round places its resets in the restore that the register records, so it is not affected, but the
workload run's restore figure rests on the same register. The miss stands in signoff/pending as
``restore_timer``.

Results
-------

All runs were on the RTL of 3299b91 with a period of 0.952 ns. The simulator runs took seed 1 and the
command of ``make sim``, four at a time. In Verilator the bench was built with ``--binary --timing
--assert`` outside ``make``.

=====================  ==========================  ==================================
Run                    Before (bench of 3299b91)   After
=====================  ==========================  ==================================
reset run              watchdog at cycle 151,301   pass, 206,514 cycles
reset run, Verilator   not run                     pass at seeds 1 to 5
other twelve runs      pass                        pass
``test_ref.py``        21 of 21                    22 of 22
=====================  ==========================  ==================================

The before column for the other twelve runs is taken from the pending row of d54b255, and they were not
run on the bench of 3299b91. The bench of 040e14b changes only the reset run's last round. In Verilator
seed 1 took 206,514 cycles, as in the simulator, and seeds 2 to 5 took 206,503.

Not run
-------

- Seeds other than 1 in the four-state simulator, and the reset run on other lane counts.
- The other twelve runs in Verilator.
- The sign-off's bench, coverage and mutant draws at either level, and the gate-level benches.
