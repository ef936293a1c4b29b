Reference model
===============

The reference model (``model/lzd_ref.py``) decodes the LZMA2 chunk data of one stream the way a lane does and
gives what the testbench checks against. It is written from the LZMA and LZMA2 definitions and uses no library
decoder, because it must count every binary decision. The test-case generator (``tests/gen_cases.py``) runs it to
write ``expect.hex``, ``expindex.hex`` and ``figures.hex`` of each case in ``tests/cases/``.

What it computes
----------------

For each stream, given its input bytes and dictionary size, the model returns:

- the canonical items: literals, matches (length and distance minus 1) and one end item
- the end status, the reported input offset and the output position at the end
- the number of probability-coded decisions and of direct bits
- the uncontended lane cycle count, 4 x (decisions + direct bits)
- the matches after which the window tail must hold the next literal's previous byte (bit 61 of the
  match item), by the rules in the testbench notes, section Window tail marks
- the output bytes, which the checks compare with ``lzma.decompress``

Input offsets count from the stream's first input byte. Output positions count from the stream's first output
byte and are not reset by a dictionary reset. The end position is printed by ``python3 model/lzd_ref.py CASE``
but is not in the case files, whose formats carry only the status and offset. For a data error found inside a
chunk the model prints the position where it stopped, while the block reports the position at the start of the
failing chunk. The testbench therefore adds that position up from the chunk sizes.

Decisions and direct bits
-------------------------

The range decoder normalizes right after each decision and each direct bit, as the lane does. Every LZMA chunk
starts a new range decoder on five bytes. Uncompressed chunks cost no decision. The counts per symbol are below,
where L is the length coder's share (4 for lengths 2 to 9, 5 for 10 to 17, 10 for 18 to 273).

.. list-table::
   :header-rows: 1

   * - symbol
     - decisions
     - direct bits
   * - literal, plain or after a match
     - 9
     - 0
   * - short rep (length 1 at rep0)
     - 4
     - 0
   * - rep0 or rep1 match
     - 4 + L
     - 0
   * - rep2 or rep3 match
     - 5 + L
     - 0
   * - match, distance slot below 4
     - 8 + L
     - 0
   * - match, slot 4 to 13
     - 8 + L + (slot / 2 - 1)
     - 0
   * - match, slot 14 and above
     - 12 + L
     - slot / 2 - 5

The counts are exact. The stream's uncontended lane cycle count is 4 x (decisions + direct bits).
It leaves out chunk headers, the bytes of uncompressed chunks, the 243-cycle set initialisation, waits on
input, tokens and history, and stream switches.

Set initialisation
------------------

A chunk that resets state (control 0xA0 and above) rewrites every probability of its set to 1024, which
takes the lane 243 cycles, but only when the stream has output at least one byte. Before the first output
byte no probability has been written since the context engine prepared the set for the new stream (NEW),
which set every probability to 1024, so the lane skips the rewrite. A stream's first LZMA chunk always resets state,
so its rewrite is always skipped. The model counts the rewrites that remain as ``set_inits``.

Block estimate
--------------

``estimate_block`` spreads a case's streams over the block's twelve lanes round robin (stream i on lane
i mod 12). A lane's load is the sum of its streams' lane cycles plus 243 cycles for each set rewrite. The
round-robin estimate is the largest load, and the balanced estimate is the total load divided by
twelve, which is what a scheduler that keeps every lane busy would reach. Both are estimates. They ignore
switches, restores and every stall, and the real scheduler moves streams between lanes at chunk boundaries.

For the sustained workload (32 streams, 744,827 counted decisions) the model gives 2,979,308 lane cycles and
no set rewrite, since every stream resets state only in its first chunk. The round-robin estimate is 302,332
cycles (2,464 decisions per 1,000 cycles) and the balanced estimate 248,276 cycles (3,000 per 1,000
cycles).

Stopping rules
--------------

A stream ends OK at control byte 0x00, with the offset of that byte. It stops with a data error at the first of
the faults below, and the reported offset is the control byte of the chunk in which it occurs.

