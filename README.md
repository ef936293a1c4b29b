# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`. It is closed on ASAP7 at 1.05 GHz
(0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro.

![Routed partition: set macro blocks, lanes and crossbar in the central band](doc/img/lzd_part_routed.png)

The picture shows the routed partition `lzd_part` built from the files of commit 160183e, drawn by `make picture-part`; the free band across its middle is the M6 band left to the top. The
placed top (`doc/img/lzd_top_placed.png`, `make picture`) is not routed yet.

## Targets and results

Figures come from runs on this machine (8 threads) of the files of the commit that holds this
README: the flow, `signoff run --only` on the routed partition (slack, electrical, clocks, power, ir,
gatesim, crossings), the routed-layout and target checks, the bench with coverage and mutants, and the
gate-level benches. The one whole `signoff run` of the partition was at f9a7644, with narrower M5
straps (`runs/part_signoff.rst`). The top figures are after placement or its clock tree, since the
top does not route yet. Figures that rest on the abstract SRAM models (macro timing, power, drop) are
estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | routed: the sign-off's setup +1.2 ps, hold +9.0 ps; the flow's own extraction reads -13.1 ps | met at sign-off |
| hold, partition | 8 ps uncertainty, SS and FF | sign-off passes; flow's own +8.8 ps at FF | met |
| core clock at SS, top | 0.952 ns | placed -532 ps, after the clock tree -583 ps | open |
| hold, top | SS and FF | -82 ps after the clock tree | open |
| lanes per partition | 4 planned, 2 to 4 by the sizing rule | 3 (93,919 cells at four in the first synthesis) | rule applied |
| cells per partition | 65,000 planned, 130,000 ceiling | 60,642 synthesized (sign-off `size` passes) | met |
| top's own cells | 30,000 planned, 60,000 ceiling | 37,011 synthesized | within ceiling |
| decision loop | 4 cycles per decision | 3.999 busy cycles per decision (workload) | met |
| block decisions per 1,000 cycles | 3,800 at four lanes, 2,850 restated for three | 2,934 | met as restated; locked 3,800 open |
| restore | at most 1,000 cycles | 889 cycles (workload) | met |
| partition outline and utilization | about 3:2, 62% | 268.3 x 179.3 um (1.50:1), 62% at the floorplan | met |
| top outline and channels | about 2:1, channels at most 12 um | 799.6 x 369.4 um (2.16:1), channels 11.66 and 10.80 um | met |
| SLVT share | at most 25% of cells | 2.5% routed partition, 17.1% placed top | met |
| M6 band | a third of the partition's M6 kept free | 0 of 33,970 partition M6 shapes in the band | met |
| scan | every flop on a chain, chains split by clock | shift simulation passes: 8 chains of the routed partition, 36 at the placed top | met |
| clock gating | throughout | 358 gates over 10,385 of 12,899 flops in the partition, test enables on `scan_en` | met |
| equivalence | last netlist equal to the RTL | routed partition and placed top proved | met |
| top-level bench | every run passes | 11 of 11 in Verilator and the simulator; coverage 99% lines, 97% branches | met |
| mutants | 26 of 30, 14 of 20 control | top 25 of 30 and 18 of 20; partition 22 of 30 and 13 of 20 | open |
| static IR drop | 1% partition, 2% top | partition VDD within 1%, VSS 1.62%; top not run | open |
| routing, DRC, LVS, GDS | clean | partition: 0 router DRC, sign-off drc and lvs pass, GDS built; top not routed | partition met |
| four-state reset | no control output unknown after reset | 2 of 9 runs pass | open |

## Status

The design is not signed off. The whole `signoff run` of the partition at f9a7644 ended in SIGNOFF FAIL
with 21 checks passed; since then crossings, gate simulation and setup pass in `--only` runs, and every
remaining miss stands in `signoff/pending` with its figure. The top has not had a whole run.

Closed:

* The specification (`doc/plan.rst`), interface, integration notes, memory map and review table; the
  Murphi models, the reference model and its cases.
* The RTL of both levels at three lanes, with register stages on every partition link port, clock gating
  from synthesis and full scan.
* The sustained workload at 2,934 decisions per 1,000 cycles, after the scheduler stopped pushing busy
  streams out for every ready spare (`runs/workload_throughput.rst`).
* The partition from synthesis to GDS and its views for the top (`runs/part_route.rst`); its sign-off
  passes equivalence, RTL comparison, structure, coverage, gate simulation, crossings, placement, grid,
  macros, routing, DRC, LVS, corners, parasitics, setup (+1.2 ps) and hold (+9.0 ps), power and the
  constraint checks.
* Scan shift simulation of both levels, the routed-layout check and the target check, each seen to fail
  on a planted fault.

Open:

* In the partition 30 pins break the slew limit, 28 port registers behind a clock gate miss the port skew
  bound (59.7 ps against 47.6 ps), and its static drop on VSS is 1.62% against its 1% share, at the M6
  band where only M5 straps carry the supply.
* The top does not route: global routing overflows 17% of the die at the junction of the store gap and the
  middle channel, and placement repair leaves it at -532 ps on store-side paths (ring register reads, the
  input distributor, the DMA link queues) (`runs/top_place_timing.rst`, `runs/top_route.rst`). The RTL
  fixes planned next are a second cycle for the ring register read, a register on the input
  distributor's port handshakes, and one registered write word and slot for the DMA link queues
  (one more restore cycle). RTL freeze is not declared until they land.
* Mutants miss the bar at both levels; the token formatter is left out of the draw for a fault of the check
  (`signoff/pending`).
* The four-state reset simulation fails one of nine runs, the top netlist after `rst_n` alone (`signoff/pending`, `reset_sim`).
* The tail copier writes at most the last 16 bytes of a match instead of 64 (second review, case 4).
* The locked goal of 3,800 decisions per 1,000 cycles states the four-lane figure and cannot be met at the
  three lanes that the sizing rule chose.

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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (partition to GDS and views, top to placement), the floorplan, routed-layout and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of the last netlists, and the scan and reset simulations. It took 49 minutes on a clean checkout here, over the 30 minutes aimed at, mostly in mutants and the partition flow. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the top to placement |
| `make cts-top route-top` | the top's clock tree, and its routing, which stops on global-route overflow today |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |
| `make signoff` | the flow, then a whole `signoff run` of the partition and the top |

`build/` holds every product and is never committed.
