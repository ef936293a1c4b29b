# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. Neither level is
signed off on the current layout: both whole sign-off runs end with items open (see Status).

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of the build of c966d44 (`make picture`): macros and partitions in grey, each cell a dot
in its unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the
scheduler purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices
brown and green in the gap, token merger navy and history arbiter olive in the east strip); the vertical
channel holds the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's,
and `doc/img/*_routed.png` show both routed (the partition of 35e2ca0, the top of c966d44).

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. The
partition's layout is that of 35e2ca0 (`runs/tail_and_rebind_relayout.rst`); its synthesis from later RTL
gives the same netlist. The top was laid out again from the RTL of c966d44, which gives the scheduler a
restore timer for each partition (`runs/restore_timer_relayout.rst`); that build is called the build of
c966d44 below, and later commits changed only the records, the flat timing report and the documents. On
it the partition's whole `signoff run --record` and then the top's both ended in SIGNOFF OPEN
(`runs/signoff.csv`, excerpts in the run record). Flat timing, the scan, reset, equivalence, route and
target checks ran on the same build. Bench figures are the sign-off's. Figures that rest on the abstract
SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup +47.3 ps, hold +13.2 ps; flow's final +40.8 ps (35e2ca0) | met |
| core clock at SS, top | 0.952 ns | sign-off setup +17.7 ps, recovery +196.3 ps; flow's final +14.06 ps after the threshold swap stage; flat +14.06 ps between registers, -4.16 ps from `m_axis_tready` on the flat session's own port reference (c966d44) | met in sign-off |
| hold, top | SS and FF | sign-off +17.2 ps at SS, +1.0 ps at FF; flat between registers +16.86 ps at SS, +1.99 ps at FF; flat to the history request outputs -8.55 ps at SS, -10.87 ps at FF on the flat session's own port reference (c966d44) | met in sign-off |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 68,523 synthesized, 13,064 registers (35e2ca0) | within ceiling |
| top's own cells | 30,000 planned, 60,000 ceiling | 51,382 synthesized, 20,348 registers (c966d44) | within ceiling |
| decision loop | 4 cycles per decision | 4.000 busy cycles per decision (workload, sign-off bench, c966d44). `BUSY_CYCLES` leaves out the cycles in which a lane waits for history bytes or a match waits for the tail copier, so this figure cannot show those waits; they are in the rate below | met as defined |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,989 in the tailrate round (16 streams of 16,000 bytes, matches of at most 9 bytes up to 2,048 back) and 2,972 on the workload case of 32 streams of 4,000 to 5,800 bytes (sign-off bench, c966d44); five more sets of 16,000-byte streams read 2,987 to 2,989 on 32343f0 (`runs/window_tail_recovery.rst`) | met |
| restore | at most 1,000 cycles | 889 cycles, `RESTORE_MAX_CYCLES` in the workload run, which times every restore from its command to its READY (sign-off bench at both levels and `make sim`, c966d44) | met |
| window tail | matched literals within 2 KB from the tail (requirement 3) | 0 history requests in the tailrate round and on the workload case; 2,379 on the nearmatch run, for bytes of matches longer than 16 bytes (sign-off bench, 35e2ca0) | open for long matches |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 270.864 x 181.440 um = 49,146 um2 (35e2ca0); 812.160 x 397.440 um = 322,786 um2 (c966d44) | open at both levels |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.04:1; vertical channel 11.66 um, horizontal 10.82 um (c966d44) | met |
| SLVT share | at most 25% of cells | 20.6% routed partition (35e2ca0), 4.4% placed top (c966d44; the threshold swap then moves 1,235 more) | met |
| clock tree | skew, hold buffers | sign-off clock skew 44.6 ps at the partition (35e2ca0) and 66.6 ps at the top (c966d44); partition clock report's spread of arrivals 102.1 ps at SS (317 to 419 ps); the sign-off's clocks check passes at both levels | 60 ps aim met at the partition, open at the top |
| slew | 320 ps | partition none over (35e2ca0); top 894 pins over at SS, worst 0.733 ns, at the far ends of wires across a partition's M6 band (c966d44) | open at the top |
| static IR drop | 1% partition, 2% top | partition 0.75% (5.2 mV, whole run, 35e2ca0); top 5.05% VDD and 5.53% VSS at the node at `u_part0`'s centre (whole run, c966d44) | open at the top |
| routing, DRC, LVS, GDS | clean | partition (35e2ca0) and top (c966d44): router 0 violations, sign-off routing, drc and lvs pass | met |
| top-level bench | every run passes | 16 of 16 items in the sign-off's bench at both levels, 13 of 13 in `make sim`, 54 of 54 unit runs, 22 of 22 model self-tests, gate-level bench 24 of 24 at the partition and at the top (c966d44) | met |
| mutants | 26 of 30, 14 of 20 control | partition 24 of 30 and 14 of 20; top 26 of 30 and 16 of 20 (whole runs, c966d44) | open at the partition |
| coverage | lines and branches | partition 99.6% of lines and 98.2% of branches, top 99.5% and 98.1% (sign-off coverage, c966d44) | met |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | sign-off equivalence and rtl checks pass at both levels; `make equiv`, `make scan-sim-part`, `make scan-sim-top` and `make reset-sim` (all nine runs) pass on both routed netlists (c966d44) | met |

