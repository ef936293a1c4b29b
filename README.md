# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`. It is closed on ASAP7 at 1.05 GHz
(0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro.

![Routed partition: set macro blocks, lanes and crossbar in the central band](doc/img/lzd_part_routed.png)

The picture shows the routed partition `lzd_part` built from the files of commit 160183e, drawn by `make picture-part`; the free band across its middle is the M6 band left to the top.

![Routed top: store columns and the band above them on the west, four partitions, link repeaters in the vertical channel](doc/img/lzd_top_routed.png)

The routed top of commit 8bffdc5, drawn by `make picture-top`: its router left none of its own violations, but its
check still marks the two store pairs' macros, which stand 0.014 um apart back to back.

## Targets and results

Figures come from runs on this machine (8 threads). The top's come from the files of commit 8bffdc5
(its layout; later commits change documents and pending rows only): the flow, its whole `signoff run`,
flat timing, the routed-layout and target checks, equivalence and the gate-level benches. The
partition's layout is unchanged since 160183e; its whole run was made with `--record`
(`runs/part_signoff.rst`). Figures that rest on the abstract SRAM models (macro timing, power, drop)
are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | routed: the sign-off's setup +1.2 ps, hold +9.0 ps; the flow's own extraction reads -13.1 ps | met at sign-off |
| hold, partition | 8 ps uncertainty, SS and FF | sign-off passes; flow's own +8.8 ps at FF | met |
| core clock at SS, top | 0.952 ns | routed and repaired: -162.89 ps (flow's extraction; flat timing the same) | open |
| hold, top | SS and FF | routed: -30.57 ps at SS, -14.30 ps at FF; flat -64.08 and -19.93 ps | open |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 60,642 synthesized (sign-off `size` passes) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 37,011 synthesized | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload) | met |
| block decisions per 1,000 cycles | 3,800 at four lanes, 2,850 restated for three | 2,934 | met as restated; locked 3,800 open |
| restore | at most 1,000 cycles | 889 cycles (workload) | met |
| partition outline and utilization | about 3:2, 62% | 268.3 x 179.3 um (1.50:1), 62% at the floorplan | met |
| top outline and channels | about 2:1, channels at most 12 um | 800.5 x 393.1 um (2.04:1), channels 11.66 and 10.82 um | met |
| SLVT share | at most 25% of cells | 2.5% routed partition, 10.0% placed top | met |
| M6 band | a third of the partition's M6 kept free | 0 of 42,948 partition M6 shapes in the band | met |
| scan | every flop on a chain, chains split by clock | shift simulation passes: 8 chains of the routed partition, 36 at the routed top | met |
| clock gating | throughout | 358 gates over 10,385 of 12,899 flops in the partition, test enables on `scan_en` | met |
| equivalence | last netlist equal to the RTL | routed partition and routed top proved | met |
| top-level bench | every run passes | 12 of 12 in Verilator and the simulator (bench of 283b744); coverage 99.4% lines, 97.5% branches | met |
| mutants | 26 of 30, 14 of 20 control | bench of 283b744: top 26 of 30 and 18 of 20; partition 22 of 30 and 18 of 20 | open at the partition |
| static IR drop | 1% partition, 2% top | partition VDD within 1%, VSS 1.62%; top 4.72% VDD, 2.53% VSS at the stream table | open |
| routing, DRC, LVS, GDS | clean | partition: 0 router DRC, sign-off drc and lvs pass, GDS built; top: 0 of the router's own violations, sign-off routing and lvs pass, GDS built; 1,768 marks of its check where two store macros stand 0.014 um apart; sign-off drc: see Status | open at the top |
| four-state reset | no control output unknown after reset | 9 of 9 runs pass on the partition and top synthesized from 3d13e38; the routed netlists, older, fail the top's core sequence | open until the routed netlists are built again |

## Status

The design is not signed off. RTL freeze is declared at the RTL of f9a7644 (`runs/rtl_freeze.rst`):
from here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Both levels have had a whole `signoff run`. The partition's, with `--record`, passed 23 checks and left
electrical, ir, clocks and mutants open under their pending rows; its one failure was the record row
itself, since removed (`runs/part_signoff.rst`). The top's second whole run, on the routed layout of
8bffdc5, passed routing and lvs for the first time; slack, electrical, ir and mutants stay open under
their rows, and routing and lvs failed only because their pending rows were still in place, since removed
(`runs/top_signoff.rst`). Flat timing runs on clean parasitics of both levels (`runs/flat_timing.rst`).

Closed:

* The specification (`doc/plan.rst`), interface, integration notes, memory map and review table; the
  Murphi models, the reference model and its cases.
* The RTL of both levels at three lanes, with register stages on every partition link port, clock gating
  from synthesis and full scan; RTL freeze.
* The sustained workload at 2,934 decisions per 1,000 cycles (`runs/workload_throughput.rst`).
* The partition from synthesis to GDS and its views for the top (`runs/part_route.rst`), with a whole
  sign-off run recorded in `runs/signoff.csv`.
* The top's placement and routing: both store channels held to a quarter of their area in placement,
  repeaters for the links that cross a partition, the partition view's obstructions cut back to its
  outline; the router leaves none of its own violations, extraction takes the layout, and a repair stage
  on the routed layout follows (`runs/top_route_channels.rst`).
* The top's final netlist is proven equal to the RTL and its 36 scan chains shift.
* Scan shift simulation of both levels, the floorplan, routed-layout and target checks, each seen to fail
  on a planted fault.

Open:

* The top's timing: setup -166.7 ps at SS and hold -13.9 ps at SS in the sign-off (556 and 40 ends), on the
  partitions' outputs into the history arbiter and input distributor, the far links, the store's read word
  and the near links into the gap; 869 pins break the slew limit (`runs/top_route_channels.rst`).
* Store columns 1 and 2 stand 0.014 um apart back to back; a site step between them moved the whole
  placement and cost setup, so it waits for a held place for the store's read registers (`route_top`).
* The top's static drop, 4.72% on VDD at the stream table and about 20 mV over the store.
* In the partition 30 pins break the slew limit, 28 port registers behind a clock gate miss the port skew
  bound (59.7 ps against 47.6 ps), and its static drop on VSS is 1.62% against its 1% share.
* The partition's mutants miss the general bar, 22 of 30 against 26, with survivors that no short run
  reaches or that change only cycles; the top meets both bars. The token formatter is left out of the
  draw for a fault of the check, tried again with signoff 1.6d (`signoff/pending`).
* The four-state reset simulation fails one of nine runs, the top netlist after `rst_n` alone (`signoff/pending`, `reset_sim`).
* The tail copier writes at most the last 16 bytes of a match instead of 64 (second review, case 4). The
  nearmatch run measures what that costs at the history port: 35.9 requests per 1,000 decisions against
  1.3 in the workload.
* The locked goal of 3,800 decisions per 1,000 cycles states the four-lane figure and cannot be met at the
  three lanes that the sizing rule chose.
* CI takes 68 minutes, against 30 aimed at, now that it routes the top.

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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (both levels to GDS, with the top's repair on its routed layout), the floorplan, routed-layout (both levels) and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of both final netlists, and the scan and reset simulations on the final netlists. It passed in 68 minutes on a clean checkout of 8bffdc5 with an empty HOME, over the 30 minutes aimed at. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the same for the top |
| `make final-top` | the top's clock tree, routing, repair on the routed layout (`eco-top`), final stage and GDS |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |
| `make signoff` | the flow, a whole `signoff run` of the partition and the top, then the routed-layout checks of both levels, the target checks and flat timing |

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
