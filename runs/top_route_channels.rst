Top routing: store channels, link repeaters and the partition's north pins
=========================================================================

The top's second routed pass (b099d88, runs/top_route.rst) left 162,522 router violations.
This record follows them to three causes and the changes that removed them. All runs are on
this machine at 7 or 8 threads; figures are at SS unless said otherwise, on placement or
global-route parasitics up to the router, and all rest on the abstract SRAM models.

Where the violations were
-------------------------

Of the 162,522 violations that the router left, 154,776 lay in one box, x 110 to 175 um and
y 90 to 210 um: the store's eastern pair channel between the middle macro rows and the macro
edges beside it (M3 42,244, M5 33,939, M4 16,621, M6 16,376). The rest of the die held fewer
than 8,000. That stretch of the channel held 16,048 cells at 49% of its area and 18.7 pins a
square micron, against 13% in the band above the store and 7% in the channel's own lower
quarter. Besides the macros' pins from both sides it held the store's read pipeline (raw
word, syndrome, corrected word), the DMA's row buffers and 9,561 repair buffers, 2,347 of
them on the macros' read words and 1,848 on the write copies.

Scratch runs
------------

Each run started from the committed placement or floorplan with one set of changes in a
scratch copy of the flow. "First pass" is the router's count after its first pass;
"hold" the hold buffers of the clock-tree stage.

======  ==============================================  ========  ========  =====  ===========  ==========================
Run     Change                                          Place     Tree      Hold   First pass   Router's end
======  ==============================================  ========  ========  =====  ===========  ==========================
b099d88 (committed before)                              +11.0     -61.1     9,083  409,047      162,522 after 11 rounds
c3      store read and write words steered to M5-M7     -18.9     -73.6     9,641  1,261,512    gave up at once, 556,527
c2      c3, eastern channel held to 35%, hold margin    -104.6    -186.3    5,227  989,850      gave up at once, 515,757
        at the partitions only
c4      eastern channel 35%, hold margin                -114.3    -168.9    7,344  554,728      240,702 after 3 rounds
c5      eastern channel 25%, hold margin                -119.9    -182.4    6,300  307,374      81,581 after 10 rounds
c7      both channels 25%, register file unfenced,      -103.9    -165.9    5,161  62,817       2,390 after 7 rounds
        hold margin
c8      c7 at 35%                                       -171.3    -147.3    6,543  66,566       3,912 at round 6 (stopped)
c9      c7 with link repeaters in the vertical channel  -176.7    -212.0    6,369  35,214       2,756 after 2 rounds
======  ==============================================  ========  ========  =====  ===========  ==========================

* Steering the store's words to M5-M7 moved the jam onto those layers over the whole store
  (M6 169,958, M5 107,428, M7 86,868 violations in c2): the macros' supply straps and the
  links share them. Not taken.
* Holding the eastern channel alone emptied it (11 to 17% of its area after placement), and
  its violations went; the western channel then filled to 67 to 81% of its area and took them
  over (c4, c5). Holding both needed the register file's fence in the western channel to go,
  since a fenced unit under the limit could not be legalized (a run that kept the fence
  stopped there). With both held (c7), no global-route region was reported as unlikely to
  close, and the router converged instead of climbing again after its third round.
* The hold margin of 15 ps at every end had hold repair add 9,083 buffers; kept at the
  partitions' clock pins alone (as extra hold uncertainty there), 5,161 to 7,344.
* Setup got worse by about 100 ps after the tree: logic that stood beside the macros now
  stands in the band above them, and the far partitions' link paths (feed requests, spill
  ready) miss by up to 166 ps. Timing is not closed by these changes.

c7's changes are commit 30757f4. Its rerun from the floorplan in the committed flow gave the
same figures as c7 and this end:

* the router stopped after 7 rounds with 2,390 violations: 1,993 over the partitions, all but
  a few on M5, M6 and V6 at the partitions' north and south edges (y 179.2 and 190.14 um),
  at the ring, scan and clock pins that face the middle channel;
* extraction still refused the layout for 674 touching places (15,847 before) and ran again
  with them let through (runs/flat_timing.rst);
* the top's own slack on that SPEF: setup -257.30 ps at SS, hold -35.36 ps at SS and
  -48.95 ps at FF.

Link repeaters (c9)
-------------------

