========================
Kholat-LZD design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case worked
through the plan. The fixes are in the plan as it now stands, and each names
the bench run, model or flow run that covers it. Bench runs are those listed
in the plan's verification section. The Murphi models are the message model
and the cycle model of the scheduler's table pipeline.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A literal after a far match (distance 40,000) needs the byte before it
       for its lc context, which the tail does not hold, and only the match
       byte was fetched.
     - serious
     - A literal takes the previous byte and the match byte from the tail
       when known there, otherwise from the history port. After a match the
       lane asks for both at once, two requests outstanding per lane.
     - farmatch
   * - R2
     - A match token waits in a partly filled beat while the next literal
       waits for a history byte that the copy unit can give only after that
       token. Nothing moves, and the same beat blocks the stream's restore.
     - serious
     - The formatter flushes a partial beat before its lane waits on history
       and at every chunk boundary, and the merger forwards it at once.
     - farmatch (history byte inside the last match), message model
   * - R3
     - Repeated rep0 matches of 273 bytes at distance 1,000 decode in 56
       cycles each but take about 70 tail port cycles to copy. The copier
       falls behind and a switch leaves tail writes pending.
     - serious
     - The copier writes at most the last 64 bytes of a match whose source
       is known, ``valid_from`` moves past the rest, and a switch waits for
       the copier (at most 32 cycles in all).
     - records, lane four-cycle assertion
   * - R4
     - Tail words sent after the probability words take two macro writes
       each, so a restore needs 985 cycles plus pipeline, about 10 from the
       bound.
     - moderate
     - The DMA interleaves tail words with set words, never two in a row, and
       the restore is measured from the scheduler's command to ready.
     - workload (``restore_cycles``)
   * - R5
     - lc, lp and pb are not in the container and can change mid-stream,
       for example lc=4 at chunk 40.
     - moderate
     - The descriptor holds only enable and dictionary size. lc, lp and pb
       come from each chunk that sets properties, and the unsupported report
       gives the chunk's offset and the output position.
     - props, unsupported
   * - R6
     - Sixteen store macros in two columns stand 672 um tall in a 392 um
       die.
     - serious
     - Four columns of four (336 um) as two facing pairs sharing a pin
       channel, in a west strip about 190 um wide.
     - top floorplan run with the floorplan check script
   * - R7
     - The macros alone draw 2.0 W/mm2, and scaling from a known grid puts the
       top's drop at 1.65 to 3.25% against its 2%.
     - serious
     - The top is fed at M9 from bumps at 30 um pitch per rail, with an M7 to
       M9 mesh.
     - sign-off IR run at the top, with the bumps as sources
   * - R8
     - If the first synthesis gives 82,000 cells at four lanes and 62,000 at
       three, the sizing rule picks three, and the block retires 3 decisions
       a cycle against 4.
     - serious
     - The rule stands, and a partition above the sign-off fit goes lower.
       The throughput goal is stated at four lanes and restated with any
       other count.
     - first synthesis record in runs/, with the count and ``LANES``
   * - R9
     - A corrupt chunk makes the decoder need byte 1,001 of a 1,000-byte
       chunk, which the feeder never asks for, and a distance before the
       stream's start asks for a history byte that never comes. The lane
       waits for ever.
     - serious
     - The feeder and the sequencer detect these cases and stop the stream
       with a data error, which frees its set.
     - corrupt
   * - R10
     - ``rst_n`` falls with a history request and an input request
       outstanding, and after release the block takes the old answers as new
       data.
     - serious
     - ``rst_n`` is the interface reset of the input, token and history
       ports, and the source and the copy unit reset with it.
     - resets
   * - R11
     - With 28 streams in progress and every slot full, a lane whose stream
       has no input cannot switch while ready streams wait.
     - moderate
     - The limit is stated, and a slot freed by a restore is held for the
       partition's next outgoing stream. Case S2 below tightens this.
     - many, message model

Second review
=============

