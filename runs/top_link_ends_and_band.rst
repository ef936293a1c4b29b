Top: link ends on their side, the store band's corner, the DMA's split
=======================================================================

The routed top of 698ed2b missed setup by 605 ps, and the router left 3,133 violations in the band
above the store. Both had causes that the placement showed once it was read cell by cell. All builds
below ran the top's flow at 8 threads on the post-freeze RTL, each stage on the database of the one
before, with the partition views named in each row.

Link end buffers
----------------

The 817 ``link_end`` buffers that place.tcl adds at the top's end of a partition wire with several
loads were meant to stand in the gap and the east strip, level with the band that their wire crosses.
They were made after the floorplan had put every cell into its side's group, and joined none. The
legalizer keeps a cell without a group out of every side's region, so it moved all 817 to the nearest
place that no region holds, the vertical channel, 270 um from their band slices. The slices' entries
then stood by their units, and the wire from each end buffer to its slice took up to 30 repair buffers.
Each end buffer now joins the group of the side where it is put. The slices followed their end
buffers to the band without a region of their own (``u_slice_part1_restore`` from a mean height of
134 to 103 um, inside ``u_part0``'s band at 60 to 119 um).

The store band's corner
-----------------------

The global route of that placement asked for up to 131% of the tracks near (182, 382) um, the corner
where the band above the store meets the gap. We traced the nets of the overflowing gcells back to
their drivers. A quarter of the store's read select (the OR of the four column words into the raw
word) stood in the corner, fed by 760 column wires from the pair channels, among the scheduler's
stream end flags, the DMA's wires to the gap and the input beats on their way east. The select and
the raw word registers (1,034 cells) now stand in a box of their own at the foot of the band, from the
middle of one pair channel to the middle of the other. The corner, from 76 um west of the partitions
to the partitions and from the store's top to the die's, is placed at 30% density. The overflow sum
over all gcells of our own global route of each placement:

==========================================  ==============  ============================
Placement                                   Overflow sum    Worst 50 um square
==========================================  ==============  ============================
link ends on their side                     41,442          20,263 at (150, 350)
and the read select in its box              25,925          10,902 at (150, 350)
and the corner at 30%                       12,886          4,499 at (150, 350)
==========================================  ==============  ============================

The rest lies mostly in the western pair channel at mid height, where the read and write words of
columns 0 and 1 (about 1,000 wires spanning the column's height) run up the 28 um channel. That needs
the read and write words shared by the two columns of a pair, a change to the RTL that was not made.

Routed results
--------------

After the corner change the detailed router ended with no violation, where it had left 3,133. The
routed layout then read -134 ps, on two classes. The far restore slices' load enables (303 ends,
-83 ps) took the partition's ``restore_ready`` at 791 ps after the partition's clock pin, its output
budget of 250 ps being shorter than the repeater, the band crossing and the slice's enables
(about 430 ps). The partition's outputs now leave 400 ps to the top (constraints and sign-off port
budgets of the partition), and the class is gone. The other class is the DMA's.

=====================================  =========  =========  =========  ==========  ========  ===========  ===========
Build                                  place      tree       global     overflow    router    final setup  final hold
                                       WNS        WNS        route WNS  gcells      left      SS           FF
=====================================  =========  =========  =========  ==========  ========  ===========  ===========
698ed2b                                -708       -798       --         11,952      3,133     -605.3       -7.8
link ends on their side                +13.6      +0.8       -220       16,677      stopped   --           --
and read select box, corner 30%        -4.5       +3.0       -240       8,891       0         -134.0       -30.1
(3495ee5)
and partition outputs 400 ps, band     -20.6      -62.3      -289       6,200       0         -131.9       -0.1
60 um, east strip 32 um (c64f476)
=====================================  =========  =========  =========  ==========  ========  ===========  ===========

Times in ps from the flow's own timer. The row of 3495ee5 used the partition views of 6651cf4, that
of c64f476 those of c64f476. Its failing ends fell from 1,949 to 988.

The DMA
-------

On the routed top of c64f476, 917 of the 988 failing ends are inside the DMA: the restore link queues'
count to their words (548 ends, -106 ps), the spill queues' address to the store's write word (246
ends, -132 ps) and the queue heads to the scheduler's report and end registers. The DMA is split
between the band (its engine, the store write registers) and the gap (its per-partition link and
spill queues), and each of these paths crosses between them once or twice in a cycle. Two placements
that moved the split did worse and were stopped after the global route:

===========================================  ==========  ==========  ==================
Variant                                      place WNS   global WNS  overflow gcells
===========================================  ==========  ==========  ==================
the whole DMA in the gap                     +28.7       -219        15,172
queue counts and heads with the engine       -43.6       -326        20,000
===========================================  ==========  ==========  ==================

The fix lies in the RTL: a register between the engine's choice of link and the queue's load enables,
and one between the spill queue's selected word and the store's write register. It was not made.
