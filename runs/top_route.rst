Top clock tree and global route
===============================

The top's stages after placement are ``cts-top``, ``route-top`` and ``final-top``. We ran the
clock tree and global routing on two placements: the one of the CI run of 92b79bd, and the one
after the netlists gained clock gates. Detailed routing was not started, because every global
route overflowed. All figures are estimates on placement or global-route parasitics at SS,
with hold at SS and FF.

Clock tree
----------

The clock enters on the south edge and climbs to a trunk in the middle channel. A root buffer
west of the vertical channel drives one buffer at each partition column, and each of these
drives the two partition clock pins that face each other across the channel. The tree builder
reaches the root from the port and balances the registers against the partitions' insertion
delay, which it reads from their timing views. The store and table macros leave the clock net
before the tree is built. Afterwards each gets a buffer of its own, fed from the net above the
leaf buffer of the nearest register that no clock gate drives.

The partition's views of the placement stage cannot serve the tree. Their ``clk`` pin carries
the whole unbuffered clock net of the partition, so the trunk sees a load of several
picofarads:

==============================  =====================  =========================
Figure                          Placement views        Views from the partition's tree
==============================  =====================  =========================
``clk`` pin capacitance         6,051 fF               2.4 fF
insertion delay in the view     0 ps                   258 ps (gated netlist: 339)
slew at the trunk branches      15,035 ps              17 ps
levels of the clock tree        188                    23
latency, as the tree reports    4,722 to 6,426 ps      394 to 774 ps
==============================  =====================  =========================

For the runs below we therefore wrote SS, FF and TT views in a scratch session from the
partition's clock-tree database. The committed flow reads ``build/lzd_part/abstract``, which
must come from the partition's routed database before the top's tree means anything. The
clock tree stage now stops when the partition's clock pin loads more than 20 fF; on the
placement views it stops at 5,183 fF.

Electrical repair
-----------------

Placement keeps the point-to-point links as single wires, and small gates drove them over up
to 540 um (slew up to 1,034 ps against a limit of 320). The clock tree stage now puts a BUFx16f
beside the driver of each such link longer than 100 um (534 links, then 580 on the gated
netlist). Macros hung directly on a leaf net gave one BUFx2 leaf a load of 116 fF and the table
a clock slew of 914 ps; the macros' own buffers cured that.

The limits still fail on nets that no top stage can mend:

* Partition outputs that cross the far partition on their way to the east strip (``tok_data``,
  ``hist_req_pos``, ``tok_keep``, ``feed_req_*``): 339 nets, 440 on the gated netlist. The
  partition's output drivers must be sized for these 400 to 470 um.
* Top links longer than about 300 um, even behind a BUFx24: 64 nets, 171 on the gated netlist,
  up to 500 ps over the limit on the placement estimate.

``scan_en`` has a buffer tree of 1,211 cells over 10,338 scan enable pins.

Global route
------------

=====  ==========================  ========  ==========  =======  ======================
Run    Change                      WNS (ps)  TNS (ps)    Hold FF  Global route overflow
=====  ==========================  ========  ==========  =======  ======================
cts_b  tree, placement of 92b79bd  -440.5    -148,499    +4.2     (tree stage)
gr_b   global route of cts_b       -1,074.1              -93.5    12% of die, peak 662%
gr_b0  adjustment 0 on M2-M7                                      12% of die, peak 876%
gr_b1  adjustment 0.1 on M2-M7                                    11% of die, peak 1021%
exp_c  middle channel closed       -2,459.8  -3,099,466  +6.2     32% of die, peak 1824%
cts_d  tree, gated netlist         -455.3    -360,461    +5.9     (tree stage)
gr_d   global route of cts_d       -1,452.7              -255.0   18% of die, peak 1759%
cts_e  channels of 28 um, gated    -215.2    -112,960    +3.9     (tree stage)
gr_e   global route of cts_e       -436.9                -46.4    4% of die, peak 563%
gr_f   also store channel 40 um    -524.0                -47.1    4% of die, peak 427%
=====  ==========================  ========  ==========  =======  ======================

The overflow lies in two places. Of the first 20,000 overflowing gcells of gr_b, 9,407 are
horizontal ones in the 12 um middle channel and 9,557 vertical ones in the west strip; gr_d
gives 7,753 and 9,956. The peak sits where the middle channel meets the vertical channel.
Placement puts 20,438 cells into the middle channel's rows (1,177 DMA registers, 8,105 repair
buffers, 4,103 slew buffers), and 12,896 nets run along it. Closing the channel after the first
placement (exp_c, a scratch change of the placement) pushed that logic into the strips and made
both timing and overflow far worse. Layer adjustments change nothing of weight, so the cause
is the floorplan and placement, not the router's settings.

Widening both partition channels from 12 to 28 um (cts_e and gr_e, a scratch change of the floorplan
settings) gives a die of 801 x 387 um, still within the plan's 810 x 392 um. Placement then
reached WNS -165.9 ps against -1,187.8 ps, and the overflow fell to 4% of the die. What is
left lies in the west strip (8,698 horizontal and 9,997 vertical gcells of the first 20,000),
with the peak at the pins of the store's last column (x 156 um), which face a pair channel.
Widening the store's pair channels to 40 um as well (gr_f, die 826 um wide) halved the tracks
in excess (37,280 against 79,596) but left 4% of the die over, again at that column's pins, and
cost 80 ps of setup at the tree.