A second reading of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stream stops with 32 requested bytes still in flight. The host
       restarts the same stream number, and the old bytes arrive first and
       are decoded as the new stream's chunk header.
     - serious
     - A stopped stream keeps its lane until every requested byte has arrived
       and been discarded, and reports its end only then.
     - slowsrc
   * - S2
     - Sixteen streams run, four new ones fill the spares, and eight
       switches spill eight more. At 28 streams no slot is free or held, so
       no lane can switch even beside a ready spare.
     - serious
     - A spare is filled, by a restore or with a new stream, only while a
       slot is held for that partition's outgoing stream. At most 24 streams
       are in progress, and the message model has five streams.
     - many, message model
   * - S3
     - ``ring_rst_n`` falls just before a ring clock edge. The request flop
       misses the reset while some data flops clear, and the core writes a
       half-cleared value.
     - serious
     - The synchronous resets come through two more flops, so they assert on
       a clock edge. Ready and valid outputs are gated by both synchronizer
       outputs.
     - resets (ring reset in each cycle of a ring transfer), sign-off's
       clock-domain check
   * - S4
     - A literal follows a 64-byte rep0 match from the tail. Its first address
       needs the match's last byte two cycles after the match ends, but the
       copier writes that byte last, after 16 or more port cycles.
     - serious
     - During the match's last decision the lane prefetches the tail words
       holding both candidate bytes, ahead of the copier, and selects them
       when the decision resolves.
     - farmatch, lane four-cycle assertion, workload
       (``decision_interval_cycles``)
   * - S5
     - A chunk declares 10 bytes and ends with a 2-byte match after nine.
       None of the listed errors applies, so the block emits 11 bytes or
       cuts the match. Reserved control bytes and missing resets also pass.
     - serious
     - Data errors added for a match past the chunk's unpacked end, a
       reserved control byte, a missing dictionary or properties reset, a
       properties byte above 224 and a nonzero first coder byte.
     - corrupt
   * - S6
     - Two streams on one lane stop as unsupported before the host reads
       anything, and the second overwrites the first's resume point.
     - serious
     - A report queue of 16 entries with stream, status and 48-bit offset and
       position, read over the ring. While it is full, an ending stream keeps
       its set.
     - unsupported, many (queue filled)

This milestone
==============

Writing the specification found these cases. Their rules are in the plan and
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The set's context port makes one access a cycle, so each tail word
       still takes two port cycles and an interleaved restore needs 985 set
       cycles.
     - moderate
     - The set writes the second half of a tail word into the tail macro in
       the cycle of the following set word.
     - workload (``restore_cycles``)
   * - M2
     - The store has one read port for all slots. Two restores at once need
       about 990 read cycles and miss the bound under load.
     - moderate
     - The scheduler runs one restore at a time.
     - workload, many
   * - M3
     - A lane switches with a history request outstanding, and the late
       answer reaches the new stream under the same tag.
     - serious
     - The lane waits for its history answers before a chunk boundary. The
       wait is not part of the 32-cycle switch.
     - slowsrc, message model
   * - M4
     - The copy unit stalls, a spilled stream's last beat stays in the token
       merger, and the stream is restored in another partition whose beats
       overtake it.
     - serious
     - A stream is restored only after the merger holds no beat of the
       partition it left.
     - slowsrc, message model
   * - M5
     - A double error in a stored row has no way to end its stream with the
       ECC status.
     - moderate
     - The DMA sends the state words last and sets bit 127 of state word A.
       The lane that takes the set ends the stream at once.
     - ecc
   * - M6
     - After reset the stream table's macro holds old entries, and a ring
       read in the first cycle returns them.
     - moderate
     - A valid flag per entry, cleared by reset, makes unwritten entries read
       idle.
     - resets (first access after reset)
   * - M7
     - The crossing wires take 468 of the 990 M6 tracks in the band over the
       west partitions, and spacing them a track apart leaves 54.
     - moderate
     - The partition's M6 power straps stay out of the band or are narrow
       there.
     - partition floorplan run with the floorplan check script, top routing
   * - M8
     - A stream's data ends inside a chunk. The source cannot answer, and the
       lane waits for ever, where the reference model reports a data error.
     - moderate
     - None yet. The host enables only streams whose data reach the end byte.
     - not covered
