# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. It is not signed off.

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of commit 698ed2b (`make picture`): macros and partitions in grey, each cell a dot in its
unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the scheduler
purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices brown and
green in the gap, token merger navy and history arbiter olive in the east strip); the vertical channel holds
the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's, and
`doc/img/*_routed.png` show both routed.

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. The
partition's come from its whole `signoff run --record` on the files of d34d116 (`runs/part_signoff.rst`),
the top's from the flow and whole `signoff run --record` on the files of 698ed2b (`runs/top_signoff.rst`,
`runs/top_post_freeze.rst`) and flat timing of both. Bench figures are from the bench of d34d116 (the
partition's run). Figures that rest on the abstract SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup -0.68 ps on 1 of 28,189 ends, hold +6.9 ps (d34d116) | open |
| core clock at SS, top | 0.952 ns | flow's final setup -605.3 ps, flat -605.2 ps (698ed2b); sign-off setup -618.9 ps at SS on 2,244 of 42,179 ends, min_period -8.2 ps | open |
| hold, top | SS and FF | flow's final +21.7 ps at SS, -7.8 ps at FF; flat +9.6 and -7.8 ps; sign-off -6.2 ps at FF on 26 scan paths (698ed2b) | open |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 60,388 synthesized (d34d116) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 47,486 synthesized (698ed2b) | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload, d34d116) | met |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,932 (workload, d34d116) | met |
| restore | at most 1,000 cycles | 881 cycles (workload, d34d116) | met |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 266.5 x 179.3 um = 47,786 um2; 809.1 x 393.1 um = 318,088 um2 | met |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.06:1; vertical channel 11.66 um, middle 10.82 um | met |
| SLVT share | at most 25% of cells | 3.0% routed partition, 14.5% routed top (698ed2b) | met |
| M6 band | a third of the partition's M6 kept free | 0 of 41,583 partition M6 shapes in the band | met |
| clock tree | skew, hold buffers | top: partition trunk balanced to the top's registers at about 720 ps; partition: port skew passes, skew 195 to 394 ps of insertion in its view | open (partition work on its own commits, `runs/part_closure.rst`) |
| slew | 320 ps | partition 14 pins over at SS (d34d116); top 410 pins over at SS, worst 924 ps (698ed2b) | open |
| static IR drop | 1% partition, 2% top | partition VDD within 1%, VSS 1.58% (d34d116); top 3.98% VDD and 3.94% VSS at a partition's node, stream table 2.3%, store area under 1.4% (698ed2b, `--only ir`) | open |
| routing, DRC, LVS, GDS | clean | partition: 0 router DRC, sign-off routing, drc and lvs pass, GDS built; top: router left 3,133 and its check 5,581 marks after repair; sign-off routing 6,815 marks, drc 1,380 (648 of 3,240 windows), lvs 417 shorts, all in the band above the store, GDS built (698ed2b) | open at the top |
| top-level bench | every run passes | 12 of 12 in the sign-off's bench at both levels and 13 of 13 in `make sim`, bench of a0a2a05 on 72331b0's RTL; the gate-level bench not run since | met on the RTL |
| mutants | 26 of 30, 14 of 20 control | top 26 of 30 and 15 of 20, partition 22 of 30 and 15 of 20 (bench of a0a2a05, 72331b0's RTL) | open at the partition |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | routed partition and top proved equal to the RTL; shift simulation passes through 8 chains of the partition and 36 at the top; 9 of 9 four-state reset runs pass on RTL and netlists (698ed2b) | met |

## Status

The design is not signed off. RTL freeze stands at f9a7644 (`runs/rtl_freeze.rst`); the changes after it
name the report, review or failing test that asked for them.

Closed in this round:

* The locked limits now hold the three-lane throughput goal (2,850) and die-area goals at both levels; both
  are met.
* Far links: every path that crosses a partition's band passes a register slice (`lzd_link_slice`,
  `lzd_link_register`), the top's units send to their ports through slices, and the chip ports are
  registered at the edge (`runs/top_far_links.rst`).
* Context store: the read word and write copies are registered by macro column, each column's registers
  by region beside it; the pair channels were derived from their pins and cells and widened to 28.1 and
  32.4 um; the two store pairs stand 0.432 um apart (`runs/top_store_pipeline.rst`).
* The unknown outputs after `rst_n` alone came from the ring node's request flop, which a core reset did
  not clear; fixed at the source (`runs/top_reset_unknown.rst`).
* The token formatter's byte writes read alike in every simulator, proved equal to the frozen RTL, and the
  formatter is back in the mutant draw (`runs/tok_fmt_mutants.rst`).
* A review of the post-freeze changes found six cases; F2, F4, F5 and F6 are fixed in the RTL with tests,
  F3 in the floorplan (`doc/design_review.rst`, `runs/post_freeze_review.rst`).
* The top's clock: a placed trunk of LVT buffers from a pin below the vertical channel to the partitions,
  balanced to the mean of the top's LVT tree; latency fell from about 870 ps to about 720 ps
  (`runs/top_clock_trunk.rst`).
* The top's supply mesh carries two 2 um M8 and M9 straps a rail every 30 um, and the bump rows are
  centred on the die.
* The reset run placed its core resets before the many case's first restore once that case reset its
  dictionaries, and then waited forever; the bench now places them inside the restore and checks that
  they are (`runs/reset_run.rst`).
* Hand-off views (`make views`), the memory map and its check (`make check-memory-map`), the integration
  notes, and placement pictures of both levels.
* Whole sign-off runs of both levels with `--record`, partition first (`runs/part_signoff.rst`,
  `runs/top_signoff.rst`); the partition's port skew now passes, and the top's levels check finds the
  partition's run (which fails, so the level stays open). The four-state reset runs, equivalence and scan
  shift pass on both final netlists.

Open:

* The top's timing and routing: the band slices did not fit the vertical channel and stand at their
  units' end, and the first layouts of the post-freeze RTL read setup -618.9 ps in the sign-off, 410 slew
  pins, and routing, drc and lvs faults in the band above the store (`runs/top_band_slices.rst`,
  `runs/top_post_freeze.rst`, `runs/top_signoff.rst`). The slices' entries and the wires' end buffers are
  to stand together level with the band, which was not run.
* The partition misses setup by 0.68 ps on one end, has 14 slew pins and a VSS drop of 1.58%. Its clock,
  slew and grid work cleared all three on the pre-freeze RTL but has not been built on the shipped RTL
  (`runs/part_closure.rst`).
* The gate-level bench has not run since the reset run's fix (`lzd_top:gatesim`, `lzd_part:gatesim`).
* The window tail's copy queue (second review, case 4) passed the bench but missed the partition's timing
  by 241 ps, and is not in the shipped RTL (`runs/part_window_tail.rst`).
* The top's static drop, 3.98% at the partitions' nodes, whose rise from under 2 mV is not traced.
* The flush lost under a stalled token port and the context request dropped while an earlier fetch
  waits are fixed (run records "Chunk flush under a stalled token port" and "Dropped context request
  under a stalled token port"). Neither change has been laid out.
* Mutants at the partition (general draw) and CI time: not measured on this round's last commit; with
  the top's router now at 31 minutes instead of 12.5, it is expected near 90 minutes against the 30
  aimed at.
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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with the top's repair on its routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. It passed in 68 minutes on a clean checkout of 8bffdc5 with an empty HOME; it was not run on a clean checkout of this round's last commit. |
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
