Context store: read and write registers by macro column
=======================================================

The top's sign-off found setup missed on ``u_ctx_store.g_store[9].u_sram.u_macro/rd_out`` to
``u_ctx_store.raw_code`` by 279 ps ("Top sign-off, first whole run"), a path that crosses four macro
columns in one cycle, and the same read word stayed among the misses of the second whole run. The
routing record ("Top routing: store channels, link repeaters and the partition's north pins") found
the store's read pipeline, the DMA's row buffers and their repair buffers filling the eastern pair
channel, 16,048 cells at 49% of its area. Both come from one structure: a single mux took the
read word of all 16 macros, and one set of address and enable registers drove all four columns.

Change
------

Each macro column now has registers of its own, which the floorplan can place beside it:

* Write copies. ``column_write_enable``, ``column_write_addr`` and ``column_write_data`` load from the
  store's write port and drive only the column's four macros. The write still reaches the macro two
  edges after ``wr_en``.
* Read requests. ``column_read_enable`` and ``column_read_addr`` address the column's macros, and
  ``column_read_pick`` remembers which of them was read.
* Load enables. A column's address and data copies load only on a request to that column
  (``{slot[2], row[8]}``). With one enable for all four, synthesis put the read addresses of all
  four columns behind one clock gate and three write word gates across two columns (545b5d1). From
  30f0097 each gate serves one column, and a write toggles 264 copy registers instead of 1,056.
* Read word. ``column_read`` takes the picked macro's word in the cycle after the access. The four
  column words are then selected into ``raw_code``, and the syndrome and correction stages follow
  unchanged.

No net into or out of a macro now spans more than its own column. The read returns six cycles after
``rd_en`` instead of five, so the DMA's ``FLIGHT`` goes from 6 to 7 (``rtl/lzd_ctx_dma.sv`` line 73,
its comment included) and the unit bench's store read expects six cycles. No other DMA line
changed: ``FLIGHT`` sizes the ``flight_valid`` and ``flight_tail`` shift registers and sets the
cycle that the ``store_rd_valid`` assertion checks, so those follow without edits of their own.

We kept the decode in two stages. In a scratch copy of the synthesis script with reports to the
store's registers (ideal clocks, wires by fan-out, not committed), the syndrome stage alone arrived
at 788 ps at 545b5d1 (``raw_code`` to ``check_parity``, +106 ps), through twelve XOR levels of 45 to
80 ps each at SS. Neither the correction nor the column select, with its wire from the columns,
fits into that stage.

Column registers
----------------

Every column ``c`` (0 to 3) holds 541 registers, 2,164 in all. The instance names of the synthesized
netlist (``build/lzd_top/synth/synth.v``) are:

========================================================  ============  =========
Instances                                                 Registers     Clock
========================================================  ============  =========
``u_ctx_store.column_read[c][0..255]$_DFFE_PP_``          256           gated
``u_ctx_store.column_write_data[c][0..255]$_DFFE_PP_``    256           gated
``u_ctx_store.column_write_addr[c][0..7]$_DFFE_PP_``      8             gated
``u_ctx_store.column_read_addr[c][0..7]$_DFFE_PP_``       8             gated
``u_ctx_store.column_write_enable[c][0..3]$_DFF_P_``      4             free
``u_ctx_store.column_read_enable[c][0..3]$_DFF_P_``       4             free
``u_ctx_store.column_read_pick[c][0..3]$_DFF_P_``         4             free
``u_ctx_store.column_read_valid[c]$_DFF_P_``              1             free
========================================================  ============  =========

The regular expression ``u_ctx_store\.column_[a-z_]+\[c\].*`` finds exactly the 541 registers of
column ``c``, as do the two glob patterns ``u_ctx_store.column_*[c][*`` and
``u_ctx_store.column_read_valid[c]*`` with their brackets escaped. A glob ``column_*[c]*`` is too
wide, since its first star also takes the other columns' ``[c']``.

Bit ``r`` of the enable and pick registers is the column's macro in row ``r`` from the south,
macro ``8 (c div 2) + 2 r + c mod 2``. The clock gates keep their generated names
(``clockgate$_N``): ten a column, four for ``column_read``, five for the write copies and one for
the read address, each serving one column alone.

Cells by column
---------------

``scripts/store_columns.py`` counts, from the synthesized netlist, the cells that belong to one
column alone: its registers, and every gate whose drivers and loads are all that column's registers
or macros. Run on ``make synth-top THREADS=4`` at 30f0097:

