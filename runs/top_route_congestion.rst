Top placement: congestion and the store side's strip
=====================================================

The top's global route overflowed 17% of the die after its clock tree, and the routing
estimate after placement asked up to 828% of the capacity near (276, 190) um, in the middle
channel. We read the placed database of the flow at ab1c538 to find what stood there, and
changed the placement and the floorplan until the estimate left the middle channel.

Diagnosis
---------

* The middle channel above ``u_part0`` (x 214 to 500 um, y 170 to 200 um) held 13,865 cells,
  11,676 of them buffers: 5,977 from setup repair and 5,267 from slew repair.
* Traced to their drivers and loads, 3,367 of those buffers lay between the input
  distributor's feed registers and the inverters that drive the feed pins, 1,013 ahead of the
  feed registers, 695 behind the top's restore link registers, and the rest on the ring and
  scan wires between the partitions' north edges.
* The feed registers stood in the middle channel and the east strip (``feed_data[133]`` at
  x 600 um, ``feed_data[446]`` at x 760 um), while the inverters that drive their pins stood
  at the store side's edge (x 153 um), where the first placement had put them and the flow
  holds them. 843 of the distributor's 1,174 cells and 151 of the 512 restore link registers
  had left the west strip. Each such wire then crossed the die twice, buffered through the
  middle channel.
* The cause was the placement sequence: the first placement keeps each cell in its side's
  region, and the flow then removed the regions before the timing-driven incremental
  placement. That placement inflated the cells on failing paths by 59% of the cell area, and
  the west strip's logic spread east into the channels.

Once the cells stayed in the strip, the estimate's worst spot moved to the store side itself.
Over the store macros only M6 runs east (the macros block M1 to M4, and M8 carries the
supplies), and 1,910 nets crossed the store's fourth column and 2,076 its second and third,
against about 410 free M6 tracks in each 40 um of height. The die was 369.4 um tall, set by
the partitions, which left 32 um above the 337 um store columns, where the plan puts 56 um of
logic (Kholat-LZD plan, Top outline).

Runs
----

All from the synthesized netlist of ab1c538, placement and its own global route estimate
(default layer adjustments), SS, ideal clocks. The thread count was 7 for p1 to p4 and 14 for
p5; results move with the thread count, so the committed flow's run at 8 threads differs.

=====  ====================================================  ========  ========  =============  ========
Run    Change                                                WNS (ps)  TNS (ns)  Estimate over  Peak
=====  ====================================================  ========  ========  =============  ========
base   flow of ab1c538                                       -1,966    -523.7    28% of die     828%
p1     sides kept through the timing-driven placement        -688      -198.4    11%            742%
p2     p1 at a placement density of 0.80                     -320      -29.6     11%            503%
p3     p2 on a die 393.1 um tall (56 um above the columns)   -410      -46.7     8%             310%
p4     p3 at a placement density of 0.65                     -469      -28.4     7%             220%
p5     p4, clock gates with their registers' side, the core  -152      -12.6     7%             252%
       and ring reset synchronizers in the west strip, the
       drained flags' second register in the middle channel
=====  ====================================================  ========  ========  =============  ========

In p1 and p2 every store side cell stays in the west strip, and the middle channel above
``u_part0`` holds 2,906 cells in p2 and 1,920 in p5, against 13,865 in the base run. In p3
and p4 the estimate's crowded gcells fell from 17,162 to 1,512. In p4 the failing groups were
led by the drained flags' second register, which the flow still put at the die's centre; on
the taller die that point lies inside ``u_part2``, and the register was legalized far from
it. The clock gate of the token merger's output register (``clockgate$_37``) stood at the
store side's top edge, 822 um from its enable's port, because synthesized gates carry no unit
name and the side vote did not see their gated registers.

The worst groups of p5 are partition outputs and inputs timed with ideal clocks against the
partition views' 394 ps of insertion delay, which the clock tree makes up, and the store's
read word into ``u_ctx_store.raw_code`` (-114 ps, 216 ends).

Global route and the detailed router
------------------------------------

From p5 on, each run went on through the clock tree to the route stage's global route (layer
adjustments 0.25, 64 iterations). All overflowed; the congestion report lists its first 20,000
gcells.

=====  ===================================================  ========  ===========  =========  =====
Run    Change                                               CTS WNS   Die over at  Tracks     Peak
                                                            (ps)      global route over 115%
