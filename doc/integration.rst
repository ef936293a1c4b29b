=============================
Kholat-LZD integration notes
=============================

The accelerator carries two Kholat-LZD blocks. Each one works with an input
source that holds the compressed LZMA2 data of its streams, an LZ copy unit
that keeps the dictionaries and writes the output, and host software that
programs it over the register ring. These notes say what those neighbours
must do, and what the chip's floorplan, clock tree and supply must give the
block. The ports and their rules are in the interface specification, and the
derivation of the port budgets in the plan.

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
  entry. While 16 entries wait, a stream's end waits at the top, and the
  restores, switches and other ending streams of its partition wait behind
  it. Their lanes stay idle until the host pops, except one that takes a
  spare bound to a SWITCH.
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
     - 1.05 GHz (0.952 ns)
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

Both clocks enter on the south edge. The block needs no phase relation
between them, and crosses between them only in its ring nodes.

The chip's clock tree must account for the block's own insertion delay. The
top's timing views carry it as the clock pins' clock tree arcs, from the
earliest to the latest sink that the model sees, partition registers
included. The table gives them at a clock slew of 0 ps, from ``make views`` on
the routed layout of d90503e. The clock nets also load the SRAM macros' clock pins,
whose capacitance comes from the abstract models, so we take the figures as
estimates.

.. list-table:: Insertion delay in the top's timing views (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Spread
   * - ``clk``
     - SS
     - 536
     - 685
     - 149
   * - ``clk``
     - TT
     - 407
     - 528
     - 121
   * - ``clk``
     - FF
     - 330
     - 439
     - 109
   * - ``ring_clk``
     - SS
     - 413
     - 516
     - 103
   * - ``ring_clk``
     - TT
     - 321
     - 410
     - 89
   * - ``ring_clk``
     - FF
     - 269
     - 349
     - 80

The spread on ``clk`` is wide because the top's tree is balanced against each
partition's own insertion delay at the partition's clock pin, and the model
sees both the top's registers and the partitions' registers behind it. The
port budgets below count from the mean clock arrival at the block's
registers, so the chip's side must be timed with the block's clock latency
in, as the views give it.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time,
alone or together, without regard to the clocks. Each must last at least the
length below (interface specification, section Resets). The input source and
the copy unit must share ``rst_n`` as their interface reset. The register
ring's driver resets with ``ring_rst_n`` and resends any request that was in
flight. A node drops every packet that reaches it before the fifth rising edge
of ``ring_clk`` after the release, or the sixth, so the driver sends its first
packet no earlier than the sixth edge.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 20 25 25 30

   * - Reset
     - ``clk`` cycles
     - ``ring_clk`` cycles
     - In functional mode
   * - ``rst_n``
     - 8
     - 4
     - 40 ns
   * - ``ring_rst_n``
     -
     - 8
     - 80 ns

At power-up both resets must be applied before either domain is used, in
either order or together, each for at least its length above. The ring's
request register has no other reset, so a core released while the ring still
holds its power-up state can take that state for a register access. After
power-up either reset may be applied alone. Both are asynchronous, and their
wires inside the block are bounded to one period of their own clock.

Scan
====

Scan uses ``scan_en`` and 36 chains, ``scan_in[35:0]`` to ``scan_out[35:0]``.
Chains ``8p`` to ``8p+6`` of partition ``p`` and chains 32 to 34 of the top
run on ``clk``. Chains ``8p+7`` and 35 run on ``ring_clk``. In shift mode hold
``scan_en`` at 1 and run both clocks at 100 MHz. Every clock gate passes its
clock while ``scan_en`` is 1. The chains are stitched by location in the
layout, and the flow reports their lengths.

Port timing and pins
====================

Every port is constrained against the clock of its interface, at the mean
clock arrival of the block's registers. The chip's side of a port may take
the external share of the period below, and may change its signals no
earlier than that clock edge (a minimum delay of 0 ps). Inputs are driven by a BUFx2 and outputs see
10 fF in the block's constraints. The shift mode keeps the functional budgets
on the functional ports and gives the scan ports 4 ns.

