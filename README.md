# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. The partition is
signed off; the top, and so the design, is not.

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of commit d90503e (`make picture`): macros and partitions in grey, each cell a dot in its
unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the scheduler
purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices brown and
green in the gap, token merger navy and history arbiter olive in the east strip); the vertical channel holds
the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's, and
`doc/img/*_routed.png` show both routed.

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. Both
levels were built from the files of d90503e. The partition's figures come from its whole `signoff run
--record` (`runs/part_signoff.rst`), which ended in SIGNOFF PASS; the top's from the flow, flat timing
and its whole `signoff run --record` (`runs/top_signoff.rst`, `runs/top_link_ends_and_band.rst`).
Bench figures are the sign-off's, from the bench of d90503e. Figures that rest on the abstract SRAM
models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup +57.3 ps, hold +12.5 ps at FF (d90503e) | met |
| core clock at SS, top | 0.952 ns | flow's final setup -169.0 ps on 1,294 ends, flat -169.0 ps; sign-off setup -150.6 ps at SS on 1,100 of 42,179 ends, nearly all in the DMA (d90503e) | open |
| hold, top | SS and FF | flow's final +10.3 ps at SS, +0.02 ps at FF; flat the same; sign-off -0.07 ps at FF on one scan path | open by 0.07 ps |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 61,948 synthesized (d90503e) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 47,465 synthesized (d90503e) | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload, d90503e) | met |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,931 (workload, d90503e) | met |
| restore | at most 1,000 cycles | 881 cycles (workload, d90503e) | met |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 267.4 x 179.3 um = 47,941 um2; 805.2 x 397.4 um = 320,038 um2 | met |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.03:1; vertical and middle channels as before | met |
| SLVT share | at most 25% of cells | 21.9% routed partition, 10.4% routed top (d90503e) | met |
| clock tree | skew, hold buffers | partition: sign-off skew 75.3 ps, port skew 21.4 ps, clock report 127.7 ps at SS; top: trunk balanced to the partitions' insertion, hold met at both corners | partition met by the sign-off; 60 ps aim open |
| slew | 320 ps | partition 0 pins over; top 866 pins over at SS, worst 572 ps at a link repeater (d90503e) | open at the top |
| static IR drop | 1% partition, 2% top | partition 0.77% (5.4 mV); top 4.29% at the node where the check puts each partition's current; stream table 2.33% on VDD and 1.98% on VSS (d90503e) | open at the top |
| routing, DRC, LVS, GDS | clean | partition: sign-off routing, drc and lvs pass; top: router 0 violations, sign-off routing passes; drc 38,480 M4 marks in the gap near (211 to 217, 328 to 336) um; lvs one short in the western pair channel; GDS built (d90503e) | open at the top |
| top-level bench | every run passes | 12 of 12 in the sign-off's bench at both levels, 13 of 13 in `make sim`, 54 of 54 unit runs; gate-level bench passes on the partition's netlists (24 of 24 items) and on the top's (24 of 24) | met |
| mutants | 26 of 30, 14 of 20 control | partition 26 of 30 and 15 of 20 (whole run); top 26 of 30 and 16 of 20 (whole run) | met |
| coverage | lines and branches | partition 99.62% and 97.77%; top 99.46% and 97.74% | met |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | sign-off's equivalence passes at both levels (d90503e); scan shift and four-state reset runs on the final netlists are run by CI | met by the sign-off |

## Status

The partition `lzd_part` is signed off: its whole sign-off run on the files of d90503e ended in SIGNOFF
PASS (`runs/part_signoff.rst`). The top `lzd_top`, and with it the design, is not signed off. RTL freeze
stands at f9a7644 (`runs/rtl_freeze.rst`); the changes after it name the report, review or failing test
that asked for them.

Closed in this round:

* Partition closure on the shipped RTL: the closure flow of `runs/part_closure.rst` (clock gates at the
  roots of their subtrees, macro clock buffers, channel straps, routed repair), a setup margin of 40 ps
  in the tree and routing stages, and SLVT for the repairs after placement, which the tree and routing
  stages had barred again. Setup +57.3 ps, hold +12.5 ps, no slew pin, drop 0.77%, port skew 21.4 ps.
* The partition's outputs leave 400 ps to the top instead of 250 ps, so that a far link's repeater,
  band crossing and slice enables fit (the plan's port budgets).
* The top's link end buffers joined no side's group, so the legalizer put all 817 in the vertical
  channel, 270 um from their slices. They now join their side, and the slices follow them to the band.
  The store's read select stands in its own box and the band's corner at the gap is placed at 30%
  density; the band is 60 um tall and the east strip 32 um. The router now ends with no violation, where
  it left 3,133, and the top's setup went from -605 to -169 ps in the flow
  (`runs/top_link_ends_and_band.rst`).
* A lost chunk flush under a stalled token port and a context request dropped while an earlier fetch
  waits are fixed in the lane and the formatter, each with a test that failed before (`runs/chunk_flush.rst`,
  `runs/context_drop.rst`).
* The reset run placed its core resets before the many case's first restore and then waited forever;
  the bench now places them inside the restore and checks that they are (`runs/reset_run.rst`).
* Partition mutants: new checks of the window tail, matches at distance one, uncompressed chunks and the
  ECC count; 26 of 30 general and 15 of 20 control caught (`tb/README.rst`, section Mutants).
* Equivalence of both final netlists, scan shift through all chains and the nine four-state reset runs
  pass on the layouts of d90503e, and each planted failure fails.

Open, each with its row in `signoff/pending`:

* The top's setup: the sign-off reads -150.6 ps at SS on 1,100 ends (flow -169.0 ps, flat timing the same), and hold misses by 0.07 ps at FF on one scan path. The DMA's engine stands above the store and its per-partition queues in the
  gap, and its queue-to-store and count-to-word paths cross between them once or twice a cycle; a
  register between the engine's choice of link and the queue's load enables, and one between the spill
  queue's word and the store's write register, is the fix, and was not made.
* The top's slew (866 pins, the inputs of the link repeaters and end buffers), drc (38,480 M4 marks in one spot of the gap, where the router and the routing check see none), one lvs short, and the static drop: the check puts each partition's whole current on one M1 node at its centre and reads 4.29% there, while away from those nodes the stream table reads 2.33% on VDD against the top's 2% share (`runs/top_signoff.rst`).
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