=====  ===================================================  ========  ===========  =========  =====
p5     as above                                             -187      7%           90,114     382%
g1     p5 with adjustments of 0.10 on M5 to M7                        8%           110,818    427%
q1     p5 with store channels of 24 and 40 um (die 804 um)  -194      6%           146,254    520%
r1     p5, link side in the gap (below)                     -130      7%           77,394     375%
r2     r1, no core M6 straps over the store macros          -134      6%           74,616     239%
r3     r2, the north partition row on the M4 tracks         -163      6%           70,308     263%
r4     r3, link ends beside the band they cross             -1,446    8%           88,677     283%
r5     r4, store channels of 24 and 36 um (die 800.5 um),   -65       5%           65,163     303%
       the register file in the western channel, link
       ends in four columns
r6     r5 at a placement density of 0.5                     -71       4%           65,038     161%
r7     r5 with store channels of 20 and 44 um               -115      5%           44,573     283%
=====  ===================================================  ========  ===========  =========  =====

The gcell edges that global route left short of tracks: 26,984 in p5, 34,230 in r3, 28,109 in
r4, 14,229 in r5, 278 in r6 and 10,003 in r7. The placement's own estimate gave r6 a WNS of
-4.5 ps and a TNS of -6.7 ps, against -76 ps and -1,143 ps for r5.

* In p5 the overflow lay in the store's eastern pair channel (vertical, 57,000 tracks over in
  the listed gcells) and over its macro columns (horizontal, 40,000), where only M6 runs east.
  The vertical span of the nets with a pin in that channel was 0.94 mm in all, against about
  0.75 mm of track length the channel offers after the adjustment. Of the buffers standing in
  it, 4,942 were on the store's write words and 5,308 on its read words.
* Link side (r1): the per-partition registers of the restore and spill links and of the feed
  (the DMA's link and spill queues, the top's link registers, the distributor's feed copies)
  form a third side, placed in the 24 um gap, which now has rows. Their shared sources cross
  the store macros once, not once for each partition.
* Store grid (r2): the store and table macros got M5 straps of their own that met M7
  directly, so the core grid's M6 straps stopped at the macros. They took about 14% of the M6
  tracks over the store. This was taken back after the top's first whole sign-off run: the
  core's M7 straps were cut over the macros as well, the grid builder warned that parts of the
  grid were cut off, and the sign-off's grid check found every store and table macro's supply
  pins cut off (1,017 pins and shapes a rail). The flow's own floorplan log showed the warning
  from r2 on and it was not read until then.
* North row (r3): the mirrored partitions stood at y 190.080 um, on the 2.16 um grid, which put
  their mirrored M4 pins between M4 tracks. The detailed router stopped with no access point
  for 1,388 pins of ``u_part2`` and ``u_part3``. The row now stands 0.024 um higher, with every
  pin on a track; the middle channel is 10.824 um.
* The detailed router on r3 ended its first pass with 252,836 violations. 41,989 of them lay
  in the middle channel over ``u_part0``, 34,623 M6 shorts among them, on the link wires of
  ``u_part1`` and ``u_part3``: their top ends stood near the middle of the die, so the wires ran
  along the middle channel rather than across the near partition's band.
* Link ends (r4): each such end now stands beside the partition column that its wire enters
  first, level with its pin for the partition beside it and level with the same share of the
  near partition's band for the far one. The first pass then left 223,143 violations and the
  middle channel was clear; 159,409 lay in and beside the store's eastern channel. The
  placement's own wire estimate took the column of held ends as closed and led paths round
  it (``u_ctx_dma.link_count`` to ``link_data``: 78 um apart, 1,851 um of estimated wire), so
  repair worked against detours that the router does not take.
* Spread (r5, r6): the register file and its ring node moved to the western pair channel, next
  to the ring ports, and the eastern channel grew to 36 um. The first pass of the detailed
  router still left 170,560 violations in r5 and 169,916 in r6, whose global route was nearly
  clean. In r6 they lay thinly over the whole die, with one dense spot in the eastern channel
  (x 120 to 160 um, y 90 to 200 um); 96,724 of the first pass's shorts were on M7.

The committed flow takes r6's changes. Its route stage no longer stops on the global route's
overflow and runs 24 passes of the detailed router.
