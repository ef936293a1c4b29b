Reset run: core resets placed before the restore
================================================

The bench's reset run failed on the merged bench (tree of e37b452 and every commit since, up to
72331b0). Its last part resets the core inside the many case's first restore. After those resets the
watchdog stopped the run:

.. code-block:: text

   NOTE core reset 506 cycles into the many case, 1700 before its first restore was seen
   NOTE core reset 306 cycles into the many case, 1900 before its first restore was seen
   NOTE core reset 106 cycles into the many case, 2100 before its first restore was seen
   NOTE 1280984065 streams in progress at the last read of STREAMS_IN_PROGRESS
   NOTE stream 0: item 0 of 10, input 63 of 63 bytes, reports 0, ends 1 of 1
   NOTE stream 10: item 153 of 154, input 169 of 170 bytes, reports 0, ends 0 of 1
   NOTE stream 35: item 0 of 408, input 0 of 464 bytes, reports 0, ends 0 of 1
   BENCH FAIL watchdog: no input, token or report for 20000 cycles (cycle 188077, 179187.820 ns)

The fault lies in the bench. The RTL is unchanged.

Trace
-----

Only three of the four resets were reported. The run was reproduced in the four-state simulator (``make
sim`` settings, seed 1) with the scheduler's restore timer and ``rst_n`` printed by a probe module kept
outside the repository. In the first round the restore to ``u_part3`` ran from about 1,230 to 2,110
cycles after the round's start (881 cycles), and the read that saw it ended 2,206 cycles in. The resets
at 506, 306 and 106 cycles all came before any restore. The fourth reset was due at 2,206 - 1,500 - 4 x
200 cycles. Both sides are unsigned, so the wait wrapped and never ended.

During that wait the host does not serve the report queue, by design, since a pop would move the
schedule. 28 streams ended at the token port and the queue filled at 16 reports. An ending stream keeps
its lane while the queue is full, so the other 12 held all 12 lanes. Four streams stood part-way in the
store or a spare and eight never started, so nothing moved and the stall watchdog fired. The lines above
read as though 36 streams had no token. In fact ``item 0`` with ``ends 1 of 1`` is a stream whose end
beat was taken, since the copy unit rewinds its item count at the end. The streams-in-progress figure
was the top's ``ID``, which ``restart_round`` had read into the same variable.

Cause
-----

The offsets of the four resets (1,700 to 2,300 cycles before the read that saw the restore) were set
on the many case before its dictionary resets (e477f1c, merged in 2e51216). That change moved the
first restore earlier and left the offsets before it. The placement had passed on the old case, and the
new case passed in the many run, which has no core resets.

Fix
---

Commit a0a2a05 places the resets from the restore itself:

- Every round of the many case starts with a core reset, so the first round, which measures the
  restore, runs like the reset rounds. Before, it followed the records case without a reset, and its
  first restore went to ``u_part3``, while after a reset it goes to ``u_part1``.
- The restore started no later than its length before the end of the read that saw it, and ended after
  the start of the last read of 0. The four resets are spread evenly between those points, with 32
  cycles clear of each end. Offsets are signed.
- The read that ends just before each reset must find ``RESTORE_MAX_CYCLES`` at 0. After the last reset
  the first restore must have the same length and be seen within one read of the first round's.
  A restore too short for the spread fails the run at once.
- ``restart_round`` reads the ``ID`` into a local variable.

Three copies of the bench with a bad input each failed on the new checks: resets spread past the
restore's end, a shifted final round, and no room for the resets.

.. code-block:: text

   BENCH FAIL core reset 3: the first restore had ended 2395 cycles into the many case
   BENCH FAIL the first restore after the resets took 881 cycles, seen 2627 cycles in, against 881 and 2206
   BENCH FAIL the many case's first restore, 881 cycles seen by reads of 210, leaves no room for resets

The resets now come 1,357, 1,559, 1,761 and 1,964 cycles into the round. The probe saw them 127, 329,
531 and 734 cycles after the restore command to ``u_part1``. It also saw a far restore message refused
and offered on the far link of ``u_part1`` in the cycle after each of the four resets asserted, which is
the state that the far-link hold assertion is there for (case F5).

Results
-------

All runs were on the RTL of 72331b0 with the bench of a0a2a05. The simulator runs took seed 1 and
0.952 ns. In Verilator the bench was built with ``--binary --timing --assert`` outside ``make``.

=============================  ==========================  ===================================
Run                            Before (bench of 72331b0)   After (bench of a0a2a05)
=============================  ==========================  ===================================
reset run, simulator           watchdog at cycle 188,077   pass, 199,476 cycles
reset run, Verilator           not run                     pass, 199,476 cycles
``make sim``, simulator        12 of 13, reset open        13 of 13
the 13 runs, Verilator         not run                     13 of 13
``make test-units``            not run                     37 of 37
``make bench-top``: bench      reset run fails             12 of 12 runs, 16 of 16 items
``make bench-top``: coverage   stopped by the reset run    lines 99.39%, branches 97.65%
``make bench-top``: mutants    stopped by the reset run    26 of 30 general, 15 of 20 control
``make bench-part``: bench     reset run fails             12 of 12 runs, 16 of 16 items
``make bench-part``: coverage  stopped by the reset run    lines 99.62%, branches 97.75%
``make bench-part``: mutants   stopped by the reset run    22 of 30 general, 15 of 20 control
=============================  ==========================  ===================================

The before column is taken from the pending rows and the run's own log. Only the reset run itself was
run again on the bench of 72331b0. The sign-off targets ran one after the other with ``-j 4``, the top's
in 32 minutes and the partition's in 16.

The top now meets both mutant bars (26 and 14) and its pending row goes. The partition misses the
general bar by four, so ``lzd_part:mutants`` stays open. Both levels' control draws caught 15 of 20,
against 18 with the bench of 283b744 on the RTL of 56fa4e7. The draw depends on the RTL, which has
changed since, so the two figures do not compare mutant by mutant. The survivors are listed in the
sign-off's reports and were not analysed here.

Not run
-------

- The gate-level bench on the synthesized and routed netlists (``lzd_top:gatesim``,
  ``lzd_part:gatesim``). Both rows stay open until that run, after the layouts are rebuilt.
- Any other sign-off check and any whole sign-off run.
- Seeds other than 1 in the simulator. In Verilator seeds 2 to 9 passed the reset run, with the
  resets at the same four cycles.
