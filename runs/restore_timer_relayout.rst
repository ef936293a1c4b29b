Restore timer for each partition, and a new layout of the top
==============================================================

``RESTORE_MAX_CYCLES`` missed restores. The scheduler kept one timer, restarted it at every HEAD
command and stopped it only at a READY from the partition that it last named. The next restore is
commanded once the DMA has sent the final DATA of the last one, before that restore's READY, so a
restore whose READY came after the next command was never timed. A probe at the ports found a restore
of 20,450 cycles into ``u_part2``, whose READY waited behind an END at the full report queue, that the
register never recorded (it read 881 for the next restore and never above 4,481 in that run), and in
back-to-back restores three or four restores a run of 882 to 884 cycles that went untimed. On the RTL of
3299b91 the reset run's overlimit round showed the same: a restore to ``u_part3`` of 884 cycles whose
READY came 7 cycles after the command to ``u_part1``, and the register held ``u_part1``'s 883.

Repair
------

c966d44 gives each partition a timer of its own, started by the HEAD command to that partition and
stopped by its READY; ``restore_done`` carries the stopped timer's count, and ``RESTORE_MAX_CYCLES``
keeps the longest. A partition holds at most one restore, so one timer each is enough. The change adds
three 16-bit counters and three flags to the scheduler (the top's synthesis: 51,382 cells and 20,348
registers, from 50,998 and 20,299).

Test
----

The scheduler and DMA cases of the top's unit bench (``tests/unit/top_units_tb.sv``) now time every
restore themselves: from the HEAD command at the scheduler's command port to that partition's READY at
its event port. One cycle after each such READY the scheduler's ``restore_done`` must come with exactly
that count, and at no other time; the number of timed restores must equal the HEAD commands and the
restores that the partition models saw, and the longest count must equal the longest restore. A fourth
case holds the host's pops for 4,000 cycles of every 6,000, so that READYs wait behind ENDs at a full
report queue while other restores are commanded.

On the RTL before the repair the bench stopped in its second case::

  %Error: top_units_tb.sv:16: Assertion failed in top_units_tb.fail: 33028000 READY of a restore taken,
  but no restore_done after it

A copy of the bench that runs the fourth case alone (outside the repository) failed the same way on that
RTL, 26,738 ns in, and passed on the repaired one.

With the repair ``make test-units`` passes 54 of 54, and the top's unit bench reads::

  scheduler and DMA: 30 streams, 8 restores, longest 869 cycles to the final word, 882 to READY
  (scheduler 882), 4 commanded while another was timed, ...
  scheduler and DMA: 64 streams, 12 restores, longest 904 cycles to the final word, 917 to READY
  (scheduler 917), 4 commanded while another was timed, ...
  scheduler and DMA: 64 streams, 8 restores, longest 869 cycles to the final word, 4172 to READY
  (scheduler 4172), 2 commanded while another was timed, ...

``make sim`` at seed 1 passes 13 of 13 runs; the workload run's ``FIGURE restore_cycles`` reads 889
(883 with the one timer). The reset run still finds the first restore that the register records and
places its resets inside it.

Layout
------

