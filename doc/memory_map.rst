=====================
Kholat-LZD memory map
=====================

Each partition keeps four probability sets, one for each of its three lanes
and a spare, and each set holds one stream's LZMA probabilities, three state
words and a 2 KB window tail. The top keeps the stream table, the context store for eight
suspended streams, and the report queue. This map lists every logical array
with its shape and count, as planned on the 256x128 macro and as built after
that macro was withdrawn. The release changes only the macros that hold a
set's words (Set layout). The probability arrays, the state words, the window
tail and the top's arrays keep their shapes and counts.

Figures that rest on the abstract SRAM models (the kit's fakeram timing and
sizes, and the per-macro power) are estimates.

LZMA probabilities
==================

A stream's probabilities are the arrays of the LZMA decoder, each 11 bits and
set to 1024 by a state reset. With pb at most 4 there are 16 position states.
With lc+lp at most 3 there are at most eight literal coders, and the set
always reserves all eight, so a change of lc or lp never moves another array.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Array
     - Shape
     - Count
     - Read per
   * - ``is_match``
     - 12 states x 16 position states
     - 192
     - symbol
   * - ``is_rep0_long``
     - 12 states x 16 position states
     - 192
     - rep0 match
   * - ``is_rep``
     - 12 states
     - 12
     - match
   * - ``is_rep_g0``
     - 12 states
     - 12
     - rep match
   * - ``is_rep_g1``
     - 12 states
     - 12
     - rep match
   * - ``is_rep_g2``
     - 12 states
     - 12
     - rep match
   * - ``pos_slot``
     - 4 length states x 64
     - 256
     - match
   * - ``pos_special``
     - 114 (distances below 128)
     - 114
     - match
   * - ``pos_align``
     - 16
     - 16
     - match
   * - ``match_len``
     - choice, choice2, low 16 x 8, mid 16 x 8, high 256
     - 514
     - match
   * - ``rep_len``
     - choice, choice2, low 16 x 8, mid 16 x 8, high 256
     - 514
     - rep match
   * - ``literal``
     - 8 coders x 768 (2^(lc+lp) coders used)
     - 6,144
     - literal bit
   * - Total
     -
     - 7,990
     -

Compaction and merging
======================

We map the probabilities to macros by the two restructurings of
*Global Multimedia System Design Exploration using Accurate Memory
Organization Feedback*, section 4.3, "Basic group structuring".

Compaction packs words of one narrow array into a wider word. The 11-bit
probabilities go eleven to a 128-bit word, in bits 120 to 0, slot ``k`` at
``[11k+10:11k]``, with bits 127 to 121 at 0. The 7,990 probabilities fill 727
words with 7 slots to spare. The section names the cost of compaction as an
extra read for each write. Here it costs nothing, because every write-back
follows the decision's own read of the same word, and the set merges the new
probability into the word register that holds that read.

Merging joins arrays that are read at one index into one wider word. We apply
it twice.

- Each 128-bit word is split over a pair of 256x64 macros at one address.
- The three pairs of a set are read together at one row, as one 384-bit
  word, and the pair is selected after the read.

Selecting the pair after the read keeps a single row address for all six
macros. Selecting it before the read would put a pair decode onto the D4
address path, which is the tightest path of the loop. The section's cost of
merging, an extra read for a write to one member, does not arise, because a
write enables only the pair it writes. A read enables all six macros, so its
energy is three times that of a one-pair read (an estimate from the
per-macro power).

Set layout
==========

.. list-table:: Set words before and after the release
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Before (256x128)
     - After (three pairs of 256x64)
   * - Probability and state words
     - 730 of 768 words in three 256x128 macros, one macro read per access
     - 730 of 768 words, three words per row, all six macros read at one row
   * - Word ``w``
     - macro ``w mod 3``, row ``w div 3``
     - pair ``w mod 3`` (macros ``2p`` low, ``2p+1`` high), row ``w div 3``
   * - Window tail
     - one 256x64
     - one 256x64
   * - Macros per set
     - 4 (3 x 256x128, 1 x 256x64)
     - 7 (7 x 256x64)
   * - Read latency
     - one cycle, 218 ps clock to output (estimate)
     - the same
   * - Macros per partition
     - 20 at four lanes
     - 35 at four lanes, 28 at the three built

A set address is ``{row[7:0], pair[1:0]}`` with pair 0 to 2, and the word
index is ``w = 3 x row + pair``.

