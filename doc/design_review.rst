========================
Kholat-LZD design review
========================

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan, and writing the specification and building the
RTL found more cases. Each finding below is a failing case with its fix, its
status now and what covers it. "Covered by" names the bench run, unit bench,
model or flow run that exercises the case, not its result. Bench runs are
those of the plan's verification section. The unit benches are the lane
bench, the partition bench and the bench of the top's units. The Murphi
models are the message model and the cycle model of the scheduler's table
pipeline. Figures that rest on the abstract SRAM models are estimates.

Status is "in the RTL" when the fix is built, "in part" or "open" otherwise.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - A literal after a far match (distance 40,000) needs the byte before it
       for its lc context, which the tail does not hold, and only the match
       byte was fetched.
     - serious
     - A literal takes the previous byte and the match byte from the tail
       when known there, otherwise from the history port. After a match the
       lane asks for both at once, two requests outstanding per lane.
     - in the RTL
     - farmatch
   * - R2
     - A match token waits in a partly filled beat while the next literal
       waits for a history byte that the copy unit can give only after that
       token. Nothing moves, and the same beat blocks the stream's restore.
     - serious
     - The formatter flushes a partial beat before its lane waits on history
       and at every chunk boundary, and the merger forwards it at once.
     - in the RTL
     - farmatch (history byte inside the last match), message model
   * - R3
     - Repeated rep0 matches of 273 bytes at distance 1,000 decode in 56
       cycles each but take about 70 tail port cycles to copy. The copier
       falls behind and a switch leaves tail writes pending.
     - serious
     - The copier writes at most the last bytes of a match whose source is
       known (16 as built, see B2), ``valid_from`` moves past the rest, and a
       switch waits for the copier (at most 32 cycles in all).
     - in the RTL, 16 bytes
     - records, lane four-cycle assertion, lane bench
   * - R4
     - Tail words sent after the probability words take two macro writes
       each, so a restore needs 985 cycles plus pipeline, about 10 from the
       bound.
     - moderate
     - The DMA interleaves tail words with set words, never two in a row, and
       the restore is measured from the scheduler's command to ready.
     - in the RTL
     - workload (``restore_cycles``)
   * - R5
     - lc, lp and pb are not in the container and can change mid-stream,
       for example lc=4 at chunk 40.
     - moderate
     - The descriptor holds only enable and dictionary size. lc, lp and pb
       come from each chunk that sets properties, and the unsupported report
       gives the chunk's offset and the output position.
     - in the RTL
     - props
   * - R6
     - Sixteen store macros in two columns stand 672 um tall in a 392 um
       die.
     - serious
     - Four columns of four (336 um) as two facing pairs sharing a pin
       channel, in a west strip about 190 um wide.
     - in the top floorplan, placement not yet clean
     - top floorplan run with the floorplan check script
   * - R7
     - The macros alone draw 2.0 W/mm2, and scaling from a known grid puts the
       top's drop at 1.65 to 3.25% against its 2%.
     - serious
     - The top is fed at M9 from bumps at 30 um pitch per rail, with an M7 to
       M9 mesh.
     - open until the IR run
     - sign-off IR run at the top, with the bumps as sources
   * - R8
     - If the first synthesis gives 82,000 cells at four lanes and 62,000 at
       three, the sizing rule picks three, and the block retires 3 decisions
       a cycle against 4.
     - serious
     - The rule stands, and a partition above the sign-off fit goes lower.
       The throughput goal is stated at four lanes and restated with any
       other count. The first synthesis did choose three lanes (B1).
     - applied, three lanes
     - first synthesis record in runs/, with the count and ``LANES``
   * - R9
     - A corrupt chunk makes the decoder need byte 1,001 of a 1,000-byte
       chunk, which the feeder never asks for, and a distance before the
       stream's start asks for a history byte that never comes. The lane
       waits for ever.
     - serious
     - The feeder and the sequencer detect these cases and stop the stream
       with a data error, which frees its set.
     - in the RTL
     - corrupt
   * - R10
     - ``rst_n`` falls with a history request and an input request
       outstanding, and after release the block takes the old answers as new
       data.
     - serious
     - ``rst_n`` is the interface reset of the input, token and history
       ports, and the source and the copy unit reset with it.
     - in the RTL
     - reset
   * - R11
     - With 28 streams in progress and every slot full, a lane whose stream
       has no input cannot switch while ready streams wait.
     - moderate
     - The limit is stated, and a slot freed by a restore is held for the
       partition's next outgoing stream. Case 2 of the second review
       tightens this.
     - in the RTL
     - many, message model

