# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. The partition is
signed off; the top, and so the design, is not.

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of commit c9cdfbe (`make picture`): macros and partitions in grey, each cell a dot in its
unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the scheduler
purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices brown and
green in the gap, token merger navy and history arbiter olive in the east strip); the vertical channel holds
the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's, and
`doc/img/*_routed.png` show both routed.

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. The
partition's layout is that of d90503e, whose whole `signoff run --record` ended in SIGNOFF PASS
(`runs/part_signoff.rst`); later commits leave its DEF unchanged. The top was built from the files of
c9cdfbe and judged by `signoff run --only` runs of single checks, flat timing and the flow
(`runs/top_dma_registers.rst`); figures of checks not run on it are from the whole run of d90503e
(`runs/top_signoff.rst`) and say so. The top was built once more from 7f93c02, whose only RTL change
fixes the reset run: the flow's final stage reads setup -0.71 ps at SS and hold +3.27 ps at FF, its
slew report 712 pins, and the router ends with 2 M8 minimum-step violations; the reset and scan
runs and the project's floorplan, route, target and memory-map checks pass on it, and no sign-off
check was run on it. Bench figures are the sign-off's. Figures that rest on the
abstract SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup +57.3 ps, hold +12.5 ps at FF (d90503e) | met |
| core clock at SS, top | 0.952 ns | sign-off setup -8.9 ps at SS on 1 of 46,667 ends, a band slice's ready into `u_part1` (c9cdfbe; -150.6 ps on 1,100 ends at d90503e); flow's final -0.24 ps; flat -2.56 ps | open by 8.9 ps |
| hold, top | SS and FF | sign-off +0.64 ps (c9cdfbe); flow's final +19.5 ps at SS, +0.77 ps at FF; flat -14.0 ps at SS and -10.8 ps at FF on the token outputs | met by the sign-off; flat open |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 61,948 synthesized (d90503e) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 51,172 synthesized, 20,274 registers (c9cdfbe; 47,465 at d90503e) | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload, d90503e) | met |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,931 (workload, d90503e) | met |
| restore | at most 1,000 cycles | 883 cycles (workload, 235b683 and later) | met |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 267.4 x 179.3 um = 47,941 um2; 805.2 x 397.4 um = 320,038 um2 | met |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.03:1; vertical and middle channels as before | met |
| SLVT share | at most 25% of cells | 21.9% routed partition, 10.4% routed top (d90503e) | met |
| clock tree | skew, hold buffers | partition: sign-off skew 75.3 ps, port skew 21.4 ps, clock report 127.7 ps at SS; top: trunk balanced to the partitions' insertion, hold met at both corners | partition met by the sign-off; 60 ps aim open |
| slew | 320 ps | partition 0 pins over; top 815 pins over at SS, worst 0.71 ns on `u_part0`'s feed request wire, 799 at the far ends of wires across a partition's M6 band (c9cdfbe) | open at the top |
| static IR drop | 1% partition, 2% top | partition 0.77% (5.4 mV); top 4.29% at a node at each partition's centre that carries no current; stream table 2.33% on VDD, cells between the partition rows 2.13% (d90503e, not run since) | open at the top |
| routing, DRC, LVS, GDS | clean | partition: sign-off routing, drc and lvs pass (d90503e); top: router 0 violations, sign-off lvs passes (c9cdfbe), where the GDS merge's doubled via cells had made one short; drc 2,606 marks (188,909 at d90503e): 2,300 M8 spacing marks beside wide M8 shapes now that signals route on M8, and 306 M4 marks near `u_part0`'s east edge (c9cdfbe) | open at the top |
| top-level bench | every run passes | 12 of 12 in the sign-off's bench at both levels, 13 of 13 in `make sim`, 54 of 54 unit runs; gate-level bench passes on the partition's netlists (24 of 24 items) and on the top's (24 of 24) | met |
| mutants | 26 of 30, 14 of 20 control | partition 26 of 30 and 15 of 20 (whole run, d90503e); top 26 of 30 and 16 of 20 (`make bench-top`, c9cdfbe) | met |
| coverage | lines and branches | partition 99.62% and 97.77% (d90503e); top 99.47% and 97.78% (`make bench-top`, c9cdfbe) | met |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | top of c9cdfbe: equivalence and scan shift pass, the core reset run failed (unknown port valids after `rst_n` alone); fixed in 7f93c02, where the synthesized top passes all three runs; partition: all pass (d90503e) ; routed top of 7f93c02: core, ring and both runs pass, scan shift passes | met on 7f93c02, sign-off not rerun |