.. list-table:: Set words
   :header-rows: 1
   :widths: 30 35 35

   * - Words
     - Index
     - Rows and pairs
   * - Probability words
     - 0 to 726
     - rows 0 to 241, all pairs, and row 242 pair 0
   * - State word A
     - 727
     - row 242 pair 1
   * - State word B
     - 728
     - row 242 pair 2
   * - State word C
     - 729
     - row 243 pair 0
   * - Unused
     - 730 to 767
     - row 243 pairs 1 and 2, rows 244 to 255

Probability-to-word mapping
---------------------------

The probabilities take one linear index ``L`` from 0 to 7,989, in the order
of the table below. Index ``L`` is in word ``L div 11`` at slot ``L mod 11``,
which is row ``L div 33``, pair ``(L mod 33) div 11``. The map fills words 0
to 726, and word 726 holds indices 7,986 to 7,989 in slots 0 to 3. The
literal coders keep their place for every lc and lp.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Array
     - First ``L``
     - Count
     - Index inside the array
   * - ``is_match``
     - 0
     - 192
     - state x 16 + position state
   * - ``is_rep0_long``
     - 192
     - 192
     - state x 16 + position state
   * - ``is_rep``
     - 384
     - 12
     - state
   * - ``is_rep_g0``
     - 396
     - 12
     - state
   * - ``is_rep_g1``
     - 408
     - 12
     - state
   * - ``is_rep_g2``
     - 420
     - 12
     - state
   * - ``pos_slot``
     - 432
     - 256
     - length state x 64 + tree node (1 to 63)
   * - ``pos_special``
     - 688
     - 114
     - slot base - slot - 1 + reverse tree node
   * - ``pos_align``
     - 802
     - 16
     - reverse tree node (1 to 15)
   * - ``match_len``
     - 818
     - 514
     - choice 0, choice2 1, low 2 + position state x 8 + node, mid 130 +
       position state x 8 + node, high 258 + node
   * - ``rep_len``
     - 1,332
     - 514
     - as ``match_len``
   * - ``literal``
     - 1,846
     - 6,144
     - coder x 768 + node (plain 1 to 255, matched 0x101 to 0x2FF)

Both candidate addresses of a decision are formed off the compare path.

- In D1 the sequencer steps the tree twice, for bit 0 and for bit 1, giving
  two next contexts (base and node).
- In D2 each candidate's ``L`` is base + node, and its row is
  ``(L x 993) >> 15``, which equals ``L div 33`` for every ``L`` below 7,997.
- In D3 the offset ``L - 33 x row`` gives the pair by comparison with 11 and
  22, and the slot as the offset less 11 x pair.
- In D4 the compare result selects one of the two registered candidates.
- The literal root after ``is_match`` depends on the previous byte and the
  match byte, which may arrive late after a match. Its address comes from a
  24-entry constant table indexed by coder, matched flag and the match byte's
  top bit, registered in D3 and selected in D4.

The initialization writes 11 x 1024 into slots 0 to 10 of every probability
word and 0 into bits 127 to 121, and it leaves the state words alone. Slots 4
to 10 of word 726 and the indices that are never read (node 0 of every tree,
and literal nodes 0x100 and 0x200) keep 1024.

State words
-----------

.. list-table:: State word A
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[47:0]``
     - output position
   * - ``[95:48]``
     - input offset
   * - ``[99:96]``
     - LZMA state, 0 to 11
   * - ``[107:100]``
     - properties byte (lc + 9 x lp + 45 x pb), 0xFF until a chunk gives
       properties
   * - ``[118:108]``
     - known tail bytes, 0 to 2,047 (bytes before the position that the tail
       holds)
   * - ``[126:119]``
     - 0
   * - ``[127]``
     - store error, set by the DMA in a restored image when a row of the slot
       had a double-bit error, and 0 in the set otherwise. A lane that loads
       A with this bit set stops the stream with status 3.

.. list-table:: State word B
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[31:0]``
     - rep0
   * - ``[63:32]``
     - rep1
   * - ``[95:64]``
     - rep2
   * - ``[127:96]``
     - rep3

.. list-table:: State word C
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[31:0]``
     - output bytes since the last dictionary reset, held at 2^32 - 1 when
       full
   * - ``[127:32]``
     - 0

Rep distances are held in the LZMA form, distance less one. The distance
check and the position bits of the literal and ``pos_state`` contexts count
from the last dictionary reset, which state word C keeps across a move
between sets. A new stream's state words are all 0 except the properties
byte, which is 0xFF. A
dictionary reset is needed while the output position is 0, and properties
are needed while the properties byte is 0xFF.

Window tail
-----------

The tail is 2,048 bytes in one 256x64 macro. The byte at output position
``q`` is in row ``(q / 8) mod 256``, bits ``[8k+7:8k]`` with ``k = q mod 8``.
On the links, tail word ``t`` (0 to 127) is rows ``2t`` (bits 63 to 0) and
``2t+1`` (bits 127 to 64).