Second review
=============

A second reading of the plan found six more cases, numbered as that review
numbers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 1
     - A stream stops with 32 requested bytes still in flight. The host
       restarts the same stream number, and the old bytes arrive first and
       are decoded as the new stream's chunk header.
     - serious
     - A stopped stream keeps its lane until every requested byte has arrived
       and been discarded, and reports its end only then.
     - in the RTL
     - slow (reuses stopped entries, but no stop in it has its answer still
       at the source); a scratch run with every answer held 400 cycles
       ended each stopped stream only after its last beat
   * - 2
     - Sixteen streams run, four new ones fill the spares, and eight
       switches spill eight more. At 28 streams no slot is free or held, so
       no lane can switch even beside a ready spare.
     - serious
     - A spare is filled, by a restore or with a new stream, only while a
       slot is held for that partition's outgoing stream. At most 24 streams
       are in progress at four lanes (20 at three), and the message model
       has five streams.
     - in the RTL
     - many, message model
   * - 3
     - ``ring_rst_n`` falls just before a ring clock edge. The request flop
       misses the reset while some data flops clear, and the core writes a
       half-cleared value.
     - serious
     - The synchronous resets come through two more flops, so they assert on
       a clock edge. Ready and valid outputs are gated by both synchronizer
       outputs.
     - in the RTL
     - reset (ring reset in each cycle of a ring transfer), sign-off's
       clock-domain check
   * - 4
     - A literal follows a 64-byte rep0 match from the tail. Its first address
       needs the match's last byte two cycles after the match ends, but the
       copier writes that byte last, after 16 or more port cycles.
     - serious
     - During the match's last decision the lane prefetches the two tail rows
       holding both candidate bytes, ahead of the copier, and selects them
       when the decision resolves. A byte outside those rows comes from the
       history port as a contended wait (B2).
     - in part (B2)
     - farmatch, lane four-cycle assertion, workload
       (``decision_interval_cycles``)
   * - 5
     - A chunk declares 10 bytes and ends with a 2-byte match after nine.
       None of the listed errors applies, so the block emits 11 bytes or
       cuts the match. Reserved control bytes and missing resets also pass.
     - serious
     - Data errors added for a match past the chunk's unpacked end, a
       reserved control byte, a missing dictionary or properties reset, a
       properties byte above 224 and a nonzero first coder byte.
     - in the RTL
     - corrupt
   * - 6
     - Two streams on one lane stop as unsupported before the host reads
       anything, and the second overwrites the first's resume point.
     - serious
     - A report queue of 16 entries with stream, status and 48-bit offset and
       position, read over the ring. While it is full, an ending stream keeps
       its set.
     - in the RTL
     - props; top unit bench (queue filled to 16 and held full at random)

Specification
=============

