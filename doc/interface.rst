==================================
Kholat-LZD interface specification
==================================

Seen from outside, ``lzd_top`` takes compressed LZMA2 bytes that it asks for
by stream, gives tokens to the LZ copy unit, asks the copy unit for history
bytes, and is programmed and read through a register ring. All ports but the
ring and scan run on ``clk``. The ring runs on ``ring_clk``, which is
asynchronous to ``clk``. ``lzd_part`` connects to the top through two links
and its own input, token, history and ring ports.

``s_axis`` and ``m_axis`` are AXI4-Stream ports. Every transfer with valid
and ready completes on a rising edge where both are high. On every port with
valid and ready, valid stays high and the fields stay unchanged until the
transfer completes. A port with valid and no ready transfers on every edge
where valid is high. Bytes of an ``s_axis`` beat beyond ``tkeep`` may hold
any value. Multi-bit fields are unsigned, and bit 0 is the least significant.
Positions and offsets count bytes from the start of the stream (output
position) or from the stream's first control byte (input offset), in 48 bits.

Ports of lzd_top
================

Every output on ``clk`` leaves from a register, behind at most the gate that
holds a valid or ready low in reset, and every input on ``clk`` enters a
register. A ready input (``in_req_ready``, ``m_axis_tready``,
``hist_req_ready``) reaches only the load enables and flags of the output
registers it governs. The external delays that these ports allow are in the
design plan (Port budgets).

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low, and the interface reset of the
       input, token and history ports
   * - ``ring_clk``
     - in
     - 1
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - chain inputs, ``[8p+7:8p]`` for partition ``p`` and ``[35:32]`` for
       the top's own chains
   * - ``scan_out``
     - out
     - 36
     - chain outputs, same order

.. list-table:: Compressed input and input requests
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_req_valid``
     - out
     - 1
     - a lane asks for bytes of one stream
   * - ``in_req_ready``
     - in
     - 1
     - the source takes the request
   * - ``in_req_stream``
     - out
     - 6
     - stream
   * - ``in_req_bytes``
     - out
     - 6
     - byte count, 1 to 32
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat of an answer
   * - ``s_axis_tready``
     - out
     - 1
     - 1 whenever the core domain is out of reset
   * - ``s_axis_tdata``
     - in
     - 128
     - bytes, the first at ``[7:0]``
   * - ``s_axis_tkeep``
     - in
     - 16
     - one bit per byte, contiguous from bit 0
   * - ``s_axis_tid``
     - in
     - 6
     - stream
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of one answer

.. list-table:: Tokens
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axis_tvalid``
     - out
     - 1
     - token beat
   * - ``m_axis_tready``
     - in
     - 1
     - the copy unit takes the beat
   * - ``m_axis_tdata``
     - out
     - 128
     - four 32-bit token words, word 0 at ``[31:0]``
   * - ``m_axis_tkeep``
     - out
     - 16
     - set in groups of four bytes for the words used
   * - ``m_axis_tid``
     - out
     - 6
     - stream
   * - ``m_axis_tuser``
     - out
     - 2
     - end status on the final beat, 0 elsewhere
   * - ``m_axis_tlast``
     - out
     - 1
     - final beat of the stream

.. list-table:: History
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``hist_req_valid``
     - out
     - 1
     - request for one byte of output
   * - ``hist_req_ready``
     - in
     - 1
     - the copy unit takes the request
   * - ``hist_req_stream``
     - out
     - 6
     - stream
   * - ``hist_req_pos``
     - out
     - 48
     - output position of the wanted byte
   * - ``hist_req_tag``
     - out
     - 5
     - ``{partition[1:0], lane[1:0], request}``, lane 0 to 2
   * - ``hist_rsp_valid``
     - in
     - 1
     - answer
   * - ``hist_rsp_ready``
     - out
     - 1
     - 1 whenever the core domain is out of reset
   * - ``hist_rsp_byte``
     - in
     - 8
     - the byte
   * - ``hist_rsp_tag``
     - in
     - 5
     - tag of the request answered

