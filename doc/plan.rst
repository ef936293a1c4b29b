======================
Kholat-LZD design plan
======================

Kholat-LZD is the LZMA range-decoder context engine of the archival storage
accelerator, which carries two of these blocks. It decodes the LZMA2 chunk
data of up to 64 xz streams at once and sends literal and match tokens to the
LZ copy unit, which keeps the dictionaries and writes the output. The host
parses the xz container and programs each stream's descriptor (enable and
dictionary size) over the register ring. We close the block on ASAP7 at
1.05 GHz with the 256x128 SRAM withdrawn.

The block has two hardened levels. The top, ``lzd_top``, holds the stream
scheduler, the context store and its DMA, the input distributor, the token
merger and the history arbiter. It places four copies of the decode
partition, ``lzd_part``, each with three lanes and four probability sets.

The ports, messages and registers are specified in the interface
specification, the arrays in the memory map, and what the neighbouring units
must do in the integration notes. This document gives the design and its
budgets.

Sizes
=====

``LANES`` is the sizing parameter. It was planned at 4 and is accepted from 2
to 4. We set it once, after the first synthesis, to the value whose partition
comes nearest 65,000 cells, and lower if a partition exceeds what sign-off
can take in one level (about 110,000 synthesized cells on ASAP7). The
throughput goal is stated at four lanes and restated with any other count.

The first synthesis gave 93,919 cells per partition at four lanes and 70,064
at three (runs record, first synthesis), so we set ``LANES`` to 3. Two lanes
would give about 46,000. The sizes below are derived for three lanes, with
the planned four-lane figures beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Item
     - Planned, 4 lanes
     - Built, 3 lanes
     - Derivation
   * - Lanes per partition
     - 4
     - 3
     - ``LANES``
   * - Probability sets per partition
     - 5
     - 4
     - ``LANES`` + 1, one spare
   * - 256x64 macros per partition
     - 35
     - 28
     - 7 per set (three pairs and one window tail)
   * - 256x256 macros at the top
     - 16
     - 16
     - 8 store slots of 2
   * - 64x64 two-port macros at the top
     - 1
     - 1
     - stream table
   * - Cells per partition
     - 65,000
     - about 71,500 at synthesis
     - ceiling 130,000, sign-off fit about 110,000
   * - Cells of the top's own logic
     - 30,000
     - 30,000 (estimate)
     - ceiling 60,000
   * - Whole block, macros
     - 157
     - 129
     - 4 x (7 x ``SETS``) + 16 + 1
   * - Streams in progress
     - 24
     - 20
     - 4 x ``SETS`` sets + 8 store slots - 4 held slots

.. list-table:: Cell estimate by unit before the first synthesis (four lanes)
   :header-rows: 1
   :widths: 45 20 35

   * - Unit
     - Cells
     - Main content
   * - Lane (x4)
     - 12,000
     - multiplier, 64-bit coder state, four rep distances, 48-byte feeder
       FIFO, token beat, tail copier, 48-bit positions
   * - Set logic (x5)
     - 1,500
     - word register, slot merge, bypass, initialization, meta register
   * - Crossbar
     - 5,500
     - about 250 bits from lanes to sets and 240 from sets to lanes
   * - Context engine, ring node and counters
     - 4,000
     - two 152-bit link registers, nine 32-bit counters
   * - Partition
     - 65,000
     -
   * - Scheduler and report queue
     - 9,500
     - table pipeline, held slots, 16 x 104-bit queue
   * - Context DMA and store logic
     - 11,000
     - link registers for four partitions, 256-bit SEC-DED encoder and
       corrector
   * - Input distributor, token merger, history arbiter, ring node
     - 7,500
     - per-partition holding registers, 64 stream owners
   * - Top's own logic
     - 28,000
     -

At synthesis a lane came to about 16,400 cells (formatter 6,200, sequencer
4,400, feeder 2,300, range decoder 1,400, lane control 1,300) against the
12,000 estimated, which is why four lanes alone exceed 65,000 cells. The
partition at three lanes has 71,532 cells and 12,022 registers.

A stream is in progress from the moment the scheduler prepares it in a spare
until it ends. The limit follows from the held-slot rule in `Stream
switching`_.

Decode partition
================

Each lane is a four-cycle loop around one probability read. Without
contention a lane retires one binary decision every four cycles, so the
twelve lanes of the block retire at most three decisions a cycle (four with
the sixteen lanes planned).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - D1
     - The set's macros read the row registered at the clock edge. The set
       selects the pair and the 11-bit slot, applies the read-after-write
       bypass, and the crossbar returns the probability to the lane, which
       registers it.
   * - D2
     - Partial products of (range >> 11) x probability, reduced in
       carry-save form.
   * - D3
     - The final add gives the 32-bit bound. Both next addresses (for
       decision 0 and decision 1) are formed as row, pair and slot.
   * - D4
     - Code is compared with the bound. The result selects the next address,
       which goes through the crossbar to the macro pins, and the adapted
       probability is computed (shift-by-5 adaptation).

Range and code update and normalization finish in D4 and the following D1,
because the next multiply needs them only in D2. Direct bits use the same
four-cycle slot without a read. The lane writes the adapted probability back
one or two cycles after the read, in a cycle in which it does not read. Both
candidate addresses are formed in D1 to D3, with a constant multiply in place
of the division by 33 that the probability-to-word mapping needs, so D4 only
selects one (see the memory map).

Units
-----

Every unit is one module in one file.

- ``lzd_lane`` holds the four lane units below and the lane's control.
- ``lzd_feeder`` requests compressed bytes through the top, keeps them in a
  small FIFO, parses the LZMA2 chunk headers and never requests past the end
  of the current chunk.
- ``lzd_range_dec`` holds range and code, the bound multiply, compare,
  adaptation, normalization, direct bits and the coder's initialization at
  each LZMA chunk.
- ``lzd_seq`` walks the literal, matched-literal, length and distance trees,
  keeps the LZMA state and rotates the four rep distances.
- ``lzd_tok_fmt`` packs tokens into beats, writes every output byte into the
  set's window tail, runs the tail copier and issues history requests.
- ``lzd_set`` is one probability set with its word register, write-back,
  bypass, initialization engine, meta register and context-engine port.
- ``lzd_xbar`` is the lane-to-set crossbar with a set pointer per lane and the
  spare pointer.
- ``lzd_ctx_engine`` fills the spare from the restore link, spills it onto
  the spill link, initializes it for a new stream and sends the partition's
  messages to the top.
- ``lzd_ring_node`` and ``lzd_part_regs`` are the partition's ring stop and
  its registers, with the crossing into ``clk``.

Loop timing
-----------

We budget each lane cycle against the 0.952 ns period less the 3% setup
uncertainty (28.6 ps), which leaves 923 ps. The macros have a typical view
only and carry a 10% derate at sign-off, so their 218 ps clock-to-output
counts as 240 ps and their 50 ps setup as 55 ps. For the lane's flops we take
110 ps clock-to-output and 25 ps setup, read from the kit's slow RVT tables at
40 ps clock slew and light load (estimates until the first placement).

.. list-table::
   :header-rows: 1
   :widths: 8 32 25 15 20

   * - Cycle
     - Path
     - Fixed cost (ps)
     - Left (ps)
     - Left after 5% OCV (ps)
   * - D1
     - macro clock to lane register
     - 240 + 25
     - 658
     - 627
   * - D2
     - lane register to lane register
     - 110 + 25
     - 788
     - 750
   * - D3
     - lane register to lane register
     - 110 + 25
     - 788
     - 750
   * - D4
     - lane register to macro address pins
     - 110 + 55
     - 758
     - 722

