First synthesis and the lane count
==================================

The partition was synthesized at full size with the project's synthesis script
(``make synth-part``, four threads, RVT and LVT at SS, scan not yet swapped in)
on the RTL of commit 661ec22, once with ``LANES`` = 4 and once with ``LANES`` = 3.
No other setting differed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - cell area (um2)
     - worst slack before repair (ps)
     - estimate after buffering
   * - 4
     - 93,919
     - 15,203
     - 36,610
     - -253
     - met, 22 ps to spare
   * - 3
     - 70,064
     - 11,791
     - 28,696
     - -433
     - met, 13 ps to spare

A lane is about 16,400 cells (formatter 6,200, sequencer 4,400, feeder 2,300,
range decoder 1,400, lane control 1,300), so four lanes alone exceed the
planned 65,000-cell partition. The plan's rule takes the value in 2 to 4 whose
partition comes nearest 65,000 cells. Three lanes give 70,064 (5,064 over),
four give 93,919 (28,919 over) and two would give about 46,000. We set
``LANES`` = 3.

Consequences:

* A partition holds three lanes and four sets, 28 lzd_sram_256x64 macros. The
  block holds 4 x 28 + 17 = 129 macros instead of 157.
* Streams in progress are at most 16 sets + 8 slots - 4 held slots = 20.
* The throughput goal is restated for twelve lanes: three decisions per cycle
  at most, so the sustained workload must show at least 2,850 decisions per
  1,000 cycles (95% of 3,000, as 3,800 is of 4,000). The locked goal of 3,800
  states the four-lane figure and cannot be met at three lanes. It stays open
  in signoff/pending with this reason.

Both worst paths before repair run from a lane's range decoder through the D4
compare into the set macros' address pins, which is the path the plan names
as the lane's main risk. The 433 ps miss is load (fan-out 40 and 69 on the
compare result, six macro pins at the end) that buffering removes in the
estimate. It is checked again at the first placement.

At three lanes the partition first still named a fourth lane and a fifth set
by hand-written instances, on indices past the arrays. Synthesis dropped
them (28 macros in the netlist), but the instances were replaced by loops
over ``LANES`` and ``SETS``. Synthesized again with that change and the lane
fixes of the same afternoon, the partition has 71,532 cells (12,022
registers, 28 macros), and the estimate meets 952 ps with 19 ps to spare.
The choice of three lanes stands.