Writing the specification found these cases. Their rules are in the plan and
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - M1
     - The set's context port makes one access a cycle, so each tail word
       still takes two port cycles and an interleaved restore needs 985 set
       cycles.
     - moderate
     - The set writes the second half of a tail word into the tail macro in
       the cycle of the following set word.
     - in the RTL
     - workload (``restore_cycles``)
   * - M2
     - The store has one read port for all slots. Two restores at once need
       about 990 read cycles and miss the bound under load.
     - moderate
     - The scheduler runs one restore at a time.
     - in the RTL
     - workload, many
   * - M3
     - A lane switches with a history request outstanding, and the late
       answer reaches the new stream under the same tag.
     - serious
     - The lane waits for its history answers before a chunk boundary. The
       wait is not part of the 32-cycle switch.
     - in the RTL
     - slow, message model
   * - M4
     - The copy unit stalls, a spilled stream's last beat stays in the token
       merger, and the stream is restored in another partition whose beats
       overtake it.
     - serious
     - A stream is restored only after the merger holds no beat of the
       partition it left.
     - in the RTL
     - slow, message model
   * - M5
     - A double error in a stored row has no way to end its stream with the
       ECC status.
     - moderate
     - The DMA sends the state words last and sets bit 127 of state word A.
       The lane that takes the set ends the stream at once (B7, B8).
     - in the RTL
     - ecc
   * - M6
     - After reset the stream table's macro holds old entries, and a ring
       read in the first cycle returns them.
     - moderate
     - A valid flag per entry, cleared by reset, makes unwritten entries read
       idle.
     - in the RTL
     - reset (first access after reset)
   * - M7
     - The crossing wires take 468 of the 990 M6 tracks in the band over the
       west partitions, and spacing them a track apart leaves 54.
     - moderate
     - The partition's M6 power straps stay out of the band or are narrow
       there.
     - open until routing
     - partition floorplan run with the floorplan check script, top routing
   * - M8
     - A stream's data ends inside a chunk. The source cannot answer, and the
       lane waits for ever, where the reference model reports a data error.
     - moderate
     - None yet. The host enables only streams whose data reach the end byte.
     - open
     - not covered

This milestone
==============

Building and synthesizing the RTL found these cases. B2 and B3 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - B1
     - The first synthesis gave 93,919 cells per partition at four lanes and
       70,064 at three, because a lane takes about 16,400 cells against the
       12,000 estimated.
     - serious
     - The sizing rule chose three lanes and four sets per partition, 129
       macros in the block and at most 20 streams in progress. The
       throughput goal is restated as 2,850 decisions per 1,000 cycles. The
       four-lane goal of 3,800 cannot be met and stays open at sign-off.
     - applied
     - first synthesis record in runs/, workload
       (``decisions_per_kcycle``)
   * - B2
     - A rep0 match of 273 bytes from the tail is followed by a literal nine
       decisions later. A copier that writes 64 bytes is still writing the
       last partial row when the literal writes into it.
     - serious
     - The copier writes at most the last 16 bytes of a match whose source
       is known, so a longer match leaves 16 known tail bytes. A literal
       whose previous or match byte is not in the two prefetched rows waits
       on the history port, which counts as a contended wait. Second review
       case 4 is thus met only in part.
     - open
     - records, farmatch, lane bench
   * - B3
     - The D4 path from the range decoder through the compare into the set
       macros' address pins was 433 ps short before buffering at three
       lanes (fan-outs of 40 and 69 on the compare result).
     - serious
     - Buffering meets the period with 19 ps to spare in the synthesis
       estimate, and the first placement at three lanes showed 29 ps of
       slack before routing. Both are estimates on the abstract SRAM models.
     - open until routing
     - first synthesis record, partition placement run
   * - B4
     - At three lanes the scheduler's lane round robin still wrapped at four
       and could send a SWITCH to a lane that does not exist.
     - serious
     - The scheduler now pushes out the lane that has held its stream
       longest, chosen among ``LANES`` lanes, and the stream limit follows
       the sizes.
     - in the RTL
     - partition bench, bench of the top's units (a SWITCH to a missing
       lane fails them)
   * - B5
     - A switch after a mid-stream dictionary reset reloaded the stream's
       output position as the bytes since the reset, which gave wrong
       contexts and a lenient distance check.
     - serious
     - State word C at set row 243 pair 0 keeps the output bytes since the
       last dictionary reset, saturating. An image is 858 words and a store
       slot 494 rows.
     - in the RTL
     - lane bench (two vectors), chunks, records
   * - B6
     - ``BUSY_CYCLES`` counted the chunk's opening pass and the pass that
       finds its end, 5 cycles per chunk beyond four per decision.
     - moderate
     - Only passes that read a probability or decode a direct bit count.
       The busy count lags the decision count by one cycle, so a freeze in
       the middle of a decision can split its busy cycles.
     - in the RTL
     - lane bench (stall-free runs), basic, chunks, workload
   * - B7
     - A restored state word A with bit 127 set had no stop of its own in the
       lane.
     - moderate
     - The lane that loads such an A stops the stream at once with status 3
       and the offset and position of A, and takes no tail row and asks for
       no history.
     - in the RTL
     - lane bench, ecc
   * - B8
     - A double-bit error in row 493 (state word C) is found after row 492,
       whose state word A has already been formed.
     - moderate
     - The DMA reads row 493 after A's row and holds A until that read is
       back and its error counted.
     - in the RTL
     - ecc, which does not aim at row 493

