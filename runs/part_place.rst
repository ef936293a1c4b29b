Partition placement at full size
================================

``lzd_part`` is placed from its own synthesis with the flop-to-scan swap, stitching by
location, 5% derates, 3% setup uncertainty and 8 ps hold uncertainty, at SS with ideal clocks.

=============  =====  =======  ========  ========  ================================
Run            Lanes  Cells    WNS (ps)  Hold      Routing estimate
=============  =====  =======  ========  ========  ================================
part_place_1   4      76,295   +23.8     +19.9     29% of the die over, peak 152%
flow_2         3      71,504   +29.2     +21.1     not reported
flow_4         3      80,088   +57.2     +24.4     no overflow
flow_6         3      79,673   +33.2     +20.2     no overflow
=============  =====  =======  ========  ========  ================================

Cells in flow_6 are after placement (71,731 synthesized, 12,018 scan flops, 9.5% SLVT), on an
outline of 270.4 x 181.4 um at 62% (63.4% placed), with four set blocks, two each side.

At four lanes the congestion sat in the middle of the outline, where the lanes and crossbar
meet the M6 band; the channel through the middle of the set blocks carries the wires past the
macros on M2 and M4. The worst path at four lanes was inside the sequencer
(``u_lane1.u_seq.next_zero[243]`` to ``row_zero[5]``, 27 levels of adders and majority
gates, 857 ps), which sets the partition's margin before the clock tree.

The floorplan check passes on flow_6 and fails, as it must, on a copy with ``restore_valid``
moved off the west edge. Not checked: clock tree, routing, hold at FF.