## Status

Neither level is signed off on this build. The partition's whole run ended in SIGNOFF OPEN with 26
checks passed: the mutant check (24 of 30) and the die's area (46 um2 over) are open. The top's whole run
ended in SIGNOFF OPEN with 26 checks passed, its mutant check at 26 of 30: ir, electrical, the die's area
and the levels check (the partition is open) are open under their rows. Each open item has its row in
`signoff/pending`. RTL freeze stood at f9a7644 (`runs/rtl_freeze.rst`); the RTL has since changed only for
faults found at the ports, each with its test.

Closed in this round:

* `RESTORE_MAX_CYCLES` times every restore. The scheduler keeps a restore timer for each partition, from
  its HEAD command to its READY (c966d44), where one timer restarted at each command missed a restore
  whose READY came after the next command. The top's unit bench times each restore itself and requires
  the scheduler's count for each one; it failed before the repair and passes after it, with a case whose
  READYs wait behind ENDs at a full report queue for up to 4,172 cycles. The workload's restore figure
  reads 889 cycles. The top was laid out again and both levels signed off again
  (`runs/restore_timer_relayout.rst`).
* The interface and integration notes say that a lane whose END waits at a full report queue may take a
  spare bound to a SWITCH meanwhile, and the plan states the decision-rate goal for matches of at most 16
  bytes from at most 2,048 back, since bytes that the window tail lacks wait on the history port.
* `make flat-timing` splits its worst slack by paths between registers, from inputs and to outputs.

Open, each with its row in `signoff/pending`:

* The window tail for bytes of a match longer than 16 bytes, and of a match whose source lies more than
  2,048 bytes back, which the copier does not write; later matches that copy from them are not copied
  either.
* The partition's die, 49,146 um2 against 49,100: the narrower outlines that met the area did not route.
  The top's die, 322,786 um2 against 321,000, follows the partitions' width.
* The partition's mutant check, 24 of 30: five survivors are out of reach or equivalent by reading, and
  one (5) changes only speed, which no port shows (`tb/README.rst`).
* The top's slew limit, 894 pins at the far ends of wires across a partition's M6 band, and its static
  drop, 5.05% on VDD and 5.53% on VSS at the node at a partition's centre.