The links that cross the near partition and turn to the far one's pin ran 300 to 450 um
unbuffered; 183 pins broke the 320 ps slew limit after the tree in c7, up to 1.13 ns at
``u_part1/feed_req_lane[0]``, whose partition driver (INVx5) sees 108 fF there. Each such
link now has a BUFx12f in the vertical channel, level with its crossing of the near
partition's band, so that the crossing and the turn to the pin are driven apart; the channel
keeps a 5.66 um column of rows in its middle for them and 3 um free along each partition
edge. In c9 the slew breaks fell from 183 to 32 pins after the tree and the router's first
pass from 62,817 to 35,214 violations. The router still stopped with 2,756, at the same
partition edges.

The partitions' edge pins (c10, c11)
------------------------------------

Every one of the 125 M5 pins on the partition's north edge had a short on M5 and one or two
on M6 beside it. Two causes were tried apart:

* c10 spread the pins evenly, 1.066 um apart, in a partition rerun: the top still left 2,470
  violations at the same pins, and the partition's own setup fell from -13.1 ps to -73.5 ps
  (flow's extraction) on paths that the pins do not touch, since the whole partition placed
  anew. The partition was taken back to its committed pins and rebuilt to the same -13.1 ps.
* The partition's view closes each layer 0.023 um past its north and south edges (the west
  and east edges end at the outline), so every M5 pin there lay inside its own layer's
  obstruction. c11 cut the obstructions back to the outline (f2e7330) and kept vias out of M5
  pins (the router's via-in-pin range M1 to M4): the router reached 0 violations after 17
  rounds. Kept vias alone, on the old view, left 2,895.

c11 is the flow of c71c262. Its last pass marked 16 places where the router's check finds
the two pairs' macros too close: the column grid puts the backs of store columns 1 and 2
0.014 um apart, under the spacing of their M1 to M4 obstructions, in each of the four rows.
Its full check (on the database) counts 1,768 such marks, 1,756 of them between the M4
supply pins of column 1 and the obstruction of column 2. Adding a site step between the pairs
moved every cell of the top: that run's placement put the store's raw word registers in the
band above the store, 340 um from the bottom row's macros, and setup after the tree fell to
-624 ps, so it was not taken (its router was still at 123 violations when stopped). The gap stays
open in signoff/pending.

Repair on the routed layout (c11)
---------------------------------

flow/top/eco.tcl repairs setup, hold and limits on extracted parasitics with the fillers out,
routes the changed nets again and takes back rounds that lose. On c11's routed layout, in
about six minutes: round 2 kept at setup -162.75 ps (TNS -36.9 ns) and hold -30.56 ps; round 3
was taken back, since 1,362 of its cells did not route; 767 pins stay past their slew or load
limit. The router's marks after it were those of the macro gap alone.

Committed run (8bffdc5)
-----------------------

The committed flow (``make final-top``, 8 threads) reproduced c11 to the figure and went on
through the ECO and final stages:

* placement WNS -109.45 ps; after the tree -143.94 ps, latencies 435.8 to 845.1 ps, 9,347
  hold buffers;
* detailed routing: 41,286 violations after the first pass, 0 at the 22nd count, then 16
  (the macro gap) at the router's last count;
* ECO: round 1 kept (setup -162.06 ps, hold -79.79 ps), round 2 kept (setup -162.75 ps,
  hold -30.56 ps), round 3 taken back;
* extraction took the layout without faults; the top's own slack on it: setup -162.89 ps at
  SS and +165.92 ps at FF, hold -30.57 ps at SS and -14.30 ps at FF; 767 pins past their slew
  or load limit;
* the routed-layout check passes with its misses listed: 100,905 signal nets routed, none
  unrouted, 1,768 router marks (the macro gap, listed), slack listed, and the partitions'
  8 reset inputs counted apart as block inputs without a check in their views;
* the top's final netlist is proven equal to the RTL (15 s), its scan chains shift
  (36 chains), and the reset simulations give 8 of 9 as before;
* flat timing: runs/flat_timing.rst, second run.

Open on the top: setup (the far links into and out of the partitions, the store's read word
and the partitions' outputs into the input distributor and history arbiter), hold on the
near partitions' links into the gap's capture registers, the 767 limit breaks, the macro gap
and the partition pins' dense clusters, which the router now reaches but which remain a risk.