.. list-table:: Register ring (``ring_clk``)
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - packet present in this cycle
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1
     - 1 for a write, 0 for a read
   * - ``ring_in_resp``, ``ring_out_resp``
     - in, out
     - 1
     - 0 for a request, 1 for a response
   * - ``ring_in_err``, ``ring_out_err``
     - in, out
     - 1
     - response only: the access was refused
   * - ``ring_in_addr``, ``ring_out_addr``
     - in, out
     - 16
     - ``[15:12]`` hop count, ``[11:0]`` register
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - write data, or read data in a response

Compressed input
================

A lane asks for input only when it can hold the answer, and never past the
end of its current chunk. It asks first for the control byte alone, then for
the rest of the header, then for the chunk's data in pieces of at most 32
bytes. A stream has at most one request outstanding, so the block forwards
each request unchanged and remembers where to send its answer.

The source answers every request with exactly the bytes asked, in the
stream's order, on ``s_axis`` with ``tid`` equal to the stream.

- Each beat carries 1 to 16 bytes, packed from byte 0, with ``tkeep``
  contiguous from bit 0.
- ``tlast`` marks the last beat of one answer.
- Answers to different streams may interleave beat by beat. The answers of one
  stream come in request order, since only one is outstanding.
- ``s_axis_tready`` is 1 whenever the core domain is out of reset, because the
  block asks only for what it can hold.
- The block may ask again for a stream as soon as the last beat of the
  previous answer has been taken.

Tokens
======

A token beat carries tokens of one stream in four 32-bit words, filled from
word 0. ``tkeep`` has four bits set for every word used.

.. list-table:: Token words
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Content
   * - literal
     - ``[31:30]``
     - ``2'b00``
   * -
     - ``[25:24]``
     - literal count less one (1 to 3 literals)
   * -
     - ``[7:0]``, ``[15:8]``, ``[23:16]``
     - the literals in stream order, with unused bytes and ``[29:26]`` at 0
   * - match
     - ``[31:30]``
     - ``2'b01``
   * -
     - ``[8:0]``
     - length, 1 to 273 (1 for a short rep), with ``[29:9]`` at 0
   * - distance
     - ``[31:0]``
     - distance less one (rep0 form), always the word after its match word
       in the same beat

Word codes ``2'b10`` and ``2'b11`` are never sent. A match never straddles two
beats, so a match word is never word 3. Uncompressed chunks give literal
words.

- The beat with ``tlast`` is the stream's final beat. It carries the end
  status in ``tuser``: 0 OK, 1 data error, 2 unsupported, 3 uncorrectable ECC
  error. It may have ``tkeep`` all 0.
- The formatter sends a partly filled beat before its lane waits on the
  history port and at every chunk boundary.
- The partition's and the top's mergers forward a partly filled beat at
  once, without waiting to fill it.
- Beats of different streams interleave by whole beats. The tokens of one
  stream leave in order, also across a move between lanes and partitions.

History
=======

A lane asks for the previous byte of a literal, or the match byte of a
literal after a match, when its window tail does not hold it. Request 0 is the
previous byte and request 1 the match byte, and a lane has at most two
requests outstanding, so the twelve lanes have at most 24.

- ``hist_req_pos`` is the output position of the wanted byte, always below
  the stream's current output position.
- The copy unit answers each request once, with its tag, no sooner than the
  cycle after the request was taken, and in any order.
- The copy unit answers only after it has written every token of the stream
  up to that position, and it keeps taking tokens while it holds history
  requests. Those tokens have left the block, because the formatter sends its
  partial beat before the lane waits.
- ``hist_rsp_ready`` is 1 whenever the core domain is out of reset.

Register ring
=============

The ring runs from ``ring_in`` through the top's node (hop 0) and the
partitions ``u_part0`` to ``u_part3`` (hops 1 to 4) to ``ring_out``. Each node
adds one ``ring_clk`` register stage. A packet is one cycle with valid high.
The host sends one request at a time and waits for it to come back.

- A node that sees a request (``resp`` 0) with hop 0 performs the access and
  sends the packet on with ``resp`` 1, read data in ``data`` for a read and
  the write data for a write. It holds the packet until the access in its
  ``clk`` domain is done.
- A request with a nonzero hop goes on with the hop less one.
- A response passes every later node unchanged.
- A request that comes back with ``resp`` 0 matched no node, and its hop is
  the sent hop less five.
- ``err`` is 1 only when the node's ``clk`` domain is in reset. Such an access
  changes nothing.
- With both domains out of reset, a packet comes back within 16 ``ring_clk``
  cycles.

