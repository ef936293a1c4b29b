# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. The partition is
signed off; the top, and so the design, is not.

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of commit 333b041 (`make picture`): macros and partitions in grey, each cell a dot in its
unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the scheduler
purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices brown and
green in the gap, token merger navy and history arbiter olive in the east strip); the vertical channel holds
the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's, and
`doc/img/*_routed.png` show both routed (333b041).

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. Both
levels were built from a clean build folder on the files of 333b041, and on that build the partition's
whole `signoff run --record` ended in SIGNOFF PASS and then the top's in SIGNOFF FAIL
(`runs/top_margins_and_slices.rst`, `runs/signoff.csv`). The top's drop figures are from
`signoff run --only rebuilt,ir` on the same build with the feed points written again from its
floorplan, since the whole run found the committed ones stale. Flat timing, the scan, reset,
route, target and memory-map checks ran on the same build. Bench figures are the sign-off's.
Figures that rest on the abstract SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup +51.9 ps, hold +14.1 ps at FF (333b041) | met |
| core clock at SS, top | 0.952 ns | sign-off setup -9.3 ps at SS on 1 of 46,673 ends, `u_part1/feed_req_valid` into its band slice's flags (333b041); flow's final -4.43 ps; flat -3.82 ps | open by 9.3 ps |
| hold, top | SS and FF | sign-off +20.1 ps at SS, +1.66 ps at FF (333b041); flat +10.68 ps at SS, -1.80 ps at FF on `s_axis_tdata` inputs | met by the sign-off; flat open |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 61,948 synthesized (333b041) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 51,578 synthesized, 20,274 registers (333b041) | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload, 333b041) | met |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,931 (workload, 333b041) | met |
| restore | at most 1,000 cycles | 883 cycles (workload, 333b041) | met |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 267.4 x 179.3 um = 47,941 um2; 805.2 x 397.4 um = 320,038 um2 | met |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.03:1; vertical and middle channels as before | met |
| SLVT share | at most 25% of cells | 20.8% routed partition, 3.7% routed top (333b041) | met |
| clock tree | skew, hold buffers | partition: sign-off skew 86.6 ps, port skew 20.0 ps, clock report 138.9 ps at SS; top: sign-off skew 60.2 ps, port skew 21.1 ps, clock report after the tree 447.1 ps at SS with the partitions' insertion (333b041) | sign-off met at both levels; 60 ps aim open |
| slew | 320 ps | partition 0 pins over; top 869 pins over at SS, worst 0.83 ns on `u_part0`'s feed request wire, nearly all at the far ends of wires across a partition's M6 band, and 2 ports with no buffer (333b041) | open at the top |
| static IR drop | 1% partition, 2% top | partition 0.78% (5.4 mV, whole run); top 4.09% VDD and 4.97% VSS at a node at each partition's centre; the top's cells 1.84% VDD (channel between the partition rows) and 2.36% VSS (clock root buffer at the foot of the vertical channel); stream table 1.72% (333b041, `--only rebuilt,ir` with the feed points of 0dd8d61) | open at the top |
| routing, DRC, LVS, GDS | clean | partition: sign-off routing, drc and lvs pass; top: router 0 violations, sign-off routing and lvs pass, drc 34 M4.S.2 marks inside `u_part0` at a store column's pin edge (2,606 on c9cdfbe) (333b041) | open at the top |
| top-level bench | every run passes | 16 of 16 items in the sign-off's bench at both levels, 13 of 13 in `make sim`, 54 of 54 unit runs, gate-level bench 24 of 24 at both levels (333b041) | met |
| mutants | 26 of 30, 14 of 20 control | partition 26 of 30 and 15 of 20; top 26 of 30 and 16 of 20 (whole runs, 333b041) | met |
| coverage | lines and branches | partition 99.62% and 97.77%; top 99.47% and 97.78% (whole runs, 333b041) | met |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | sign-off equivalence and rtl checks pass at both levels; `make equiv` and scan shift (`make scan-sim-part`, `make scan-sim-top`) pass on both routed netlists; the reset run passes on the RTL and the partition, and fails the core sequence on the routed top (port valids unknown after `rst_n` alone, from the ring node's `hold_busy`) (333b041) | reset open at the top |

## Status

The partition `lzd_part` is signed off: its whole sign-off run on the build of 333b041 ended in SIGNOFF
PASS, and the top's levels check found that run. The top `lzd_top`, and with it the design, is not signed
off: its whole run on the same build ended in SIGNOFF FAIL with slack, electrical, ir and drc open under
their rows in `signoff/pending`, and its rebuilt check failed because the run found no fresh copy of the
feed points (`make signoff` now writes it first; on the same build the check passes). RTL freeze stands
at f9a7644 (`runs/rtl_freeze.rst`); the changes after it name the report, review or failing test that
asked for them.

Closed in this round (`runs/top_margins_and_slices.rst`):

* Signals route on M2 to M7 again (8fff08c): on M8 they had left 2,300 M8 spacing marks for a slew gain
  of 48 pins. The top's drc has no M8 mark now.
* The partition's grid no longer lays two-cut M4-M5 arrays where a strap overhangs a store column's pin
  edge (ee6ae69): their 0.096 um M4 pads were the top's 306 M4.W.3 and M4.S.2 marks at x 485.8 um.
* Flat timing's hold on the token outputs (-14.0 ps on c9cdfbe) passes, with 40 ps more hold asked of
  them in the routed repair (70ff5a7), and the restore slices' late ready no longer reaches their skid
  entries (333b041), whose end had missed by 3.7 ps in the flow.
* The stream table has a grid of its own (cd5ec6d): its node went from 16.5 mV (2.36%) to 12.0 mV
  (1.72%).
* The partition's sign-off was made on a fresh build of the shipped files, with the levels check.

Open, each with its row in `signoff/pending`:

* The top's setup, -9.3 ps at SS on one end (-8.9 ps on another end at c9cdfbe): `u_part1/feed_req_valid` to its band slice's flags, which
  stand about 200 um above the band that the wire crosses. Boxes level with the bands for the far
  slices were tried and not kept (-18.6 ps).
* The top's slew, 869 pins at SS: the far ends of wires that cross a partition in its M6 band, where
  the crossings fill the tracks and each sees about 52 fF of coupling; three attempts missed (a stronger
  driver, M8, steering to M7 and M8). Two ports reach logic with no buffer.
* The top's drc: 34 M4.S.2 marks inside `u_part0` at the pin edge of the store column at x 178.4 um,
  not traced further.
* The top's static drop: the check reads 4.09% on VDD and 4.97% on VSS at an M1 node at each
  partition's centre that is no node of the top's grid, and away from those nodes the top's own cells
  miss the 2% share on VSS, 16.5 mV (2.36%) at the clock root buffer at the foot of the vertical
  channel, while VDD holds it at 12.9 mV (1.84%) in the channel between the partition rows.
* Flat timing: setup -3.82 ps at SS on the same end as the top's, and hold -1.80 ps at FF on
  `s_axis_tdata` inputs, whose input delay the flat session takes at a mean clock arrival over the
  partitions' registers too.
* The reset run's core sequence on the routed top: `hold_busy` in the top's ring node keeps an unknown
  state through the core reset in four states, and the port valids follow it. A tested fix changes the
  partition's netlist and is left for the next build of both levels.
* The window tail's copy queue (second review, case 4) passed the bench but missed the partition's timing
  by 241 ps, and is not in the shipped RTL (`runs/part_window_tail.rst`).
* The aim of 60 ps of clock skew within each level: the clock reports read 138.9 ps in the routed
  partition and 447.1 ps in the top after its tree, with the partitions' insertion delay; the sign-off's
  skew figures are 86.6 ps and 60.2 ps.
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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with the top's repair on its routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. CI passed in 64 minutes (3,845 s) on e23289e; `.ci/run` on a clean clone of ab08a3d with an empty HOME passed on this machine in 77 minutes (4,597 s). |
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
