# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`, each of three lanes. It is built on ASAP7
for 1.05 GHz (0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro. Neither level is
signed off on the current layout: both whole sign-off runs end with items open (see Status).

![Placed top: store columns and the band above them on the west, four partitions, the east strip](doc/img/lzd_top_placed.png)

The placed top of the build of 4f8508d (`make picture`): macros and partitions in grey, each cell a dot
in its unit's colour (store columns 0 to 3 red, orange, yellow and green in their pair channels, the
scheduler purple, DMA blue, input distributor cyan, register ring magenta, link registers and band slices
brown and green in the gap, token merger navy and history arbiter olive in the east strip); the vertical
channel holds the link repeaters and the clock trunk. `doc/img/lzd_part_placed.png` is the partition's,
and `doc/img/*_routed.png` show both routed (same build).

## Targets and results

Figures come from runs on this machine (8 threads) and name the commit whose files made them. Both
levels were laid out from an empty build folder: the partition on the files of e43b97f, whose
partition flow is that of 4f8508d, and the top on 4f8508d (`runs/port_faults_relayout.rst`). On that
build the partition's whole `signoff run --record` ended in SIGNOFF FAIL, then the top's in SIGNOFF
FAIL, and a second whole run of the partition, with the row of its one slew pin in
`signoff/pending`, in SIGNOFF OPEN (`runs/signoff.csv`, excerpts in the run record). Flat timing, the scan, reset,
equivalence, route and target checks ran on the same build. Bench figures are the sign-off's. Figures
that rest on the abstract SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | sign-off setup +21.2 ps, hold +6.2 ps; flow's final +13.42 ps (4f8508d) | met |
| core clock at SS, top | 0.952 ns | sign-off setup -34.8 ps at SS on 7 of 46,723 ends, `u_part1/feed_req_valid` into its band slice's flags, and recovery -5.9 ps on `rst_n` to the east reset synchronizer; flow's final +5.68 ps; flat -4.11 ps on `rst_n` to a partition's reset synchronizer (4f8508d) | open |
| hold, top | SS and FF | sign-off +24.6 ps at SS, +3.3 ps at FF; flat +17.94 ps at SS, +3.21 ps at FF (4f8508d) | met |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 68,099 synthesized, 13,034 registers (4f8508d) | within ceiling |
| top's own cells | 30,000 planned, 60,000 ceiling | 50,998 synthesized, 20,299 registers (4f8508d) | within ceiling |
| decision loop | 4 cycles per decision | 4.000 busy cycles per decision (workload, 4f8508d). `BUSY_CYCLES` leaves out the cycles in which a lane waits on the history port, so this figure cannot show those waits; they are in the rate below | met as defined |
| block decisions per 1,000 cycles | 2,850 at three lanes (locked goal) | 2,900 on the workload case of 32 streams of 4,000 to 5,800 bytes whose window tails wrap, with 18.6 history requests per 1,000 decisions (sign-off bench, 4f8508d); a 16,000-byte probe of the same RTL read 2,889 and 2,893 (`runs/window_tail_gap.rst`) | met |
| restore | at most 1,000 cycles | 883 cycles (workload, 4f8508d) | met |
| window tail | matched literals within 2 KB from the tail (requirement 3) | 13,876 history requests on the workload run (`runs/window_tail_gap.rst`) | open |
| die area | partition at most 49,100 um2, top at most 321,000 um2 (locked goals) | 270.4 x 181.4 um = 49,067 um2; 811.3 x 397.4 um = 322,441 um2 (4f8508d) | partition met; top open |
| outlines and channels | about 3:2 and 2:1, channels at most 12 um | 1.49:1 and 2.04:1; vertical channel 11.66 um, horizontal 10.82 um (4f8508d) | met |
| SLVT share | at most 25% of cells | 20.4% routed partition, 4.2% placed top (4f8508d) | met |
| clock tree | skew, hold buffers | partition: clock report's spread of arrivals 184.1 ps at SS (343 to 528 ps) on the final layout; the sign-off's clocks check passes at both levels; the top's clock report was not made on this build (4f8508d) | sign-off met at both levels; 60 ps aim open |
| slew | 320 ps | partition 1 pin over (0.431 ns at SS); top 877 pins over at SS, worst 0.596 ns, at the far ends of wires across a partition's M6 band (4f8508d) | open at both levels |
| static IR drop | 1% partition, 2% top | partition 0.86% VDD (6.0 mV) and 0.77% VSS (whole run); top 4.97% VDD and 5.50% VSS at the node at `u_part0`'s centre (whole run, 4f8508d) | open at the top |
| routing, DRC, LVS, GDS | clean | partition: router 0 violations, sign-off routing, drc and lvs pass; top: router 0 violations, sign-off routing, drc and lvs pass; the 34 M4.S.2 marks of 333b041 are gone with the partition grid's edge-via filter (480a351) (4f8508d) | met |
| top-level bench | every run passes | 16 of 16 items in the sign-off's bench at both levels, 13 of 13 in `make sim`, 54 of 54 unit runs, 19 of 19 model self-tests, gate-level bench 24 of 24 at both levels (4f8508d) | met |
| mutants | 26 of 30, 14 of 20 control | partition 24 of 30 and 15 of 20; top 26 of 30 and 16 of 20 (`make bench-part` and `make bench-top` on 4fb169e; the partition's whole run on 4f8508d gave the same) | open at the partition |
| coverage | lines and branches | sign-off coverage passes at both levels (4f8508d) | met |
| equivalence, scan, four-state reset | last netlists equal to the RTL, chains shift, no control output unknown | sign-off equivalence and rtl checks pass at both levels; `make equiv`, `make scan-sim-part`, `make scan-sim-top` and `make reset-sim` (all nine runs, the top's core sequence included) pass on both routed netlists (4f8508d) | met |

## Status

Neither level is signed off on this build. The partition's second whole run ended in SIGNOFF OPEN
with 26 checks passed: one pin over the slew limit and the mutant check at 24 of 30 are open. The
top's whole run ended in SIGNOFF FAIL with 24 checks passed: slack, electrical and ir open under their
rows; the die's area over its goal, now listed; the levels check, which found the partition's first
run failed and, run alone after the partition's second run, reads it open; and drc, whose pending
row was stale, since the check now passes, and is taken out. Each open item has its row in
`signoff/pending`; a whole run of the top with these rows was not made. RTL freeze
stood at f9a7644 (`runs/rtl_freeze.rst`); the RTL has since changed only for the faults that the port
checks found, each with its test (`runs/port_faults_relayout.rst`).

Closed in this round (`runs/port_faults_relayout.rst`):

* Seven decoder faults seen at the top's ports are repaired in the RTL, each with a bench round that
  fails before its repair: input beats of 1 to 15 bytes, distances with 17 to 26 direct bits, a
  chunk's last byte that comes late, a dictionary reset after a switch, known tail bytes kept before a
  match that is not copied, report fields with the queue empty, and a push-out to a lane that waits
  on input.
* The workload case now holds streams of 4,000 to 5,800 bytes whose window tails wrap, and the rate
  of 2,850 is met on it (2,900).
* The top's drc check passes: the partition's grid leaves out the supply vias by a macro's pin edge
  (480a351), where the 34 M4.S.2 marks of 333b041 stood.
* The top's reset run passes its core sequence (the ring node's `hold_busy` is cleared in the core
  reset), so no reset run is open.
* Both levels were laid out again and signed off again from an empty build folder. The partition's
  routed repair continues in an ECO stage on the routed database (`flow/part/eco.tcl`), and the top's
  ECO adds the repair's extra rounds; no ECO script or metal patch of an earlier layout is left in
  the tree, since every repair is a stage of the flow.

Open, each with its row in `signoff/pending`:

* The top's setup, -34.8 ps in the sign-off on `u_part1/feed_req_valid` into its band slice, where the
  flow's final stage read +5.68 ps; on this end most of the difference lies in one wire across a
  partition's band, 138 ps in the flow's extraction and 184 ps in the sign-off's, whose cause was not traced. Recovery misses by
  5.9 ps on `rst_n` to the east reset synchronizer.
* The top's die, 322,441 um2 against 321,000: the partitions grew with the byte-addressed feeder.
  An east strip of 28 um met the area but ended the ECO at -37.3 ps, and was not kept.
* The slew limit: one pin in the partition; 877 pins in the top at the far ends of wires across a
  partition's M6 band.
* The top's static drop, 4.97% on VDD and 5.50% on VSS at the node at a partition's centre.
* The partition's mutant check, 24 of 30 general: two survivors are out of reach at the ports,
  two are equivalent by reading, one is a counter bit no run reaches, and one needs a bench model of
  known tail bytes that was not written (`tb/README.rst`).
* Flat timing: setup -4.11 ps on `rst_n` to a partition's reset synchronizer.
* The window tail (second review, case 4): literals after a match longer than 16 bytes, or after a
  second match that is not copied, still ask the history port for bytes within 2 KB.
* The aim of 60 ps of clock skew within each level.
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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with an ECO stage of repair on each level's routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. CI of the previous landing passed in 79 minutes (4,742 s). This round's ECO stages took about 27 minutes of the partition's flow and 20 of the top's on this machine, and CI has not yet run them; the aim of 30 minutes is missed. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the same for the top |
| `make final-top` | the top's clock tree, routing, repair on the routed layout (`eco-top`), final stage and GDS; `make final-part` does the same for the partition (`eco-part`) |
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