::

   column  registers  gates  logic  cells  area_um2  fed_from_outside
        0        541      4    814   1359     243.1                23
        1        541      4    814   1359     243.1                23
        2        541      4    814   1359     243.1                23
        3        541      4    814   1359     243.2                23
   pair channel west (columns 0 and 1): 2718 cells, 486.2 um2
   pair channel east (columns 2 and 3): 2718 cells, 486.3 um2

The logic is mostly the read select (about 255 AO221 and 252 AO32 cells a column), the write word's
inverters (about 260, since the registers give QN) and the macros' address select (32 OAI22). The
gates counted are the four of ``column_read``, whose enable comes from ``column_read_pick``.

"Fed from outside" counts gates that drive only the column but take an input from elsewhere, such as
the enable decoders and the other six clock gates, whose enables come from the write and read ports.
They need not stand in the channel, though the clock gates are best placed beside their registers.
Before the change no store cell belonged to one column. The counts are before placement and repair.

Figures
-------

Synthesis is ``make synth-top THREADS=4``, before at 56fa4e7 and after at 30f0097. The slacks are
from the scratch copy of the synthesis script named above, on the same RTL. The bench figures
are from ``poppy sim`` on ``tb/lzd_tb.sv`` at seed 1 and a 0.952 ns period, as ``make sim`` runs it.

=========================================  ============  ============
Item                                       Before        After
=========================================  ============  ============
Store read, ``rd_en`` to ``rd_valid``      5 cycles      6 cycles
DMA ``FLIGHT``                             6             7
Top cells                                  35,852        38,367
Top registers                              13,558        14,633
Top cell area (um2)                        50,451.8      50,888.2
Store registers kept                       1,856         2,929
Layout estimate, clock missed by           53 ps         50 ps
Macro word to its first register           +508.2 ps     +574.2 ps
Column words into ``raw_code``             (none)        +331.4 ps
``check_parity`` slack, ideal clocks       +119.1 ps     +72.3 ps
Write word slack, ideal clocks             +28.2 ps      +51.7 ps
``restore_cycles`` (workload)              889           965
``decisions_per_kcycle`` (workload)        2,934         2,934
``decision_interval_cycles`` (workload)    3.999         3.999
=========================================  ============  ============

The latest path of the layout estimate lies in the input distributor both times, not in the store.
At 545b5d1, with the same store registers and column counts but one load enable for all columns,
synthesis gave 37,613 cells (area 50,847.3 um2). The other 754 cells of 30f0097 lie outside the
store's column groups, and the worst slack, in the input distributor, moved from -331.8 to
-195.0 ps between the two runs; we did not trace them further. The syndrome stage did not change,
and its slack moves with the run (+106.0 ps at 545b5d1).

Synthesis sees no distance between the columns, so the macro word's slack here says nothing about
the routed miss of 279 ps, which waits for a layout. The write word row is ``wr_code`` before and
``column_write_data`` after. The encoder still feeds the four copies in one cycle from the DMA's
write register, which makes it the store's tightest path at synthesis.

Runs
----

* ``make sim``: all 11 bench runs pass, at 545b5d1 and again at 30f0097. The ECC run sees one
  corrected and one uncorrectable row in the counters, and the stream with the double flip stops
  with the ECC status.
* ``make test-units``: 37 passed, 0 failed, with the store read at six cycles for every slot and
  both macros of each.
* ``make equiv-top-synth``: the synthesized top at 30f0097 is equivalent to the RTL (exit 0).
* ``make bench-top``: see below.

Restore time
------------

One more cycle of read latency costs 76 cycles of restore. The DMA issues a word-row read only while
the rows buffered and the reads in flight number fewer than four (``WORD_DEPTH``), so each row's
credit now takes a cycle longer to come back, and the four credits no longer keep up with the link.
At 965 the longest restore is still within the bound of 1,000, with 35 cycles to spare rather than
111. A fifth buffer row (``WORD_DEPTH`` 5, three-bit ``word_head`` and ``word_tail`` that wrap at 5,
five lines of the DMA) was tried in a scratch copy on 545b5d1: ``restore_cycles`` 879, every bench
run and unit bench passing, at 638 more cells and 249 more registers (38,251 and 14,882 at
synthesis, against 37,613 and 14,633). It is not part of this change, since it widens the row
buffers that already crowd the eastern channel, and it stays open for the floorplan to decide.

Not run
-------

No layout was run on this RTL: the placement of the column registers, their timing with wires and
the channels' real occupancy are open until the floorplan places them. The equivalence check on the
routed top and the top's sign-off were not run. The pair channel widths in the plan (top outline,
store pair channels) are an estimate from this synthesis and from the abstract SRAM model's pins.
The encoder still feeds the four columns' write copies in the same cycle, from the DMA's write
register, and is the store's tightest path at synthesis (+51.7 ps before wires).