.. list-table::
   :header-rows: 1

   * - data error
     - detected
   * - reserved control byte (0x03 to 0x7F)
     - at the control byte
   * - first chunk without a dictionary reset (control 0x02 or 0x80 to 0xDF)
     - at the control byte
   * - LZMA chunk without a properties reset while none is in force (control below 0xC0)
     - at the control byte
   * - properties byte above 224
     - at the properties byte
   * - first byte of the range decoder not zero
     - at the range decoder's start
   * - range decoder needs a byte past the packed size
     - at the next decision, or at the chunk's end, after the normalization that found no byte
   * - distance beyond the output since the last dictionary reset, or beyond the dictionary size
     - at the match's last decision
   * - match longer than the chunk's remaining unpacked size
     - at the match's last decision
   * - packed bytes left over, or a nonzero code, at the chunk's unpacked end
     - after the chunk's last symbol

A chunk whose properties give lc+lp above 3 stops the stream as unsupported, before any decision of that chunk.
The offset is that chunk's control byte and the position is the output position before it.

Items already decoded stay emitted. A symbol's item is emitted once its last decision is done and, for a match,
its distance and length pass the checks. A failing match is not emitted, and its decisions are counted. When the
normalization after a symbol's last decision finds no byte, that symbol is still emitted and the stream stops at
the next decision, which is not counted. The end item follows the last emitted item.

Rules we settled
----------------

- A dictionary reset (control 0x01 or 0xE0 and above) also marks the properties as missing, so the next LZMA
  chunk must carry a properties byte. This is what the reference decoders do. A lane can keep it by writing
  properties byte 8'hFF into state word A at every dictionary reset.
- The state is not required to reset after an uncompressed chunk. An LZMA chunk with control 0x80 after one
  goes on with the state and rep distances from before it.
- The position used for pos_state and the lp bits counts from the last dictionary reset. Each dictionary reset is
  followed by a properties reset, which sets every probability back to 1024, so any fixed offset only renames
  the contexts. A lane may therefore use the stream's output position, and the ``chunks`` case shows both give
  the same result. The distance check cannot take this shortcut and needs the output since the last dictionary
  reset.
- A short rep is a match item of length 1.
- Every valid properties byte with lc+lp above 3 is unsupported, including lc+lp above 4, which LZMA2 forbids.
- The first byte of every LZMA chunk's range decoder must be zero.

Verification
------------

The generator refuses to write a case when a stream's status differs from the one it was built for, when a
stream that ends OK decodes to other bytes than ``lzma.decompress``, or when ``lzma.decompress`` accepts a stream
built as corrupt. ``tests/test_ref.py`` checks the written files against the model, rebuilds the output from the
items alone and compares it with ``lzma.decompress``, checks each corrupt stream's status and cause, and decodes
the unsupported streams in full with the limit raised to 4. It runs as ``python3 tests/test_ref.py`` and under
pytest. A copy of the cases with one expected byte flipped made it fail in ``test_basic``, and so did a copy of
the model that checked distances against the whole stream's output (``test_corrupt``).

Test cases
----------

``python3 tests/gen_cases.py`` writes every case in about 2 s. The encoder is Python's ``lzma`` module where the
case needs no control over chunks, and the generator's own range encoder and greedy parser where it needs
chosen chunk boundaries, resets, distances or faults.

.. list-table::
   :header-rows: 1

   * - case
     - streams
     - input bytes
     - items
     - decisions
     - direct bits
     - estimate (cycles)
   * - basic
     - 4
     - 2,228
     - 2,170
     - 6,694
     - 46
     - 15,888
   * - chunks
     - 5
     - 1,662
     - 1,680
     - 7,609
     - 57
     - 18,295
   * - props
     - 2
     - 1,081
     - 864
     - 8,435
     - 109
     - 18,714
   * - unsupported
     - 4
     - 2,356
     - 1,098
     - 7,663
     - 80
     - 16,052
   * - corrupt
     - 16
     - 6,958
     - 4,145
     - 36,921
     - 265
     - 23,916
   * - farmatch
     - 2
     - 759
     - 840
     - 8,805
     - 127
     - 19,032
   * - records
     - 2
     - 784
     - 665
     - 6,603
     - 34
     - 14,772
   * - workload
     - 32
     - 87,812
     - 65,518
     - 688,232
     - 56,595
     - 302,332
   * - many
     - 30
     - 6,164
     - 5,220
     - 48,670
     - 137
     - 23,956

The estimate column is the round-robin block estimate.