D1 and D4 carry the long wires between the set macros on the partition's
flanks and the lanes in its middle band, about 100 um each way. D1 spends its
time on the pair select, the 11-to-1 slot select, the bypass multiplexer and
the crossbar's 4-to-1 set select (5-to-1 as planned). D4 spends it on the 32-bit compare, the address select,
the crossbar and the set's own address multiplexer, which takes the lane's
address last because it arrives last. D2 and D3 hold the 21 x 11-bit multiply
and have the most slack. These two paths set the lane's placement, and we
check them at the first placement with scan, clock gates, OCV and uncertainty
in.

At the first synthesis the worst path at both lane counts ran from the range
decoder through the D4 compare into the set macros' address pins. At three
lanes it was 433 ps short before buffering, because the compare result drives
fan-outs of 40 and 69 and ends on six macro pins. The estimate after
buffering meets the period with 19 ps to spare. These figures rest on the
abstract macro models and are estimates until the first placement.

Probability sets and crossbar
-----------------------------

A set holds one stream's 7,990 probabilities, eleven 11-bit probabilities per
128-bit word, in three pairs of 256x64 macros. All six macros are read at one
row and the pair is selected after the read, so the set reads in one cycle as
the 256x128 macro did. A write enables only the pair it writes. Each set also
holds three state words, a meta register (live, stream, dictionary size) and the
stream's 2 KB window tail in a seventh 256x64 macro. The layout is in the
memory map.

The set keeps the last word the lane read in a word register. A slot write
merges the adapted probability into that register and writes all 128 bits, so
no read is added for a write. A read of a word whose write is still pending
returns the merged word.

The crossbar holds one set pointer per lane and the spare pointer. After
reset lane ``i`` has set ``i``, the spare is set 3 (set ``LANES``) and every
set is empty. A
swap exchanges a lane's pointer with the spare pointer in one cycle. The
context engine reaches only the spare.

A chunk that resets state rewrites every probability word of its set to
1024, three pairs per cycle, in 243 cycles, and the lane waits. The state
words are not touched by that rewrite. Before the stream's first output byte
the set still holds NEW's initial values, so the lane skips the rewrite there.

Window tail and history
-----------------------

The window tail is a 2,048-byte circular buffer of the stream's output,
written eight bytes at a time through one single-port macro without a write
mask. Every write is a whole row. At a switch the lane first reads the row of
its position and writes back its own bytes below the position with the
tail's bytes above it, so the tail always holds the last 2,048 bytes. The
bytes from ``valid_from`` up to the current position are known, and state
word A records how many there are, at most 2,047. A full tail therefore
comes back from a restore one byte short, until the next byte is written.

- Literals are always written.
- Of a match whose source lies wholly in the known region, at most 2,048
  bytes back, the tail copier writes at most the last 16 bytes, and
  ``valid_from`` moves past the bytes it skipped. A longer match therefore
  leaves 16 known bytes in the tail.
- Any other match is not copied. It moves ``valid_from`` to the match's end,
  but the known bytes before the row in which it starts stay in reach. A
  later match of up to 16 bytes whose source lies wholly among them, at
  least 16 bytes before that row, is copied, and the prefetch below reads
  them too. The lane keeps one such group, and at the next match that is not
  copied it keeps the larger of the old group and the bytes since.
- A match never meets a running copy. Its last decision waits in D3 until
  the copier has finished, because a match left uncopied makes every later
  match that copies from its bytes uncopied too, and the tail does not
  recover. A short rep goes on at once while the copier still runs, since it
  repeats the running copy's distance and lengthens that copy by its byte.

So outside the bytes of a match longer than 16, and of a match whose source
lies more than 2,048 bytes back or among such bytes, every byte within 2,048
of the position is in the tail. The D3 wait counts as a token stall.

The plan allowed 64 copied bytes. We write 16 because the copier must finish
before the earliest literal that can follow the match, nine decisions later,
so that its last partial row reaches the row register before the literal
writes into it.

A literal needs the previous byte for its lc context and, after a match, the
match byte. Each comes from the tail when it is known there and otherwise from
the history port. After a far match the lane asks for both at once, so a lane
has at most two history requests outstanding.

With lc 0 the loop does not wait for the previous byte, so the next match can
come while the fetch for the last one still waits on the history port. Its
request is then held until that fetch ends, and the older fetch's late answers
are dropped, because the sequencer has moved past those bytes.

The literal that follows a match needs its bytes two cycles after the match's
last decision, when D3 of the following ``is_match`` decision forms the
literal's first address. The copier cannot deliver them by then, because the
match length or distance is known only at that last decision. So the lane
prefetches:

- During the last decision of a match, the lane reads from the tail the words
  that hold the previous byte and the match byte for both outcomes of that
  decision. For the length of a rep match and for distance slots below 6 the
  outcomes differ by one, so without overlap the candidates lie within three
  bytes, in at most two tail rows. For slots 6 to 13 the last decision is the
  top bit of the reverse-coded distance bits, and for slots 14 and up the top
  align bit, so the two distances differ by 2 to 16 and a candidate byte can
  lie outside the two rows read.
- These reads take priority over the tail copier, which waits.
- Where the match overlaps its own output (distance below length), a byte at
  position ``q`` of the match equals the byte at ``q`` less a whole number of
  distances that falls before the match start, and the lane reads that one.
- When the decision resolves, the lane selects the two bytes from the
  prefetched words.

Where the literal's previous byte or match byte is not in the two
prefetched rows, the lane fetches it after the decision. The fetch waits
until the copier has finished and then reads the tail when the byte is known
there. A byte that the tail does not hold is asked of the history port. Both
waits count as contended waits, outside the four-cycle loop.

Before its lane waits on the history port and at every chunk boundary, the
token formatter sends its partly filled beat, and the token mergers forward
a partial beat at once. Without this the copy unit can wait for a token that
sits behind the history request it must answer.

Stream switching
================

A stream switch happens only at a chunk boundary, before the lane asks for the
next control byte, even when that byte would end the stream. By then the lane
has no input request outstanding, because the feeder never asks past the
chunk, and it has waited for any history response.

#. The tail copier drains and the token formatter sends its partial beat.
   The lane waits until its token output is empty and every beat of the
   outgoing stream has been taken on the partition's token port.
#. The lane writes state words A, B and C into its set.
#. The crossbar swaps the lane's pointer with the spare pointer.
#. The lane loads A, B and C from its new set and resumes.