## Status

The partition `lzd_part` is signed off: its whole sign-off run on the files of d90503e ended in SIGNOFF
PASS (`runs/part_signoff.rst`). Its GDS is now written without time stamps, so the top's levels check
needs a new run of the partition's own on it. The top `lzd_top`, and with it the design, is not signed
off. RTL freeze stands at f9a7644 (`runs/rtl_freeze.rst`); the changes after it name the report, review
or failing test that asked for them.

Closed in this round (`runs/top_dma_registers.rst`):

* The DMA's paths between its engine, its link queues, the store's write registers and the scheduler
  now start and end at registers beside their logic: an emit register and three-entry restore queues,
  and an event register and a row stage on each spill link. The top's setup at SS went from -150.6 ps
  on 1,100 ends to -8.9 ps on one end in the sign-off's timing check, and hold now passes there. The
  restore takes 883 cycles (881 before); the design review's rows C1 to C9 and a new test of the DMA in
  the bench of the top's units cover the change.
* The GDS merge added the partition's via cells' shapes to the top's vias of the same names, which put
  extra M4 and M5 pads on every M5 strap of the top's grid: the cause of the lvs short and of the M4 and
  M5 marks that the router never saw. The merge now keeps such cells apart and stops if one changes,
  and the top's lvs check passes.
* A layout stage reran when an earlier stage's database was rewritten with the same content; the
  stamps alone decide now, so a top-only RTL change leaves the partition's layout alone.
* Signals may route on M8 over the partitions.
* The DMA's event register cleared on the scheduler's ready, which is unknown after a core reset
  alone, and as a clock gate's enable it left the top's port valids unknown in the four-state reset
  run on the routed top of c9cdfbe. It now clears only while it holds a message (7f93c02).

Open, each with its row in `signoff/pending`:

* The top's setup, -8.9 ps at SS on one end (a band slice's ready into `u_part1/feed_req_ready`), not
  yet taken by the routed repair.
* The top's slew, 815 pins at SS: the far ends of wires that cross a partition in its M6 band, where
  the crossings fill the tracks and each sees about 52 fF of coupling. Steered to M7 and M8 over the
  partitions, the misses fell to 134 but the router left 92,314 violations.
* The top's drc: 2,606 marks, 2,300 of them M8 spacing beside wide M8 shapes, which the router does
  not keep now that signals route on M8, and 306 M4 marks inside `u_part0`'s outline near its east
  edge, not traced.
* The top's static drop: the check reads 4.29% at a node at each partition's centre that carries no
  current, and away from it the stream table (2.33%) and the channel between the partition rows
  (2.13%) miss the top's 2% share (d90503e).
* Flat timing: hold -14.0 ps at SS on the token outputs, whose output delay the flat session takes at a
  partition register's clock.
* The window tail's copy queue (second review, case 4) passed the bench but missed the partition's timing
  by 241 ps, and is not in the shipped RTL (`runs/part_window_tail.rst`).
* The aim of 60 ps of clock skew within each level: the partition's clock report reads 127.7 ps at SS.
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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with the top's repair on its routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. CI passed in 73 minutes (4,401 s) on 72331b0; it was not run by hand on a clean checkout of this round's last commit. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the same for the top |
| `make final-top` | the top's clock tree, routing, repair on the routed layout (`eco-top`), final stage and GDS |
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