The partition's synthesis gave the same netlist, so its layout of 35e2ca0 stands; the top was laid out
again from the RTL of c966d44 with the flow as committed (``make flow``, 8 threads, 28 minutes with the
partition's synthesis and the GDS):

=====================================  ===============  ============  ==================
Stage (flow's own estimate)            Setup (ps)       Hold (ps)     Pins over a limit
=====================================  ===============  ============  ==================
clock tree                             -153.5           +2.3
route stage, end                       -227.9           -41.0
ECO, end                               +9.57            +3.11         796 (slew)
threshold swap (1,235 cells to SLVT)   +14.06
final stage, SS / FF                   +14.06 / +226.9  +16.86 / +1.99
=====================================  ===============  ============  ==================

The die, floorplan, supply grid and feed points are unchanged (``make power-sources`` wrote the
committed file again). The routed picture is ``doc/img/lzd_top_routed.png``.

Checks of the project on the same build
---------------------------------------

``make -k check-floorplan check-floorplan-bad check-route-part check-route-top check-route-bad
check-targets check-targets-bad early equiv scan-sim-part scan-sim-top scan-sim-bad reset-sim
reset-sim-bad flat-timing check-memory-map check-memory-map-bad`` ended with exit 0, the planted failures
failing as they should: SLVT 20.6% of the partition's cells and 4.4% of the placed top's, both final
netlists equivalent to the RTL, every chain shifts, all nine reset runs pass.

Flat timing (``make flat-timing``, which now also splits the worst slack by where paths start and end)::

  check  corner       flat        top
  setup  ss          -4.16      14.06
  hold   ss          -8.55      16.86
  setup  ff         220.91     226.92
  hold   ff         -10.87       1.99
  check  corner  registers     inputs    outputs
  setup  ss          14.06      -4.16     107.09
  hold   ss          16.86      95.54      -8.55
  setup  ff         273.78     220.91     232.04
  hold   ff           1.99      33.15     -10.87

Paths between registers, the partitions' included, read as the top alone does. The three misses are
port paths: ``m_axis_tready`` into the token merger's output slice (setup at SS) and the history request
outputs (hold). The constraints give port budgets against the register whose clock arrival lies nearest
the mean of every register that the session sees. Flattened, the partitions' 52,000 registers join the
mean and move the reference to a partition register,
``u_part0/g_lane[0].u_lane.u_feeder.chunk_offset[11]``, whose clock arrives at 383.8 ps at FF and 621.0
ps at SS. The flow and the sign-off see the partitions as their views, which hold no registers, so their
reference is the register nearest the mean of the top's own registers. On 35e2ca0 the flat and the
top's figures were equal. The port budgets are left as the sign-off reads them; the flat port paths are
reported, not repaired.

Sign-off
--------

``signoff run signoff/lzd_part.toml -j 7 --record`` on the partition of 35e2ca0 with the RTL and bench
of c966d44, while the top's flow ran (61 minutes)::

  PASS  slack        42 of 42 items passed, 553 s
  PASS  bench        16 of 16 items passed, 1056 s
  PASS  ir           2 of 2 items passed, 3155 s
  OPEN  mutants      1 of 2 items passed, 3680 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 49146 (at most 49100)
  SIGNOFF OPEN lzd_part (not signed off): 26 passed; open: mutants, goals

Setup +47.3 ps at SS, hold +13.2 ps at FF, clock skew 44.6 ps, 200.2 mW and a drop of 0.75% (estimates on
the abstract SRAM models), as on 35e2ca0; the bench's restore figure reads 889. The survivors are those
of ``make bench-part`` on c605483 (0, 5, 9, 10, 11 and 19).

``signoff run signoff/lzd_top.toml -j 8 --record`` on the top of c966d44, after the partition's (68
minutes)::

  OPEN  electrical   7 of 13 items passed, 810 s
          fail slew/func/SS: 894 pins over; worst u_in_dist.held_bytes[3]$_DFFE_PP_/D 0.733 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 817 s
  OPEN  ir           0 of 2 items passed, 1826 s
          fail drop/VDD: 5.0504 % (at most 2), 35.4 mV at u_part0 (361.8, 90.686)
          fail drop/VSS: 5.5294 % (at most 2), 38.7 mV at u_part0 (361.8, 90.603)
  PASS  mutants      2 of 2 items passed, 3078 s
  PASS  drc          3 of 3 items passed, 4069 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail lzd_part: build/signoff/lzd_part/report.json says OPEN
  OPEN  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 3.2278e+05 (at most 3.21e+05)
  SIGNOFF OPEN lzd_top (not signed off): 26 passed; open: ir, electrical, levels, goals

Setup +17.7 ps at SS (``u_ctx_dma.event_held[0]`` to a clock gate's enable), recovery +196.3 ps, hold
+17.2 ps at SS and +1.0 ps at FF (into a spill slice of ``u_part3``), clock skew 66.6 ps, 1,017.7 mW
(estimate). The mutant check caught 26 of 30 and 16 of 20 control, so the top's whole run now fails
nothing; its bench, gate-level bench, coverage, equivalence, lvs and routing checks pass. The slew pins
and the drop are the open rows of 35e2ca0 with new counts (``lzd_top:electrical``, ``lzd_top:ir``).
