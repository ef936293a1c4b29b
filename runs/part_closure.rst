Partition closure: clock tree, port loads, slew and static drop
===============================================================

The routed partition of 9171e61 (the layout of 160183e, 266.5 x 179.3 um) passed the
sign-off's slack check by +1.2 ps and left four items open: 30 pins over the slew limit,
VSS drop 1.62%, port skew 59.7 ps at SS and a flow timer that read setup -13.1 ps. The
runs below are ``make final-part THREADS=4`` in this worktree and
``signoff run signoff/lzd_part.toml --only slack,electrical,clocks,ir -j 4`` on each result,
both at SS unless said otherwise. Paths through the fakeram macros rest on their typical view
and are estimates.

Clock tree
----------

The per-register arrivals of the routed baseline (read in a session of our own from its SPEF,
late edge, derates in) had three faults.

- The macros hung on the nearest net that fed no tree buffer. That net often fed clock gates
  only, so six macros were clocked at 229 to 283 ps and the rest, behind a second buffer on a
  long wire, at 378 to 430 ps, against flops at 317 to 365 ps.
- Three clock gates (``u_ctx_engine.spill_data``, ``dict_size_q`` and ``hist_req_pos_q``)
  stood 42 to 46 um from their flops and ran their subtrees across a set block inside the
  M6 band. There M1 to M4 are taken by the macros and M6 by the band, so the routed clock
  nets went round the block: the slew rose from 29 to 113 ps and those flops came 55 ps later
  than the tree builder had planned.
- 166 of the 358 gates held 8 to 15 flops, and the port queue registers sat behind gates.

Synthesis now gates enables of 16 bits or more (178 gates of 16 to 64 flops) and leaves the
port queues ungated (756 registers). Before the tree, each gate is moved to the centre of its
flops, and each macro clock pin gets its own BUFx6f beside the pin, which the builder then
balances as a sink. The builder's skew is bounded at 30 ps, and after detailed routing the
trees are evened out on the extracted wires, rounds judged by skew (routed skew of clk 85.6
to 68.3 ps by the tool's count in the run that tried it).

=========  ==================  ==============  ==============  ======================
Run        Clock report, clk   Flops           Macros          Port registers vs mean
=========  ==================  ==============  ==============  ======================
baseline   233.2 ps (311)      301 to 382      218 to 409      59.4 ps (sign-off 59.7)
run 1      125.2 ps (383)      374 to 440      376 to 403      46.5 ps (sign-off 48.1)
run 2      108.1 ps (397)      386 to 432      392 to 427      25.5 ps
run 4      113.7 ps (318)      309 to 366      323 to 369      32.1 ps (sign-off 36.2)
=========  ==================  ==============  ==============  ======================

The clock report is ``make build/lzd_part/final/clock.rpt`` (latest minus earliest arrival, the
registers' mean in brackets, macros and derates in). Flop, macro and port figures are nominal
arrivals in ps from our own session; run 1 has no routed clock repair, run 2 adds it, run 4 has
the final grid and repair. The skew aim of 60 ps is not met by this report, though the
sign-off's own skew figure reads 56.5 ps on run 4. The 5% derates alone make 32 ps of it at a
mean arrival of 318 ps, and the flops still spread over 57 ps, the latest on the port queue and
queue registers whose trees reach them round a set block in the band.

Port loads
----------

The outputs are loaded by the wire each group drives at the top, derived in the plan's
floorplan section: 70 fF for the link, token and history outputs and 100 fF for the input
requests, which run on to the input distributor at the die's west edge. Both modes'
constraints and the sign-off's port entries (55 fF before) now carry them. The inputs keep
the sign-off's BUFx2 driver. In the routed top of 9171e61 most partition outputs see under
7 fF, since the far links are repeated in the vertical channel, and the feed requests of
``u_part0`` up to 79 fF.

Slew
----

The 30 pins over the limit were the inputs of repair buffers on two-pin nets that detailed
routing had led round a set block in the band: 45 um apart, 285 to 336 um of wire, much of it
on M2 and M3. Global routing had not shown the detour, so the repair on global routes had
not buffered for it. The routing stage now repairs limits and timing on the extracted wires
after detailed routing (rounds that lose are taken back), and no pin is over a limit at any
corner in either mode.

Static drop
-----------

The drop peaked in the narrow channels beside the set blocks inside the M6 band, where the
M5 straps alone carry the supply. On the 5.4 um pitch the VSS strap at x 43.5 um fell on the
channel rows' ends and lost all its vias to the rails (PDN-0195, 89 rows), so that channel
was fed by one VSS strap and two VDD straps; at the west edge it was the other way round. Each
channel of under 21.6 um now takes an M5 pair at every half pitch that lies wholly over its
rows (five pairs). That alone gave VDD 1.04% and VSS 1.12% (run 1), with the peaks moved to
clock buffers in the lanes' band and channel. The M5 straps are now 0.408 um wide (0.312
before; the kit allows 0.408 or 0.504 next).

Results
-------

=========  ========  =======  ========  =====  =======  ======  ======  ======  ==========
Run        Flow      Flow     Sign-off  Hold   Slew     VDD     VSS     Port    Clock
           setup     hold     setup            pins     drop    drop    skew    report
=========  ========  =======  ========  =====  =======  ======  ======  ======  ==========
baseline   -13.1     +8.8     +1.2      +9.0   30       0.99%   1.62%   59.7    233.2
run 1      +3.1      +15.1    +8.0      +13.7  0        1.04%   1.12%   48.1    125.2
run 3      -6.0      +15.1    -1.3      --     0        --      --      --      113.7
run 4      -5.1      +15.1    -0.4      +14.0  0        0.86%   0.98%   36.2    113.7
=========  ========  =======  ========  =====  =======  ======  ======  ======  ==========

Times in ps, sign-off figures from its own extraction. The sign-off's own skew figure of clk
(``clock_skew_ns``) read 79.3 ps on the baseline, 66.2 ps on run 1 and 56.5 ps on run 4,
and its worst port register on run 4 is ``spill_data_q[72]`` at 352.2 ps against a mean of
316.0 ps. Run 1 is 75589fa, run 3 1f50fea
(0.408 um straps, routed clock repair judged by skew), run 4 f95de86 (routed repair keeping
any gain). Run 2 (routed clock repair judged by skew, 0.312 um straps) read -2.7 ps and 15
slew pins in the flow and went to no sign-off run. Run 3's sign-off was stopped after its
slack and electrical checks. A fifth run aimed the routed repair at twice the setup margin
and read -6.7 ps in the flow, so it was dropped. DRC markers of the router: 0 in every run. The partition's
outline is 267.84 x 179.28 um (48,018 um2, 63.2% in the floorplan check), against the goal of
49,100 um2.

Open and unchecked
------------------

- Setup at SS misses by 0.4 ps on one endpoint (``g_lane[2].u_lane.u_seq.next_zero[208]`` to
  ``u_tok_fmt.prev_row_at[0][7]``, a logic path of 0.84 ns). The routed repair stops there
  for too little gain.
- The flow's own final timing reads 4.7 to 4.9 ps worse than the sign-off's in runs 1 and 4,
  from 14 ps before.
- The clock report's skew stays over 60 ps.
- The partition is 1.3 um wider than the one the top was built with; the top has not been
  built on it, so its channels and its check of them are not rerun.
- Not run: the whole sign-off, its ``sdc`` check on the new port loads, the gate-level and
  equivalence checks on the new netlist, the top.
