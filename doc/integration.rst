=============================
Kholat-LZD integration notes
=============================

The accelerator carries two Kholat-LZD blocks. Each one works with an input
source that holds the compressed LZMA2 data of its streams, an LZ copy unit
that keeps the dictionaries and writes the output, and host software that
programs it over the register ring. These notes say what those neighbours
must do. The ports and their rules are in the interface specification, and
the port budgets and pin edges in the plan.

Input source
============

The block asks for input, and it never takes bytes that it did not ask for.

- Take a request on ``in_req`` whenever it can, and answer it with exactly
  the number of bytes asked, the next bytes of that stream's LZMA2 data.
- Send the answer on ``s_axis`` with ``tid`` equal to the stream, 1 to 16
  bytes a beat packed from byte 0, and ``tlast`` on the answer's last beat.
- Answers of different streams may interleave beat by beat, in any order. A
  stream never has two requests outstanding.
- The data of a stream starts at its first chunk's control byte and runs to
  the end byte 0x00. The block never asks for more.
- Reset with ``rst_n``. After a reset no beat of an earlier answer may be
  sent.

``s_axis_tready`` is 1 whenever the block is out of reset. A slow answer
stalls only the lane that asked, and a stream that the block has stopped is
kept on its lane until its answer has arrived in full.

Copy unit
=========

The copy unit takes the token beats, writes the output of each stream, and
answers history requests from what it has written.

- Keep at least the stream's dictionary size of output for every stream in
  progress. A request names a position within the dictionary size before the
  stream's current output position.
- Answer a history request only after writing every token of that stream up
  to the requested position.
- Keep taking tokens while holding history requests. The tokens that an
  answer depends on have left the lane before it waits, but they may still be
  queued in the block behind other beats, and they reach the copy unit only
  through ``m_axis``.
- Answer each request once, with its tag, no sooner than the cycle after the
  request was taken. Answers may come in any order.
- Treat the beat with ``tlast`` as the end of the stream, with ``tuser`` as
  its status. It may carry no tokens. The next beat with the same ``tid`` is
  the first of a new stream at output position 0.
- Reset with ``rst_n``, dropping requests held and answers not yet given.

Tokens of one stream arrive in order, and beats of different streams
interleave by whole beats.

Host software
=============

- Send one ring request at a time and wait for it to return. A request that
  returns with ``err`` 1 was refused because the core was in reset or had
  left it less than 4 ``ring_clk`` cycles before, and changed nothing.
- Start a stream by writing ``DESC_DICT`` and then ``DESC_CTRL`` with enable
  set. Up to 20 streams are in progress at once. The others wait.
- Read and pop the report queue. Every stream end, OK included, leaves one
  entry, and while 16 entries wait, ending streams hold their lanes.
- Pop a stream's report before restarting its number.
- A stream reported unsupported (lc+lp above 3) is resumed in software from
  the reported input offset, which is the control byte of the chunk that set
  those properties, and the reported output position. That chunk resets the
  state and properties, and the dictionary up to that position is in the copy
  unit's output.
- A stream reported with a data error or an ECC error is corrupt from the
  reported chunk on.
- The block cannot finish a stream whose data ends inside a chunk. Enable only
  streams whose LZMA2 data the source can supply to the end byte.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.05 GHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

Both clocks enter on the south edge. The block needs no phase relation
between them, and crosses between them only in its ring nodes.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time,
alone or together, without regard to the clocks, for at least the minimum
lengths of the interface specification. The input source and the copy unit must share ``rst_n``
as their interface reset. The register ring's driver resets with
``ring_rst_n`` and resends any request that was in flight.

Scan
====

Scan uses ``scan_en`` and 36 chains, ``scan_in[35:0]`` to ``scan_out[35:0]``.
Chains ``8p`` to ``8p+6`` of partition ``p`` and chains 32 to 34 of the top
run on ``clk``. Chains ``8p+7`` and 35 run on ``ring_clk``. In shift mode hold
``scan_en`` at 1 and run both clocks at 100 MHz. Every clock gate passes its
clock while ``scan_en`` is 1. The chains are stitched by location in the
layout, and the flow reports their lengths.

Power and placement
===================

The block takes VDD and VSS at M9 from bumps at 30 um pitch per rail, and its
static drop stays within 3% in all (2% at the top and 1% in each partition).
Compressed input pins are on the west edge, token and history pins on the
east edge, and ring, clock, reset and scan pins on the south edge.