Reads of unlisted addresses return 0, and writes to them or to read-only
registers are ignored. Every register is 32 bits, and unused bits read 0.
Reset values apply after ``rst_n``.

.. list-table:: Registers of the top's node
   :header-rows: 1
   :widths: 14 24 10 12 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x4C5A4401
     -
   * - 0x001
     - ``STREAMS_IN_PROGRESS``
     - read
     - 0
     - streams in a lane, a spare or the store, 0 to 20
   * - 0x002
     - ``RESTORE_MAX_CYCLES``
     - read, write 0
     - 0
     - ``[15:0]`` longest restore since the last clear, in ``clk`` cycles
       from the scheduler's command to the partition's ready message. Writing
       0 clears it, and other values are ignored.
   * - 0x003
     - ``ECC_CORRECTED``
     - read
     - 0
     - store rows corrected on restore, held at all ones when full
   * - 0x004
     - ``ECC_UNCORRECTABLE``
     - read
     - 0
     - store rows with a double error on restore, held at all ones when full
   * - 0x005
     - ``ECC_INJECT``
     - write
     - 0
     - 1 inverts data bit 0 of the next row written to the store, and 2
       inverts data bits 0 and 1. A later 1 or 2 replaces a pending
       injection, and other values are ignored. Reads 0.
   * - 0x006
     - ``INPUT_DROPPED``
     - read
     - 0
     - ``[15:0]`` input beats that matched no outstanding request, held at all
       ones when full
   * - 0x008
     - ``REPORT_COUNT``
     - read
     - 0
     - entries in the report queue, 0 to 16
   * - 0x009
     - ``REPORT_HEAD``
     - read
     - 0
     - head entry with ``[5:0]`` stream, ``[9:8]`` status and ``[31]`` valid,
       all 0 when the queue is empty
   * - 0x00A
     - ``REPORT_OFFSET_LO``
     - read
     - 0
     - input offset ``[31:0]`` of the head entry, 0 when the queue is empty
   * - 0x00B
     - ``REPORT_OFFSET_HI``
     - read
     - 0
     - ``[15:0]`` input offset ``[47:32]``, 0 when the queue is empty
   * - 0x00C
     - ``REPORT_POS_LO``
     - read
     - 0
     - output position ``[31:0]`` of the head entry, 0 when the queue is
       empty
   * - 0x00D
     - ``REPORT_POS_HI``
     - read
     - 0
     - ``[15:0]`` output position ``[47:32]``, 0 when the queue is empty
   * - 0x00E
     - ``REPORT_POP``
     - write
     -
     - any write removes the head entry, and does nothing when the queue is
       empty
   * - 0x100 + 2s
     - ``DESC_CTRL`` of stream s
     - read, write
     - 0
     - ``[0]`` enable, ``[3:1]`` state: 0 idle, 1 waiting, 2 in a lane or
       spare, 3 in the store, 4 ended. A write's bits above 0 are ignored.
   * - 0x101 + 2s
     - ``DESC_DICT`` of stream s
     - write
     - 0
     - dictionary size in bytes, reads 0

``DESC_CTRL`` writes act by state.

- Enable 1 on an idle stream makes it waiting. It is started when it can run.
- Enable 1 on an ended stream restarts the entry as a new stream, which
  starts at output position 0. The host pops the stream's report first.
- Enable 0 on a waiting stream makes it idle again.
- Every other write is ignored. A started stream runs to its end.
- The enable bit reads 1 while the stream waits or is in progress and is
  cleared when it ends.

``DESC_DICT`` takes writes only while its stream is idle or ended. A stream
uses the dictionary size that it had when it started. It reads 0, because the
size lives in the stream table's macro, which cannot answer within a ring
access.

An end report enters the queue when the partition's end message reaches the
top, which is after the stream's final token beat has left the partition. The
stream's state becomes ended at the same time. While the queue holds 16
entries, an END that reaches the top waits there, and every later message of
its partition's spill link (READY, SWITCHED, other ENDs and spill DATA) waits
behind it. A lane frees its set when it sends its END, so its ``STATUS[7]``
reads 0 while that END waits, and the lane stays idle until the END has
entered the queue, unless it takes a spare bound to a SWITCH meanwhile (see
SWITCH). The spill link and the top's registers in front of the
scheduler hold at least eight messages of each partition, enough for the
ENDs of all its lanes beside a READY and a SWITCHED at every lane count from
2 to 4, so every ending lane of the partition sends its END and frees its
set. Only the DATA of a spill under way can fill those places first, and a
lane of that partition that ends then keeps its set until the queue has
room. A restore into that partition ends only after the host pops, and
``RESTORE_MAX_CYCLES`` includes the wait.

