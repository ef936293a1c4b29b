Protocol models
===============

Two Murphi models check the stream protocol before its RTL. The message model covers the ownership of a
stream while it is started, spilled, restored and swapped between lanes, together with the token and
history ordering that a switch must keep. The cycle model covers the scheduler's stream table, which one
pipeline reads and writes later through a bypass. Both are checked with Rumur. ``make model`` runs them
outside CI on two threads, and ``make model-faults`` runs the seeded faults listed below.

Message model
-------------

``model/lzd_messages.m`` holds the scheduler, the context DMA and store, one partition and the copy unit,
connected by the restore link and the spill link. Each link holds one message at a time. The partition has
two lanes, three sets (one spare), the context engine and the lanes' token formatters. The store has two
slots. Five streams are enabled from reset, as many as the sets and slots can hold together.

.. list-table:: Model size against the design
   :header-rows: 1

   * - item
     - design
     - model
   * - partitions
     - 4
     - 1
   * - lanes, sets
     - 3, 4 per partition
     - 2, 3
   * - store slots
     - 8
     - 2
   * - streams
     - 64
     - 5
   * - streams in progress at most
     - 20
     - 4
   * - DATA messages in an image
     - 858
     - 2 (state word, rest of the image)
   * - chunks in a stream
     - any
     - 2, each a match, a history request and a literal
   * - tokens in a beat
     - up to four words
     - 2 tokens

A lane decodes a chunk as a match token, a history request for a byte that only this match produces, and a
literal token. The copy unit answers a history request only after it has taken every token before that
position. The formatter flushes its partial beat before the request and at the chunk boundary. A stream
ends after its second chunk with a final beat that carries ``tok_last`` and no tokens, followed by END.

The scheduler may prepare an unstarted stream with NEW, restore a stored stream with HEAD and DATA, and
send SWITCH to either lane once the spare is READY. Which stream and which lane it picks is left free, so the
model covers every choice that the rules allow.

While a SWITCH waits on a lane that is inside a chunk or before its END, the context engine may move it to
the other lane once that lane is idle. SWITCHED then names the idle lane with an empty set, and the lane that
the SWITCH named keeps its stream.

Input may stop at any time, for good, for every lane at its next chunk boundary. This stands for streams
that run much longer than the others wait. The source may also hold one lane's answer for good, inside a
chunk or before END. From then on only the scheduler, the DMA and the switches can move, and they must keep
every waiting stream moving. A state in which the spare is bound to a lane whose answer is held counts as
stuck only while a lane is idle. A separate run keeps input flowing and checks instead that every stream can
still finish from every reachable state.

Checks
~~~~~~

- Ownership: every stream is in exactly one place. The places are the unstarted or ended entry of the
  table, a live set, a stored slot (or one being read out by a restore), and a NEW, final DATA or END
  message on a link.
- Data: the image in a stored slot, the image in a READY spare and the state a lane loads at a swap all
  equal the stream's decoded position and belong to that stream.
- Order: the copy unit takes every stream's tokens in order, and the final beat only after all of them.
  END reaches the scheduler only after the final beat has left.
- Protocol: a message that its receiver does not expect in its present state is an error, on both links.
- Deadlock: a state where no rule can fire is an error unless no stream waits outside the lanes. With input
  flowing, every stream must be able to finish from every reachable state (a Rumur liveness property).
- Streams in progress never exceed the limit.

Rules that the message model settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model settled the scheduler's held-slot, reservation, ownership and
stream-limit rules, the context engine's handling of the spare's live bit at
NEW, HEAD and a spill, the lane's drain and swap at a chunk boundary, the
priority of SWITCHED over END, the idle lane that takes a spare bound to a
lane which has not begun its switch, and the list of unexpected messages. The
plan states them under stream switching, scheduling rules and restore and
spill, and the interface specification under link messages and tokens.
Without the held slot for NEW the model deadlocks at once. Without the drain
before a swap it finds tokens out of order, and with END allowed before
SWITCHED the scheduler receives END from a lane that it holds as idle.
Without the idle lane taking a bound spare, a held answer to the lane named
by a SWITCH leaves the other lane idle for good while streams wait.

With a single partition, either the held slot for NEW or the limit of streams in progress is enough to
pass. The model has no other partition to take free slots, so it cannot tell the two apart, and we keep
both.

Left out of the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Other partitions and their share of the store.
- The input path. Feed requests, stopped streams and the restart of an ended stream are not modelled, and
  a held input answer is a lane that stops for good, so the rule that a stopped stream waits for its
  outstanding input before END is checked only by the testbench.
- The lane states between a chunk boundary and the swap. The model's lane swaps in one step at its
  boundary, so a move of the request in the cycle that the lane takes it is checked by the context
  engine's assertions and the partition's unit bench, not here.
- Data errors, unsupported chunks, ECC errors and a full report queue.
- The second outstanding history request of a lane, and chunks that reset probabilities.
- The partition's and the top's token mergers. The copy unit takes beats from either lane's output
  register in any order, which covers every merge order.
- The scheduler's policy and fairness. The model checks that switching can go on and that every stream can
  still finish, not that the scheduler chooses to do so.

Table pipeline model
--------------------

``model/lzd_sched_pipe.m`` is a cycle model of the scheduler's stream table in the two-port register file.
Each rule firing is one clock cycle in which every stage moves. At most one event enters per cycle, and it
may name any of three streams.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - read
     - the event's stream drives the read address, registered at the end of the cycle
   * - 1
     - compute
     - read data present, bypass applied, new entry formed and registered
   * - 2
     - write
     - the new entry drives the write port and is written at the end of the cycle
   * - 3
     - written
     - the entry written at the last edge is kept for the bypass

