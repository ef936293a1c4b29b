Top: where the band slices stand
================================

The band slices of the far links (``lzd_link_slice``, ``lzd_link_register``; plan, Band slices)
were planned in the vertical channel between the partition columns, level with the band that
their wires cross. We placed the top of the post-freeze RTL (links, store columns, review fixes
F2 to F6 not yet in) in scratch builds, each from the same synthesis, with the partition views of
the baseline layout (8bffdc5's flow, rebuilt at 56fa4e7).

The slices hold 1,224 flops for each row of partitions, which synthesis and the scan swap make
about 3,500 cells and 700 um2. The channel is 11.66 um wide. With 3 um kept free of rows along
each partition edge, its 5.66 um column of rows offers about 1,000 um2 over a whole partition row
and about 340 um2 level with the band. Every slice bit also needs a vertical jog in the channel
between its cell and the band, and the vertical layers there are shared with the repeaters of the
other far links and the clock trunk.

======================================================  =========  ==========  ==============
Placement of the slices                                 place WNS  tree WNS    hold buffers
======================================================  =========  ==========  ==============
baseline RTL and flow (8bffdc5), no slices              -109 ps    -144 ps     9,347
channel, whole row height, 5.66 um of rows              -262 ps    not run     not run
channel, band +-40 um, 7.56 um of rows, wires held      -1,051 ps  not run     not run
channel, band +-40 um, 7.56 um of rows                  -716 ps    -417 ps     21,696
channel, whole row, 7.56 um of rows                     -125 ps    -253 ps     14,696
gap and east strip, link repeaters in the channel       -127 ps    -252 ps     7,196
======================================================  =========  ==========  ==============

The tree columns of the last two rows use the clock designs of runs/top_clock_trunk.rst (branches
balanced by mean, then the partition trunk with the tree builder's own tree). In the channel the
estimates routed the slice wires round the closed channel: a partition pin 19 um from its slice
flop read 783 um of wire behind 17 buffers, and the slices' crossing wires three to four times
their straight length. Held unbuffered, those wires read over 1 ns. Short wires between a
partition's early port registers and the slice flops beside them also drew most of the hold
buffers.

We therefore keep the slices at the end of their paths that the top's units hold: those of
``u_part1`` and ``u_part3`` (restore, spill, feed request, feed) in the gap, those of ``u_part0``
and ``u_part2`` (tokens, history) in the east strip. The band crossing from the far partition's pin
to the slice keeps the link repeater in the vertical channel level with the band, as before. The
worst paths after the tree are then the crossings themselves into the slices' flags and enables
(``u_part0`` to ``u_slice_part0_tok.idle``, -252 ps; ``u_part3`` ready into
``u_slice_part3_restore``'s enables, -178 ps) and the slice's ready back into ``u_part0``
(-181 ps). These figures are from placement and the tree stage with estimated wires, not from a
routed layout.