This takes at most 32 cycles from the boundary, waits on the token port
aside (the lane bench's longest switch is 16). An idle lane swaps at once.
The old set becomes the spare and is spilled if it holds a stream. Without
the drain of step 1 a stream's tokens can leave out of order across the move.

A SWITCH to a busy lane waits for that lane's chunk boundary, which is far
off while the lane waits on an input answer that the source holds. Until the
lane begins its switch, at its boundary or once it is idle, a lane of the
partition that becomes idle takes the spare in its place. The context engine
moves the switch request to that lane, which swaps at once, and sends
SWITCHED naming it with ``spill_data[0]`` at 0, after its END. The lane named
by the SWITCH goes on with its stream. The engine decides from the lanes'
registered states, and a lane takes its request only in the idle and boundary
states, so a request is never moved in the cycle that its lane takes it.

- Of several idle lanes, the lowest-numbered takes the spare.
- A named lane that reaches its boundary in the cycle that another lane goes
  idle keeps the SWITCH.
- A named lane that is ending its stream gives the spare to an idle lane, and
  takes it itself only if it goes idle first.

The resumed lane fetches the previous byte and the match byte of its restore
point, from its tail or the history port, while it reads the next chunk
header. A chunk that resets the dictionary waits for that fetch to end,
because a byte taken after the reset would replace the previous byte of 0.

Scheduling rules
----------------

The scheduler runs the stream table and decides which stream goes where.
"Held" below means that a store slot is kept for a partition's next outgoing
stream. A partition holds at most one slot.

- The scheduler sends NEW or HEAD to a partition only while its spare is
  empty and a slot is held for that partition. If the partition holds none,
  the scheduler takes a free slot for a NEW and holds it when it sends the
  message.
- The spare counts as empty after reset, after SWITCHED with
  ``spill_data[0]`` at 0, and once the final spill DATA has arrived. A SWITCH
  goes to a partition only after READY for the prepared stream.
- A slot read out by a restore becomes the partition's held slot when the
  DMA sends the final DATA of the restore, or free if the partition already
  holds one. Until then the slot owns the stream.
- A SWITCH to a lane that the scheduler holds as busy reserves the held slot
  for the outgoing stream, or a free slot if there is none. A SWITCH to an
  idle lane (its END received) reserves nothing. If SWITCHED then reports an
  empty set, the reserved slot returns to held or free as it was. SWITCHED
  may then name another lane of the partition, one that the scheduler holds
  idle. That lane takes the spare's stream, and the lane named by the SWITCH
  keeps its own.
- The spill is written into the reserved slot, and the scheduler marks the
  stream as stored only when the final spill DATA arrives.
- Streams in progress, in a set, a slot or a message on a link, never exceed
  ``PARTS`` x ``SETS`` + 8 slots - ``PARTS`` held slots, 20 at three lanes.
- A ready spare goes to an idle lane of its partition at once, and so does a
  spare bound to a SWITCH whose lane has not begun its switch. Otherwise it
  waits for a lane to end, and it pushes out a busy stream only in the cases
  of the switch policy below, always the one that has held its lane longest
  among the lanes with no input answer outstanding. The source may hold an
  answer for as long as it likes, which delays only the push-out of the lane
  that waits on it.
- An empty spare takes a waiting stream before a stored one, unless a stored
  stream has waited past its age limit. Waiting streams are taken round robin
  by stream number, starting after the last one taken.
- The scheduler runs one restore at a time. Each restore then has the store's
  read port to itself and meets its bound under load, unless a full report
  queue holds back its READY. The next restore is commanded once the DMA has
  sent the final DATA, often before the last one's READY, so the scheduler
  keeps a restore timer for each partition, from its HEAD command to its
  READY, and ``RESTORE_MAX_CYCLES`` takes the longest of them.
- A stream is restored only after its spill has ended and neither the token
  merger nor a band slice holds a beat from the partition it left.
- A stream number that has ended starts again only once the drained flag of
  the partition where it ended has been seen set since its END. Its final
  beat may still wait in a band slice or the merger while the copy unit
  holds ``m_axis_tready`` low, and the new stream's first beat could
  otherwise overtake it from another partition.

Because every filled spare has a held slot, the switch it serves can always
spill, and the enabled streams beyond the limit wait unstarted. Without the
held slot, all sets and slots fill with no slot held (28 streams at four
lanes) and no lane can switch until a stream ends. The message model finds
that deadlock at once and passes with these rules.

A push-out binds its partition's spare for the rest of the outgoing stream's
chunk and then leaves the partition without a ready spare for the spill of
858 words and the refill (about 260 cycles for a new stream and 890 for a
restore). In the workload that took 4,500 cycles at the median and up to
8,000. A lane of the partition that ends before the outgoing lane's boundary
takes the bound spare, but one that ends during the spill or the refill stays
idle until the spare is ready again. When every ready
spare pushed out a stream at once, the workload lost 6.7% of its lane cycles
to such idle lanes. The scheduler therefore pushes out a stream only in the
cases below. Ages count ticks of 1,024 cycles, so an age of n ticks is
between n - 1 and n times 1,024 cycles.

.. list-table:: Switch policy
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Rule
     - Purpose
   * - Admission
     - A ready spare pushes out the lane that has held its stream longest,
       once that lane has held it 3 ticks, while a stream waits unstarted and
       the limit has room for it after the push-outs under way. No spare may
       be empty, ready beside an idle lane or switching into one, because the
       stream that ended there claims the room first.
     - Starts waiting streams up to the limit, which fills the store.
   * - Long slice
     - A ready spare pushes out a lane that has held its stream 63 ticks.
     - Bounds the wait of a ready stream when no lane ends.
   * - Stored age
     - A stored stream whose spill began 16 ticks ago takes the next empty
       spare before any waiting stream.
     - Bounds the wait of a stored stream while new streams start.

At the limit with every lane busy, a stream's end is therefore the usual time
to switch. The ready spare goes to the idle lane at once and, while streams
wait, is refilled with a new stream about 260 cycles later. A new stream's set is also ready for its
first chunk, so the lane skips the rewrite of that chunk's state reset. These
rules decide only when a switch is sent, and the message model, whose
scheduler may send one whenever the messages allow, covers every such choice.

Restore and spill
=================

A restore moves 858 link words into the spare: 727 probability words, three
state words and 128 tail words. The DMA sends HEAD, then the words with the
state words last in the order A, B and C, and ``restore_last`` on the final
one. It may send the scheduler's SWITCH between them. Each 128-bit tail word
takes two writes to the 64-bit tail macro. The DMA therefore interleaves tail
words with set words and never sends two tail words in consecutive cycles.
The set writes the second half of a tail word into the tail macro in the
cycle of the following set word, which goes to the pair macros, so the link
runs at one word per cycle.

For a NEW the context engine writes the spare's meta register (live and
stream) at once, initializes the set, clears the 256 tail rows alongside and
sends READY. The tail is cleared so that a later spill carries no unknown
bits into the store's check bits. For a HEAD it records
the stream but keeps the live bit at 0 until it has written the final DATA,
and then sets the meta register and sends READY. A partly restored spare
belongs to its store slot.

After a swap the context engine sends SWITCHED with ``spill_data[0]`` equal to
the old set's live bit. If it is 1, the image follows as DATA, and the engine
clears the spare's live bit when it sends the final word.

The bound is one restore within 1,000 cycles of the scheduler's command,
without contention.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Command to the head message on the link, through the emit register
     - 3
   * - Store read, SEC-DED correction and link register before the first word
     - 7
   * - Link words at one per cycle
     - 858
   * - Link flight and the last write into the set
     - 3 (4 for ``u_part1`` and ``u_part3``)
   * - Ready message back to the scheduler, through the event register
     - 4 (5 for ``u_part1`` and ``u_part3``)
   * - Total
     - about 875 (877)

That leaves about 125 cycles, 12%, for stalls. Sent without interleaving, the
tail words alone would take 256 set cycles and the restore about 999 cycles.

The DMA issues a probability or state row read only while fewer than five
such rows are buffered or in flight. A row keeps its place for about ten
cycles, from the read request through the seven cycles to the row buffer until
the cycle after its second word leaves. The link carries about 2.4 words for
each such row, its own two and on average 0.4 tail words. Five places
therefore supply 1.15 words a cycle and the link sets the pace. The four
places that the DMA had with the six-cycle read supplied only 0.92, and the
longest restore was 955 cycles in the unit bench and 967 in the workload run,
against 869 and 881 with five (``make test-units`` and ``make sim`` at seed 1,
RTL with the abstract SRAM models, so estimates). The tail rows have two
places of their own.