An entry holds the stream's state (idle, waiting, active, stored, ended) and one bit that stands for the
fields that the ring writes. The events are the ring's enable and field writes and the scheduler's start,
store, restore and end. Each event reads its entry and changes part of it, so a lost update changes the
result.

The model checks that every entry with no event in flight equals an atomic reference, to which each event is
applied in full in the cycle it enters. The register file's data for a read whose address is registered at
the edge that writes the same entry is taken as unknown, and Rumur reports any use of an unknown value.

Rules that the pipeline model settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two bypass sources and their order, the rule that no decision or ring
read uses raw read data, and the order of events are stated with the
scheduler in the plan's description of the top. Without the bypass from the
write port, two events on one entry in consecutive cycles lose the first
update. Without the bypass from the written register, an event two cycles
after another uses an unknown read.

Left out of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The arbitration in front of the pipeline between the ring, the partitions' messages and the scheduler's
  own decisions. The specification states no stall for it, so the model admits one event per cycle.
- Reads of the table that change nothing, such as a ring read of ``DESC_CTRL``.
- The other fields of an entry and the other 61 streams.

Results
-------

Runs with Rumur 2025.02.02, verifiers compiled with ``-O2 -mcx16`` and run on two threads, with symmetry
reduction over streams, slots, lanes and sets.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model, input may stop
     - 2,777,334
     - 9,735,520
     - 56 s
     - pass
   * - message model, every stream can finish
     - 666,313
     - 1,964,475
     - 39 s
     - pass
   * - message model, scheduler rule before the fix
     - 65,509
     - 219,509
     - 2 s
     - deadlock, as expected
   * - table pipeline
     - 3,447,150
     - 82,731,600
     - 115 s
     - pass

The state count at which the old rule fails varies between runs (from 226 to 65,509 so far), because two
threads search in parallel. The whole of
``make model`` took about 4 minutes including the compilation of the verifiers, and ``make model-faults`` adds
about 1 minute.

Each seeded fault of ``make model-faults`` removes one rule, and the target checks that the check named in
the table catches it.

.. list-table:: Seeded faults
   :header-rows: 1

   * - fault
     - check that fails
   * - formatter keeps a partial beat while its lane waits on history
     - deadlock
   * - lane swaps before its beats have left the token port
     - order of tokens
   * - lane swaps without writing its state words
     - stored image
   * - END may overtake SWITCHED on the spill link
     - unexpected message (END from an idle lane)
   * - context engine sets the live bit at HEAD
     - ownership
   * - scheduler never restores
     - every stream can still finish
   * - no idle lane takes a spare bound to a lane whose answer is held
     - deadlock
   * - pipeline without the bypass from the last write
     - unknown read data used
   * - pipeline without the bypass from the write port
     - table against the atomic reference

Counterexamples and testbench runs
----------------------------------

Each counterexample below needs a testbench run or an assertion. The runs check tokens against the
reference model as usual.

Full store with new streams prepared freely
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule before the fix, the scheduler prepares a new stream in the spare, switches both lanes out into
the two slots and prepares a fifth stream. Two streams are then in lanes, one in the spare and two in the
store. No switch can find a slot and no restore can find an empty spare, so nothing moves until a stream in
a lane ends.

Testbench run: enable 40 long streams of many chunks each and check that restores continue while the store
is full and before any stream ends, and that ``STREAMS_IN_PROGRESS`` never exceeds 20.

History byte held behind a partial beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the formatter keeps the match token in its partial beat while the lane asks for a byte that this match
produces, the copy unit never answers and the lane waits for good.

Testbench run: a stream in which a match whose source lies beyond the window tail is followed at once by a
literal, with the copy unit model answering at the shortest allowed latency. The run must finish with the
model's tokens.

Beats of a moved stream overtaken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a lane swaps while a beat of its stream still waits for the token port, the stream can be spilled,
restored into the other lane and emit its next beat first.

Testbench run: hold ``m_axis_tready`` low for 3,000 cycles across a switch, so that a beat of the outgoing
stream waits inside the block while the stream is spilled and restored. The tokens must arrive in order.

END before SWITCHED
~~~~~~~~~~~~~~~~~~~

A stream switched into an idle lane can reach its end before the context engine has sent SWITCHED. The
scheduler then receives END from a lane that it still holds as idle.

Testbench run at the partition: switch a stream whose next control byte is 0x00 into an idle lane while
``spill_ready`` is held low, then release it. SWITCHED must come out before END.

Spare bound to a lane whose answer is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler sends SWITCH to a lane inside a chunk, and the source then holds that lane's answer. The
other lane ends its stream and stays idle, because the spare waits for the named lane's boundary, and the
streams that wait are never started.

Testbench run: the heldinput round of the records run. Admission pushes out one lane of each partition, the
source holds every answer of the long streams and then lets one of them finish in a lane that was not
pushed out. A waiting stream must start within 2,000 cycles of that stream's final beat.

Live bit set at HEAD
~~~~~~~~~~~~~~~~~~~~

If the spare counts as live from HEAD on, a stream is in its slot and in the spare at once.

Testbench run at the partition: send HEAD and the DATA words with gaps between them, with an assertion that
the spare's live bit stays low until the word with ``restore_last`` is written.

Two events on one table entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the bypass from the write port, an enable followed in the next cycle by a field write of the same
stream writes the entry from stale data and loses the enable. Without the bypass from the last write, two
events two cycles apart use the register file's data for a read during the write of the same entry.

Testbench run at the scheduler: drive events on one stream in consecutive cycles and two cycles apart
(for example the final spill DATA followed by a restore decision, and END followed by a ring write to
``DESC_CTRL``), and compare the table read back over the ring with a reference table.