Registers of the set
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Register
     - Fields
     - Bits
   * - Meta
     - live, stream, dictionary size
     - 1 + 6 + 32
   * - Word register
     - last word read with later writes, its address
     - 128 + 10

Top arrays
==========

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Array
     - Shape
     - Count
     - Storage
   * - Stream table
     - 64 entries x 64 bits
     - 1
     - one 64x64 two-port macro, with 64 valid flags in flops
   * - Context store
     - 8 slots x 512 rows x 256 bits
     - 1
     - sixteen 256x256 macros
   * - Report queue
     - 16 entries x 104 bits
     - 1
     - flops

Stream table
------------

The scheduler reads and writes the table through one pipeline with a bypass.
A valid flag per entry, cleared by ``rst_n``, makes an entry read as idle with
dictionary size 0 until it is first written, so the table needs no clearing
pass after reset.

.. list-table:: Stream table entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[31:0]``
     - dictionary size
   * - ``[34:32]``
     - state: 0 idle, 1 waiting, 2 in a lane or spare, 3 in the store, 4 ended
   * - ``[37:35]``
     - place: the partition in state 2, the store slot in state 3
   * - ``[63:38]``
     - 0

Context store
-------------

Each slot takes two macros. Row ``r`` of slot ``s`` is in macro
``2s + r[8]`` at address ``r[7:0]``. Macro ``m`` stands in floorplan column
``2 (m div 8) + m mod 2``, row ``(m div 2) mod 4``, and a read returns the
corrected row six cycles after ``rd_en``. A row carries 247 data bits and is
protected by an extended Hamming code. Bit 0 of the stored row is the overall
parity, bits 1 to 255 are the Hamming positions with the check bits at the
powers of two, and data bit ``j`` is in the ``j``-th remaining position.
Data bits 0 and 1 are at positions 3 and 5.

.. list-table:: Rows of a slot
   :header-rows: 1
   :widths: 20 80

   * - Rows
     - Content
   * - 0 to 363
     - probability words ``2i`` (data bits 120 to 0) and ``2i+1`` (data bits
       241 to 121) in row ``i``, with word 726 alone in row 363
   * - 364 to 491
     - tail word ``r - 364`` in data bits 127 to 0
   * - 492
     - state word A bits 118 to 0 in data bits 118 to 0, state word B in data
       bits 246 to 119
   * - 493
     - state word C in data bits 127 to 0
   * - 494 to 511
     - unused

A slot thus uses 364 + 128 + 2 = 494 of its 512 rows. Only the 121 used bits
of a probability word and the 119 used bits of state word A are stored, so
two probability words, or state words A and B, fit a row.

Report queue
------------

Each entry holds stream (6 bits), status (2), input offset (48) and output
position (48). The queue holds 16 entries and is read and popped over the
ring.

Macro summary
=============

The first two columns count the block at four lanes, on the 256x128 macro
and after its withdrawal. The others are the block as built at three lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Macro (size in um)
     - Before
     - After, 4 lanes
     - Built, 3 lanes
     - Area each (um2)
     - Area built (um2)
     - Power built at full rate (mW)
   * - 256x128
     - 60
     - 0
     - 0
     -
     -
     -
   * - 256x64 (16.72 x 42.0)
     - 20
     - 140
     - 112
     - 702
     - 78,651
     - 392.0
   * - 256x256 (33.25 x 84.0)
     - 16
     - 16
     - 16
     - 2,793
     - 44,688
     - 144.0
   * - 64x64 two-port (8.36 x 28.0)
     - 1
     - 1
     - 1
     - 234
     - 234
     - 1.5
   * - Total
     - 97
     - 157
     - 129
     -
     - 123,573
     - 537.5

Areas, timing and power in this table are those of the abstract macro
models and are estimates.

The built block's instances are counted by master and level below. The
partition's netlist holds its 28 set macros, and the top's netlist holds the
store and the stream table and places the partition four times.

.. list-table:: Macro instances by level
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - Master
     - Level
     - Each
     - Copies
     - Total
   * - ``fakeram_256x64``
     - ``lzd_part``
     - 28
     - 4
     - 112
   * - ``fakeram7_256x256``
     - ``lzd_top``
     - 16
     - 1
     - 16
   * - ``fakeregfile_64x64``
     - ``lzd_top``
     - 1
     - 1
     - 1
   * - Total
     -
     -
     -
     - 129

``make check-memory-map`` reads this table and counts the macro instances of
both final netlists by master against it. A row that it cannot read fails the
check, as does a master that the table does not list.