Gate-level simulation and mutants
=================================

The scan shift and reset simulations and a first mutant run found these
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - G1
     - After any reset at minimum length, with the copy unit not ready,
       ``m_axis_tlast`` and ``m_axis_tuser`` stay X until the first beat,
       because the merger's output register has no reset. A partner that
       samples them without ``m_axis_tvalid`` sees X.
     - minor
     - Reset ``m_axis_tlast`` and ``m_axis_tuser`` in the token merger.
     - in the RTL
     - ``make reset-sim``, every run
   * - G2
     - With the ring never reset, ``rst_n`` alone leaves ``in_req_valid``,
       ``m_axis_tvalid`` and ``hist_req_valid`` at X in the netlist about
       20 ns after its release. The ring side's unknown request crosses
       through the node's synchronizer and becomes a register access of
       unknown address and data in the core. The RTL hides this because an
       unknown condition takes no branch there.
     - minor
     - The ring side of the node clears its request whenever it sees the
       core in reset, not only while it holds a packet. In every state
       reachable after a ring reset the request is already low there, so
       only the power-up state changes.
     - in the RTL
     - ``make reset-sim``, core sequence on both netlists
   * - G3
     - The mutant check reads the RTL through Yosys, which writes
       ``words[i][8*literal_count +: 8] <= literal_byte`` and the other
       variable part-select writes of the token formatter as part-selects
       with a negative start. Verilator reads such a part-select as zero
       where the standard gives the bits in range, so every literal after
       the first of a token word is lost and the basic run fails with no
       mutant on. The four-state simulator reads it correctly.
     - serious for the check
     - The byte lanes of those registers are written in a loop over the
       lanes with a compare of the index, proved equal to the frozen RTL,
       and the module is back in the mutant draw.
     - in the RTL
     - mutant check, run with no mutant; the formatter's equivalence proof

Post-freeze changes
===================

