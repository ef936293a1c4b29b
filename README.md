# Kholat-LZD

Kholat-LZD is the LZMA2 range-decoder context engine of an archival storage accelerator. It decodes the
LZMA2 chunk data of up to 64 xz streams at once, switches streams at chunk boundaries, and sends literal and
match tokens to the LZ copy unit. The block is `lzd_top`, which holds the stream scheduler, the SEC-DED context
store and four copies of the hardened decode partition `lzd_part`. It is closed on ASAP7 at 1.05 GHz
(0.952 ns) on 256x64 SRAMs, after the release withdrew the 256x128 macro.

![Routed partition: set macro blocks, lanes and crossbar in the central band](doc/img/lzd_part_routed.png)

The picture shows the routed partition `lzd_part` built from the files of commit 160183e, drawn by `make picture-part`; the free band across its middle is the M6 band left to the top. The
top's routed pass (`doc/img/lzd_top_routed.png`, `make picture-top`) does not close: the router left 162,522 violations.

## Targets and results

Figures come from runs on this machine (8 threads) of the files of commit be7e13d (the layouts; later commits change documents, pending rows and the
top's sign-off configuration only): the flow, the whole `signoff run` of each level, the
routed-layout and target checks, the bench with coverage and mutants, and the gate-level
benches. The partition's layout is unchanged since 160183e; its whole run was made with
`--record` (`runs/part_signoff.rst`). The top routes but does not close, and extraction refuses
its routed layout, so its timing figures are the placement's and the clock tree's estimates.
Figures that rest on the abstract SRAM models (macro timing, power, drop) are estimates.

| target | specification | measured | |
|---|---|---|---|
| core clock at SS, partition | 0.952 ns | routed: the sign-off's setup +1.2 ps, hold +9.0 ps; the flow's own extraction reads -13.1 ps | met at sign-off |
| hold, partition | 8 ps uncertainty, SS and FF | sign-off passes; flow's own +8.8 ps at FF | met |
| core clock at SS, top | 0.952 ns | placed +11.0 ps, after the clock tree -61.1 ps (TNS -1.6 ns); no timing on routed data | open |
| hold, top | SS and FF | -9.3 ps after the clock tree; no timing on routed data | open |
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
| scan | every flop on a chain, chains split by clock | shift simulation passes: 8 chains of the routed partition, 36 at the placed top | met |
| clock gating | throughout | 358 gates over 10,385 of 12,899 flops in the partition, test enables on `scan_en` | met |
| equivalence | last netlist equal to the RTL | routed partition and placed top proved | met |
| top-level bench | every run passes | 11 of 11 in Verilator and the simulator; coverage 99% lines, 97% branches | met |
| mutants | 26 of 30, 14 of 20 control | top 25 of 30 and 18 of 20; partition 22 of 30 and 13 of 20 | open |
| static IR drop | 1% partition, 2% top | partition VDD within 1%, VSS 1.62%; top 4.56% VDD, 2.48% VSS at the stream table (routed top with shorts) | open |
| routing, DRC, LVS, GDS | clean | partition: 0 router DRC, sign-off drc and lvs pass, GDS built; top: GDS built, the router left 162,522 violations | open at the top |
| four-state reset | no control output unknown after reset | 8 of 9 runs pass | open |

## Status

The design is not signed off. RTL freeze is declared at the RTL of f9a7644 (`runs/rtl_freeze.rst`):
from here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Both levels have had a whole `signoff run`. The partition's, with `--record`, passed 23 checks and left
electrical, ir, clocks and mutants open under their pending rows; its one failure was the record row
itself, since removed (`runs/part_signoff.rst`). The top's ended in SIGNOFF FAIL with 21 checks passed; routing, ir, drc, lvs, slack, electrical and
levels failed and are listed in `signoff/pending` with their figures (`runs/top_signoff.rst`). Flat timing
cannot run without the top's SPEF (`flat_timing` in `signoff/pending`).

Closed:

* The specification (`doc/plan.rst`), interface, integration notes, memory map and review table; the
  Murphi models, the reference model and its cases.
* The RTL of both levels at three lanes, with register stages on every partition link port, clock gating
  from synthesis and full scan; RTL freeze.
* The sustained workload at 2,934 decisions per 1,000 cycles (`runs/workload_throughput.rst`).
* The partition from synthesis to GDS and its views for the top (`runs/part_route.rst`), with a whole
  sign-off run recorded in `runs/signoff.csv`.
* The top's placement: held in its strips, with a link side in the store gap and the plan's 56 um band
  above the store, it places at +11.0 ps (`runs/top_route_congestion.rst`, `runs/top_route.rst`).
* Scan shift simulation of both levels, the floorplan, routed-layout and target checks, each seen to fail
  on a planted fault.

Open:

* The top does not close its routing: the router gave up after 11 rounds with 162,522 violations, most in
  the store's eastern pair channel, and extraction refuses the layout (15,847 touching places), so there is
  no SPEF, no timing on routed data and no flat timing (`runs/top_route.rst`). Its clock tree spreads
  the registers over 419 ps, and hold repair puts some 9,000 buffers into the same channel.
* In the partition 30 pins break the slew limit, 28 port registers behind a clock gate miss the port skew
  bound (59.7 ps against 47.6 ps), and its static drop on VSS is 1.62% against its 1% share.
* Mutants miss the bar at both levels; the token formatter is left out of the draw for a fault of the
  check, tried again with signoff 1.6d (`signoff/pending`).
* The four-state reset simulation fails one of nine runs, the top netlist after `rst_n` alone (`signoff/pending`, `reset_sim`).
* The tail copier writes at most the last 16 bytes of a match instead of 64 (second review, case 4).
* The locked goal of 3,800 decisions per 1,000 cycles states the four-lane figure and cannot be met at the
  three lanes that the sizing rule chose.
* CI does not take the top past placement, since the top does not route; `make final-top` builds the rest.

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
| `make ci` | the test command of CI: model self-test, unit benches, the bench in both simulators, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow (partition to GDS and views, top to placement), the floorplan, routed-layout and target checks with their planted failures, `signoff run --early` on both placed designs, equivalence of the last netlists, and the scan and reset simulations. It passed in 43 minutes on a clean checkout of b099d88 with an empty HOME, over the 30 minutes aimed at, mostly in mutants and the partition flow. |
| `make flow` | synthesis, floorplan with scan, placement, clock tree, routing and GDS of the partition, its views, then the top to placement |
| `make final-top` | the top's clock tree, routing, final stage and GDS; the router does not close and extraction refuses the layout today |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |
| `make signoff` | the flow, then a whole `signoff run` of the partition and the top |

`build/` holds every product and is never committed.