.. list-table:: Registers of each partition's node
   :header-rows: 1
   :widths: 14 24 10 12 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x4C5A4402
     -
   * - 0x008
     - ``CYCLES``
     - read
     - 0
     - ``clk`` cycles since the last clear
   * - 0x009
     - ``COUNTER_CTRL``
     - write
     - 0
     - ``[0]`` 1 clears every counter of the partition, ``[1]`` 1 freezes the
       counters and 0 lets them run. Reads 0.
   * - 0x010 + 4L
     - ``DECISIONS`` of lane L (0 to 2)
     - read
     - 0
     - probability-coded decisions and direct bits retired
   * - 0x011 + 4L
     - ``BUSY_CYCLES`` of lane L
     - read
     - 0
     - lane cycles in the decision loop, see below
   * - 0x012 + 4L
     - ``STATUS`` of lane L
     - read
     - 0
     - ``[7]`` the lane's set holds a stream, ``[4:0]`` lane state for
       diagnosis

Addresses of lanes 3 and above read 0. Counters are 32 bits and wrap. A
clear and a count in one cycle give 0. A freeze or a clear takes effect on
all counters of the partition in the same ``clk`` cycle.

``BUSY_CYCLES`` counts only the lane's cycles in the decision loop, for
probability-coded decisions and direct bits, that are not stalled by input,
tokens, history bytes (from the window tail after a copy or from the history
port) or a switch. A match that waits for the tail copier counts as stalled by
tokens. Chunk headers, the range coder's
initialization, set initialization and the bytes of uncompressed chunks count
in neither ``DECISIONS`` nor ``BUSY_CYCLES``. A lane whose loop never loses a
cycle of its own therefore has exactly four busy cycles per decision. The
busy count is registered one cycle behind the decision count, so a freeze or
clear in the middle of a decision can split that decision's busy cycles
between the two sides of it.

Ports of lzd_part
=================

