Top placement: links across the partitions
==========================================

With three lanes (the RTL's sizing), ``lzd_top`` placed with WNS -833 ps. The worst paths ran
between the top and the far partitions ``u_part1`` and ``u_part3``.

Diagnosis
---------

No buffer can stand over a partition, so repair led each long link round it through the
channels, adding a buffer every 20 to 40 um. The partition's outputs were also sized for the
SDC's 10 fF, while the wire to the near partition's far side is about 53 fF::

   u_part3/feed_req_stream[4]   33.5 fF   439 ps   (partition output, 234 ps slew)
   ... 50 buffers in the channels ...
   u_in_dist.held_stream[22]/D            1727 ps  slack -833 ps

Fix
---

The partition's link, feed, token and history outputs are loaded with 55 fF (the 300 um of
M6 of its budget). At the top these nets are steered to M6-M7, and the point-to-point ones are
kept unbuffered (902 of 2,306 nets). Nets that feed all four partitions, such as the input
beat, keep their buffer trees; flow_4 held those too and lost 522 ps on ``feed_data``.

=========  =====================  ==========  ===========  ======================
Run        Change                 WNS (ps)    TNS (ps)     Routing estimate
=========  =====================  ==========  ===========  ======================
flow_2     links buffered         -833        -448,050     24% over, peak 2725%
flow_4     all links unbuffered   -913        -355,271     6% over, peak 197%
flow_5     point-to-point only    -521        -216,043     12% over, peak 798%
flow_6     channel rows cut       -496        -186,542     19% over, peak 708%
=========  =====================  ==========  ===========  ======================

Open causes, for the RTL
------------------------

* ``u_part3/restore_ready`` (252 ps out of the partition, combinational behind the context
  engine) steers the DMA's next restore word and the enables of its 128-bit data registers in
  the same cycle, across the die (slack -521 ps). A registered ready or a skid buffer on the
  restore link would cut it.
* ``hist_req_valid`` and ``hist_rsp_ready`` pass through the gate that forces the handshakes
  low in reset, driven by the one core reset synchronizer; the east-edge ports then wait for a
  signal from the middle of an 800 um die (slack -473 ps and -564 ps). A synchronizer copy for
  the token side, or gating at the registers, would cut it.
* ``u_tok_merge.held`` to ``u_sched.slot_drained`` crosses from the east strip to the west
  strip in one cycle (slack -505 ps in flow_4); it needs a register stage on the way.

Not checked: clock tree, routing and hold at FF; all figures are after placement with ideal
clocks.