Three changes went in after the RTL freeze: band slices on the far links,
column registers in the context store and a copy queue in the window-tail
copier. A review of them, with only the requirements and the changed plan to
hand, found these cases. The copy queue was later taken back out of the
shipped RTL for its timing (runs/part_window_tail.rst), which leaves F1 with
nothing to apply to. The bench figures are from
``make sim`` and ``make test-units`` at seed 1 on the abstract SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - F1
     - The plan's window tail section still has the copier write at most
       the last 16 bytes of a kept match, while the RTL now queues literals
       and kept matches for a copier that runs behind the lane. The plan
       gives neither the queue's depth, nor what a full queue does, nor the
       drain at each chunk end that keeps a switch within 32 cycles.
     - serious
     - The window tail section describes the eight-entry copy queue, its
       emptying when full and the copier's drain at every chunk end (done
       on the copy queue's own commits, 252f504).
     - not applicable: the copy queue is not in the shipped RTL
       (``window_tail`` in signoff/pending)
     - records, lane bench (tail check after each drain), on the copy
       queue's commits
   * - F2
     - With the store's read at six cycles, four places for probability and
       state rows supply about 0.92 link words a cycle, so the restore is
       paced by the row buffer and the restore table no longer holds. The
       workload's longest restore took 967 cycles, 33 below the bound.
     - moderate
     - A fifth place (``WORD_DEPTH`` 5, pointers that wrap at 5) supplies
       about 1.15 words a cycle and the link sets the pace again: 881 cycles
       in the workload. The plan's restore section gives the derivation.
     - in the RTL
     - workload (``restore_cycles``), bench of the top's units (a restore
       on a link that never stalls within 874 cycles, 955 before the fix)
   * - F3
     - The column registers stand in the store pair channels, and the
       western channel, 24.2 um wide in the floorplan, is narrower than the
       25.2 to 32.3 um that the words along its columns need.
     - moderate
     - Columns 1 and 2 move 3.9 um east: the channels are 28.1 and 32.4 um,
       each column's registers by region in the half of the channel its
       pins face (plan, Store pair channels).
     - in the floorplan
     - top floorplan check and routing run
   * - F4
     - A far link's restore register in the gap passed the band slice's
       ready straight through. That ready comes back over the near
       partition's band, about 300 um, and drove the DMA's link count and
       head flops and the register's valid flop in the same cycle, against
       the rule that no ready crosses the die in the same cycle as the logic
       behind it.
     - moderate
     - Each far restore register is an ``lzd_link_slice``
       (``restore_slice_part1`` and ``restore_slice_part3``), so the ready
       reaches only that slice's flags and clock gates. No cycle is added,
       and each far link gains 151 skid flops in the gap.
     - in the RTL
     - every bench run; the ready's reach was read once from the top's
       synthesized netlist, and its timing waits for a layout
   * - F5
     - As ``rst_n`` asserts, a far partition refuses at once while the
       top's synchronous resets run two more edges. The band slice's skid
       entry takes one message, and the pass-through register loads the
       next and offers it to the full slice, which loses it. The far-link
       assertion is disabled as ``rst_n`` asserts, so it does not fire, and
       the reset then clears the lost message.
     - minor
     - The gap's slice of F4 holds the refused message. The assertion now
       checks that a refused far message stays in the gap's slice unchanged.
     - in the RTL
     - reset (four core resets inside a restore to ``u_part1``)
   * - F6
     - A stream ends on ``u_part0`` while its final beat waits in
       ``u_slice_part0_tok``, because the copy unit holds ``m_axis_tready``
       low. The host pops the report and enables the stream again, the
       scheduler starts it on another partition, and the new stream's first
       beat can leave before the old final beat.
     - moderate
     - The scheduler keeps an ended stream number out of its waiting pick
       until the drained flag of the partition where it ended has been seen
       set after its END.
     - in the RTL
     - restart, bench of the top's units (restart of ended streams); both
       fail before the fix

Closure changes
===============

