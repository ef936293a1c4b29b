Top: clock trunk and tree
=========================

On the routed top of 8bffdc5 the registers' clock latencies spread from 436 to 845 ps, and hold
repair added 9,347 buffers. The clock pin stood at the south-west corner, and the tree builder
built one tree from it over the whole die: 16 levels of RVT buffers through the die's centre and
back, and every register delayed to the partitions' latest insertion delay (394 ps at SS in the
view) behind a trunk whose root it treated as a plain sink. The partitions' pins arrived at
457 ps and the top's registers at about 875 ps.

We tried four designs on the placement of the baseline (8bffdc5's flow at 56fa4e7), judged at the
tree stage with estimated wires.

==========================================================  ==========  ========  ============
Design                                                       latency     tree WNS  hold buffers
==========================================================  ==========  ========  ============
stock tree from the corner pin (baseline)                    436-845 ps  -144 ps   9,347
partitions off the tree, trunk from the corner pin           862-890 ps  not run   not run
branches per strip and gate group, balanced by mean, RVT     about 740   -127 ps   11,746
as above, LVT tree buffers                                   about 670   -123 ps   8,749
==========================================================  ==========  ========  ============

On the post-freeze RTL with the slices in the gap and east strip (runs/top_band_slices.rst):

==========================================================  ==========  ========  ============
Design                                                       latency     tree WNS  hold buffers
==========================================================  ==========  ========  ============
branches per strip and gate group, balanced by mean, LVT     about 780   -275 ps   15,636
stock LVT tree from the channel pin, partition trunk         about 660   -252 ps   7,196
==========================================================  ==========  ========  ============

Balancing separately built trees by their mean left single pairs of registers up to 100 ps
apart, and scan paths between them needed hold repair (worst -105 ps on a scan input). The flow
keeps the last design (flow/top/cts.tcl): the clock pin stands below the vertical channel, a
placed trunk of LVT buffers runs up the channel and along the middle channel to a branch buffer at
each partition column, the tree builder builds the top's own tree from the same pin with LVT
buffers, and each column's branch gets delay buffers until its pin's arrival plus the view's mean
insertion delay lies within 20 ps of the mean arrival at the top's registers. The partition's own
skew (195 to 394 ps of insertion in the view of 160183e) then remains the largest part of the
skew across the hierarchy; the partition's clock work is recorded apart.

The second row's run stopped in its own balancing step, after the tree was built; its latency is
the tree builder's report.