The store has one read and one write port for all slots. It gives two
probability words per row, so a restore reads 494 rows in its 858 cycles, and
two restores at once would need about 990 cycles of the read port. That is
why restores run one at a time. A spill reads the spare
in the same order at one link word per cycle and ends its image with the
last word. A partition can thus switch at most once every 1,740 cycles or so
(spill, then restore), which is far more often than chunk boundaries come in
a sustained workload.

The DMA keeps its long wires behind registers. Each word the restore engine
emits waits one cycle in an emit register beside the engine before it enters
its link's queue, and each link queue has three entries. The engine emits
while the link's registered count and the word in the emit register leave an
entry free, so the partition's ready, which arrives late, is never counted;
with the partition taking a word a cycle the count stays at one and the engine
emits every cycle. On the spill side, each link's queue hands a control
message to an event register, from which the scheduler reads it, and a
completed row to a row stage of its own; the store write arbiter picks among
the four row stages. The queue waits while its event register is held, so
messages and rows keep the order the partition sent them. A restore takes two
cycles more than before. The emit register delays HEAD on the link by one, and
the event register delays READY on its way back by one. The workload's restore
took 883 cycles against 881, and in the bench of the top's units the command
to READY took 875 against 873 (``make sim`` and ``make test-units`` at seed 1
on the abstract SRAM models, so estimates).

Stream end and errors
=====================

A stream ends at control byte 0x00 with status OK, or stops with a data error
or as unsupported. Before ending, the lane waits for every outstanding input
and history response, discards what arrives for the stopped stream, flushes
its tokens with the final beat marked, and then reports. Only then does it free
its set. Until its input has arrived, the stream number stays bound to its
lane, so bytes still in flight can never reach a new stream that the host has
started with the same number.

A chunk whose properties give lc+lp above 3 stops its stream as unsupported.
The report gives the chunk's input offset and the stream's output position so
that host software can resume the stream from there. lc, lp and pb come from
each chunk that sets properties, since they can change at any such chunk.

Corrupt input stops its stream with a data error in any of these cases:

- a control byte from 0x03 to 0x7F (reserved)
- a chunk without a dictionary reset while the output position is 0
- an LZMA chunk without new properties after a dictionary reset or before any
  properties were given
- a properties byte above 224
- a first range-coder byte that is not zero
- a range decoder that needs a byte past the chunk's packed size
- packed bytes left over, or a nonzero code, at the chunk's unpacked end
- a distance beyond the output since the last dictionary reset, or beyond the
  dictionary size
- a match longer than the chunk's remaining unpacked size

Every end, OK included, leaves an entry in the report queue at the top (16
entries of stream, status, 48-bit input offset and 48-bit output position),
which the host reads and pops over the ring. While the queue is full, an END
waits at the top and holds back every later message of its partition's spill
link.

A double-bit error in a stored row stops the stream with the ECC status when
it is restored. The DMA sets bit 127 of state word A when any row of the slot
had a double-bit error. Row 493, which holds state word C, is read after the
row of A, so the DMA holds A until that read is back. The lane that loads
such an A stops the stream at once with status 3, taking no tail row and
asking for no history. A single-bit error is corrected and counted.

Top
===

- ``lzd_sched`` runs the 64-stream table in a 64x64 two-port macro. It binds
  streams to lanes, orders restores and spills by the rules above, counts
  streams in progress and the longest restore, and keeps the report queue.
  One event a cycle enters the table pipeline. Its read address is
  registered at one edge, the new entry is formed in the next cycle and
  written at the edge after. Each event takes the entry from the write port
  when that port holds the same stream, else from a register holding the
  entry written at the previous edge, else from the macro. No stall is
  needed, and every decision and ring read uses the merged entry. The macro's
  read during a write to the same row is never relied on.
- ``lzd_ctx_dma`` moves set images between the four links and the store,
  packing probability words two to a row.
- ``lzd_ctx_store`` holds 8 slots of two 256x256 macros (512 rows of 256
  bits) behind one read and one write port. Each row carries at most 247
  data bits and 9 check bits (extended Hamming). A slot uses 494 rows. It
  encodes and corrects, counts errors and applies the ring's error
  injection. Each macro column has its own write copies, read addresses and
  read register, and the four column words are selected ahead of the
  syndrome and correction stages. A read returns six cycles after
  ``rd_en``.
- ``lzd_in_dist`` forwards each lane's input request on ``in_req`` and steers
  the returned beats to the lane by stream. It never deasserts
  ``s_axis_tready`` for lack of lane space, because a lane asks only for what
  it can hold, so one slow stream cannot block the others.
- ``lzd_tok_merge`` merges the partitions' token beats round robin by whole
  beats and reports when it holds no beat of a partition.
- ``lzd_hist_arb`` forwards history requests with the partition added to the
  tag and returns responses by tag, in any order.
- ``lzd_ring_node`` and ``lzd_top_regs`` are the top's ring stop and
  registers. The ring runs from ``ring_in`` through the top's node and the
  four partitions to ``ring_out``.
- ``lzd_link_slice`` is a register slice with a main and a skid entry for a
  path with valid and ready, and ``lzd_link_register`` a pipeline register
  for a path without ready. They give every path that crosses a partition's
  band a cycle of its own (`Band slices`_), and the input distributor, token
  merger and history arbiter each send to their port through a slice.

One 128-bit restore link and one 128-bit spill link with valid and ready
connect the DMA to each partition, through band slices for ``u_part1`` and
``u_part3``.

Floorplan
=========

Partition outline
-----------------

The partition outline was planned at four lanes from the cell count at 62%
utilization, macros included, and a 3:2 aspect ratio, with an assumed
average ASAP7 cell area of 0.14 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Share
   * - 35 macros of 16.72 x 42.0 um (702.2 um2 each)
     - 24,578
     - 45%
   * - 65,000 cells at 0.14 um2
     - 9,100
     - 17%
   * - Instances in all
     - 33,678
     - 62%
   * - Outline 285 x 190 um
     - 54,150
     - 100%

At three lanes a partition holds four set blocks, 28 macros (19,662 um2). Its
cells took 28,696 um2 at the first synthesis, about 0.41 um2 a cell rather
than 0.14, so the instances take about 48,400 um2. The outline is therefore
sized again from the netlist at the partition's floorplan run.

Link and feed pins are on the west edge, token and history pins on the east
edge, and clock, reset, ring and scan pins on the edge that faces the top's
middle channel (north before mirroring). The sets (five as planned, four
built) are each a block of
2 x 4 macro sites (33.4 x 168 um) holding three pairs and the tail, one site
empty. The two columns of a block stand back to back with their pins facing
the channels beside them. Two blocks stand on the west side and three on the
east. Lanes, crossbar and the context engine take the middle band, about
50 um wide, and the channels between blocks.

The middle third of the partition's height (63 um) is a band of M6 tracks
reserved for the top. Partition routing uses M1 to M6 outside that band and
M1 to M5 inside it.

.. figure:: img/lzd_part_units.png
   :width: 100%

   The placed partition from the files of 1f50fea (``make picture-part-units``), north
   up. The registers keep their unit's name through synthesis and are coloured by unit: lane 0
   green, lane 1 yellow, lane 2 aquamarine, the context engine pink, the probability sets and
   their macros orange, the ring node and register file dark green, and the port queues brown.
   Other cells are grey, and the two rulers mark the M6 band.

Top outline
-----------

The top is about 810 x 392 um (2.07:1).

