Flat timing across the hierarchy
================================

``make flat-timing`` (scripts/flat_timing.tcl) reads the top's routed netlist and SPEF with the
partition's routed netlist and SPEF under each of the four partition paths, and times setup
and hold at SS and FF in ``func``, beside the top's own slack through the partition's views.

First run on routed data
------------------------

Layouts: the top's routed layout of b099d88 (the one of runs/top_signoff.rst) and the
partition's of 160183e. The router left the top with 162,522 violations, and extraction
refuses it for 15,847 places where wires of different nets touch. The final stage now
extracts it a second time with those faults let through and leaves ``extraction.faults``
beside the SPEF; flat timing prints that mark above its table. These figures therefore rest on
the parasitics of a layout that the sign-off's drc and lvs fail, and they are no sign-off
figures.

::

   FLAT 621 drivers without loads carry no parasitics
   FLAT 4 partitions annotated: u_part0, u_part1, u_part2, u_part3
   FLAT parasitics with connection faults: build/lzd_top/final/extraction.faults
   check  corner       flat        top
   setup  ss        -290.65    -290.65
   hold   ss         -55.52     -34.62
   setup  ff          42.64      42.64
   hold   ff         -34.05      -5.53

* Setup at SS is the same path in both: the store's read word into ``u_ctx_store.raw_code``.
* Hold reads 21 ps (SS) and 29 ps (FF) worse flat than through the views. The worst flat ends
  are the input ports ``s_axis_tkeep[*]`` into ``u_in_dist.beat_keep``: flat, the input delay's
  clock is launched at a partition register 634 ps into the tree, where the top alone counts
  from its own registers. The partitions' hold margin does not cover this; it is a port budget
  question, not a partition one, and stays open with the top's hold.
* The 621 drivers without parasitics are outputs that drive nothing (unused adder carries,
  ``CON``); they have no wire. The script counts them apart and stops on any driver with loads
  and no parasitics.

Second run: the top routed clean
--------------------------------

Layouts: the top of 8bffdc5 (its router left none of its own violations, runs/top_route_channels.rst),
whose extraction took the layout without faults, and the partition of 160183e.

::

   FLAT 620 drivers without loads carry no parasitics
   FLAT 4 partitions annotated: u_part0, u_part1, u_part2, u_part3
   check  corner       flat        top
   setup  ss        -162.89    -162.89
   hold   ss         -64.08     -30.57
   setup  ff         165.92     165.92
   hold   ff         -19.93     -14.30

* Setup at SS: the same path flat and alone, ``spill_ready[1]`` into ``u_part1`` across the
  near partition.
* Hold reads 33 ps (SS) and 6 ps (FF) worse flat. The worst flat ends are again input ports
  into the input distributor (``s_axis_tvalid`` into ``u_in_dist.beat_valid``, -64.08 ps),
  whose input delay flat follows a partition register's clock; through the views the top's
  worst hold is the near partitions' links into the capture registers in the gap (-30.57 ps).

Check seen failing
------------------

Given the partition's SPEF in place of the top's (names that match nothing of the top), the
script stopped: ``86584 drivers with loads have no parasitics and 819 have them in part``.

Open
----

* The first run's parasitics were those of a layout with shorts; the second run's are clean.
  Flat timing stays in signoff/pending while setup and hold miss, and the port budgets that
  read differently flat are not settled.
