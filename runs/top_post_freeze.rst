Top: first layouts of the post-freeze RTL
=========================================

The post-freeze RTL (band slices, store column registers, the review's fixes F2 to F6) was laid out
twice on the partition built at d34d116, with the clock trunk of runs/top_clock_trunk.rst, the
store column regions and widened pair channels, the 0.432 um gap between the store pairs and the M8
and M9 mesh of two 2 um straps a rail every 30 um. Both builds ran ``make final-top`` at 8 threads.

==============================  ============  ============  ==================  ===============
Build                           place WNS     tree WNS      router violations   final setup SS
==============================  ============  ============  ==================  ===============
baseline (8bffdc5)              -109 ps       -144 ps       0                   -162.9 ps
slices at their units' end      +5.6 ps       -107 ps       269,427             not reached
plus link end buffers, 32 um    -708 ps       -798 ps       3,133               -605.3 ps
gap (698ed2b)
==============================  ============  ============  ==================  ===============

First build. The tree stage read -107 ps with 6,659 hold buffers and a balanced latency of about
715 ps. The router then left 269,427 violations: 76,000 M6 shorts in the middle channel between
x 450 and 750 um, on chains of repair buffers (``rebuffer``, ``load_slew``, ``max_length``) that
repair had strung along it, and a global-route demand of 149% in the gap beside the store, which
also took the eastern partitions' band slices. The chains sat on partition wires that reach several
cells of the top, a slice's flags and entries, which the flow held as single wires only when they
had one load.

Second build (698ed2b). Each such wire got one buffer at the top's end (``link_end_*``, 817 of
them), so that all 2,776 link wires are held single wires placed like the others, 1,388 of them
level with a band behind a repeater in the vertical channel; the gap is 32 um. The router ended at
3,133 violations and the repair on the routed layout at 5,581, with the extraction taking the
layout only with its faults allowed. Timing is far worse: the ``link_end`` buffers stand level with
the band, while placement left the slices' entries by their units, and the wires between them took
up to 30 buffers, for example ``u_part0/tok_keep[1]`` through ``link_end_343`` to
``u_slice_part0_tok.out_data[10]`` at -587 ps. Final figures of the flow: setup -605.3 ps at SS,
hold +21.7 ps at SS and -7.8 ps at FF.

The slices' entries and the end buffers belong together, level with the band that their wires
cross, in the gap and the east strip. That placement is the next step; it was not run. The whole
sign-off run of this layout is in runs/top_signoff.rst.