- Height: two partitions and the 12 um middle channel, 190 + 12 + 190 um.
- Width: a west strip of 190 um, a 24 um gap, two partitions and the 12 um
  vertical channel (582 um), and an east strip of about 38 um. Every
  west-edge pin of the western partitions is reached on M4 within the gap,
  since the store macros block M1 to M4. At 12 um the routing estimate asked
  up to 15 times the gap's capacity.
- The west strip holds the context store, scheduler, DMA and input
  distributor next to the input pins. The 16 store macros stand in four
  columns of four (336 um tall, 133 um wide) as two facing pairs, mirrored
  (MY) then unmirrored (R0), so each pair shares one pin channel of about
  20 um. Their backs stand against the die edge and each other. The logic
  takes the channels and the 56 um above the columns.
- The partitions stand east of it, ``u_part0`` south-west (R0), ``u_part1``
  south-east (R0), ``u_part2`` north-west (MX) and ``u_part3`` north-east
  (MX), so every partition's pin edge for clock, reset and ring faces the
  middle channel, where the clock trunk runs.
- The east strip holds the token merger and the history arbiter next to
  their pins.

As built (runs/top_route_congestion.rst), the partitions came out at
266.5 x 179.3 um and the die at 800.5 x 393.1 um (2.04:1). Its height is set
by the store columns and the 56 um band above them, not by the partitions,
whose rows leave a 23.7 um strip free above the north row. Since c64f476 the band
is 60 um tall and the east strip 32 um, because at 56 um the band's corner at the gap overflowed and
its detours cost the DMA's and the scheduler's paths up to 134 ps. The partition's die is sized
from its cells at 62% utilization, and with the byte-addressed feeder it is 270.4 x 181.4 um,
which makes the die 811.3 x 397.4 um (322,441 um2, build of 4f8508d), over the 321,000 um2 goal;
an east strip of 28 um met the area but lost 43 ps of setup in the routed repair, so the miss
is open (list of open items, lzd_top:goals). The store's
read select stands in its own box at the foot of the band, and the corner is
placed at 30% density (run record of the top's link ends and store band). The pair channels
are sized from the store's own pins and words (store pair channels, below). Both are held
to a quarter of their area while the logic is placed, since the macros' pins and the words along the
columns fill their routing; the store side's logic stands in the band above
the store and in the channels' ends, and repair buffers go back into the
channels (runs/top_route_channels.rst). The gap has rows: the per-partition
link, spill-queue and feed registers stand there, so that the words they copy
or select cross the store macros once. The middle channel is 10.824 um, with
the mirrored row 0.024 um above the 2.16 um grid so that its M4 pins fall on
tracks, and the vertical channel is 11.66 um, with a 5.66 um column of rows in
its middle for the repeaters of the links that cross a partition.

The top's own cells (about 4,200 um2 at 0.14 um2) and its 44,922 um2 of
macros fill about 66% of the west strip.

Top pins: compressed input and input requests (167 signals) on the west
edge, tokens and history (231) on the east edge, ring, clocks, resets and scan
(181) on the south edge under the west strip. Partition pins: 468 on the
west edge (links and feed) and 227 on the east edge.

Store pair channels
-------------------

Each macro column of the store has its own write copies and read register
(the ``u_ctx_store.column_*`` registers, 541 a column), so the store's cells
in a pair channel serve only the two columns beside it. We size a channel
from its pins, those cells and the words that run along it. The figures
below are per pair channel, and both channels carry the same load. They are
estimates that rest on the abstract SRAM model's pins.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Figure
     - Source
   * - Channel height, four rows of 84.24 um
     - 336.96 um
     - floorplan
   * - Macro pins facing the channel, 8 macros of 523 signal pins on M4
     - 4,184
     - macro LEF
   * - Pins a row, both sides at the same heights, 0.144 um apart
     - 1,046
     - macro LEF
   * - Store cells that stand there (registers, clock gates, read select,
       address select, write word inverters)
     - 2,718 cells, 486 um2
     - synthesis at 30f0097, store cell count by column
   * - Vertical wires at the worst cut
     - 1,074
     - below
   * - M3 and M5 tracks a micron, less the M5 straps (about 5%)
     - 47.5
     - technology LEF, power grid

The pins take M4 alone. Each has its own track, which the facing pin shares
from the other side, so the stubs fill 523 of the 1,755 M4 tracks of a row
(30%) and meet in the middle of the channel. M2 runs along the rows and is
left to the cells. The words along the column are the demand. M3 is the only
vertical routing layer below the pins (M1 stays inside the cells), and M5 is
the next. We take each column's
read select as a chain of partial words beside its macros and its registers
at the upper end of the column, beside the band that holds ``raw_code`` and
the encoder. The cut below a column's top macro then carries the read word
(256), the write word (256) and 25 address, enable and pick wires, 537 for
each column and 1,074 for the channel.

At 70% of the M3 and M5 tracks those wires need 1,074 / (47.5 x 0.7) =
32.3 um. On M3 alone they would need 55.2 um, and with M7 (13.3 tracks a
micron after its straps) sharing the load, 25.2 um. The cells take
486 / (336.96 x 0.25) = 5.8 um at the quarter density that placement holds
in the channels. They lie under the wires and use M1 and M2, so they add no
width of their own. Repair buffers are not counted. Before the column
registers, the eastern channel's crowded stretch held 2,347 of them on the
read words and 1,848 on the write copies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Channel
     - Derived
     - Floorplan
   * - West (columns 0 and 1)
     - 25.2 to 32.3 um
     - 28.1 um
   * - East (columns 2 and 3)
     - 25.2 to 32.3 um
     - 32.4 um

The floorplan's widths are its settings of 28.0 and 32.0 um rounded up to
the 0.432 um site grid. The logic that talks to the partitions stands in the
gap, not in the channels. The western channel meets the derived width with
M7, the eastern one without it. Each channel holds only its two columns' registers
and the logic that serves one column, each column in the half of the channel
that its pins face (regions ``store_column_0`` to ``store_column_3``). The
encoder, the column select into ``raw_code`` and the decode stay on the store
side above and beside the columns. The two pairs stand 0.432 um apart back to
back, one step of the site grid. On the grid alone they came 0.014 um apart,
which the router's check marked between their obstructions.

Crossing the partitions
-----------------------

The links and feed wires of ``u_part1`` and ``u_part3`` cross ``u_part0`` and
``u_part2`` in the reserved band on M6, and the token and history wires of the
west column cross the east column the same way. The top routes M1 to M7, with
M7 over the partitions, and keeps M8 and M9 for power.

Each such wire runs unbuffered from the partition's pin to a single cell of
the top: a repeater in the vertical channel level with the band for the far
partitions, then a cell beside the near partition level with the same band.
Where the top's end of a wire reaches several cells (a band slice's flags
and entries), a buffer there (``link_end_*``) takes them, so that the wire
stays a single wire. Left to repair, such wires were strung with buffers
along the middle channel, and the router left 76,000 shorts on M6 there
(runs/top_post_freeze.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Band
     - Wires
     - M6 tracks (64 nm pitch)
     - Use
   * - Over ``u_part0`` and ``u_part2``
     - 468
     - 990
     - 47%
   * - Over ``u_part1`` and ``u_part3``
     - 227
     - 990
     - 23%

Spacing every crossing wire by an empty track takes 936 of the 990 tracks
over the west column, so the partition's M6 power straps must stay out of the
band or be narrow there.

Each link carries 128 bits at 1.05 GHz (16.8 GB/s), so a 13.7 KB set image
crosses in 858 cycles. The longest link wire runs about 285 um on M6 across
the west partition and up to 95 um on M7 to the pin. From the kit's
per-micron values (M6 11.9 ohm and 0.176 fF, M7 12.5 ohm and 0.147 fF) it has
about 4.6 kohm and 64 fF, an Elmore delay near 150 ps. With a strong driver
(about 100 ps at SS) and the top's flop (110 ps), the crossing takes about
360 ps without a buffer, which the port budgets below allow.

The partition's outputs are loaded in its constraints with the wire that each
group drives at the top, so that their drivers are sized for it. We take the
far case, in which the wire crosses the other partition of its row unbuffered,
with the per-micron values above and about 3 fF of pins and vias.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Outputs
     - Wire at the top (far case)
     - Estimate
     - Load
   * - ``restore_ready``, ``spill_*``
     - 300 um of M6 across the band and the gap, 95 um of M7
     - 70 fF
     - 70 fF
   * - ``feed_req_*``
     - as above, then up to 210 um of M7 across the west strip to the input
       distributor at the die's edge
     - 100 fF
     - 100 fF
   * - ``tok_*``, ``hist_req_*``, ``hist_rsp_ready``
     - 300 um of M6 across the band and the channel into the east strip,
       95 um of M7
     - 70 fF
     - 70 fF
   * - ``ring_out_*``, ``scan_out``
     - the middle channel
     - under 10 fF
     - 10 fF

The sign-off's port loads for the partition are these. The routed top of
9171e61 repeats the far links in the vertical channel, so most partition
outputs there see under 7 fF; the feed requests of ``u_part0`` read up to
79 fF and those of ``u_part2`` up to 64 fF (its extracted SPEF). Every input
is driven by a BUFx2 as in the sign-off, which is weaker than the top's INVx8
and BUFx12f drivers.

Link registers
--------------

Each partition ends its link, feed, token and history ports in registers next
to the pins. An input goes straight into a register. An output that has a
ready leaves from a queue of two entries whose room comes from the queue's own
count, so the top's ready moves only the queue's pointers. Every valid and
ready output of the partition is a register of its own, followed only by the
gate with both reset synchronizer outputs, because the kit's scan flops have
no asynchronous reset.

At the top, each restore link leaves from a register in the gap, and each
spill link enters a capture register backed by a skid register there, so that
the ready returned to the partition is a register too and a word still crosses
in every cycle. The near partitions' restore registers pass the ready straight
through. The far links' restore registers are ``lzd_link_slice`` instances
(``restore_slice_part1`` and ``restore_slice_part3``), because the ready of a
far link comes back from its band slice over the near partition's band and may
reach only a slice's flags and load enables, not the DMA's queue. Their skid
entries add 151 flops to the gap for each far link (304 registers and 1,409
cells more in the top's synthesis, ``make synth-top``). The feed beat and the history answer come from one register
copy per partition. The input distributor, the token merger and the history
arbiter take each partition's request or beat into a holding register of its
own, whose ready is a register, and the round robin picks only between those
registers. Each of the three sends through an ``lzd_link_slice`` at its port,
so the port's ready reaches only that slice and the pick sees the slice's
registered ready. Every wire between a partition pin and the top then runs
from one cell to one pin, and the flow keeps it unbuffered on M6 and M7.

The flow holds the top's cell at the end of each such wire where the first
placement put it, at the edge of its strip, after making a driver strong
(INVx8 or BUFx12f). Left free, the later placements pull it towards the pin
and round the partition in between. The scan chain that takes the store
side's eastern flops and the token side is linked again with a single step
across the die, because a chain crossing the die in every band lets its flops
slide into the middle channel. The second register of the drained flags
stands in the middle channel at the die's centre, half way from the token
side to the scheduler.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Path
     - Cycles added, near
     - Far
     - Registers
   * - Restore link
     - 2
     - 3
     - top output register (a slice on the far links), band slice,
       partition input register
   * - Spill link
     - 2
     - 3
     - partition queue, band slice, top capture register
   * - Feed beat, history answer
     - 1
     - 2
     - top register copy, band register, partition input register
   * - Feed requests, tokens, history requests
     - 0
     - 1
     - queues in place of the output registers, band slice
   * - Drained flags to the scheduler
     - 1
     - 1
     - second register on the way west

The holding registers of the three units replace a unit's input register and
add no cycle, and the slice at each port replaces its output register or
queue.

Band slices
-----------

On the routed top of 8bffdc5 the worst paths missed setup by 166.7 ps at SS.
They crossed a partition's band, about 300 um of M6 over the near partition,
and then went through a unit's arbitration into a register in the same cycle
(``u_part0/hist_req_valid`` to ``u_hist_arb.part_req_ready[0]``). Every path
that crosses a band therefore takes a cycle of its own in a slice, so that the
band is crossed from a flop into a flop and the units' arbitration starts
from registers.

The slices were planned in the vertical channel, level with the band, where
the wire between a slice and its partition would be short. They do not fit
there. A row of partitions needs 1,224 slice flops, about 3,500 cells and
700 um2, while the channel's rows level with the band offer about 450 um2,
and every slice bit needs a vertical jog in the 11.7 um channel to reach its
cell. Placed in the channel (runs/top_band_slices.rst), the estimates routed
the slice wires round the closed channel at three to four times their
length, and the clock tree stage read -253 ps with 14,700 hold buffers. The
slices of the eastern partitions' links and feed therefore stand in the gap
and those of the western partitions' tokens and history in the east strip,
at the end that the top's units hold. The band crossing, from the far
partition's pin to the slice, keeps the link repeater in the vertical channel
level with the band (Crossing the partitions).

- A path with valid and ready takes an ``lzd_link_slice``. Its main entry
  drives the outputs, and its skid entry takes the message that arrives while
  the main entry stalls. Its ready is a register of its own that falls only
  while the skid entry is full, so the slice passes one message a cycle and no
  ready crosses the die in the same cycle as the logic behind it.
- A path without ready (feed beats and history answers) takes an
  ``lzd_link_register``.
- The near partitions' paths cross no band. Their pins face the gap or the
  east strip directly, and the units at their ends already start from a
  register, so they take no slice.

.. list-table:: Band slices (flops from the top's synthesis of 5a252a4)
   :header-rows: 1
   :widths: 34 30 18 18

   * - Instance
     - Path
     - Stands level with
     - Flops
   * - ``u_slice_part1_restore``
     - restore link, 150 bits
     - ``u_part0``'s band
     - 303
   * - ``u_slice_part1_spill``
     - spill link, 150 bits
     - ``u_part0``'s band
     - 303
   * - ``u_slice_part1_feed_req``
     - feed requests, 14 bits
     - ``u_part0``'s band
     - 31
   * - ``u_slice_part1_feed``
     - feed beats, 147 bits, no ready
     - ``u_part0``'s band
     - 148
   * - ``u_slice_part3_restore``, ``_spill``, ``_feed_req``, ``_feed``
     - as for ``u_part1``
     - ``u_part2``'s band
     - 785 in all
   * - ``u_slice_part0_tok``
     - tokens, 153 bits
     - ``u_part1``'s band
     - 310
   * - ``u_slice_part0_hist_req``
     - history requests, 57 bits
     - ``u_part1``'s band
     - 117
   * - ``u_slice_part0_hist_rsp``
     - history answers, 11 bits, no ready
     - ``u_part1``'s band
     - 12
   * - ``u_slice_part2_tok``, ``_hist_req``, ``_hist_rsp``
     - as for ``u_part0``
     - ``u_part3``'s band
     - 439 in all

Each band level thus holds 1,224 slice flops of 0.29 um2, about 500 um2 with
their multiplexers (an estimate from the synthesized cell areas). The 5.66 um column of rows holds that at full density over
about 90 um of its height, more than the 63 um band, so the region for one
level must reach beyond the band along the channel.

Link latency
------------

The extra cycle of a far partition's paths breaks none of the rules that
depend on link timing.

- The DMA's ``FLIGHT`` counts the store's read pipeline from the read issue
  to the row buffer, and its assertion compares that count with the store's
  read valid. No link cycle lies on that path. The DMA's restore and spill
  queues count only their own entries.
- A near link's restore register passes the ready straight through, which
  is safe because the partition refuses a message only in its own reset,
  when the top's reset follows two edges later. On a far link the band
  slice's skid entry takes the message that the partition refuses, and its
  ready then falls, so the gap's slice holds the next message and the DMA
  the one after. Assertions on both far links check that a refused message
  stays in the gap's slice unchanged.
- No path runs on credits. The input distributor marks a stream's request as
  pending when it enters the output slice and clears it at the answer's last
  beat in the beat register, ahead of the feed and band registers. A lane
  asks again for a stream only after it has taken that beat, later still, and
  it asks only for bytes it has already made room for.
- A partition sends SWITCHED only after every beat of the outgoing stream has
  been taken at its token port. From that edge until the beat leaves
  ``m_axis``, it stands in the band slice, the merger's holding register or
  the merger's output slice, and each of these keeps the partition's drained
  flag low. The slice does so through its registered idle flag, and the merger
  through a count of each partition's beats in its output slice. The scheduler
  restores the stream only after it has seen the flag set since the
  SWITCHED, so the stream's earlier tokens have left the block before another
  lane can send one. An ended stream number waits in the same way for the
  flag after its END before its NEW, since the lane sends END only once every
  beat of the stream has been taken at its token port. The flag reaches the scheduler two registers late, but
  the SWITCHED follows the lane's state writes and reaches the scheduler
  through the spill queue, the capture register, the DMA's queue and its
  event register, so it arrives later than that. The unit bench checks the merger's flag against the
  beats inside in every cycle, and the slice's idle flag the same way.
- Every slice and register is first in, first out. HEAD, the DATA words with
  the state words last, the spacing of tail words between set words and an
  END behind its SWITCHED keep their order, and a gap between two messages is
  allowed on both links.
- The scheduler learns of READY, SWITCHED and the final spill DATA a cycle
  later from the east column, so it sends NEW, HEAD and SWITCH later, never
  earlier than the message rules allow.
- A lane reuses a history tag only after the answer has reached it, and the
  arbiter routes an answer by its tag alone, so a later request or answer
  pairs the same way. The copy unit's rule that it answers no sooner than the
  cycle after the request was taken holds at the port. It keeps taking tokens
  while it holds requests, so the extra cycle on the west column's tokens can
  only delay an answer.

Port budgets
------------

Every core port of both levels is registered next to its pin, with only
buffers and the reset gating between pin and flop. The top's budgets are the
requirements'. The partition's split the period between the top's wire and
the partition's inside. An input arrives 250 ps after the clock. An output
leaves 400 ps to the top, since a far link's repeater, its crossing of the
other partition's band and the band slice's load enables took about 430 ps on
the routed top of 3495ee5, where the first budget of 250 ps left the far
restore slices 83 ps short (run record of the top's link ends and store band).

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Ports
     - Clock
     - External delay, each way
     - Edge
   * - ``lzd_top``: ``s_axis``, ``in_req``
     - ``clk``
     - 430 ps
     - west
   * - ``lzd_top``: ``m_axis``
     - ``clk``
     - 380 ps
     - east
   * - ``lzd_top``: ``hist_req``, ``hist_rsp``
     - ``clk``
     - 500 ps
     - east
   * - ``lzd_top``: ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4 ns
     - south
   * - ``lzd_top``: ``scan_in``, ``scan_out`` (shift)
     - ``clk`` and ``ring_clk``
     - 4 ns
     - south
   * - ``lzd_part``: ``restore``, ``spill``, ``feed``
     - ``clk``
     - 250 ps in, 400 ps out
     - west
   * - ``lzd_part``: ``tok``, ``hist``
     - ``clk``
     - 250 ps in, 400 ps out
     - east
   * - ``lzd_part``: ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4 ns
     - channel edge
   * - ``lzd_part``: ``scan_in``, ``scan_out`` (shift)
     - ``clk`` and ``ring_clk``
     - 4 ns
     - channel edge

The top's core ports leave 452 to 572 ps of the period inside the block, so
each of them meets a register at the edge. A ready input cannot be registered
before it is used, because the output must change in the cycle after a
transfer. It therefore reaches only the load enables and the flags of the
slice at its port, one or two gates, and never the round robin behind that
slice. After a valid or ready output register stays one AND gate with both
outputs of the side's reset synchronizer, because `Resets`_ requires every
valid and ready output to fall at once when reset asserts.

.. list-table:: Ports of ``lzd_top`` at the edge
   :header-rows: 1
   :widths: 34 30 36

   * - Ports
     - Register at the edge
     - Between pin and register
   * - ``s_axis_tdata``, ``tkeep``, ``tid``, ``tlast``, ``tvalid``
     - input beat register of ``lzd_in_dist``
     - none, ``tvalid`` is the load enable
   * - ``s_axis_tready``
     - west reset synchronizer
     - reset gate
   * - ``in_req_valid``, ``in_req_stream``, ``in_req_bytes``
     - main entry of ``u_in_dist.u_out_slice``
     - reset gate on the valid
   * - ``in_req_ready``
     - ``u_in_dist.u_out_slice``
     - its flags and load enables
   * - ``m_axis_tvalid``, ``tdata``, ``tkeep``, ``tid``, ``tuser``,
       ``tlast``
     - main entry of ``u_tok_merge.u_out_slice``
     - reset gate on the valid
   * - ``m_axis_tready``
     - ``u_tok_merge.u_out_slice``
     - its flags and load enables
   * - ``hist_req_valid``, ``hist_req_stream``, ``hist_req_pos``,
       ``hist_req_tag``
     - main entry of ``u_hist_arb.u_out_slice``
     - reset gate on the valid
   * - ``hist_req_ready``
     - ``u_hist_arb.u_out_slice``
     - its flags and load enables
   * - ``hist_rsp_valid``, ``hist_rsp_byte``, ``hist_rsp_tag``
     - response input register of ``lzd_hist_arb``
     - none, the valid is the load enable
   * - ``hist_rsp_ready``
     - east reset synchronizer
     - reset gate
   * - ``ring_in_*``
     - the top's ring node
     - hop and request decode
   * - ``ring_out_*``
     - ring node of ``u_part3``
     - reset gate on the valid
   * - ``scan_in``, ``scan_out``
     - first and last flop of each chain
     - placed by the stitching
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``
     - clocks, reset synchronizers, case analysis
     - not timed as data

The ring ports are the exception. They run at 10 ns with 4 ns outside, so the
decode in the top's node and the wire of about 800 um from ``u_part3``'s node
to the south edge keep several nanoseconds of slack, and a register at the
edge would add a ``ring_clk`` stage to every packet.

Minimum external delays are 0 at both levels. ``rst_n`` and ``ring_rst_n``
reach only the reset synchronizers, so their paths from the ports are declared
false, because the synchronizer, not timing, makes their release safe.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - core
     - ``clk``
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The core clock enters on the south edge below the vertical channel between
the partition columns. A trunk of LVT buffers placed by script (at most
80 um apart) runs north up that channel to the middle channel, and from there
west and east along it to a branch buffer at each partition column, which
drives the two clock pins there. The tree builder builds the top's own tree
from the same pin, with LVT buffers, the trunk aside. Each column's branch
then gets delay buffers at its input until its pin's arrival plus the mean
of the view's earliest and latest insertion delay lies within 20 ps of the
mean arrival at the top's registers. On the placement of the post-freeze RTL
this put both at about 660 ps, against 870 ps when the tree builder balanced
the top's registers to the partitions' latest insertion itself.
Flops at both ends of a link thus see the same clock edge within the
partition's own skew, and we check timing flat across the hierarchy. The ring
clock has its own small tree to the five ring nodes. The two clocks cross
only inside the ring nodes, through ``lzd_sync``.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Setup is
checked at SS (0.63 V, 100 C), hold at SS and FF, and power at TT.

Modes are ``func`` and ``shift``. Shift holds ``scan_en`` at 1 by case
analysis and ``func`` at 0. We use full scan with clock gating throughout.
Synthesis turns every register enable shared by 16 bits or more in the
partition, and by 8 or more at the top, into a clock gate (the kit's ICGx1)
with at most 64 flops behind it, and the scan step ties each gate's test
enable to ``scan_en``. The partition's output queues stay ungated, so that
its port registers hang on the free clock tree. Each gate is placed at the
centre of its flops before the tree is built, and each macro's clock pin gets
a buffer of its own, which the tree balances with the flops. The RTL itself instantiates no clock gate, so there is no
gate wrapper. Scan flops are swapped in after the floorplan and stitched by location
after the first global placement, in chains split by clock domain (7 on
``clk`` and 1 on ``ring_clk`` per partition, 3 and 1 at the top).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, and each goes through an ``lzd_reset_sync`` at
each level.

- The first two stages assert at once and release on the second clock edge
  (``rst_async_n``).
- Two more stages without an asynchronous path give ``rst_sync_n``, which
  asserts and releases on clock edges. It is the synchronous reset of every
  other flop, because the kit's scan flops have no asynchronous reset.
- Every ready and valid output of a domain is gated by both outputs, so no
  port accepts or offers a transfer while its logic is in reset.

The two extra stages keep an asynchronous assertion away from the
synchronous-reset flops. Without them, a reset that falls just before a
clock edge reaches those flops at different times, and a ring node may raise
its request while some of its data flops load zero. The core side would then
perform a partial register write. With the aligned reset, all of them enter
reset on one edge. The minimum lengths and what each reset does alone are in
the interface specification.

``rst_n`` is also the interface reset of the input, token and history ports.
The input source and the copy unit reset with it, so that no beat or answer
from before the reset is taken as new.

Power
=====

The supplies are VDD and VSS. The partition grid runs M1, M2, M5 and M6 with
its M6 straps as pins. The top adds M7, M8 and M9, fed at M9 from the chip's
bumps at 30 um pitch per rail.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros at full rate (estimates)
     - Each (mW)
     - Count
     - Total (mW)
   * - 256x64, per partition
     - 3.5
     - 28
     - 98.0
   * - 256x256, top
     - 9.0
     - 16
     - 144.0
   * - 64x64 two-port, top
     - 1.5
     - 1
     - 1.5
   * - Whole block
     -
     - 129
     - 537.5

The macros alone draw 1.7 W/mm2 over the 0.318 mm2 die (2.0 W/mm2 with the
157 macros planned), and the logic may double that. The 3% static drop is shared as 1% in the partition and 2% at
the top (7 mV and 14 mV of the 0.7 V supply at TT), because the drops add.
A partition's macros alone draw 140 mA (175 mA as planned). A grid ending on M6 fed every 50 um
dropped about 7% on this kit, which is why the top carries an M7 to M9 mesh
and a 30 um feed.

Cell thresholds
===============

SLVT cells are at most 25% of each level's cells, about 17,900 per partition
at three lanes and 7,500 at the top. We synthesize on RVT and LVT and allow SLVT only in
repair. The D1 and D4 paths are where SLVT is expected to be spent.

Verification
============

The specification and a cycle-level reference model (``model/lzd_ref.py``)
come before the RTL. The model gives the tokens, the end reports and the
decision counts of every case, and the bench checks all of them. The top
testbench is written from this specification by someone other than the RTL's
author. Every bench runs in Verilator and in the simulator we use for
four-state runs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it covers
   * - basic
     - Single streams of literals and matches, one per lane, tokens and lane
       cycles against the model.
   * - chunks
     - Every chunk type and reset level, uncompressed chunks, partial beats at
       chunk boundaries.
   * - props
     - A change of lc, lp and pb at a chunk that sets properties in
       mid-stream, then lc+lp above 3 at the first chunk and in mid-stream,
       with the reported offset and position.
   * - corrupt
     - Every data error of the list above.
   * - farmatch
     - Far matches followed by literals, history bytes inside the last match,
       and literals after tail matches with and without overlap.
   * - records
     - Repeated 1,000-byte records (long rep0 matches at distance 1,000), with
       switches at the end of such matches.
   * - workload
     - The sustained workload with stream switches.
   * - many
     - More streams than can be in progress, a full store and held slots.
   * - ecc
     - Single and double flips injected over the ring, with the counters and
       the ECC status.
   * - reset
     - Each reset alone and both together, in mid-traffic, at minimum length,
       from a random start state, in each cycle of a ring transfer, and an
       access in the first cycle after each reset. Core resets inside a
       restore to a far partition.
   * - restart
     - Every stream enabled again at its first report while the copy unit
       holds ``tready`` low near each stream's end, with the token order
       across the restart.
   * - slow
     - An input source and a copy unit with random delays, including a
       stopped stream with input in flight whose number is reused at once.

The workload run prints five figures, the first four from the ring's
counters:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Meaning
     - Goal
   * - ``decisions_per_kcycle``
     - decisions of the whole block per 1,000 core cycles in the sustained
       window
     - at least 2,850
   * - ``decision_interval_cycles``
     - busy lane cycles per decision
     - at most 4
   * - ``restore_cycles``
     - longest restore, scheduler command to spare ready
     - at most 1,000
   * - ``tailrate_decisions_per_kcycle``
     - decisions of the whole block per 1,000 core cycles, from 15,000 to
       115,000 cycles into the tailrate round
     - at least 2,850
   * - ``tailrate_history_requests``
     - history requests taken in the tailrate round
     - 0

The twelve lanes retire at most three decisions a cycle, 3,000 per 1,000
cycles, and the goal leaves 5% for chunk headers, state resets and switches.
The goal holds for any sustained workload whose ports answer within a few
cycles, whose chunk headers, state resets and switches take under 5% of the
lane cycles, and whose matches are at most 16 bytes long and come from at
most 2,048 bytes back. Bytes that the window tail lacks (Window tail and
history) wait on the history port, and the goal does not cover them.
The tailrate round, first in the workload run, holds 16 streams of one
16,000-byte chunk each, with matches of at most 9 bytes from 17 to 2,048
bytes back, so every byte that its literals need is in the tail.
The plan stated 3,800 for sixteen lanes, 95% of 4,000. The busy cycles and
decisions come from the lanes' ``DECISIONS`` and ``BUSY_CYCLES`` counters,
defined in the interface specification. On the rebanked macros the
workload must take exactly the model's cycle count. In every lane an
assertion also fails when an uncontended decision takes more than four
cycles.

The spill and restore ownership protocol and the token and history ordering
rules are model-checked in Murphi before their RTL (``make model``). The
message model has the scheduler, the DMA, one partition with two lanes and a
spare, two store slots, five streams, the token merger with partial beats and
the history port. The cycle model covers the scheduler's table pipeline with
its bypass.
