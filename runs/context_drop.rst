Dropped context request under a stalled token port
==================================================

Cause
-----

The formatter took a context request only in a cycle in which its fetch was idle, and kept no record
of one that met a busy fetch. With lc 0 the sequencer needs no previous byte, so after a far match
whose match byte comes first the loop goes on while the fetch still waits for the previous byte. That
answer waits on the history port until the token beat that carries the byte has been taken, and with
the token port held it can wait for hundreds of cycles. When the next symbol is again a match, its
context request meets the busy fetch and is lost. The sequencer has cleared both context bytes for
that match, so the is_match decision after it waits for a match byte that never comes.

A monitor in a copy of the lane bench (not committed) saw exactly one such request in the lc0lp2pb0
hold run, with the old fetch holding its match byte and waiting for its previous byte::

   PROBE dropped request at 238633000 fetch 5 want 11 asked 11 answered 10 used 0 tok_valid 1 lit 0 match 1 pos 5969

No other vector, in any of the three runs or with the input and token port slowed at random, sent a
token while a fetch was busy.

The same event has a second effect, which the hang hid. The old fetch's previous byte arrives after
the next match and is written into the sequencer as that match's previous byte. With lc 0 the literal
does not read it, but a following distance-one match copies it as its match byte.

Fix
---

A request that meets a busy fetch now sets a pending flag in the formatter. When the busy fetch ends,
the pending request starts its fetch through the normal look-up path. It takes its distance from
``context_dist``, because the sequencer holds the match's rep0 in ``current`` and takes no token
until the literal after the match has its bytes. An assertion in the formatter fails any token or
request while one is pending.

Every token taken while a fetch is busy sets a stale flag, and the formatter then masks that fetch's
``prev_valid`` and ``match_valid`` towards the sequencer. The flag clears when the next fetch starts.
The fetch still runs to its end, so no history answer arrives for a tag that has been reused.
``history_idle`` includes the pending flag, so that a flush, a switch or a stop waits for the pending
fetch. ``history_wait`` includes the pending request and its fetch, so that the loop's wait for them
counts as a contended wait and not as busy cycles.

The change adds three registers to each lane and touches neither the decision loop nor the prefetch.
The valid outputs are now each an AND of two registers. A first version held the distance in a
33-bit register (690529e), which b8c2ec2 replaced, since the sequencer already holds it.

Tests
-----

- Lane bench: the lc0lp2pb0 hold run (``+hold=200``) passes and has left the open list of
  ``scripts/unit_benches.sh``. Before the fix it stopped at the bench's idle limit::

     [438891000] %Error: lane_tb.sv:529: Assertion failed in lane_tb.unnamedblk10: stream did not end

- Lane bench: in D3 of each is_match decision, every context byte that the sequencer holds as valid
  must equal the output byte, 0 after a dictionary reset (testbench notes, "Lane bench"). It made
  406,352 checks over the 51 lane runs. It is the only check that sees the stale answer. With the stale
  flag taken out of a copy of the RTL, and on the RTL before the fix, the hold run fails it::

     previous byte at 5978: 76 held, 20 expected

  The lane binary was also run by hand on all 17 vectors with the input and token port slowed at
  random (``+slow=1``), without and with switches and holds, 68 runs. All pass after the fix. Before
  it, the two lc0lp2pb0 runs with holds fail the context check.

- Top-level bench: the farmatch run now drops ``tready`` at random and holds it low for 2,000 to
  5,000 cycles about once in 1,000 cycles. Its lane figure checks still hold, because a lane's waits
  on tokens and history are not busy cycles. On the RTL before the fix the run hangs at seeds 1 to 6
  (four-state simulator), the first with::

     BENCH FAIL watchdog: no input, token or report for 20000 cycles (cycle 59141, 56440.748 ns)

  After the fix seeds 1 to 8 pass. The sign-off's bench keeps its twelve runs.

Results
-------

"Before" is the tree of 1545dfb with its own benches. "After" is the RTL of b8c2ec2 with the benches
of 03faa38. Bench figures are from the 13 runs of ``make sim`` (seed 1, 0.952 ns) in the four-state
simulator and the same runs in Verilator (``--binary --timing --assert``, built by hand). Unit figures
are from ``make test-units``. All rest on the abstract SRAM models.

==========================================  ===================  ===================
Item                                        Before               After
==========================================  ===================  ===================
``decisions_per_kcycle`` (workload)         2,931                2,931
``decision_interval_cycles`` (workload)     3.999                3.999
``restore_cycles`` (workload)               881                  881
workload ``FIGURE cycles``                  69,077               69,077
farmatch ``FIGURE cycles``                  33,047 (1)           50,484 (2)
many ``FIGURE cycles``                      65,821               65,821
slow ``FIGURE cycles``, four-state          95,442               95,442
slow ``FIGURE cycles``, Verilator           96,493               96,493
``make sim``, both simulators               12 of 13 pass        12 of 13 pass
``make test-units``                         53 of 54, 1 open     54 of 54
lc0lp2pb0 hold run, cycles                  hangs                119,750
==========================================  ===================  ===================

(1) The farmatch run without token stalls. (2) With the long token stalls. The RTL before the fix
hangs in this run.

Every other run and every lane vector keeps its cycle count, and the workload and nearmatch runs
still read 1.3 and 35.9 history requests per 1,000 decisions. The reset run fails as before at the
watchdog at cycle 188,096 in both simulators (``reset_run`` in signoff/pending).

Synthesis of the partition (``make synth-part THREADS=4``) gives the layout estimate below. The path
figures come from the estimate's path report, read with a copy of the synthesis script outside the
repository.

==========================================  ===================  ===================
Item                                        Before               After
==========================================  ===================  ===================
Cells                                       60,565               60,464
Registers                                   12,899               12,908
Area (um2)                                  28,010.4             28,019.4
Clock missed by, layout estimate            127 ps               129 ps
Latest register path, layout estimate       -73.5 ps             -80.0 ps
==========================================  ===================  ===================

The latest register path runs in both netlists from ``u_seq.next_zero`` or ``next_one`` into the
prefetch's ``u_tok_fmt.prev_row_at``, which the change does not touch. Without layout buffers, the
path from the range decoder into ``match_distance`` reads -155.6 ps before and -261.3 ps after. Both
run through one net of 35 to 38 loads and then the increment of the distance. The difference lies in
that net, which the netlist without buffers drives with an INVx1 after, against a BUFx5 before. The
logic into ``match_distance`` gained only the pending term of its enable. The new registers' own paths (``pending``, ``stale``) read +90 and +47 ps there.
The first version with the distance register read 143 ps in the layout estimate.

Open and not run
----------------

- Neither the top-level bench nor any vector reaches a pending request whose bytes the tail holds.
  Its fetch then reads the tail with no history wait, and ``history_wait`` counts it only through the
  pending terms. With those terms taken out of a copy of the RTL, every unit run and the farmatch run
  at seeds 1 to 3 still pass, so the terms rest on reasoning alone.
- The top-level bench does not see the stale answer. With the stale flag taken out of a copy of the
  RTL, the farmatch run passes at seeds 1 to 3. Only the lane bench's context check finds it.
- The partition was not laid out with the change, so closure at 0.952 ns is not shown. No sign-off
  check, equivalence check, gate-level simulation, mutant run or top synthesis was run, and neither
  ``make bench-top`` nor ``make bench-part``.