* Flat timing of both levels' routed netlists reads setup -4.16 ps at SS from `m_axis_tready` and hold
  -10.87 ps at FF to the history request outputs. Paths between registers read as the top alone does
  (+14.06 ps, +1.99 ps). The port budgets refer to the register nearest the mean clock arrival of the
  registers that a session sees, and in the flat session the partitions' registers move that reference
  to a later one; the sign-off and the flow see the partitions' views and time the ports against the
  top's own registers, where they pass. The budgets are left as the sign-off reads them.

Open without a row:

* The aim of 60 ps of clock skew at the top (66.6 ps in the sign-off).
* Release 1.0 is not made, since the design is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; macros and synchronizers behind `lzd_sram_*`, `lzd_sync`, `lzd_reset_sync` |
| `tb/` | the self-checking top-level testbench (`tb/README.rst` lists its runs) and models of the kit macros |
| `tests/` | the case generator and its cases (`tests/cases/`), unit benches (`tests/unit/`), scan and reset benches (`tests/gate/`), the reference model's self-test |
| `model/` | the cycle-level reference model and the two Murphi models |
| `doc/` | the plan (specification), interface, integration notes, memory map, review table, model notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | setup, floorplan, power grid, scan, placement, clock tree, routing and final scripts per level |
| `scripts/` | the floorplan, routed-layout and target checks, clock report, flat timing, GDS merge, feed points, pictures, the unit-bench runner |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts, Verilator, Python 3 and the tools listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with an ECO stage of repair on each level's routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. CI of the previous landing passed in 76 minutes (4,569 s), and a clean `.ci/run` of b8d4574 on this machine passed in 84 minutes. On this machine in this round `make flow` took 28 minutes with the partition's layout unchanged (its synthesis, the top's stages from synthesis to the threshold swap, and the GDS); the partition's flow to its views took 8 minutes in the round before. The aim of 30 minutes is missed. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the same for the top |
| `make final-top` | the top's clock tree, routing, repair on the routed layout (`eco-top`), threshold swap (`swap-top`), final stage and GDS; `make final-part` does the same for the partition (`eco-part`) |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |
| `make signoff` | the flow, a whole `signoff run --record` of the partition and then the top, then the routed-layout checks of both levels, the target checks and flat timing |
| `make picture` | the placement pictures of both levels, cells coloured by unit |

`build/` holds every product and is never committed.

## Hand-off views

`make views` writes the views of both levels from their routed databases into `build/views/LEVEL/`, with
`SHA256SUMS` beside them; `LEVEL` is `lzd_part` or `lzd_top`. Views written by the flow are links to the
files that it wrote, so the partition's views are exactly those that the top's stages and sign-off read.
The kit has one set of extraction rules, so each corner's SPEF is a link to the one extraction.
The SDC files are written by the timer from the constraints of each mode, read with the clock tree built, so they
need none of the sign-off's procedures and name the register clock pins that the port delays refer to; `constraints/` holds
the constraints with their reasons. `make check-memory-map` counts the macros of both final netlists against `doc/memory_map.rst`.

| view | target | file in `build/views/LEVEL/` | written at |
|---|---|---|---|
| GDS | `final-part`, `final-top` | `LEVEL.gds` | `build/LEVEL/final.gds` |
| LEF | `abstract-part`, `views` | `LEVEL.lef` | `build/LEVEL/abstract/LEVEL.lef` |
| Liberty, SS, FF and TT | `abstract-part`, `views` | `LEVEL_SS.lib`, `LEVEL_FF.lib`, `LEVEL_TT.lib` | `build/LEVEL/abstract/` |
| netlist with fill, tap and decap cells | `final-part`, `final-top` | `LEVEL_physical.v` | `build/LEVEL/final/final.v` |
| netlist without them | `views` | `LEVEL.v` | `build/views/LEVEL/` |
| SPEF, SS, FF and TT | `final-part`, `final-top` | `LEVEL_SS.spef`, `LEVEL_FF.spef`, `LEVEL_TT.spef` | `build/LEVEL/final/final.spef` |
| SDC, functional and shift modes | `views` | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `build/views/LEVEL/` |
