Post-freeze review: restore row places, far restore slices, restart hold
========================================================================

The review of the changes made after the RTL freeze found six cases (design review, "Post-freeze
changes"). Three of them are fixed in the RTL here, each in its own commit.

- F2 (a1f4033). With the store's read at six cycles, the DMA's four places for probability and state
  rows no longer kept up with the link. ``WORD_DEPTH`` is now 5, with head and tail pointers that wrap
  at 5. The plan's restore section derives the rate.
- F6 (8bb9fac). An ended stream number could start again on another partition while its final beat
  still waited in a band slice or the merger, and the new beats could overtake it. The scheduler now
  keeps such a stream out of its waiting pick until the drained flag of the partition where it ended
  has been seen set after its END.
- F4 and F5 (4f9a826). The far links' restore registers in the gap passed the band slice's ready
  straight through to the DMA. They are now ``lzd_link_slice`` instances, ``restore_slice_part1`` and
  ``restore_slice_part3``, and the near links keep their registers as ``restore_near_*``. Both names
  match the floorplan's ``restore_*`` pattern. The far-link assertion now checks that a refused
  message stays in the gap's slice unchanged.

Tests that fail before the fix
------------------------------

The unit bench of the top's units fails a restore on a link that never stalls when it takes more than
874 cycles. On the DMA before F2 it stops with::

   restore of stream 12 took 955 cycles on a free link, more than 874

Its new case for F6 keeps every partition undrained while four streams end and restart. On the
scheduler before F6::

   NEW of restarted stream 1 before its partition drained after the END

The new bench run ``+test=restart`` (basic case, ``tready`` held low for 12,000 cycles from three items
before each stream's end, every stream enabled again at its first report) shows the reorder itself on
the scheduler before F6. Stream 2 ended on ``u_part2`` with the partition undrained and restarted on
``u_part1``, and its new tokens came out first::

   BENCH FAIL stream 2: literal b2 after its last expected item (cycle 39351, 37600.668 ns)

F4 is a timing case that simulation cannot show. A script (not kept) traced the same-cycle fan-out of
``u_slice_part1_restore.in_ready`` in the top's synthesized netlist. Before F4 it reached three flops of
the DMA (the link's count and head) and ``restore_valid[1]``. After F4 it reaches only the three flags
and six clock gates of ``restore_slice_part1``.

F5 did not show as a failure. The reset run now resets the core four times inside the many case's
first restore, which goes to ``u_part1``. On the RTL before F4 a debug copy of the bench saw
``restore_valid[1]`` high with ``restore_ready[1]`` low once in each of these resets, so the message was
lost, but the old assertion did not fire, since ``core_rst_async_n`` disables it as ``rst_n`` asserts.
The reset then cleared the lost message. After F4 the new assertion's condition occurs in the same four
cycles and holds.

Results
-------

Bench figures are from ``make sim`` at seed 1 and 0.952 ns, unit figures from ``make test-units``, both
on the abstract SRAM models. Synthesis is ``make synth-top THREADS=4`` with the partition as a black
box.

=========================================  ============  ============  ============  ============
Item                                       49c4f5e       F2, a1f4033   F6, 8bb9fac   F4, 4f9a826
=========================================  ============  ============  ============  ============
``restore_cycles`` (workload)              967           881           881           881
``decisions_per_kcycle`` (workload)        2,939         2,939         2,939         2,939
``decision_interval_cycles`` (workload)    3.999         3.999         3.999         3.999
Longest restore, unit bench, no stalls     955           869           869           869
Top cells                                  44,954        45,265        46,077        47,486
Top registers                              17,306        17,555        17,747        18,051
Cell and macro area (um2)                  51,988.4      52,067.9      52,189.2      52,362.4
Layout estimate, clock missed by           20 ps         20 ps         19 ps         21 ps
=========================================  ============  ============  ============  ============

``make sim`` passes all 12 runs at 49c4f5e and at 4f9a826, and ``+test=restart`` passes at 4f9a826
(``make sim BENCH_RUNS=...`` with it added). Cycle counts moved only in the slow run (90,400 to
90,295), the reset run (99,634 to 177,816, from the new resets) and the new restart run (174,644).
The reset and restart runs also pass in Verilator at 4f9a826 (``--binary --timing --assert``, built by
hand), with the same cycle counts. ``make test-units`` passes 41 of 41 before and after, and
``make test-model`` 12 of 12. The latest path
of the layout estimate stays from ``u_east_reset`` to ``m_axis_tvalid``.

Not run or not met
------------------

- ``make sim`` does not run ``+test=restart``, because its list of runs is kept with the simulator
  settings, and the sign-off's bench list does not have it either.
- The reset run's resets meet the restore only while the many case's schedule stays as it is now; the
  bench cannot see whether they did.
- A restart run with holds begun at random times, on the many case, failed on beats that ran across
  a chunk boundary, with the scheduler fixed or not. The lane leaves its flush state once the copier
  and the history port are idle, without waiting for the formatter to send its partial beat, so a
  partial beat held behind a stalled token port takes the next chunk's tokens. That run was a probe
  and is not kept; the case is listed in signoff/pending.
- No layout, equivalence check, ``bench-top``, ``bench-part`` or gate-level simulation was run on this
  RTL.