.. list-table:: Port budgets and pins of lzd_top
   :header-rows: 1
   :widths: 30 14 16 12 28

   * - Ports
     - Clock
     - External share (ps)
     - Edge, layer
     - Position along the edge (um)
   * - ``s_axis_*``, ``in_req_*``
     - ``clk``
     - 430 of 952
     - west, M4
     - 339.0 to 387.6
   * - ``m_axis_*``
     - ``clk``
     - 380 of 952
     - east, M4
     - 172.6 to 197.1
   * - ``hist_*``
     - ``clk``
     - 500 of 952
     - east, M4
     - 157.6 to 183.6
   * - ``ring_in_*``
     - ``ring_clk``
     - 4,000 of 10,000
     - south, M5
     - 57.5 to 129.1
   * - ``ring_out_*``
     - ``ring_clk``
     - 4,000 of 10,000
     - south, M5
     - 781.3 to 786.5
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` or ``ring_clk`` by chain
     - 250 in functional mode, 4,000 in shift mode
     - south, M5
     - 33.3 to 160.7
   * - ``clk``
     -
     -
     - south, M5
     - 497.8, below the vertical channel between the partition columns
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``
     -
     -
     - south, M5
     - under the west strip, as the LEF view gives them

Positions are those of the top's pins in its layout and count from the block's south
west corner. The outline is 811.296 x 397.440 um (layout of 4f8508d).

Supply connection
=================

The block takes VDD and VSS at M9 only. Its M9 straps run north to south,
2 um wide, two of each rail in every 30 um: VSS straps at x = 4.0 um and
every 15 um after, VDD straps 7.5 um east of them, from y = 10.5 um to
387.5 um (layout of 698ed2b). The chip's bumps stand on every other strap of
each rail, 30 um apart both ways, with the VSS rows 15 um from the VDD rows
and the rows centred on the die. The straps come down through M8 (two 2 um
straps a rail in every 30 um) and M7 (0.544 um at 10.8 um) to the M6 straps
of each partition, which are the partition's supply pins, and to the M5 and
M6 straps of the top's own cells. The store and table macros take their
supply from the M5 straps that cross their M4 pins. The top's LEF view gives
the M9 straps as the supply pins.

The sign-off feeds each rail at 1,053 points on M9, three 5 um apart under each
bump, generated from the straps of the top's floorplan by ``make
power-sources``. The static drop is divided between the levels, since
their drops add: 1% of the supply for a partition and 2% for the top, 3% in
all for each rail. The measured drop rests on the abstract SRAM models'
power and is an estimate.

.. list-table:: Static drop against its share
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``lzd_part``
     - 1%
     - 0.86%
     - 0.77%
     - whole sign-off of 4f8508d's layout
   * - ``lzd_top``
     - 2%
     - 4.97% at the partitions' centre nodes
     - 5.50% at the partitions' centre nodes
     - whole sign-off of 4f8508d's layout

The partition holds its share. At the top the check's nodes at each partition's centre read more
than the top's share (see Open items); the top's own cells were not read apart on this layout
(on 333b041's, 1.84% on VDD and 2.36% on VSS, which missed the share on VSS at the foot of the
vertical channel).

Hand-off views
==============

``make views`` writes the views of both levels from their routed databases
into ``build/views``. The partition's views there are the files that the
top's own stages and its sign-off read. The kit has one set of extraction
rules, so the SPEF of each corner is the one extraction of the routed
layout. The timing views are written one corner a session from constraints
without the driving cell. Note that the timing model leaves out exceptions
given with ``-through`` or ``-to`` (in the top's constraints the setup
false path to ``scan_out`` and the bounds between the two clocks), which can
make it tighter than the block.

The SRAM macros are the kit's abstract models. They have no layout, so they
are empty cells in both GDS files, and their timing and power are estimates.

Open items
==========

The block is not signed off. These open items concern integration.

- The top misses setup by 34.8 ps at SS on 7 ends (worst ``u_part1/feed_req_valid`` to its
  band slice) and recovery by 5.9 ps on ``rst_n`` to the east reset synchronizer, in the
  sign-off of 4f8508d's layout; hold passes there (+3.3 ps at FF). Flat timing reads setup
  -4.11 ps at SS on ``rst_n`` to a partition's core reset synchronizer. The timing views carry
  the link paths, so a chip run with them will show the same misses.
- 877 pins of the top break the 320 ps slew limit at SS in the sign-off of 4f8508d's layout,
  nearly all at the far ends of wires that cross a partition's M6 band. The partition has one.
- The top's static drop misses its share (table above).
- The top's die is 811.296 x 397.440 um, 322,441 um2, over the 321,000 um2 of the plan.
