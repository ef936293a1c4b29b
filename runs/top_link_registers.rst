Top links: register stages at both ends
=======================================

After the restore queue, the reset copies and the registered drained flag (commit 0a674cd) the top
placed at WNS -464 ps. The remaining worst paths all cross between the top's strips and the
partitions, 300 to 750 um apart. We tried register stages at both ends of every link, in three
builds of the top in a scratch copy (partition unchanged, +55 ps in each).

=========================================================  ===========  ============
Variant                                                     WNS (ps)     TNS (ns)
=========================================================  ===========  ============
before (0a674cd)                                            -464         -75.6
all links registered at both ends, queues on spill/in_req   -1,395       -2,158
restore output register, drained register, ready flop       -767         -366
ready flop and drained register only                        -432         -173
=========================================================  ===========  ============

The full version added about 3,070 flops (10,341 to 13,414). The placer spread the new queues up
to 1,000 um apart and wires ran two to three times the straight-line distance, so flop-to-flop
links of one gate still missed: the drained flag, registered at the scheduler's end, missed by
244 ps over 743 um. Register stages at the ends alone cannot close crossings of this length. They
need a register part way along the channel, placed by the floorplan, or the link nets routed on
the upper layers with buffers the flow places in the channels.

Single placements of the top moved by over 100 ps between small RTL changes, so these figures are
rough. None of the variants was kept. Only the report queue's ready, now driven from a flop, went
into the RTL (it passes every check that passed before); it was not laid out on its own. The
bench and unit benches passed in every variant; the workload stayed at 2,751 decisions per 1,000
cycles.