Commit 235b683 put registers on the context DMA's longest paths. Each word
the restore engine emits waits a cycle in an emit register before it enters
its link's queue, which now has three entries. Each spill queue hands a
control message to an event register and a completed row to a row stage, and
the store write arbiter picks among the four stages. A review with the
requirements, the plan and the interface specification worked the cases
below. Cases marked "run" were built in the bench of the top's units, where a
second DMA and store with a reset of their own take commands, readies and
resets placed by cycle (the DMA on its own). Each of its checks was seen to
fail once, on one of 19 faults planted one at a time in a scratch copy of the
DMA or, where no such fault reached it first, on a bad bound or scenario in a
scratch copy of the bench. Cases marked
"read" were followed in the RTL only. Figures are from ``make test-units``
and ``make sim`` at seed 1 on the RTL of 235b683 and the abstract SRAM
models, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 10 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - Run. The plan's restore table still gave two cycles from the command
       to HEAD on the link and three for READY back, and put the whole rise
       from 881 to 883 cycles in the workload on the emit register. The emit
       register adds one cycle before HEAD and the event register one to
       READY. From the HEAD command to READY the unit bench reads 873 cycles
       at 1605a08 and 875 at 235b683, while the partition's view, HEAD to
       final word, stays at 869.
     - minor
     - The table gives 3 and 4 (5) cycles, about 875 (877) in all, and the
       restore paragraph names both registers (7d3f4a5).
     - in the plan
     - workload (``restore_cycles``), bench of the top's units
   * - C2
     - Run. The partition drops ``restore_ready`` for 1, 2 and 40 cycles
       while HEAD, the first DATA, word 400 and the final word wait at the
       link's head, and in one restore for 1 to 3 cycles at 81 places and
       for 40 cycles at word 500. No
       case found: no word is lost, repeated or reordered, the queue never
       holds more than three, and no restore takes longer than the free one
       by more than its own low cycles. The link is never idle between the
       first and the final word, except that state word A waits about three
       cycles for the read of row 493 on every restore, as before the change.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own); the queue's assertion
       and the stalling scheduler run
   * - C3
     - Run. A HEAD held behind a running restore is taken in the cycle its
       final word stands in the emit register when it names another
       partition, and one cycle later when it names the same one. A NEW or
       SWITCH to the partition whose final word stands there is refused for
       that cycle. Without that refusal both push into the link in one cycle
       and the final word is lost (planted). The scheduler never offers such a
       command, since the spare stays preparing until READY (read), so only
       the DMA's own rule is at stake.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own)
   * - C4
     - Run for the DMA, read for the scheduler. ``restored_valid`` rises in
       the cycle the final word enters the link's queue, which on a free link
       is the cycle it reaches the head, and earlier when the link stalls. The
       scheduler then marks the slot held or free and may send the next HEAD.
       Every read of the slot is back before state word A leaves the engine,
       READY cannot arrive before the final word has crossed the link, and no
       NEW or SWITCH goes to the partition until READY, so the earlier pulse
       under a stall is safe.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own, with a HEAD to another
       partition running while a final word waits 60 cycles)
   * - C5
     - Run. Data behind a message waits until the scheduler takes the
       message, so no row of a spill is written before its SWITCHED is taken,
       whether the scheduler takes it at once or after up to 40 cycles. A
       message behind data passes into its event
       register while the last row may still wait in its stage, so the
       scheduler can take an END before that row is written and before
       ``spilled_valid``. Read: only END can follow image data on a link,
       since READY and SWITCHED need the spare emptied by ``spilled_valid``
       first, and END concerns another lane's stream. Before the change the
       same END could already be taken two cycles ahead of
       ``spilled_valid``.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own, END right before a
       SWITCHED and right after two final words)
   * - C6
     - Run. A lone spill must pass a word a cycle, tail rows included, and a
       tail row and a row of set words often complete in consecutive cycles.
       The row stage loads in the cycle its previous row is written, so the
       856 words
       behind the SWITCHED pass in 856 cycles and ``spilled_valid`` follows
       the final word by 5 cycles. A stage that loaded only when empty
       (planted) took 986 cycles, and every other test of the unit bench and
       all 13 bench runs passed with it.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own)
   * - C7
     - Run. Four spills at once keep rows waiting in their stages (6,415
       stage-cycles). Every row is written once with its data, each link's
       ``spilled_valid`` comes after all 494 rows of its slot, and the four
       images take 2,034 cycles for 1,976 rows.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own)
   * - C8
     - Run. Resets of one, two and three cycles hit a restore whose link
       queue is full and engine held, a final word in the emit register, and
       four spills with rows in their stages and a SWITCHED held. Every port
       is idle from the first cycle after, and a spill and a restore then run
       correctly. A stage valid or emit register valid left out of the reset
       (planted) writes a stale row or pulses ``restored_valid``.
     - none
     - none needed
     - no change
     - bench of the top's units (the DMA on its own); reset run
   * - C9
     - Run in synthesis only (``make synth-top``). All 7,047 registers of
       the DMA are kept and mapped to DFFHQNx cells without an asynchronous
       reset, so the scan swap takes each of them. Synthesis warns that a
       read of the three-entry link queues at head index 3 gives any value in
       the netlist. The head wraps at 2, so the index is never reached, as
       with the row buffer's warning at five entries.
     - none
     - none needed
     - in part: on the top of c9cdfbe, equivalence passes and scan shift
       passes through every chain; the four-state reset run is C10
     - synthesis of the top (register record), ``make equiv``,
       ``make scan-sim-top``
   * - C10
     - Run on the routed top of c9cdfbe (``make reset-sim``). After ``rst_n``
       alone, with the ring never reset, ``in_req_valid``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` and ``hist_req_valid`` went
       unknown. The event register cleared on the scheduler's ready, which
       is unknown after a core reset alone; as its clock gate's enable, that
       ready left the register unknown, and the unknown reached the
       scheduler's commands. The RTL run passed, since an unknown condition
       takes no branch there.
     - serious
     - The event register clears only while it holds a message.
     - in the RTL (7f93c02)
     - ``make reset-sim`` on the synthesized top of 7f93c02 (core, ring and
       both pass); fails on the routed top of c9cdfbe