The partition has ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` and
``scan_en`` as the top does, ``scan_in`` and ``scan_out`` of 8 bits (chains 0
to 6 on ``clk``, chain 7 on ``ring_clk``), and the ring ports of the top with
the same meaning.

.. list-table:: Links
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``restore_valid``, ``restore_ready``
     - in, out
     - 1
     - restore link message from the top
   * - ``restore_op``
     - in
     - 2
     - 0 DATA, 1 NEW, 2 HEAD, 3 SWITCH
   * - ``restore_lane``
     - in
     - 2
     - lane 0 to 2, SWITCH only
   * - ``restore_stream``
     - in
     - 6
     - stream, NEW and HEAD
   * - ``restore_addr``
     - in
     - 11
     - image address, DATA only
   * - ``restore_last``
     - in
     - 1
     - final DATA of an image
   * - ``restore_data``
     - in
     - 128
     - image word for DATA, ``[31:0]`` dictionary size for NEW and HEAD
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1
     - spill link message to the top
   * - ``spill_op``
     - out
     - 2
     - 0 DATA, 1 READY, 2 SWITCHED, 3 END
   * - ``spill_lane``
     - out
     - 2
     - lane, SWITCHED and END
   * - ``spill_stream``
     - out
     - 6
     - stream, READY, SWITCHED and END
   * - ``spill_addr``
     - out
     - 11
     - image address, DATA only
   * - ``spill_last``
     - out
     - 1
     - final message of a spill
   * - ``spill_data``
     - out
     - 128
     - image word, or the fields of SWITCHED and END

.. list-table:: Input, tokens and history
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``feed_req_valid``, ``feed_req_ready``
     - out, in
     - 1
     - input request of a lane
   * - ``feed_req_lane``
     - out
     - 2
     - lane
   * - ``feed_req_stream``
     - out
     - 6
     - stream
   * - ``feed_req_bytes``
     - out
     - 6
     - byte count, 1 to 32
   * - ``feed_valid``
     - in
     - 1
     - beat of an answer, no ready
   * - ``feed_lane``
     - in
     - 2
     - lane the beat is for
   * - ``feed_data``, ``feed_keep``, ``feed_last``
     - in
     - 128, 16, 1
     - as ``s_axis_tdata``, ``tkeep`` and ``tlast``
   * - ``tok_valid``, ``tok_ready``
     - out, in
     - 1
     - token beat
   * - ``tok_data``, ``tok_keep``, ``tok_stream``, ``tok_user``, ``tok_last``
     - out
     - 128, 16, 6, 2, 1
     - as ``m_axis_tdata``, ``tkeep``, ``tid``, ``tuser`` and ``tlast``
   * - ``hist_req_valid``, ``hist_req_ready``
     - out, in
     - 1
     - history request
   * - ``hist_req_stream``, ``hist_req_pos``
     - out
     - 6, 48
     - as at the top
   * - ``hist_req_tag``
     - out
     - 3
     - ``{lane[1:0], request}``
   * - ``hist_rsp_valid``, ``hist_rsp_ready``
     - in, out
     - 1
     - history answer, with ready at 1 out of reset
   * - ``hist_rsp_byte``, ``hist_rsp_tag``
     - in
     - 8, 3
     - as at the top

The partition merges its lanes' token beats round robin by whole beats and
takes every feed beat in the cycle it arrives. The top adds the partition
number above the partition's history tag and strips it from the answer.
Between the top's units and the ports of ``u_part1`` and ``u_part3`` the links
and feed paths take one register stage more than those of ``u_part0`` and
``u_part2``, and the token and history paths of ``u_part0`` and ``u_part2``
one more than those of the east column. The message rules below do not depend
on these stages.

Link messages
-------------

Both links carry one message per accepted cycle. A set image is 858 words.
An image address with bit 10 at 0 names set word ``{row[7:0], pair[1:0]}`` in
bits 9 to 0 (730 words: 727 probability words and state words A, B and C).
With bit 10 at 1 it names tail word ``[6:0]`` (128 words). The memory map
gives the layout.

.. list-table:: Restore link, top to partition
   :header-rows: 1
   :widths: 15 85

   * - Message
     - Meaning
   * - NEW
     - Start ``restore_stream`` in the spare with dictionary size
       ``restore_data[31:0]``. The partition sets every probability word to
       1024 (243 cycles) and every tail row to zero (256 cycles, alongside),
       writes new-stream state words and the set's meta register, and then
       sends READY. A later spill of the stream therefore sends tail words
       that it has not written yet as zero.
   * - HEAD
     - A stored stream comes into the spare, with the same fields as NEW. The
       partition records the stream. 858 DATA messages follow.
   * - DATA
     - One image word. The top sends each of the 858 words once, in any order
       but with the state words last (A, B, C) and never two tail words in
       consecutive messages. ``restore_last`` marks the final one. After
       writing it the partition sets the meta register and sends READY.
   * - SWITCH
     - Lane ``restore_lane`` takes the spare at its next chunk boundary, or at
       once if it is idle. Until that lane begins its switch, another lane of
       the partition that goes idle takes the spare in its place.

.. list-table:: Spill link, partition to top
   :header-rows: 1
   :widths: 15 85

   * - Message
     - Meaning
   * - READY
     - The spare holds ``spill_stream`` ready to run.
   * - SWITCHED
     - Lane ``spill_lane`` took the spare. This is the lane that the SWITCH
       named, or an idle lane of the partition that took the spare in its
       place, with ``spill_data[0]`` at 0. ``spill_data[0]`` is 1 when the
       outgoing set held a stream (``spill_stream``), whose image follows as
       858 DATA messages. When it is 0, ``spill_last`` is 1 on this message.
       Sent only after every token beat of the outgoing stream has left the
       ``tok`` port.
   * - END
     - The stream ``spill_stream`` of lane ``spill_lane`` ended.
       ``spill_data[1:0]`` is the status, ``[49:2]`` the input offset and
       ``[97:50]`` the output position. Sent only after the stream's final
       token beat has left the ``tok`` port.
   * - DATA
     - One image word. The partition sends the probability words in
       ascending word index with the tail words between them, never two in
       consecutive messages, and the state words last. ``spill_last`` marks
       the final one.

The report's input offset is that of the end byte 0x00 for OK and of the
chunk's control byte for an unsupported chunk or a data error, even when the
error is found in the middle of the chunk. The output position is the
stream's output position at the start of that chunk, before any item of the
chunk. For an ECC error both come from the restored state word A, which was
written at a chunk boundary.

Message order:

- The top sends NEW or HEAD only while the spare is empty, which is after the
  final DATA of its spill has been accepted, or after a SWITCHED with
  ``spill_data[0]`` 0.
- The top sends SWITCH only while the spare is ready, and no other SWITCH
  until the SWITCHED that answers it.
- An END may come between the DATA messages of a spill. READY never does.
- An END never overtakes the SWITCHED that brought its stream into the lane.
  The spill link gives SWITCHED priority and holds back every END while a
  SWITCHED waits to be sent.
- When the lane named by a pending SWITCH ends its stream, the partition sends
  END, the lane goes idle and takes the spare, and SWITCHED follows with
  ``spill_data[0]`` 0.
- While the lane named by a pending SWITCH has not begun its switch, an idle
  lane of the partition takes the spare in its place, the one with the lowest
  number if there are several. SWITCHED names that lane, with
  ``spill_data[0]`` 0, and follows its END. The named lane keeps its stream.
  It begins its switch at its chunk boundary or when it goes idle, and keeps
  the SWITCH from then on, also when another lane goes idle in the same
  cycle.

A message that its receiver does not expect is a protocol error, and the
receiver's assertions fail on it.

- At the partition: NEW or HEAD while the spare is live or the context engine
  is busy, DATA without HEAD, ``restore_last`` on any but the final word,
  SWITCH while the spare is not ready, and a second SWITCH before SWITCHED.
- At the top: READY when no stream is being prepared or for another stream,
  SWITCHED without a pending SWITCH, SWITCHED from another lane than the
  SWITCH named unless it has ``spill_data[0]`` 0 and the SWITCH named a lane
  held busy, SWITCHED with
  ``spill_data[0]`` 1 from a lane held idle or naming another stream,
  SWITCHED with ``spill_data[0]`` 0 from a lane held busy, END from a lane
  held idle or naming another stream, and spill DATA without a spill, out of
  order or with ``spill_last`` on any but the final word.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A lane reads a probability word whose slot write is still pending
     - The read returns the word with every earlier write merged in. Read
       and write of one set never fall in the same cycle, because the lane
       schedules its write-back into a cycle without a read.
   * - The context engine and a lane on one set
     - Never meet. The context engine reaches only the spare, and no lane
       points to it.
   * - Two history requests of one lane
     - Both are outstanding at once and each is answered once, in either
       order, told apart by the request bit. They may name the same position
       (rep0 of 0), and each still gets its own answer.
   * - History requests and answers of different lanes
     - Requests leave one a cycle, round robin over partitions and in a free
       order within a partition. Answers come one a cycle, in any order.
   * - A restore and a spill of one set
     - Never overlap. The spill follows SWITCHED, and NEW or HEAD follows the
       spill's final DATA.
   * - A restore from a store slot and a spill into it
     - Never overlap. A slot freed by a restore is held for its partition's
       next outgoing stream, whose spill follows a SWITCH, which follows the
       restore's READY.
   * - A switch while the tail copier runs
     - The lane takes the switch at the next chunk boundary, after the copier
       has drained and the partial beat has been sent. The spilled tail holds
       every byte the copier wrote.
   * - A switch for a lane whose stream ends
     - END first, then the idle lane takes the spare (SWITCHED with data bit
       0 at 0), unless another lane of the partition went idle first, which
       then takes it.
   * - A switch for a lane that has not reached its chunk boundary and the
       end of another lane's stream
     - The lane that ends takes the spare once it has sent its END, and
       SWITCHED names it. If the named lane reaches its boundary first, or in
       the same cycle, it keeps the switch and the other lane waits for the
       next spare.
   * - Tail prefetch after a match and the tail copier
     - The prefetch reads first and the copier waits.
   * - Input for a stopped stream and a new stream with the same number
     - Cannot meet. The stopped stream holds its lane until every requested
       byte has arrived and been discarded, and only then reports its end.
       The host can restart the number only after the report.
   * - Answers to several streams on ``s_axis``
     - Each beat goes to the lane that asked for its stream.
   * - A ring write to ``DESC_CTRL`` and a scheduler update of the same stream
       in one cycle
     - The scheduler's update comes first and the ring write applies to its
       result.
   * - A report entering the queue and ``REPORT_POP`` in one cycle
     - Both take effect.
   * - A counter clear and a count in one cycle
     - The counter reads 0 afterwards.
   * - A reset during a transfer
     - See `Resets`_.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low. Each asserts inside the block at once and
releases through a four-stage synchronizer.

At power-up both resets must be applied, in any order or together, before
either domain is used. The ring side of each node clears its request while it
sees the core in reset, whatever state it holds, so a core that leaves reset
does not take the ring's power-up state for a register access. The ring's packet
registers have no such path, and a packet left from power-up can still reach a
node until ``ring_rst_n`` has been applied. After power-up either reset may be
applied alone.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 16 22 22 40

   * - Reset
     - ``clk`` cycles
     - ``ring_clk`` cycles
     - Functional mode
   * - ``rst_n``
     - 8
     - 4
     - 40 ns (4 ``ring_clk`` cycles govern)
   * - ``ring_rst_n``
     - none of its own (84 at 0.952 ns)
     - 8
     - 80 ns

Eight cycles of a reset's own clock cover the four synchronizer stages and
four edges of the aligned reset, in which every synchronous-reset flop, both
stages of each crossing into the domain and the handshake flop behind them
clear. ``rst_n`` must also last 4 ``ring_clk`` cycles, so that the ring side
of every node sees the core in reset through its two-stage synchronizer and
drops its handshake. ``ring_rst_n`` has no limit in ``clk`` cycles, because
the core side of a node returns its acknowledge to idle by itself within 3
``clk`` cycles of the request falling.

From the assertion of a reset, every valid and ready output of its domain is
low. A transfer completes only on an edge before the assertion, and a beat
that was being offered is lost. After release, the domain's ports first
accept or offer a transfer on the fifth rising edge of their clock, or the
sixth when the synchronizer's first stage resolves late.

``rst_n`` alone:

- Decoding stops, and every stream is lost: the stream table reads idle with
  dictionary size 0, sets and store slots are empty, the report queue is
  empty and every counter is 0.
- The input source and the copy unit reset with ``rst_n`` and drop every
  request, answer and beat in flight. No answer from before the reset is
  accepted after it.
- The ring keeps running. A request to a node whose ``clk`` domain is in
  reset comes back with ``err`` 1 and changes nothing. The node learns of the
  core's reset through a two-stage synchronizer on ``ring_clk``, so it goes
  on refusing for up to 3 ``ring_clk`` cycles after the core leaves reset,
  which is within 4 ``ring_clk`` cycles of ``rst_n`` rising. Later requests
  are performed.

``ring_rst_n`` alone:

- Decoding goes on, and every register in the ``clk`` domain keeps its value.
- A packet in flight anywhere in the ring is dropped, and ``ring_out_valid``
  is low. A register write that a node had already handed to its ``clk``
  domain is performed whole. Any other is not performed. No write is ever
  partial.
- After release a node takes packets from the fifth rising edge of
  ``ring_clk``, or the sixth. A packet sent earlier is dropped, so the host
  sends its first packet no earlier than the sixth edge. A packet whose access
  must wait for the core side to finish the previous handshake waits up to 3
  more ``ring_clk`` cycles. The host sends again what it had in flight.

Both together act as ``rst_n`` and ``ring_rst_n`` each alone. The first access
after a reset ends is served as above.

Scan
====

In shift mode ``scan_en`` is 1, both clocks run at 10 ns, and every flop of a
chain shifts from ``scan_in`` to ``scan_out`` of its chain. Chains are split by
clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - ``lzd_top`` bits
     - Clock
   * - Partition ``p``, chains 0 to 6
     - ``[8p+6:8p]``
     - ``clk``
   * - Partition ``p``, chain 7
     - ``[8p+7]``
     - ``ring_clk``
   * - Top's own, chains 0 to 2
     - ``[34:32]``
     - ``clk``
   * - Top's own, chain 3
     - ``[35]``
     - ``ring_clk``

In the RTL the scan outputs are tied low, and the top passes the partitions'
outputs through. The chains are stitched in the layout.