Empty cells were not read. The setup and hold figures at global route follow the overflow: clock nets that detour through
the congested channel added up to 500 ps of latency, and the hold miss of -93.5 ps is on
``scan_in[32]`` into a DMA register whose clock came 480 ps late.

Open
----

* The top does not route: the middle channel and the west strip need room for the links
  between the store side and the partitions. Detailed routing, fill, the final stage, the GDS
  and the sign-off's slack and electrical groups have not run on the top.
* The partition's views must come from its routed database (clock pin and insertion delay).
* The partitions' long outputs miss the slew limit at the top (see above).
* Flat timing has been seen to fail on a missing partition netlist and on a SPEF that
  annotates nothing (427,686 drivers bare). It has not run on routed data.

First routed pass (b168586)
---------------------------

After the placement and floorplan changes of runs/top_route_congestion.rst, the committed flow
(8 threads) took the top through the clock tree, global and detailed routing, fillers and the
GDS merge. Figures at SS unless said otherwise.

* Placement: WNS -4.5 ps, TNS -6.7 ps, hold +4.4 ps on the placement estimate; the estimate's
  routing check put 6% of the die over, peak 161%.
* Clock tree: WNS -70.5 ps, TNS -2.83 ns, hold +1.0 ps after repair at SS and FF. The tree
  spreads the registers' latencies from 482 to 877 ps (skew 395 ps against a target of 30),
  and hold repair added 8,229 buffers; 725 short links driven by a partition were opened to
  it, which cured -99 ps on the token data of ``u_part1``.
* Global route: 4% of the die over, peak 165%, 314 gcell edges short of tracks; WNS -408 ps
  and hold -111 ps on the global routes' estimate.
* Detailed route: 413,961 violations after the first pass, 90,600 at the lowest (third
  round), then 217,000 to 257,000; the router gave up after 8 rounds with 159,991 left (its
  message: the count falls too little; more room, a larger die or more layers). Most of them
  lie in the store's eastern pair channel, where 35,949 cells stand in 36 x 337 um, 21,600
  of them buffers (12,301 from setup repair, 2,337 for hold).
* A first try with repair on the global routes added 9,796 hold buffers and its router gave
  up at 163,066 after 9 rounds; the flow now leaves that repair out.
* Extraction refused the routed layout: 15,555 places where wires of different nets touch
  (the extraction's refusal). The final stage wrote the database, DEF, netlist and GDS (408 MB) but no SPEF,
  so the top has no timing on routed data and flat timing could not run.

Tried on the same placement and not taken (first passes of the router, or its first rounds):
setup repair without buffering (placement met, +29.5 ps, but 10,466 hold buffers after the
tree and 350,728 violations), a placement density of 0.4 (296,590), link wires free of the
M6-M7 steering (290,099), and global-route adjustments of 0.45, 0.4 and 0.3 on M2 to M4
(315,275, and more gcells short).

Open: the top does not route. The store's eastern channel holds more cells and pins than the
router can wire, most of them buffers of setup and hold repair around the store's read and
write words, and the clock tree's 395 ps of skew drives thousands of hold buffers into the
same channel. The next changes worth a run are a balanced tree for the top's own registers
(its skew, not the partitions' insertion delay, causes the hold buffers) and the store's
read and write words registered beside each macro row, so that fewer long words cross the
channel.

Second routed pass (b099d88), with the store grid taken back
------------------------------------------------------------

The first whole sign-off run of the top (stopped after its grid check) found every store and
table macro's supply cut off, from the store grid of runs/top_route_congestion.rst (r2). With
the core grid's M5 and M6 straps back over the macros, the flow ran again from the floorplan:

* Placement: WNS +11.0 ps, TNS 0, hold +4.4 ps on the placement estimate.
* Clock tree: WNS -61.1 ps, TNS -1.58 ns, hold -9.3 ps; latencies 437 to 856 ps (skew
  419 ps); hold repair found 6,360 ends and did not mend them all.
* Global route: 5% of the die over, peak 204%, 1,020 gcell edges short; WNS -452 ps and hold
  -98 ps on the global routes' estimate.
* Detailed route: 409,047 violations after the first pass, 172,371 at the lowest, and the
  router gave up after 11 rounds with 162,522 left.
* Extraction refused the layout again (15,847 touching places); the GDS holds 2,384,739
  instances. This is the layout of the top's whole sign-off run (runs/top_signoff.rst).

The project's clock report (``make build/lzd_top/cts/clock.rpt``, scripts/clock_report.tcl, the
partitions as their views, placement parasitics) on that clock tree, in ps:

::

   clock      corner      min     mean      max     skew
   clk        SS        402.7    825.3    926.0    523.3
   clk        FF        263.7    498.4    567.6    303.9
   ring_clk   SS        430.7    582.3    632.1    201.5
   ring_clk   FF        260.4    356.3    394.9    134.5
